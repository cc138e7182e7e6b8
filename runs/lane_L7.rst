.. ============================================================================
.. lane_L7.rst           Run L7, lane with the fixes from L6's sign-off
.. ============================================================================

===============================
Run L7: lane, second full run
===============================

1. Changes from L6
==================

L7 rebuilds the lane from the frozen RTL with every fix that L6's sign-off
run and the first flat timing called for, in one run (``make final
LEVEL=brc_lane`` at 8 threads).

===================================  ============================================  =============================================
L6 figure                            Cause                                         L7 change
===================================  ============================================  =============================================
utilization 57.82%                   hold repair outgrew the 1.065 growth          ``backend_growth`` 1.13 (L6 measured 1.120)
VSS drop 2.61%                       the SRAM grid's lower halo edge fell on a     lower halo 0.945 um
                                     VSS rail, and pdngen left out the core
                                     grid's via stacks there
shift hold -1.5 ps on ``scan_en``    two-corner sessions refer the port budget     ECO hold repair in sessions of one mode and
                                     to another arrival than sign-off's            one corner each (func and shift, TT and FF)
register spread 135.3 ps at SS       gated branches balanced at FF around the      balance at SS against a target taken once;
in flat timing                       median only                                   chains ordered within each clock branch
first port budgets                   --                                            the rebudget of Ballast-BRC Integration
                                                                                   Notes, section 4
===================================  ============================================  =============================================

The die is 152.820 x 182.520 um (27,893 um2), under the 28,000 um2 goal.

2. Scan and clock tree
======================

The stitch keeps each of the 160 clock branches in one piece of a chain. The
chains take 36 to 70 pieces each and 6.4 to 13.5 mm of scan wire, against 4.8
to 5.3 mm in L6.

::

   chain 0     2237 flops  8 bands  70 branch pieces  domains core_clk
   chain 0     2237 flops  0 latches   2237 inversions    13532 um

The first balance followed the latest branch in each pass. Each pass pushed
some branches past the target, so the target moved and the spread grew
again, and the stage was stopped and run again with a target taken once.

=====================================  ==========  ==========  ==========  ==========
Gated-branch balance at SS             Target      Buffers     Buffer      Register
                                                               delay       spread
=====================================  ==========  ==========  ==========  ==========
before balance                         --          --          --          90.7 ps
latest branch, three passes (stopped)  353 to 387  485         21.6 to     89.6 ps
                                                               24.1 ps
90th percentile, taken once (kept)     321.9 ps    36          19.9 ps     50.4 ps
=====================================  ==========  ==========  ==========  ==========

The SRAM clock buffers are then hung on the ungated tree and load some of its
leaves, and legalization moves the tree's buffers, so the stage ends at
75.2 ps of skew at SS. Hold repair at the tree found 1,895 endpoints and
inserted 1,852 buffers, against 4,234 and 3,969 in L6.

::

   Before repair SS: setup -12.1 ps, TNS -221.1 ps, hold -38.7 ps
   After repair SS: setup 9.3 ps, TNS 0.0 ps, hold 9.3 ps
   After repair FF: setup 163.6 ps, TNS 0.0 ps, hold -4.5 ps
   Clock tree SS: insertion 357.0 ps, shortest 281.8 ps, skew 75.2 ps over 8945 registers

3. Routing
==========

Global routing had no overflow (23.4% of the resources used). Repair on route
parasitics inserted 24 buffers for slew, 59 for setup and 352 for hold.

::

   Routed estimate SS: setup -37.7 ps, TNS -630.9 ps, hold -17.0 ps
   After repair SS: setup 10.2 ps, TNS 0.0 ps, hold 17.9 ps
   After repair FF: setup 165.8 ps, TNS 0.0 ps, hold 4.5 ps

Detailed routing began with 14,047 violations and ended clean after seven
passes and 101 minutes, with a top run's trial beside it on the same machine
for part of that time (L6 took 78 minutes alone).

4. ECO
======

After extraction, 12 endpoints missed hold at FF by up to 3.0 ps, all copies
from ``u_config``'s pending entries into ``active_rm``, whose gated branch
the balance had delayed. The ECO repairs hold in sessions of one mode and one
corner each, and a cell is swapped only if it keeps 50 ps of func setup
slack at SS, from a map written first. The first ECO found no cell to swap:
the map was read as a Tcl list, which dropped the backslashes of bracketed
names, so no flop matched. Read by line, the map gave these results.

::

   Hold session func FF before: setup 174.2 ps, TNS 0.0 ps, hold -3.0 ps, 12 hold endpoints below zero
   ECO round 0: 147 hold slacks under 6 ps, 144 cells moved to a slower flavour
   ECO round 2: 6 hold slacks under 6 ps, 0 cells moved to a slower flavour
   Hold session func FF after: setup 174.2 ps, TNS 0.0 ps, hold 4.0 ps, 0 hold endpoints below zero
   After ECO SS: setup 25.7 ps, TNS 0.0 ps, hold 20.6 ps
   After ECO FF: setup 174.9 ps, TNS 0.0 ps, hold 4.0 ps

The shift and TT sessions found nothing under the 6 ps target beyond the six
paths at FF that no swap could reach, which are left at 4.0 ps.

5. Stages
=========

The figures at each stage are listed below. From the tree on they come from
sessions with SS and FF loaded together, on estimated parasitics up to global
route and on extracted parasitics after it, and the ECO's from its own
timing session.

==============  ========  ========  =======  =======  ========  =====  ======  =====
Stage           Setup SS  Setup FF  Hold SS  Hold FF  Overflow  DRC    Cells   SLVT
                (ps)      (ps)      (ps)     (ps)
==============  ========  ========  =======  =======  ========  =====  ======  =====
placed                                                                 42,152  26.0%
clock tree      +9.3      +163.6    +9.3     -4.5                              24.1%
global route    +10.2     +165.8    +17.9    +4.5     0
detail route    +25.7     +174.9    +17.0    -3.0               0
ECO             +25.7     +174.9    +20.6    +4.0               0      45,955  24.0%
==============  ========  ========  =======  =======  ========  =====  ======  =====

6. Own checks on the final lane
===============================

``scripts/check_floorplan.tcl`` on ``final.odb`` met 21 targets and left the
utilization open at 55.13%, now under the window of 55.5% to under 56.5%.
Branch-ordered chains and the tighter balance cut the hold buffers by half,
so the lane grew by 1.096 from its synthesized cells at scan size, not by
the 1.13 that its outline allowed. A growth of 1.10 would center the next
outline.

::

   OPEN  outline/utilization    55.13% (cells 7337.4, taps 78.3, macros 7174.0 um2; allowed 55.5% to under 56.5%)
   check_floorplan: PASS, 21 targets met, 0 missed, 1 open

The scan flush through the final netlist passed on all four chains.

::

   2413 cycles shifted, 8945 elements read at 32 cycles, 0 of 4 chains failed
   SCAN FLUSH PASS
