b0-03: the slice's B0 ECO with the router's checker between rounds
===================================================================

The B0 stage of the slice (``make b0-slice``, flow of this commit) on run slice-17's final
database, at the pinned 12 threads, then ``signoff run signoff/rcu_slice_b0.toml --record``.

Cause read before the run
-------------------------

Run b0-02's route ended clean by the router's own count, and sign-off's route check then read
two M3 corner-spacing markers between the new ``lost[2]`` wire and two held nets (``_02024_``
and ``clknet_3_7_0__07498_``). The router's checker (``drt::check_drc``), run on that written
database in a session of its own, reads the same two markers:

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:_02024_ net:lost\[2\]
       bbox = (11.7900, 69.8690) - (11.8080, 69.8710) on Layer M3
   violation type: Corner Spacing
       srcs: net:lost\[2\] net:clknet_3_7_0__07498_
       bbox = (19.2780, 69.8690) - (19.2960, 69.8710) on Layer M3

Run inside the ECO's own session, after the held wires were put back, the same checker read
none: it reads the router's state of the route, where the held wires are special shapes. The
checker also reads markers that name only held nets: 32 in the box of the first round, and on
the signed-off A0 database itself, in a box around ``any_lost``, four at (11.22, 75.78) um on M2
(spacing and end-of-line keep-out of ``_06091_``), which sign-off passed there. Whether they come
from the box's edge cutting wires or from rules that sign-off reads otherwise was not traced.

Change
------

- ``flow/b0/check.tcl``, a step of its own after each round: it reads the written database,
  runs the router's checker in one box around every net routed in the round (1 um margin), and
  appends to the round's route report each marker that names one of those nets. Markers that
  name only held nets are counted and left out, since the held wires passed sign-off in A0.
  It fails when the net list is empty, a net is missing, the checker writes no report, or a
  report line is not read. On the first round's database, whose route is run b0-02's, it read
  the two markers above, so it was seen to find what sign-off found there.
- The rounds also free clock nets that a marker names, not only signal nets, and read the
  checker's escaped bus names.
- ``B0_ROUNDS`` from 3 to 6.

Results
-------

.. code-block:: text

   round   nets routed   router's count   checker: markers naming them
   1       4             0                2 (lost[2] with _02024_, and with clknet_3_7_0__07498_)
   2       6             0                1
   3       7             0                1 (_03659_ with _05754_, at 11.65 65.37 um)
   4       8             0                0

Each marker after the first round lay between a net freed in that round and a held neighbour,
so each round moved the spot by one net; the fourth ended clean. The ECO changed no cell and
no spare gate, reconnected four base-cell pins (``dsp_hold[0..3]_reg/D`` from ``any_lost`` to
``lost[0..3]``), and routed nine nets again, among them one clock net
(``clknet_3_7_0__07498_``).

Sign-off: ``signoff run signoff/rcu_slice_b0.toml --record`` reads SIGNOFF PASS, 29 checks
passing, after the pending rows ``rcu_slice_b0:routing`` and ``rcu_slice_b0:drc`` were taken out
(the run before it passed both and failed only on those rows, which covered nothing):

.. code-block:: text

   slack    setup/func/SS +26.3 ps, hold/func/FF +5.0 ps, hold/func/SS +5.7 ps
   clocks   port skew 36.0 / 34.9 / 34.4 ps at SS / TT / FF (at most 47.15), clock slew 55.6 ps at TT
   electrical  no slew over 320 ps, worst 296.2 ps at SS
   ir       0.33% VSS, 0.29% VDD (at most 1%)
   routing, drc, lvs (0 shorts, 0 opens of 11,621 nets), frozen (ports, placement, base layers,
   pins, pin order, outline), equiv (2,099 registers), bench, gatesim, mutants: pass
   SIGNOFF PASS rcu_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's comparison of the revisions (``scripts/compare_revisions.tcl``) on the same
databases:

.. code-block:: text

   placement: 22732 instances in A0, 22732 in B0, 0 differ
   change: 0 spare gates used, 4 base cell pins on other nets
   wires: 9 of 11621 nets new or rerouted in B0, 0 with pins and no wire
   cells: 169 in A0, 169 in B0, 0 leaf cell layouts differ
   layers that differ: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing,
     M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing
   PASS compare_revisions: rcu_slice

Outcome: kept. The slice's B0 is signed off; the top's B0 still needs a routed A0 top.
