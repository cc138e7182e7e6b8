.. ============================================================================
.. release_101.rst       Release 1.0.1: SRAM power as specified, both levels judged again
.. ============================================================================

=========================================================================
Release 1.0.1: SRAM power as specified, both levels judged again
=========================================================================

1. What changed
===============

The specification fixes each SRAM's power for the analysis: 2.5 mW for each
``fakeram_256x64``, 4 mW for each ``fakeram7_64x256`` and 5 mW for the
``fakeram7_2048x39`` (*Ballast-BRC Specification*, section 8), and the
locked limits hold these figures in ``power.macro_mw``. Sign-off adds
``power.macro_mw`` to whatever power the macro's Liberty view states, and the
platform's views state a clock-pin energy of 1.345 pJ an edge and 0.129 mW
of leakage, which sign-off reads as 3.33 mW a macro at 1.188 GHz. Up to
release 1.0 every SRAM was therefore counted at its figure plus 3.33 mW,
about 2.2 times the specified SRAM power at both levels, and the top's IR
analysis drew each lane at 71.70 mW.

- ``scripts/sram_view.py`` writes each SRAM's sign-off view into
  ``build/sram_views/`` from the platform's view with its ``internal_power``,
  ``leakage_power`` and ``power_lut_template`` groups and its
  ``cell_leakage_power`` removed, timing unchanged; both sign-off
  configurations name these views, and every sign-off target of the
  Makefile writes them first (``make sram-views``). The views are not
  committed. The layouts, the flow and its timing views do not change.
- The generator stops with an error, and writes nothing, when the view it
  reads has no power to remove or when a timing group would change.
  ``make check-sram-views`` (part of ``make test``) feeds it the two
  deliberate bad inputs of ``tests/sram_view/`` and expects each refusal:

  ::

     tests/sram_view/no_power.lib: refused: sram_view.py: tests/sram_view/no_power.lib: no power group or attribute to remove; nothing written
     tests/sram_view/power_in_timing.lib: refused: sram_view.py: tests/sram_view/power_in_timing.lib: a timing group would change; nothing written

- The bench's ``regs`` run now checks the OKAY response to its writes to
  ``FRAME_COUNT`` and ``LAST_FRAME_BITS`` (*Ballast-BRC Ports and
  Registers*, section 7, type RO), which it sent unchecked before. On the
  RTL, ``signoff run --only bench`` passed 15 of 15 items. On a copy whose
  register file answers these writes with SLVERR (``write_read_only`` tied
  to 0 in ``spine_regs``, not committed), ``regs`` failed:

  ::

     FAIL  bench        14 of 15 items passed, 96 s
             fail run/test=regs: BENCH FAIL t=2625.262ns cycle=3118: write ffffffff to 030 (strobe 1111): response 10, expected 00, ...

- The pending IR row (reason starting ``tool:``) was removed before the
  run, on the expectation of the plan's power-grid section (the top's drop
  at about 1.5% and 1.4%, within its 2.2%) and the check of section 2.

2. Checks before the run
========================

On the build of release 1.0 (L9 and T16), with the new views:

- ``signoff run --only macros`` on L9 passed 11 of 11 items with the new
  views.
- ``signoff run --only power --record`` on L9 read 41.763 mW (SRAMs
  24.009 mW, leakage 0.157 mW against 1.317 mW before). On the top, sign-off
  counts each lane at its own run's power only after a whole lane run, so
  the top's row was written by ``signoff run --only power --record`` on T16
  with ``macro_mw.brc_lane = 41.763`` added to an uncommitted copy of its
  configuration: 181.50 mW, of which the spine 14.45 mW with the window
  table at 5.0 mW. These two rows replaced 71.6965 and 304.561 in
  ``signoff.csv`` before the run.
- ``signoff run --only ir`` on T16 with the same copy (own ``--out``)
  passed: 1.503% (10.5 mV, VDD, at ``u_lane2``) and 1.379% (9.65 mV, VSS,
  at ``u_lane3``) against 2.2%, where T16 read 2.58% and 2.37% with each
  lane at 71.70 mW.
- ``.ci/run`` on a clean clone of the first commit of this change, with an
  empty home, passed 6 of 6 checks (``check-sram-views`` among them) in
  30 minutes, beside these runs.

3. The run from an empty build/, stopped
========================================

``SIGNOFF_RELEASE=1 make signoff`` started at 10:58 on a fresh clone of
commit e99427f with an empty ``build/``; the ``.ci/run`` and the IR check of
section 2 ran beside its first 10 minutes, and nothing else after them. It was stopped at
13:45, after 167 minutes, while the lane's detailed routing was in its eighth
pass. By then the four-state check (75 s) and the reset sweep (157 s) had
passed, and the lane's routing had repeated L9's first seven passes
violation for violation (13,996, 1,987, 1,792, 125, 27, 24, 24); the
detailed routing had taken 139 minutes so far, against 127 minutes for all
of L9's.

