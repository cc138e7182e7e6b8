.. ============================================================================
.. top_backend.rst       Runs T5 to T8, top with scan to routing
.. ============================================================================

=====================================
Runs T5 to T8: top with scan
=====================================

1. Runs
=======

Run T5 placed the top with scan against views of the placed lane, which have
no clock tree. Its clock tree stage stops on such views, because the top's
tree needs the lane's insertion, so T5 ended at placement (+11.8 ps at SS,
ideal clocks, 37,013 cells). Its first placement, before the merger change
below, had shown -228 ps on the coded stages' clock-gate enables.

Run T6 takes the top from the frozen RTL toward GDS with
``make final LEVEL=brc_top`` at 8 threads, against the views of the routed
lane L6. Its detailed routing started with 13,378 violations and had 1,073
left after four passes (95 minutes) when this record was written, so ECO,
fill, GDS, sign-off and flat timing have not run on the top. The figures at each stage are listed below. Up to placement they are
ideal-clock at SS. From the tree on the stage's session loads SS and FF
together, where a divided clock takes the slow corner's latency at both, so
the hold column there overstates misses from ``core_clk`` to ``axi_clk``.

=============  ========  =======  ========  =====  ======  ======  =========
Stage          Setup SS  Hold     Overflow  DRC    Cells   SLVT    Runtime
               (ps)      (ps)
=============  ========  =======  ========  =====  ======  ======  =========
placed         +13.2     +7.1                      37,037  16.5%   9 min
clock tree     +1.5      +9.4                      46,652  13.3%   9 min
global route   -39.1     -186.4   0                                2 min
detail route                                1,073                  95 min
=============  ========  =======  ========  =====  ======  ======  =========

2. Merger ready
===============

