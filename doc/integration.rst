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
file below is written under ``build/`` by the make target beside it. LEVEL
stands for ``brc_top`` or ``brc_lane``.

======================================  ========  ==========================================  ==================================
File                                    Level     Path                                        Target
======================================  ========  ==========================================  ==================================
GDS, with the lane's GDS merged         top       ``build/brc_top/final.gds``                 ``make views LEVEL=brc_top``
GDS                                     lane      ``build/brc_lane/final.gds``                ``make views LEVEL=brc_lane``
Abstract LEF                            each      ``build/LEVEL/LEVEL.lef``                   ``make views LEVEL=LEVEL``
Liberty at SS, TT and FF                each      ``build/LEVEL/LEVEL_SS.lib``,               ``make views LEVEL=LEVEL``
                                                  ``LEVEL_TT.lib`` and ``LEVEL_FF.lib``
Netlist                                 each      ``build/LEVEL/final.v``                     ``make views LEVEL=LEVEL``
SPEF at SS, TT and FF                   each      ``build/LEVEL/LEVEL_SS.spef``,              ``make views LEVEL=LEVEL``
                                                  ``LEVEL_TT.spef`` and ``LEVEL_FF.spef``
SDC of ``func`` and ``shift``, flat     each      ``build/LEVEL/LEVEL_func.sdc`` and          ``make views LEVEL=LEVEL``
                                                  ``LEVEL_shift.sdc``
DEF                                     each      ``build/LEVEL/final.def``                   ``make final LEVEL=LEVEL``
Scan chain report                       each      ``build/LEVEL/scan_chains.rpt``             ``make place LEVEL=LEVEL``
SDC sources of ``func`` and ``shift``   each      ``constraints/LEVEL/func.sdc`` and          checked in
                                                  ``shift.sdc``
Sign-off of both levels                 both      ``build/signoff/``                          ``make signoff``
======================================  ========  ==========================================  ==================================

``make views`` writes every view of its level from the level's final
database. Each Liberty corner is written in an OpenROAD session with only that
corner's libraries loaded, so that no view takes another corner's delays. The
platform has one set of extraction rules, so the one extraction of the finish
stage serves every corner, and the three SPEF files hold the same parasitics.
The SDC of each mode is written flat by ``write_sdc`` from the routed
database. The checked-in mode files count the port budgets from the mean clock
arrival at the registers, which they take from the SDC procedures of the
installed ``signoff`` command (``at_mean_arrival``), so they are read with
that command installed. The written SDC holds the resolved delays and does not
need it.

``make final LEVEL=brc_top`` builds the lane to GDS first, because the top's
stream takes the lane's cell from the lane's own GDS.

The lane's timing views are timed on the routed lane's SPEF with the built
clock tree, so they carry the lane's clock insertion, under the lane's view
constraints. These are the functional constraints without input drivers,
because the top brings its own, and with ``scan_en`` free, so the views keep
the arcs of the shift enable and the scan inputs. The lane has one constraint
set for all four placements, with no per-instance override. Each mode file
reads the clock, boundary, driver and port files of its level.

===================
2 Outline and lanes
===================

The figures of this section are read from the final top's DEF (run T20). The die of
``brc_top`` is 360.558 um wide and 365.850 um tall, and its core is the whole
die, so the lanes reach the die's edges. The lane's outline is 152.172 um by
181.710 um, with its core 2.160 um inside each edge. The spine between the
lane columns is 56.196 um wide, from x = 152.172 um to 208.368 um, and the
2.226 um channel between the north and south lanes takes no cells. The
window table stands upright in the middle of the spine.

The lanes and the table are placed as listed below. Every instance is locked,
and coordinates are in um from the die's lower-left corner.

