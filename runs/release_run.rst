.. ============================================================================
.. release_run.rst       make signoff from a clean checkout: lane L9, top T14
.. ============================================================================

==========================================================
Clean make signoff: lane L9 and top T14
==========================================================

1. The run
==========

``SIGNOFF_RELEASE=1 make signoff`` (``scripts/signoff_all.sh``) ran on a
fresh clone of commit 9a07456 with an empty ``build/``, with nothing else on
the machine's 15 cores. Its lane is run L9 and its top run T14: the flows of
L8 and T13, built again from committed files alone. The clean run is the
release candidate; release 1.0 needs it to pass.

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
at FF on one sample register of the spine's lane feed. T13's +1.8 ps of setup
was the margin that the top had; another detailed route of the same
placement took 11.8 ps of it. The IR figures equal T11's to T13's: the row
stays open as ``tool:``.

The incremental route's congestion report stayed empty when it was run
again with ``-allow_congestion`` (the tool reported ``GRT-0115`` and wrote
no file), so where the congestion lay was not read.

4. Not yet done
===============

- T14's setup (-10.0 ps at SS, 3 endpoints) and hold (-0.7 ps at FF, one
  endpoint) are open. The routed ECO repairs setup once, before its hold
  sessions, and reads it in a two-corner session that misjudges it; the
  hold sessions then slowed 188 cells. The next step is an ECO that repairs
  setup in a one-corner SS session after the hold sessions, guarded by the
  FF hold slacks, and hold at FF guarded by the SS setup slacks, and a
  margin at global route that the next detailed route cannot take away.
- T14 has not been judged in full (DRC, LVS, equivalence, gate-level
  simulation, mutants), nor by flat timing, the top scan flush, the layout
  check or ``scripts/top_ir.tcl``.
- Release 1.0 needs one ``make signoff`` that passes both levels. Its
  critical path on this machine, from this run's figures, is about 6.3
  hours: the lane to its views 160 minutes (detailed route 127), the top's
  flow about 150 (detailed route 71), the top's sign-off about 55 (T13's)
  and flat timing 12.
- Every own check that ran passed: xcheck, reset sweep, the lane's scan
  flush and layout targets.
