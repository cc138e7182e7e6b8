=========================
Top placement (T1-T4)
=========================

1. Timing repair
================

The top is placed like the lane: timing-driven global placement, port
buffers and electrical repair, then setup repair at SS against the lane's
SS Liberty view, each with detailed placement. In T1 the worst paths before
repair came from one register of lane 0's coded-word stage, which fans out
into all four stages across the spine:

.. code-block:: text

   g_lane[0].u_coded_stage -> g_lane[0].u_coded_stage   204   -164.8
   g_lane[0].u_coded_stage -> g_lane[1].u_coded_stage   204    -96.3
   scan_en -> u_lane1                                     1    -75.5
   [INFO RSZ-0094] Found 825 endpoints with setup violations.
   [INFO RSZ-0051] Resized 141 instances: 38 up, 0 up match, 0 down, 103 VT
   worst slack max 11.71

Setup repair closed them in every run. The shift enable is free during
placement, so its path to the lanes is repaired at the core period, which is
stricter than the 100 MHz shift clock that sign-off applies.

2. Report stage
===============

T1 stopped in the report stage:

.. code-block:: text

   Error: report.tcl, 12 constraints/brc_top/func.sdc: check_setup is not clean: axi_rst_n rst_n {scan_out[0]} ...

Both resets are bounded by ``set_max_delay`` alone, which sign-off accepts for
asynchronous inputs, and the scan outputs have no driver until the chains are
stitched. The placement stages already allowed these names. The report now
reads the same list from the level's settings.

3. Slew on constant nets
========================

T2 met setup but the report showed a slew violation at SS:

.. code-block:: text

   u_clock_reset/u_axi_reset_sync/_5_/A2  320.00  437.18 -117.18 (VIOLATED)

The net is ``scan_mode``: one BUFx2 at the south edge, 64.5 fF of wire, and
loads in all four lanes. It is held by case analysis, so the electrical
repair passed over it. The top now frees ``scan_mode`` before
``repair_design``. T3 then showed the next one, and L4 had the same kind:

.. code-block:: text

   u_regs/_19139_/SE                      320.00  377.73  -57.73 (VIOLATED)
   u_dct/read_choice[1][8]$_SDFF_PP0_/D   320.00  432.98 -112.98 (VIOLATED)

Synthesis leaves one tie cell per module, and its net reaches every clock
gate's test enable in the module (126 loads in ``u_dct``). Both levels now run
``repair_tie_fanout`` before ``repair_design``, which gave each load its own
tie cell:

.. code-block:: text

   [INFO RSZ-0042] Inserted 209 tie TIELOx1_ASAP7_75t_L instances.    (lane)
   [INFO RSZ-0042] Inserted 388 tie TIELOx1_ASAP7_75t_L instances.    (top)

The test enables are to be joined to ``scan_en`` when the chains are
stitched, which will remove most of these tie cells again.

4. Results
==========

The table below gives the top after each step at SS. Global placement and the
electrical repair report slack with the shift enable and, in T3 and T4, the
scan mode free, so their figures are not comparable with the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement (ps)
     - After repair_design (ps)
     - WNS (ps)
     - Worst slew slack (ps)
     - Cells
     - SLVT
   * - T1
     - -317.5
     - -164.8
     - +11.7
     - not reported
     - 36,392
     - 20.8%
   * - T2
     - -48.0
     - -86.8
     - +16.5
     - -117.2
     - 36,371
     - 20.6%
   * - T3
     - -48.0
     - -247.5
     - +16.5
     - -57.7
     - 36,373
     - 20.6%
   * - T4
     - -48.0
     - -247.5
     - +16.5
     - +30.3
     - 36,745
     - 20.4%

In T4 the worst setup path runs from ``g_lane[0].u_coded_stage/out_data[5]``
to ``g_lane[0].u_coded_stage/entry[1][47]`` (+16.5 ps), and the worst
ideal-clock hold path from ``pix_data[2]`` to ``u_input/quad_data[2]``
(+3.7 ps). The lane in L5 ends at +38.1 ps with no slew or capacitance
violation. ``signoff run --early`` on the placed top took 36 s and gave
SIGNOFF PARTIAL with lock, placement, sdc, constrained and exceptions passed.

5. Not checked
==============

The top's own cell count (36,745) is over the 28,000 of its sign-off limits,
and this is set by its RTL, not by placement. The top is timed by the lane's
Liberty view alone, so paths inside the lanes are left out. Hold, the fast
corner, the clock tree and routing were not run.
