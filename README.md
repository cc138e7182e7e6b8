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

![Routed top with its four lanes, run T18](runs/brc_top_small.png)

**Status: not signed off.** The last release run, one
`SIGNOFF_RELEASE=1 make signoff` from an empty `build/` on `861ac60`, ended
with 8 passed and 2 failed in 282 minutes (`runs/port_repairs.rst`,
section 7):

- Lane L13: **SIGNOFF PASS** with the release bars, 28 checks passed. Setup
  +7.7 ps at SS, hold +3.3 ps at FF, clock-pin slew at TT 45.1 ps (limit
  60), IR 0.40% (VDD) and 0.49% (VSS), 41.26 mW, DRC and LVS clean, record
  compared and passed.
- Top T19: **SIGNOFF FAIL**, 27 checks passed, levels and record among
  them. Hold at FF misses by 2.0 ps on one endpoint,
  `u_regs/clear_mask[2]` (`axi_clk`) to `u_regs/u_status/status_nofit`
  (`core_clk`), and the clock-pin slew at TT reads 76.5 ps on
  `u_regs/arready`, whose leaf runs 104 um on M3. Setup +16.5 ps, IR 1.48%,
  DRC and LVS pass.
- The project's own checks: scan flush and layout targets at both levels,
  `scripts/top_ir.tcl`, the four-state check and the every-cycle reset sweep
  pass; flat timing fails (hold -1.7 ps at FF in the spine, on the top's
  path above; setup -120.9 ps in `shift` at SS from `scan_en` to the north
  lanes; and one run that read a Liberty copy while another wrote it, since
  mended in `scripts/flat_session.tcl`).

Release 1.0.1 (`3c4fbd6`, RTL of `d421d82`) is the last design signed off
(`runs/release_101.rst`, section 7). The RTL since carries three repairs at
its ports, each with a bench check that fails on release 1.0.1's RTL and
passes now (`runs/port_repairs.rst`): the output drains a full 64 bits a
cycle at the target cap, an event that meets a read-and-clear of its
register is kept, and settings reach the coding only through `COMMIT` after
either reset.

The global router binds only non-leaf clock nets to the clock layers, so a
clock leaf, which reaches register clock pins, is routed in the signal range
and can loop on M2 and M3. The lane flow ends its global route with a split
of each leaf whose register clock pins read over 52 ps at TT on the
global-route estimate (`flow/clock_leaves.tcl`); in L13 it split two
leaves of the DCT's store clocks, and the lane's worst pin went from 66.6 ps
(L12) to 45.1 ps. The top's flow now has three changes that no routed
top has been judged with, so `make signoff` on the current commit builds a
top that no sign-off has judged:

- its global route runs the same split after setup repair and ahead of the
  hold sessions; on T19's global route it split the leaf of
  `u_regs/arready` (69.1 ps on the estimate, 76.5 ps at sign-off), after
  which no register clock pin read over 37.8 ps;
- its hold sessions before detailed routing repair paths between
  `axi_clk` and `core_clk` with 25 ps more hold uncertainty than the
  constraints give (`flow_crossing_hold_margin`);
- every session that frees `scan_en` times its setup over seven core
  periods (`flow_scan_en_cycles`), 444.8 ps under the allowance that
  `shift` gives it at sign-off, where T19's flow timed it in no session.

Neither level's layout needs an ECO script or metal patch outside the
flow: the routed ECO stages (`flow/brc_lane/eco.tcl`, `flow/brc_top/eco.tcl`)
are part of every build.

What stays open (rows of `signoff/pending` where sign-off judges them):

- The top's clock-pin slew at TT: 76.5 ps on `u_regs/arready` in T19 (T18:
  49.9 ps), on an `axi_clk` leaf with 104 um of M3. The clock-leaf split is
  now in the top's flow as well, judged at global route only (above).
