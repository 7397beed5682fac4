Slice run 06: first routed slice and its first full sign-off
==========================================================

Slice run 05 went on through detailed routing, fill and the final database (RTL ``c269a4c``),
and ``signoff run signoff/rcu_slice.toml`` ran on it in full. Detailed routing took 69 minutes on
six threads and ended with no violations after six iterations. Timing, the equivalence and
layout-versus-schematic checks, crossings, routing and the constraints passed.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   PASS  slack        36 of 36 items passed
   FAIL  electrical   slew/func/SS: 6 pins over; worst place2281/A 0.3353 ns (at most 0.32)
   FAIL  drc          rule/V1.S.3: 60 of 'Min. corner-to-corner spacing between two V1 instances'
   FAIL  ir           drop/VSS: 1.6993 % (at most 1), 11.9 mV at u_valid.valid[220]_reg (59.157, 76.14)
                      drop/VDD: 1.5749 % (at most 1), 11 mV at g_bank[2].u_bank.u_mem.u_macro (10.68, 44.64)
   FAIL  structure    unread_input: scan_mode
   FAIL  gatesim      rcu_core_regs.sv:164: Assertion failed ... at time 0

The failures have these causes.

* Every V1 corner marker lies at a supply via stack, 0.18 um beside an M5 strap or inside it.
  The grid joined the M1 rails straight to M5, so each rail via had only a small M2 landing and
  met the signal vias beside it corner to corner. The platform's own grid runs an M2 rail over
  every M1 rail, which gives each via an end-cap.
* The drop comes from the lane memories, which take 56.3 of the slice's 61.1 mW (their Liberty
  clock-pin energy of 1.345 pJ an edge on both clock pins, plus the specification's 1.2 mW). Each
  memory's 18 M4 supply pins met a single M5 strap, so the current of a memory passed through 18
  single-cut vias. The second hot spot was the memory clock buffers between the memories, fed
  from one strap pair up to 5 um away along the M1 rails.
* The slew misses appear only on extracted wires. Repair had aimed at the limit itself.
* ``scan_mode`` has nothing to select inside the slice, whose resets are synchronous.
* The design's assertions judged the random state before any reset had acted, which the gate
  simulation's random starts expose.

The next run (slice run 07) adds M2 rails, M5 straps every 2.7 um, and M5 straps every 1.35 um
over each memory. Repair aims 10% inside the slew and load limits, the structure check allows the
unread ``scan_mode`` with its reason, and the assertions start once a reset has acted. On the
routed database of this run, with the new grid drawn in its place, the flow's own drop analysis
read these figures, against the signoff figures above:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - as routed (flow's analysis)
     - 1.68%
     - 1.83%
   * - M2 rails, M5 every 5.4 um, straps over memories
     - 1.34%
     - 1.26%
   * - M2 rails, M5 every 2.7 um, straps over memories
     - 0.58%
     - 0.55%

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 06
   * - setup WNS at SS (signoff)
     - +19.8 ps
   * - hold WNS (signoff)
     - +3.3 ps
   * - cell area
     - 1,764.7 um2
   * - wire length
     - 112,489 um
   * - power at TT on the workload run
     - 61.1 mW, of which 56.3 mW in the memories