It was stopped because it could not end within the working session; the
release run of section 7 later ran the same command to its end. On
this machine the invocation's critical path is the lane to its views (158
minutes in the first invocation of the clean build of release 1.0, and
longer here), the top's flow after them (28 minutes to global route, about
97 for detailed routing, the routed ECO and the finish stages, as T16r took),
then the top's sign-off (45 minutes) and flat timing (9 minutes): about 5.6
to 6.2 hours. So one invocation from an empty ``build/`` has still not been
run to its end on this machine, and its verdict is not recorded here.

4. Both levels judged again on the build of release 1.0
=======================================================

In its place, ``SIGNOFF_RELEASE=1 make signoff`` ran on commit e99427f in
the clean build of release 1.0 (``release_run.rst``, section 8), from 13:45,
with every stage up to date (lane, its views, the top's synthesis and the
top: 0 to 4 s each), so its layouts are L9 and T16. Both levels were judged
in full with the release bars, the lane first and the top on the lane's run.

It ended after 94 minutes with 10 passed and 0 failed:

::

   PASS signoff-lane (3110 s)
   PASS signoff-top (2122 s)
   PASS flat-timing (410 s)
   PASS scan-flush-lane (222 s)
   PASS scan-flush-top (1208 s)
   PASS layout-lane (33 s)
   PASS layout-top (10 s)
   PASS top-ir (138 s)
   PASS xcheck (54 s)
   PASS reset-sweep (141 s)
   brc_lane: SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   brc_top: SIGNOFF PASS brc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   10 passed, 0 failed, wall time 94 min

- L9: SIGNOFF PASS with the release bars, 28 checks, record among them
  (16 figures within 2% of ``signoff.csv``). Power 41.763 mW on the
  workload (SRAMs 24.009 mW, internal 11.971 mW, leakage 0.157 mW). IR
  0.434% (3.04 mV, VDD, at ``clkbuf_5_8_0_clk_regs``) and 0.373% (2.61 mV,
  VSS, at ``clkbuf_0_clk``) against 0.8%. Every other figure as in release
  1.0's run: setup +23.737 ps at SS, hold +2.254 ps at FF, clock-pin slew
  40.7 ps at TT.
- T16: SIGNOFF PASS with the release bars, 29 checks, ir and record among
  them. Power 181.50 mW, with each lane at its run's 41.76 mW and the window
  table at 5.0 mW (the spine's cells 9.45 mW). IR, as sign-off draws each
  lane's power at the centres of its pins:

  ::

     pass drop/VDD: 1.5031 % (at most 2.2), 10.5 mV at u_lane2 (76.059, 89.457)
     pass drop/VSS: 1.3786 % (at most 2.2), 9.65 mV at u_lane3 (284.283, 89.073)

  Every other figure as in release 1.0's run: setup +13.467 ps at SS, hold
  +2.979 ps at FF and +12.424 ps at TT, clock-pin slew 42.8 ps at TT, port
  skew 29.4 ps (``core_clk`` in ``shift`` at SS).
- Flat timing with L9 and T16: the same tables as release 1.0's run, figure
  for figure (setup +13.2 ps at SS, hold +2.1 ps at FF; ``core_clk`` skew
  71.7, 56.4 and 51.8 ps at SS, TT and FF; insertion up to 499.5 ps).
- ``scripts/top_ir.tcl``: lanes at 41.76 mW each, spread over their pin
  crossings, up to 0.327% (VDD, ``u_lane2``) and 0.601% (VSS, ``u_lane2``),
  0.974% at worst with the lane's own drop added, against 2.2% and 3%;
  spine 0.758% (VDD) and 0.695% (VSS) with its cells at 9.45 mW.
- Both scan flushes, both layout checks, the four-state check and the reset
  sweep passed.

5. Figures before and after
===========================

==============================  ====================  =============
Figure                          Release 1.0           Release 1.0.1
==============================  ====================  =============
lane power                      71.70 mW              41.76 mW
lane SRAM power                 53.94 mW              24.01 mW
lane IR, VDD / VSS              0.44% / 0.37%         0.43% / 0.37%
top power                       304.56 mW             181.50 mW
window table power              8.32 mW               5.0 mW
top IR (sign-off), VDD / VSS    2.58% / 2.37%         1.50% / 1.38%
top IR (``top_ir.tcl``), lanes  0.56% / 1.03%         0.33% / 0.60%
top IR (``top_ir.tcl``), spine  0.79% / 0.73%         0.76% / 0.70%
lane verdict (release bars)     PASS                  PASS
top verdict (release bars)      FAIL (IR, ``tool:``)  PASS
==============================  ====================  =============

The plan's power-grid section had expected the top's drop at about 1.5% and
1.4% and ``scripts/top_ir.tcl``'s at about 0.33% and 0.60%, which the run
read; it had also expected the lane's own drop to fall to about 0.3%, which
it did not, because the lane's worst points are clock buffers whose current
the correction does not touch.

6. What stays open
==================

- ``signoff.csv``'s rows are L9's and T16's (section 2); the release run of
  section 7 read L9's figures again and T16e's within 2% of T16's (record
  passed at both levels), and the rows were not rewritten.
