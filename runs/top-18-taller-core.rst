top-18: the core eight rows taller, on slice-10's views
========================================================

Run top-17's RTL (``faf5bd6``, 48,175 cells) on a core 2.16 um (eight rows) taller, 272.322 x
149.31 um in a die of 275.778 x 151.47 um, so that the netlist with the writeback fix starts at
52.4% rather than 53.2%. The slice is that of run slice-10, whose views the top read. The machine
was new, so the run started from synthesis, at 12 threads. Flow of commit ``fb09c96``, with the
route stage split after global routing (``5b272b6``).

A trial placement on views written from slice-10's clock-tree database gave the new pin record
and bump sources before the slice was routed; its figures are not quoted here.

Floorplan and placement
-----------------------

.. code-block:: text

   cabinet_rcu: top cells 6742.4 um2, spill memories 1123.6 um2, 4 slices of 3362.2 um2 of cells and memories, core 40660.4 um2: 52.4%
   [INFO FLW-0910] 69 spare clusters of 2 sets, 188.1 um2 (2.63% of 7147 um2 of cells)
   memory                               x_um      M2      M4      M6  tracks     nets    use
   g_slice\[0\].u_spill.u_mem.u_macro    12.84     913     733     919    2565      143     6%
   g_slice\[1\].u_spill.u_mem.u_macro    78.50     913     733     919    2565      799    31%
   g_slice\[2\].u_spill.u_mem.u_macro   196.23     913     733     919    2565     1462    57%
   g_slice\[3\].u_spill.u_mem.u_macro   261.89     913     733     919    2565      153     6%
   place setup: wns -75.3 ps, tns -4539.3 ps, 310 endpoints
   grt setup: wns -174.4 ps, tns -23648.9 ps, 781 endpoints

The placement checks pass: constraints, floorplan and scan targets, the pin record, utilization
and channels (5.184 um). The placement-level global route on M2 to M7 ends without overflow
(29.1% of the resources used). The worst placed path runs from
``g_port[3].u_input.lookup_warp[3]_reg`` through the query compare and the take's AND trees to
``u_alloc.other_on_take[3]_reg``. The flow's drop analysis of this placement reads 1.87% on VDD
and 1.88% on VSS of 121 mW (23 and 22 bumps at 32.4 um).

Clock tree
----------

.. code-block:: text

   [INFO FLW-0976] scan chains reordered by clock net: 4767 changes of clock net along the chains before, 1168 after
   [INFO RSZ-0046] Found 2812 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4107 hold buffers.
   wns max -30.09
   worst slack min 8.67

The repair left -30.1 ps and 4,107 hold buffers, where top-17's left -0.28 ps and 2,503. The
run differs from top-17 in the slice's views (slice-10's balanced port registers and ECO in
place of slice-09's) and in the taller core; which of the two moved the figures was not
analysed. The SLVT share after the tree is 2.4% (1,387 of 56,939 cells).

Route stage
-----------

Global routing ended without overflow after seven extra rounds. Repair on global-route wires took
setup from -93.6 ps (327 endpoints) to -13.3 ps (TNS -6,590 ps) and inserted 1,129 hold buffers
in 932 seconds; the stage took 1,455 seconds.

Detailed routing's first pass ended with 55,730 violations after 33 minutes (peak 20.2 GB),
two thirds of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Cut Spacing          0      0     55      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0   1032      0    809      0    112      0     31      0
   EOL                  0   2600      0    933      0    682      0    117      0     30      0      8
   Metal Spacing       82   1368      0   4468      0   1799      0    421      0     98      0      9
   Recheck             17   4632      0   2716      0    921      0    247      0     78      0      6
   Short                0   5650    272   1840     44   2327     86    741     28    447      7     18
   eolKeepOut           0  13494      0   3024      0   3656      0    639      0    162      0     24

The second pass had reached 60% of its tiles with 40,931 violations after about 27 minutes more
when the run was stopped. On the slice (run slice-10) the first pass found 9,855 violations
(about one a cell, as here) and routing took 13 passes and 41 minutes, the second to fourth
passes each as long as the first or longer. At that rate the top's full route would take about
three and a half hours at 12 threads, which left no time in the session for the stages after
it, none of which had yet run on the top. The route was therefore run again from the saved
global route with ``TOP_ROUTE_PASSES=1``, meant as one pass; the router's ``-droute_end_iter 1``
counts from 0 and runs two. The result is a dirty route, for a first look at the ECO, final,
views and sign-off stages.

Capped route, ECO and final
---------------------------

With ``TOP_ROUTE_PASSES=1`` the router ran two passes (55,730 and then 24,343 violations, 33 and
47 minutes, peak 25.1 GB) and stopped. The top's ECO stage then ran for the first time:

.. code-block:: text

   [INFO FLW-0970] worst setup -127.9 ps, worst hold 1.6 ps before the swaps
   [INFO FLW-0968] setup round 0: 401 paths short of 5.0 ps, 498 cells to a faster Vt, worst setup now -111.0 ps
   [INFO FLW-0968] setup round 7: 90 paths short of 5.0 ps, 13 cells to a faster Vt, worst setup now -111.4 ps
   [INFO FLW-0969] 817 cells to a faster Vt for setup
   [INFO FLW-0964] 21 hold path cells to a slower Vt, worst hold now 2.4 ps
   [INFO FLW-0949] 1407 pins over the slew limit of 320 ps after the swaps

The final stage merged the slice's GDS into a top GDS of 131 MB; the top's views were written,
one corner a session. The top's own checks on the final database: SLVT 5.3% (3,093 of 58,362
cells), spares 2.19% of 8,443 um2 with every cell within 19.1 um of a cluster, utilization and
channels, and the pin record, all pass.

Sign-off
--------

The first full ``signoff run signoff/cabinet_rcu.toml`` on this dirty GDS read SIGNOFF FAIL with
19 checks passing, among them bench, gate simulation, coverage, mutants, constraints, grid,
macros, power (141.2 mW on the workload at TT) and drop (1.98% on VDD and on VSS against 2.0%).
Four failures came from the configuration, which lacked entries that the slice's has: scan as
inserted (equiv and rtl), the unread APB inputs (structure) and the APB crossing and resets
(crossings). With those entries, runs of those checks alone pass equiv, structure and crossings.
The rest are listed in the pending file:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing, drc, lvs
     - 37 of 41 rule items, 17 of 20 deck rules, 502 shorts (VDD to VSS among them)
     - the route stopped after two passes
   * - slack
     - setup -101.2 ps at SS (244 of 18,301 endpoints); scan_out[12] -9.6 ps
     - on ``stalled[3]_reg`` to ``u_sched.read_state[0]_reg`` the launch clock arrives 108 ps
       after the capture clock; every cell of the path is already SLVT
   * - clocks
     - port skew 68.4 ps against 47.15 ps (33 of 2,173 port registers); clock slew 128 ps at TT
       against 60 ps (21 pins)
     - the top's clock stage does not balance its port registers; the slews lie on the unfinished
       route
   * - electrical
     - 181 pins over 320 ps at SS, worst 436.3 ps
     - the unfinished route's wires

Flat timing across both levels (``make script-flat-timing``) reads setup -101.2 ps at SS, as
sign-off does, but also hold misses at every corner, worst -23.3 ps at FF at
``wb_data[120]_reg`` (TNS -1,552 ps), which sign-off on the slice's views does not see. That
difference is not yet traced.

A second full run with those entries (configuration of ``7a6c54c``) reads SIGNOFF OPEN: 22
checks pass, and rtl, routing, DRC, LVS, slack, clocks, electrical and record fail, each under a
row of the pending file. The rtl check pairs the netlist's registers with the RTL's and finds
1,128 of 8,290 that differ or have no partner: each slice's ``u_spill.capture_slot`` is two bits
in the RTL and four in the netlist, and the registers it selects follow. The equivalence of the
final and the synthesized netlist passes, and so does the gate-level simulation of every bench
run.

The scan shift simulation of the final top netlist, slices included, passes through all 27
chains (29,150 bits). ``make handoff`` collects both levels' GDS, LEF, Liberty at three corners,
netlist, SPEF, SDC and pin record.

Full route from the saved global route
--------------------------------------

In the next session the machine and the build were the same, so the full detailed route was
run from this run's saved global route (``5_1_grt.odb``, no pass cap, 12 threads, flow of
``3754bab``). The router's passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 55,730
     - 30.7
   * - 1
     - 24,343
     - 50.0
   * - 2
     - 22,595
     - 44.2
   * - 3
     - 7,706
     - 37.2
   * - 4
     - 4,463
     - 33.5
   * - 5
     - 3,221
     - 33.0

From the third pass on each pass removed only about a third of what was left, at about half an
hour a pass, so the route could not end within the session; it was stopped early in the sixth
pass after 3 h 57 min (peak 25.1 GB), and nothing of it was saved, since the router writes its
database only at its end. The saved global route and the capped route of this run stay in the
build.

The router's violation reports after each pass place what is left. Of the 3,221 after pass 5,
3,188 lie between 80 and 110 um in y, the lowest 30 um of the band just above the slices' north
edges, where the slices' 582 pins each and the top's dispatch and writeback registers meet, and
most of those in two areas, x 40 to 80 um (slice 0's east end and slice 1's west end) and x 120
to 200 um (slice 1's east end and slice 2). 747 of them involve a clock net (23%, against 7% of
the 23,674 listed after pass 1), 726 of those a net of the trees behind clock gates and 463 such
a tree's root net, which carries the tree builder's double-spacing rule. Next: less cell density and fewer clock-gate roots in that strip,
judged by the first pass's violations and their map before a full route is started again.
