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

**Status: the release run on the repaired RTL has been made, and neither
level is signed off.** One `SIGNOFF_RELEASE=1 make signoff` from an empty
`build/` on `3575e48` ended with 8 passed and 2 failed in 301 minutes
(`runs/port_repairs.rst`, section 6):

- Lane L12: **SIGNOFF FAIL** with the release bars, 26 checks passed. The
  clock-pin slew at TT reads 66.6 ps on five DCT store flops against 60 ps
  (clocks), and the record lacked the figures that the repaired bench added.
  Slack (setup +7.1 ps at SS, hold +3.5 ps at FF), DRC, LVS, equivalence,
  gate-level simulation, mutants, power and IR pass.
- Top T18: **SIGNOFF FAIL** with the release bars, 27 checks passed. Its
  levels check fails on the lane's verdict, and its record on the same bench
  figures and on the excepted-endpoint count. Every other check passes,
  slack (setup +16.2 ps, hold +8.0 ps), clocks, DRC, LVS and IR (1.48%)
  among them.
- The project's own checks pass: flat timing in every mode and corner (setup
  +16.0 ps, hold +3.5 ps at FF), the flat clock tree, scan flush and layout
  targets at both levels, `scripts/top_ir.tcl`, the four-state check and the
  every-cycle reset sweep.

The RTL was repaired at its ports after release 1.0.1, where tests found
three defects. Each is mended in the RTL with a check in the testbench that
fails on release 1.0.1's RTL (`3c4fbd6`) and passes now
(`runs/port_repairs.rst`):

- The output drained less than 64 bits a cycle, so windows at the target cap
  lost slices with `out_ready` high. The coded-slice FIFO now keeps two
  fetched entries ahead of its split register and fetches a lone beat only
  when the split register needs it.
- An event that met a read-and-clear of its register was neither read nor
  kept. A clear now acts at the read's sample, for the three sticky bits and
  the four overflow counters with every strobe combination.
- Setting writes without `COMMIT` reached the coding after a core or AXI
  reset, and a late `COMMIT` could stop the first frame after a core reset
  from being coded. Writes no longer restart the copy, the reset values'
  copy takes constants, and a boundary that finds a finished copy thrown
  away by a `COMMIT` waits for the new one.

On the repaired RTL the bench passes 15 of 15 items, with new steps for
capped windows back to back, windows near the cap at a fixed scale, the
isolated-window capacity, read-and-clear races, late settings after both
resets and the window search latency (222 cycles against 256, a goal of the
top's sign-off). Coverage, mutants (28 of 30, 19 of 20 in control logic),
the four-state check and the every-cycle reset sweep pass.

Since the release run, the lane flow (commit `e0a9951`) ends its global
route with a split of each clock leaf whose register clock pins read over
52 ps at TT on the global-route estimate. On L12's global route it split the
two leaves behind the miss and left no pin over 50.5 ps on the estimate,
with setup unchanged and FF hold at +2.5 ps. It has not been routed or
signed off, so `make signoff` on the current commit builds a lane that no
sign-off has judged.

Neither level's layout needs an ECO script or metal patch outside the
flow: the routed ECO stages (`flow/brc_lane/eco.tcl`, `flow/brc_top/eco.tcl`)
are part of every build, and release 1.0.1 had none outside them either.

Release 1.0.1 (`3c4fbd6`, RTL of `d421d82`) remains the last design signed
off: `SIGNOFF_RELEASE=1 make signoff` on `f05bf94` ended with 10 passed and
0 failed in 272 minutes, lane L9 and top T16e SIGNOFF PASS with the release
bars (`runs/release_101.rst`, section 7).

What stays open:

- The lane's clock-pin slew at TT (66.6 ps in L12, 63.3 ps in L11, limit
  60), with the top's levels check that fails on the lane's verdict, both
  rows of `signoff/pending`. The global router binds only non-leaf clock nets to the clock layers,
  so leaves in the DCT's store region loop on M2 and M3. The clock-leaf
  split above is the fix in the flow; a lane routed and signed off with it,
  and a new release run, are needed before the repaired design is signed
  off.
- The record check failed in both sign-off runs of the release run.
  `runs/signoff.csv` has since been written from L12's and T18's sign-off
  builds (`signoff run --only ... --record`); no run has compared against it
  yet.
- The bench's runs take 43 s together, over the 40 s that the sign-off
  advises, because of the new steps; gate-level simulation and mutants take
  longer with them.
- Three mutants survive that no run can reach (`runs/README.rst`).
- The top does not repeat exactly from one build to the next: T16, T16r and
  T16e, the same flow on the same inputs, differ by a few picoseconds of
  slack (top setup +13.5, +13.0 and +9.2 ps), and detailed routing takes
  another course from its track assignment on. The cause of the databases'
  differing bytes was not traced.
- The integration notes' port-slack, flat-timing and clock tables are still
  T16's, read on release 1.0's top; T18's flat figures are in
  `runs/flat_T18.txt`.