============================  ======================  =====  ==========  ===========  ================  ================  ==============
Instance                      Master                  Plane  Position    Orientation  Lower left        Upper right       Pin edge
============================  ======================  =====  ==========  ===========  ================  ================  ==============
``u_lane0``                   ``brc_lane``            R      north-west  MY           0.000, 183.936    152.172, 365.646  east, 152.172
``u_lane1``                   ``brc_lane``            Gr     north-east  R0           208.368, 183.936  360.540, 365.646  west, 208.368
``u_lane2``                   ``brc_lane``            Gb     south-west  MY           0.000, 0.000      152.172, 181.710  east, 152.172
``u_lane3``                   ``brc_lane``            B      south-east  R0           208.368, 0.000    360.540, 181.710  west, 208.368
``u_target/u_table/u_macro``  ``fakeram7_2048x39``                       R0           170.100, 99.360   190.430, 265.960
============================  ======================  =====  ==========  ===========  ================  ================  ==============

=======
3 Pins
=======

3.1 Top
-------

Every signal pin of ``brc_top`` lies within the spine, on the north or the
south edge. Along each edge the pins alternate between M5 and M7 and are
spread evenly from 2.160 um inside one lane edge to 2.160 um inside the other,
each on a track of its layer. A pin reaches 0.480 um into the die and is
0.024 um wide on M5 and 0.032 um wide on M7. The groups follow each other
along the edge in the order of the table, and within a group the pins follow
the dictionary order of their names. The 341 signal pins of the final top
are summarized below, with the pin centers along the edge
(``scripts/pin_summary.py`` on the top's DEF). The scan bits of the
north lanes (0 to 3 for ``u_lane0``, 4 to 7 for ``u_lane1``) sit at the two
ends of the north edge, next to the lane whose chains they serve; the other
scan pins are on the south edge.

========================  ======  ======  =====  ====================  =========
Group                     Edge    Layers  Count  Centers, x (um)       Span (um)
========================  ======  ======  =====  ====================  =========
``scan_``, bits 0 to 3    north   M5, M7  8      154.332 to 159.248    4.916
``pix_``                  north   M5, M7  58     159.948 to 200.604    40.656
``clk``                   north   M7      1      180.240
``scan_``, bits 4 to 7    north   M5, M7  8      201.296 to 206.220    4.924
``s_axil_``               south   M5, M7  106    154.332 to 174.864    20.532
``axi_clk_en``            south   M5      1      175.068
``axi_rst_n``             south   M7      1      175.248
``rst_n``                 south   M5      1      175.452
``out_``                  south   M5, M7  131    175.696 to 201.104    25.408
``scan_``, the others     south   M5, M7  26     201.324 to 206.224    4.900
========================  ======  ======  =====  ====================  =========

A scan group holds ``scan_in`` and ``scan_out`` of its bits; the south one
also holds ``scan_en`` and ``scan_mode``.

``clk`` stands in the middle of the north edge, with 37 pins on each side.
Neighbouring pins are 0.652 to 0.748 um apart on the north edge and
0.148 to 0.244 um apart on the south edge, and pins of one layer 1.344 to
1.440 um and 0.384 to 0.448 um apart. The supply pins are the M8 and M9 mesh
over the whole die (section 8).

3.2 Lane
--------

Every signal pin of ``brc_lane`` lies on its west edge in R0, on M4 and M6 in
turn. A pin reaches 0.480 um into the lane and is 0.024 um wide on M4 and
0.032 um wide on M6. The mirrored lanes 0 and 2 carry the same pins on their
east edge at the same heights, so every lane pin faces the spine. The 212
signal pins of the final lane are listed below by group from north to south,
with their heights above the lane's lower edge (``scripts/pin_summary.py`` on
the lane's DEF).

=============  ======  =====  ====================
Group          Layers  Count  Centers, y (um)
=============  ======  =====  ====================
``smp_``       M4, M6  16     179.532 to 167.760
``cfg_``       M4, M6  29     167.004 to 145.020
``trial_``     M4, M6  27     144.208 to 123.792
``scale_``     M4, M6  41     123.036 to 91.644
``clk``        M6      1      90.832
``rst_n``      M4      1      89.964
``stat_``      M4, M6  20     89.040 to 71.868
``scan_``      M4, M6  10     70.928 to 62.796
``coded_``     M4, M6  67     61.904 to 2.128
=============  ======  =====  ====================

Neighbouring lane pins are 0.740 to 0.956 um apart.

==============
4 Port budgets
==============

The top's port budgets are fixed by the SoC (*Ballast-BRC Specification*,
section 7.4) and count from the mean clock arrival at the port registers.
Every minimum delay is 0. The constraints drive each input from a
``BUFx4_ASAP7_75t_R`` and load each output with 10 fF. The budgets are listed
below with the worst setup slack at SS and hold slack at FF through each
group on run T20 (built on L14's views; not signed off, for its clock-pin
slew at TT), read in ``func`` from its final database and SPEF with the
mode's constraints and the lanes' view of the same corner, one corner a
session, by ``make top-port-slack`` (``scripts/top_port_slack.tcl``; the same
paths that sign-off times, whose own reports give only the worst path of each
mode and corner).

