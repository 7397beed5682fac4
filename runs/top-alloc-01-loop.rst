top-alloc-01: allocation loop restructured
==========================================

The first top RTL placed with a worst slack of -1,980 ps after ``repair_design`` at SS
(-1,444 ps after ``repair_timing``). The worst path ran through the victim search's serial
eight-way compare, 42 cells deep, and every table of the allocation stage missed by more than a
nanosecond. The allocation loop itself was about 36 cells deep on its worst path through the
grant, because the query lookup, the merge, a grant chain from port 0 to port 3 and the table
writes all sat in one cycle.

The RTL of ``eccbadd`` moves the lookup of the open line, the received count and the other
slot's state into the transport cycle and corrects it from the update registers. Grants are
formed in parallel from counts of the lower ports' claims, the received counts are written from
the update registers so that the grant no longer fans out to 128 entries, the free list finds
its lowest and highest free line in two levels, and the victim search became a three-round
tournament. The top was synthesized with the project's script and placed with the top's own
die, macro and pin scripts on the placed slice's SS views, with timing-driven global placement,
``repair_design``, detailed placement and placement parasitics, at SS with 5% OCV and 28 ps of
uncertainty, ideal clocks and no SLVT cells.

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Before (ps)
     - After (ps)
   * - query received table
     - -1,385
     - +2
   * - return input stages
     - -1,224
     - -9
   * - free list
     - -1,091
     - +32
   * - line table
     - -1,219
     - +28
   * - victim search
     - -1,980
     - -10
   * - scheduler
     - -1,144
     - -157
   * - transport-cycle lookup
     - none
     - -78
   * - ``ret3_ready`` and ``cr_valid``
     - -194 and -155
     - +45 and +40

After ``repair_timing`` the worst slack is -10.2 ps and the total -34.5 ps, in the scheduler's
candidate check (owner read, part-list compare, read start). The allocation loop's worst paths
are now 14 to 16 logic cells and 2 to 4 buffers.

What stays open. The B0 gate was meant to cost about 60 ps. Its inputs ``second_line`` and
``few_left`` arrive at 505 to 619 ps and 223 to 544 ps, behind the lower ports' requests, so the
gate would add about 175 to 260 ps, and ``claim[1]`` already has -44 ps of slack. Synthesis also
feeds some loads straight from the request nets, so one gate on ``claim`` would not cover all of
them. The four slice reset registers are merged into one by synthesis. Hold, the clock tree and
routed parasitics were not part of this run. The whole top grew by 0.6% in cells (45,097 to
45,369) and 2.8% in area.
