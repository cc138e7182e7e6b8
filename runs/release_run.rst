.. ============================================================================
.. release_run.rst       make signoff from a clean checkout: lane L9, tops T14 to T16, release 1.0
.. ============================================================================

==========================================================
Clean make signoff: lane L9, tops T14 to T16
==========================================================

1. The run
==========

``SIGNOFF_RELEASE=1 make signoff`` (``scripts/signoff_all.sh``) ran on a
fresh clone of commit 9a07456 with an empty ``build/``, with nothing else on
the machine's 15 cores. Its lane is run L9 and its top run T14: the flows of
L8 and T13, built again from committed files alone. The clean run is the
release candidate; its fourth invocation (section 8) is the run of release
1.0.

The first invocation ended after 210 minutes with 5 passed and 5 failed:

::

   PASS signoff-lane (2768 s)
   FAIL signoff-top (not run: the top did not build)
   FAIL flat-timing (not run: a level did not build)
   PASS scan-flush-lane (241 s)
   FAIL scan-flush-top (not run: the top did not build)
   PASS layout-lane (27 s)
   FAIL layout-top (not run: the top did not build)
   FAIL top-ir (not run: a level did not build)
   PASS xcheck (46 s)
   PASS reset-sweep (107 s)
   brc_lane: SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   5 passed, 5 failed, wall time 210 min

The lane passed sign-off with the release bars. The top's global route
stopped after its repair (section 3).

2. Lane L9: the same flow, another detailed route
=================================================

Every lane stage of L9 had the same input stamps as L8's databases in the
working build, and the DEF written from each database, up to global route,
is the same as L8's, as are the tree, repair and global-route figures
(register spread 50.4 ps at SS, insertion 344.1 ps, 411,491 um of guides,
setup -26.4 ps before repair and +7.9 ps after). The databases are not the
same: from the grid stage on, the nets stand in another order in the block
(the supply nets first of all), and global route's guides are equal net for
net but come in that other order. L8's lane stages ran before commits
8996b40 and 362616a, which changed shared flow files in ways that do
nothing at the lane (where a lockup latch is placed, and the lane has none;
a margin procedure that the lane's settings do not enable), and its
databases were kept when those commits renewed the stamps. The clean run's
scan swap is repeatable (six runs at 8 threads wrote the same bytes) and
holds the same cells, nets and connections as L8's, but its bytes differ;
why was not traced further. The stages depend on the thread count (scan swap
at 4 threads writes other bytes), which the Makefile pins at 8 for the lane
and 12 for the top.

Detailed routing, which visits nets in that order, then took another course:

==================  ============================================  =======
Run                 Violations after each pass                    Time
==================  ============================================  =======
L8                  13,823, 2,282, 1,659, 114, 0                  82 min
L9                  13,996, 1,987, 1,792, 125, 27, 24, 24, 0      127 min
==================  ============================================  =======

L9's last violations cleared in the seventh pass (stubborn tiles). The routed
ECO read setup +23.7 ps at SS and hold -1.4 ps at FF in its two-corner
session (L8: +20.1 ps and -1.5 ps), and sign-off with the release bars
passed (28 checks; the L8 run had 29, ``levels`` being not applicable):

::

   pass setup/func/SS: 0.023737 ns (at least 0), u_dct/column_frequency[1]$_SDFFE_PP0P_/QN to u_dct/coef_data[15]$_DFF_P_/D
   pass hold/func/FF: 0.002254 ns (at least 0), scan_in[0] to u_dct/row_input_inverted[8]$_DFF_P_/SI
   pass slew/func/TT: 40.695 ps (at most 60), u_dct/g_store[58].word_value[13]$_DFF_P_/CLK; 0 of 8945 pins over
   pass drop/VDD: 0.43643 % (at most 0.8), 3.05 mV at clkbuf_5_8_0_clk_regs (76.572, 48.33)
   pass drop/VSS: 0.37314 % (at most 0.8), 2.61 mV at clkbuf_0_clk (52.164, 95.04)
   SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lane's own checks passed: utilization 56.05% (22 targets of
``check_floorplan``), and the scan flush through all four chains (2,413
cycles, 8,945 elements). Cells and area are L8's (46,998 standard cells,
7,443.4 um2).

