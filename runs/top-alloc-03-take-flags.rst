top-alloc-03: allocation loop cut at the take
=============================================

The RTL of ``2015a4c`` placed on the current floorplan (M8 signals, unturned spill memories)
at -123.8 ps, and 29 of the 30 worst endpoints were in the allocation loop, 21 to 25 cells deep.
The paths ran from ``guard_valid``, ``same`` or a dispatch stall register through the request,
the claim gate, the grant, the group's OR and the advance, then through the take into the next
``same``, ``other_slot`` and flag registers and the wait counts:

.. code-block:: text

   place setup: wns -123.8 ps, tns -9195.3 ps, 178 endpoints
     -123.8    24  u_alloc.guard_valid_reg/CLK    u_alloc.wait_count[22]_reg/D

Three things made the loop deeper than its logic. ``open`` took four or five cells after the
flip-flops (a ``took`` multiplexer and the set and clear flags), so the requests started late.
The advance of every port looked at the grants of all four ports, although an eligible port's
group is always led at or below it, so port 3's claim reached the takes of ports 0 to 2. At the
end of the cycle the take went through multiplexers into ``open_set``, ``own_hit`` and the
``same`` compares, and the count of a leader waited for the group's OR.

Fix
---

Two commits change ``rcu_alloc`` and ``rcu_free_list``. Timing of the ports and of the tables
is unchanged, and no cycle of latency was added.

* ``17831d8``: ``open``, the other slot's state and its done flag are registered as they will
  stand after a take and after a hold, with the cycle's counted returns and commit applied, and
  ``took`` picks between the two after the edge. A leader is counted from its own grant. The wait
  count is formed ahead of the advance, which only clears it, and the ``same`` compares carry the
  valid flags, so the take is their last select. The free count and its thresholds are formed
  for a freed line and for none, and ``free_valid`` only selects.
* ``5590d4f``: the advance and the take look only at grants at or below their port. The
  other-slot compares are formed for the four take cases ahead of the take.

.. code-block:: text

   17831d8  place setup: wns -75.9 ps, tns -4695.5 ps, 115 endpoints
              -62.1    24  stalled[3]_reg/CLK                         u_alloc.other_slot[6]_reg/D
   5590d4f  place setup: wns -162.2 ps, tns -6998.8 ps, 74 endpoints
             -162.2    12  wb_ready                                   wb_warp[1]_reg/D
              -18.6    19  u_alloc.u_free_list.drop_low_q_reg/CLK     u_alloc.ready_line[14]_reg/D
              -18.4    19  stalled[2]_reg/CLK                         u_alloc.own_hit[15]_reg/D

After ``5590d4f`` the loop's worst endpoints are the free list's ready slots (the pool's
lowest-line pick) and ``own_hit`` at about -18 ps, 17 to 22 cells deep, and 15 loop endpoints
fail at placement against 114. The worst path of the top is now ``wb_ready`` into the writeback
registers, which read -81.7 ps, -75.9 ps and -162.2 ps in the three placements with the same
logic, so its spread is that of the placement. On the global-route wires the loop's worst
endpoint (``open_on_take``) reads -60.9 ps, and the head lookup from port 2 into ``head_line_q``
and ``other_on_take`` reads -61.5 ps and -54.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``faf8349`` (RTL ``2015a4c``)
     - ``17831d8``
     - ``5590d4f``
   * - WNS / TNS at placement (ps)
     - -123.8 / -9,195
     - -75.9 / -4,696
     - -162.2 / -6,999
   * - failing endpoints at placement
     - 178
     - 115
     - 74
   * - of those in the allocation loop
     - 114
     - 57
     - 15
   * - loop's worst endpoint (ps, cells)
     - -123.8, 24
     - -62.1, 24
     - -18.6, 19
   * - WNS / TNS on global-route wires (ps)
     - -164.2 / -12,058
     - -106.1 / -7,897
     - -84.9 / -4,470
   * - hold at placement, ideal clocks (ps)
     - +13.9
     - +13.5
     - +13.8
   * - global-route overflow
     - 0
     - 0
     - 0
   * - cells after synthesis
     - 46,887 (top-12)
     - 46,997
     - 47,098

Each column is one ``make top-place`` and ``make top-grt`` on four threads, at SS with 5% OCV
and ideal clocks.
The worst path on the wires after ``5590d4f`` runs from ``update_line`` into the line table's
``complete`` flags (10 cells), which the earlier placements did not show.

Checks
------

The testbench passes all eleven runs with the same figures as before (``cycles_per_line``
8.000, random lanes 9.266). Coverage reads 99.72% of lines and 99.43% of branches. Mutants
catch 29 of 30 and 17 of 20 in control logic. The draw changed with the rewritten wait count:
the control draw lost the caught mutant in ``wait_count`` and gained one in the scheduler
(``held_line[p] == spill_line`` inverted in ``spill_held``), which survives. The same check on
``faf8349`` gives 29 of 30 and 18 of 20 with the other three survivors unchanged.

Outside the repository, a copy of the top held the allocator of ``2015a4c`` beside the new one
on the same inputs and compared every output and the nets ``request``, ``claim``, ``grant``,
``second_line`` and ``few_left`` in every cycle after reset, over all eleven runs. No cycle
differed. A copy in which the count took every open port (``counted = open | grant``) differed
from 42 ns on in the workload run and from 44 ns on in the same-query run.

Not checked
-----------

The clock tree, detailed routing and sign-off timing were not run. The comparison above covers
only what the testbench drives, so it is not a proof of equivalence. The place check of
``make top-check`` fails on this placement and on that of ``faf8349`` alike (no input delay on
``presetn`` and ``rst_n``, and no timed path from ``scan_mode``), and ``top_band_tracks.tcl``
stops in ``dbTransform_apply`` on both; the floorplan, pin-order and utilization checks pass.

The B0 inputs still arrive late. At placement ``few_left[3]`` settles at 548 ps and
``few_left[1]`` at 418 ps, against 390 ps and 282 ps for the offers on those ports, so a spare
gate on the claim would still cost up to about 190 ps against the 60 ps kept. The nets settle
behind the lower ports' asks, which synthesis merges with their requests, so the B0 gate costs
at least the count of the lower asking groups.

A trial outside the repository placed ``5590d4f`` with B0's condition written into the RTL
(the hook gate's second input driven by ``!(second_line[p] & few_left[p])``), which synthesis
can optimize more freely than a spare gate. The claims then settle at 417 to 528 ps, and the loop
misses by 187.0 ps at placement (``open_on_take``, 25 cells, 133 loop endpoints failing) and by
239.5 ps on the global-route wires.

.. code-block:: text

   place setup: wns -187.0 ps, tns -16836.1 ps, 218 endpoints
     -187.0    25  u_alloc.guard_valid_reg/CLK    u_alloc.open_on_take[1]_reg/D
