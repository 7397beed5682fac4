slice-19, b0-05 and top-43: scan_en timed in shift mode
========================================================

Until this change no mode timed ``scan_en``. Both levels' functional constraints hold
``scan_en`` and ``scan_mode`` at 0, and both levels' shift constraints held them at 1, so the
tree from ``scan_en`` to the scan enable of every scan flop and the test enable of every clock
gate started no timing path. The top's flow dropped setup from both ports from the clock tree on,
and its placement repair held both at 0.

Changes (commit ``8846537``)
----------------------------

- Shift constraints of both levels: only ``scan_mode`` is held at 1. ``scan_en`` carries the
  tester's 2.0 ns input delay (minimum 0 at the top, 20 ps at the slice, the same minimum as in
  each level's flow), so both its rise for shift and its fall for capture are timed at 10 ns. At
  the top it carries the same budget against ``pclk`` as well, so that its paths to the APB
  registers' scan flops and clock gates are held for hold; from ``clk`` alone they fall under the
  crossing's bound, which checks no hold.
- The top's backend constraints: setup from ``scan_en`` takes an 8.0 ns bound from the port (the
  shift period less the tester's 2.0 ns; the functional input delay of 425 ps counts inside it,
  so the bound is tighter than the shift check), in place of the dropped setup, and hold against
  ``pclk`` is added as in shift mode. Setup from ``scan_mode``, held in both modes, stays out.
- The top's placement repair holds only ``scan_mode`` at 0 and gives ``scan_en`` the same bound
  while it runs.
- The slice's flow was not changed: it times ``scan_en`` at the functional period from a 300 ps
  input delay, which is tighter than the shift budget.

Both revisions share these constraint files, so B0 takes the same change.

Slice, run slice-19, and its B0, run b0-05
------------------------------------------

The build folder was empty again, so ``make slice-views`` rebuilt the slice from committed files:
about 34 minutes from synthesis to views on this machine. The slice's flow files are unchanged since
slice-18, but this rebuild did not repeat slice-18 pass for pass: its detailed route read 8,522,
2,308, 2,028, 215, 33, 1, 1 and 0 violations (slice-18: 8,364, 2,193, ... 0 after nine passes),
in 23 minutes 50 seconds for the step, and its wire length is 117,918 um against 117,941 um. Its
hold repair after the tree inserted 244 buffers, as before. The cause of the difference has not
been read; the machine was replaced since slice-18.

``signoff run signoff/rcu_slice.toml`` first read every group passing but the record: 12,327
timed endpoints against 10,202 recorded, since ``scan_en`` now reaches 2,125 more endpoints in
shift mode, and two exceptions against three, since one case analysis is gone. Run again with
``--record``, it reads SIGNOFF PASS (28 checks):

.. code-block:: text

                                   slice-18         slice-19
   setup at SS, ps                 +26.4            +20.1
   hold at FF, ps                  +5.0             +2.0
   timed endpoints                 10,202           12,327
   power on the workload, mW       20.86            20.85

In shift mode the 2,125 endpoints reached from ``scan_en`` (read from signoff's timing facts of
that run) are:

.. code-block:: text

   corner   setup, worst                         hold, worst
   SS       +7,411.1 ps (a clock gate's SE)      +3.8 ps  u_valid.valid[489]_reg/SE
   TT       +7,554.5 ps                          +3.4 ps  u_valid.valid[45]_reg/SE
   FF       +7,623.3 ps                          +2.6 ps  u_valid.valid[45]_reg/SE

``make b0-slice`` then applied B0's metal change to slice-19's database (run b0-05), and
``signoff run signoff/rcu_slice_b0.toml --record`` reads SIGNOFF PASS (29 checks), setup +20.0
ps, hold +2.0 ps.

Top, run top-43
---------------

``make top-final`` on slice-19's views, with the changed backend constraints and placement
repair, at the pinned 12 threads:

.. code-block:: text

                                          top-41 (before)            top-43
   placed setup before the repair         -137.1 ps (scan held)      -215.8 ps (scan_en bounded)
   placed setup after the repair          -6.1 ps                    -3.4 ps (at scan_out[13])
   tree: clk port registers, of the mean  -28.0 .. +46.3 ps          -33.2 .. +26.9 ps balanced
   tree: setup after repair               -33.7 ps                   -56.9 ps
   tree: hold buffers (last pass)         3,921                      4,229
   route stage: global route              16 extra iterations        17 extra iterations, no overflow
   route stage: slews repaired            75 nets                    149 nets (242 buffers)
   route stage: setup after repair        -32.8 ps                   -39.9 ps (at a clock gate's enable)
   route stage: hold after repair         +10.0 ps                   +10.0 ps (1,683 hold buffers)
   route stage: time                      31 min                     23 min
   detailed route                         38,994, 11,222, 9,396,     40,252, 11,596, 10,722, 1,066,
                                          1,054, 173, 31, 2, 2, 0    139, 6, 1, 1, 0
   detailed route, time                   90.7 min                   43.5 min (DRT-0267), 47 min the step
   ECO, own timing at SS                  -79.5 -> -53.9 ps          -71.4 -> -51.8 ps (277 cells to a
                                          (1,679 swaps)              faster Vt), hold -1.3 ps
   ECO, pins over the slew limit          195                        363 after its swaps

The machine is faster than top-41's: the detailed route of about the same size took 43.5
minutes against 90.7. From synthesis to the final GDS the top took 96 minutes. Placed setup
before the repair is now measured with ``scan_en`` bounded rather than held, so the scan paths
at the functional period count in it; the repair still ends at -3.4 ps. Why the placement before
its repair reads -215.8 ps against top-41's -137.1 ps (at ``u_alloc.guard_owner[3]_reg/D``, a
functional endpoint) has not been read; top-43 also stands on slice-19's views, not slice-18's.

Sign-off of the top
-------------------

``signoff run signoff/cabinet_rcu.toml --record`` on top-43's final GDS (40 minutes at 6 cores)
read, against the pending list as it stood:

.. code-block:: text

   group        top-43
   lvs          passes (no short; the pending row of top-18's 502 shorts is removed)
   routing      passes (the pending row of top-18's unfinished route is removed)
   drc          216 markers of V1.S.3 (corner-to-corner V1 spacing) around the line table's
                rows, x 148 to 154 um, y 105 to 112 um
   slack        setup -41.7 ps at SS in func, u_alloc.guard_owner[0]_reg to a clock gate's
                enable, 347 of 18,805 endpoints; every other item passes, hold +0.8 ps
   clocks       port skew 55.8 ps at SS (219 of 2,254 over 47.15 ps); clock slew 88.6 ps at TT
                at ages[31]_reg/CLK (10 of 8,629 pins over 60 ps)
   electrical   204 pins over 320 ps at SS (158 at TT, 159 at FF), the same in func and shift;
                worst slice 0's dsp_record[233] at 430.6 ps
   ir           VSS 2.02% against 2.0% (14.1 mV at slice 3's spill memory); VDD passes
   rtl          96 of 8,561 registers differ: 64 bits of u_core_regs.counter, 32 of reg_rdata;
                one undecided
   power        142.4 mW on the workload
   record       33 figures written to runs/signoff.csv (the top's first)

Every other group passes: lock, placement, grid, size, structure, design, equiv, crossings,
macros, parasitics, corners, coverage, bench, power, gatesim, exceptions, constrained, sdc,
mutants, levels and goals. The pending list was then brought to these figures, and rows whose
items now pass were removed. A second run, ``signoff run signoff/cabinet_rcu.toml`` without
``--record``, read SIGNOFF OPEN: 24 groups passing, the record among them (35 of 35 figures),
and rtl, ir, drc, slack, clocks and electrical open, each on its pending row. Coverage reads
99.73% of lines and 99.43% of branches, and the mutants 27 of 30 and 19 of 20 caught.

In shift mode ``scan_en`` reaches 8,764 endpoints at the top, the four slices' ``scan_en`` pins
among them (read from signoff's timing facts of that run). None misses:

.. code-block:: text

   corner   setup, worst                              hold, worst
   SS       +6,761.0 ps  u_sched.part_mask[37]_reg/SE  +77.8 ps  reg_rdata[2]_reg/SE (pclk)
   TT       +7,020.6 ps                               +41.4 ps  reg_rdata[2]_reg/SE
   FF       +7,170.6 ps                               +24.1 ps  reg_rdata[2]_reg/SE

B0 of the top, run b0-06
------------------------

``make b0-top`` applied B0's change to top-43's final database in 7.4 minutes: four spare
``NAND2x1`` gates, 113.5 to 134.5 um from each port's claim gate and condition drivers, and 18
nets routed among the 59,987 held A0 nets in one round; the router reported no violation, and
its checker around the 14 routed nets found 9 markers that name them. ``signoff run
signoff/cabinet_rcu_b0.toml --record`` reads:

.. code-block:: text

   slack        setup -628.5 ps at SS and -151.6 ps at TT through the claim gates into a clock
                gate's enable (stalled[0]_reg to the gate; 650 endpoints at SS); hold -2.1 ps
                at FF, u_alloc.held_line_q[19]_reg to dsp_line[19]_reg (6 endpoints)
   routing      corner spacing beside the new nets: M3 8, M4 1
   drc          6 of M3.S.6 beside the new nets, and A0's 216 of V1.S.3
   clocks       port skew 53.1 ps (155 over); clock slew as in A0
   electrical   207 pins over 320 ps at SS (A0's 204 and three more)
   ir, rtl      as in A0
   faults       the second-line fault's copy of the B0 patch still named the patch's old line;
                corrected, both faults pass (``--only faults``)

The frozen group passes: no cell moved and no layer below M1 changed. With the B0 top's items
listed in the pending file, a second run without ``--record`` read SIGNOFF OPEN: 25 groups
passing, faults and the record (37 of 37) among them, and rtl, routing, ir, drc, slack, clocks
and electrical open. The B0 top is a trial:
the setup through the claim gates is the margin listed since run b0-01 (the condition nets are
timed by nothing in A0), and the top's B0 flow routes its nets in one round, without the
checker rounds that the B0 slice uses.
