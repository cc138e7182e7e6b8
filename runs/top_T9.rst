.. ============================================================================
.. top_T9.rst            Run T9, top with the lanes of run L7
.. ============================================================================

=====================================
Run T9: top against the lanes of L7
=====================================

1. Changes from T8
==================

T9 takes every cause that T8's sign-off run found to the stage where it
arises. The lane instances are those of run L7 (``lane_L7.rst``).

=================================  ==============================================  ==============================================
T8 miss                            Cause                                           T9 change
=================================  ==============================================  ==============================================
63 router violations, VSS short,   the spine's VSS M6 straps ended 0.104 um from   the lanes' macro grid has a 1.08 um halo, so
LVS at the east lanes' pin edge    the east lanes' pins                            rails and M5 and M6 straps stop as far from
                                                                                   each lane instance as its rows do
hold -105.7 ps into ``axi_clk``    the flow false-pathed hold from ``core_clk``    no false path; hold repaired in sessions of
flops                              to ``axi_clk``, because two-corner sessions     one corner each, after the tree and at
                                   overstate it                                    global route, and by flavour in the ECO
setup -32.5 ps, 38-load buffer     no setup repair after the tree                  slew, capacitance and setup repair at global
on ``matrix_select``                                                               route; faster flavours in the routed ECO
slew, 256 to 275 pins in the       no slew repair after the tree                   as above
search
IR drop 4.50% and 4.56%            M8 and M9 straps of 1.6 um every 21.6 um        a strap of each rail every 5.4 um, 1.68 um
                                                                                   wide (Ballast-BRC Specification, section 8)
19 tree nets named as their        the tree stage named each net after its         nets take a ``_net`` suffix where they are
buffers                            buffer                                          made
=================================  ==============================================  ==============================================

2. Trial on early lane views
============================

The top was first run to global route, and then to detailed routing, in a
scratch copy of the flow, against lane views written from L7's tree stage
(placement parasitics). Nothing of the trial is in the built top. The
floorplan and grid are the run's own, since the lane's outline and pins are
fixed at its floorplan.

Grid. The nearest spine shape to a lane instance is now 1.08 um away on M1
and M2, 1.100 (VDD) and 1.184 um (VSS) on M6, and 2.9 um on M5. M7 still
runs over the lanes, 34 straps a rail. The first mesh of 3.2 um straps was
refused by pdngen (PDN-0107: M8 at most 2 um), and the deck wants 1 um
between long M8 and M9 straps, which set the 1.68 um width.

Hold in shift sessions. The first trial repaired hold in func and shift at
each corner. The shift session at SS read 343 hold misses down to -256.8 ps,
all between the two clocks:

::

   Hold session shift SS before: setup 816.7 ps, TNS 0.0 ps, hold -256.8 ps, 343 hold endpoints below zero
   Startpoint: u_regs/setting_scale_min[0]$_SDFFE_PN0P_ (clocked by axi_clk)
   Endpoint: u_regs/u_loader/pending_scale_min[0]$_DFF_P_ (clocked by core_clk)
     179.9  179.9   clock network delay (propagated)       launch, axi_clk
     499.9  499.9   clock network delay (propagated)       capture, core_clk
    -256.8   slack (VIOLATED)

In shift, ``scan_mode`` holds the AXI clock gate's test input high. OpenSTA
then passes no edge through the gate, so ``axi_clk`` is timed from the gate's
output and loses the 320 ps of tree ahead of it (in func the same flops read
444.5 ps). The repair put five ``HB4xp67`` delay cells on the read path from
``matrix_select`` into ``s_axil_rdata``, and func setup fell to -687.7 ps at
SS. The top therefore repairs hold in func sessions only, with the shift
enable free so that shift paths get repaired there too. Sign-off times the
gated clock in shift itself.

Global route in a new session. Run T7's global route read -43 to -50 ps of
setup in its own session and +20 ps in a new session on its database. The
trial's database of the global-route stage, timed in a new session three
ways, shows the cause:

======================================  ==========  ==========  =========  =========
New session on ``8_global_route``       Setup SS    Hold SS     Setup FF   Hold FF
======================================  ==========  ==========  =========  =========
no parasitics read                      +87.9 ps    -42.2 ps    +262.7 ps  -31.0 ps
placement estimate                      -126.9 ps   -69.2 ps    +10.2 ps   -113.7 ps
routed again, global-route estimate     -59.1 ps    -67.1 ps    +119.8 ps  -118.2 ps
======================================  ==========  ==========  =========  =========

The database holds no parasitics, and a new session has no global routes to
estimate from, so a session that does not route again or estimate times ideal
wires. T7's +20 ps was such a figure. The in-session figure is the one to
judge by, and the flow's hold sessions at global route route again for it.
The hold figures above are two-corner ones and overstate hold into
``axi_clk`` at FF.

Placement of the search. ``u_search`` (11,894 cells) was placed at the north
end, y 285 to 355 um, beside the north lanes' trial and scale pins
(y 277 to 330 um). The south lanes' pins lie at y 92 to 145 um, so their
buses run about 180 um to it. The middle of the spine is the window table's
column, which leaves two strips of about 10 um beside the table, too narrow
for the search's cells, so the search is not moved. Its long nets are
buffered by the repair at global route.

3. Placement, tree and global route
===================================

The floorplan is that of the trial: a die of 361.476 x 367.470 um with a
spine of 55.836 um. The table clock found no tap within its 30 to 40 ps window
in twelve trials and takes the nearest, 42.0 ps ahead of its 39 registers. The
four lane pins are clocked within 2.5 ps of each other.

::

   Clock arrival lane_north_west      485.2 ps
   Clock arrival lane_south_east      487.7 ps
   Clock arrival table                445.9 ps, registers   488.0 ps

Hold after the tree was repaired in one-corner func sessions with the shift
enable free. They inserted 570 buffers (201 at SS, 369 at FF), against 5,372
in T8's two-corner repair with the transfers into ``axi_clk`` excluded.

::

   Hold session func SS before: setup -37.6 ps, TNS -37.6 ps, hold -103.5 ps, 210 hold endpoints below zero
   Hold session func SS after: setup -37.6 ps, TNS -37.6 ps, hold 5.3 ps, 0 hold endpoints below zero
   Hold session func FF before: setup 95.3 ps, TNS 0.0 ps, hold -24.5 ps, 183 hold endpoints below zero
   Hold session func FF after: setup 95.3 ps, TNS 0.0 ps, hold 5.0 ps, 0 hold endpoints below zero

The setup miss at SS after the tree (-37.6 ps) ends at the enable of
``g_lane[0].u_coded_stage``'s clock gate, fed from lane 0's ``coded_``
outputs. The gate's clock pin sits upstream of its branch, so its enable
check is early.

Global routing had no overflow (21.3% of the resources used). The stage's
first global route ended with a repair error, because the tree stage holds
every tree cell, clock gates included, and ``repair_design`` could not buffer
a shift-enable net ahead of a held gate:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_search/u_slice_model/_1246_/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_search/net1984

The clock gates are now released around the two repairs, which buffer ahead of
a gate's enables and never on its clock. Repair on route parasitics then
resized 4 cells, inserted 17 buffers for slew and 12 for setup, and the hold
sessions inserted 66 buffers.

::

   Hold session func SS before: setup -14.1 ps, TNS -23.4 ps, hold 11.2 ps, 0 hold endpoints below zero
   Hold session func FF before: setup 167.9 ps, TNS 0.0 ps, hold -2.6 ps, 4 hold endpoints below zero
   Hold session func FF after antennas: setup 167.9 ps, TNS 0.0 ps, hold 5.0 ps, 0 hold endpoints below zero

4. Detailed routing and ECO
===========================