==============  ============================================  ===========  ============  =======================  =====================
Group           Ports                                         Direction    Clock         Outside                  Slack, T20: setup SS,
                                                                                                                  hold FF (ps)
==============  ============================================  ===========  ============  =======================  =====================
``pix_``        ``pix_valid``, ``pix_window_start``,          in           ``core_clk``  340 ps                   49.6, 16.8
                ``pix_data``
``out_``        ``out_valid``, ``out_data``, ``out_last``     out          ``core_clk``  380 ps                   131.1, 40.6
``out_``        ``out_ready``                                 in           ``core_clk``  380 ps                   117.0, 33.1
``s_axil_``     AXI4-Lite inputs                              in           ``axi_clk``   840 ps                   281.9, 4.1
``s_axil_``     AXI4-Lite outputs                             out          ``axi_clk``   840 ps                   360.4, 66.2
``axi_clk_en``  ``axi_clk_en``                                in           ``core_clk``  420 ps                   62.4, 35.1
``scan_``       ``scan_en``, ``scan_in``                      in           ``core_clk``  40% of the period,       75.4, 65.8
                                                                                         336.7 ps in ``func``
                                                                                         and 4 ns in ``shift``
``scan_``       ``scan_out``                                  out          ``core_clk``  as ``scan_in``           160.1, 41.9
==============  ============================================  ===========  ============  =======================  =====================

The lane's budgets hold for all four placements and count from the mean clock
arrival at the lane's registers. The first budget gives the outside 55% of the
core period on every port group, and leaves 353.8 ps inside after the 25 ps
setup uncertainty. The lane's port groups and their first budgets are listed
below.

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

4.1 Flat slack of the final runs
--------------------------------

Flat timing of runs L14 and T20 (``scripts/flat_timing.sh`` on both
sign-off builds, run by ``make flat-timing`` after T20's sign-off, each lane
instance with the lane's SPEF, the one lane constraint set, no per-instance
override; summary in ``runs/flat_T20.txt``) passes in both modes at SS, TT
and FF. T20 misses sign-off's clock-pin slew limit at TT on four pins, so
these are figures of a layout that is not signed off. The
worst slack through each unit's cells and through each lane port group (the
worst of the four lanes) is listed below in ps. The first ``coded_`` row
holds the lane's coded outputs; ``coded_ready`` is its input.

Setup:

=================  =========  =========  =========  =========  =========  =========
Unit or group      func SS    func TT    func FF    shift SS   shift TT   shift FF
=================  =========  =========  =========  =========  =========  =========
spine              22.0       147.7      193.0      2485.9     3323.2     3803.7
``u_lane0``        31.2       186.8      260.2      2485.9     3323.2     3803.7
``u_lane1``        31.1       187.5      260.1      2550.8     3383.9     3861.5
``u_lane2``        28.3       154.7      226.3      2686.4     3483.9     3939.4
``u_lane3``        31.3       177.5      253.1      2731.7     3519.0     3968.3
all                22.0       147.7      193.0      2485.9     3323.2     3803.7
``smp_``           122.5      339.5      460.8      9280.8     9497.8     9619.1
``cfg_``           216.4      393.5      497.3      9374.7     9551.8     9655.6
``trial_``         465.5      569.0      629.0      9623.8     9727.3     9787.3
``scale_``         107.8      323.2      444.1      9266.1     9481.5     9602.4
``rst_n``          372.6      509.0      584.9      9530.9     9667.3     9743.2
``stat_``          434.7      552.3      618.3      9593.0     9710.6     9776.6
``coded_``         239.0      388.6      464.8      9397.3     9546.9     9623.1
``coded_ready``    353.9      504.8      589.2      9512.2     9663.1     9747.5
``scan_``          28.3       154.7      226.3      2485.9     3323.2     3803.7
=================  =========  =========  =========  =========  =========  =========

