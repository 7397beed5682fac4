b0-01: trial B0 ECOs of both levels
===================================

The B0 stage (``flow/b0.mk``, ``flow/b0/``) applied to each level's routed A0 database, every
wire outside the changed nets held.

Slice
-----

First trial, on run slice-10's database: no gate and five nets changed (the port hold change
needs only metal), and five route violations were left, since the route was held to eight
passes. Second trial, on run slice-12's database (flow of ``bf245ab``): 16 route violations
left after the ECO route.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16.
   [INFO FLW-0978] 16 violations left by the route

Top
---

One trial, on run top-18's database (older A0 RTL): four spare ``NAND2x1`` gates and 18 nets;
``scripts/compare_revisions`` read the cells in place and only M1 to M6 and V1 to V5 differing,
PASS. Setup at SS through the new claim gates read -134 to -194 ps (``second_line[1]`` arriving
at 976 ps on that RTL), so the trial does not meet timing. The top has no routed database on
the RTL of ``23799fe`` (runs top-22 to top-30), so the trial on the final A0 that B0 readiness needs
is not yet run. The tie cells and the OR4 of ``any_lost`` are left without loads by the change.

Sign-off of the second slice trial
----------------------------------

``signoff run signoff/rcu_slice_b0.toml`` reads SIGNOFF FAIL: 24 checks pass, among them
``frozen`` (ports, placement, base layers, pins, pin order, outline), equivalence to the
patched RTL and the B0 bench (random lanes 8.341 cycles a line). It fails on:

.. code-block:: text

   FAIL  lvs          fail shorts: 1 shorts: VDD to VSS to _00873_ to lost[0]
   FAIL  routing      Metal_Spacing/M3: 6, VDD and lost[0] at 7.373 74.250 um ...; Corner_Spacing/M3 and V3 cut spacing: 1 each
   FAIL  drc          M3.S.6 at (13.67, 77.55)
   FAIL  mutants      83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   FAIL  electrical   A0's five slews (run slice-12)
   FAIL  record       runs/signoff.csv has no row for rcu_slice_b0

The route's violations are the new ``lost`` nets against the supply straps near the pin edge;
the mutant score is below the limit on the B0 bench of the slice and each survivor needs a
better test.
