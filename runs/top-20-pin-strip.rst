top-20: density held down above the slices' pin edges, double spacing on the trunks only
========================================================================================

A build of the top from synthesis to detailed route at the pinned 12 threads, on the RTL of
``5216088`` with slice-10's views and the flow of ``7b9898c``. It answers run top-18's detailed
route, which did not converge in a session.

Diagnosis
---------

Run top-18's violation reports, read by rule, layer and place:

* after the router's second pass, 23,674 listed violations, 91% of them on M2 to M4 (end-of-line
  keep-out on M2 5,121, M3 spacing 2,817, M4 keep-out 2,426, shorts on M2 2,279), and 70% in
  the 30 um above the slices' north edges (y 80 to 110 um);
* after the sixth pass, 3,221, of which 3,188 lay in y 80 to 110 um, in two spots: over slice 0's
  east end and the channel beside it (x 50 to 80 um, density 85 to 100% of the rows, 221
  ``BUFx24`` clock buffers and 57 clock gates in 360 um2), and over slice 2's west half (x 140 to
  170 um, 60% dense but about 20 signal pins per um2: the line table's owner registers and
  their multiplexers);
* of the 1,328 nets named in those 3,221, 1,050 are the top's own signal nets, 200 clock nets
  (110 of them with the tree's double spacing, mostly a clock gate's output and its first
  buffer) and only 20 nets of the slices' pins.

Each slice brings 582 pins up on M5 along its 60.48 um edge, so about half of M5's tracks above
a slice are pin escape, and those nets turn on M4 and M6 near the edge. Global route saw no
overflow there, since it reads no pin access, and the placer put the band's densest logic in
that strip at the uniform target density of 0.60.

Changes
-------

* Global placement sees two partial placement blockages over the core's width: at most 50% of
  the density in the first 12 um above the slices' edges and 70% in the next 12 um
  (``flow/cabinet_rcu/strip.tcl``). They are removed ahead of detailed placement.
* Global route keeps 0.40 of M2 and M3, 0.35 of M4 and 0.50 of M5 in reserve over each slice in
  the first 12 um above its edge (``flow/cabinet_rcu/global_route.tcl``).
* The tree's double spacing stays on the 34 trunk nets and leaves the 564 nets behind clock
  gates (``flow/cabinet_rcu/post_cts.tcl``).
* The slices' views, written with the slice's own 5% derates, are read with no further late
  derate and an early derate of 0.95 / 1.05 (``func.sdc`` and ``shift.sdc``), in place of the
  flow's 0.80 early derate of run top-19.

The run's release of the blockages also removed the five full blockages over the channels and
bays, whose maximum density reads 0, ahead of detailed placement. Those areas hold no rows. The
committed release keeps them, and detailed placement repeated with it on this run's database
placed all 54,501 instances where the run did.

Results
-------

.. code-block:: text

   [INFO FLW-0980] placement density at most 50% from y 81.54 to 93.54 um
   [INFO FLW-0980] placement density at most 70% from y 93.54 to 105.54 um
   [INFO FLW-0977] placed setup before repair: wns -113.5 ps, tns -49683.8 ps
   [INFO FLW-0978] placed setup after repair, before legalization: wns 0.4 ps, tns 0.0 ps
   [INFO FLW-0960] 2324 port registers, clk: 2240, mean 611.9 ps, from -35.0 to +22.2 ps; pclk: 84, mean 172.3 ps, from -2.4 to +2.9 ps after balancing
   worst slack max -30.52
   worst slack min 8.13
   [INFO FLW-0982] double spacing kept on 34 trunk nets, taken off 564 nets behind clock gates

Global route ends without overflow (36.1% of M2 to M7 used), at -21.6 ps of setup after its
repair (``wb_ready`` to ``wb_data[445]_reg``, through the load enable's buffer tree) and +8.9 ps
of hold. The tree's repair inserted 1,681 hold buffers in its last pass, against 4,296 in run
top-19 with the 0.80 early derate.

.. list-table:: Violations after each pass of detailed routing
   :header-rows: 1

   * - Pass
     - top-18
     - top-20
     - top-20 time (min)
   * - 0
     - 55,730
     - 43,907
     - 9.8
   * - 1
     - 24,343
     - 15,464
     - 11.5
   * - 2
     - 22,595
     - 14,322
     - 9.8
   * - 3
     - 7,706
     - 2,752
     - 7.0
   * - 4
     - 4,463
     - 1,298
     - 3.9
   * - 5
     - 3,221 (stopped in the next pass)
     - 848
     - 2.0

The strip above the slices routed clean from the fourth pass on. From the tenth pass every
violation left (447) lay in one spot, x 140 to 180 um and y 110 to 120 um, just above the second
blockage, where the line table's compares (452 ``XNOR2x2``, 418 ``OA22x2`` and 259 ``AND4x1`` in
560 um2) had heaped: 57% of the rows by area, but about 20 pins per um2. From there the router
worked on one tile at a time, on one core, and each pass took longer (5 to 14 minutes): 399,
374, 233, 200, 199 and 99 violations after passes 10 to 15. Pass 16 alone took 41 minutes (88
left), then the count fell to 7 after pass 22 and to one from pass 32 on, 3 h 20 min into the
route, an M3 spacing between a signal net (``_13855_``) and VSS at (169.47, 111.76) um, in the
heap. The router then ran stubborn-tile passes of one to four minutes each at that one
violation, until its 54th pass, which had run for 37 minutes on one tile without ending when
this record was written, 4 h 24 min into the route. The route had not written its database, so
the run has no ECO, GDS or sign-off.

Next: run top-21 holds the density in three steps of 12 um (50, 65 and 80%), so that the
compares are not heaped against the strip's edge.