Hold:

=================  =========  =========  =========  =========  =========  =========
Unit or group      func SS    func TT    func FF    shift SS   shift TT   shift FF
=================  =========  =========  =========  =========  =========  =========
spine              20.9       14.9       4.1        20.9       14.9       4.1
``u_lane0``        14.8       9.6        3.3        14.8       9.6        3.3
``u_lane1``        14.7       9.6        3.3        14.7       9.6        3.3
``u_lane2``        14.7       9.6        3.3        14.7       9.6        3.3
``u_lane3``        14.9       9.6        3.3        14.9       9.6        3.3
all                14.7       9.6        3.3        14.7       9.6        3.3
``smp_``           209.5      130.5      86.4       209.5      130.5      86.4
``cfg_``           134.3      92.2       63.0       134.3      92.2       63.0
``trial_``         24.7       16.7       10.0       24.7       16.7       10.0
``scale_``         166.3      98.6       58.8       166.3      98.6       58.8
``rst_n``          162.2      101.7      65.5       162.2      101.7      65.5
``stat_``          46.1       33.8       21.9       46.1       33.8       21.9
``coded_``         41.9       29.1       19.3       41.9       29.1       19.3
``coded_ready``    207.1      130.7      85.0       207.1      130.7      85.0
``scan_``          120.9      76.3       53.7       120.9      76.3       53.7
=================  =========  =========  =========  =========  =========  =========

==================
5 Clocks and modes
==================

The core clock enters on ``clk``, the north pin on M7 at x = 180.176 um in the
middle of the spine, and one tree carries it to the four lanes' ``clk`` pins and
to the spine's registers. No clock of the design is asynchronous. The SoC must
provide the inputs below in each mode.

================  ==================================  ==================================
Input             ``func``                            ``shift``
================  ==================================  ==================================
``clk``           1.188 GHz (0.8417 ns)               100 MHz (10 ns)
``axi_clk_en``    phase of the SoC's 594 MHz AXI      not used, the AXI clock gate
                  clock (section 5.1)                 passes every core edge
``rst_n``         asynchronous, active low            held high while shifting
``axi_rst_n``     asynchronous, active low            held high while shifting
``scan_mode``     0, static                           1, static
``scan_en``       0                                   timed at the shift clock
================  ==================================  ==================================

5.1 AXI clock
-------------

``axi_clk`` is generated from ``clk`` at the output of the AXI clock gate
(``u_clock_reset/u_axi_clock_gate``), whose enable is ``axi_clk_en`` registered
by a flop that is never reset. In ``func`` it is ``core_clk`` divided by two,
rising with a core rising edge and falling at the next core falling edge. In
``shift`` it follows every core edge. Transfers between ``core_clk`` and
``axi_clk`` are timed as synchronous paths.

The SoC must drive ``axi_clk_en`` from a ``core_clk`` register, high in the
core cycle that ends one core period before each rising edge of its AXI fabric
clock and low in the other cycles (*Ballast-BRC Ports and Registers*, section
3.1). ``axi_clk`` then rises in phase with the fabric clock. The input has a
budget of 420 ps (section 4), and it must keep toggling during both resets,
because the AXI reset is synchronized on ``axi_clk``.

5.2 Insertion and skew
----------------------

