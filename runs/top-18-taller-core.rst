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