- The top's hold at FF: -2.0 ps from `u_regs/clear_mask[2]` to
  `u_regs/u_status/status_nofit`, a path whose data cells are all RVT and
  whose launching leaf the routed ECO had already moved to RVT. Moving the
  capturing register's leaf one flavour faster, tried on T19's routed
  database, left it at -0.5 ps, and was not kept.
- Flat timing in `shift` at SS: -120.9 ps from `scan_en` to the north
  lanes' SRAM address registers in T19 (T18: +105.9 ps), 1,841 ps under the
  south lanes' worst; T19's flow timed the enable's setup in no session.
  The top's flow now bounds it (above), not yet judged by a routed top.
- The bench's runs take 43 s together, over the 40 s that the sign-off
  advises.
- Three mutants survive that no run can reach (`runs/README.rst`).
- The top does not repeat exactly from one build to the next: its detailed
  routing takes another course from its track assignment on. T18 and T19,
  the same top flow on the same spine netlist over the views of L12 and
  L13, ended at hold +8.0 and -2.0 ps at FF. The cause of the databases'
  differing bytes was not traced.
- The flat clock tree of L13 and T19 spreads `core_clk`'s registers over
  92.3 ps at SS (limit 100; T18: 67.8 ps): the south lanes' registers
  arrive 28 ps after the north lanes' (`runs/flat_T19.txt`).
- The integration notes' port-slack, flat-timing, clock-tree and IR tables
  are still those of release 1.0.1's T16; they wait for a signed-off layout
  of the repaired design. Their outline, pin and scan tables are read from
  L13 and T19, which equal L12 and T18 there.