The limits across the hierarchy are 595 ps of insertion for ``core_clk`` and
714 ps for ``axi_clk``, with 100 ps of skew among the registers of each clock
(*Ballast-BRC Specification*, section 7.3). The figures below are measured from
the ``clk`` pin to the register clock pins in ``func`` and are taken from the
flat clock-tree report of runs L14 and T20 (``scripts/flat_timing.sh``, run
by ``make flat-timing`` after T20's sign-off, summary in
``runs/flat_T20.txt``), and are within the limits at every corner; T20 is
not signed off (its clock-pin slew at TT on four pins). Each lane spreads
its registers over 60.4 ps at SS, 42.3 ps at TT and 34.2 ps at FF. Clock
gates (their pins lead the registers behind them by the gate's delay) and
the SRAM clock pins (built early on purpose) are listed apart in the report
and not counted in the skew.

======  =========================  ==================  =========================
Corner  ``core_clk`` insertion     ``core_clk`` skew   ``axi_clk`` insertion
        range (ps)                 (ps)                range (ps)
======  =========================  ==================  =========================
SS      434.7 to 505.6             70.9                431.2 to 459.8
TT      332.5 to 387.6             55.1                328.2 to 353.0
FF      271.8 to 320.8             49.1                270.1 to 296.4
======  =========================  ==================  =========================

========
6 Resets
========

Each clock domain has one reset, active low. A reset pin is asynchronous to
the clocks and may fall and rise at any time. It is sampled by two flops of
its own domain (``brc_reset_sync``) without an asynchronous clear, so both its
assertion and its release reach the logic on a clock edge, two cycles after
the pin. A reset therefore acts only while its clock runs, which for the AXI
reset means that ``axi_clk_en`` keeps toggling. The resets are listed below
(*Ballast-BRC Specification*, section 5.2, and *Ballast-BRC Ports and
Registers*, section 3.2).

===============  ============  ================================  ======================  ======================  ======================
Pin              Domain        Clears                            Minimum length          Takes effect            Ends
===============  ============  ================================  ======================  ======================  ======================
``rst_n``        ``core_clk``  spine datapath, lanes, arming,    16 core cycles          spine at edge n+2,      spine runs from edge
                               core-domain status                                        lanes at edge n+4       m+2, lanes from m+4
``axi_rst_n``    ``axi_clk``   AXI slave, register file,         8 ``axi_clk`` cycles    ``axi_clk`` edge n+2    ``axi_clk`` edge m+2
                               ``CTRL``                          (16 core cycles)
===============  ============  ================================  ======================  ======================  ======================

In the table, n is the first edge of the domain's clock at which the reset is
sampled low and m the first at which it is sampled high.

The two resets may be asserted alone or together, in any order. A core reset
alone leaves the AXI slave and the register file running, and an AXI reset
alone leaves the core coding the current frame with its active configuration.
When both rise together, the AXI domain leaves reset a few core cycles after
the core, and the core's copy of the register file waits for it. The AXI
master must hold its valid outputs low while ``axi_rst_n`` is low.

Each reset pin is constrained by a maximum delay of one core period from the
pin, without clock latency, and has no hold check. In ``shift`` the raw resets
bypass their synchronizers and reach the registers' synchronous resets
directly, so they are controlled inputs of the test.

======
7 Scan
======

The top has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, with
``scan_en`` as shift enable and ``scan_mode`` as test mode. Chain k of lane n
is on bit 4n+k (chains 0 to 15), and the spine's chains are on bits 16 to 19.
Every flop is on a chain except the four flops of the two reset synchronizers.
The chains are listed below from the chain reports of the final lane and
top.

===============  =====================  ===============  ==============  ==================
Top bits         Part                   Flops per chain  Lockup latches  ``scan_out``
===============  =====================  ===============  ==============  ==================
4n, 4n+2         lane n, chains 0, 2    2,238            none            not inverted
4n+1, 4n+3       lane n, chains 1, 3    2,237            none            inverted
16 to 19         spine                  1,930            1 per chain     not inverted
===============  =====================  ===============  ==============  ==================

Every scan flop is an ``SDFH`` flop, which has only an inverted output (QN),
and a lockup latch does not invert, so a chain inverts once for each of its
flops. A chain with an odd number of flops therefore returns ``scan_in``
inverted at ``scan_out``. A ``DLLx1`` lockup latch, transparent while its clock
is low, stands where a spine chain passes between ``axi_clk`` and ``core_clk``
flops. The chain reports list every element of each chain in shift order with
its clock domain, and the chain's flop, latch and inversion counts.

For a test, ``scan_mode`` is held at 1 throughout. It opens the AXI clock gate
and passes each raw reset around its synchronizer, so every flop is clocked
from ``clk`` and controlled from the pins. ``rst_n`` and ``axi_rst_n`` are held
high while shifting. ``scan_en`` is 1 for shift cycles and 0 for capture
cycles, and ``clk`` runs at the shift period of 10 ns, at which both are timed.
``scan_en``, ``scan_in`` and ``scan_out`` have the scan budget of section 4,
4 ns in ``shift``. The longest chain has 2,238 flops, so a load or unload takes
2,238 shift cycles, 22.4 us at 100 MHz. The scan flush simulation
(``scripts/scan_flush.sh``) changes the scan inputs 1 ns after the falling
edge of ``clk`` and reads ``scan_out`` 1 ns before the rising edge.

=======
8 Power
=======

The supplies are VDD and VSS, 0.7 V typical and 0.63 V at the slow corner. The
top's supply pins are its M8 and M9 mesh, which covers the whole die and is fed
by the SoC from its bumps. On M8 and M9 the straps of the two rails alternate,
a VDD and a VSS strap 2.7 um apart with 1.02 um between them, and on M7 they
stand in pairs 0.448 um apart. The upper layers of the grid of T9 and the
lane's supply pins are listed below.

=====  ==========  ========  ================  ======================================
Layer  Direction   Width     Pitch, each rail  Straps and use
=====  ==========  ========  ================  ======================================
M9     vertical    1.68 um   5.4 um            66 VDD and 67 VSS, top supply pins
M8     horizontal  1.68 um   5.4 um            67 VDD and 68 VSS, top supply pins
M7     vertical    0.544 um  10.8 um           34 VDD and 34 VSS, land on the lanes'
                                               M6 pins and the spine's grid
M6     horizontal  0.288 um  5.4 um            33 VDD and 33 VSS, lane supply pins
                                               over the whole lane
=====  ==========  ========  ================  ======================================

The top's IR analysis assumes the bump plan below, which
``scripts/bump_map.tcl`` writes from the top's grid as the supply sources of
sign-off. Each rail has a bump every 43.2 um in both directions, on every
eighth M9 strap of that rail, and the rows of VSS bumps are offset from those
of VDD by half a pitch. Each bump feeds the M9 strap under it at three points
6 um apart along the strap, across its 16 um pad. The SoC's bump plan must be
at least as dense over the encoder, or the top's drop must be analysed again
(*Ballast-BRC Specification*, section 8). On the grid of T9 the plan is as
follows.

=====================================  ======================  ======================
Item                                   VDD                     VSS
=====================================  ======================  ======================
Pitch in x and y                       43.2 um                 43.2 um
Columns, x of the first                9, 6.7 um               9, 4.0 um
Rows, y of the first                   8, 32.535 um            8, 54.135 um
Bumps                                  72                      72
Feed points per bump                   3, at -6, 0 and +6 um   3, at -6, 0 and +6 um
=====================================  ======================  ======================

The static drop limit of 3% per rail is shared out as 2.2% for the top and
0.8% for the lane, because the lane's current passes the top's mesh first and
the drops of the two levels add. The figures below rest on the bump plan above
and on the macro powers of *Ballast-BRC Specification*, section 8, which
sign-off takes as each SRAM's whole power (section 8.1). They come from the
sign-off runs of lane L14 (the release run on ``a5de18f``) and top T20,
built on L14's views after that run (``runs/port_repairs.rst``, section 8),
and from ``scripts/top_ir.tcl`` on T20, in two forms: as sign-off draws
each lane's power, at one column of points in the middle of the lane, and
as ``scripts/top_ir.tcl`` draws it, spread over the lane's 462 pin
crossings a rail (lanes at their sign-off power, spine cells at the power
that the top's sign-off computes for each on the workload). Both are within
the top's share. T20 is not signed off (its clock-pin slew at TT on four
pins).

=====  ==============================  ==================================  ============================
Rail   Top, sign-off (lanes lumped)    Top, ``scripts/top_ir.tcl``         Lane, limit 0.8% (5.6 mV)
                                       (worst over the lanes, spine)
=====  ==============================  ==================================  ============================
VDD    1.48% at ``u_lane2``            0.36%, 0.71%                        0.40%
VSS    1.39% at ``u_lane3``            0.59%, 0.73%                        0.49%
=====  ==============================  ==================================  ============================

8.1 SRAM power
--------------

Sign-off adds ``power.macro_mw`` to whatever power a macro's Liberty view
states. The platform's SRAM views state a clock-pin energy of 1.345 pJ an edge
and 0.129 mW of leakage, which sign-off reads as 3.33 mW a macro at
1.188 GHz, so up to release 1.0 every SRAM was counted at its specified power
plus 3.33 mW, and the top's analysis drew each lane at that lane's inflated
power. From release 1.0.1 sign-off reads each SRAM through a view that
``scripts/sram_view.py`` writes at build time from the platform's view with
its power groups removed and its timing unchanged, so ``power.macro_mw``
(2.5, 4 and 5 mW, the specification's figures) is the SRAM's whole power.
The layouts and their timing are unchanged.

=====  ========================================  =================================  ================  ==================
Level  SRAM power counted, release 1.0           SRAM power counted, release 1.0.1  Level power, 1.0  Level power, 1.0.1
=====  ========================================  =================================  ================  ==================
lane   8 x 5.83 + 7.33 = 53.94 mW                8 x 2.5 + 4.0 = 24.01 mW           71.70 mW (L9)     41.76 mW (L9)
top    window table 8.32 mW, each lane 71.70 mW  table 5.0 mW, each lane 41.76 mW   304.56 mW (T16)   181.50 mW (T16)
=====  ========================================  =================================  ================  ==================

The release run of 1.0.1 read the same 41.76 mW for the lane (L9 built
again) and 181.50 mW for its top T16e, with the drop at 1.50% (VDD,
``u_lane2``) and 1.38% (VSS, ``u_lane3``) against 2.2%
(``runs/release_101.rst``, section 7). On the repaired design, sign-off
reads 41.26 mW for lane L14 and 179.57 mW for top T20
(``runs/port_repairs.rst``, section 8).

With the inflated SRAM power, sign-off read the top's drop at 2.58% (VDD,
``u_lane2``) and 2.37% (VSS, ``u_lane3``) on runs T11 to T16, above the top's
2.2%, and the lane's at 0.44% and 0.37% (L9); ``scripts/top_ir.tcl`` read
0.56% and 1.03% at the lanes and 0.79% and 0.73% in the spine (T16).
``scripts/top_ir.tcl`` draws the window table at 5 mW set on the instance
plus the 0.129 mW of leakage of the platform's view that its session reads.

============
9 SRAM views
============

The platform's SRAM macros (``fakeram_256x64``, ``fakeram7_64x256`` and
``fakeram7_2048x39``) have typical-only Liberty views, with 218 ps
clock-to-output and 50 ps setup and hold, and abstracts without layout, so the
GDS holds no SRAM content. The constraints of both levels derate the macro
arcs by 10% (0.90 early, 1.10 late) in place of the 5% on-chip variation of the
other cells. Every figure that rests on these views is an estimate. This
covers setup and hold through a macro pin, the SRAM clock lead, and the
lane's Liberty views, which hold the lane's macro paths.

=================
10 Sign-off state
=================

The views of both levels are written by ``make views`` from the final
databases. The flat timing across both levels, with the clock-tree report of
section 5.2, is made by ``scripts/flat_timing.sh`` on the netlists and
parasitics of the two sign-off runs. ``make signoff`` runs the ``signoff``
command on each level and the project's own checks, and the design is signed
off only when that run gives SIGNOFF PASS at both levels and those checks
pass. Until then each open item stands with its figure in ``signoff/pending``,
and the README of the repository gives the state. Figures that rest on the
SRAMs' typical-only views or on the lane abstract are estimates.
