=========================
Ballast-BRC physical runs
=========================

1. Runs
=======

The lane and the top are built by the project's own stages after ORFS
synthesis. Up to placement, clocks are ideal and timing is at SS alone. From
the clock tree on, the flow times SS and FF together, on estimated parasitics
up to global route and on extracted parasitics after routing. The top's
figures rest on the lane's abstract, and every figure that involves an SRAM
rests on its typical-only view, so these are estimates. Sign-off verdicts are
listed in section 3.

The runs that were made are listed below in order. WNS and TNS are setup at
SS, hold is the worst of SS and FF once the tree exists (SS alone before it),
cells are standard cells without taps and fill, and area is their area.

=====  ========  ==========================  ====================  =======  ==========  =======  ========  =====  ======  ======  =====================
Run    Level     RTL                         Stage reached         WNS      TNS (ps)    Hold     Overflow  DRC    Cells   Area    Record
                                                                   (ps)                 (ps)                              (um2)
=====  ========  ==========================  ====================  =======  ==========  =======  ========  =====  ======  ======  =====================
L1     lane      DCT before the pipeline     placed                -74.2    -5,305.5    +4.2     --        --     46,941  6,294   lane_setup_repair.rst
L2     lane      DCT pipeline cut            placed, views         +10.8    0           +4.2     --        --     43,883          lane_setup_repair.rst
T0     top       lane abstract before L1     floorplan, stopped                                                                   top_floorplan.rst
L3     lane      trial quantizer change      placed, views         +34.0    0           +4.2     --        --     41,152          lane_setup_repair.rst
T1     top       as L3                       placed                +11.7    0           +5.1     --        --     36,392          top_placement.rst
L4     lane      second DCT change           placed, views         +38.1    0           +4.2     --        --     41,800  6,038   top_placement.rst
T2     top       as L4                       placed                +16.5    0           +3.7     --        --     36,371  5,082   top_placement.rst
T3     top       as L4                       placed                +16.5    0           +3.7     --        --     36,373          top_placement.rst
L5     lane      as L4                       placed, views         +38.1    0           +4.2     --        --     42,003  6,047   top_placement.rst
T4     top       as L4                       placed, checked       +16.5    0           +3.7     --        --     36,745  5,098   check_top.rst
L6     lane      frozen (d421d82)            GDS, sign-off run     +10.1    0           +5.5     0         0      48,501  7,593   lane_backend.rst
T5     top       target cap, scan            placed                +11.8    0           +6.1     --        --     37,013          top_backend.rst
T6     top       frozen (d421d82)            detailed route, open  -39.1    -204.1      --       0         1,073  46,652          top_backend.rst
T7     top       frozen (d421d82)            detailed route, open  +20.6    0           --       0         88     44,390          top_backend.rst
T8     top       frozen (d421d82)            GDS, sign-off run     -32.5    -69.4       -105.7   0         63     44,544  6,620   top_backend.rst
L7     lane      frozen (d421d82)            GDS, sign-off run     +25.7    0           +4.0     0         0      45,955  7,337   lane_L7.rst
T9     top       frozen (d421d82)            GDS, sign-off run     -44.7    -44.7       -0.5     0         0      39,703          top_T9.rst
T10a   top       frozen (d421d82)            stopped at GR         -55.8    --          --       0         --                     top_T10.rst
L8     lane      frozen (d421d82)            GDS, sign-off PASS    +20.1    0           +1.8     0         0      46,998  7,443   lane_L8.rst
T10    top       frozen (d421d82)            GDS, sign-off no DRC  -34.7    -96.5       -3.4     0         0      40,809  6,466   top_T10.rst
T11    top       frozen (d421d82)            GDS, sign-off run     +11.7    0           -0.1     0         0      40,843  6,411   top_T11.rst
T12    top       frozen (d421d82)            GDS, sign-off run     +5.2     0           +6.4     0         0      41,312  6,459   top_T12.rst
T13    top       frozen (d421d82)            GDS, sign-off run     +1.8     0           +6.6     0         0      41,587  6,505   top_T13.rst
L9     lane      frozen (d421d82)            GDS, sign-off PASS    +23.7    0           +2.3     0         0      46,998  7,443   release_run.rst
T14    top       frozen (d421d82)            GDS, timing checked   -10.0    -19.0       -0.7     0         0      41,459          release_run.rst
T15    top       frozen (d421d82)            GDS, sign-off run     +13.5    0           +0.1     0         0      41,459  6,489   release_run.rst
T16    top       frozen (d421d82)            GDS, sign-off run     +13.5    0           +3.0     0         0      41,459  6,489   release_run.rst
T16r   top       frozen (d421d82)            GDS, timing checked   +13.0    0           +2.7     0         0                      release_run.rst
T16e   top       frozen (d421d82)            GDS, sign-off PASS    +9.2     0           +2.4     0         0      41,459  6,489   release_101.rst
L10    lane      first drain mend (812283f)  GDS, sign-off run     +3.6     0           +1.8     0         0      46,408  7,308   port_repairs.rst
L11    lane      repaired (9946e09)          GDS, sign-off run     +28.4    0           -4.3     0         0      46,713  7,419   port_repairs.rst
T17    top       repaired spine, on L10      detailed route, stop  +12.4    0           --       0         1,461                  port_repairs.rst
L12    lane      repaired (3575e48)          GDS, sign-off FAIL    +7.1     0           +3.5     0         0      46,813  7,429   port_repairs.rst
T18    top       repaired, on L12            GDS, sign-off FAIL    +16.2    0           +8.0     0         0      41,763  6,543   port_repairs.rst
L13    lane      repaired, leaf split        GDS, sign-off PASS    +7.7     0           +3.3     0         0      46,815  7,429   port_repairs.rst
T19    top       repaired, on L13            GDS, sign-off FAIL    +16.5    0           -2.0     0         0      41,669  6,535   port_repairs.rst
L14    lane      repaired, leaf split        GDS, sign-off PASS    +7.7     0           +3.3     0         0      46,815  7,429   port_repairs.rst
T20    top       repaired, on L14            GDS, sign-off FAIL    +22.4    0           +4.1     0         0      41,718  6,514   port_repairs.rst
=====  ========  ==========================  ====================  =======  ==========  =======  ========  =====  ======  ======  =====================

