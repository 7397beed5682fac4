Slice run 03: global route overflow in the east memory column
=============================================================

Global routing of the first clock tree database did not converge. Its first pass ended with
overflow, and the router then spent over half an hour in extra iterations, dropping the clock
tree's non-default rules one net at a time. The run was stopped, and global routing was repeated
in a scratch session with five congestion iterations and ``-allow_congestion`` to read the map.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3               100795         72564           71.99%             0 /  2 / 139
   M4                79272         24972           31.50%             2 /  0 / 11
   M5                95973         51107           53.25%             0 /  2 / 478
   M6                78435         22833           29.11%             1 /  1 / 23
   Total            435264        209141           48.05%             3 /  5 / 651

Every overflowing tile lay between x = 30 and 60 um and y = 38 and 60 um, over the upper pair of
the east memory column and its pin channel. Each pair has about 284 pin nets (write data, read
data, addresses and enables of two memories). The lower pair's nets leave north through the upper
pair's channel, since the memories block M1 to M4, so the upper channel carries about 570 nets.
An 8 um channel gives about 220 M3 and 170 M5 tracks, and M5 over the memories adds about 440
less the power straps. With the flow's 25% layer adjustment that is about 500 tracks against the
demand, and the east column has no other way out because the die edge lies east of it.

.. list-table:: Scratch global routes of the same database
   :header-rows: 1

   * - layer adjustment
     - M3 overflow
     - M5 overflow
     - total overflow
   * - 0.25 on M2 to M6 (flow)
     - 139
     - 478
     - 651
   * - 0.10 on M5 and M6
     - 6
     - 80
     - 88
   * - 0.10 on M2 to M6
     - 0
     - 0
     - 0

The fix addresses the channel and keeps the lower layers' reserve for pin access. The channels
widen from 8 to 10 um (``flow/rcu_slice/floorplan.tcl``), which narrows the logic strip west of
the memories from 10 to 6 um and adds about 55 M3 and 40 M5 tracks to each column. M5 and M6
carry no cell pins and already see the straps as blockages, so their adjustment drops to 0.10 in
``flow/rcu_slice/global_route.tcl``. Both changes rerun the flow from the floorplan (slice run 04).
The layout adjustment of 0.10 on every layer was not taken, because it would have left M2 and M3
crowded for the detailed router at the memory pins.