- `scripts/top_ir.tcl` reads the platform's SRAM view for the window table
  (5 mW plus the view's 0.129 mW of leakage).
- `.ci/run` passed on a clean clone of `772fcff` with an empty home (6
  passed, 0 failed) in 25 min 56 s, with a short timing run beside it for
  part of that time; on `3575e48`, alone, it took 22 min 25 s. Its aim is 20
  minutes.

The planned size is that of the trial synthesis (42,647 cells a lane, 37,903
for the spine), which the requirements make the estimate of record, and no
area reduction is planned before release.

## Targets and results

The table below compares the specification's targets with the latest
measured figure; each figure names the run that produced it (records and the
table of runs in `runs/README.rst`). L12 and T18 are the lane and the top of
the release run on the repaired RTL: one `SIGNOFF_RELEASE=1 make signoff`
from an empty `build/` on `3575e48` (`runs/port_repairs.rst`, section 6).
Figures that rest on the SRAMs' typical-only views or on the lane abstract
are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | 1.188 GHz (841.7 ps), slack >= 0 | lane +7.1 ps; top +16.2 ps; flat +16.0 ps | L12 and T18 sign-off, flat timing of L12 and T18 |
| Hold (10 ps uncertainty), SS, TT and FF | slack >= 0 | lane +3.5 ps (FF) in func and shift; top +8.0 ps (FF) in func and shift; flat +3.5 ps at FF, +9.8 ps at TT | L12 and T18 sign-off, flat timing of L12 and T18 |
| Clock-pin slew at TT | at most 60 ps | **missed**: lane 66.6 ps on 5 of 8,950 pins; top 49.9 ps | L12 and T18 sign-off (clocks) |
| AXI4-Lite clock `axi_clk` | 594 MHz, core clock / 2 | generated clock at the AXI clock gate, own branch of the top tree | T18 sign-off |
| Sustained throughput (bench, `pix_valid` high) | >= 4.75 Gsample/s | 4.7527 Gsample/s | bench run test=workload, in both sign-off runs |
| Window search latency | <= 256 cycles | 222 cycles in every window of the slowest search (`SCALE_MAX` evaluated, then five steps), at NUM_EVALUATORS 2 | bench run test=search, `FIGURE search_latency_cycles`; sign-off goal `bench_search_latency_cycles` passes in T18's sign-off |
| Rice parameter update | one-cycle loop | one-cycle loop (RTL) | `lane_rice_estimator`, `lane_rice_coder` |
| Lane utilization | 56% | 55.97% (window 55.5% to 56.5%) | run L12, `scripts/check_floorplan.tcl` |
| Lane outline | at most 28,000 um2 | 152.172 x 181.710 um, 27,651 um2 | run L12 |
| Lane aspect, pin side | 1.2, spine-facing edge | 181.710 / 152.172 um = 1.194, every signal pin on the west edge | run L12, `scripts/check_floorplan.tcl` |
| Channel between partitions | <= 8 um | 2.226 um between lanes, 0.204 um to the die edge | run T18, `scripts/check_top.tcl` |
| Sensor input north, output and AXI south | edges within the spine | met; the north lanes' scan bits 0 to 7 are on the north edge, the other scan pins south | run T18, `scripts/check_top.tcl` |
| Routing layers | lane M1-M6, top to M7, M8/M9 power | lane on M2-M6, top on M2-M7; routing, DRC and LVS pass at both levels | L12 and T18 sign-off |
| SLVT share | <= 32% of cells | lane 22.7% (L12), spine 21.2%, die 22.5% (T18) | `scripts/check_floorplan.tcl`, `scripts/check_top.tcl` |
| Skew, insertion delay across the hierarchy | 100 ps; 595 ps (714 ps `axi_clk`) | skew 67.8 ps at SS, 53.3 at TT, 49.6 at FF; insertion up to 504.1 ps (`core_clk`) and 479.1 ps (`axi_clk`) at SS | flat clock tree of L12 and T18, `scripts/clock_tree.tcl` |
| Static IR drop, SRAMs at 2.5, 4 and 5 mW | 3% per rail (top 2.2%, lane 0.8%) | lane 0.40% (VDD) and 0.49% (VSS); top 1.48% (VDD, `u_lane2`) and 1.39% (VSS, `u_lane3`) as sign-off draws the lanes' power; `scripts/top_ir.tcl` at most 1.09% in the spine and, with the lane's own drop, 0.76% (VDD) and 1.09% (VSS) at the lanes | L12 and T18 sign-off, `scripts/top_ir.tcl` in the release run |
| Modes | `func`, `shift`; full scan, clock gating | every flop but the four reset synchronizer flops on 20 chains; scan flush passes through the lane's 4 chains (L12) and the top's 20 chains with the four lanes (T18, 2,542 cycles, 43,524 elements) | `scripts/scan_flush.sh` |
| Size | about 114,000 cells, 37 macros as placed; planned size is the trial synthesis | lane 46,813 standard cells (L12; limit 43,000 counts synthesis: 42,616), top 41,763 (T18), 229,015 standard cells in all, 37 macros | runs L12, T18 |
| Bench, coverage | passes; 90% lines and branches | 15 of 15 items pass (12 runs, one of them the strided reset sweep); 100% lines, 99.2% branches | L12 and T18 sign-off |
| Resets in every cycle of the register transfers | each clause tested | every clause has its run (`tb/README.rst`); the every-cycle sweep passes | `make reset-sweep` in the release run |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 in control logic | L12 and T18 sign-off |
| Sign-off | SIGNOFF PASS at both levels | **not met**: lane L12 SIGNOFF FAIL (clock-pin slew at TT; record), top T18 SIGNOFF FAIL (levels, on the lane's verdict; record); flat timing and the other seven own checks pass; 8 passed, 2 failed, from an empty `build/` in one invocation, 301 minutes | `SIGNOFF_RELEASE=1 make signoff` on `3575e48`, `runs/port_repairs.rst`, section 6 |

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