L1 to T4 have no scan. From L6 and T5 on, every flop but the four reset
synchronizer flops is a scan flop. T5 was placed against views of the placed,
untreed lane, so only its placement is kept as a record. The DRC column is
the router's own count (for T6, when its routing was stopped); sign-off's
rule decks are in section 3. T6's and T7's setup figures are from global
route, T7's from a new session on its database. L6's hold is that of its
second ECO stage, which repairs to a 6 ps target (``lane_backend.rst``).
T8's timing figures are sign-off's, and its DRC figure is the router's.
L7's and L8's figures are sign-off's. T9's timing figures are those of its
sign-off run, whose DRC had not ended; its DRC figure is the router's. T10a
was T10's first try, stopped after global route (``top_T10.rst``, section 2).
T10 was built on the lane of L7 and judged without DRC and the function
checks; its timing figures are sign-off's. T11 to T13 were built on the lane of L8 and
judged in full; their timing figures and DRC counts are sign-off's.
L9 and T14 are the lane and the top of the clean ``make signoff``
(``release_run.rst``): L9 was judged in full with the release bars; T14 was
built on L9 again from global route after its first try stopped there, and
judged by sign-off's slack, clocks, electrical and IR checks only (its
TNS is the flow's SS session's). T15 is T14's routed database with the
routed ECO of commit 8d54d2f, judged in full in the same clean build; its
timing figures and DRC count are sign-off's. T16 is the same database with
the ECO of commit 962fa5f, judged in full with the release bars by the
fourth invocation of the clean ``make signoff`` (the run of release 1.0);
its timing figures and DRC count are sign-off's. T16r is T16's flow built again
from the top's synthesis in one invocation on the same inputs, judged by
sign-off's slack, clocks and electrical checks and by flat timing only (its
DRC figure is the router's); its routing took another course from the
router's track assignment on (``release_run.rst``, section 10). T16e is
T16's flow built once more, from an empty ``build/`` in the one invocation
of ``SIGNOFF_RELEASE=1 make signoff`` on commit f05bf94 that made release
1.0.1; it was judged in full with the release bars (SIGNOFF PASS, 29
checks), and its lane repeated L9 exactly (``release_101.rst``, section 7).
L10, L11 and T17 are the layouts of the repairs at the ports
(``port_repairs.rst``): L10 the lane with the first drain mend, L11 the
lane of the repaired RTL, T17 the top with the repaired spine on L10's
views, whose detailed routing was stopped unfinished. L11's hold figure is
sign-off's, a miss on one scan-input port path; its setup figure is the
ECO stage's at SS, which sign-off's SS report repeats. L12 and T18 are
the lane and the top of the release run on the repaired RTL, one
invocation of ``SIGNOFF_RELEASE=1 make signoff`` from an empty ``build/``
on commit 3575e48 (``port_repairs.rst``, section 6); their WNS and hold are
sign-off's. L12 fails its clock-pin slew at TT, and T18 fails only its
levels check, on L12's verdict, and the record. L13 and T19 are the lane
and the top of the release run on commit 861ac60, the first with the lane's
clock-leaf split (``port_repairs.rst``, section 7); their WNS and hold are
sign-off's. L13 passes; T19 fails its hold at FF on one endpoint and its
clock-pin slew at TT on one pin. L14 is the lane of the release run on commit
a5de18f, whose top did not build (``port_repairs.rst``, section 8); it
repeated L13. T20 is the top's flow of commit 4406ce6 over L14's views,
built in that run's ``build/`` after it ended; its WNS and hold are
sign-off's, and it fails only its clock-pin slew at TT on four pins of one
leaf (and the record, since written again, and the removed pending row).

