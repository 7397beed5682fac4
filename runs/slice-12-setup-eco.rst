slice-12: setup repaired inside the period, slews repaired again on global-route wires
======================================================================================

A rebuild of the slice from synthesis to sign-off on the flow of ``bf245ab`` (RTL of
``510907f``, unchanged in the slice since), at the pinned 12 threads on a new machine with an
empty build folder. It answers run slice-11, which missed setup by 13.5 ps and one slew.

Changes against run slice-11
----------------------------

* ``SETUP_SLACK_MARGIN = 20``: setup is repaired 20 ps inside the period at global route, since
  slice-11's worst path read 27 ps less on extracted wires than on global-route wires.
* ``flow/rcu_slice/global_route_slews.tcl``: slews are repaired again after the stage's hold
  buffers and legalization, on its final wires.
* The ECO runs a setup step by Vt swaps (``flow/common/eco_setup.tcl``) after the memory clock
  step and ahead of the slew, skew and hold swaps.

Result
------

Detailed route took 63 minutes. ``signoff run signoff/rcu_slice.toml`` reads SIGNOFF FAIL: 27
checks pass, setup and hold among them; electrical and record fail.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 5 pins over; worst _09204_/A 0.3296 ns (at most 0.32), _09840_/C2 0.3206 ns (at most 0.32)
   FAIL  record       32 of 33 items passed
           fail wire_length_um: 1.3433e+05, recorded as 1.2784e+05 (within 2.56e+03)
   setup_slack_ns=0.009778 hold_slack_ns=0.005501 cell_area_um2=1810.6 wire_length_um=1.3433e+05

Setup moved from -13.5 ps (slice-11) to +9.8 ps and hold reads +5.5 ps. The record fails only
because runs/signoff.csv still holds run slice-10's wire length; a passing run is to be
recorded with ``--record``.

Slews: cause
------------

The global-route step's own report, after its second ``repair_design``, still listed six pins
over 320 ps (``_09204_/A`` at 347.3 ps), so that repair left these nets as they were. Read from
the final database:

* ``_01131_``: ``g_port[1].u_port.in_record[14]_reg/QN`` (``SDFHx1``, the only size of the scan
  flop) at y = 76.95 um, at the slice's pin edge, drives the next flop's scan input beside it and
  ``_09204_/A`` at y = 5.67 um, about 71 um away. ``_00864_`` (``in_record[1]_reg`` to
  ``_09444_/A``) is the same case.
* ``net2257``: ``place2258`` (``BUFx2``) at y = 75.06 um drives eight multiplexer inputs, four
  at y = 7.8 to 8.4 um and four at y = 44.8 to 46.2 um.

The ECO can swap Vt only, so it took the worst from 347 to 330 ps. The fix is a buffer near the
flop on the first kind and a larger driver on the second, on the global-route stage's wires;
why ``repair_design`` passed over these nets was not found. Not yet run. 346 signal nets of the
slice have a bounding box over 60 um and pass, so a wire-length limit for every net was not
taken.
