top-04: global placement without the routability mode
=====================================================

top-03 again, RTL ``9b5959d``, with ``GPL_ROUTABILITY_DRIVEN = 0``. The routability mode
inflates the cells where its estimate of congestion is high, and on this top it had spread
them over the whole band (by 128% in top-02 and 19% in top-03). Timing-driven placement stays.

Placement took 550 s instead of 770 s. The victim search moved in to x = 58 to 66 um, the
allocator is centred at 137 um and the scheduler at 148 um. Fewer nets cross each memory
and the overflow fell below that of top-00, with the turned memories keeping every cut under
70% of its tracks:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-00
     - top-03
     - top-04
   * - nets across memories 0 to 3
     - 863, 1,633, 1,874, 580
     - 929, 1,740, 2,348, 1,252
     - 905, 1,650, 2,275, 517
   * - tracks at each memory
     - 2,107
     - 3,291
     - 3,291
   * - global route overflow
     - 8,954
     - 11,418
     - 8,508
   * - overflow on M2 / M4 / M6
     - 1,775 / 6,603 / 544
     - 6,152 / 3,733 / 1,475
     - 4,838 / 2,628 / 973
   * - WNS / TNS at placement (ps)
     - -235 / -14,441
     - -290 / -50,051
     - -144 / -5,992
   * - WNS / TNS on global route wires (ps)
     - -
     - -410 / -84,402
     - -311 / -35,031
   * - hold, ideal clocks (ps)
     - +12.5
     - +12.1
     - +14.4

The overflow now lies between x = 140 and 200 um, at spill memory 2 and the scheduler beside
it, mostly on M2.

The worst paths are in the RTL. At placement (-144 ps) and on the global route's wires
(-311 ps) they run from ``u_alloc.update_valid[0]_reg`` to ``u_alloc.same[2]_reg``, 17 to 18
cells through the lookup correction from the update registers and the merge of returns of one
query. On the wires, an AND3x1 drives 22 fF of wire at a 351 ps slew, which the repair after
global routing would take. Next come the scheduler's candidate select to its read pointer and
read state (``candidate_select[42]_reg`` to ``u_sched.pointer[0]_reg``, 19 to 20 cells, -118
ps at placement), the same read decision as in top-00. Of the 200 worst endpoints on the
wires (516 fail in all), 85 are in the allocator, 92 in the scheduler and its candidate
select and 12 in the victim search.

The static drop on this placement, re-gridded with the slices' halo of 0.54 um and fed at the
32.4 um bump grid, is 4.76% on VDD and 5.83% on VSS at 105 mW (vectorless, TT), against the
top's share of 2.0%. The worst rows lie under the spill memories (top-05).

Not checked: hold with a clock tree, detailed routing, spare-cell reach. The placement check
(``make top-check``) fails on the trial views of the slice, whose scan ports have no timing
arcs (16 ``scan_out`` endpoints unconstrained, ``scan_in[0]`` to ``[15]`` without a path), and
on ``rst_n`` and ``presetn``, which carry only their ``set_max_delay``.
