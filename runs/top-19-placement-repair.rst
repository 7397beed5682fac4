top-19: lookup copies, a decoded free list, setup repair at placement, per-clock port balance
==============================================================================================

Trials of the top's synthesis, placement and clock tree for the next full build. They ran beside
run top-18's full detailed route, so at 3 threads (``NUM_CORES=3`` in a scratch copy of
``flow/top.mk``) rather than the pinned 12; the figures below are from those trials, and the
full build at 12 threads will give its own. Slice views of run slice-10. RTL and flow of commit
``5216088``.

Changes
-------

* RTL, from run top-18's worst placed paths:

  * each return port keeps four copies of its lookup register, one for each quarter of the line
    table (``LOOKUP_COPIES``), where one register drove the table's 64 compares through two
    buffers (port 3: 76.7 ps clock to output, 57.9 and 70.4 ps of buffers, then an XNOR at
    85.9 ps, -75.3 ps at ``u_alloc.other_on_take[3]_reg``);
  * the free list registers the lines that leave the pool and the line freed, decoded, one bit
    a line, so that the pool applies them with one gate instead of 64 compares of a line number
    (-66.5 ps from ``u_alloc.u_free_list.drop_high_line_q[1]_reg`` into the ready slots).

* Synthesis of the top keeps the RTL's state encodings (``-nofsm``). Yosys's FSM pass had
  recoded each spill unit's two-bit ``capture_slot`` as four one-hot bits, which signoff's
  comparison of the netlist's registers with the RTL's paired wrongly (1,128 registers, run
  top-18). The new netlist has ``capture_slot[0:1]`` in each spill unit.
* Placement ends with a setup repair by sizing, pin swaps and Vt swaps, no new buffers, after
  the resizer's slew and load repair and before detailed placement
  (``flow/cabinet_rcu/place_repair.tcl``), with scan held off as in sign-off.
* The top's clock stage balances its port registers as the slice's does, each clock against
  its own mean (``flow/common/cts_post.tcl``), without moving the tree's branch buffers
  (``CTS_BRANCH_REACH = 1000``).
* The top's flow reads the slices' clock-to-output delays a fifth earlier for hold
  (``set_timing_derate -early -cell_delay 0.80`` on the slices, ``flow/cabinet_rcu/backend.sdc``).
  A slice's view holds one delay for each output, the late one. Flat timing of run top-18 had
  the slices' outputs 180 ps after the slice's clock pin at FF where the view gives 225 ps
  (``beat_data[120]``), and 320 ps at SS where the view gives 378 ps (``beat_lanes[0]``), and
  missed hold by up to 23.3 ps on the top registers that they feed.

Bench, coverage and mutants on the new RTL (``signoff run ... --only
design,bench,coverage,mutants``): 15 of 15 bench items, lines 99.72%, branches 99.43%, mutants
27 of 30 and 19 of 20 caught, the same survivors as before.

Synthesis and placement
-----------------------

48,713 cells after synthesis (48,175 in run top-18), 7,587.8 um2.

.. code-block:: text

   [INFO FLW-0977] placed setup before repair: wns -111.5 ps, tns -12651.2 ps
   [INFO RSZ-0051] Resized 180 instances: 79 up, 0 up match, 0 down, 101 VT
   [INFO RSZ-0043] Swapped pins on 17 instances.
   [INFO FLW-0978] placed setup after repair, before legalization: wns 0.3 ps, tns 0.0 ps
   place setup: wns -5.8 ps, tns -35.7 ps, 9 endpoints
   place hold: worst 13.3 ps, 0 endpoints
   grt setup: wns -187.0 ps, tns -10446.2 ps, 315 endpoints

The floorplan and placement were then repeated at the pinned 12 threads from the committed
flow, and gave the same figures, to the digit, in the repair's messages and in the placement
report.

Before the repair the worst placed path was no longer in the allocation stage but from
``u_line_table.start_pending_line[5]_reg`` to ``u_sched.candidate_next[1]_reg`` (-105.0 ps in a
first placement without the repair): an x1 register driving 17.6 fF took 147.5 ps. The worst
paths move between units from one placement to the next, and they are drivers left with long
wires, so the fix belongs to sizing. The repair took 22 s. After it the worst placed path is
``u_victim.first_key[13]_reg`` to ``u_victim.second_key[1]_reg`` at -5.8 ps, 17 cells deep; the
limit is about -47 ps. The placement-level global route ends without overflow (30.2% of M2 to
M7 used).

