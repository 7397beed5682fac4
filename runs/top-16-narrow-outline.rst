top-16: the 1.85:1 outline, clock tree and a stopped detailed route
====================================================================

The RTL of ``22e1cfb`` (with the allocation change of top-alloc-03) was placed on a core 10.8 um
narrower and 5.4 um taller than the 2:1 outline, which keeps the starting utilization at 52%
and deepens the band above the slices from 61.3 to 66.7 um. Outline C of run top-15 had
stopped in placement on a spare-cluster site deep in the channel between slices 1 and 2. The
channels and bays below the band now hold no rows and carry placement blockages, since the
global placer ignores rows, and a spare site that falls on a blockage moves to the nearest cell
as one on a macro does. Flow files at ``8563811``.

Floorplan and placement
-----------------------

.. code-block:: text

   [INFO FLW-0947] 298 rows removed below the band, under y = 81.540 um
   [INFO FLW-0910] 70 spare clusters of 2 sets, 190.9 um2 (2.73% of 7001 um2 of cells)
   memory                               x_um      M2      M4      M6  tracks     nets    use
   g_slice\[0\].u_spill.u_mem.u_macro    12.84     857     688     887    2432      152     6%
   g_slice\[1\].u_spill.u_mem.u_macro    78.50     857     688     887    2432      797    33%
   g_slice\[2\].u_spill.u_mem.u_macro   196.23     857     688     887    2432     1377    57%
   g_slice\[3\].u_spill.u_mem.u_macro   261.89     857     688     887    2432      160     7%
   place setup: wns -90.1 ps, tns -4378.0 ps, 155 endpoints

The placement-level global route on M2 to M7 needed nine extra rounds and ended without
overflow (4 minutes 38 seconds), where the 2:1 outline overflowed 733 edges after 30 rounds:

.. code-block:: text

   M2              596969        234818           39.34%             0 /  0 /  0
   M4              608413        219919           36.15%             0 /  0 /  0
   M6              457876        126947           27.73%             0 /  0 /  0
   Total          3369471       1025049           30.42%             0 /  0 /  0
   grt setup: wns -185.4 ps, tns -19255.2 ps, 340 endpoints

The top's placement checks pass on it (constraints, floorplan, pin order written again for the
new edges, utilization and channels). The flow's drop analysis of the placed top, with the
bumps of the new die, reads 1.73% on VDD and 1.56% on VSS of 119 mW.

Clock tree and global route
---------------------------

The clock stage took 938 s. Its repair left setup at -170.3 ps on 129 endpoints, the worst at a
writeback clock gate's enable, and inserted 7,867 hold buffers for 4,836 hold endpoints, worst
hold +9.1 ps. The route stage's global route needed 15 extra rounds (11 minutes 39 seconds)
and ended clean. Its repair left -122.2 ps on 47 endpoints, again at the writeback gates, and
hold at +7.4 ps, with 60,188 cells placed.

Detailed route
--------------

Pin access took 9 minutes on eight threads. The first pass of detailed routing then went as
slowly as in run top-14, with a second run sharing the machine from its 80% mark:

.. code-block:: text

   Completing 20% with 0 violations.       elapsed time = 00:08:45
   Completing 40% with 14708 violations.   elapsed time = 00:20:50
   Completing 60% with 28216 violations.   elapsed time = 00:35:43
   Completing 80% with 40469 violations.   elapsed time = 01:05:20
   Completing 90% with 40469 violations.   elapsed time = 01:32:27

It was stopped near the end of that pass, because run top-17 carries the writeback fix and
half the hold buffers on the same outline and was routing at the same time. The cause of the
slow first pass and of its violations is not diagnosed, since the router writes no violation
report before its fifth pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1 outline (top-15 A)
     - 1.85:1 outline (top-16)
   * - core (um)
     - 283.122 x 141.75
     - 272.322 x 147.15
   * - east-west tracks at each memory
     - 2,107
     - 2,432
   * - nets across memory 2
     - 1,697 (81%)
     - 1,377 (57%)
   * - global-route overflow at placement
     - 733 (30 rounds)
     - 0 (9 rounds)
   * - WNS at placement (ps)
     - -152.6
     - -90.1

Not run: the end of detailed routing, antenna repair, fill, the final report, GDS and sign-off.
