=====================
Top check (T0 and T4)
=====================

1. Check
========

``scripts/check_top.tcl`` holds the placed top and the placed lane to the
targets that sign-off does not measure: four lanes in their quadrants and
orientations, every lane pin on the edge that faces the spine, at most 8 um
between lanes of one column, the top's pins on their die edges within the
spine, and at most 32% SLVT over the top and four copies of the lane. It
also compares the abstract's outline with the lane's own database. It runs
at the end of ``make place LEVEL=brc_top``.

2. Runs
=======

On the first top floorplan (T0) the check failed. That floorplan had been
drawn from an abstract of an earlier lane database, while the lane on disk
had been placed again from newer RTL:

.. code-block:: text

   FAIL  lanes/outline          abstract 145.638 x 173.880 um, lane database 145.422 x 173.610 um
   check_top: 8 targets met, 1 missed

On T4 every target was met:

.. code-block:: text

   PASS  lanes/channels         widest 2.226 um (limit 8.0); faults: none
   PASS  cells/slvt_share       51307 of 204757 cells SLVT, 25.1% (top 7483 of 36745, lane 10956 of 42003 x 4; limit 32%)
   check_top: 9 targets met, 0 missed

A copy of T4 was then spoiled on purpose: lane 1 mirrored in place, lane 0
lifted by 8 um and ``clk`` moved to the south edge. The check failed on
exactly those three faults and the pins that follow from them, and exited
with status 1:

.. code-block:: text

   FAIL  lanes/placement        R0 on the east, MY on the west, fixed; faults: u_lane1 MY north-east FIRM
   FAIL  lanes/pins_facing      lane pins off the spine-facing edge: u_lane1/cfg_addr[0], ... and 208 more
   FAIL  lanes/channels         widest 10.226 um (limit 8.0); faults: u_lane0-u_lane2 10.226 um
   FAIL  pins/sides             pix_* clk north, the rest south; faults: clk on south
   check_top: 5 targets met, 4 missed

With a missing lane database it stops before any target and exits with
status 1:

.. code-block:: text

   Error: check_top.tcl, 70 missing input: build/brc_lane/7_route.odb

3. Not checked
==============

CI does not run this check, because placing the top needs the lane placed
and its views written first, which is more than the CI time allows.
