=========================
Lane setup repair (L1-L4)
=========================

1. Cause
========

The lane was placed without timing repair before L1, and its worst setup
slack at SS was -38.0 ps after detailed placement, all of it in ``u_dct``.
L1 added a stage of its own after the electrical repair:
``repair_timing -setup`` at SS with the functional constraints (5% derates,
25 ps setup uncertainty), a setup margin of 10 ps, then detailed placement.
Hold is left to the stage after the clock tree, since clocks are still ideal.

L1 ran on a newer DCT, which had lost slack before repair. The repair swapped
flavours and sizes but could not close the DCT's row pass:

.. code-block:: text

   worst slack max -140.10
   [INFO RSZ-0094] Found 380 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2002 instances: 163 up, 0 up match, 0 down, 1839 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -74.22

The worst path ran from ``u_dct/row_product_column[1]`` to
``u_dct/row_hold[3][15]`` through 27 cells, arriving at 874.4 ps against a
required time of 800.2 ps. A path of that depth is set by the RTL, and no
amount of sizing brings it under the period.

2. Fix
======

The DCT's row pass was cut by another register stage in the RTL (L2), and
later changes to the DCT and the trial quantizer came in L3 and L4. The flow
itself stayed as in L1. Every lane run since L2 meets setup after the
electrical repair alone, so ``repair_timing`` finds nothing to do.

3. Results
==========

The table below gives the lane at the end of placement in each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Before repair (ps)
     - WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT
   * - before L1, no repair
     - none
     - -38.0
     - -2,604.7
     - 46,881
     - 21.0%
   * - L1
     - -140.1
     - -74.2
     - -5,305.5
     - 46,941
     - 24.4%
   * - L2
     - +10.8
     - +10.8
     - 0
     - 43,883
     - 23.6%
   * - L3
     - +34.0
     - +34.0
     - 0
     - 41,152
     - 26.6%
   * - L4
     - +38.1
     - +38.1
     - 0
     - 41,800
     - 26.2%

In L4 the worst path runs from ``u_dct/column_operand[4]`` to
``u_dct/column_term[1][109]``, still in the DCT. The SLVT share comes from
synthesis, and the repair stage stops with an error if it exceeds 32%.

4. Not checked
==============

Hold, the fast corner and timing after the clock tree were not run.
