.. ============================================================================
.. top_T12.rst           Run T12, top on the lane of L8 with far leaf drivers
..                       moved and a higher hold target at global route
.. ============================================================================

==================================================
Run T12: top on L8, leaf drivers and hold target
==================================================

1. Changes from T11
===================

T12 is T11 from the clock tree on, at 12 threads (``make final
LEVEL=brc_top``, flow of b7fb60f), on the lane of L8. Synthesis, floorplan
and placement are T11's.

=======================================  ==============================================  ==============================================
T11 miss                                 Cause                                           T12 change
=======================================  ==============================================  ==============================================
clock-pin slew 74.1 ps at TT on 20       the tree builder hung the 20 registers, all     after the tree, a leaf buffer whose loads are
registers of the loader's gate           within 7 x 6 um, on the buffer at the end of    all sinks, which stands over 12 um from their
``u_regs/u_loader/_2414_``               its branch, a ``BUFx12f`` 36.5 um away; the     box and whose sinks read over 45 ps, moves to
                                         tree stage's estimate already read 61.5 ps at   their centroid; its input net takes the wire
                                         TT (65.0 ps at SS)
hold -0.1 ps at FF, ``clear_mask[0]``    global route repaired hold to +5 ps, detailed   global route repairs hold to +10 ps
(``axi_clk``) to ``status_frame_error``  routing took more, and the routed ECO found no
                                         slower flavour of the path's cells
IR stand-in: spine VDD 2.209% against    ``scripts/top_ir.tcl`` took the spine at        the spine's cells draw the top sign-off's
2.2%                                     OpenSTA's default activity, 53.1 mW against     per-instance power on the workload (9.4 mW),
                                         the workload's 9.4 mW                           at zero Liberty activity
=======================================  ==============================================  ==============================================

The bound of 45 ps was read off T11's tree stage: the loader's 20 pins
read 65.0 ps at SS there, the next leaves 50.4 ps and less, and sign-off
passed those. Setting a spine cell's power alone changes nothing in PSM,
which draws the set power on top of the cell's Liberty power: on T11, with
every spine cell set to 0 W, the spine's VDD drop stayed at 2.209%. With no
switching activity in OpenSTA a cell's Liberty power is its leakage alone,
and the set power is then the workload's.

2. Tree and routing
===================

The tree stage moved four leaf buffers:

::

   Leaf driver clkbuf_4_4__f_axi_clk_regs: 7 sinks at up to 50.3 ps, 53.5 um from their box, moved to 160.65 2.41
   Leaf driver clkbuf_3_6_0_u_merger\/_1684_: 7 sinks at up to 45.2 ps, 51.4 um from their box, moved to 195.48 6.15
   Leaf driver clkbuf_3_2_0_u_regs\/u_loader\/_1284_: 14 sinks at up to 49.0 ps, 36.0 um from their box, moved to 190.64 96.22
   Leaf driver clkbuf_3_3_0_u_regs\/u_loader\/_1284_: 20 sinks at up to 65.6 ps, 36.9 um from their box, moved to 191.43 94.97

Balancing ended as in T11 (group means within 25.2 ps at SS and 19.8 ps at
FF); the stage's estimate then put the table's clock pin at 67.0 ps and
a lockup latch at 60.9 ps at SS, and every register's at 48.4 ps or less
(sign-off, at TT, read 45.3 ps at worst, on that latch). Hold repair after the tree inserted 284
buffers at SS and 362 at FF, as before.

Global routing had no overflow (20.9%); repair inserted 412 buffers in 257
nets for slew and capacitance, and setup read +6.9 ps in the SS session. The
FF session repaired hold to +9.8 ps with 542 buffers (T11, to +5 ps: 70).
Detailed routing took 83 minutes at 12 threads and ended with no violation
after seven passes (11,604, 1,362, 691, 11, 1, 1, 0). The routed ECO swapped
36 cells to faster flavours for setup and 141 to slower ones for hold, from
-1.5 ps to +1.1 ps at FF; the SS session read setup +5.2 ps.

3. Sign-off
===========

``signoff run --record signoff/brc_top.toml`` on T12, with the lane of L8,
ran every check: 25 pass, DRC among them (no marker outside the stock blocks'
rules), LVS, routing, equivalence, the register comparison, gate-level
simulation, mutants and levels; ``record`` wrote T12's figures to
``signoff.csv``.

