Runs
====

One row per run that decided something. Slack is at SS in ps (setup WNS and TNS, hold WNS at
the worst corner run), overflow is the global router's total, and area is the cell area in um2
without the memories. A dash means the run did not reach that stage or did not measure it.
Where a cell holds two figures, the first is at placement and the second on global-route
wires. Records of the runs are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - synth-01
     - both
     - ``d8e549c``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1,270 and 6,964
   * - slice-00
     - ``rcu_slice``
     - ``c269a4c``
     - placement (ideal clocks)
     - +91.3
     - 0
     - -
     - -
     - -
     - 1,511
   * - slice-01
     - ``rcu_slice``
     - ``c269a4c``
     - placement, chains stitched
     - -
     - -
     - -
     - -
     - -
     - 1,511
   * - slice-02
     - ``rcu_slice``
     - ``c269a4c``
     - clock tree
     - +24.4
     - 0
     - +9.3
     - -
     - -
     - 1,755
   * - slice-03
     - ``rcu_slice``
     - ``c269a4c``
     - global route (stopped)
     - -
     - -
     - -
     - 651
     - -
     - 1,755
   * - slice-04
     - ``rcu_slice``
     - ``c269a4c``
     - global route, stopped in reroute
     - +60.9
     - 0
     - +8.1
     - 0
     - -
     - 1,772
   * - slice-05
     - ``rcu_slice``
     - ``c269a4c``
     - detailed route resumed as slice-06
     - +58.7
     - 0
     - +10.0
     - 0
     - 6,508
     - 1,742
   * - slice-06
     - ``rcu_slice``
     - ``c269a4c``
     - final, full sign-off (FAIL: IR, V1 corners, slew, gate simulation)
     - +19.8
     - 0
     - +3.3
     - 0
     - 0 (router), 60 (deck)
     - 1,765
   * - slice-07
     - ``rcu_slice``
     - ``eee6a98``
     - final, full sign-off (FAIL: slew, port skew)
     - +25.4
     - 0
     - +5.0
     - 0
     - 0 (router), 0 (deck)
     - 1,778
   * - slice-08
     - ``rcu_slice``
     - ``eee6a98``
     - ECO, full sign-off (FAIL: slews at FF)
     - +25.4
     - 0
     - +8.5
     - 0
     - 0
     - 1,778
   * - slice-09
     - ``rcu_slice``
     - ``510907f``
     - ECO, full sign-off (FAIL: port skew)
     - +5.2
     - 0
     - +2.3
     - 0
     - 0
     - 1,794
   * - slice-10
     - ``rcu_slice``
     - ``510907f``
     - ECO, full sign-off (port registers balanced after the tree; ECO order)
     - +1.4
     - 0
     - +2.5
     - 0
     - 0
     - 1,788
   * - top-00
     - ``cabinet_rcu``
     - about ``d8e549c``
     - placement, scratch global route
     - -235
     - -14,441
     - +12.5
     - 8,954
     - -
     - 7,315
   * - top-01
     - ``cabinet_rcu``
     - ``eccbadd``
     - global placement diverged (middle fence)
     - -707 / -1,009
     - -299,894 / -680,231
     - +10.1
     - 58,256
     - -
     - 7,110
   * - top-02
     - ``cabinet_rcu``
     - ``eccbadd``
     - placement, global route (spill fences)
     - -1,475 / -1,934
     - -172,649 / -270,763
     - +10.1
     - 9,819
     - -
     - 7,583
   * - top-03
     - ``cabinet_rcu``
     - ``9b5959d``
     - placement, global route (no fences)
     - -290 / -410
     - -50,051 / -84,402
     - +12.1
     - 11,418
     - -
     - 7,316
   * - top-04
     - ``cabinet_rcu``
     - ``9b5959d``
     - placement, global route (no routability mode)
     - -144 / -311
     - -5,992 / -35,031
     - +14.4
     - 8,508
     - -
     - 7,225
   * - top-05
     - ``cabinet_rcu``
     - ``9b5959d``
     - detailed placement failed (DPL-0033)
     - -
     - -
     - -
     - -
     - -
     - -
   * - top-alloc-01
     - ``cabinet_rcu``
     - ``eccbadd``
     - global placement with repair_design
     - -157.3
     - -6,551
     - -
     - -
     - -
     - 7,160 (synthesis)
   * - top-alloc-02
     - ``cabinet_rcu``
     - ``eccbadd``
     - as top-alloc-01, then repair_timing
     - -10.2
     - -34.5
     - -
     - -
     - -
     - -
   * - top-06
     - ``cabinet_rcu``
     - not committed
     - placement
     - -144.7
     - -3,732
     - -
     - -
     - -
     - -
   * - top-07
     - ``cabinet_rcu``
     - ``937896c``
     - placement
     - -31.2
     - -359
     - -
     - -
     - -
     - -
   * - top-08
     - ``cabinet_rcu``
     - not committed
     - placement
     - -77.9
     - -4,673
     - -
     - -
     - -
     - -
   * - top-09
     - ``cabinet_rcu``
     - ``b9d5d82``
     - placement, global route
     - -25.3 / -175.7
     - -203 / -13,820
     - -
     - 10,737
     - -
     - -
   * - top-10
     - ``cabinet_rcu``
     - ``f963012``
     - placement, global route
     - -111.0 / -309.5
     - -6,689 / -40,936
     - +13.7
     - 538
     - -
     - -
   * - top-11
     - ``cabinet_rcu``
     - ``f963012``
     - clock tree; detailed route stopped in pin access
     - -133.8 / -248.8 / -81.6
     - -10,842 / -41,060 / -82.9
     - +9.4
     - 0
     - -
     - 7,104 placed, 8,394 after the tree
   * - top-12
     - ``cabinet_rcu``
     - ``2015a4c``
     - placement, global route
     - -118.5 / -401.2
     - -8,031 / -53,116
     - +13.5
     - 0
     - -
     - 7,350 (synthesis)
   * - top-13
     - ``cabinet_rcu``
     - ``d923d46``
     - placement, global route (stopped, memories unturned)
     - -86.4 and -129.6
     - -5,211 and -9,370
     - +13.4
     - 8,406 and 1,556 (4 rounds)
     - -
     - -
   * - top-alloc-03
     - ``cabinet_rcu``
     - ``17831d8``, ``5590d4f``
     - placement, global route (two RTL steps)
     - -75.9 / -106.1, then -162.2 / -84.9
     - -4,696 / -7,897, then -6,999 / -4,470
     - +13.5, then +13.8
     - 0
     - -
     - 46,997 and 47,098 cells (synthesis)
   * - top-14
     - ``cabinet_rcu``
     - ``2015a4c``
     - detailed route, stopped (signals on M8, against the layer plan)
     - -123.8 / -164.2 / -127.9
     - -9,195 / -12,058 / -4,715
     - +8.6
     - 0
     - -
     - -
   * - top-15
     - ``cabinet_rcu``
     - ``22e1cfb``
     - global route on three outlines (A: specification's, B: 10.8 um taller, C: taller and narrower)
     - A -152.6 / -451.7, B -76.9 / -121.2, C -
     - A -6,641 / -35,128, B -3,107 / -14,536
     - A +13.8, B +14.4
     - A 733 (30 rounds), B 0 (4 rounds), C stopped in placement
     - -
     - -
   * - top-wb-01
     - ``cabinet_rcu``
     - ``faf5bd6``
     - clock tree, and global route from placement (specification's outline)
     - -64.1 / -301.7 / -13.3
     - -2,840 / -59,717 / -249
     - +8.9
     - 909 (30 rounds)
     - -
     - 48,175 cells (synthesis)
   * - top-scan-01
     - ``cabinet_rcu``
     - ``22e1cfb``
     - clock tree from the top-16 placement, chains reordered by clock net
     - -170.3
     - -5,277
     - +8.4
     - -
     - -
     - 3,896 hold buffers (7,867 stitched)
   * - top-16
     - ``cabinet_rcu``
     - ``22e1cfb``
     - detailed route, stopped near the end of its first pass (1.85:1 outline)
     - -90.1 / -185.4 / -170.3 / -122.2
     - -4,378 / -19,255
     - +7.4
     - 0 (9 rounds), 0 (15 rounds)
     - 40,469 in the first pass at 90%
     - 60,188 cells (route)
   * - top-17
     - ``cabinet_rcu``
     - ``faf5bd6``
     - detailed route, stopped at half of its first pass by the session's end (1.85:1 outline,
       chains reordered)
     - -74.5 / -189.1 / -0.28 / -55.0
     - -3,086 / -17,808
     - +6.3 / +7.4
     - 0 (10 rounds), 0 (17 rounds)
     - 15,264 in the first pass at 50%
     - 48,175 cells (synthesis), 2,503 hold buffers
   * - top-18
     - ``cabinet_rcu``
     - ``faf5bd6``
     - detailed route (core eight rows taller, slice-10's views)
     - -75.3 / -174.4 / -30.1 / -13.3
     - -4,539 / -23,649 / - / -6,590
     - +8.7
     - 0, 0 (7 rounds)
     - 55,730 after the first pass; 3,221 after the sixth in a later full route, stopped
     - 48,175 cells (synthesis), 4,107 + 1,129 hold buffers
   * - top-19
     - ``cabinet_rcu``
     - ``5216088``
     - trials at 3 threads: placement with its sizing repair (repeated at 12 threads, same
       figures), three clock trees, global route
     - -5.8 / -187.0 / -12.0 / -40.2
     - -36 / -10,446 / -153 / -8,359
     - +9.4 / +0.7
     - 0, 0
     - -
     - 48,713 cells (synthesis), 4,296 + 1,662 hold buffers
   * - route-01
     - ``rcu_slice``
     - ``510907f``
     - global and detailed route from slice-10's tree, M2 reserve 0.50 against 0.25
     - -
     - -
     - -
     - 0, 0
     - 8,893 after the first pass, 0 after 12 (30.1 min); 9,855, 0 after 13 (25.2 min)
     - -
   * - top-20
     - ``cabinet_rcu``
     - ``5216088``
     - detailed route (density held down above the slices' pins, trunk-only double spacing,
       views read with their own derates), at 12 threads
     - +0.4 (before legalization) / - / -30.5 / -21.6
     - 0 / - / - / -1,192
     - +8.1 / +8.9
     - 0, 0
     - 43,907 after the first pass, 2,752 after the fourth, 1 from the 33rd (route not ended
       after 4 h 24 min)
     - 57,875 cells after global route
   * - slice-11
     - ``rcu_slice``
     - ``510907f``
     - sign-off (spares sized for growth)
     - -13.5
     - -150.3
     - +3.5
     - 0, 0
     - 0 after 22 passes
     - 1,808
   * - top-21
     - ``cabinet_rcu``
     - ``23799fe``
     - global route, stopped in its overflow iterations (a third density step above the
       slices, hold buffers for what repair leaves)
     - 0.0 (before legalization) / - / -23.1 / -
     - 0 / - / - / -
     - -78.1, then 0.0 with the hold buffers / -
     - not ended after 63 extra iterations
     - -
     - 48,757 cells (synthesis)
   * - slice-12
     - ``rcu_slice``
     - ``510907f``
     - sign-off (setup repaired 20 ps inside the period, slews again on global-route wires, setup ECO)
     - +9.8
     - 0
     - +5.5
     - 0, 0
     - 0
     - 1,811
   * - top-22 to top-30
     - ``cabinet_rcu``
     - ``23799fe``
     - global route, stopped in its overflow iterations (reserve, padding, fence, routability,
       memory-column relief and blockages; see the record)
     - -
     - -
     - -
     - best 1,292 after 15 extra iterations (top-29), not converging
     - -
     - -
   * - b0-01
     - both
     - B0 patches on ``23799fe``
     - B0 ECO on routed A0 databases (slice-12, top-18)
     - slice +9.4; top -194 (top-18)
     - -
     - +5.5
     - -
     - slice 16 after the ECO route
     - slice 1,811
   * - b0-02
     - ``rcu_slice``
     - B0 patches on ``510907f``
     - B0 ECO on slice-17's database, only the changed nets routed (``runs/b0-02-slice-eco.rst``);
       SIGNOFF OPEN on two M3 corner markers beside ``lost[2]``
     - +26.3 signoff
     - 0
     - +5.0 signoff, at FF
     - -
     - 0 by the router; 2 by sign-off
     - 1,719.7
   * - b0-03
     - ``rcu_slice``
     - B0 patches on ``510907f``
     - B0 ECO on slice-17's database with the router's checker between rounds
       (``runs/b0-03-slice-checker.rst``); SIGNOFF PASS
     - +26.3 signoff
     - 0
     - +5.0 signoff, at FF
     - -
     - 0 by the router's checker after the fourth round; 0 by sign-off
     - 1,719.7
   * - slice-13
     - ``rcu_slice``
     - ``510907f``
     - detailed route, one violation left from the 15th pass (slews mended on global-route wires)
     - -
     - -
     - -
     - 0, 0
     - 1 (route, not ended)
     - -
   * - top-31, top-32
     - ``cabinet_rcu``
     - ``23799fe``
     - top-31 placement (flow of main); top-32 detailed route's first pass (owner registers
       anchored at the core's centre), both on the slice's early views
     - top-32: -1.1 / -256.0; -66.5 after the route stage's repair
     - -
     - top-32: -9.7 on global-route wires
     - top-32: 0 at placement, 0 after the tree
     - top-32: 59,757 after the first pass, then stopped
     - -
   * - slice-14
     - ``rcu_slice``
     - ``510907f``
     - detailed route capped at 25 passes, one violation left; route mends on it
       (``runs/slice-14-route-mend.rst``)
     - -
     - -
     - -
     - 0, 0
     - route 1; mends 2,468 (held, stopped), 269 (2 um, stopped), 0.5 um running
     - -
   * - top-32 (route), top-33
     - ``cabinet_rcu``
     - ``23799fe``
     - top-32's route to its third pass; top-33 (zone beside the anchors held down, smaller
       clock buffers) to the route stage's global route, both on the slice's early views
       (``runs/top-32-33-centre-zone.rst``)
     - top-33: -47.0 after the tree
     - -
     - -
     - top-33: not ended after 60 extra iterations
     - top-32: 59,757, 31,022, 29,470; 72% of the last beside the anchors
     - -
   * - top-34
     - ``cabinet_rcu``
     - ``23799fe``
     - placement with the anchors' box at a use of 0.3 (``runs/top-32-33-centre-zone.rst``),
       slice early views
     - +0.1 after the placement's repair
     - 0.0
     - -
     - -
     - -
     - -
   * - top-35
     - ``cabinet_rcu``
     - ``23799fe``
     - top-34's placement, the tree built from ``BUFx8``, route stopped after two passes, slice
       early views (``runs/top-34-35-clock-buffers.rst``); not kept
     - -94.0 after the tree; -130.2 after the route stage's repair
     - -2,917 after the tree
     - +8.5 after the tree
     - 0 after 18 extra iterations
     - 56,364, 26,871; 71% of the last around the line table's state
     - -
   * - top-36
     - ``cabinet_rcu``
     - ``23799fe``
     - top-32's tree, global route with 0.40 of M2 and M3, 0.30 of M4 and 0.05 of M5 to M7 in
       reserve (``runs/top-36-route-layers.rst``); not kept
     - -
     - -
     - -
     - not ended after 60 extra iterations
     - -
     - -
   * - top-37
     - ``cabinet_rcu``
     - ``23799fe``
     - owner registers anchored by line along the band (flow of ``7e5165c``), slice-17's views,
       stopped after the first detailed pass (``runs/top-37-line-layout.rst``); not kept
     - -0.7 placed; -4.6 after the tree; -193.4 after the route stage's repair
     - -9,068 after the route stage's repair
     - +9.1 after the tree; -30.7 at FF on global-route wires
     - 0 after 25 extra iterations
     - 50,270; full route from its global route: 477 after the eleventh pass, 442 of them in
       one 25 x 10 um spot on the owner rows, stopped in the twelfth
     - -
   * - top-38
     - ``cabinet_rcu``
     - ``23799fe``
     - the line layout with a 320 ps transition limit in the constraints (flow of ``cae365b``),
       slice-17's views, to detailed routing (``runs/top-38-slew-limit.rst``); trial
     - -13.5 placed; -8.6 after the tree; -102.5 after the route stage's repair
     - -13,545 after the route stage's repair
     - +9.1 after the tree; +10.0 after the route stage's repair
     - 0 after 28 extra iterations
     - 60,764 after the first pass
     - -
   * - slice-18
     - ``rcu_slice``
     - ``510907f``
     - slice-17 rebuilt from committed files in an empty build folder on a new machine, synthesis
       to views in 72 minutes (``runs/top-40-42-read-groups.rst``); SIGNOFF PASS
     - +26.4 signoff
     - 0
     - +5.0 signoff, at FF
     - 0
     - 8,364, 2,193, 2,068, 327, 156, 62, 22, 22, 0
     - 1,719.7
   * - b0-04
     - ``rcu_slice``
     - B0 patches on ``510907f``
     - b0-03 rebuilt on slice-18's database (``runs/top-40-42-read-groups.rst``); SIGNOFF PASS
       (30 checks)
     - -
     - -
     - -
     - -
     - 0 by the router's checker after the last round; 0 by sign-off
     - -
   * - top-40
     - ``cabinet_rcu``
     - ``23799fe``
     - the scheduler's and the victim search's one-hot selects anchored in their lines' columns,
       slice-18's views, to global route (``runs/top-40-42-read-groups.rst``); not kept
     - -35.0 placed; -304.5 on global-route wires
     - -105,918 on global-route wires
     - -
     - 74 edges after 30 extra iterations
     - -
     - -
   * - top-41
     - ``cabinet_rcu``
     - ``d968c8e``
     - top-42's grouped reads with the selects anchored in their lines' columns, slice-18's
       views, flow of ``d968c8e``, to detailed routing (``runs/top-40-42-read-groups.rst``);
       kept
     - -6.1 placed; -74.9 on global-route wires; -33.7 after the tree; -32.8 after the route
       stage's repair
     - -7,124 after the route stage's repair
     - +10.0 after the route stage's repair
     - 0 after 15 extra iterations; route stage 0 after 16
     - 38,994, 11,222, 9,396, 1,054, 173, 31, 2, 2, 0: clean after the ninth pass, 90.7 min
     - -
   * - top-42
     - ``cabinet_rcu``
     - grouped reads (this commit)
     - the line table's reads and the ports' lookups gathered by groups of neighbouring lines,
       the owner layout of top-38, to global route (``runs/top-40-42-read-groups.rst``); trial
     - -24.1 placed; -92.4 on global-route wires
     - -9,519 on global-route wires
     - -
     - 0 after 14 extra iterations
     - -
     - -
   * - slice-15
     - ``rcu_slice``
     - ``510907f``
     - density at most 70% in the 16 um along the pin edge, chains reordered by clock net, to
       global route (``runs/slice-15-16-pin-edge.rst``); not kept
     - -
     - -
     - -
     - not ended after 43 extra iterations
     - -
     - -
   * - slice-16
     - ``rcu_slice``
     - ``510907f``
     - supply via stacks of single vias on the tracks, chains reordered by clock net, detailed
       route stopped (``runs/slice-15-16-pin-edge.rst``); the via stacks not kept
     - +20.4 on global-route wires
     - -
     - +5.9 on global-route wires
     - 0, 0
     - 10,959, 4,433, 4,807, 2,103, 1,622, 1,521, 1,303, 1,186, 1,047, 841
     - -
   * - slice-17
     - ``rcu_slice``
     - ``510907f``
     - chains reordered, minimum input delay 40 ps on the dispatch, read and beat inputs, flow of
       ``e06c188``; detailed route clean after nine passes, ECO, views, SIGNOFF PASS
       (``runs/slice-15-16-pin-edge.rst``); signed off until slice-19
     - +26.4 signoff
     - 0
     - +5.0 signoff, at FF
     - 0
     - 8,364, 2,193, 2,068, 327, 156, 62, 22, 22, 0
     - 1,719.7
   * - slice-19
     - ``rcu_slice``
     - ``510907f``
     - slice-17's flow rebuilt from committed files on another machine, signed off with
       ``scan_en`` timed in shift mode (``runs/slice-19-top-43-scan-enable.rst``); SIGNOFF PASS;
       the signed-off slice
     - +20.1 signoff
     - 0
     - +2.0 signoff, at FF
     - 0
     - 8,522, 2,308, 2,028, 215, 33, 1, 1, 0
     - 1,719.7
   * - b0-05
     - ``rcu_slice``
     - B0 patches on ``510907f``
     - B0 ECO on slice-19's database (``runs/slice-19-top-43-scan-enable.rst``); SIGNOFF PASS
     - +20.0 signoff
     - 0
     - +2.0 signoff, at FF
     - -
     - 0 by sign-off
     - 1,719.7
   * - top-43
     - ``cabinet_rcu``
     - ``d968c8e``
     - top-41's flow with ``scan_en`` bounded to the shift budget from placement on, slice-19's
       views, to the final GDS and full sign-off (``runs/slice-19-top-43-scan-enable.rst``);
       SIGNOFF OPEN
     - -3.4 placed; -56.9 after the tree; -39.9 after the route stage's repair; -41.7 signoff
     - -3,648 signoff
     - +0.8 signoff
     - 0 after 17 extra iterations
     - 40,252, 11,596, 10,722, 1,066, 139, 6, 1, 1, 0; signoff DRC 216 of V1.S.3
     - 8,701.7
   * - b0-06
     - ``cabinet_rcu``
     - B0 patches on ``d968c8e``
     - B0 ECO on top-43's final database, one routing round (``runs/slice-19-top-43-scan-enable.rst``);
       a trial
     - -628.5 signoff
     - -112,900 signoff
     - -2.1 signoff, at FF
     - -
     - 9 corner-spacing markers beside the new nets; 6 of M3.S.6
     - -
   * - top-44
     - ``cabinet_rcu``
     - ``3d62ab9``
     - packed counters, M2 rails, SLVT clock gates, gates split by span (60 um), slew margin
       25% and 100 um wire bound; stopped in detailed route since port registers read
       -31.6 to +50.3 ps of their mean (``runs/top-44-45-clock-gates-and-grid.rst``)
     - -8.0 placed; -17.0 after the tree; -0.05 after the route stage's repair
     - -
     - +8.9 after the tree; -3.4 after the route stage
     - 0
     - -
     - -
   * - top-44-cts-b
     - ``cabinet_rcu``
     - ``3d62ab9``
     - top-44's placement, SLVT gates, no split by span, tree stage only, at 3 threads
       (``runs/top-44-45-clock-gates-and-grid.rst``)
     - -2.6 after the tree
     - -
     - +9.0 after the tree
     - -
     - -
     - -
   * - top-45
     - ``cabinet_rcu``
     - ``3d62ab9``
     - flow ``31d3394``: top-44-cts-b's tree with leaf splits, the flow's hold margin on the
       slices' early arcs, to the final GDS and full sign-off
       (``runs/top-44-45-clock-gates-and-grid.rst``); SIGNOFF OPEN
     - -2.7 after the tree; -67.3 after the route stage's repair; -26.3 signoff
     - -54 signoff
     - +4.7 signoff, at FF
     - 0
     - 42,094, 13,779, 11,518, 1,542, 437, 159, 77, 60, 60, 0; signoff DRC clean
     - 8,941.0
   * - slice-20
     - ``rcu_slice``
     - ``3d62ab9``
     - clean rebuild of ``93ab44f`` from an empty build folder, make signoff's targets
       (``runs/top-46-b0-09-clean-rebuild.rst``); SIGNOFF PASS
     - +26.4 signoff
     - 0
     - +2.0 signoff, at FF
     - 0
     - 0 by sign-off
     - 1,719.7
   * - b0-08
     - ``rcu_slice``
     - B0 patches on ``3d62ab9``
     - B0 ECO on slice-20's database, four routing rounds (``runs/top-46-b0-09-clean-rebuild.rst``);
       SIGNOFF PASS
     - +26.3 signoff
     - 0
     - +2.0 signoff, at FF
     - -
     - 0 by sign-off
     - 1,719.7
   * - top-46
     - ``cabinet_rcu``
     - ``3d62ab9``
     - clean rebuild of ``93ab44f`` (top-45's flow files) from an empty build folder, make
       signoff's targets, to the final GDS and full sign-off
       (``runs/top-46-b0-09-clean-rebuild.rst``); SIGNOFF FAIL in make signoff's run (setup
       and hold rows, record)
     - -190.7 placed before repair, -6.0 after; -43.6 after the tree; -69.3 signoff
     - -1,153 signoff
     - -3.8 signoff, at FF
     - 0
     - 0 after seven passes; signoff DRC clean
     - 8,943.6
   * - b0-09
     - ``cabinet_rcu``
     - B0 patches on ``3d62ab9``
     - B0 ECO on top-46's final database, six routing rounds that diverged
       (``runs/top-46-b0-09-clean-rebuild.rst``); SIGNOFF FAIL
     - -530.1 signoff
     - -86,960 signoff
     - -5.9 signoff, at FF
     - -
     - 678 checker markers on routed nets after the last round; signoff 660 routing markers,
       171 DRC markers, 19 LVS shorts
     - 8,943.6
