===================
Top floorplan (T0)
===================

1. Outline
==========

The top is drawn from the lane's abstract. The west lanes are placed MY and
the east lanes R0, so all four pin edges face the spine. The north lanes
start on the first multiple of 0.192 um (a common M4 and M6 track) at least
2.16 um above the south lanes, which keeps their pins on the top's tracks.
The spine is as wide as the top's cells need at 45% utilization, beside a
column for the 2048x39 table with a 5.5 um routing channel on each side. The
outline of T4 is given below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Lane abstract
     - 144.936 x 173.070 um
   * - Channel between north and south lanes
     - 2.226 um
   * - Top cell area at synthesis
     - 5,168 um2
   * - Spine
     - 48.984 um
   * - Die
     - 338.904 x 348.570 um
   * - Table
     - 159.246 to 179.576 um by 90.720 to 257.320 um, R0

2. Failures
===========

The first floorplan stopped at the lane placement:

.. code-block:: text

   [INFO IFP-0101] Core BBox: (  0.000  0.000 ) ( 340.092 349.920 ) um
   [ERROR MPL-0034] Cannot place u_lane0 at (0, 176.064) (145.638, 349.944), outside of the core (0, 0) (340.092, 349.92).

The core is the die, but it is rounded down to whole rows (0.27 um) and sites
(0.054 um), while the die was the lanes' exact extent. The die is now rounded
up to whole rows and sites, so the core equals the die and the lanes end at
most a row short of the north and east edges.

The second stopped at the tap stage, on the supply check:

.. code-block:: text

   [WARNING PDN-0195] Removing 1296 via(s) between M1 and M2 at (170.0460 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (146.718um, -0.009um) - (193.374um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The spine's first row started on the die's south edge, so its outer rail lay
half outside the die and lost its vias. Rows on the die's north and south
edges are now dropped. The grid and taps then passed the supply check on both
nets, and every later run kept it.

3. Not checked
==============

The grid's vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and
those between M8 and M9 one of 0.114 um. No DRC has been run on them, and no
IR drop analysis has been run on the mesh.
