top-12: the frozen RTL on the new grid, placement and global route
===================================================================

The RTL of ``2015a4c`` (the victim search fix, the registered allocation flags and scheduler
owner, the dispatch registers that hold a stalled return, the B0 hook gates and the writeback
resets) was synthesized, placed and globally routed with the grid and route reserve of top-11,
on the views of the routed slice of run slice-07. This run took no clock tree.

Synthesis gave 46,887 cells (7,350 um2). Placement took 666 s, and global routing 2,236 s, of
which 25 rip-up rounds took most. It ended without overflow.

.. code-block:: text

   place setup: wns -118.5 ps, tns -8031.2 ps, 166 endpoints
   place hold: worst 13.5 ps, 0 endpoints
   Total          3377850       1092366           32.34%             0 /  0 /  0
   grt setup: wns -401.2 ps, tns -53116.3 ps, 610 endpoints
   grt hold: worst 14.0 ps, 0 endpoints

At placement, every one of the 30 worst endpoints is in the allocation loop, from
``u_alloc.same[15]`` or ``u_alloc.guard_valid`` through the merge and the grant to the
``open``, ``other`` and ``same`` flags, 23 to 28 cells deep. On the global-route wires, the
worst endpoints start at a slice's clock pin. The clocks are still ideal at the top, while the
slice's views carry its own clock latency (184 to 274 ps at SS) in their arcs, so these paths
(the slices' ``scan_out`` through the top, and slice 3's staging into the free-line counts)
read about 250 ps worse than they will once the top's tree is balanced against that latency.
Of the 200 worst endpoints on the wires, 83 are in the allocator and 75 in the line table.

The static drop of this placement, in the flow's analysis at TT, depends on the power taken for
each slice.

.. list-table::
   :header-rows: 1

   * - Slice power
     - VDD
     - VSS
   * - 17.4 mW, as planned
     - 1.86%
     - 1.74%
   * - 61.3 mW, the slice's own sign-off figure
     - 4.04%
     - 5.32%

.. list-table::
   :header-rows: 1

   * - Figure
     - top-09
     - top-11
     - top-12
   * - RTL
     - ``b9d5d82``
     - ``f963012``
     - ``2015a4c``
   * - WNS at placement
     - -25.3 ps
     - -133.8 ps
     - -118.5 ps
   * - WNS on global-route wires
     - -175.7 ps
     - -248.8 ps
     - -401.2 ps
   * - global-route overflow
     - 10,737
     - 0
     - 0

Not run: the clock tree, detailed routing (which stops in pin access on the turned spill
memories, run top-11), and any sign-off. The top's placements vary by 50 to 80 ps from run to
run, so single changes under that size cannot be judged from one placement.