- ``scripts/top_ir.tcl`` reads the platform's SRAM views, so it draws the
  window table at its 5 mW plus the view's 0.129 mW of leakage; the lanes'
  SRAMs reach it through the lane's sign-off power and are drawn as
  specified.
- The top does not repeat from one build to the next (section 7); the
  integration notes' port-slack, flat-timing and clock tables are T16's.

7. The release run: one invocation from an empty build/
=======================================================

``SIGNOFF_RELEASE=1 make signoff`` ran on a fresh clone of commit f05bf94
(``sram_view.py``'s header comment changed after e99427f, nothing else)
with an empty ``build/`` and an unmodified checkout, from 15:43:38 to
20:15:58 on the same machine, with nothing else run beside it but short
reads of its logs and the layout pictures of its top. It built both levels from the RTL and judged them in
order, and ended with 10 passed and 0 failed after 272 minutes, exit
status 0:

::

   15:43:38 build lane
   15:44:54 built top_synth (76 s)
   17:52:41 built lane (7743 s)
   17:54:53 built lane_views (132 s)
   18:27:56 PASS signoff-lane (1983 s)
   19:34:12 built top (5959 s)
   20:08:42 PASS signoff-top (2070 s)
   20:15:58 PASS flat-timing (436 s)

   PASS signoff-lane (1983 s)
   PASS signoff-top (2070 s)
   PASS flat-timing (436 s)
   PASS scan-flush-lane (110 s)
   PASS scan-flush-top (910 s)
   PASS layout-lane (20 s)
   PASS layout-top (6 s)
   PASS top-ir (139 s)
   PASS xcheck (45 s)
   PASS reset-sweep (100 s)
   brc_lane: SIGNOFF PASS brc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   brc_top: SIGNOFF PASS brc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   10 passed, 0 failed, wall time 272 min

- The lane repeated L9 exactly: detailed routing 13,996, 1,987, 1,792, 125,
  27, 24, 24 and 0 violations; its three timing views and its abstract equal
  byte for byte those in T16r's build, and its sign-off summary figures
  equal L9's. SIGNOFF PASS with the release bars,
  28 checks, record 16 of 16: power 41.763 mW (SRAMs 24.009 mW), IR
  0.43357% (VDD, ``clkbuf_5_8_0_clk_regs``) and 0.37314% (VSS,
  ``clkbuf_0_clk``) against 0.8%, setup +23.737 ps at SS, hold +2.254 ps at
  FF, clock-pin slew 40.7 ps at TT, utilization 56.05%.
- The top is run T16e, T16's flow on the same inputs. Its logs equal
  T16r's line for line up to global route, but its databases differ in
  bytes from the scan swap on, and detailed routing took another course
  from track assignment on (24,718 vertical wires against T16r's 24,645;
  11,781, 1,428, 761, 15, 3, 3 and 0 violations, where T16r had 11,808 in
  the first pass and was clean in the fifth). The routed ECO made 177 and 2
  threshold swaps for hold and left no endpoint under zero. SIGNOFF PASS
  with the release bars, 29 checks, DRC, LVS, routing, equivalence, rtl,
  gatesim, mutants, levels and record (17 of 17) among them:

  ::

     setup +9.152 ps (func, SS)        hold +2.407 ps (func, FF), +13.711 ps (TT), +16.869 ps (SS)
     power 181.50 mW                   macros 172.05 mW (the four lanes and the window table)
     pass drop/VDD: 1.5031 % (at most 2.2), 10.5 mV at u_lane2 (76.059, 89.457)
     pass drop/VSS: 1.3786 % (at most 2.2), 9.65 mV at u_lane3 (284.283, 89.073)
     slew/func/TT: 42.792 ps (at most 60)
     port_skew/shift/SS/core_clk: 0.029564 ns (at most 0.5)
     port_skew/func/SS/core_clk: 0.021148 ns (at most 0.042085)

  Its placed cells (41,459), cell area (6,489 um2) and SLVT share (15.7%)
  equal T16's.
- Flat timing of L9 and T16e (``flat_T16e.txt``) passed in both modes at
  every corner: setup +8.9 ps at SS, hold +2.3 ps at FF and +7.9 ps at TT;
  ``core_clk`` skew 71.0 ps at SS, 55.7 at TT and 50.9 at FF against
  100 ps, insertion up to 498.7 ps (``core_clk``) and 452.1 ps
  (``axi_clk``) at SS.
- ``scripts/top_ir.tcl``: lanes up to 0.327% (VDD, ``u_lane2``) and 0.601%
  (VSS, ``u_lane2``), 0.974% at worst with the lane's own drop, against
  2.2% and 3%; spine 0.757% (VDD) and 0.694% (VSS).
- The top's scan flush shifted 2,541 cycles through its 20 chains with the
  four lanes (43,504 elements, 0 chains failed); ``check_top`` met its 11
  targets (utilization 91.46%); the lane's scan flush and layout targets,
  the four-state check and the reset sweep passed.

The layout pictures ``brc_top_layout.png`` and ``brc_top_small.png`` are
T16e's, written by ``scripts/layout_picture.py`` from this run's GDS.
