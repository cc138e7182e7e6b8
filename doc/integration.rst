.. ============================================================================
.. integration.rst       Ballast-BRC hand-off to chip integration
.. ============================================================================

#############################
Ballast-BRC Integration Notes
#############################

==========
1 Hand-off
==========

Ballast-BRC is handed to chip integration as the hard block ``brc_top``. It
contains four placed instances of the hardened lane ``brc_lane`` and the spine
between them (*Ballast-BRC Specification*, sections 1 and 6). Both levels are
built from the repository's own checkout with the installed tools, and every
file below is written under ``build/`` by the make target beside it.

======================================  ========  ==========================================  ==================================
File                                    Level     Path                                        Target
======================================  ========  ==========================================  ==================================
GDS, with the lane's GDS merged         top       ``build/brc_top/final.gds``                 ``make final LEVEL=brc_top``
GDS                                     lane      ``build/brc_lane/final.gds``                ``make final LEVEL=brc_lane``
Abstract LEF                            lane      ``build/brc_lane/brc_lane.lef``             ``make views LEVEL=brc_lane``
Liberty at SS, TT and FF                lane      ``build/brc_lane/brc_lane_SS.lib`` and so   ``make views LEVEL=brc_lane``
                                                  on
Netlist                                 each      ``build/LEVEL/final.v``                     ``make final LEVEL=LEVEL``
SPEF                                    each      ``build/LEVEL/final.spef``                  ``make final LEVEL=LEVEL``
DEF                                     each      ``build/LEVEL/final.def``                   ``make final LEVEL=LEVEL``
Scan chain report                       each      ``build/LEVEL/scan_chains.rpt``             ``make place LEVEL=LEVEL``
SDC, ``func`` and ``shift``             each      ``constraints/LEVEL/func.sdc`` and          checked in
                                                  ``shift.sdc``
Sign-off of both levels                 both      ``build/signoff/``                          ``make signoff``
======================================  ========  ==========================================  ==================================

``make final LEVEL=brc_top`` builds the lane to GDS first, because the top's
stream takes the lane's cell from the lane's own GDS. The platform's SRAM
macros are abstracts without layout, so the GDS holds no SRAM content. The SPEF
of each level is extracted with the platform's rules at one RC corner, and it
serves both timing corners.

The lane views are written from the routed lane, one corner in each OpenROAD
session, so that a view sees only its own corner's libraries. They are timed on
the routed lane's SPEF with the built clock tree, so they carry the lane's clock
insertion, under the lane's view constraints. These are the functional
constraints without input drivers, because the top brings its own, and with
``scan_en`` free, so the views keep the arcs of the shift enable and the scan
inputs.

The lane has one constraint set for all four placements, with no per-instance
override. Each mode file reads the clock, boundary, driver and port files of its
level. The port files count budgets from the mean clock arrival at the
registers, which they take from the SDC procedures of the installed
``signoff`` command (``at_mean_arrival``), so they are read with that command
installed.

==========================
2 Clocks, resets and modes
==========================

The SoC must provide the inputs below. The core clock and its derived AXI clock
come from one tree, and no clock of the design is asynchronous.

================  ==================================  ==================================
Input             ``func``                            ``shift``
================  ==================================  ==================================
``clk``           1.188 GHz (0.8417 ns)               100 MHz (10 ns)
``axi_clk_en``    phase of the SoC's 594 MHz AXI      not used, the AXI clock gate
                  clock, from a ``core_clk``          passes every core edge
                  register, at most 420 ps after
                  the core edge
``rst_n``         asynchronous, active low            held high while shifting
``axi_rst_n``     asynchronous, active low            held high while shifting
``scan_mode``     0, static                           1, static
``scan_en``       0                                   timed at the shift clock
================  ==================================  ==================================

The waveform of ``axi_clk_en`` is given in *Ballast-BRC Ports and Registers*,
section 3.1. It must keep toggling during both resets, since the AXI reset is
synchronized on ``axi_clk``. The minimum length of each reset is given in
*Ballast-BRC Ports and Registers*, section 3.2. In ``shift`` the raw resets
bypass their synchronizers and reach the registers directly, so they are
controlled inputs of the test.

======
3 Scan
======

The top has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, with
``scan_en`` as shift enable and ``scan_mode`` as test mode. Bits [4n+3:4n]
belong to lane n and bits [19:16] to the spine. The chains and their lengths
are listed in *Ballast-BRC Specification*, section 5.3. The longest chain has
2,237 flops, so a load takes 2,237 shift cycles, 22.4 us at 100 MHz.