The top's first tree run showed setup misses of up to -57 ps at SS on the
clock-gate enables of ``g_lane[*].u_coded_stage``. The merger's ready, which
gates the stage's entry clocks, came from a 15-bit compare of the selected
lane's count field through about 20 logic levels, and a gate's clock pin
arrives ahead of the registers that it clocks. The compare was moved ahead of
the stage, where it travels with the word as a stored bit (commit
``d421d82``). In T6 the worst path before repair at the tree still ends there
(-170 ps with the tree's clock-gate latency), and repair closed it to +1.5 ps.

3. Clock tree
=============

The trunk runs from the north ``clk`` pin to the spine's center (88 ps at SS)
and branches to four quadrant nodes beside the lane pins (217 ps), which drive
the lane ``clk`` pins (219 to 220 ps) and the spine's free and gated taps. The
lane views give a latency of 169 to 312 ps, so 240.5 ps is allowed for, and
the spine's taps land at 460 ps. The AXI branch lands 48 ps late (510 ps), and
the window table's clock pin leads its 39 registers by 31.7 ps.

::

   Lane latency at SS: 169.0 to 312.0 ps, 240.5 ps allowed for
   Clock arrival node_north_west      216.3 ps, lane pin   219.0 ps
   Clock arrival axi                  509.8 ps
   Clock arrival table                439.1 ps, registers   470.8 ps

Hold repair after the tree inserted 7,926 buffers, which took the top from
37,037 to 46,652 cells. The flat insertion and skew across the hierarchy are
measured by ``scripts/flat_timing.sh`` on the final netlists.

4. Global route
===============

Global routing had no overflow (21.3% of the resources used, M7 2.3%). Setup
read -39.1 ps at SS with global-route parasitics, and one slew violation stood
on the scan enable tree (368 ps against 320 ps at a flop's SE pin). The stage
repairs no timing, and the ECO stage repairs hold only.

5. Run T7: spine and hold repair
================================

T6's spine had been sized on the synthesized cell area at 45%. After the tree
it held 6,697 um2 of cells on 11,037 um2 of rows (61%), packed at its north
and south ends, where 4 x 10 um windows reached 92% and about 25 pins per
um2. T7 changed the following and was built from the floorplan.

- The spine is sized on the synthesized area times the growth measured in T6
  (1.29), which widens it from 47.3 to 56.6 um and the die to 357.8 um.
- Global placement aims at a density of 0.50 instead of 0.60.
- Global routing holds back 45% of M2 and 30% of M3 (was 30% and 20%).
- The tree's hold repair takes a margin of 5 ps instead of 10 ps, as in the
  lane, which cut its buffers from 7,926 to 5,372.
- A trial of these settings to global route showed hold misses of up to
  32 ps that appear only with routed clock wires (lane scan inputs, the
  window table's data pins, shift hops). Global routing now repairs hold once
  more and routes the new cells incrementally (201 buffers).

T7's global route had no overflow, and a new session on its database read
+20.6 ps of setup at SS. Detailed routing went from 11,956 violations to 1,671,
905, 134 and 96 in its first five passes (90 minutes), and then gained only a
few in each further pass of about seven minutes. Its report after ten passes
held 88 violations in two places.

::

   37  east lanes' pin edge (x = 207.1 um): M4 and M6 spacing and shorts
       against the obstruction of u_lane1 and u_lane3
   51  south pins (y < 0.8 um): M5, M6 and M7 spacing and end-of-line rules
       against the first M6 supply pair (0.513 to 1.185 um)

The west lanes' edge shows none. Its nearest M3 and M5 tracks inside the spine
lie 27 and 30 nm from the edge, while at the east edge (207.168 um) an M3 track
lay 15 nm from it. T7 was stopped at its eleventh pass and did not write a
routed database.

6. Run T8
=========

T8 places the east lanes on a multiple of 0.144 um (207.216 um), where the
nearest M3 and M5 tracks lie 27 and 36 nm from the edge, moves the M6 supply
pairs 1.5 um up so that the first starts 2 um from the south edge, and stops
detailed routing after 12 passes. It went from the floorplan to GDS with
``make final LEVEL=brc_top`` at 8 threads. Its figures at each stage are
listed below, in sessions that load SS and FF together up to global route, and
from a new session on the written database after the ECO.

=============  ========  =======  ========  =====  ======  ======  =========
Stage          Setup SS  Hold     Overflow  DRC    Cells   SLVT    Runtime
               (ps)      (ps)
=============  ========  =======  ========  =====  ======  ======  =========
placed         +14.9     +8.5                      37,216  16.4%   7 min
clock tree     +9.4      +4.9                      44,241                6 min
global route                      0                44,544          2 min
detail route                                63                     102 min
ECO            -52.9     +3.0 FF                                   2 min
=============  ========  =======  ========  =====  ======  ======  =========

The tree's hold repair inserted 5,312 buffers and global routing 303 more.
Detailed routing went from 10,954 violations to 1,389, 758 and 75 in four
passes and ended at 63 after twelve. The south pins are clean, and every one of
the 63 lies at the east lanes' pin edge. There the spine's VSS M6 stripes end
0.104 um from the lane, against 1.46 um for VDD and 0.83 and 1.03 um at the
west lanes, so the lane pins on M6 beside a stripe end cannot be reached
cleanly. The next top run keeps the core grid off the lanes with a halo on the
lanes' macro grid.

The ECO stage moved 69 cells to a slower flavour. The setup figure in the
table is a transfer from ``core_clk`` to ``axi_clk``, whose capture latency a
two-corner session takes from the fast corner; sign-off, one corner at a
time, reads -32.5 ps at SS on a ``core_clk`` path instead (section 7).
Global routing and the ECO repair no slew on the top, and 281 pins exceed the
320 ps limit after routing, most of them in ``u_search``.

The final top holds 44,544 standard cells (6,619.9 um2) and 4,647 taps
(135.5 um2) beside the four lanes (4 x 27,082.0 um2, each with 48,501 cells)
and the window table (3,387.0 um2), 238,548 standard cells in all. Its die and
core are both 357.858 x 362.070 um (129,569.6 um2), and the core outside the
lanes is used to 47.75%. ``scripts/check_top.tcl`` passes all 11 targets on it (channels
2.196 um, SLVT 21.0% over both levels). The scan flush
(``scripts/scan_flush.sh brc_top``) shifted 2,541 cycles through the final
netlists of both levels, and all 20 chains passed. Its first run, on T8's
globally routed database, showed that the tree stage
names 19 buffers after the nets they drive, which Icarus rejects, so the ECO
stage renames those nets with a suffix.

The layout is ``brc_top_layout.png`` (all layers, from ``final.gds``).

7. Sign-off and flat timing
===========================

``signoff run signoff/brc_top.toml`` judged T8 in 30 minutes at 12 jobs. Its
results are in the table of sign-off runs (``README.rst``, section 3) and its
misses in ``signoff/pending``. Its timing reads the lane through the lane's
views, so the flat timing across both levels was run next with
``scripts/flat_timing.sh`` on the two sign-off runs' netlists and parasitics,
each lane instance's parasitics read by ``-path``. Every run failed, and its
worst slacks are listed below (ps).

======  ======  =====================  ===================  =====================
Mode    Corner  Setup, overall         Hold, spine          Hold inside a lane
======  ======  =====================  ===================  =====================
func    SS      -32.5                  -61.0                +10.2
func    TT      +75.4                  -44.4                +10.2
func    FF      +142.5                 -41.3                +3.7
shift   SS      +274.0                 -61.0                +10.2
shift   TT      +1,414.9               -44.4                +10.2
shift   FF      +2,086.3               -41.3                +3.7
======  ======  =====================  ===================  =====================

The spine column above counts only paths to and from the top's ports. The
script's filter for the lanes' hierarchy matched nothing in the installed
``sta`` (it takes 1 and 0, not true and false), so no spine cell was in that
row. The filter was fixed and now faults when it finds fewer than four lanes
(``top_T9.rst``).

The clock tree was measured in func from the port ``clk`` to every register
and macro clock pin at each corner. Insertion stays within its limits, and the
skew over all ``core_clk`` registers does not. That skew counted the 37 SRAM
clock pins as registers, since ``all_registers`` returns them, and the
script now reports them apart.

======  ==================  ==================  ==================  ===============
Corner  ``core_clk`` range  ``core_clk`` skew   Inside a lane       ``axi_clk``
        (ps)                (ps)                (ps)                range (ps)
======  ==================  ==================  ==================  ===============
SS      348.9 to 512.7      163.8               135.3               435.3 to 456.5
TT      275.9 to 399.0      123.1               96.8                329.4 to 350.8
FF      230.6 to 336.2      105.5               76.6                269.7 to 293.6
======  ==================  ==================  ==================  ===============

The spread inside each lane (135.3 ps at SS) already exceeds the limit, so
the next lane tree must balance its gated branches more tightly before the
top can meet it. The lane's own report_clock_skew, which pairs launching and
capturing registers, had read 69.6 ps.

The setup miss at SS is the register path that sign-off reports too, and the
lanes' scan group adds -24.6 ps in func from a top scan input into a lane's
first scan flop. The spine's hold misses are those of sign-off (scan inputs
and core-to-AXI copies into ``axi_clk`` flops). Hold inside the lanes is
1.8 ps worse at FF than the lane alone (+5.5 ps). Each run also reports 28
drivers without parasitics as a fault: the four unread address inputs, and
24 cells whose output meets its only load without a wire (the window table's
tie-offs and one estimator cell in each lane). The port-group slacks feed the
lane's rebudget (*Ballast-BRC Integration Notes*, section 4).

8. Not run
==========

A setup and slew repair on the routed top, hold repair into the ``axi_clk``
flops, and the east lane edge's grid fix wait for the next top run. The
rebudget applies from the next lane run.
