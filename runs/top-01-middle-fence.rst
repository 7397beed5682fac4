top-01: turned spill memories and one middle fence
==================================================

The RTL of ``eccbadd`` was synthesized and placed with two floorplan changes against top-00.

Each spill memory now lies turned (R90) along the north edge, centred over its slice, with its
pins facing south to the packer. It closes 8.36 um of the band's depth to east-west wiring
instead of 33.6 um, so the track count at each memory rose from 2,107 to 3,291. The memory's
M4 supply pins then run north to south beside the band's M5 straps, and stacked vias join them
to the M6 straps that cross them (44 per rail and memory).

The units were fenced by instance-name query. A fence takes the registers of its units, their
clock gates and the logic of their fan-in cones that no other fence reaches first. One fence
held the allocator, the line table, the victim search and the scheduler, and one above each
slice its spill unit, drain registers and writeback output registers. The middle units are
27,237 cells and 4,045 um2, over half of the top, so the fence was 204.7 um wide (x = 40.8
to 245.5 um) rather than between return ports 0 and 2.

Result
------

The global placer keeps every other cell out of a region, even an inclusive one, and could
not spread the middle region to its density. It diverged:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    61.584 %        (middle)
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [WARNING GPL-0999] Revert to iter:  411 overflow: 0.249 HPWL: 644759459
   legalized HPWL         789648.5 u
   delta HPWL                   34 %
   [WARNING DPL-0008] Region placement check failed (176).

The detailed placer's improvement passes moved 176 fenced cells across region edges, and the
flow stopped. A second attempt with the fence widened to x = 28 to 258 um diverged outright
(GPL-0307), the middle region's overflow standing at 0.85 while the others had spread.

Read on the unfinished database, the cut at each memory carried more nets than in top-00,
because the wide fence spread the middle units over all four memories, and the global route
overflowed far worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-00
     - top-01
   * - tracks at each memory (M2, M4, M6)
     - 2,107
     - 3,291
   * - nets across memories 0 to 3
     - 863, 1,633, 1,874, 580
     - 2,182, 1,505, 1,940, 1,881
   * - global route overflow
     - 8,954
     - 58,256
   * - WNS at placement (ps)
     - -235
     - -707
   * - WNS on global route wires (ps)
     - -
     - -1,009

Fix
---

The turned memories stay. The middle fence goes: the allocator and the line table are too large
to be fenced between the ports at the flow's density. top-02 fences only the victim search and
the scheduler, side by side in the middle, keeps the spill fences, and releases every region
before detailed placement (``flow/cabinet_rcu/fences_release.tcl``).

Not checked: hold with a clock tree, spare-cell reach, detailed routing.