2. Current layouts
==================

The layout picture of the routed top with its lanes is ``brc_top_layout.png``
(run T20, with ``brc_top_small.png`` for the README; both written by
``scripts/layout_picture.py`` from T20's GDS). The layout picture of the
routed lane is ``brc_lane_layout.png`` (all routing layers up to M6, run
L13, with ``brc_lane_small.png``; L14 repeated L13), and
``brc_lane_clock.png`` shows L13's clock nets alone (``--nets``), with the
DCT store region's knot of gated-clock leaves at the upper left of the
logic, where the clock-leaf split added two buffers. ``brc_lane_place.png`` (L5) and ``brc_top_place.png`` (T4) show
the placements before scan.

3. Sign-off runs
================

The lane of run L6 was judged three times in full with ``signoff run
signoff/brc_lane.toml``. The first run found 15,071 M2 minimum-area and 14,663
V1 enclosure markers and 9 M2 shapes missing from the GDS, because the ECO and
finish stages extracted parasitics in the session whose database they wrote,
which drops the router's patches. With extraction in a session of its own the
second run gave the results below.

================  =====================================================================
Check             Result of the second run
================  =====================================================================
passed            lock, size, design, equiv, placement, crossings, grid, lvs, drc,
                  routing, parasitics, electrical, corners, exceptions, constrained,
                  clocks, sdc, power (71.6 mW), bench, macros, coverage, gatesim,
                  mutants
structure         fails: ``scan_mode`` is a lane input that no lane logic reads
slack             fails: hold in shift at TT and FF, -1.2 ps on ``scan_en`` into one
                  scan enable pin; setup +10.1 ps and hold +4.5 ps in func
ir                fails: VSS 2.61% against the lane's 0.8% share; VDD passes
rtl               fails: 311 registers of the DCT's column pass differ in the random
                  comparison, with 455 RTL registers without a partner
verdict           SIGNOFF FAIL; every failing item is now listed in
                  ``signoff/pending``
================  =====================================================================

The lane was then given a second ECO with a 6 ps hold target and judged a
third time, with two entries added to ``signoff/brc_lane.toml``: the DCT's
widened arrays under ``[[retimed]]``, whose renamed bits the register
comparison had paired wrongly, and ``scan_mode`` under ``[[allow]]``
(``lane_backend.rst``, section 6). That run is recorded in ``signoff.csv``.

================  =====================================================================
Check             Result of the third run
================  =====================================================================
passed            25 checks, the second run's and now structure and rtl (42 of
                  28,065 points of rtl rest on its random runs)
slack             open: hold in shift, -1.5 ps at FF and -1.3 ps at TT on ``scan_en``
                  into the scan enable of ``stat_coded_bits[9]``
