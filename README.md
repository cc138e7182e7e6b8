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

![Routed top with its four lanes, run T8](runs/brc_top_small.png)

**Status: not signed off.** The RTL is frozen (commit `d421d82`), and the
bench, coverage, mutants and the four-state check pass on it. Both levels
have full scan, and the scan flush passes through all 20 chains of the final
netlists. Both levels have been taken to GDS and judged by a full
`signoff run`.

- The lane (run L6) is OPEN: 25 checks pass, including routing, DRC, LVS,
  equivalence, the register comparison with the RTL, gate-level simulation,
  power and func timing at SS, TT and FF. Open are 1.5 ps of shift-mode hold on
  `scan_en` and 2.6% of VSS drop against the lane's 0.8% share, whose cause is
  found (supply vias missing at a macro halo's edge). The lane also misses its
  56% utilization at 57.8%.
- The top (run T8) fails: 63 routing violations at the east lanes' pin edge,
  with one VSS short, 266 to 275 slew violations in the search unit, setup
  -32.5 ps at SS on one register path, hold misses of up to -106 ps (scan
  inputs and core-to-AXI copies into `axi_clk` flops, which the flow left
  unrepaired), and 4.5% of static drop against its 2.2% share.
- Flat timing across both levels (`scripts/flat_timing.sh`) fails in every
  mode and corner: the top's setup and hold misses above, and a clock skew of
  105.5 to 163.8 ps over all `core_clk` registers against 100 ps. Insertion
  delay is within its limits (512.7 ps at SS). The lane's port rebudget that
  follows from it is in `doc/integration.rst` and applies from the lane's next
  run.

Each miss stands in `signoff/pending` with its figure and cause, and a trial
of the lane's next outline and grid is recorded in `runs/lane_backend.rst`.
The placed size is 238,548 standard cells, about 2.1 times the planned
114,000 (the DCT, the register file and the search are each about twice their
plan), and a smaller design needs a reviewed architecture change.

## Targets and results

The table below compares the specification's targets with the latest
measured figure; each figure names the run that produced it (records and
the table of runs in `runs/README.rst`). Figures that rest on the SRAMs'
typical-only views or on the lane abstract are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | 1.188 GHz (841.7 ps), slack >= 0 | lane +10.1 ps; top -32.5 ps on 4 endpoints (missed; no setup repair after the tree) | L6 and T8 sign-off |
| Hold (10 ps uncertainty), SS, TT and FF | slack >= 0 | lane func +4.5 ps (SS), +5.5 ps (FF), shift -1.5 ps (FF, missed); top -105.7 ps (SS), -69.9 ps (FF) into `axi_clk` flops (missed) | L6 and T8 sign-off |
| AXI4-Lite clock `axi_clk` | 594 MHz, core clock / 2 | generated clock at the AXI clock gate, own branch of the top tree; setup in `axi_clk` passes at sign-off | T8 sign-off |
| Sustained throughput (bench, `pix_valid` high) | >= 4.75 Gsample/s | 4.7523 Gsample/s | bench run test=workload |
| Window search latency | <= 256 cycles | 222 cycles worst case (218 in `spine_search` at NUM_EVALUATORS 2, plus 4 register stages) | unit bench of `spine_search` |
| Rice parameter update | one-cycle loop | one-cycle loop (RTL) | `lane_rice_estimator`, `lane_rice_coder` |
| Lane utilization | 56% | 57.82% (missed; hold repair outgrew the outline's allowance); 56.39% at global route in a trial of the next outline | run L6, `scripts/check_floorplan.tcl` |
| Lane aspect, pin side | 1.2, spine-facing edge | 179.8 / 150.6 um = 1.194, every signal pin on the west edge | run L6 |
| Channel between partitions | <= 8 um | 2.2 um (lanes 2.196 um apart) | run T8, `scripts/check_top.tcl` |
| Sensor input north, output and AXI south | edges within the spine | met | run T8, `scripts/check_top.tcl` |
| Routing layers | lane M1-M6, top to M7, M8/M9 power | lane on M2-M6 (clean); top on M2-M7 with 63 router violations left at the east lanes' pin edge (missed) | L6 and T8 sign-off |
| SLVT share | <= 32% of cells | lane 22.6%, top 13.9%, 21.0% over both levels | runs L6, T8, `scripts/check_top.tcl` |
| Skew, insertion delay across the hierarchy | 100 ps; 595 ps (714 ps `axi_clk`) | insertion met: `core_clk` 512.7 ps, `axi_clk` 456.5 ps at SS; skew missed: 163.8 ps (SS), 123.1 ps (TT), 105.5 ps (FF) over the 41,283 `core_clk` registers, 135.3 ps inside each lane | flat timing of L6 and T8, `scripts/flat_timing.sh` |
| Static IR drop | 3% per rail (top 2.2%, lane 0.8%) | lane VDD passes, VSS 2.61% (missed, cause found); top 4.50% VSS, 4.56% VDD (missed) | L6 and T8 sign-off |
| Modes | `func`, `shift`; full scan, clock gating | every flop but the four reset synchronizer flops on 20 chains (lane 4 x 2,236 to 2,237, spine 4 x 1,930 with a lockup latch each); scan flush passes through all 20 chains of the final netlists | runs L6, T8, `scripts/scan_flush.sh` |
| Size | about 114,000 cells, 37 macros as placed | 238,548 standard cells (lane 48,501 x 4, top 44,544), 37 macros | runs L6, T8 |
| Bench, coverage | passes; 90% lines and branches | 15 of 15 items pass; coverage passes the bar | `signoff run --only bench,coverage` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 over all modules, 19 of 20 in control logic; three survivors unreachable, listed in `runs/README.rst` | `signoff run --only mutants` |
| Sign-off | SIGNOFF PASS at both levels | lane OPEN (25 checks pass; shift hold and VSS drop open); top FAIL (20 checks pass; routing, DRC, LVS, slew, setup, hold and drop missed) | L6 and T8 sign-off runs, `runs/README.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and reset synchronizers behind `brc_sram_*`, `brc_clock_gate`, `brc_reset_sync` |
| `models/` | behavioral models of the three SRAM macros |
| `model/` | bit-exact Python reference model, decoder and case generator |
| `tests/cases/` | generated test cases (stimulus, register writes, expected output) |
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
| `make test` | the CI checks: `signoff run --only lock,design,bench,mutants,coverage` on the top, the lane flow through placement with its guards, `signoff run --early` on the placed lane and the top's netlist, and the floorplan and scan target check; ends with `N passed, N failed` |
| `make final LEVEL=brc_lane` | lane synthesis, floorplan, scan swap, grid, placement, scan stitch, repair, clock tree, routing, ECO, fill and GDS |
| `make views LEVEL=brc_lane` | lane abstract (LEF, Liberty per corner) from the routed lane |
| `make final LEVEL=brc_top` | the same for the top, against the lane's views, with the lane's GDS merged |
| `make signoff` | both levels to GDS, `signoff run` on each, flat timing and clock tree across the hierarchy, scan flush at both levels, layout targets and the four-state check; ends with `N passed, N failed` |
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
pin side, channels, SLVT). Each was seen to fail once on a bad input
(`runs/check_layout.rst`, `tb/README.rst`).
