slice-13: slews mended on global-route wires
============================================

The slice rebuilt from committed files on the flow of ``a13d09d`` (RTL of ``510907f``, unchanged
in the slice since), at the pinned 12 threads, on a machine that had lost the earlier build.

Cause
-----

Run slice-12 left five pins over the 320 ps limit at SS. Each sat at the far end of a net of
about 71 um, from a port register at the pin edge (``SDFHx1``, the only scan flop size) or from a
``BUFx2``. The global-route stage's ``repair_design`` left those nets as they were, and its own
report after the repair still read 347 ps at ``_09204_/A``.

Fix
---

``flow/rcu_slice/global_route_slews.tcl`` now lists the pins still over the limit less
``SLEW_MARGIN`` (288 ps) at every corner after ``repair_design``. A buffer or inverter driver of
such a net takes a stronger size of its own Vt, and any other driver gets a ``BUFx4f`` beside it
for the loads more than 15 um away.

.. code-block:: text

   _09204_/A                             320.00  347.26  -27.26 (VIOLATED)
   [INFO FLW-0985] slew on _01131_: slew_mend_0 beside g_port\[1\].u_port.in_record\[14\]_reg (SDFHx1_ASAP7_75t_L) for 1 far loads
   [INFO FLW-0985] slew on _00864_: slew_mend_1 beside g_port\[0\].u_port.in_record\[1\]_reg (SDFHx1_ASAP7_75t_L) for 1 far loads
   [INFO FLW-0983] slew on net2257: place2258 BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
   [INFO FLW-0986] 10 pins over 288 ps on 3 nets: 1 drivers resized, 2 buffers inserted
   [INFO FLW-0987] 1 pins over 288 ps after the mend

The one pin left reads 294.8 ps (``_08696_/A``), inside the limit.

Detailed route
--------------

The route went down to one violation by its 15th pass and then stayed there:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_01356_ net:VDD
   	bbox = (12.7670, 73.1860) - (12.7800, 73.1870) on Layer M3

The net joins ``g_port[2].u_port.entry_line[4]_reg/QN`` to three loads in a cluster of port
registers under the supply vias near the pin edge. Slice-12's route of the same netlist ended
clean. The router's later passes ("stubborn tiles") ran 5 to over 30 minutes each, partly on a
machine shared with a top route. After 4 h 15 min, in its 46th pass, the route still read the
one violation, and it was stopped at the session's end without writing a database. The ECO
stage now mends such a route before its own steps (``flow/common/route_mend_nets.tcl``), which
has not yet run on a routed database. A cap on the route's passes would let the mend take over
sooner; the number is to be set from the next route's convergence.

Not run in this record: the ECO, the views, sign-off and the B0 ECO on this database.
