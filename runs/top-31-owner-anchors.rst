top-31 and top-32: owner registers anchored at the core's centre
===============================================================

Two trials of the top on the RTL of ``23799fe`` with the slice's early views (its abstract and
SS and FF models written from the clock-tree database of run slice-13 by ``make
slice-early-views``). The abstract has the final one's pins and blocked layers, so placement
and global route read the same floorplan as with the final views. The timing figures carry the
early models' clock-to-output delays and are a trial's only.

Diagnosis
---------

``scripts/top_units.tcl`` names the unit of every register by its name, gives every other cell
the unit that most of its neighbours carry, and counts the nets across vertical cuts by the units
they join. On top-31 (the flow of main) it read:

.. code-block:: text

   owners_warp   384  p10  134.3  p50  187.8  p90  237.6
   x = 195 um: 2032 nets cross
      624  owners -> owners
      412  alloc -> alloc
      183  line_table -> owners
      164  line_table -> line_table

The 448 owner registers of the line table, against which every return port's lookup compares,
lay at x = 188 um over the second spill memory's column (x = 192 to 200 um), with their compare
logic on both sides of it. Most of the nets across the column were the owners' own fan-out to
the compares. The cut profile peaked at x = 170 um with 2,176 nets.

Fix
---

``flow/cabinet_rcu/anchors.tcl`` lays the registers named by ``ANCHOR_PATTERN`` (``^owners_``) in
an 18 um square at (138, 125) um, half its rows in use, and holds them there while the global
placer spreads the rest. ``fences_release.tcl`` releases them before detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-31 (flow of main)
     - top-32 (anchored owners)
   * - owner registers, median x (um)
     - 187.8
     - 137.7
   * - nets across x = 80 / 195 um (memories 1 and 2)
     - 1,183 / 2,032
     - 1,236 / 1,288
   * - highest cut (um, nets)
     - 170, 2,176
     - 110, 2,136
   * - victim search, median x of the age registers (um)
     - 37
     - 205
   * - placement-level global route
     - not run (runs top-22 to top-30: 1,292 to 8,819 edges on this RTL)
     - no overflow after 12 extra rounds, 5 minutes
   * - setup at placement / on those wires (ps)
     - -
     - -1.1 / -256.0
   * - route-stage global route after the tree
     - -
     - no overflow after 20 extra rounds, 16 minutes
   * - setup on global-route wires after repair (ps)
     - -
     - -66.5, 1,238 endpoints (``parts_waiting[2]_reg/D``)
   * - hold on global-route wires after repair (ps)
     - -
     - -9.7 with 2,615 hold buffers from the tree and route stages

The placement-level route of top-32 is the first on this RTL without overflow. Its worst paths
on those wires start at ``u_line_table.complete[20]_reg`` and end at the allocator's open flags
and the line table's evicted flags. The repair on the route stage's wires stopped at -66.5 ps,
which the final views and the later stages still have to answer.

Detailed route
--------------

The route of top-32 was started on the route stage's database at the pinned 12 threads. Its
first pass ended after 37 minutes with 59,757 violations (run top-18: 55,730 after 33 minutes),
most of them end-of-line keep-out on M2 (14,142), M4 (4,220) and M3 (3,985) and shorts on M2
(6,606). It was then stopped to give the machine to the slice's route, so whether it converges
within the 90 minutes aimed at is not known.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 59757.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   6606    374   2177     35   2486     77    644     44    436      9     23
   eolKeepOut           0  14142      0   3985      0   4220      0    921      0    213      0     18

Not run: the route to its end, the ECO, the final views of the slice under the top, and every
sign-off check of the top.