- `scripts/top_ir.tcl` reads the platform's SRAM view for the window table
  (5 mW plus the view's 0.129 mW of leakage).
- `.ci/run` passed on a clean clone of `c08f507` with an empty home (6
  passed, 0 failed) in 24 min 44 s, alone; on `b4000bd`, beside the lane's
  detailed routing, it took 22 min 35 s. Its aim is 20 minutes.

The planned size is that of the trial synthesis (42,647 cells a lane, 37,903
for the spine), which the requirements make the estimate of record, and no
area reduction is planned before release.

## Targets and results

The table below compares the specification's targets with the latest
measured figure; each figure names the run that produced it (records and the
table of runs in `runs/README.rst`). L13 and T19 are the lane and the top of
the last release run: one `SIGNOFF_RELEASE=1 make signoff` from an empty
`build/` on `861ac60` (`runs/port_repairs.rst`, section 7); flat figures are
from `scripts/flat_timing.sh` run again on its builds (`runs/flat_T19.txt`).
Figures that rest on the SRAMs' typical-only views or on the lane abstract
are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | 1.188 GHz (841.7 ps), slack >= 0 | lane +7.7 ps; top +16.5 ps; flat +16.1 ps in `func`; **missed** flat in `shift`: -120.9 ps from `scan_en` to the north lanes | L13 and T19 sign-off, flat timing of L13 and T19 |
| Hold (10 ps uncertainty), SS, TT and FF | slack >= 0 | lane +3.3 ps (FF) in func and shift; **missed** at the top: -2.0 ps (FF) on one endpoint, `u_regs/clear_mask[2]` to `u_regs/u_status/status_nofit`; flat -1.7 ps at FF on that path, +9.6 ps at TT | L13 and T19 sign-off, flat timing of L13 and T19 |
| Clock-pin slew at TT | at most 60 ps | lane 45.1 ps; **missed** at the top: 76.5 ps on 1 of 7,728 pins (`u_regs/arready`) | L13 and T19 sign-off (clocks) |
| AXI4-Lite clock `axi_clk` | 594 MHz, core clock / 2 | generated clock at the AXI clock gate, own branch of the top tree | T19 sign-off |
| Sustained throughput (bench, `pix_valid` high) | >= 4.75 Gsample/s | 4.7527 Gsample/s | bench run test=workload, in both sign-off runs |
| Window search latency | <= 256 cycles | 222 cycles in every window of the slowest search (`SCALE_MAX` evaluated, then five steps), at NUM_EVALUATORS 2 | bench run test=search, `FIGURE search_latency_cycles`; sign-off goal `bench_search_latency_cycles` passes in T19's sign-off |
| Rice parameter update | one-cycle loop | one-cycle loop (RTL) | `lane_rice_estimator`, `lane_rice_coder` |
| Lane utilization | 56% | 55.98% (window 55.5% to 56.5%) | run L13, `scripts/check_floorplan.tcl` |
| Lane outline | at most 28,000 um2 | 152.172 x 181.710 um, 27,651 um2 | run L13 |
| Lane aspect, pin side | 1.2, spine-facing edge | 181.710 / 152.172 um = 1.194, every signal pin on the west edge | run L13, `scripts/check_floorplan.tcl` |
| Channel between partitions | <= 8 um | 2.226 um between lanes, 0.204 um to the die edge | run T19, `scripts/check_top.tcl` |
| Sensor input north, output and AXI south | edges within the spine | met; the north lanes' scan bits 0 to 7 are on the north edge, the other scan pins south | run T19, `scripts/check_top.tcl` |
| Routing layers | lane M1-M6, top to M7, M8/M9 power | lane on M2-M6, top on M2-M7; routing, DRC and LVS pass at both levels | L13 and T19 sign-off |
| SLVT share | <= 32% of cells | lane 22.7% (L13), spine 21.2%, die 22.4% (T19) | `scripts/check_floorplan.tcl`, `scripts/check_top.tcl` |
| Skew, insertion delay across the hierarchy | 100 ps; 595 ps (714 ps `axi_clk`) | skew 92.3 ps at SS, 70.4 at TT, 61.8 at FF; insertion up to 521.5 ps (`core_clk`) and 475.8 ps (`axi_clk`) at SS; the south lanes' registers arrive 28 ps after the north lanes' | flat clock tree of L13 and T19, `scripts/clock_tree.tcl` |
| Static IR drop, SRAMs at 2.5, 4 and 5 mW | 3% per rail (top 2.2%, lane 0.8%) | lane 0.40% (VDD) and 0.49% (VSS); top 1.48% (VDD, `u_lane2`) and 1.39% (VSS, `u_lane3`) as sign-off draws the lanes' power; `scripts/top_ir.tcl` at most 0.59% in the spine and, with the lane's own drop, 0.76% (VDD) and 1.09% (VSS) at the lanes | L13 and T19 sign-off, `scripts/top_ir.tcl` in the release run |
| Modes | `func`, `shift`; full scan, clock gating | every flop but the four reset synchronizer flops on 20 chains; scan flush passes through the lane's 4 chains (L13) and the top's 20 chains with the four lanes (T19, 2,542 cycles, 43,524 elements) | `scripts/scan_flush.sh` |
| Size | about 114,000 cells, 37 macros as placed; planned size is the trial synthesis | lane 46,815 standard cells (L13; limit 43,000 counts synthesis: 42,616), top 41,669 (T19), 228,929 standard cells in all, 37 macros | runs L13, T19 |
| Bench, coverage | passes; 90% lines and branches | 15 of 15 items pass (12 runs, one of them the strided reset sweep); 100% lines, 99.2% branches | L13 and T19 sign-off |
| Resets in every cycle of the register transfers | each clause tested | every clause has its run (`tb/README.rst`); the every-cycle sweep passes | `make reset-sweep` in the release run |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 in control logic | L13 and T19 sign-off |
| Sign-off | SIGNOFF PASS at both levels | **not met**: lane L13 SIGNOFF PASS; top T19 SIGNOFF FAIL (slack: hold at FF; clocks: clock-pin slew at TT); flat timing fails, the other seven own checks pass; 8 passed, 2 failed, from an empty `build/` in one invocation, 282 minutes | `SIGNOFF_RELEASE=1 make signoff` on `861ac60`, `runs/port_repairs.rst`, section 7 |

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
