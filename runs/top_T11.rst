.. ============================================================================
.. top_T11.rst           Run T11, top on the lane of L8 with a tree balanced
..                       per clock gate
.. ============================================================================

=====================================================
Run T11: top on L8, tree balanced at SS and FF
=====================================================

1. Changes from T10
===================

T11 is built on the lane of run L8 (``lane_L8.rst``), whose views now carry
the registers' clock latency per corner as a comment at their head, at
12 threads (``make final LEVEL=brc_top``, flow of 362616a).

=======================================  ==============================================  ==============================================
T10 miss                                 Cause (from sign-off's and flat timing's        T11 change
                                         reports)
=======================================  ==============================================  ==============================================
setup -34.7 ps at SS and hold -3.4 ps    taps balanced at SS alone with pad chains,      each clock gate is a group of its own; pad
at FF in ``u_target``'s ``spent``        whose delay halves at FF, while wire-heavy      counts are chosen against SS and FF together,
                                         branches change little                          to targets taken once
flat core_clk skew 158.1 ps at SS        the lane pins were aimed at the midpoint of     the lane pins are aimed one register mean
                                         the view's tree arcs, whose shortest arc is an  (287.7 ps at SS, 172.4 ps at FF in L8) ahead
                                         SRAM clock (56 ps early for L8); the quadrant   of the spine's registers
                                         gated groups spread 66 to 92 ps
slew 528.8 ps on a tap's clone           the tree builder cloned a clock gate and its    lockup latches behind a core clock gate take
                                         tap for a lockup latch far from the gate's      the free core clock (the gates are open in
                                         other sinks                                     shift)
flat setup -41.2 ps from ``scan_in[1]``  the north lanes' scan ports stood on the south  scan bits 0 to 7 on the north edge, at the
into ``u_lane0``                         edge: 243 ps of buffers across the die; and     ends beside their lanes; the repair sessions
                                         the view reads the lane's capture clock late    time ``scan_in`` 30 ps tighter
                                         (no derate in its tree arcs)
flat hold -1.4 ps on ``u_lane1``'s       the view's clock-to-output carries the lane's   the repair sessions derate the lane arcs'
``coded_`` outputs at FF                 clock without the early derate                  early delays to 0.90
=======================================  ==============================================  ==============================================

2. Tree
=======

The lane views of L8 put the registers' late rising arrival from ``clk`` at
266.1 to 322.9 ps at SS (mean 287.7 ps) and 157.4 to 193.8 ps at FF (mean
172.4 ps); the views' own tree arcs span 155.6 to 307.5 ps at SS, from an
SRAM clock pin to the latest register without the derates.

The tree builder had cloned a clock gate, and the tap buffer ahead of it, for
a lockup latch standing beside the next domain's first flop: in T10 the
clone of the tap sat at the south edge with 529 ps of slew, and in T11's
first try the clone's clock input had no clock, which the stage's own
constraint check stopped on:

::

   Error: cts.tcl, 656 constraints/brc_top/func.sdc: check_setup is not clean: scan_lockup_3/CLK clone_1_u_search/_14440_/ENA scan_lockup_3/D ...

The chains shift with ``scan_en`` high, which opens every core clock gate, so
the two lockup latches behind a core clock gate now take the free core clock;
the two behind the AXI registers' gates keep theirs:

::

   Lockup latch scan_lockup_2 moved from the gated clock of u_merger/_3293_ to the free core clock
   Lockup latch scan_lockup_3 moved from the gated clock of u_merger/_3292_ to the free core clock

The second try hung the table's clock pin on a balancing pad in front of a
clock gate, which delayed that gate's registers by 80 ps (604.4 ps at SS
against a target of 510); pads are no candidates now. The third try, the
run recorded here, balanced 85 clock gates, the four free taps, the four lane
pins and the AXI tap in two rounds of 407 and 63 ``BUFx2`` pads:

::

   Round 1 south_east_free     SS   347.9 ps,  162.0 short  FF   233.0 ps,   95.9 short
   Round 1 spread of group means at SS: 177.5 ps
   Round 1: 407 BUFx2_ASAP7_75t_L pads, SS 16.3 FF 8.1 ps each
   Balanced spread of group means at SS: 25.2 ps
   Balanced spread of group means at FF: 19.8 ps

A pad's delay halves from SS to FF while the free taps' shortfall did not
(138 ps at SS, 82 ps at FF), so the free groups ended 12 to 18 ps late at SS
and within 5 ps at FF, the count with the least error over both corners. The
gate groups ended at 502.7 to 524.5 ps at SS and 321.0 to 337.0 ps at FF, the
lane pins within 3 ps of their targets. No clock net of the table lay in its
30 to 40 ps window, and the nearest trial, 44.1 ps ahead, was taken.

3. Global and detailed routing
==============================

After the tree, the sessions of one corner repaired hold to +5 ps (279
buffers at SS, 373 at FF), and setup at SS read +12.4 ps in the SS session.
Global routing had no overflow (20.9% of the resources). Repair inserted 413
buffers for slew and capacitance and brought setup from -69.6 ps to +4.1 ps
with the scan inputs timed 30 ps tighter. Detailed routing took 82 minutes at
12 threads (T10: 173 at 7) and ended with no violation after six passes
(11,289, 1,554, 790, 36, 1, 0). The routed ECO swapped 18 cells to faster
flavours for setup and 552 to slower ones for hold; it left one hold miss at
FF that no swap could mend:

::

   Hold session func FF after: setup 234.8 ps, TNS 0.0 ps, hold -0.1 ps, 1 hold endpoints below zero

4. Sign-off
===========

