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