ir                open: VSS 2.61%, cause found (vias missing at a macro halo's edge)
verdict           SIGNOFF OPEN
================  =====================================================================

The top of run T8 was judged in full with ``signoff run signoff/brc_top.toml``
(recorded in ``signoff.csv``), against the lane's third run. Its results are
listed below.

================  =====================================================================
Check             Result
================  =====================================================================
passed            lock, size, placement, crossings, design, grid, parasitics, corners,
                  bench, exceptions, constrained, clocks, sdc, macros, coverage, equiv,
                  power (303.3 mW), gatesim, mutants, goals
structure         fails: two AXI response bits are constant and four address bits
                  unread; passes in a later ``--only structure`` run with both
                  listed under ``[[allow]]``
rtl               fails: 544 registers of the coded stages' widened entry arrays
                  paired wrongly, as in the lane's DCT; passes in a later ``--only
                  rtl`` run with ``[[retimed]]`` entries (91 of 24,423 points rest on
                  random runs, and 80 lane inputs of ``scale_recip`` are X in the
                  RTL's random runs and so not compared there)
routing, drc,     fail: 63 router violations, 58 deck markers (M6 bends and spacing)
lvs               and one VSS short, all at the east lanes' pin edge
electrical        fails: 256 to 275 pins over the 320 ps slew limit, in ``u_search``
slack             fails: setup -32.5 ps at SS (4 endpoints), hold -105.7 ps at SS and
                  -69.9 ps at FF into ``axi_clk`` flops (82 endpoints at FF)
ir                fails: VSS 4.50%, VDD 4.56% against the top's 2.2% share
levels            open, because the lane is open
verdict           SIGNOFF FAIL
================  =====================================================================

Every failing item is listed in ``signoff/pending`` with its cause.

The lane of run L7 was judged twice in full. The first run failed four
checks: ``slack`` and ``ir`` only because their pending rows (L6's shift hold
and VSS drop) no longer had a failure under them, ``sdc`` because the lane's
sign-off configuration still held the first budgets of 55% in both modes,
and ``clocks`` on clock-pin slew. With the rows removed and the rebudgeted
port budgets in ``signoff/brc_lane.toml``, the second run (recorded in
``signoff.csv``) gave the results below.

================  =====================================================================
Check             Result of L7's second run
================  =====================================================================
passed            27 checks: lock, size, structure, design, crossings, lvs, equiv,
                  grid, placement, parasitics, electrical, slack (setup +25.7 ps,
                  hold +4.0 ps), corners, routing, drc, macros, bench, exceptions,
                  constrained, sdc, power (71.7 mW), ir, coverage, rtl, gatesim,
                  mutants, goals
clocks            open: clock-pin slew 139.4 ps at TT against 60 ps on 36 register
                  pins of the DCT store and 4 SRAM clock pins (``lane_L7.rst``)
verdict           SIGNOFF OPEN
================  =====================================================================

The lane of run L8 was judged twice in full. The first run passed every
check but ``clocks``, which failed only because its pending row for the
clock-pin slew had no failure left under it. With that row removed, the
second run (recorded in ``signoff.csv``) passed.

================  =====================================================================
Check             Result of L8's second run
================  =====================================================================
passed            28 checks: lock, placement, size, structure, design, parasitics,
                  electrical, slack (setup +20.1 ps, hold +1.8 ps), corners,
                  crossings, lvs, equiv, grid, coverage, exceptions, constrained,
                  clocks (clock-pin slew 40.9 ps at TT), sdc, macros, power
                  (71.7 mW), bench, routing, ir (0.44% and 0.37%), drc, gatesim,
                  rtl, mutants, goals
verdict           SIGNOFF PASS
================  =====================================================================

``signoff run --release`` on the same layout passed as well (29 checks, the
record among them).

The top of run T10, built on the lane of L7, was judged with ``signoff run
--only`` on every check but DRC and the function checks (``top_T10.rst``,
section 5). It was not recorded in ``signoff.csv``, whose top rows are still
T8's.

================  =====================================================================
Check             Result of T10's run
================  =====================================================================
passed            17 checks: lock, placement, size, structure, design, crossings,
                  grid, parasitics, corners, macros, equiv, exceptions, constrained,
                  sdc, routing, power (304.1 mW), lvs
slack             open: setup -34.7 ps at SS on 5 endpoints and hold -3.4 ps at FF on
                  4 endpoints, all in ``u_target``
electrical        open: 5 pins over the slew limit at SS (12 at FF), worst a cloned
                  clock tap at 528.8 ps
clocks            fails: port skew 47.3 ps at SS against 42.1 ps
ir                open (``tool:``): 2.49% and 2.58% at the lanes; the own check
                  ``scripts/top_ir.tcl`` passes
levels            open, since the lane of L7 is OPEN
verdict           SIGNOFF FAIL (DRC, bench, coverage, mutants, gatesim, rtl not run)
================  =====================================================================

The release run on the repaired RTL (``port_repairs.rst``, section 6)
judged L12 and T18 in full with the release bars:

================  =====================================================================
Check             Result of the release run on the repaired RTL
================  =====================================================================
L12               SIGNOFF FAIL, 26 passed; clocks fails (clock-pin slew 66.6 ps at TT
                  on 5 pins, limit 60) and record (bench figures not yet recorded)
T18               SIGNOFF FAIL, 27 passed; levels fails on L12's verdict, record on
                  the bench figures and the excepted-endpoint count; DRC, LVS, slack
                  (setup +16.2 ps, hold +8.0 ps), clocks (slew 49.9 ps) and IR
                  (1.48%) pass
own checks        flat timing, scan flush at both levels, layout targets at both
                  levels, ``scripts/top_ir.tcl``, four-state check and reset sweep
                  pass
================  =====================================================================

The release run on commit 861ac60 (``port_repairs.rst``, section 7) judged
L13 and T19 in full with the release bars:

================  =====================================================================
Check             Result of the release run on 861ac60
================  =====================================================================
L13               SIGNOFF PASS, 28 passed; clock-pin slew 45.1 ps at TT, setup +7.7
                  ps, hold +3.3 ps, IR 0.49%, record compared and passed
T19               SIGNOFF FAIL, 27 passed; slack fails (hold -2.0 ps at FF on one
                  endpoint), clocks fails (slew 76.5 ps at TT on one pin); levels,
                  record, DRC, LVS and IR (1.48%) pass
own checks        flat timing fails (hold -1.7 ps at FF, shift setup -120.9 ps at SS,
                  and a Liberty-copy race since mended); scan flush and layout targets
                  at both levels, ``scripts/top_ir.tcl``, four-state check and reset
                  sweep pass
================  =====================================================================

T20, the top's flow of commit 4406ce6 on L14's views, built after the
release run on a5de18f in its ``build/`` (``port_repairs.rst``, section 8),
judged in full with the release bars:

================  =====================================================================
Check             Result
================  =====================================================================
L14               SIGNOFF PASS, 28 passed, the figures of L13 (release run on a5de18f)
T20               SIGNOFF FAIL, 26 passed; clocks fails (slew 63.4 ps at TT on four
                  pins of one ``axi_clk`` leaf); slack fails only on T19's pending
                  hold row, now removed (hold +4.1 ps at FF); record fails on the
                  wire length (+2.7%), since written again; DRC, LVS, levels and IR
                  (1.48%) pass; setup +22.4 ps
own checks        flat timing, scan flush and layout targets at both levels and
                  ``scripts/top_ir.tcl`` pass on L14 and T20; the four-state check
                  and the reset sweep pass in the release run on a5de18f
================  =====================================================================

4. Verification runs
====================

The function checks of ``signoff`` were run on the frozen RTL (commit
``d421d82``) with ``signoff run signoff/brc_top.toml --only
lock,design,bench,coverage,mutants``. Their results are listed below.

==========  ======================================================================
Check       Result
==========  ======================================================================
bench       15 of 15 items pass (12 runs); FIGURE gsamples_per_s 4.7523
coverage    passes the bar of 90% of lines and branches
mutants     28 of 30 caught over all modules, 19 of 20 in control logic
xcheck      ``scripts/xcheck.sh`` passes: no control output unknown after reset
==========  ======================================================================

The three survivors cannot be caught by any run, for the reasons below.

- ``spine_regs_status``: bit 29 of ``frame_count`` stuck at 0. FRAME_COUNT is
  read-only and reaches bit 29 only after 2^29 coded frames.
- ``spine_search_slice_model``: bit 1 of the exponent in the log2 of trial
  size B inverted. That branch serves sizes below 256 bits, and a slice of
  128 codes in four lanes always has at least 512.
- ``lane_rice_coder``: the reset of lane 3's ``first_pipe`` lost. A first flag
  that survives a reset always travels with a valid bit that the reset has
  cleared, and every reader gates it with that valid.

Two earlier survivors were caught by better runs: lane 3's ``slice_open``
stuck at 1 by test=overflow, which now overflows lanes 0 and 3, and the
loader's inverted ``job_start`` by test=reset_axi, which checks that the reset
values become active after an AXI reset.

The lane of L8 was judged once more in full after its Liberty views were
written again with the registers' clock latency as a comment at their head
(``top_T11.rst``): SIGNOFF PASS, 29 checks.

The top of run T11, built on the lane of L8, was judged in full with
``signoff run signoff/brc_top.toml`` (``top_T11.rst``, section 4), and its
figures were recorded in ``signoff.csv`` with ``--only
size,placement,routing,parasitics,slack --record``.

================  =====================================================================
Check             Result of T11's run
================  =====================================================================
passed            24 checks: lock, size, placement, structure, crossings, design,
                  parasitics, corners, grid, equiv, bench, exceptions, constrained,
                  sdc, coverage, macros, routing, power (304.5 mW), lvs, gatesim,
                  rtl, mutants, levels, goals
drc               fails only on its pending row, T8's markers: no marker outside the
                  rules that stock blocks break, in 274 of 1,369 windows
electrical        fails only on its pending row (T10's slew pins)
slack             setup +11.7 ps at SS; hold -0.1 ps at FF on one path from
                  ``axi_clk`` to ``core_clk``; the setup row is stale
clocks            clock-pin slew 74.1 ps at TT on the 20 registers of one leaf net;
                  port skew passes (31.0 ps against 42.1 ps at SS), its row stale
ir                open (``tool:``): 2.58% and 2.37% at the lanes; the own check
                  ``scripts/top_ir.tcl`` fails on the spine's VDD, 2.209% at default
                  activity
record            compared with T8's figures, before the new record
verdict           SIGNOFF FAIL
================  =====================================================================

The stale rows were removed, and ``signoff/pending`` holds the three misses
above with their causes.

The top of run T12 (T11 with far clock leaf drivers moved to their sinks and
hold repaired to +10 ps at global route) was judged in full with
``signoff run --record signoff/brc_top.toml`` (``top_T12.rst``, section 3),
which wrote its figures to ``signoff.csv``.

================  =====================================================================
Check             Result of T12's run
================  =====================================================================
passed            25 checks: lock, placement, size, design, structure, crossings,
                  parasitics, corners, grid, bench, equiv, routing, exceptions,
                  constrained, sdc, macros, coverage, power (304.5 mW), lvs, gatesim,
                  rtl, mutants, drc, levels, goals
slack             setup +5.2 ps at SS, hold +6.4 ps at FF; fails only on its stale
                  row (T11's hold)
clocks            clock-pin slew 45.3 ps at TT, port skew 24.4 ps (core_clk, SS);
                  fails only on its stale row (T11's clock-pin slew)
electrical        slew 376.4 ps at SS against 320 ps on one pin, ``place4163/A``
ir                open (``tool:``): 2.58% and 2.37% at the lanes; the own check
                  ``scripts/top_ir.tcl`` passes (spine at the workload's power)
verdict           SIGNOFF FAIL
================  =====================================================================

The stale rows were removed; ``signoff/pending`` holds the slew pin and the
IR row.

The top of run T13 (T12 with no wire over 100 um after global route's
repair) was judged in full with ``signoff run --record
signoff/brc_top.toml`` (``top_T13.rst``, section 3), which wrote its figures
to ``signoff.csv``.

================  =====================================================================
Check             Result of T13's run
================  =====================================================================
passed            27 checks: lock, placement, size, structure, design, crossings,
                  parasitics, slack (setup +1.8 ps at SS, hold +6.6 ps at FF),
                  corners, grid, bench, equiv, macros, exceptions, constrained,
                  clocks (clock-pin slew 46.5 ps at TT, port skew 23.8 ps), sdc,
                  power (304.6 mW), routing, coverage, lvs, gatesim, rtl, mutants,
                  drc, levels, goals
electrical        fails only on its stale row (T12's slew pin); no pin over
ir                open (``tool:``): 2.58% and 2.37% at the lanes; the own check
                  ``scripts/top_ir.tcl`` passes
verdict           SIGNOFF FAIL
================  =====================================================================

The stale row was removed, and ``signoff/pending`` holds only the IR row.

The lane of L9 and the top of T15 were judged in full with the release bars
by the clean ``make signoff`` (``release_run.rst``, section 6); their
figures were then written to ``signoff.csv`` with ``signoff run --only
bench,size,placement,routing,power,slack,exceptions --record`` (the top with
``constrained`` as well), each level with its own ``--out``.

================  =====================================================================
Check             Result of T15's run (release bars)
================  =====================================================================
passed            28 checks: placement, size, grid, structure, design, crossings,
                  electrical, parasitics, slack (setup +13.5 ps at SS, hold +0.1 ps
                  at FF), corners, equiv, bench, macros, exceptions, constrained,
                  clocks (clock-pin slew 42.8 ps at TT, port skew 29.4 ps), sdc,
                  routing, power (304.6 mW), coverage, lvs, gatesim, rtl, mutants,
                  drc, levels (L9), goals, record
ir                open (``tool:``): 2.58% and 2.37% at the lanes, a failure under
                  the release bars; the own check ``scripts/top_ir.tcl`` passes
verdict           SIGNOFF FAIL under the release bars (OPEN without them)
================  =====================================================================

The lane of L9 and the top of T16 were judged in full with the release bars
by the fourth invocation of the clean ``make signoff`` (``release_run.rst``,
section 8), the run of release 1.0; their figures were then written to
``signoff.csv`` in the same way.

================  =====================================================================
Check             Result of T16's run (release bars)
================  =====================================================================
passed            28 checks: placement, size, grid, structure, design, crossings,
                  electrical, parasitics, slack (setup +13.5 ps at SS, hold +3.0 ps
                  at FF), corners, equiv, bench, macros, exceptions, constrained,
                  clocks (clock-pin slew 42.8 ps at TT, port skew 29.4 ps), sdc,
                  routing, power (304.6 mW), coverage, lvs, gatesim, rtl, mutants,
                  drc, levels (L9), goals, record
ir                open (``tool:``): 2.58% and 2.37% at the lanes, a failure under
                  the release bars; the own check ``scripts/top_ir.tcl`` passes
verdict           SIGNOFF FAIL under the release bars (OPEN without them)
================  =====================================================================

The power and IR figures of the runs above count every SRAM at its
specified power plus the 3.33 mW that the platform's view states, about 2.2
times the specified SRAM power. From release 1.0.1 sign-off reads each SRAM
without its view's power (``release_101.rst``, section 1); the layouts of L9
and T16 were then judged again in full with the release bars by
``SIGNOFF_RELEASE=1 make signoff`` on commit e99427f in the same build
(``release_101.rst``, section 4), after ``signoff run --only power
--record`` had written the corrected power of both levels to
``signoff.csv``.

================  =====================================================================
Check             Result on e99427f (release bars)
================  =====================================================================
lane L9           SIGNOFF PASS, 28 checks: power 41.76 mW (was 71.70 mW), ir 0.43%
                  and 0.37% (were 0.44% and 0.37%), setup +23.7 ps, hold +2.3 ps
top T16           SIGNOFF PASS, 29 checks: power 181.50 mW with each lane at
                  41.76 mW (was 304.56 mW), ir 1.50% at ``u_lane2`` and 1.38% at
                  ``u_lane3`` (were 2.58% and 2.37%, the ``tool:`` row, now removed),
                  setup +13.5 ps at SS, hold +3.0 ps at FF
own checks        flat timing (setup +13.2 ps, hold +2.1 ps at FF, as before), both scan
                  flushes, both layout checks, ``scripts/top_ir.tcl`` (0.33% and
                  0.60% at the lanes, 0.76% and 0.70% in the spine), the
                  four-state check and the reset sweep pass
================  =====================================================================

Release 1.0.1 itself is the run of ``SIGNOFF_RELEASE=1 make signoff`` on a
fresh clone of commit f05bf94 with an empty ``build/``, in one invocation
(``release_101.rst``, section 7): 10 passed, 0 failed, 272 minutes.

================  =====================================================================
Check             Result of the release run on f05bf94 (release bars)
================  =====================================================================
lane (L9 again)   SIGNOFF PASS, 28 checks; detailed routing and every figure as L9's:
                  power 41.76 mW, ir 0.43% and 0.37%, setup +23.7 ps, hold +2.3 ps
top T16e          SIGNOFF PASS, 29 checks: power 181.50 mW, ir 1.50% at ``u_lane2``
                  and 1.38% at ``u_lane3``, setup +9.2 ps at SS, hold +2.4 ps at FF,
                  port skew 29.6 ps, clock-pin slew 42.8 ps, record 17 of 17
own checks        flat timing (setup +8.9 ps at SS, hold +2.3 ps at FF; ``core_clk``
                  skew 71.0, 55.7 and 50.9 ps), both scan flushes, both layout
                  checks, ``scripts/top_ir.tcl`` (0.33% and 0.60% at the lanes,
                  0.76% and 0.69% in the spine), the four-state check and the
                  reset sweep pass
================  =====================================================================