3. Top T14: congestion after global route's repair
==================================================

On the views of L9, T14's global route had no overflow in its first route
(20.70% of the resources), and its repair then inserted 602 buffers in 452
nets (T13: 673 in 497). The incremental route that closes the repair
(``global_route -end_incremental``) reroutes only the touched nets, with no
rip-up rounds, and it stopped the stage:

::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 84 GRT-0116

The fix (commit e3cebb1): the incremental route only closes the repair's
session (``-allow_congestion``), and the whole design is then routed again
with the first route's rounds, an overflow after that still stopping the
stage. The top was built again from global route in the same build; no
other stage's inputs changed.

T14 rebuilt from global route (``make final LEVEL=brc_top`` at 12 threads,
flow of e3cebb1): the whole route after the repair had no overflow (20.71%
of the resources); the SS session read setup +2.4 ps (T13: +5.9 ps), and the
FF session repaired hold to +10.0 ps with 459 buffers (T13: 565). Detailed
routing took 71 minutes and ended clean in its seventh pass (11,616, 1,431,
848, 10, 1, 1, 0; T13: 65 minutes, five passes). The routed ECO moved 18
cells to faster flavours for setup and 188 to slower ones for hold; its FF
session ended at hold -0.7 ps on one endpoint, and its SS session read setup
-10.0 ps (TNS -19.0 ps). T14 has 41,459 standard cells, 15.7% of them SLVT
(T13: 41,587, 16.0%).

``signoff run --only slack,clocks,electrical,ir`` on T14 (its own
``--out``, 12 cores; DRC, LVS and the function checks were not run) read
the flow's figures:

::

   fail setup/func/SS: -0.01001 ns (at least 0), u_search/result_trial_a[7]$_DFF_P_/QN to u_target/next_total[30]$_SDFFE_PP0P_/D; 3 of 16188 endpoints miss, by 0.01896 ns in all
   fail hold/func/FF: -0.000706 ns (at least 0), smp_data_shared[26]$_DFF_P_/QN to g_lane[1].smp_data[12]$_DFF_P_/D; 1 of 16184 endpoints miss, by 0.000706 ns in all
   fail hold/shift/FF: -0.000706 ns (at least 0), smp_data_shared[26]$_DFF_P_/QN to g_lane[1].smp_data[12]$_DFF_P_/D; 1 of 16184 endpoints miss, by 0.000706 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   fail drop/VDD: 2.58 % (at most 2.2), 18.1 mV at u_lane2 (76.059, 89.457) [open: tool: ...]
   fail drop/VSS: 2.3657 % (at most 2.2), 16.6 mV at u_lane3 (284.283, 89.073) [open: tool: ...]
   SIGNOFF FAIL brc_top (not signed off): 2 passed; failed: slack; open: ir; not run: ...

So the clean build of T13's flow misses setup by 10.0 ps at SS, in the
target's arithmetic as in T13 (whose worst path, +1.8 ps, ran from
``u_target/budget[0]`` to ``u_target/budget_left[24]``), and hold by 0.7 ps
at FF on one sample register of the spine's lane feed. The setup miss was
first put down to the second detailed route; section 4 shows that the routed
database read +1.5 ps at SS and that the routed ECO lost the rest. The IR
figures equal T11's to T13's: the row stays open as ``tool:``.

The incremental route's congestion report stayed empty when it was run
again with ``-allow_congestion`` (the tool reported ``GRT-0115`` and wrote
no file), so where the congestion lay was not read.

4. Top T15: the routed ECO in one-corner sessions
=================================================

T14's two misses were read on its ECO's databases, each in a session of one
corner (``flow/brc_top/eco_session.tcl``, commit 8d54d2f):

- Setup. The ECO's first session loads SS and FF together and read T14's
  routed database at -31.2 ps at SS; a session of SS alone reads it at
  +1.5 ps. Its 18 faster swaps were chosen on the misread paths. The FF hold
  session then moved ``u_target/next_total[30]`` from LVT to RVT for a hold
  path that the register launches; the map that bounds those swaps held the
  setup slack at each cell's outputs only, so the slower register's longer
  setup time (34.6 ps at SS) went unseen, and the path that it captures, from
  ``u_search/result_trial_a[7]``, missed by 10.0 ps. The DEF of the routed
  database and of T14's ECO show that register as LVT and RVT.
