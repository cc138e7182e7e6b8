.. ============================================================================
.. lane_backend.rst      Run L6, lane from scan insertion to GDS
.. ============================================================================

=================================
Run L6: lane from scan to GDS
=================================

1. Result
=========

Run L6 takes the lane from the netlist of the frozen RTL through scan
insertion, placement, clock tree, routing and ECO to GDS with
``make final LEVEL=brc_lane`` at 8 threads. Routing is clean and timing meets
at SS and FF after extraction. The lane misses its utilization target, because
hold repair added more cells than the outline was sized for.

The figures at each stage are listed below. Setup and hold up to the tree are
ideal-clock figures at SS. From the tree on they come from sessions with SS and
FF loaded together, on estimated parasitics up to global route and on the
router's extracted parasitics after it.

==============  ========  ========  =======  =======  ========  =====  ======  =====  =======
Stage           Setup SS  Setup FF  Hold SS  Hold FF  Overflow  DRC    Cells   SLVT   Runtime
                (ps)      (ps)      (ps)     (ps)
==============  ========  ========  =======  =======  ========  =====  ======  =====  =======
placed          +22.4               +10.3                              42,170  26.0%  3 min
clock tree      +10.1     +222.3    +8.2     +0.8                      47,592  23.0%  6.5 min
global route    +10.5     +196.5    +9.7     +0.2     0                48,501  22.6%  5 min
detail route    +10.1     +202.8    +4.5     -2.3               0      48,501         78 min
ECO             +10.1     +202.8    +4.5     +0.3               0      48,501  22.6%  2 min
==============  ========  ========  =======  =======  ========  =====  ======  =====  =======

2. Scan
=======

All 8,945 flops were swapped to SDFH, and the stitch put them on four chains of
2,236 and 2,237 flops, ordered through bands of 5.4 um from the west edge. The
chains hold 4.8 to 5.3 mm of scan wire. The flush simulation
(``scripts/scan_flush.sh brc_lane``) shifted 2,413 cycles through the final
netlist, and all four chains passed.

::

   Scan stitch: 8945 flops on 4 chains, pins on the west edge
     chain 0     2237 flops  0 latches   2237 inversions     5256 um
   2413 cycles shifted, 8945 elements read at 32 cycles, 0 of 4 chains failed
   SCAN FLUSH PASS

3. Clock tree
=============

The tree has a BUFx12 root at the mid-edge ``clk`` pin. The gated branches came
out of the tree builder 40 ps apart at FF, which would have cost thousands of
hold buffers, so 27 balance buffers were put behind the early gates. Each SRAM
clock pin was then hung on the ungated tree through a buffer of its own. The
tap was chosen by measuring, so the pin leads its registers by 30 to 36 ps at
FF, where the macro inputs' hold binds. At SS the same taps lead by 42 to 74 ps.

::

   Clock tree SS: insertion 339.8 ps, shortest 270.3 ps, skew 69.6 ps over 8945 registers
   Clock tree FF: insertion 192.4 ps, shortest 157.6 ps, skew 34.8 ps over 8945 registers
   SRAM clock lead u_buffer/g_macro\[0\].u_sram/u_macro: SS 73.5 FF 35.8 ps

Before repair, hold was -46.5 ps at SS and -30.6 ps at FF. Repair at both
corners added 3,969 hold cells with the delay cells allowed for that step,
against 5,409 in a trial without the branch balance and with the SRAM lead set
at SS.

4. Routing and ECO
==================

Global routing had no overflow, with M3 at 40% and M2 at 36% use. Detailed
routing began with 12,714 violations, mostly end-of-line keep-outs on M2, and
ended clean after 78 minutes.

After extraction, 11 endpoints missed hold at FF by up to 2.3 ps, most of them a
scan flop's output wired straight to the next scan input. A first ECO removed
the wires of the 18 nets that its hold buffers touched and routed them again.
The router took all 481,557 guides into its first pass, reported 573,593
violations at 30% and stopped with DRT-0206 after 15 minutes. The ECO stage
therefore moves one cell of each failing path to a slower threshold flavour,
which keeps the footprint and pins, so no wire changes. It picks the cell with
the most setup slack at its output, above a 50 ps margin. Eleven swaps took FF
hold to +0.3 ps with setup unchanged.

::

   ECO: setup 10.1 ps, hold -2.3 ps, 0 slew and capacitance violations
   ECO round 0: 11 hold misses, 11 cells moved to a slower flavour
   After ECO FF: setup 202.8 ps, TNS 0.0 ps, hold 0.3 ps

The ECO stage was then given a hold target of 6 ps, since flat timing across
the top reads hold inside a block a few picoseconds worse than the block alone,
and was run again on the same routed database. It moved 237 cells, nearly all
of them scan flops whose output feeds the next scan input, from L to R.

