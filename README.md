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

![Routed top with its four lanes, run T16e](runs/brc_top_small.png)

**Status: the RTL has been repaired at its ports since release 1.0.1, and
the release run on the repaired RTL has not been made yet.** Tests at the
ports of release 1.0.1 found three defects, each mended in the RTL with a
check in the testbench that fails on release 1.0.1's RTL (`3c4fbd6`) and
passes now (`runs/port_repairs.rst`):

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
resets and the window search latency (222 cycles against 256, now a goal of
the top's sign-off). Coverage, mutants (28 of 30, 19 of 20 in control
logic), the four-state check and the every-cycle reset sweep pass.

The lane of the repaired RTL, run L11, routes clean, passes its layout
targets and scan flush, and has setup +28.4 ps at SS; its sign-off with the
release bars (not finished when this was written) misses hold by 4.3 ps on one path
from the port `scan_in[0]` to the first flop of its chain, which the flow's
ECO cannot mend with threshold swaps, and its clock-pin slew at TT reads
63.3 ps against 60 ps on four flops. The top with the repaired spine, run
T17 on the lane of the first drain mend, met timing through global route
(setup +12.4 ps) and was stopped in detailed routing. Neither level of the
repaired design is signed off (`runs/port_repairs.rst`, section 4).

Release 1.0.1 (`3c4fbd6`, RTL of `d421d82`) remains the last design signed
off from an empty `build/` in one invocation: `SIGNOFF_RELEASE=1 make
signoff` on `f05bf94` ended with 10 passed and 0 failed in 272 minutes, lane
L9 and top T16e SIGNOFF PASS with the release bars (`runs/release_101.rst`,
section 7). Its figures in the table below are marked with those runs.

What stays open:

- The release run on the repaired RTL: one `SIGNOFF_RELEASE=1 make
  signoff` from an empty `build/`, which takes about four and a half hours
  on this machine. Until it is made, the repaired design is not signed off,
  and `runs/signoff.csv` keeps release 1.0.1's figures, which the record
  check compares against (L10 failed only that check, on its setup slack and
  the new latency figure).
- L11's hold miss of 4.3 ps on `scan_in[0]` to its chain's first flop now
  has a flow fix, a 20 ps hold margin on the scan inputs in the lane's tree
  and global-route repair, judged at global route only
  (`runs/port_repairs.rst`, section 4). L11's clock-pin slew of 63.3 ps at
  TT on four DCT flops (limit 60) comes from a clock leaf that the global
  route takes round a loop on M2 and M3; two fixes were judged at global
  route and not taken, and the next lane run may meet it again.
- The bench's runs take 44 s together, over the 40 s that the sign-off
  advises, because of the new steps; gate-level simulation and mutants take
  longer with them.
- Three mutants survive that no run can reach (`runs/README.rst`).
- The top does not repeat from one build to the next. T16, T16r and T16e
  are the same flow on the same inputs, and their slacks differ by a few
  picoseconds (top setup +13.5, +13.0 and +9.2 ps). T16r's and T16e's logs
  agree line for line up to global route, but their databases differ in
  bytes from the top's scan swap on, and detailed routing then took another
  course. The cause of the differing bytes was not traced.
- `runs/signoff.csv` keeps T16's top figures; T16e's are within its 2%
  (record passed). The integration notes' port-slack, flat-timing and
  clock tables are T16's, read on release 1.0's top; T16e's flat figures
  are in `runs/release_101.rst`, section 7.
