=====================
Layout target checks
=====================

1. Checks
=========

Sign-off gives the areas of a layout but does not hold them to the
project's own floorplan targets. Two scripts do that, one for each level,
and ``make signoff`` runs them on the final databases. The lane script
also runs in CI on the placed lane, and the top script at the end of
``make place LEVEL=brc_top``.

.. code-block:: text

   CHECK_DB=build/brc_lane/final.odb openroad -no_init -threads 2 -exit scripts/check_floorplan.tcl
   CHECK_DB=build/brc_top/final.odb CHECK_LANE_DB=build/brc_lane/final.odb \
     openroad -no_init -threads 2 -exit scripts/check_top.tcl

Each script prints one line for each target, a table of areas and a last
line with PASS or FAIL, and exits with status 1 on any miss. A missing
database, a block of the wrong name, or a database without standard cells
or macros stops it with an error, which also exits with status 1.

The layout targets are held as follows.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Item
   * - Lane utilization
     - 55.5% up to, not including, 56.5%
     - ``outline/utilization``
   * - Lane aspect
     - die height over width 1.2, within 0.01
     - ``outline/aspect``
   * - Lane pins
     - every signal pin on the spine-facing edge
     - ``pins/west_edge`` in the lane, ``lanes/pins_facing`` in the top
   * - Channels between lanes
     - at most 8 um between the lanes of a column
     - ``lanes/channels``
   * - Channels to the die edge
     - at most 8 um on the two outer sides of each lane
     - ``lanes/edge_channels``
   * - SLVT share
     - at most 32% of logic cells
     - ``cells/slvt_share`` in the lane, ``cells/slvt_top`` and ``cells/slvt_share`` in the top

2. Counting rules
=================

Utilization is the area of standard cells, taps and macros over the core
area. Fill and decap, which the finish stage adds, are left out. This is
also how sign-off forms its ``utilisation_pct`` figure, and on the placed
lane the two agree (56.03% here, 56.028% from ``signoff run --only
placement`` on a configuration pointed at the placed database).

The specification gives 56% to the whole percent, and it comes from die
cost and will not move. The lane must therefore round to 56%, which allows
55.5% up to, but not including, 56.5%. The earlier check allowed up to 60%
to leave room for cells added after the outline is sized. That relaxed the
target, so the upper bound is now 56.5%.

The aspect is taken on the die, because the die is the rectangle that the
top places. With the 2.16 um core margin the core is 1.200 and the die
1.194. The tolerance of 0.01 is unchanged.

The SLVT share counts logic cells only, with taps, fill and decap left out
at both levels. The two scripts now agree on 42,003 lane cells, where the
lane script counted 44,528 with taps before. The top script judges the
top's own cells and the whole design.

A channel is the gap between a lane and its neighbour in the same column,
or between a lane and the die edge on its two outer sides, because the die
edge abuts the next block of the SoC. Lanes across the spine are not
paired, since the spine width is uncapped.

3. Results on the placed databases
==================================

No final database exists yet, so every figure in this section comes from
the placed databases of runs L5 and T4 (copies of ``6_place.odb`` of each
level), and none of them is a final figure.

.. list-table::
   :header-rows: 1

   * - Figure (placed)
     - ``brc_lane`` (L5)
     - ``brc_top`` (T4)
   * - Die
     - 144.936 x 173.070 um, 25,084.1 um2
     - 338.904 x 348.570 um, 118,131.8 um2
   * - Core
     - 140.616 x 168.750 um, 23,729.0 um2
     - equal to the die
   * - Standard cells
     - 42,003 cells, 6,047.3 um2
     - 36,745 cells, 5,098.3 um2
   * - Taps
     - 2,525 cells, 73.6 um2
     - 4,164 cells, 121.4 um2
   * - Macros
     - 9, 7,174.0 um2
     - window table 3,387.0 um2, four lanes 100,336.3 um2
   * - Utilization
     - 56.03%
     - 92.22% with the lanes, 48.36% outside them (no target)
   * - Core at 56%
     - 23,740.9 um2 (140.656 x 168.787 um at 1.2)
     - not a target of the top
   * - SLVT
     - 10,956 of 42,003, 26.1%
     - top 7,483 of 36,745, 20.4%, whole design 51,307 of 204,757, 25.1%
   * - Channels
     -
     - 2.226 um between lanes, 0.204 um to the die edge

Every target was met at both levels. The scan chain item is open, as
``signoff/pending`` lists it:

.. code-block:: text

   PASS  outline/aspect         die 144.936 x 173.070 um, height/width 1.194
   PASS  outline/utilization    56.03% (cells 6047.3, taps 73.6, macros 7174.0 um2; allowed 55.5% to under 56.5%)
   PASS  cells/slvt_share       10956 of 42003 cells SLVT, 26.1% (limit 32%)
   PASS  pins/west_edge         off the west edge: none
   OPEN  scan/chains            no scan flops in build/checks/lane_6_place.odb, so no chain is stitched (listed in signoff/pending)
   check_floorplan: PASS, 21 targets met, 0 missed, 1 open

   PASS  lanes/pins_facing      lane pins off the spine-facing edge: none
   PASS  lanes/channels         widest 2.226 um (limit 8.0); faults: none
   PASS  lanes/edge_channels    widest 0.204 um to the die edge (limit 8.0); faults: none
   PASS  cells/slvt_top         7483 of 36745 top cells SLVT, 20.4% (limit 32%)
   PASS  cells/slvt_share       51307 of 204757 cells SLVT, 25.1% (top 7483 of 36745, lane 10956 of 42003 x 4; limit 32%)
   check_top: PASS, 11 targets met, 0 missed

4. Runs on bad inputs
=====================

