Slice run 04: wider memory channels, then hold at the memory inputs
===================================================================

With 10 um channels the flow ran again from synthesis, since the views' change to ``func.sdc``
(no driving cell while views are written) changes the synthesis key too. Placement and the scan
checks passed as before (53.1% of the area the memories leave, 2,083 flops on four chains). The
clock stage put 1,961 hold buffers in, against 1,653 in slice run 02, and setup came out better.

.. code-block:: text

   [INFO RSZ-0046] Found 1625 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1961 hold buffers.
   worst slack max 60.88
   worst slack min 8.10

Global routing then converged without overflow in its first pass:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3                99772         64611           64.76%             0 /  0 /  0
   M5               110641         56284           50.87%             0 /  0 /  0
   M6               101325         21699           21.42%             0 /  0 /  0
   Total           471283        201051           42.66%             0 /  0 /  0

Repair on global-route parasitics found no setup violation, but 387 hold violations, nearly all
at the lane memories' ``wdata_in``, ``waddr_in`` and ``wen_in`` (worst -16.3 ps, total
-1,447 ps), and put in about 900 more buffers (+1.8% area) in the memory channels. The
incremental route that follows overflowed again and started dropping the clock nets'
non-default rules one net at a time, as in slice run 03. It was stopped before detailed routing.

The cause lies in where the memories are clocked. The clock stage hangs each memory beside the
leaf of the ungated registers behind its inputs, which are the read-line registers. The write
data, address and enable come from the bank's write registers, which sit behind clock gates and
are clocked earlier than that leaf, so every write pin needs about 50 ps of hold from buffers.
The memories' write pins have over 500 ps of setup slack and their read data has 218 ps of
clock-to-output, so clocking each memory one tree level earlier than its write registers
removes the hold demand at little cost. That change to ``flow/common/cts_post.tcl`` is slice
run 05.

.. list-table::
   :header-rows: 1

   * - figure
     - slice run 02 (8 um)
     - slice run 04 (10 um)
   * - placed cell area
     - 1,511 um2
     - 1,509 um2
   * - hold buffers at the clock stage
     - 1,653
     - 1,961
   * - setup WNS at SS after the clock stage
     - +24.4 ps
     - +60.9 ps
   * - register clock latency at SS (min, mean, max)
     - 267, 287, 325 ps
     - 248, 275, 319 ps
   * - port registers, farthest from the mean at SS
     - 21 ps
     - 15 ps
   * - global route overflow, first pass
     - 651
     - 0
   * - hold repair at global route
     - not reached
     - about 900 buffers, memory write pins