- Hold. The -0.7 ps path at FF runs from ``smp_data_shared[26]`` through one
  inverter to ``g_lane[1].smp_data[12]``; the launching register and the
  inverter are RVT already, so no threshold swap can slow it, and the capture
  clock arrives 49 ps after the launch clock (north-west against north-east
  branch).

The fixed ECO (commit 8d54d2f) repairs setup at SS in sessions of SS alone
(one round each), then hold in the FF, TT and SS sessions with a map that
counts a register's data inputs as well as its outputs, and meets a hold
miss whose cells cannot slow by moving the launching register's leaf clock
buffer one flavour slower; that step is kept only if no corner then has more
endpoints under zero. A delay cell with an incremental detailed route was
tried first on T14 (one cell, 8 threads): the router spent 30 minutes on its
first pass over the whole design, left 1,130 violations, and was stopped in
its second pass, so the ECO does not route again.

T15 is T14's routed database with that ECO (``make final LEVEL=brc_top`` in
the same build; only the ECO stamp changed):

==============================  ===================  ===================
Step (session)                  T14                  T15
==============================  ===================  ===================
setup repair                    18 cells faster,     9 cells faster,
                                SS and FF session    SS session: +1.5 to
                                                     +13.5 ps
hold sessions FF, TT, SS        188 cells slower     185 cells slower
SS after the hold sessions      -10.0 ps             +13.5 ps
FF hold after the sessions      -0.7 ps (1)          -0.7 ps (1)
launch clock                    --                   the leaf buffer of
                                                     ``smp_data_shared``
                                                     ``[26]``, BUFx8 LVT
                                                     to RVT
result: SS setup / TT / FF      -10.0 / +9.5 /       +13.5 / +9.8 /
hold (ps)                       -0.7                 +0.1
SLVT share of standard cells    15.7%                15.7% (6,490 of
                                                     41,459)
==============================  ===================  ===================

``signoff run --only slack,clocks,electrical`` on T15 (its own ``--out``,
12 cores) passed all three: setup +13.467 ps, hold +0.092 ps (36 of 36
slack items), clocks 16 of 16, electrical 13 of 13.

5. Second invocation: the top judged beside the lane
====================================================

``SIGNOFF_RELEASE=1 make signoff`` ran again in the same build on commit
8d54d2f (from 19:23). Every stage was up to date, so
``scripts/signoff_all.sh`` started the top's sign-off at once, beside the
lane's, which empties and writes ``build/signoff/brc_lane`` again. The top's
run passed every check up to and including DRC (54 minutes), among them
slack, clocks, electrical, LVS, routing, equivalence, the register
comparison, gate-level simulation and mutants, but it read the lanes at
0 W: its IR script drew ``u_lane0`` to ``u_lane3`` at ``0.0`` where T14's
had drawn each at 71.7 mW, so IR read 0.75% and 0.67% and passed with the
note that nothing failed under the pending row, the power check read
17.8 mW (T13: 304.56 mW), and ``levels`` found no lane run:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail brc_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 17.777, recorded as 304.56 (within 6.09)

The invocation was stopped once the top's DRC had passed. The fix (commit
855442a) starts the top's sign-off only when the lane's has ended, as the
tool's guide asks (the block run whole, then the top); the scan flushes and
layout checks still run beside them. In a build from empty the top's flow
(about 150 minutes) outlasts the lane's sign-off (46 minutes), which is why
the first invocation did not meet this. The top scan flush (20 chains,
1,532 s), the top's layout targets (11 targets, SLVT 15.7% of the top's
cells and 21.9% of the die's), the four-state check and the reset sweep
passed in this invocation.

6. Third invocation: L9 and T15 judged in order
===============================================

``SIGNOFF_RELEASE=1 make signoff`` on commit 855442a, in the same build
(from 20:16), every stage up to date, ended after 104 minutes with 8 passed
and 2 failed:

::

   PASS signoff-lane (3103 s)
   FAIL signoff-top (2613 s), see build/signoff/logs/signoff-top.log
   FAIL flat-timing (544 s), see build/signoff/logs/flat-timing.log
   PASS scan-flush-lane (265 s)
   PASS scan-flush-top (1254 s)
   PASS layout-lane (43 s)
   PASS layout-top (9 s)
   PASS top-ir (180 s)
   PASS xcheck (78 s)
   PASS reset-sweep (165 s)
   brc_lane: SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   brc_top: SIGNOFF FAIL brc_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   8 passed, 2 failed, wall time 104 min

- L9 passed with the release bars again, with the first invocation's
  figures (setup +23.7 ps, hold +2.3 ps, clock-pin slew 40.7 ps, IR 0.44%
  and 0.37%, 71.7 mW).
- T15 passed 28 checks, DRC, LVS, routing, equivalence, the register
  comparison, gate-level simulation, mutants, levels and record among them:
  setup +13.467 ps at SS, hold +0.092 ps at FF, clock-pin slew 42.8 ps at
  TT, port skew 29.4 ps, power 304.6 mW with each lane at its run's
  71.7 mW, 41,459 standard cells (6,489.3 um2), 368,844 um of wire. Its one
  failure is the IR row: 2.58% (VDD, ``u_lane2``) and 2.37% (VSS,
  ``u_lane3``) as sign-off draws the lanes, the figures of T11 to T14. The
  release bars count that open row as a failure; without them the verdict
  is SIGNOFF OPEN. ``scripts/top_ir.tcl`` on T15 passes: lanes up to
  0.562% (VDD) and 1.032% (VSS) with their pin crossings, spine 0.787% and
  0.726%. The pending row's text still names T11 to T14 and T13's stand-in
  figures; it was left as the run read it.
- Flat timing fails hold at FF in both modes by under 0.05 ps (shown as
  -0.0 ps) on one spine path, ``u_input/quad_data[6]`` through an RVT
  ``NOR2x1`` to ``u_input/smp_data[6]``: arrival 325.7 ps against 325.8 ps
  required. Every cell of the data path is of the slowest flavour, the
  top's sign-off reads the same path at +0.092 ps, and the ECO treated only
  endpoints under zero in its own reading; flat timing, with the lanes'
  netlists in place of their views, loads the top's clock tree a little
  differently. Everything else passes flat: setup +13.2 ps (SS), hold at
  TT +7.9 ps, at SS +14.6 ps, every lane port group within its budget; the
  flat clock tree passes at every corner (``core_clk`` skew 71.7 ps at SS,
  56.4 ps at TT and 51.8 ps at FF against 100 ps, insertion up to 499.5 ps,
  ``axi_clk`` up to 452.0 ps). Excerpt: ``flat_T15.txt``.
- The scan flushes (the lane's 4 chains; the top's 20 with the four lanes,
  2,541 cycles, 43,504 elements), both levels' layout targets (the lane at
  56.05% utilization; SLVT 15.7% of the top's cells and 21.9% of the die's),
  the top's IR stand-in, the four-state check and the reset sweep pass.

So the clean build gives SIGNOFF PASS for the lane, SIGNOFF OPEN for the top
(FAIL under the release bars) on the ``tool:`` IR row alone, and one flat
hold miss at FF. Release 1.0 is not made.

After the run, ``signoff run --only bench,size,placement,routing,power,slack,exceptions --record``
(with ``constrained`` at the top), each level with its own ``--out``,
wrote L9's and T15's figures to ``signoff.csv``, which held L8's and T13's
(the third invocation's ``record`` checks compared against those and passed
within 2%).

7. Top T16: launch clocks for FF hold slacks under 2 ps
=======================================================

The launch-clock step of the routed ECO now acts on every FF hold slack
under 2 ps in the stage's own reading, not only under zero, since flat
timing read T15's ``u_input/smp_data[6]`` (+0.1 ps here) at -0.0 ps, and it
takes only a leaf buffer whose net clocks registers alone: the first try at
this change also slowed ``clock_node_north_west``, the tree node that drives
``u_lane0``'s clock pin, for a path that the lane launches; that try was
stopped in its ECO stage and not judged. T16 is T14's routed database with
this ECO, built in a copy of the clean build (flow of commit 962fa5f;
``make final LEVEL=brc_top``):

