top-22 to top-30: global route overflows at the second spill memory on the RTL of 23799fe
=========================================================================================

Nine runs and trials of the top on the RTL of ``23799fe`` (the B0 condition nets formed from
registers of their own), slice-10's views and the pinned 12 threads, each carried to global
route or stopped there. None reached a global route without overflow, so none went on to
detailed routing. Their databases were on a machine that has since been replaced; the figures
below were read from their logs and placements at the time.

Diagnosis
---------

On this RTL the global placer puts the victim search at the west end of the band, where run
top-20 (RTL of ``5216088``) had it at the east end: the ages' mean x is 35 um against 246 um,
and run top-21 did the same. The line table (mean x 134 to 160 um) and the owner registers
(155 to 188 um) move east with it, against the column of spill memory 2 (x 192 to 200 um,
y 116.8 to 150.4 um). Nets across x = 195 um rose from 1,069 to 1,922, and nets from the top's
logic to its logic across it from 345 to 1,136. Over the memory only M6 carries east-west
wires (capacity 8 a global-route tile, 9 to 10 used), and 1,100 of run top-23's 1,537
overflowed edges lie at that column. Run top-21's overflow, first read as the cost of its third
density step, has the same cause.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against top-20's flow
     - Result
   * - top-22
     - global-route reserve M2 0.50, M3 0.40, M4 0.25
     - overflow 8,819 / 7,309 / 6,486 after 5 / 10 / 15 extra iterations; after the tree setup
       -19.3 ps, hold +9.6 ps with 1,914 hold buffers
   * - top-23
     - none (the baseline on this RTL)
     - overflow 2,889 / 2,299 / 1,339 / 1,537 after 5 / 10 / 15 / 20
   * - top-24
     - legalization padding of one site on 11 compare masters (spares none), M3 reserve 0.40
     - overflow 3,043 / 2,563 / 1,494 / 1,706; 4,492 hold buffers after the tree
   * - top-25
     - a fence for the victim search at the east end
     - the global placer gave the region -19% utilization and diverged
   * - trials
     - placements seeded offline: victim search moved east, then fixed east; victim search and
       scheduler fixed in the middle
     - re-spread drifted the victim back to x = 87 um; fixed east, the scheduler moved to
       x = 160 um and the crossings rose to 2,422; both in the middle, over 2,500
   * - top-26
     - routability mode (RUDY, inflation at most 1.5)
     - victim search still west, 1,957 nets across x = 195 um
   * - top-27
     - routability mode on global-route congestion
     - too slow for the session; stopped in placement
   * - top-28
     - no reserve on M6 over the memories, nor on M2 and M4 in the cut rows under them
     - overflow 3,864 / 3,211 / 2,096 / 2,593
   * - top-29
     - partial placement blockage of 30% under each memory column (16.4 um wide), with
       top-28's relief and top-24's padding
     - 1,688 nets across x = 195 um; overflow 1,821 / 1,670 / 1,292 / 1,510, not converging;
       after the tree setup -8.2 ps, hold repair stopped after 16 buffers (RSZ-0064, -73.6 ps)
       and the mop-up added 145 at 49 endpoints
   * - top-30
     - a density-0 column under memories 1 and 2 only
     - detailed placement stopped with DPL-0033; the cause was not found

Conclusion
----------

The demand at the second memory's column has to fall to about top-20's 1,100 nets, or its
capacity has to rise; the reserve, padding, blockage and routability changes above did neither
enough. Still untried: the cause of the victim search's move inside the placer, a placement
seeded from a committed arrangement of the units, other memory positions within the own
check's rule (each memory centred over its own slice) and the plan's (the middle units between
ports 0 and 2), and RTL changes to the line table's compares. The flow of main is still run
top-20's, which on this RTL overflows global route.