- `scripts/top_ir.tcl` reads the platform's SRAM view for the window table
  (5 mW plus the view's 0.129 mW of leakage).
- `.ci/run` passed on a clean clone of `d2bb4dd` with an empty home (6
  passed, 0 failed) in 38 min 52 s, run beside three layout and sign-off
  runs; alone, release 1.0.1's took 20 min 36 s. Its aim is 20 minutes.

The planned size is that of the trial synthesis (42,647 cells a lane, 37,903
for the spine), which the requirements make the estimate of record, and no
area reduction is planned before release.

## Targets and results

The table below compares the specification's targets with the latest
measured figure; each figure names the run that produced it and the commit of
the flow that built it (records and the table of runs in `runs/README.rst`).
Rows that name L9, T16 or T16e describe release 1.0.1, whose RTL lacked the
repairs at the ports; the layouts of the repaired RTL (L11, T17) are not
signed off yet. Lane figures are from L9, which the release run of 1.0.1 repeated exactly.
Sign-off, flat-timing and IR figures of the top are from T16e, the top of
that run (`runs/release_101.rst`, section 7; flow of commit `962fa5f`, on
the lane of L9); rows that name T16 were read on release 1.0's top, whose
floorplan, pins and cell counts T16e shares. Figures that rest on the SRAMs' typical-only
views or on the lane abstract are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | 1.188 GHz (841.7 ps), slack >= 0 | lane +23.7 ps; top +9.2 ps; flat +8.9 ps | L9 and T16e sign-off, flat timing of L9 and T16e |
| Hold (10 ps uncertainty), SS, TT and FF | slack >= 0 | lane +2.3 ps (FF) in func and shift; top +2.4 ps (FF) in func and shift; flat +2.3 ps at FF, +7.9 ps at TT | L9 and T16e sign-off, flat timing of L9 and T16e |
| AXI4-Lite clock `axi_clk` | 594 MHz, core clock / 2 | generated clock at the AXI clock gate, own branch of the top tree | T16e sign-off |
| Sustained throughput (bench, `pix_valid` high) | >= 4.75 Gsample/s | 4.7527 Gsample/s (repaired RTL; 4.7523 at release 1.0.1) | bench run test=workload |
| Window search latency | <= 256 cycles | 222 cycles in every window of the slowest search (`SCALE_MAX` evaluated, then five steps), at NUM_EVALUATORS 2 | bench run test=search, `FIGURE search_latency_cycles`; sign-off goal `bench_search_latency_cycles` passes (`signoff run --only lock,design,bench,goals`) |
| Rice parameter update | one-cycle loop | one-cycle loop (RTL) | `lane_rice_estimator`, `lane_rice_coder` |
| Lane utilization | 56% | 56.05% (window 55.5% to 56.5%; L7 read 55.13%, L6 57.82%) | runs L8 and L9, `scripts/check_floorplan.tcl` |
| Lane outline | at most 28,000 um2 | 152.118 x 181.710 um, 27,641 um2 | runs L8 and L9 |
| Lane aspect, pin side | 1.2, spine-facing edge | 181.710 / 152.118 um = 1.195, every signal pin on the west edge | runs L8 and L9 |
| Channel between partitions | <= 8 um | 2.226 um between lanes, 0.204 um to the die edge | runs T16 and T16e, `scripts/check_top.tcl` |
| Sensor input north, output and AXI south | edges within the spine | met; the north lanes' scan bits 0 to 7 are on the north edge, the other scan pins south | runs T16 and T16e, `scripts/check_top.tcl` |
| Routing layers | lane M1-M6, top to M7, M8/M9 power | lane on M2-M6, top on M2-M7; routing, DRC and LVS pass at both levels | L9 and T16e sign-off |
| SLVT share | <= 32% of cells | lane 23.3% (L9), spine 15.7%, die 21.9% (T16 and T16e) | runs L9, T16e, `scripts/check_top.tcl` |
| Skew, insertion delay across the hierarchy | 100 ps; 595 ps (714 ps `axi_clk`) | skew 71.0 ps at SS, 55.7 at TT, 50.9 at FF; insertion up to 498.7 ps (`core_clk`) and 452.1 ps (`axi_clk`) at SS | flat clock tree of L9 and T16e, `scripts/clock_tree.tcl` |
| Static IR drop, SRAMs at 2.5, 4 and 5 mW | 3% per rail (top 2.2%, lane 0.8%) | lane 0.43% (VDD) and 0.37% (VSS); top 1.50% (VDD, `u_lane2`) and 1.38% (VSS, `u_lane3`) as sign-off draws the lanes' power; `scripts/top_ir.tcl` 0.33% and 0.60% at the lanes, 0.76% and 0.69% in the spine, at most 0.97% with the lane's own drop; before the SRAM correction the top read 2.58% and 2.37% (T16) | L9 and T16e sign-off and `scripts/top_ir.tcl` in the release run on `f05bf94` (`runs/release_101.rst`, section 7) |
| Modes | `func`, `shift`; full scan, clock gating | every flop but the four reset synchronizer flops on 20 chains; scan flush passes through the lane's 4 chains (L9) and the top's 20 chains with the four lanes (T16e, 2,541 cycles, 43,504 elements) | `scripts/scan_flush.sh` |
| Size | about 114,000 cells, 37 macros as placed; planned size is the trial synthesis | lane 46,998 standard cells (L9; limit 43,000 counts synthesis: 42,647), top 41,459 (T16 and T16e), 229,451 standard cells in all, 37 macros | runs L9, T16e |
| Bench, coverage | passes; 90% lines and branches | 15 of 15 items pass on the repaired RTL (12 runs, one of them the strided reset sweep); coverage passes the bar | `signoff run --only bench,coverage` in `.ci/run` on `d2bb4dd` |
| Resets in every cycle of the register transfers | each clause tested | every clause has its run (`tb/README.rst`); the every-cycle sweep runs in `scripts/reset_sweep.sh` | `make reset-sweep` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 in control logic | `signoff run --only mutants` in `.ci/run` on `d2bb4dd` |
| Sign-off | SIGNOFF PASS at both levels | lane L9 PASS with the release bars (28 checks); top T16e PASS with the release bars (29 checks); flat timing and the other eight checks pass; from an empty `build/` in one invocation, 272 minutes | `SIGNOFF_RELEASE=1 make signoff` on `f05bf94`, `runs/release_101.rst`, section 7 |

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
