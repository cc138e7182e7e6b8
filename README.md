# Ballast-BRC

Ballast-BRC is the rate-controlled raw-video encoder of a cinema camera SoC. It
takes one 2x2 Bayer quad of 14-bit samples per core cycle (4.75 Gsample/s at
1.188 GHz), transforms each color plane in its own lane partition with an 8x8
DCT, measures every slice at two trial quantizer scales, and picks one scale
per window of 32 slices by a secant search on a power-law size model so that
every frame lands on a fixed media budget. The four coded streams leave on one
128-bit valid/ready port. Settings are made over AXI4-Lite.

The design is hardened at two levels on ASAP7: the lane partition `brc_lane`
(9 SRAM macros) is placed four times, mirrored around the spine `brc_top`
(one 2048x39 macro), 37 macros in all.

![Routed top with its four lanes, run T20](runs/brc_top_small.png)

**Status: not signed off.** The last release run, one
`SIGNOFF_RELEASE=1 make signoff` from an empty `build/` on `a5de18f`, ended
with 5 passed and 5 failed in 191 minutes (`runs/port_repairs.rst`,
section 8): lane L14 passed sign-off with the release bars and the figures
of L13, and the top did not build. Its first hold session after the tree
stopped in the repair (`RSZ-3009`), because the flow's bound on the shift
enable, a multicycle pair, timed hold into the AXI registers six core
periods after the launch; `4406ce6` bounds the enable by `set_max_delay`
instead. The last finished layout is top T20, the top's flow of `4406ce6`
over L14's views, built in that run's `build/` after it ended and judged
there with the release bars (same section); `make signoff` on `4406ce6`
from an empty `build/` has not been run.

- Lane L14: **SIGNOFF PASS** with the release bars, 28 checks passed, the
  figures of L13: setup +7.7 ps at SS, hold +3.3 ps at FF, clock-pin slew
  at TT 45.1 ps (limit 60), IR 0.40% (VDD) and 0.49% (VSS), 41.26 mW, DRC
  and LVS clean, record compared and passed.
- Top T20: **SIGNOFF FAIL**, 26 checks passed. The clock-pin slew at TT
  reads 63.4 ps on four pins of one `axi_clk` leaf, whose driver sits 63 um
  from them. Setup +22.4 ps at SS, hold +4.1 ps at FF, IR 1.48%, DRC, LVS
  and levels pass. The slack check failed only on T19's pending row for
  hold, under which nothing fails any more (the row is removed), and the
  record on the wire length, 2.7% over T18's row (the rows were written
  again from T20).
- The project's own checks on L14 and T20: flat timing passes in all nine
  runs (setup +22.0 ps in `func` and +2,485.9 ps in `shift` at SS, hold
  +3.3 ps at FF; flat clock tree 70.9 ps of skew at SS), as do scan flush
  and layout targets at both levels and `scripts/top_ir.tcl`; the
  four-state check and the every-cycle reset sweep passed in the release
  run on `a5de18f`.

Release 1.0.1 (`3c4fbd6`, RTL of `d421d82`) is the last design signed off
(`runs/release_101.rst`, section 7). The RTL since carries three repairs at
its ports, each with a bench check that fails on release 1.0.1's RTL and
passes now (`runs/port_repairs.rst`): the output drains a full 64 bits a
cycle at the target cap, an event that meets a read-and-clear of its
register is kept, and settings reach the coding only through `COMMIT` after
either reset.