::

   ECO round 0: 234 hold slacks under 6 ps, 228 cells moved to a slower flavour
   ECO round 3: 3 hold slacks under 6 ps, 0 cells moved to a slower flavour
   After ECO SS: setup 10.1 ps, TNS 0.0 ps, hold 8.1 ps
   After ECO FF: setup 202.8 ps, TNS 0.0 ps, hold 5.5 ps

In the session that made the swaps, timing read -964.9 ps of setup at SS
after the last round, while a new session on the written database reads
+10.1 ps, and the same path as before the swaps. The stage therefore times its
result from the written database in a session of its own
(``flow/routed_timing.tcl``). The views, GDS and sign-off run of the lane
that the top now uses come from this second ECO.

5. Utilization
==============

The outline was sized from the synthesized area, with flops at their scan
size, times a growth of 1.065 for taps, repair and the tree. Hold repair at the
tree and at global route added 4,731 cells, and the routed lane holds 7,593 um2
of standard cells against the 7,204 um2 allowed for. The lane therefore
measures 57.82% against the target of 56%
(``scripts/check_floorplan.tcl``, listed in ``signoff/pending``).

::

   FAIL  outline/utilization    57.82% (cells 7593.2, taps 77.0, macros 7174.0 um2; allowed 55.5% to under 56.5%)

The next outline takes a growth of 1.12. Most of the hold cells sit on shift
paths between clock branches, whose means still differ by up to 26 ps at FF,
so chains ordered within one branch should remove most of them.

6. Sign-off
===========

The lane after the second ECO was judged in full with ``signoff run
signoff/brc_lane.toml``. Three of the first run's four misses were traced, and
two of them closed in the sign-off configuration.

- The random register comparison (rtl) had failed on 311 points of the DCT.
  Synthesis turns each eight-entry array of ``lane_dct`` into a memory, widens
  it into two words and names the bits after the words, so a netlist name such
  as ``u_dct/column_term[1][13]`` holds the RTL's ``column_term[4][13]``. The
  check paired the registers by name and refuted the pairs. With the 14 arrays
  listed under ``[[retimed]]`` the check passes, 42 of 28,065 points resting on
  its random runs.
- ``scan_mode`` is on the lane's port list but read by no lane logic, since the
  lane has no reset synchronizer and its clock gates take ``scan_en``. It is
  listed as an unread input under ``[[allow]]``.
- The VSS drop of 2.61% (VDD 0.5%) sits on one ground rail at y = 132.840 um
  below the north-east buffer macro. pdngen leaves out every core-grid via
  that touches a macro grid's 1.08 um halo. With macros on a 2.16 um step the
  halo's lower edge always falls on a VSS rail, so that rail has no via stack
  to M5 for its last 65 um (13 of 28 stacks), and the rail below the FIFO macro
  lacks 7. With the 22 stacks copied into a scratch copy of the routed lane,
  sign-off's own VSS script read 0.56%. A lower halo of 0.945 um puts the edge
  mid-row and, in a pdngen run on the scan database, restored exactly those
  stacks. It waits for the next lane run.
- Shift-mode hold still misses by 1.5 ps at FF and 1.3 ps at TT on ``scan_en``
  into the scan enable of ``stat_coded_bits[9]``. Port budgets refer to the
  register nearest the mean clock arrival over the corners loaded, so the
  flow's two-corner session refers ``scan_en`` to another register than
  sign-off's one-corner run does, and the ECO saw this path above its target.
  The next lane run repairs port hold in one-corner sessions.

The open items are listed in ``signoff/pending``. The run's figures are in the
table of runs and in ``runs/signoff.csv``.

7. Trial of the next outline
============================

The two lane fixes were tried to global route in a scratch copy of the flow,
from L6's synthesized netlist at 6 threads: ``backend_growth`` 1.12 and a
lower macro-grid halo of 0.945 um. The stages ran unchanged otherwise, and
nothing of the trial is in the built lane. Its figures beside L6's are listed
below.

========================================  ===================  ===================
Figure                                    L6                   Trial
========================================  ===================  ===================
die (um)                                  150.606 x 179.820    152.496 x 182.250
aspect                                    1.194                1.195
hold buffers at the tree, global route    3,969, 762           3,841, 1,127
cells after global route                  48,501               48,709
utilization after global route            57.82%               56.39%
setup, hold at SS after global route      +10.5, +9.7 ps       +9.8, +13.1 ps
hold at FF after global route             +0.2 ps              +1.6 ps
overflow                                  0                    0
VSS rails with every via stack            2 short              all 420
========================================  ===================  ===================

``scripts/check_floorplan.tcl`` passed all 22 targets on the trial's globally
routed database. It leaves 0.11 points under the utilization ceiling, about
280 cells, so a growth of about 1.13 would center the lane in its window.
Detailed routing, the ECO and sign-off were not run on it, so the restored
stacks at the north macros' pin channels are unchecked by the router.
