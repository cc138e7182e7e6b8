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

![Placed lane partition](runs/brc_lane_place.png)

**Status: not signed off.** The RTL, the reference model and the testbench
are complete and the bench passes; both levels are synthesized and placed
with timing met at the slow corner before the clock tree. Scan insertion,
clock trees, routing, GDS, flat timing and the full sign-off run are the next
work, and no figure after placement exists yet. Each open item of the checks
that have run is listed in `signoff/pending`. The placed size is about 1.8
times the planned 114,000 cells (the DCT, the register file and the search
are each about twice their plan); `NUM_EVALUATORS` is at its lowest accepted
value, 2, and a smaller design needs a reviewed architecture change.

## Targets and results

The table below compares the specification's targets with the latest
measured figure; each figure names the run that produced it (records and
the table of runs in `runs/README.rst`). Figures that rest on the SRAMs'
typical-only views or on the lane abstract are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | 1.188 GHz (841.7 ps), slack >= 0 | lane +38.1 ps, top +16.5 ps after placement with repair, ideal clocks | runs L5, T4 |
| Hold (10 ps uncertainty), SS and FF | slack >= 0 | SS ideal-clock only: lane +4.2 ps, top +3.7 ps; FF not run | runs L5, T4 |
| AXI4-Lite clock `axi_clk` | 594 MHz, core clock / 2 | constrained as a generated clock at the AXI clock gate; timed in T4 with ideal clocks | run T4 |
| Sustained throughput (bench, `pix_valid` high) | >= 4.75 Gsample/s | 4.7523 Gsample/s | bench run test=workload |
| Window search latency | <= 256 cycles | 222 cycles worst case (218 in `spine_search` at NUM_EVALUATORS 2, plus 4 register stages) | unit bench of `spine_search` |
| Rice parameter update | one-cycle loop | one-cycle loop (RTL) | `lane_rice_estimator`, `lane_rice_coder` |
| Lane utilization | 56% | 56.5% (standard cells and macros over core) | run L5, `scripts/check_floorplan.tcl` |
| Lane aspect, pin side | 1.2, spine-facing edge | 173.1 / 144.9 um = 1.19, every signal pin on the west edge | run L5 |
| Channel between partitions | <= 8 um | 2.2 um | run T4, `scripts/check_top.tcl` |
| Sensor input north, output and AXI south | edges within the spine | met | run T4 |
| Routing layers | lane M1-M6, top to M7, M8/M9 power | set in the flow; nothing routed yet | |
| SLVT share | <= 32% of cells | 25.1% (lane 26.1%, top 20.4%) | runs L5, T4 |
| Skew, insertion delay | 100 ps; 595 ps (714 ps `axi_clk`) | not measured: no clock tree yet | |
| Static IR drop | 3% per rail (top 2.2%, lane 0.8%) | not measured | |
| Modes | `func`, `shift`; full scan, clock gating | SDC for both modes; clock gates mapped to the kit ICG; scan not inserted yet | |
| Size | about 114,000 cells, 37 macros as placed | 204,757 cells (4 x 42,003 + 36,745), 37 macros | runs L5, T4 |
| Bench, coverage | passes; 90% lines and branches | 12 of 12 runs pass; coverage passes the bar | `signoff run --only bench,coverage` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 over all modules, 17 of 20 in control logic; five survivors listed in `runs/README.rst` | `signoff run --only mutants` |
| Sign-off | SIGNOFF PASS at both levels | not run in full | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and reset synchronizers behind `brc_sram_*`, `brc_clock_gate`, `brc_reset_sync` |
| `models/` | behavioral models of the three SRAM macros |
| `model/` | bit-exact Python reference model, decoder and case generator |
| `tests/cases/` | generated test cases (stimulus, register writes, expected output) |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `constraints/` | SDC by level, clock, interface and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the project's own Tcl stages per level |
| `scripts/` | the project's own checks (floorplan and scan targets, top geometry) |
| `signoff/` | sign-off configuration per level, locked limits, open items |
| `doc/` | specification, ports and registers, design review |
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
| `make test` | the CI checks: `signoff run --only lock,design,bench,mutants` on the top, the lane flow through placement with its guards, `signoff run --early` on the placed lane and the top's netlist, and the floorplan and scan target check; ends with `N passed, N failed` |
| `make place LEVEL=brc_lane` | lane synthesis, floorplan, grid, taps, placement and timing repair |
| `make views LEVEL=brc_lane` | lane abstract (LEF, Liberty per corner) |
| `make place LEVEL=brc_top` | top floorplan and placement against the lane abstract |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `python3 model/test_model.py` | the model's self-test |

`build/` holds every result and is rebuilt from committed files; a stage is
redone when the content of its inputs changes.