::

   pass setup/func/SS: 0.005169 ns (at least 0), u_search/result_trial_a[9]$_DFF_P_/QN to u_target/next_total[29]$_SDFFE_PP0P_/D
   pass hold/func/FF: 0.00644 ns (at least 0), g_lane[2].stat_coded_bits_stage[14]$_DFF_P_/QN to g_lane[2].stat_coded_bits_spine[14]$_DFF_P_/D
   pass slew/func/TT: 45.328 ps (at most 60), scan_lockup_2/CLK; 0 of 7728 pins over
   pass port_skew/func/SS/core_clk: 0.024394 ns (at most 0.042085), u_clock_reset/axi_clock_enable$_DFF_P_/CLK at 0.4874, mean 0.463; 0 of 191 port registers over
   fail slew/func/SS: 1 pins over; worst place4163/A 0.3764 ns (at most 0.32)
   fail drop/VDD: 2.5799 % (at most 2.2), 18.1 mV at u_lane2 (76.059, 89.457)   [open: tool:]
   SIGNOFF FAIL brc_top (not signed off): 25 passed; failed: slack, clocks, electrical; open: ir

``slack`` and ``clocks`` fail only on their pending rows, under which nothing
fails any more (T11's hold and clock-pin slew); the rows are removed. Setup
fell from +11.7 to +5.2 ps, the cost of the higher hold target. A new miss:

- Slew 376.4 ps at SS (356.5 ps at TT) against 320 ps on ``place4163/A``.
  The placement's repair had hung two ``BUFx3`` repeaters 160 um apart on a
  net from the spine to the south lanes (``place4164`` to ``place4163``),
  and the routed wire reads 5.2 kohm and 30.1 fF in the flow's extraction
  (T11: 5.3 kohm and 20.0 fF, under the limit). Other repeater nets of 130
  to 160 um read up to 317 ps at SS after routing (``u_merger/place3608``,
  a ``BUFx2``, over 139 um), where global route's estimate had kept them
  under the repair's 40% margin. The routed ECO had already swapped
  ``place4164`` to SLVT.

The IR check reads as in T11 (2.58% and 2.37% at the lanes as sign-off draws
their power; ``tool:`` row). Run again on T11 with signoff 1.6d, it read the
same.

4. Own checks
=============

- ``scripts/top_ir.tcl`` (spine at the workload's power): PASS. Spine 0.807%
  (VDD) and 0.580% (VSS), sign-off's own spine figure; lanes 0.400% to
  0.562% (VDD) and 0.332% to 1.032% (VSS), with the lane's own up to 1.405%
  against 3%.
- ``scripts/check_top.tcl``: PASS, 11 targets (SLVT 16.0% in the spine, 22.0%
  over the die).
- ``scripts/scan_flush.sh brc_top``: PASS, 20 chains, 2,541 cycles, 43,504
  elements.
- Flat timing was run at FF in func only (``FLAT_JOBS=2``, the first run of
  the script's side-by-side mode): setup +245.5 ps, hold +4.7 ps (lanes) and
  +6.3 ps (spine); the clock tree at FF passes (core_clk skew 52.8 ps,
  insertion 274.8 to 327.6 ps; T11: 54.5 ps). The other corners and shift
  were not run on T12 (``flat_T12_FF.txt``).

5. Figures
==========

==========================  ================  ================
Figure                      T11               T12
==========================  ================  ================
setup, SS                   +11.7 ps          +5.2 ps
hold, FF                    -0.1 ps, 1 end    +6.4 ps
clock-pin slew, TT          74.1 ps, 20 pins  45.3 ps
data slew over 320 ps (SS)  0                 1 pin, 376.4 ps
port skew, SS (core_clk)    31.0 ps           24.4 ps
drop, sign-off (lanes)      2.58% / 2.37%     2.58% / 2.37%
drop, ``top_ir.tcl``        fails (spine)     passes
DRC (sign-off)              passes            passes
standard cells              40,843            41,312
==========================  ================  ================

6. Next
=======

Run T13 gives global route's repair ``-max_wire_length 100`` so that no
repeater wire is left as long as ``place4163``'s (flow of d982ec5), and
reroutes from global route.