Every scan flop inverts, and a lockup latch does not, so a chain inverts once
for each of its flops. The chain reports list every element of each chain in
shift order with its clock domain, and the chain's flop, latch and inversion
counts. The four flops of the reset synchronizers are not on any chain.

==============
4 Port budgets
==============

The top's port budgets are fixed by the SoC and are given in *Ballast-BRC
Specification*, section 7.4. The lane's budgets hold for all four placements
and count from the mean clock arrival at the lane's registers. The first budget
gives the outside 55% of the core period on every port group, and leaves
353.8 ps inside after the 25 ps setup uncertainty. The lane's port groups and
their first budgets are listed below.

=============  =====================================================  =========  ==================
Group          Ports                                                  Direction  Outside, first
                                                                                 budget
=============  =====================================================  =========  ==================
``smp_``       ``smp_valid``, ``smp_window_start``, ``smp_data``      in         462.9 ps (55%)
``cfg_``       ``cfg_write``, ``cfg_addr``, ``cfg_data``,             in         462.9 ps (55%)
               ``cfg_load``
``trial_``     ``trial_valid``, ``trial_size_a``, ``trial_size_b``    out        462.9 ps (55%)
``scale_``     ``scale_valid``, ``scale_value``, ``scale_recip``,     in         462.9 ps (55%)
               ``scale_window``
``rst_n``      ``rst_n``                                              in         462.9 ps (55%)
``stat_``      ``stat_valid``, ``stat_coded_bits``,                   out        462.9 ps (55%)
               ``stat_overflow``
``coded_``     ``coded_valid``, ``coded_data``, ``coded_last``        out        462.9 ps (55%)
``coded_``     ``coded_ready``                                        in         462.9 ps (55%)
``scan_``      ``scan_en``, ``scan_in``                               in         462.9 ps (55%)
``scan_``      ``scan_out``                                           out        462.9 ps (55%)
=============  =====================================================  =========  ==================

The lane is rebudgeted once, from the first flat timing of both levels with
extracted parasitics, in all four placements. That timing was made on the
final netlists of runs L6 and T8 (``scripts/flat_timing.sh``, func mode at SS).
For each group the lane alone gives the slack left inside under the first
budget, and the worst flat slack over the four placements less that figure is
the slack left outside. The new budget moves half the difference between the
two to the side that has less, so that both keep the same slack. The first and
new budgets are listed below, with the slack figures they come from.

=============  =========  ========  ===========  ===========  ==========  =========
Group          Direction  First     Lane alone   Flat, worst  Outside     New
                          (ps)      slack (ps)   slack (ps)   slack (ps)  (ps)
=============  =========  ========  ===========  ===========  ==========  =========
``smp_``       in         462.9     139.7        367.7        228.0       418.7
``cfg_``       in         462.9     96.6         179.3        82.7        469.9
``trial_``     out        462.9     213.2        474.8        261.6       438.7
``scale_``     in         462.9     90.4         175.1        84.7        465.8
``rst_n``      in         462.9     129.8        343.1        213.3       421.1
``stat_``      out        462.9     165.3        489.0        323.7       383.7
``coded_``     out        462.9     167.3        156.5        -10.8       552.0
``coded_``     in         462.9     116.9        --           --          462.9
``scan_``      in, out    462.9     --           -24.6        --          462.9
=============  =========  ========  ===========  ===========  ==========  =========

The flat figure of ``coded_`` covers both directions, and its worst path runs
from the lane's FIFO to the coded stage's clock-gate enable, so it is taken as
the output's. ``coded_ready`` and the scan group keep their first budgets. The
scan group's flat miss is a scan input into a lane's first scan flop, timed in
func mode, where the scan enable holds 0, and ``lane_port_slack.tcl`` does not
measure that group alone. Every flat hold slack through the lane groups is at
least 53 ps at SS. The lane figures are from its final database after the
second ECO. The new budgets apply from the lane's next run, since the lane of
run L6 and the views that the top used were built with the first budgets.

=======
5 Power
=======

The supplies are VDD and VSS, 0.7 V typical and 0.63 V at the slow corner. The
top's supply pins are its M8 and M9 mesh, which the SoC feeds from its bumps.
The top's IR analysis assumes a bump of each rail every 43.2 um in both
directions over the mesh, as given in *Ballast-BRC Specification*, section 8,
and a sparser bump plan over the encoder needs a new analysis. The static drop
limit of 3% per rail is shared out as 2.2% for the top and 0.8% for the lane.

================
6 Sign-off state
================

The README of the repository gives the sign-off state and the measured results
against the targets, and each open item of sign-off stands with its figure in
``signoff/pending``. Until ``make signoff`` gives SIGNOFF PASS at both levels
and the project's own checks pass, the files above come from the best routed
databases and are not signed off.
