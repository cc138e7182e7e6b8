=========================
Ballast-BRC physical runs
=========================

1. Runs
=======

The lane and the top are placed by the project's own stages after ORFS
synthesis, at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 25 ps
of setup uncertainty. Clocks are ideal up to placement, so the hold column
shows ideal-clock hold at SS only. Nothing has been routed yet, so overflow and
DRC counts do not exist for any run. Cells count placed standard cells without
taps, and area is their area. The top's figures rest on the lane's abstract and
its Liberty views written from the placed lane, and every figure that involves
an SRAM rests on its typical-only view, so these are estimates.

The runs that were made are listed below in order. The RTL column names the
version of the lane RTL by the change that it carried.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - SLVT
     - Area (um2)
     - Record
   * - L1
     - brc_lane
     - DCT before the pipeline cut
     - placed, repaired
     - -74.2
     - -5,305.5
     - +4.2
     - 46,941
     - 24.4%
     - 6,294
     - lane_setup_repair.rst
   * - L2
     - brc_lane
     - DCT pipeline cut
     - placed, views
     - +10.8
     - 0
     - +4.2
     - 43,883
     - 23.6%
     - not kept
     - lane_setup_repair.rst
   * - T0
     - brc_top
     - lane abstract from before L1
     - floorplan (stopped twice)
     - none
     - none
     - none
     - none
     - none
     - none
     - top_floorplan.rst
   * - L3
     - brc_lane
     - trial quantizer change
     - placed, views
     - +34.0
     - 0
     - +4.2
     - 41,152
     - 26.6%
     - not kept
     - lane_setup_repair.rst
   * - T1
     - brc_top
     - as L3
     - placed, report stopped
     - +11.7
     - 0
     - +5.1
     - 36,392
     - 20.8%
     - not kept
     - top_placement.rst
   * - L4
     - brc_lane
     - second DCT change
     - placed, views
     - +38.1
     - 0
     - +4.2
     - 41,800
     - 26.2%
     - 6,038
     - top_placement.rst
   * - T2
     - brc_top
     - as L4
     - placed, reported
     - +16.5
     - 0
     - +3.7
     - 36,371
     - 20.6%
     - 5,082
     - top_placement.rst
   * - T3
     - brc_top
     - as L4
     - placed, reported
     - +16.5
     - 0
     - +3.7
     - 36,373
     - 20.6%
     - not kept
     - top_placement.rst
   * - L5
     - brc_lane
     - as L4
     - placed, views
     - +38.1
     - 0
     - +4.2
     - 42,003
     - 26.1%
     - 6,047
     - top_placement.rst
   * - T4
     - brc_top
     - as L4
     - placed, reported, checked
     - +16.5
     - 0
     - +3.7
     - 36,745
     - 20.4%
     - 5,098
     - top_placement.rst, check_top.rst

2. Current layouts
==================

The layout pictures of the latest runs are ``brc_lane_place.png`` (L5) and
``brc_top_place.png`` (T4). In the top, the four lanes are drawn as their
abstracts.

The whole design in T4 holds 204,757 placed cells (36,745 in the top and
42,003 in each of the four lanes), of which 25.1% are SLVT.

3. Not run
==========

No clock tree, routing, extraction or fast-corner timing has been run on
either level, and no scan chain has been stitched. The lane's Liberty views
therefore carry ideal-clock timing from its placed database, and hold at
either level is not yet meaningful.

2. Verification runs
====================

The function checks of ``signoff`` were run on the RTL of the commit that
decoded the OVF_COUNT clear mask with constant indices. Their results are
listed below.

==========  ======================================================================
Check       Result
==========  ======================================================================
bench       12 of 12 runs pass; FIGURE gsamples_per_s 4.7523
coverage    passes the 90% bar for lines and branches (run before the DCT change)
mutants     28 of 30 caught over all modules, 17 of 20 in control logic
==========  ======================================================================

Before that commit the mutation check could not judge any mutant, because run
test=overflow failed on the design as Yosys reads it. A part-select at a
variable index in the OVF_COUNT clear mask left its other bits undefined there,
and with random X assignment a clear of OVF_COUNT0 was lost. The draw judged
before that (at the earlier RTL) caught 25 of 30, and the knife-edge case,
added to test=search, caught three of its five survivors.

The five survivors of the last draw are listed below. Each needs a better test.

- ``spine_regs_status``: bit 29 of ``frame_count`` stuck at 0. No run codes
  2^29 frames.
- ``spine_search_slice_model``: bit 1 of the exponent in the log2 of trial size
  B inverted. The branch serves sizes below 256 bits, which a slice of 128 codes
  of four lanes never has (at least 512 bits).
- ``lane_slice_fifo``: ``slice_open`` of lane 3 stuck at 1 (control).
- ``lane_rice_coder``: the reset of lane 3's ``first_pipe`` lost (control).
- ``spine_regs_loader``: ``job_start`` inverted for ``pending_scale_min``
  (control).
