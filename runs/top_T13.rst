.. ============================================================================
.. top_T13.rst           Run T13, top on the lane of L8 with no wire over
..                       100 um after global route's repair
.. ============================================================================

==============================================
Run T13: top on L8, repeater wires bounded
==============================================

1. Changes from T12
===================

T13 is T12 from global route on, at 12 threads (``make final
LEVEL=brc_top``, flow of d982ec5), on the lane of L8. Synthesis, placement
and the clock tree are T12's (``top_T12.rst``).

=======================================  ==============================================  ==============================================
T12 miss                                 Cause                                           T13 change
=======================================  ==============================================  ==============================================
slew 376.4 ps at SS against 320 ps on    the placement's repair hung ``BUFx3``           global route's repair takes
``place4163/A``                          repeaters 160 um apart; routed, the wire read   ``-max_wire_length 100``
                                         5.2 kohm and 30.1 fF, where global route's
                                         estimate had it under the repair's 40% margin;
                                         other repeater nets of 130 to 160 um read up
                                         to 317 ps
=======================================  ==============================================  ==============================================

2. Routing
==========

Global route's repair inserted 673 buffers in 497 nets (T12: 412 in 257) with
no overflow (20.9% of the resources); setup read +5.9 ps in the SS session,
and the FF session repaired hold to +9.6 ps with 565 buffers. Detailed
routing took 65 minutes at 12 threads and ended with no violation after five
passes (11,512, 1,427, 760, 15, 0). The routed ECO swapped 28 cells to faster
flavours for setup and 134 to slower ones for hold (FF from -1.1 ps to
+6.6 ps); the SS session read setup +1.8 ps, and the stage's electrical
report had no slew or capacitance miss (T12: one).

3. Sign-off
===========

``signoff run --record signoff/brc_top.toml`` on T13, with the lane of L8,
ran every check: 27 pass, among them DRC (no marker outside the stock
blocks' rules in 274 windows), LVS, routing, equivalence, the register
comparison, gate-level simulation, mutants, levels, timing, clocks and
electrical; ``record`` wrote T13's figures to ``signoff.csv``.

::

   pass setup/func/SS: 0.001764 ns (at least 0), u_target/budget[0]$_SDFF_PP0_/QN to u_target/budget_left[24]$_SDFF_PP0_/D
   pass hold/func/FF: 0.006594 ns (at least 0), u_regs/setting_frame_gap[0]$_SDFFE_PN0P_/QN to u_regs/u_loader/pending_frame_gap[0]$_SDFF_PN0_/D
   pass slew/func/TT: 46.455 ps (at most 60), scan_lockup_2/CLK; 0 of 7728 pins over
   pass port_skew/func/SS/core_clk: 0.023778 ns (at most 0.042085), u_merger/out_data[4]$_SDFF_PN0_/CLK at 0.4366, mean 0.4604; 0 of 191 port registers over
   pass slew/func/SS: 0 pins over; worst u_lane3/smp_data[11] 0.0979 ns (at most 0.1)
   fail pending/slew/*: nothing fails under the pending row brc_top:electrical:slew/*: remove the row
   fail drop/VDD: 2.5799 % (at most 2.2), 18.1 mV at u_lane2 (76.059, 89.457)   [open: tool:]
   SIGNOFF FAIL brc_top (not signed off): 27 passed; failed: electrical; open: ir

``electrical`` failed only on T12's pending row, under which nothing fails
any more; the row was removed, and ``signoff run --only electrical`` then
passed. ``signoff/pending`` holds only the IR row, a ``tool:`` row: sign-off
reads 2.58% and 2.37% at the lanes, as in T11 and T12. With that row open,
the top's verdict is SIGNOFF OPEN at best, never PASS.

Setup is met by 1.8 ps at SS (T12: 5.2 ps); the repeaters and the higher
hold target took the rest of T11's 11.7 ps.

4. Own checks
=============

- Flat timing of L8 and T13 (``scripts/flat_timing.sh``, top netlist and
  SPEF from the flow, lane's from its sign-off run, ``build/sta/flat_T13``)
  passes in func and shift at SS, TT and FF: worst setup +1.5 ps (spine,
  func SS), worst hold +4.7 ps (lanes, FF), scan inputs into the lanes
  +55.5 ps. The flat clock tree passes at every corner: core_clk skew
  64.9 ps at SS, 52.4 ps at TT and 44.4 ps at FF (T11: 77.9, 63.6, 54.5),
  insertion up to 500.7 ps (core_clk) and 462.6 ps (axi_clk) at SS.
  ``flat_T13.txt`` holds the summary.
- ``scripts/top_ir.tcl``: PASS. Lanes 0.400% to 0.562% (VDD) and 0.332% to
  1.032% (VSS), up to 1.405% with the lane's own; spine 0.804% and 0.583%.
- ``scripts/check_top.tcl``: PASS, 11 targets.
- ``scripts/scan_flush.sh brc_top``: PASS, 20 chains, 2,541 cycles, 43,504
  elements.

5. Figures
==========

==========================  ================  ================  ================
Figure                      T11               T12               T13
==========================  ================  ================  ================
setup, SS                   +11.7 ps          +5.2 ps           +1.8 ps
hold, FF                    -0.1 ps, 1 end    +6.4 ps           +6.6 ps
clock-pin slew, TT          74.1 ps, 20 pins  45.3 ps           46.5 ps
data slew over 320 ps (SS)  0                 1 pin, 376.4 ps   0
port skew, SS (core_clk)    31.0 ps           24.4 ps           23.8 ps
drop, sign-off (lanes)      2.58% / 2.37%     2.58% / 2.37%     2.58% / 2.37%
drop, ``top_ir.tcl``        fails (spine)     passes            passes
flat setup / hold           +11.4 / +0.1 ps   FF only           +1.5 / +4.7 ps
flat core_clk skew, SS      77.9 ps           --                64.9 ps
standard cells              40,843            41,312            41,587
==========================  ================  ================  ================

6. Next
=======

Every check of the top passes but sign-off's IR drop, which stays a
``tool:`` row. The next step is release 1.0: one ``make signoff`` from a
clean checkout (``scripts/signoff_all.sh``, with ``SIGNOFF_RELEASE=1``),
recorded in ``runs/``.