Clock tree
----------

Three trials from the same placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Port balance
     - Setup after repair
     - Hold after repair
     - Hold buffers
   * - 1
     - all port registers against one mean, branch buffers moved to their loads' centre
     - -9.8 ps
     - -50.0 ps at ``u_sched.read_reg[4]_reg/SI``, repair stopped (RSZ-0064)
     - 4,014
   * - 2
     - none
     - -12.0 ps
     - +9.5 ps
     - 4,301
   * - 3
     - each clock against its own mean, branch buffers left in place
     - -12.0 ps
     - +9.4 ps
     - 4,296

In trial 1 the 84 APB port registers on ``pclk``, about 400 ps ahead of ``clk``'s, counted into
one mean, and the 12 of them behind one clock gate took three delay buffers. Its hold repair
stopped at a scan path from ``u_sched.owner_warp[5]_reg`` whose capture clock, through moved
branch buffers, came 75 ps after its launch clock (FF). Trial 3 differs from trial 1 in both the
grouping and the branch moves; which of the two made the difference was not separated. Trial 3
is the one kept:

.. code-block:: text

   [INFO FLW-0960] 2324 port registers, clk: 2240, mean 584.9 ps, from -39.4 to +32.9 ps; pclk: 84, mean 183.8 ps, from -7.7 to +26.8 ps after the tree
   [INFO FLW-0962] _85200_: 32 port registers 38.8 ps ahead of their clock's mean, delay buffer added
   [INFO FLW-0962] _85200_: 32 port registers 19.4 ps ahead of their clock's mean, delay buffer added
   [INFO FLW-0960] 2324 port registers, clk: 2240, mean 585.5 ps, from -27.0 to +32.3 ps; pclk: 84, mean 183.8 ps, from -7.7 to +26.8 ps after balancing

These are the flow's estimates on placement wires; sign-off's port skew comes from the routed
top.

Global route
------------

The route stage's repair on global-route wires, from trial 3's tree:

.. code-block:: text

   final |       5 |    1339 |       42 |      5 |    32 |    +0.0% |  -40.182 |    -8359.4 |   -19826.1 |   1045 | u_sched.read_state\[0\]_reg/D
   [INFO RSZ-0046] Found 1385 endpoints with hold violations.
   final |       1 |     111 |            0 |    +0.4% |   0.711 |   0.000 | dsp_record[129]_reg/D

Global route ends without overflow (33.3% of M2 to M7, 790,522 um). Setup is -40.2 ps against
-13.3 ps in run top-18, and the worst endpoint is the one that run top-18's sign-off failed at,
``u_sched.read_state[0]_reg``. Read on global-route wires at SS, its path starts at ``wb_ready``,
whose input delay counts from the clock of a port register near the port registers' mean
arrival (643.7 ps there; the mean of the 2,240 ``clk`` port registers is 635.5 ps, and they
span -43.1 to +63.9 ps about it). The register itself sits on the ungated register tree: its
clock arrives at 600.4 ps late and, with the 5% early derate, at 525.6 ps for the capture,
118 ps before the reference. Its data path crosses one long net, 64.9 ps of wire from
``place7351`` (a BUFx10 driving 32.6 fF) to ``_76351_``, whose input slew is 196 ps. The path
reads -86.3 ps there. The clock stage's port balance delays only clock gates whose port
registers are early; the ungated register tree is not balanced against the gated branches, and
the spread grows from placement wires (-26.9 to +32.5 ps) to global-route wires (-43.1 to
+63.9 ps), where ``g_port[3].u_input.head_control`` is the latest group.

Decided
-------

The RTL changes, ``-nofsm``, the placement's setup repair, the per-clock port balance and the
early derate of the slices' views go into the top's flow. Placed timing at SS is within the
limit on this netlist (-5.8 ps against about -47 ps, at 3 and at 12 threads). Not yet done: the
full build at 12 threads past placement,
its detailed route and sign-off, and a balance of the early port registers on the ungated tree.
