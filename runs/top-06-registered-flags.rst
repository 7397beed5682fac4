Top runs 06 to 09: the allocation flags and the scheduler's read decision from registers
=====================================================================================

Top run 04 missed by 144.7 ps at placement, through the allocation stage's lookup correction
and merge, and through the scheduler's read decision. Four placements (``make top-place``, SS,
5% OCV, ideal clocks) tried the RTL fixes in turn. Runs 06 and 08 were not committed.

* Run 06 made ``open``, ``other_held`` and ``other_open`` plain registers. The head lookup then
  ran into them after the input stage's wire from port 0 (about 290 ps) and five correction
  gates, so WNS stayed at -144.7 ps.
* Run 07 (``937896c``) builds those flags from registered set, clear and done flags, which carry
  the cycle's counted returns and the commit, so the grant starts one gate after the flops. The
  head lookup ends in registers, and a registered ``took`` picks between them after the edge.
  The scheduler registers the candidate's owner before the read decision, one cycle more of
  candidate latency, which leaves ``cycles_per_line`` at 8.000. The slice reset registers carry
  ``(* keep *)`` on their blocks, so synthesis no longer merges them.
* Run 08 held the scheduler's rotation as a mask over the 64 line enables, which put the read
  decision on all of them (-77.9 ps).
* Run 09 (``b9d5d82``) searches the pick one-hot against a registered mask of the lines after the
  last candidate, keeps the guard owner one-hot, compares completion for each possible member
  count, and compares the free-list thresholds and the spill room for each step of their counts.

.. code-block:: text

   run 07  same[10] -> g_port[2].ready_q                          17 cells  -31.2 ps
   run 09  own_hit[14] -> other_done[0]                           16 cells  -25.3 ps
   run 09  g_slice[3].u_spill.space_ok -> victim_select[33]       17 cells  -11.6 ps

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS at placement (ps)
     - TNS (ps)
     - Failing endpoints
   * - top-04
     - ``9b5959d``
     - -144.7
     - -5,992
     - -
   * - top-06
     - not committed
     - -144.7
     - -3,732
     - 158
   * - top-07
     - ``937896c``
     - -31.2
     - -359
     - 36
   * - top-08
     - not committed
     - -77.9
     - -4,673
     - 172
   * - top-09
     - ``b9d5d82``
     - -25.3
     - -203
     - 28

Placement now meets the target of about -47 ps. On global-route wires, run 09 reads -175.7 ps
(TNS -13,820 ps, 325 endpoints) against -311 ps in top-04, and the overflow rose from 8,508 to
10,737. Of the 200 worst endpoints on the wires, 92 are in the eviction commit's fan-out to the
64-line tables, 31 in the head lookup from port 3 at the east end, and about 35 in the
allocator's flags and loop.

The B0 inputs still arrive late. At placement ``few_left`` arrives at 106, 332 and 654 ps on ports
0, 1 and 3, and ``second_line[3]`` at 576 ps, up to about 200 ps after the ports' claims, so one
gate would cost about 100 to 230 ps instead of 60. In the flat netlist the kept nets are only
taps: ``claim[1]``, ``claim[2]`` and ``second_line[0]`` have no loads, because synthesis feeds
the grants straight from the request logic. A gate on them would not reach the grant, so the
B0 change needs an insertion point that synthesis keeps.

Not run: repair, clock tree and routing of these placements, and hold with a tree. The bench
passed after every committed change, apart from the two victim-order runs, which were fixed
separately.