The global router binds only non-leaf clock nets to the clock layers, so a
clock leaf, which reaches register clock pins, is routed in the signal range
and can loop on M2 and M3. Both levels' global routes split each leaf whose
register clock pins read over 52 ps at TT on the global-route estimate
(`flow/clock_leaves.tcl`); the top's runs the split after setup repair and
ahead of its hold sessions. In L13 and L14 it split two leaves of the DCT's
store clocks (lane's worst pin 45.1 ps, L12: 66.6 ps); in T20 no top pin
read over 46.2 ps on the estimate and no leaf was split; the top's split
now also takes register clock pins over 50 um from their leaf's driver
(below). The top's flow
also repairs hold between `axi_clk` and `core_clk` before detailed routing
with 25 ps more hold uncertainty than the constraints give
(`flow_crossing_hold_margin`), and bounds each path from `scan_en` to seven
core periods by `set_max_delay` (`flow_scan_en_cycles`), whichever clock
captures it, 444.8 ps under the allowance that `shift` gives it at
sign-off. In T20 the routed ECO needed no launch-clock step, and flat
`shift` setup at SS went from -120.9 ps (T19) to +2,485.9 ps, the north
and south lanes' worst now 200.5 ps apart (T19: 1,841 ps).

Neither level's layout needs an ECO script or metal patch outside the
flow: the routed ECO stages (`flow/brc_lane/eco.tcl`, `flow/brc_top/eco.tcl`)
are part of every build.

What stays open (rows of `signoff/pending` where sign-off judges them):

- The top's clock-pin slew at TT: 63.4 ps in T20 on `u_axi_reset_sync`'s
  two stages, `u_regs/arready` and `u_regs/s_axil_bvalid`, at the south
  edge, on the leaf `clknet_4_8__leaf_axi_clk_regs`, whose `BUFx12f` sits
  63 um north of them beside its other three registers (T19: 76.5 ps on
  `u_regs/arready`, a leaf of the same kind). On the global-route estimate
  these pins read under 45 ps, so the split, which reads the estimate
  alone, left the leaf whole. Two placings of the split have been judged
  (at the end of the global route on T19's global route, and ahead of the
  hold sessions in T20). The top's split now also takes every register
  clock pin over 50 um from its leaf's driver (`clock_leaf_split_reach`):
  on T20's global route it split 8 leaves, this one among them, after
  which no register clock pin read over 45 ps on the estimate (these four
  from 43.0 ps to 34.0 ps or less). No top has been routed with it, so
  `make signoff` on the current commit builds a top that no sign-off has
  judged.
- `make signoff` on `4406ce6` from an empty `build/` has not been run, and
  T20 was not built from an empty `build/` (above).
- The lane's constraints give `scan_en` its `func` budget of 462.9 ps in
  `shift` too, so the lane's sign-off accepts up to about 9.5 ns inside the
  lane where the top leaves 6 ns less its own path, and the lane's flow does
  not time the enable. L14's path is 2,631.6 ps through 35 repeaters in
  series (`runs/port_repairs.rst`, section 8); flat timing, which times
  the whole path, passes with +2,485.9 ps.
- The top's rows of `runs/signoff.csv` are T20's, a layout that sign-off
  did not pass.
- The bench's runs take 41 s together in T20's sign-off, over the 40 s
  that the sign-off advises.
- Three mutants survive that no run can reach (`runs/README.rst`).
- The top does not repeat exactly from one build to the next: its detailed
  routing takes another course from its track assignment on. T18 and T19,
  the same top flow on the same spine netlist over the views of L12 and
  L13, ended at hold +8.0 and -2.0 ps at FF. The cause of the databases'
  differing bytes was not traced. The lane repeats: L14 repeated L13's
  routing passes and sign-off figures.
- The integration notes' outline, port-slack, flat-timing, clock-tree and
  IR tables are read from L14 and T20, a top that sign-off did not pass.
- `scripts/top_ir.tcl` reads the platform's SRAM view for the window table
  (5 mW plus the view's 0.129 mW of leakage).
- `.ci/run` passed on a clean clone of `6414021` with an empty home (6
  passed, 0 failed) in 22 min 43 s, alone; on `a5de18f` it took 20 min 14 s
  and 26 min 26 s, each beside a lane flow. Its aim is 20 minutes.

The planned size is that of the trial synthesis (42,647 cells a lane, 37,903
for the spine), which the requirements make the estimate of record, and no
area reduction is planned before release.

## Targets and results

The table below compares the specification's targets with the latest
measured figure; each figure names the run that produced it (records and the
table of runs in `runs/README.rst`). L14 is the lane of the last release
run, one `SIGNOFF_RELEASE=1 make signoff` from an empty `build/` on
`a5de18f`, whose top did not build; it repeated L13. T20 is the top's flow
of `4406ce6` over L14's views, built and judged with the release bars in
that run's `build/` after it ended (`runs/port_repairs.rst`, section 8);
flat figures are from `make flat-timing` on L14's and T20's sign-off builds
(`runs/flat_T20.txt`).
Figures that rest on the SRAMs' typical-only views or on the lane abstract
are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | 1.188 GHz (841.7 ps), slack >= 0 | lane +7.7 ps; top +22.4 ps; flat +22.0 ps in `func` and +2,485.9 ps in `shift` | L14 and T20 sign-off, flat timing of L14 and T20 |
| Hold (10 ps uncertainty), SS, TT and FF | slack >= 0 | lane +3.3 ps (FF) in func and shift; top +4.1 ps (FF); flat +3.3 ps at FF, +9.6 ps at TT | L14 and T20 sign-off, flat timing of L14 and T20 |
| Clock-pin slew at TT | at most 60 ps | lane 45.1 ps; **missed** at the top: 63.4 ps on 4 of 7,728 pins, all on the `axi_clk` leaf `clknet_4_8__leaf_axi_clk_regs` | L14 and T20 sign-off (clocks) |
| AXI4-Lite clock `axi_clk` | 594 MHz, core clock / 2 | generated clock at the AXI clock gate, own branch of the top tree | T20 sign-off |
| Sustained throughput (bench, `pix_valid` high) | >= 4.75 Gsample/s | 4.7527 Gsample/s | bench run test=workload, in both sign-off runs |
| Window search latency | <= 256 cycles | 222 cycles in every window of the slowest search (`SCALE_MAX` evaluated, then five steps), at NUM_EVALUATORS 2 | bench run test=search, `FIGURE search_latency_cycles`; sign-off goal `bench_search_latency_cycles` passes in T20's sign-off |
| Rice parameter update | one-cycle loop | one-cycle loop (RTL) | `lane_rice_estimator`, `lane_rice_coder` |
| Lane utilization | 56% | 55.98% (window 55.5% to 56.5%) | run L14, `scripts/check_floorplan.tcl` |
| Lane outline | at most 28,000 um2 | 152.172 x 181.710 um, 27,651 um2 | run L14 |
| Lane aspect, pin side | 1.2, spine-facing edge | 181.710 / 152.172 um = 1.194, every signal pin on the west edge | run L14, `scripts/check_floorplan.tcl` |
| Channel between partitions | <= 8 um | 2.226 um between lanes, 0.204 um to the die edge | run T20, `scripts/check_top.tcl` |
| Sensor input north, output and AXI south | edges within the spine | met; the north lanes' scan bits 0 to 7 are on the north edge, the other scan pins south | run T20, `scripts/check_top.tcl` |
| Routing layers | lane M1-M6, top to M7, M8/M9 power | lane on M2-M6, top on M2-M7; routing, DRC and LVS pass at both levels | L14 and T20 sign-off |
| SLVT share | <= 32% of cells | lane 22.7% (L14), spine 21.3%, die 22.5% (T20) | `scripts/check_floorplan.tcl`, `scripts/check_top.tcl` |
| Skew, insertion delay across the hierarchy | 100 ps; 595 ps (714 ps `axi_clk`) | skew 70.9 ps at SS, 55.1 at TT, 49.1 at FF; insertion up to 505.6 ps (`core_clk`) and 459.8 ps (`axi_clk`) at SS | flat clock tree of L14 and T20, `scripts/clock_tree.tcl` |
| Static IR drop, SRAMs at 2.5, 4 and 5 mW | 3% per rail (top 2.2%, lane 0.8%) | lane 0.40% (VDD) and 0.49% (VSS); top 1.48% (VDD, `u_lane2`) and 1.39% (VSS, `u_lane3`) as sign-off draws the lanes' power; `scripts/top_ir.tcl` at most 0.73% in the spine and, with the lane's own drop, 0.76% (VDD) and 1.09% (VSS) at the lanes | L14 and T20 sign-off, `scripts/top_ir.tcl` on T20 |
| Modes | `func`, `shift`; full scan, clock gating | every flop but the four reset synchronizer flops on 20 chains; scan flush passes through the lane's 4 chains (L14) and the top's 20 chains with the four lanes (T20, 2,542 cycles, 43,524 elements) | `scripts/scan_flush.sh` |
| Size | about 114,000 cells, 37 macros as placed; planned size is the trial synthesis | lane 46,815 standard cells (L14; limit 43,000 counts synthesis: 42,616), top 41,718 (T20), 228,978 standard cells in all, 37 macros | runs L14, T20 |
| Bench, coverage | passes; 90% lines and branches | 15 of 15 items pass (12 runs, one of them the strided reset sweep); 100% lines, 99.2% branches | L14 and T20 sign-off |
| Resets in every cycle of the register transfers | each clause tested | every clause has its run (`tb/README.rst`); the every-cycle sweep passes | `make reset-sweep` in the release run |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 in control logic | L14 and T20 sign-off |
| Sign-off | SIGNOFF PASS at both levels | **not met**: lane L14 SIGNOFF PASS; top T20 SIGNOFF FAIL (clocks: clock-pin slew at TT; slack only on a pending row since removed; record on the wire length, since written again); the project's own checks pass on L14 and T20. The release run on `a5de18f` ended 5 passed, 5 failed in 191 minutes: its top did not build | `SIGNOFF_RELEASE=1 make signoff` on `a5de18f`, T20 on `4406ce6`, `runs/port_repairs.rst`, section 8 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and reset synchronizers behind `brc_sram_*`, `brc_clock_gate`, `brc_reset_sync` |
| `models/` | behavioral models of the three SRAM macros |
| `model/` | bit-exact Python reference model, decoder and case generator |
| `tests/cases/` | generated test cases (stimulus, register writes, expected output) |
| `tests/sram_view/` | two deliberate bad Liberty inputs that the SRAM view generator must refuse |
| `tb/` | self-checking top-level testbench (twelve runs), four-state check, scan flush bench |
| `constraints/` | SDC by level, clock, interface and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the project's own Tcl stages per level |
| `scripts/` | the project's own checks (layout targets, flat timing, scan flush, four-state check), bump map, layout pictures |
| `signoff/` | sign-off configuration per level, locked limits, open items |
| `doc/` | specification, ports and registers, design review, integration notes |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the machine's installed tools: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator 5,
Icarus Verilog, KLayout, Python 3 (standard library only), and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff`
counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks: the SRAM sign-off views and their generator's refusals (`make check-sram-views`), `signoff run --only lock,design,bench,mutants,coverage` on the top, the lane flow through placement with its guards, `signoff run --early` on the placed lane and the top's netlist, and the floorplan and scan target check; ends with `N passed, N failed` |
| `make final LEVEL=brc_lane` | lane synthesis, floorplan, scan swap, grid, placement, scan stitch, repair, clock tree, routing, ECO, fill and GDS |
| `make views LEVEL=brc_lane`, `make views LEVEL=brc_top` | hand-off views of each level from its final database: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, flat SDC per mode |
| `make final LEVEL=brc_top` | the same for the top, against the lane's views, with the lane's GDS merged |
| `make signoff` | both levels to GDS, `signoff run` on each, flat timing and clock tree across the hierarchy, scan flush at both levels, layout targets, the top's IR stand-in, the four-state check and the every-cycle reset sweep, run side by side as their inputs are ready, the top's sign-off after the lane's, whose power and verdict it reads (`scripts/signoff_all.sh`); ends with `N passed, N failed` and the wall time. `SIGNOFF_RELEASE=1` judges both levels with the release bars; `make signoff-serial` runs the same checks one after another |
| `make sram-views` | each SRAM's Liberty view for sign-off in `build/sram_views/`: the platform's view without its power groups, timing unchanged (`scripts/sram_view.py`), so that the specification's figure in `power.macro_mw` is the SRAM's whole power; every sign-off target writes them first |
| `make top-port-slack` | the top's worst setup (SS) and hold (FF) slack per port group on its final database, one corner a session (`scripts/top_port_slack.tcl`), for the integration notes' port-budget table |
| `make reset-sweep` | the bench's reset sweep over every cycle of the register transfers (`scripts/reset_sweep.sh`) |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `python3 model/test_model.py` | the model's self-test |

`build/` holds every result and is rebuilt from committed files; a stage is
redone when the content of its inputs changes.

`make signoff` passes only on SIGNOFF PASS at both levels and on every own
check. The project's own checks cover what `signoff` does not measure:
`scripts/flat_timing.sh` (flat timing and clock tree across both levels in
`sta`), `scripts/scan_flush.sh` (shift through every chain), `scripts/xcheck.sh`
(no unknown control output after reset, Icarus), and
`scripts/check_floorplan.tcl` and `scripts/check_top.tcl` (utilization, aspect,
pin side, channels, SLVT), `scripts/reset_sweep.sh` (resets in every cycle
of the register transfers) and `scripts/top_ir.tcl` (the top's drop with each
lane's power spread over its pin crossings, standing in for sign-off's IR
check at the top; see below). Each was seen to fail once on a bad input
(`runs/check_layout.rst`, `tb/README.rst`).