``signoff run signoff/brc_top.toml`` on T11, on the lane of L8 (whose own
sign-off passed again on its views with the latency note, 29 checks), ran
every check: 24 pass, among them DRC (274 of the die's 1,369 windows, no
marker outside the stock blocks' rules), LVS, routing, equivalence, the
register comparison with the RTL, gate-level simulation, mutants, levels and
port skew. Setup passes at every corner in both modes (+11.7 ps at SS).

::

   fail hold/func/FF: -9.6e-05 ns (at least 0), u_regs/clear_mask[0]$_SDFF_PN0_/QN to u_regs/u_status/status_frame_error$_SDFFE_PN0P_/D; 1 of 16184 endpoints miss
   fail slew/func/TT: 74.091 ps (at most 60), u_regs/u_loader/pending_frame_budget[9]$_DFF_P_/CLK; 20 of 7728 pins over
   fail drop/VSS: 2.3656 % (at most 2.2), 16.6 mV at u_lane3 (284.283, 89.073)
   fail drop/VDD: 2.5799 % (at most 2.2), 18.1 mV at u_lane2 (76.059, 89.457)
   SIGNOFF FAIL brc_top (not signed off): 24 passed; failed: ir, drc, slack, clocks, electrical, record

The ``drc``, ``electrical`` and part of the ``slack`` and ``clocks`` failures
are pending rows under which nothing fails any more (T8's DRC markers, T10's
slew pins, setup and port skew); they are removed. ``record`` compares with
T10's recorded figures. What is left:

- Hold: -0.1 ps at FF on one path from ``axi_clk`` to ``core_clk``; flat
  timing reads it at +0.1 ps.
- Clock-pin slew: 74.1 ps at TT on the 20 registers of one leaf net of the
  loader's clock gate ``u_regs/u_loader/_2414_``. The tree builder's
  automatic clustering (size 20, diameter 50 um) put registers spread over
  33 x 17 um on one ``BUFx12f`` whose input sits at one corner of them.
- IR: sign-off draws the lanes' power at the centres of their M6 pins
  (``brc_top:ir:drop``, a ``tool:`` row); ``scripts/top_ir.tcl`` judges the
  top instead (section 5).

On T10's layout, a run of sign-off's IR check in a copy of the checkout that
had no lane sign-off folder read 0.85% and 1.11%: without the lane's report
it drew no lane power, so that figure says nothing about the tool, and the
``tool:`` row stays.

5. Own checks
=============

Flat timing of L8 and T11 (``scripts/flat_timing.sh`` with the top's final
netlist and SPEF from the flow and the lane's from its sign-off run,
``build/sta/flat_T11``) passes in both modes at SS, TT and FF with the single
lane constraint set; ``flat_T11.txt`` holds its summary. The worst flat setup
is +11.4 ps (spine, func SS), and the worst hold +0.1 ps (spine, func FF, the
path that sign-off reads at -0.1 ps); the scan inputs into the lanes now keep
+55.4 ps at SS (T10: -41.2 ps), and the lanes' ``coded_`` outputs +13.3 ps
of hold at FF (T10: -1.4 ps).

The flat clock tree (``scripts/clock_tree.tcl``) passes at every corner:

=========  ====================  ==================  ==================
Corner     core_clk skew         core_clk insertion  axi_clk insertion
=========  ====================  ==================  ==================
SS         77.9 ps (T10 158.1)   430.3 to 508.2 ps   436.2 to 463.5 ps
TT         63.6 ps (T10 131.3)   328.4 to 392.1 ps   330.8 to 352.2 ps
FF         54.5 ps (T10 116.2)   270.8 to 325.2 ps   271.3 to 293.0 ps
=========  ====================  ==================  ==================

Each lane spreads its registers over 52.1 ps at SS, and the lanes' earliest
registers lie 15.4 ps apart (T10: 25.1 ps); the spine spreads over 77.9 ps.

The scan flush (``scripts/scan_flush.sh brc_top``) shifts through all 20
chains of T11 with the four lanes' netlists and passes: 2,541 cycles, 43,504
elements read, no chain failed.

``scripts/check_top.tcl`` passes (11 targets; SLVT 16.3% in the spine, 22.1%
over the die); its pin-side rule, now with the north lanes' scan bits north,
fails on T10's layout, where those bits are south. ``scripts/top_ir.tcl``
fails on the spine's VDD (2.209% against 2.2%, spine at default activity);
the lanes read 0.53% to 0.56% (VDD) and 0.35% to 1.04% (VSS).

6. Figures
==========

==========================  ================  ================
Figure                      T10               T11
==========================  ================  ================
setup, SS                   -34.7 ps, 5 ends  +11.7 ps
hold, FF                    -3.4 ps, 4 ends   -0.1 ps, 1 end
slew pins over 320 ps (SS)  5                 0
clock-pin slew, TT          passes            74.1 ps, 20 pins
port skew, SS               47.3 ps (42.1)    31.0 ps
drop, sign-off (lanes)      2.49% / 2.58%     2.58% / 2.37%
DRC (sign-off)              not run           passes
flat, func SS               -41.2 ps          +11.4 ps
flat clock skew, SS         158.1 ps          77.9 ps
standard cells              40,809            40,843
==========================  ================  ================

7. Next
=======

The two misses left need new cells on the routed database, which the routed
ECO stage, built on threshold swaps, does not add: a buffer in front of the
one hold endpoint and a second driver for the far half of the one long
clock leaf. A trial of such a stage (incremental global route of the touched
nets, then detailed routing) found the two fixes but made detailed routing
work over the whole die: 1,249 violations after its first pass and 1,181
after its second, 50 minutes in at 13 threads on an otherwise idle machine,
where the full route had fallen from 11,289 to 1,554 in its first two
passes. It does not converge as written and is not part of the flow; the
router needs to be held to the touched nets. Bounding the tree's
sink clustering would remove the clock leaf at its cause in the next full run.
