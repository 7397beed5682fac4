slice-14: capped route and the route mend
=========================================

The slice rebuilt from committed files on the flow of ``d58edfe`` (RTL of ``510907f``), at the
pinned 12 threads, from the clock tree on: the route cap in ``flow/rcu_slice/layout.mk`` changed
the key of every stage that reads that file. The clock tree and the global route came out as in
run slice-13 (the same slew mend messages, one pin left at 294.8 ps).

Detailed route
--------------

``DETAILED_ROUTE_END_ITERATION`` = 24 stopped the route after 25 passes, in 2 h 32 min on a
machine shared with the top's trial route (top-32, at the lowest priority). Violations after
each pass:

.. code-block:: text

   0: 11547   1: 4279   2: 3914   3: 1154   4: 658   5: 551   6: 501   7: 393   8: 345
   9: 228    10: 100   11: 55    12: 43    13: 25   14: 15   15: 9    16: 9    17: 9
   18: 9     19: 2     20: 2     21: 1     22: 1    23: 1    24: 1

The one violation is slice-13's, at the same place:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_01356_ net:VDD
   	bbox = (12.7670, 73.1860) - (12.7800, 73.1870) on Layer M3

The report written after the tenth pass (``scripts/drc_regions.py``) put 90 of its 100
violations in the top 11 um of the slice, 90 of them west of x = 20 um, against the pin edge.
The 582 pins spread evenly over the edge (93 to 98 in each 10 um), so the corner's crowding
comes from its cells, not from the pins.

Route mend
----------

The ECO stage mends a route that ends with violations before its own steps. Three attempts
were run on this database:

.. list-table::
   :header-rows: 1

   * - Mend
     - Nets routed again
     - Violations after each pass
     - Outcome
   * - Other wires held as special shapes (``flow/b0/eco.tcl``), nets near every pin of the
       violation's net within 2 um
     - 714
     - 4034, 2691, 2797, 2468
     - stopped: the held wires left the freed nets no room in the slice's densest corner
   * - Plain incremental route (``flow/common/route_mend.tcl``), nets with wires within 2 um
       of the violation's box
     - 350
     - 2971, 1099, 913, 478, 385, 321, 281, 269
     - stopped: the passes ran like the main route's stubborn tail, 2 to 10 minutes each
   * - The same, within 0.5 um
     - 59
     - 959, 512, ...
     - running when this record was written

The plain mend's first pass reads hundreds of violations even with 59 nets freed, since the
router finds the pins' access again for the whole block. The B0 route keeps the held wires,
since there the metal must not change; the mend of A0's own route need not, so it now uses the
plain route.

Not run in this record: the ECO steps after the mend, the views, sign-off and the B0 ECO. The
signed-off slice stays slice-10.
