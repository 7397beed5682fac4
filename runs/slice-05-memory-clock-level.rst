Slice run 05: memories clocked one tree level earlier
=====================================================

The clock stage now feeds each memory's clock buffer from the net one level above the leaf of the
read-line registers (``flow/common/cts_post.tcl``), as slice run 04 proposed. Placement was kept,
and the flow ran again from the clock stage.

At the clock stage the hold repair is unchanged (1,625 endpoints, 1,961 buffers), because the
memory pins were not where hold failed with placement parasitics. The memories' clock latency at
TT fell from 220 to 244 ps to 180 to 200 ps, against 160 to 240 ps at the registers. Global
routing then converged without overflow, and its hold repair shrank from about 900 buffers to
179, none of them at a memory pin. The incremental route after repair took 20 s, where slice
run 04 had stopped in the non-default-rule loop.

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 182 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 179 hold buffers.
   Took 20 seconds: global_route -end_incremental ...
   M3               99772         62280           62.42%             0 /  0 /  0
   M5              110641         52915           47.83%             0 /  0 /  0
   Total           471283        192929           40.94%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - slice run 04
     - slice run 05
   * - memory clock latency at TT
     - 220 to 244 ps
     - 180 to 200 ps
   * - worst clock pin slew at TT
     - 27 ps
     - 27 ps
   * - setup WNS at SS after the clock stage
     - +60.9 ps
     - +58.7 ps
   * - port registers, farthest from the mean at SS
     - 15 ps
     - 22 ps
   * - hold endpoints at global route (10 ps margin)
     - 387, worst -16.3 ps
     - 182, worst -11.8 ps
   * - hold buffers at global route
     - about 900
     - 179
   * - overflow after repair
     - not converged, stopped
     - 0
   * - cell area after global route
     - -
     - 1,742 um2 (61.3% of the area the memories leave)

Slack figures here rest on placement or global-route parasitics and on the memories' typical-only
Liberty view with a 10% derate, so they are estimates until extraction. Detailed routing started
from this database.
