Slice run 07: M2 rails, denser straps and fixed spare clusters
==============================================================

Slice run 06 failed sign-off on the static drop, on 60 V1 corner markers at the supply via
stacks, on six slews and on the assertions in the gate simulation. This run rebuilt the slice
from the floorplan with the changes that record proposed: M2 rails over the M1 rails, M5 straps
every 2.7 um and every 1.35 um over each memory, repair 10% inside the slew and load limits, and
assertions that start once a reset has acted. The RTL of the slice is functionally unchanged
(its netlist differs from run 06 only in source-line attributes).

Placement first failed the floorplan check twice on the spare cells. With the sites planned at
90% of the reach, 21 cells still lay beyond 20 um from a cluster, because legalization had
spread clusters in the memory channels over up to 21 um (a cluster of 23 cells from x = 23.4 to
44.5 um). With each cluster placed as a fixed block on legal sites, 44 cells in the bottom of the
middle channel were still out of reach, because the coverage had been planned from the sites
rather than from the placed clusters. Coverage is now taken from the placed clusters, and a
further cluster goes to each cell that none reaches. The check then passed with 14 clusters and
2.47% of the cell area.

.. code-block:: text

   FAIL 21 cells lie more than 20.0 um from a spare cluster, such as place2364
   FAIL 44 cells lie more than 20.0 um from a spare cluster, such as place2371
   utilization 54.7%, spares 2.47%, 14 spare clusters, 2083 scan flops
   PASS rcu_slice: floorplan and scan targets

Detailed routing took 99 minutes (on a shared machine) and ended with no violations after
the seventh iteration, against 69 minutes in run 06. The M2 rails and the M3 and M4 landings
of the denser via stacks raised the violations after the first iteration from 6,508 to 7,788.

The sign-off run (``signoff run signoff/rcu_slice.toml --record``) passed the drop, the deck,
timing, equivalence, layout against schematic, routing and crossings. Two checks still fail:

.. code-block:: text

   PASS  ir           drop/VDD 0.57914 % (at most 1), 4.05 mV at memory_clock_buffer_6
                      drop/VSS 0.45386 % (at most 1), 3.18 mV at g_bank[3].u_bank.u_mem.u_macro
   PASS  drc          3 of 3 items passed
   FAIL  electrical   slew/func/SS: 36 pins over; worst _10796_/A2 0.3266 ns (at most 0.32)
                      slew/func/FF: 61 pins over; worst _10796_/A2 0.3392 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/clk: 0.047422 ns (at most 0.04715), 9 of 1160 port registers over

The bench, coverage, mutant and gate-simulation items of this run read the testbench from before
its eviction bound was corrected, so they failed on ``test=evict`` and are not counted here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 06
     - Slice run 07
   * - static drop, VDD / VSS (signoff)
     - 1.57% / 1.70%
     - 0.58% / 0.45%
   * - V1 corner markers
     - 60
     - 0
   * - slew misses at SS
     - 6
     - 36
   * - setup / hold WNS (signoff)
     - +19.8 / +3.3 ps
     - +25.4 / +5.0 ps
   * - cell area
     - 1,765 um2
     - 1,778 um2
   * - wire length
     - 112,489 um
     - 119,773 um

The slews are repaired next by an ECO on the routed database, since the flow's repair works on
estimated wires, and so are the nine late port registers.
