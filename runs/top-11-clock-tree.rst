top-11: M5 closer in the band, spill memory 2 moved, first clock tree
======================================================================

The RTL of ``f963012`` was placed again with two changes against top-10, and then given its
clock tree.

In top-10 the worst drop sat on clusters of strong buffers on the band's first rows, where a
cell's current ran along the M1 rails to M5 straps 5.4 um apart. The band's M5 pairs now stand
2.7 um apart, which takes about one M5 track in seven. The nets crossing the band peaked near
x = 190 um (2,493), at the east end of slice 2, where spill memory 2 closed M2 to M4 over the
top 8.4 um of the band. The memory now stands flush with its slice's west end (x = 145.75 to
179.35 um), where about 1,700 to 2,000 nets cross. The M9 pairs were also centred on the bump
columns (VDD 1.6 um west of each column, VSS 1.6 um east).

Static drop
-----------

.. code-block:: text

   VDD  Worstcase IR drop: 1.29e-02 V     spill memory 1 (its pins on M4)
   VSS  Worstcase IR drop: 1.23e-02 V     spill memory 2

Both rails are now within the top's 2.0% (14 mV): 1.84% on VDD and 1.76% on VSS, with 50.6 mW
of the top's cells (vectorless) and 77.6 mW of memories and slices. The slices read 4 to 8 mV
on VDD and 10 to 11 mV on VSS, and the band no more than 8 mV. The points that signoff takes as
its sources (every 2 um along each bump's strap under its 16 um pad, 174 on VDD and 168 on
VSS) were written by the same analysis.

Clock tree
----------

The slice's views were taken from the routed slice, whose clock pin carries clock-tree arcs of
184 to 274 ps at SS. The spill memories were taken off the clock net (``FLW-0940``: 8 pins) and
hung on the register tree afterwards, each beside the leaf buffer of most of the registers
that drive it.

The first attempt timed ``scan_en`` and ``scan_mode``, which the flow leaves free for hold
repair, against the 943 ps period with the return ports' 425 ps input delay. Their fan-out to
every scan flop then failed on 7,232 endpoints (-562 ps) and the repair made no headway. The
clock stage now reads ``flow/cabinet_rcu/backend.sdc``, which is the functional SDC with setup
from both ports left out. Hold from them is kept, and shift timing stays with the shift SDC.

The second attempt started repair at -260 ps on 529 endpoints, most of them clock-gate enables
and the allocation stage, and after 20 minutes and 380 moves stood at -82 ps without having
finished. Repair after the tree now stops at 5% of the total negative slack.

The third attempt finished in 2,121 s, 1,969 s of it in repair:

.. code-block:: text

   final |  7 | 1060 | 12 | 0 | 22 | +0.0% | -81.344 | -6583.9 | -81.3 | 1 | _79999_/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 5776 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8985 hold buffers.
   wns max -81.59
   worst slack min 9.44

Clock arrival at SS after the tree (placement parasitics, ps):

.. list-table::
   :header-rows: 1

   * - Pins
     - Earliest
     - Mean
     - Latest
   * - slice clock pins (views' internal latency 184 to 274 more)
     - 236
     - 240
     - 244
   * - clock-gate clock pins (229)
     - 80
     - 442
     - 470
   * - register clock pins (8,139)
     - 166
     - 535
     - 574

The tree builder read the slices' clock-tree arcs and drove their pins about 295 ps before
the top's mean, so the slices' registers see their clock between 420 and 518 ps, up to
115 ps ahead of the top's registers. The one setup failure left is a clock-gate enable whose
gate sits early on the tree. Hold was repaired at SS and FF together with 8,985 buffers
(2.3% of the area). The worst hold misses were on the scan inputs of the writeback output
registers, whose clock gate drives 1,073 registers.

Global route
------------

The placement-level global route (``make top-grt``, 30 rounds of rip-up allowed) needed ten
rounds and ended clean:

.. code-block:: text

   M2   598473   238207   39.80%   0 / 0 / 0
   M4   607420   238475   39.26%   0 / 0 / 0
   M6   458195   138524   30.23%   0 / 0 / 0
   Total  3379279  1050290  31.08%  0 / 0 / 0
   [INFO GRT-0303] Global routing runtime = 00:07:12
   grt setup: wns -248.8 ps, tns -41060.2 ps, 596 endpoints

``make top-route`` then stopped in the flow's global-route step, in pin access, before any
routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_slice\[0\].u_spill.u_mem.u_macro/rdata_out[0] (fakeregfile_128x64).

The turned memories' M4 pins face south, across the layer's direction. In a scratch session
on the clock-tree database with the whole supply grid removed, pin access failed on the same
pin with the memories at R90 and at MXR90. With the memories at R0 it ran five minutes
without that error and was stopped unfinished. The turned memories, and not the grid, are
therefore the cause, and detailed routing was not reached.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-10
     - top-11
   * - WNS / TNS at placement, SS (ps)
     - -111.0 / -6,689
     - -133.8 / -10,842
   * - global-route overflow (placement)
     - 538
     - 0
   * - WNS / TNS on global-route wires (ps)
     - -309.5 / -40,936
     - -248.8 / -41,060
   * - static drop VDD / VSS at TT
     - 2.2% / 2.8%
     - 1.84% / 1.76%
   * - WNS / TNS after the tree (ps)
     - -
     - -81.6 / -82.9 (one endpoint)
   * - hold after the tree (ps)
     - -
     - +9.4
   * - cell area (um2)
     - -
     - 7,104 placed, 8,394 after the tree

Stage times: floorplan 110 s, placement 636 s, static drop 95 s, clock tree 2,121 s,
placement-level global route 471 s.

Not checked: detailed routing, antennas, fill, the final views and GDS, the drop with the
workload's activity, signoff's own IR run, and hold at the fast corner on routed parasitics.