Each bad input is a copy of a placed database with one fault written in by
a short OpenDB script in ``build/checks/``. Every run below exited with
status 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Change to the placed copy
     - Items that failed
   * - ``lane_pin_north.odb``
     - ``smp_valid`` moved to the middle of the north edge, same layer and size
     - ``pins/west_edge``
   * - ``lane_stretched.odb``
     - die and core 16.875 um (10%) taller
     - ``outline/aspect``, ``outline/utilization``, and with them ``pins/clock_middle`` and ``macros/buffer_rows``
   * - ``lane_core_shrunk.odb``
     - core 2.592 um shorter, standing in for cells added after sizing
     - ``outline/utilization``
   * - ``lane_slvt.odb``
     - 6,000 cells swapped to their SLVT equivalents
     - ``cells/slvt_share``
   * - ``top_channel_9um.odb``
     - die 6.774 um taller, north lanes and north pins moved up with it
     - ``lanes/channels``
   * - ``top_east_edge.odb``
     - die and core 9 um wider on the east
     - ``lanes/edge_channels``
   * - ``top_mirrored.odb``
     - ``u_lane1`` mirrored in place
     - ``lanes/placement``, ``lanes/pins_facing``
   * - ``top_slvt.odb``
     - 5,000 top cells swapped to SLVT
     - ``cells/slvt_top``
   * - placed top, ``CHECK_LANE_DB`` set to ``lane_slvt.odb``
     - none to the top
     - ``cells/slvt_share``

The lines that failed were these:

.. code-block:: text

   FAIL  pins/west_edge         off the west edge: smp_valid
   check_floorplan: FAIL, 20 targets met, 1 missed, 1 open

   FAIL  outline/aspect         die 144.936 x 189.945 um, height/width 1.311
   FAIL  outline/utilization    50.93% (cells 6047.3, taps 73.6, macros 7174.0 um2; allowed 55.5% to under 56.5%)
   FAIL  pins/clock_middle      clk 8.43 um from the middle of the edge (limit 1.0)
   FAIL  macros/buffer_rows     0 on the north edge, 4 on the south edge, 0.020 um from the east edge
   check_floorplan: FAIL, 17 targets met, 4 missed, 1 open

   FAIL  outline/utilization    56.90% (cells 6047.3, taps 73.6, macros 7174.0 um2; allowed 55.5% to under 56.5%)
   FAIL  cells/slvt_share       16956 of 42003 cells SLVT, 40.4% (limit 32%)

   FAIL  lanes/channels         widest 9.000 um (limit 8.0); faults: u_lane0-u_lane2 9.000 um, u_lane1-u_lane3 9.000 um
   FAIL  lanes/edge_channels    widest 9.048 um to the die edge (limit 8.0); faults: u_lane1 east 9.048 um, u_lane3 east 9.048 um
   FAIL  lanes/placement        R0 on the east, MY on the west, fixed; faults: u_lane1 MY north-east LOCKED
   FAIL  lanes/pins_facing      lane pins off the spine-facing edge: u_lane1/cfg_addr[0], u_lane1/cfg_addr[1], u_lane1/cfg_addr[2], u_lane1/cfg_addr[3] and 208 more
   FAIL  cells/slvt_top         12483 of 36745 top cells SLVT, 34.0% (limit 32%)
   FAIL  cells/slvt_share       75307 of 204757 cells SLVT, 36.8% (top 7483 of 36745, lane 16956 of 42003 x 4; limit 32%)

Without a database, or with the lane given as the top, the scripts stop:

.. code-block:: text

   Error: check_floorplan.tcl, 83 missing input: build/checks/missing.odb
   Error: check_top.tcl, 70 missing input: build/brc_lane/final.odb
   Error: check_top.tcl, 78 build/brc_lane/6_place.odb holds brc_lane, not brc_top

5. Before and after
===================

The earlier scripts and the present ones were run on the same inputs. The
filled lane is the placed lane after ``filler_placement`` with decap and
fill of all three flavours (88,679 cells, 8,101.4 um2), as the finish stage
will leave it.

.. list-table::
   :header-rows: 1

   * - Input
     - Before
     - After
   * - Placed lane
     - utilization 56.0%, SLVT 10,956 of 44,528 (24.6%) with taps
     - utilization 56.03%, SLVT 10,956 of 42,003 (26.1%)
   * - Filled lane
     - utilization 90.2%, FAIL
     - utilization 56.03%, PASS, fill and decap listed apart
   * - ``lane_core_shrunk.odb``
     - utilization 56.9%, PASS (allowed up to 60%)
     - utilization 56.90%, FAIL
   * - ``top_east_edge.odb``
     - PASS, gap to the die edge not measured
     - ``lanes/edge_channels`` FAIL at 9.048 um

6. Utilization after scan insertion
===================================

The lane outline is sized at 56% from the synthesized netlist, before the
scan flops are swapped in. The lane holds 8,945 ``DFFHQNx1`` flops, and
``SDFHx1`` is 0.0729 um2 larger (0.3645 against 0.2916 um2). The swap alone
therefore adds about 652 um2 and takes the lane to about 58.8% in the
present outline, and the clock tree and hold repair add more. The lane will
miss its utilization at placement and at the end unless the floorplan is
sized from the area after the swap, with an allowance for clock and hold
buffers. Until then ``check-floorplan`` in CI fails on
``outline/utilization`` once the scan stages are in the flow.

7. Not checked
==============

No final database exists, so neither script has run on a routed layout.
Fill was tried only on the placed lane, and the top has not been run with
fill. The ``routed`` note in the table of areas comes from the nets'
detailed wires and has not been seen on a routed database. SLVT cells are
known by the ``_SL`` ending of their master's name. The top script compares
the abstract's outline with the lane database but not its pins, so a lane
pin moved after the views were written is found by the lane script alone.
