slice-11: spare clusters sized for the growth after placement
==============================================================

A rebuild of the slice from synthesis to sign-off on the flow of ``271c0af``, which sizes the
spare clusters for the area that repair, the tree and hold buffers add after placement. It also
carries the two shared-script changes of ``5216088`` that the slice had not been rebuilt with
(the clock stage's per-clock port balance and the inverter trace of scan stitching). Placement,
tree and global route ran at 3 threads, the route and the later stages at the pinned 12, beside
run top-20's route.

Change
------

Run slice-10's clusters took 2.40% of the placed cell area and 1.95% of the final, since the cells
grew from 1,479 to 1,788 um2 after they were placed. Whole extra sets per cluster had left the
repair's incremental global route unfinished. Each cluster now takes the first members of one
more set until the spares reach 2% of the placed area times ``SPARE_GROWTH`` (1.25 for the
slice).

.. code-block:: text

   [INFO FLW-0910] 13 spare clusters of 2 sets and 6 more cells, 41.1 um2 (2.78% of 1479 um2 of cells)
   [INFO FLW-0960] 1159 port registers, clk: 1159, mean 307.1 ps, from -18.0 to +12.6 ps after balancing
   rcu_slice: 13 spare clusters, 40.6 um2 of spares in 1807.8 um2 of cells (2.24%), farthest cell 17.9 um from a cluster (_08595_)

Global route ended without overflow (47.8% of M2 to M6) at +70.9 ps of setup and +9.6 ps of
hold. Detailed route took 22 passes and 66 minutes on a shared machine (slice-10: 13 passes), the
last four violations being M3 signal wires against the supply straps in the north-west corner,
near the pin edge.

Sign-off
--------

``signoff run signoff/rcu_slice.toml`` on the result reads SIGNOFF FAIL: 25 checks pass (among
them bench, equivalence, LVS, DRC, routing, IR and the clocks), and three fail.

.. list-table::
   :header-rows: 1

   * - Check
     - slice-10
     - slice-11
   * - setup at SS
     - +1.4 ps
     - -13.5 ps, 24 of 4,832 endpoints, ``g_bank[0].u_bank.read_line[1]_reg`` to
       ``u_valid.valid[270]_reg``
   * - hold
     - +2.5 ps
     - +3.5 ps
   * - slew at SS
     - pass
     - one pin over, ``_09204_/A`` at 328.5 ps against 320 ps
   * - spares
     - 1.95%
     - 2.24%, farthest cell 17.9 um
   * - wire length
     - 127,841 um
     - 133,330 um (the record check fails on it, 4.3% over)
   * - cell area
     - 1,788 um2
     - 1,808 um2

The lock check read N/A, since the run was made from a worktree outside the project's usual
place; the other checks do not depend on it. The spare target is met, but the slice's thin setup
margin did not survive the new placement, and the ECO's Vt swaps could not recover it. Slice-10
stays the signed-off slice, and the top is built on its views. Next: a setup repair in the
slice's ECO for the 24 endpoints (from the banks' line registers to the valid flags), then the
rebuild again.