- Five leaf buffers moved from LVT to RVT (``clkbuf_leaf_43``, ``_37``,
  ``_16``, ``_20`` and ``_22`` of the north-west free tap), for
  ``g_lane[1].smp_data[12]`` (-0.7 ps), ``u_input/smp_data[6]`` (+0.1 ps),
  ``g_lane[0].trial_size_a_spine[0]`` (+0.3 ps), ``smp_data_shared[15]`` and
  ``[23]`` (+1.87 ps, +1.96 ps). Three slacks under 2 ps had no leaf to
  take: two shared a leaf that this step had moved already, and one path
  starts at ``u_lane0``, whose clock pin hangs on a tree node. FF
  endpoints under 2 ps went from 8 to 1, and none came under zero at SS,
  TT or FF.
- The stage's own sessions read setup +13.5 ps at SS and hold +12.4 ps at
  TT and +3.0 ps at FF.
- ``signoff run --only slack,clocks,electrical`` (own ``--out``) passed all
  three: setup +13.467 ps, hold +2.979 ps, clocks 16 of 16, electrical 13
  of 13.
- Flat timing with L9 (``flat_T16.txt``) passes in both modes at every
  corner: setup +13.2 ps at SS, hold +2.1 ps at FF (``u_lane0`` and the
  ``trial_`` group, and the spine), +7.9 ps at TT; the flat clock tree
  reads T15's figures (``core_clk`` skew 71.7 ps at SS, insertion up to
  499.5 ps).

