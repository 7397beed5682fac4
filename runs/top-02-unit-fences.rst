top-02: fences for the victim search, the scheduler and the spill strips
=======================================================================

After top-01 the middle fence was split. The victim search (with the line table's age
registers) and the scheduler each got a fence of their own, side by side between return ports
0 and 2 (x = 107.2 to 137.8 um and 137.8 to 179.0 um, under the north strip, 48% full), and the
spill strips stayed. The allocator and the line table were left free. Every region is released
before detailed placement. The spill memories stay turned. RTL ``eccbadd``.

With the two middle fences the global placer diverged in the top-level region, the one that
holds the unfenced cells: at iteration 1,000 its overflow stood at 0.53 and its wirelength had
grown 25-fold, so the run was stopped. The same floorplan with the spill fences alone
converged, at iteration 1,366, but only after the routability mode had inflated the cells by
128%:

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 1366
   [INFO GPL-1005] Routability final weighted congestion: 1.7913
   [INFO GPL-1014] Final placement area: 16283.80 (+127.81%)

The inflated cells filled the band, and the units ended up far from where the plan puts them:

.. list-table::
   :header-rows: 1

   * - Unit
     - Centre x (um)
     - Span x (um)
   * - victim search and age registers
     - 267 to 274
     - 237 to 283
   * - scheduler
     - 30
     - 2 to 212
   * - allocator
     - 199
     - 3 to 283
   * - free-line count
     - 19
     - 16 to 23
   * - return port 1 input stage (pins at 143)
     - 218
     - 51 to 283
   * - spill units 0 to 3
     - 26, 87, 154, 219
     - within their slices

The spill fences did their part. The rest did not: the free list sits 180 um from the
allocator that reads it in the same cycle, which is where the timing went.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-00
     - top-02 (spill fences)
   * - nets across memories 0 to 3
     - 863, 1,633, 1,874, 580
     - 1,461, 2,363, 2,060, 1,238
   * - tracks at each memory
     - 2,107
     - 3,291
   * - use of the tracks at the worst memory
     - 89%
     - 72%
   * - global route overflow (M2, M4, M6)
     - 8,954 (1,775, 6,603, 544)
     - 9,819 (4,484, 3,189, 2,125)
   * - WNS / TNS at placement (ps)
     - -235 / -14,441
     - -1,475 / -172,649
   * - WNS / TNS on global route wires (ps)
     - -
     - -1,934 / -270,763
   * - hold, ideal clocks (ps)
     - +12.5
     - +10.1

The overflow lies between x = 80 and 140 um and above y = 100 um, at memory 1 and west of
it. The worst paths start in the free list and end in the allocator's ready registers,
33 to 35 cells deep (``u_alloc.u_free_list.drop_high_line_q[5]_reg`` to
``u_alloc.ready_line[12]_reg``, -1,475 ps), and 166 of the 200 worst endpoints are in the
allocator. They are long in the RTL as well, but here the wire across the band dominates.

Conclusion: the track count at the memories is no longer the limit (72% at worst against the
75% bar), but the global placer does not keep the units together in a band this thin, with
or without fences. top-03 places without any fence, to separate the turned memories from the
fences.

Not checked: detailed routing, hold with a clock tree, spare-cell reach. The victim and
scheduler fence run was stopped by hand and left no database.
