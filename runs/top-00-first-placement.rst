top-00: first placement of the top
==================================

The top of about 18:23 (before ``eccbadd``) was placed on the first floorplan: a die of
286.578 x 143.910 um, a core of 283.122 x 141.750 um, the four slices (60.48 x 80.46 um) in a
row along the south edge with 5.184 um channels, and a band 61.29 um deep above them. The row
is centred, which leaves bays of 12.67 and 12.98 um beside the end slices that the placer
leaves empty. Each spill memory stood unturned at the north edge over the middle of its slice,
pins to the west. The slice was read from views of its placed database. The top was placed
with the flow's timing-driven global placement, ``repair_design`` and detailed placement,
then timed at SS with 5% OCV, 28 ps of uncertainty, scan flops, clock gates and ideal clocks,
without ``repair_timing``, and routed globally in a scratch session with three rounds of
rip-up at the flow's 0.25 layer adjustment.

Timing
------

.. code-block:: text

   wns max -235.21
   tns max -14440.83
   Startpoint: candidate_line[0]_reg
   Endpoint: u_sched.read_staged[2]_reg
                       -235   slack (VIOLATED)

297 endpoints failed. The worst paths are in the RTL, not in the placement:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``candidate_line`` to ``u_sched.read_staged``
     - -235
     - the scheduler's read decision looks the candidate line up in the 64-way line table
       and decides the read state in the same cycle, 24 cells deep
   * - ``candidate_line`` to ``rd_valid``
     - -191
     - the same lookup
   * - ``wb_ready`` to ``parts_waiting``
     - -97
     - the port's 425 ps input delay, then the drain accounting and the counter
   * - ``commit_line`` to ``u_sched.part``
     - -64
     - ``commit_line`` drives about 250 loads
   * - return input stage to ``u_alloc.stage_victim``
     - -31
     - the allocation loop

Congestion
----------

Global routing overflowed on 8,954 edges (M4 6,603, M2 1,775, M6 544), 98% of them beside
the spill memories of slices 1 and 2. Every east-west wire of the top must stay in the band,
since the slices block M1 to M6 and M7 runs north to south. An unturned memory closes 33.6 um
of the band's depth on M2 and M4, and the east-west track count at each memory is:

.. code-block:: text

   memory                               x_um      M2      M4      M6  tracks     nets    use
   g_slice\[0\].u_spill.u_mem.u_macro    44.50     717     575     815    2107      863    41%
   g_slice\[1\].u_spill.u_mem.u_macro   110.16     717     575     815    2107     1633    78%
   g_slice\[2\].u_spill.u_mem.u_macro   175.83     717     575     815    2107     1874    89%
   g_slice\[3\].u_spill.u_mem.u_macro   241.49     717     575     815    2107      580    28%

The plan counted about 400 wires across the band. The placement spread the units instead:
the victim search with the line table's 512 age registers sat at x = 29 um, the scheduler at
x = 256 um, the allocator over x = 7 to 245 um, and the packers of slices 0 to 2 reached
across two slices. The cut at each middle memory then carried 1,600 to 1,900 nets. Turned
memories and fences for the units were tried from top-01 on.

Other findings
--------------

- The scan swap refused the asynchronously cleared synchronizer flops (DFFASRHQN); the swap
  now leaves them out of the chains.
- M8 straps over the slices' M6 pins stopped the grid builder (PDN-0179). The grid now drops
  from M8 to the slices' M6 pins through M7 straps.
- The floorplan's timing repair ran over 20 minutes on the unplaced netlist, and the floorplan
  now only removes synthesis buffers (``REMOVE_ABC_BUFFERS``).
- The spare-cell step lays clusters over the slices too, and legalization moves them into the
  band.

Not checked: the 20 um reach of the spare cells at the top, hold, static IR drop (the M9
pitch of 21.6 um was a placeholder), and detailed routing.
