slice-20, top-46, b0-08 and b0-09: make signoff's targets from a clean checkout
==============================================================================

What ran
--------

A clean clone of ``93ab44f`` with an empty build folder, on this machine (15 cores, 47 GB),
flow threads pinned at 12. The targets of ``make signoff`` ran in this order, some side by side
to fit the session, so the one target's wall time was not measured:

1. ``make slice-views slice-scan-sim`` (slice-20), with ``make top-synth`` beside it;
2. ``make top-final`` (top-46), with ``make signoff-slice b0-slice signoff-slice-b0`` (the B0
   slice, b0-08) beside it;
3. ``make b0-top`` (b0-09) and ``make top-scan-sim``, and the light script checks;
4. ``make signoff-top`` and ``make signoff-top-b0`` side by side, with ``make script-flat-timing
   script-faults script-revisions`` (the clone pulled ``1166b3e`` for these, which changes no
   stage's inputs).

The umbrella target ``make signoff`` was not run in one piece. In the clone, which stands
outside the project's own folder tree, signoff's lock check read N/A; it passes in the project's
checkout.

Wall times, from the stage lines of the logs: the slice 42 minutes from synthesis to its views
(route 33), the top 130 minutes to its final GDS (floorplan 1, placement 6.5, tree 9, route
stage 30.5, detailed route 72.6 over seven passes to 0 violations, ECO 6.7, final 3.7), the B0
slice 6, the B0 top 76 with six routing rounds, the slice's and the B0 slice's sign-offs 5 each,
and the top's and the B0 top's sign-offs about 30 each side by side.

The claim gate's inputs
-----------------------

Read on top-46's databases with a probe: at the floorplan every claim gate
(``u_alloc.g_b0[p].u_gate/_0_``, ``AND2x4``) has the offer on input A and its tie-high net on
input B. After placement, port 1's gate is ``AND2x6`` in SLVT with the tie on A and
``u_alloc.offer[1]`` on B. The placement's setup repair (``place_repair.tcl``) sizes and swaps
the inputs of commutative gates. Top-45, built from the same flow files in an earlier build
folder, had not swapped them.

The edit (``flow/b0/top.tcl``) takes the one input of each gate that a tie-high cell drives,
and fails with FLW-0990, naming both inputs, unless exactly one of the two is tied. On top-46
it wired input A of port 1 and input B of ports 0, 2 and 3. ``scripts/run_script_faults.sh``
runs the edit alone (``scripts/b0_top_edit.tcl``) on two broken copies of the placed top, one
with no input tied and one with both tied, and both fail with FLW-0990 (``faults: 12 passed, 0
failed`` in this run).

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (make signoff's run)
     - Main figures
   * - ``rcu_slice`` (slice-20)
     - SIGNOFF PASS, the record check included
     - setup +26.4 ps at SS, hold +2.0 ps at FF; port skew 36.0 ps at SS; clock slew 55.6 ps
       at TT; no pin over 320 ps (worst 296.2 ps); 8,682 cells; 20.86 mW
   * - ``rcu_slice_b0`` (b0-08)
     - SIGNOFF PASS
     - setup +26.3 ps at SS, hold +2.0 ps at FF; its router's checker read 2, 1, 1 and then
       no marker on the routed nets over four rounds
   * - ``cabinet_rcu`` (top-46)
     - SIGNOFF FAIL: slack and record; open: clocks, electrical
     - setup -69.3 ps at SS (122 of 18,805 endpoints, ``stalled[0]_reg`` to ``_87136_/ENA``);
       hold -3.8 ps at FF (3 endpoints, new); port skew 63.0 ps at SS (54 of 2,253), 38.7 and
       30.8 ps at TT and FF; clock slew 117.1 ps at TT (18 pins); 18 pins over 320 ps (worst
       442.2 ps); LVS, routing, DRC, rtl, IR (VSS 1.84%, VDD 1.96%) pass; 142.9 mW; coverage
       99.73% / 99.43%; mutants 90% and 95% in control
   * - ``cabinet_rcu_b0`` (b0-09)
     - SIGNOFF FAIL: rtl, routing, ir, lvs, record; open: drc, slack, clocks, electrical
     - 19 LVS shorts, VDD to VSS among them; 660 routing markers (111 shorts); 171 DRC
       markers; setup -530.1 ps at SS through the claim gates; hold -5.9 ps at FF. The rtl and
       ir failures are pending rows under which nothing failed (the B0 RTL's registers and
       VSS now pass)

The top's record check failed on setup alone: -69.3 ps against the -26.3 ps that top-45
recorded, outside 2% of the period. With the pending rows giving this run's figures, the top's
and the B0 top's sign-offs were run again in the project's checkout with ``--record``, side by
side, on the same databases: the top read SIGNOFF OPEN (26 passed; open: slack, clocks,
electrical), with the lock check passing. The B0 top's run was killed for memory by the kernel
(its process at 7.1 GB resident) while the top's sign-off and a CI dry run ran beside it, and
was started again alone: SIGNOFF OPEN (25 passed; open: routing, drc, lvs, slack, clocks,
electrical).

The top, top-46 against top-45
------------------------------

Top-46 parts from top-45 at placement: the placement's repair started from -190.7 ps
(FLW-0977) and ended at -6.0 ps; the tree stage ended at -43.6 ps (top-45: -2.7 ps) after 4,855
hold buffers; the route stage added 1,433 hold buffers and ended with hold at -0.4 ps on
global-route wires; the ECO's Vt swaps took setup from -100.5 to -69.3 ps (665 cells) and hold
from -5.5 to -3.8 ps, and left 36 pins over the slew limit. The cause of the difference between
the two builds has not been read.

Flat timing (``scripts/flat_timing.tcl`` on top-46): setup -69.26 ps at SS, as signoff; hold
-15.76 ps at FF at ``g_port[0].u_input.record[103]_reg/D``, a path from the return inputs, and
-2.57 ps at TT at ``g_slice[2].u_spill.pack_left[1]_reg/D``. Not read further.

The B0 top's rounds
-------------------

Each round starts again from the A0 database and frees the signal nets that the earlier rounds'
markers name. The checker read 12 markers on 13 routed nets after the first round, then 29 on
24, 61 on 45, 153 on 85 and 678 on 198: each round freed more held nets near (110, 107) um, and
the router left more among them. The flow keeps the last round's route, so the B0 top ends with
the most markers. On top-43 (b0-06) one round left 9 markers. This is recorded as a miss in
``signoff/pending``; the rounds' rule has not been changed.

Script checks
-------------

All pass on top-46 and slice-20: four-state reset, spares, utilization, pin order, SLVT share,
the revision comparison of the slices, scan shift simulation (slice 2,345 bits, top 30,302 bits
over 27 chains) and the twelve fault cases. Flat timing fails as given above.