Detailed routing at 12 threads began with 12,047 violations and ended clean
after 93 minutes, with the lanes' pin edges free of the spine's straps. T8
had stopped at its 12-pass cap with 63 violations there.

The ECO moved 34 cells to a faster flavour for setup and 7 slew drivers, and
then repaired hold by slower flavours in one-corner func sessions at FF, TT
and SS. Its own timing sessions read as follows (SS and FF together in the
last three lines, which overstate hold into ``axi_clk``).

::

   Hold session func FF before: setup 141.3 ps, TNS 0.0 ps, hold -12.0 ps, 16 hold endpoints below zero
   Hold session func SS after: setup -44.7 ps, TNS -44.7 ps, hold 16.1 ps, 0 hold endpoints below zero
   After ECO SS: setup -44.7 ps, TNS -61.9 ps, hold -53.8 ps
   After ECO FF: setup 139.0 ps, TNS 0.0 ps, hold -69.9 ps
   After ECO: 2 setup and 122 hold endpoints below zero, 17 slew and capacitance violations

The setup miss runs from ``u_target/lane_bits[36]`` to
``u_target/coded_window[14]`` through two ``HB4xp67`` delay cells (158 ps),
with the capture clock 47 ps earlier than the launch. The hold session at FF
after the tree put them there, since a one-corner session checks setup at its
own corner only. Only the transfers between the two clocks and the port
paths need one-corner hold sessions; single-clock paths are timed correctly
with both corners loaded, which also guards their setup at SS.

5. Own checks and sign-off
==========================

``scripts/check_top.tcl`` met its 11 targets on ``final.odb``: channels of
2.184 um between the lanes, pins on their sides within the spine, SLVT 16.0%
of the top's 39,703 cells and 22.6% over both levels (223,523 cells).

The full ``signoff run signoff/brc_top.toml`` had not ended when this record
was written. Its results by then are listed below.

================  =====================================================================
Check             Result of T9's sign-off run, as far as it had run
================  =====================================================================
passed            lock, placement, size, design, structure, crossings, parasitics,
                  corners, grid, bench, equiv, exceptions, clocks, constrained, sdc,
                  power, coverage, macros, gatesim
routing, lvs      fail only on the pending rows of T8, whose misses are gone; the
                  rows are removed
slack             fails: setup -44.7 ps at SS on 1 endpoint (above); hold -0.5 ps at
                  FF in func and shift on 1 transfer from ``axi_clk`` to
                  ``core_clk``
electrical        open: 17 pins over the 320 ps slew limit in the merger, worst
                  403.5 ps at SS
ir                open: VDD 6.43% and VSS 4.80% at the spine's south-east corner,
                  where the rails of the bottom row reach no via stack; 2.49% and
                  2.58% elsewhere, inside u_lane2 and u_lane3
drc, rtl,         not ended
mutants, levels
================  =====================================================================

Flat timing was run with ``scripts/flat_timing.sh`` on the flow's final
netlists and SPEFs of L7 and T9, one lane SPEF for every instance. Func at SS
failed on setup, func at FF on hold (-2.9 ps from lane 0's ``coded_``
outputs into the spine), shift at SS and both modes at TT passed, and shift
at FF and the clock tree had not ended when this record was written.

::

   spine           -45.0       16.0  u_target/lane_bits[36]$_DFF_P_/QN -> u_target/coded_window[14]$_DFF_P_/D
   u_lane0         -32.5       23.2  scan_in[0] -> u_lane0/u_input/port_data[7]$_DFF_P_/SI
   u_lane1         -39.9       23.1  scan_in[4] -> u_lane1/u_input/port_data[7]$_DFF_P_/SI
   Drivers without parasitics, exempt: 28

The 28 exempt drivers are the four unread address inputs and 24 cell outputs
without loads (19 inverters on unused outputs of the window table, one
estimator output in each lane and one in the coded stage), each listed by name in the report. The scan flop's
scan-input check carries no condition on its enable, so flat timing times the
top's scan inputs into the lanes' first scan flops in func too.
