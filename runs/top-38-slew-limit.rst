top-38: the transition limit in the top's constraints
=====================================================

Trial top-38 ran the flow of ``cae365b`` (RTL of ``23799fe``, the line layout of the owner
registers as in top-37) on the signed-off slice's views, at the pinned 12 threads, from the
floorplan to detailed routing, in a build folder of its own. Nothing signed off reads it. The
timing and slew figures on its databases beyond the flow's own logs, the guide figures and the
zone counts come from short scripts run by hand, which are not part of the repository.

Cause read before the run
-------------------------

On top-37's global-route database the worst setup path (-193.4 ps) ran from ``scan_in[9]``, on
the die's west edge, through one ``BUFx16f`` beside the port and 200 um of wire to slice 2's
``scan_in[1]``, with a slew of 1,254 ps at the slice's pin. The slices' views carry no
transition limit on their pins, and the top's constraints set none, so the flow's repair read no
slew there. With ``set_max_transition 320`` on the design, the same database reads 753 pins over
the limit instead of 28, nearly all of them slice inputs at the end of long unbuffered wires
(dispatch records up to 1,155 ps, read lines, scan inputs and ``scan_mode``).

Change
------

``flow/cabinet_rcu/func.sdc`` and ``shift.sdc``: ``set_max_transition 320 [current_design]``,
the specification's limit and the cell library's default.

Results
-------

.. code-block:: text

                                        top-37            top-38
   placement: slew misses repaired      16 (32 buffers)   112 (152 buffers in 111 nets)
   placed setup before / after repair   -135.5 / -0.7     -142.4 / -13.5 ps
   tree: clk port registers             -29.2 .. +51.7    -36.2 .. +39.7 ps of the mean
   tree: setup / hold after repair      -4.6 / +9.1       -8.6 / +9.1 ps
   tree: hold buffers                   1,153             1,615
   global route: extra iterations       25, no overflow   28, no overflow, 924,125 um
   route stage: slew misses repaired    446 (265 buffers) 323 (555 buffers)
   route stage: setup after repair      -193.4 ps (380)   -102.5 ps (384 endpoints, -13,545 ps)
   route stage: hold buffers            25 (-31.6 ps)     1,265 (+10.0 ps)
   first detailed pass                  50,270            60,764

- Against top-37 the flow put in 2,112 more buffers: 410 for slews (120 at placement, 290 in
  the route stage) and 1,702 for hold (462 after the tree, 1,240 in the route stage, where
  top-37's hold repair had stopped early on setup at -31.6 ps).
- The worst setup path after the route stage's repair is now ``scan_out[9]`` from slice 2's
  ``scan_out[1]`` (-102.5 ps, the output budget of 470 ps in functional mode over the wire to
  the die's edge), then a clock gate's enable from ``u_sched.owner_warp[0]`` (-99.8 ps) and the
  scheduler's ``candidate_next`` from the table's pending start line (-79.0 ps).
- After the route stage 135 pins still stood over the limit, worst 688.2 ps at slice 0's
  ``dsp_record[231]``, the end of one ``BUFx16f``'s 170 um wire to three slices: the stage
  repairs slews before its timing and hold repair, and nothing after. A further
  ``repair_design`` on that database (44 nets, 55 buffers) left none, with setup unchanged
  and hold from +9.9 to +5.5 ps. ``flow/cabinet_rcu/grt_hold.tcl`` now runs that pass after the
  stage's repair; no top has run with it yet.
- Global route's guides in bins of 25 x 10 um: the bin x 150 to 175 um, y 110 to 120 um reads
  M2 107%, M3 94%, M4 101%, M5 80%, M6 78%, M7 59%. In the zone x 150 to 175 um, y 100 to
  120 um, 83% of the guide length belongs to the 3,336 nets with a pin in the zone, and 17% to
  the 531 that pass through.

Placement trials on top-38's floorplan
--------------------------------------

- Trial A: ``set_placement_padding`` of one site on each side of the compare cells' masters
  (``OA22x2``, ``XNOR2x2``, ``AND4x1``) ahead of global and detailed placement. The placement
  came out as top-38's: the same 82 bins of 12.5 x 5 um over 15 signal pins a um2, the densest
  at 20.5 against 20.6, and the same count of those cells in x 137.5 to 175 um (2,133 against
  2,135). The global placer does not read master padding, and the detailed placer's one site
  moved little. Not kept.
- Trial B: as A, with each port's lookup copy held at the centre of the quarter of the table it
  serves. Its detailed placement stopped (DPL-0033) on the held copies, whose positions the
  trial's script had not legalised; it says nothing about the layout. Not kept.

- Trial C: every per-line register of the line table in its line's column (the owner fields,
  ``owner_reg``, and the allocated, complete, evicted and reading flags: 1,216 registers over 19
  rows, 172.8 x 5.1 um at (138, 110) um), judged by the placement report's global route
  (``make -f flow/top.mk top-grt``) against top-38's own. Placed setup before repair improved
  (-56.2 against -142.4 ps), but on global-route wires it read -241.1 ps (550 endpoints)
  against -160.9 ps (796), one edge overflowed against none, the densest 12.5 x 5 um bin rose to
  23.5 signal pins a um2 at 85% of its area (top-38: 20.6 at 61%), and the band's densest
  25 x 10 um bin stayed at 95% of M2 to M4 (top-38: 94%), moved 25 um west:

  .. code-block:: text

     M2-M4 mean use, y 100 and 110, x from 75 to 175 um in steps of 25
     top-38    75  78  86  90  78     58  81  89  94  63
     trial C   81  85  94  92  79     65  89  95  92  68

  Not kept: the spot's demand moved with the registers rather than spreading.

Detailed route
--------------

The route started from the route stage's database, without a pass cap, alongside top-37's
full route for its first passes. Violations after each pass are below as far as they were read
before this record was written:

.. code-block:: text

   pass         0       1       2       3      4      5      6      7      8      9      10     11     12
   violations   60,764  27,164  25,721  7,707  4,389  2,926  2,510  1,985  1,624  1,538  1,307  1,216  1,112

Against top-37 (477 after pass 10) it converges more slowly; the route was still running when
the session's work was landed, and its database will not be written.

The route stage alone was run again with the second slew pass of ``grt_hold.tcl`` (flow of
``e6b9d8b``, top-38's placement and tree, called top-39): that pass found 135 pins over the
limit and left 17, against none in the test on top-38's database, and the stage put in the same
1,265 hold buffers. Its database is the starting point of the next route.