``signoff run --only power,ir,levels,equiv,structure`` on T16 (own
``--out``, with L9's sign-off in place) passed structure, equivalence, power
(304.56 mW) and levels, and read the IR row's same 2.58% and 2.37%
(open, ``tool:``). T16 has not been judged by DRC, LVS, routing or the
function checks, and has not been through ``make signoff``.

8. Fourth invocation: L9 and T16, release 1.0
=============================================

``build/brc_top`` of the clean build was brought to T16 by
``make final LEVEL=brc_top`` on commit 962fa5f, run in a copy of the clean
build so that T15's databases stayed whole for comparison; the copy's top
folder then took the place of the clean build's, with every stage stamp
equal to what commit 962fa5f's files give (only the routed ECO's stamp and
the finish stages after it differ from T15's). T15's databases were kept
outside the build.

``SIGNOFF_RELEASE=1 make signoff`` (which runs ``signoff run --release``
on both levels) then ran on commit c3be5a5 (whose changes after 962fa5f are
run records only) in the same build, from 23:50,
with every stage up to date, and ended after 113 minutes with 9 passed and
1 failed:

::

   PASS signoff-lane (3530 s)
   FAIL signoff-top (2723 s), see build/signoff/logs/signoff-top.log
   PASS flat-timing (545 s)
   PASS scan-flush-lane (263 s)
   PASS scan-flush-top (1425 s)
   PASS layout-lane (38 s)
   PASS layout-top (12 s)
   PASS top-ir (165 s)
   PASS xcheck (67 s)
   PASS reset-sweep (180 s)
   brc_lane: SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   brc_top: SIGNOFF FAIL brc_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   9 passed, 1 failed, wall time 113 min

- L9 passed with the release bars for the third time, with the same
  figures (setup +23.7 ps, hold +2.3 ps, clock-pin slew 40.7 ps, IR 0.44%
  and 0.37%, 71.7 mW).
- T16 passed 28 checks, DRC (258 rules, 0 markers), LVS, routing (0
  violations), equivalence, the register comparison, gate-level
  simulation, mutants, levels (L9) and record among them: setup
  +13.467 ps at SS (``g_lane[1].u_coded_stage/out_data[65]`` to a clock
  gate's enable in ``g_lane[2]``), hold +2.979 ps at FF and +12.4 ps at TT,
  clock-pin slew 42.8 ps at TT, port skew 29.4 ps, power 304.56 mW with
  each lane at its run's 71.7 mW, 41,459 standard cells (6,489.3 um2),
  368,844 um of wire. Its one failure is the IR row, at the same 2.58%
  (VDD, ``u_lane2``) and 2.37% (VSS, ``u_lane3``) as T11 to T15: a row whose
  reason starts ``tool:``, which the release bars count as a failure; the
  verdict without them is SIGNOFF OPEN.

::

   pass setup/func/SS: 0.013467 ns (at least 0), g_lane[1].u_coded_stage/out_data[65]$_DFF_P_/QN to g_lane[2].u_coded_stage/_1321_/ENA
   pass hold/func/FF: 0.002979 ns (at least 0), smp_data_shared[26]$_DFF_P_/QN to g_lane[1].smp_data[12]$_DFF_P_/D
   pass slew/func/TT: 42.781 ps (at most 60), u_regs/u_loader/pending_frame_budget[19]$_DFF_P_/CLK; 0 of 7728 pins over
   fail drop/VDD: 2.58 % (at most 2.2), 18.1 mV at u_lane2 (76.059, 89.457) [open: tool: ...]
   fail drop/VSS: 2.3657 % (at most 2.2), 16.6 mV at u_lane3 (284.283, 89.073) [open: tool: ...]

- Flat timing with L9 and T16 passes in both modes at SS, TT and FF: setup
  +13.2 ps at SS, hold +2.1 ps at FF (the spine, ``u_lane0`` and the
  ``trial_`` group), +7.9 ps at TT and +14.6 ps at SS; the tables equal
  those of the earlier flat run of section 7 figure for figure. The flat
  clock tree passes at every corner: ``core_clk`` skew 71.7 ps at SS,
  56.4 ps at TT and 51.8 ps at FF against 100 ps, insertion up to 499.5 ps
  (``core_clk``) and 452.0 ps (``axi_clk``) at SS. Excerpt:
  ``flat_T16.txt``, which now holds this run's output.
- ``scripts/top_ir.tcl`` on T16 passes with T15's figures: lanes up to
  0.562% (VDD) and 1.032% (VSS) with their pin crossings (1.405% with the
  lane's own drop added, against 3%), spine 0.787% and 0.726%.
- The scan flushes (the lane's 4 chains, 2,413 cycles, 8,945 elements; the
  top's 20 chains with the four lanes, 2,541 cycles, 43,504 elements), both
  levels' layout targets (the lane at 56.05% utilization; SLVT 15.7% of the
  top's cells and 21.9% of the die's), the four-state check and the reset
  sweep pass.

After the run, ``signoff run --only bench,size,placement,routing,power,slack,exceptions --record``
(with ``constrained`` at the top), each level with its own ``--out``, wrote
L9's and T16's figures to ``signoff.csv``.

The layout pictures ``brc_top_layout.png`` and ``brc_top_small.png`` were
written from T16's GDS by ``scripts/layout_picture.py``. ``make views
LEVEL=brc_top`` in the same build then wrote T16's hand-off views (abstract
LEF, Liberty at SS, TT and FF, each in a session of its own, SPEF of each
corner, the flat SDC of ``func`` and ``shift``) in six minutes, the lane's
being up to date; ``make top-port-slack`` on T16 gave the port table of the
integration notes.

Release 1.0 is the commit that records this run. It is signed off at the
lane and not at the top: the lane is SIGNOFF PASS with the release bars,
and the top is SIGNOFF OPEN on the ``tool:`` IR row alone (FAIL under the
release bars), with every other check of both levels, flat timing across
them and every own check passing.

9. What stays open
==================

(The power and IR figures of this record count every SRAM at its specified
power plus the 3.33 mW of its platform view. Release 1.0.1 counts the
specified power alone, and its judgement of L9 and T16 passes the top's IR
check at 1.50% and 1.38%; the IR row below was removed then:
``release_101.rst``.)

- The top's IR row (``signoff/pending``, reason starting ``tool:``): sign-off
  draws each lane instance's power at one column of points in the middle of
  the lane and reads 2.58% and 2.37% against the top's 2.2%; the own check
  ``scripts/top_ir.tcl``, which spreads the lanes' power over their
  crossings, passes at 1.03% at worst. The row's text names runs T11 to T14;
  T15 and T16 read the same figures, and the text was left as the judged
  runs read it.
- The clean build was carried across four invocations of ``make signoff``
  on one fresh clone whose ``build/`` began empty on commit 9a07456, each
  stage redone by ``make`` when its inputs' content changed (the top's
  global route at e3cebb1, its routed ECO at 8d54d2f and at 962fa5f, the
  last in a copy of the build as said above). One invocation from an empty
  ``build/`` takes about 6.4 hours on this machine (the lane to its views
  160 minutes, the top's flow about 155, the lane's sign-off 52 before the
  top's 43, flat timing 9), longer than a working session, and was not run
  in one piece.

10. The top built again from its synthesis
==========================================

To see whether one invocation from an empty ``build/`` gives the same top as
the build carried across invocations, the top was built again after the
release run: a fresh clone of commit be47a9a, with the clean build's lane
folder (L9 and its views, every stamp up to date) copied in and no top
folder, ran ``make final LEVEL=brc_top`` at the pinned 12 threads (a
``.ci/run`` of be47a9a ran beside its first 20 minutes, synthesis to
placement, and single-thread sessions wrote DEF and guides beside its later
stages).

- Every stage stamp up to detailed routing equals the clean build's. The
  databases' bytes differ from the scan swap on, as the lane's did
  (section 2), but the DEF written from the placement, the tree and the
  global route databases is the same line for line, and the global route's
  guides (``write_guides``) are the same byte for byte.
- Detailed routing then took another course from its track assignment on:
  the same 199,866 and 149,176 wires were assigned in the first step, but
  24,645 and 37,221 in the second, against T14's 24,836 and 37,253, and the
  first pass ended with 11,808 violations against T14's 11,616. With the
  same inputs and thread count, the router's track assignment is therefore
  not repeatable on this design, so a top built from an empty ``build/`` is
  not bit for bit T16, and its timing can differ by a few ps; T16's FF hold
  margin is 3.0 ps at the top and 2.1 ps flat.

The second build, T16r, went on to its GDS in the same invocation:
detailed routing ended clean in its fifth pass (11,808, 1,415, 872, 11, 0;
76 minutes against T14's 71 and seven passes), and the routed ECO of commit
962fa5f moved 7 cells one flavour faster for setup and 180 slower for hold
(178 and 2 in its FF and TT sessions; T16's ECO: 9 and 185), and slowed
launch clocks for FF slacks under 2 ps (2 endpoints under zero and 7 under
2 ps before, none and 1 after). Its own sessions read setup +13.0 ps at SS and hold
+12.6 ps at TT and +2.7 ps at FF (T16: +13.5, +12.4, +3.0).

``signoff run --only slack,clocks,electrical`` on T16r (own ``--out``)
passed all three, and flat timing with L9 (``scripts/flat_timing.sh``, own
``FLAT_OUT``) passed in both modes at every corner:

==============================  ==================  ==================
Figure                          T16 (release run)   T16r
==============================  ==================  ==================
setup at SS, sign-off           +13.467 ps          +12.970 ps
hold at FF, sign-off            +2.979 ps           +2.702 ps
hold at TT, sign-off            +12.424 ps          +12.620 ps
clock-pin slew at TT            42.781 ps           42.734 ps
port skew                       29.4 ps             30.3 ps
flat setup at SS                +13.2 ps            +12.7 ps
flat hold at FF                 +2.1 ps             +2.7 ps
flat ``core_clk`` skew at SS    71.7 ps             71.2 ps
==============================  ==================  ==================

T16r's worst FF hold path in sign-off is another one
(``u_regs/setting_frame_budget[10]`` to
``u_regs/u_loader/pending_frame_budget[10]``). So a top built from its
synthesis in one invocation differs from T16 in its routing, by under 1 ps
in every timing figure above, and meets the same timing checks. T16r was
not judged by DRC, LVS, IR or the function checks, and was not put through
``make signoff``; T16 remains the release's top.
