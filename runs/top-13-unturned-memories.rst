top-13: spill memories unturned at the outer slice ends
=======================================================

The RTL of ``d923d46`` was placed and routed globally (``make top-grt``) with the spill
memories back in an unturned orientation. In top-11 the memories stood turned R90, and
detailed routing stopped in pin access (``DRT-0073``) because their M4 pins then crossed the
layer's direction.

Floorplan
---------

Each memory stands against the north edge of the core (y = 109.2 to 142.8 um) over its own
slice, at R0 with its pins to the west or mirrored (MY) with its pins to the east, so the pins
face the rest of the slice. The origin puts every pin on an M4 track and an M5 track. Rows
are cut under the memory and its halo down to the last M6 crossing of the band's M5 straps,
as before (``FLW-0946``: 142 rows cut, above y = 104.733 um). The band's M5 stops at the
memory's halo, so the memory grid now lays its own M5 pairs over the macro, three for each
net at the band's 2.7 um pitch, which take its 44 M4 rails through 132 V4 cuts for each net
and reach the band's M6 straps through 21 V5 cuts.

An unturned memory closes M2 to M4 over 33.6 um of the band's 61.29 um depth, which leaves
2,107 east-west tracks at the memory against 3,291 turned. Its width along the band is only
8.36 um, so each memory was put at the end of its slice where the fewest nets cross.

The first placement flanked the channel between slices 1 and 2 with memories 1 and 2
(x = 132.1 to 154.1 um), where top-11 had measured its fewest crossings in the band's middle.
The placement followed the memories and about 1,950 nets then crossed each of them:

.. code-block:: text

   memory                               x_um      M2      M4      M6  tracks     nets    use
   g_slice\[0\].u_spill.u_mem.u_macro    18.60     717     575     815    2107      330    16%
   g_slice\[1\].u_spill.u_mem.u_macro   136.32     717     575     815    2107     1945    92%
   g_slice\[2\].u_spill.u_mem.u_macro   149.92     717     575     815    2107     1931    92%
   g_slice\[3\].u_spill.u_mem.u_macro   267.65     717     575     815    2107      230    11%

With the reserve of ``global_route.tcl`` the band offers about 1,790 tracks there, so the cut
cannot route. The global route entered its rip-up rounds and was stopped after seven of them.
A scratch route of the same database with four rounds left 8,406 edges overflowed (M2 2,320,
M4 4,978, M6 1,088), all between x = 120 and 160 um.
Memories 1 and 2 now stand at the outer ends of their slices, where that placement had about
1,070 and 1,230 crossings:

.. code-block:: text

   [INFO FLW-0944] g_slice\[0\].u_spill.u_mem.u_macro MY at 14.416 109.200 to 22.776 142.800
   [INFO FLW-0944] g_slice\[1\].u_spill.u_mem.u_macro MY at 80.080 109.200 to 88.440 142.800
   [INFO FLW-0944] g_slice\[2\].u_spill.u_mem.u_macro R0 at 197.808 109.200 to 206.168 142.800
   [INFO FLW-0944] g_slice\[3\].u_spill.u_mem.u_macro R0 at 263.472 109.200 to 271.832 142.800

The placement moved with them again, and the crossings peaked at x = 180 um, next to
memory 2:

.. code-block:: text

   memory                               x_um      M2      M4      M6  tracks     nets    use
   g_slice\[0\].u_spill.u_mem.u_macro    18.60     717     575     815    2107      238    11%
   g_slice\[1\].u_spill.u_mem.u_macro    84.26     717     575     815    2107      780    37%
   g_slice\[2\].u_spill.u_mem.u_macro   201.99     717     575     815    2107     1594    76%
   g_slice\[3\].u_spill.u_mem.u_macro   267.65     717     575     815    2107      228    11%

   x (um)   100   120   140   160   170   180   190   200   210   220
   first   1231  2023  1925  2055  2145  2073  1723  1229  1005   915
   second  1441  1790  1772  2122  2289  2399  2255  1673  1416  1022

Global route
------------

The second global route was stopped after 20 of its 30 rip-up rounds, which had slowed to two
minutes each and would have run past the time set for the experiment. Its overflow was then
taken from a scratch session on the same placed database, with the same layer settings and
four rounds:

.. code-block:: text

   M2              598396        214754           35.89%             3 /  1 / 227
   M3              682316        248023           36.35%             1 /  3 / 14
   M4              609736        234114           38.40%             4 /  0 / 870
   M5              578642        179370           31.00%             1 /  3 / 15
   M6              458195        158139           34.51%             4 /  0 / 427
   M7              455228         33640            7.39%             0 /  1 /  3
   Total          3382513       1068040           31.58%            13 /  8 / 1556
   [INFO GRT-0303] Global routing runtime = 00:02:01

Of the 1,556 overflowed edges, 1,468 lie between x = 190 and 215 um and y = 100 and 142 um,
at memory 2 and along its west edge, where its pins are, and all but 23 of them are
horizontal. The nets named there are mostly the dispatch record and the spill unit's beat data
to memory 2. Memory 2 stands just east of the crossing peak and faces it, so the unit's
memory nets and the band's through traffic compete for the same 27 um below the memory.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-11 (turned)
     - first placement
     - second placement
   * - memories 0 to 3, x (um)
     - 27.8, 93.5, 145.8, 224.8 (33.6 um wide)
     - 14.4, 132.1, 145.7, 263.5
     - 14.4, 80.1, 197.8, 263.5
   * - tracks at each memory
     - 3,291
     - 2,107
     - 2,107
   * - nets across memories 0 to 3
     - -
     - 330, 1,945, 1,931, 230
     - 238, 780, 1,594, 228
   * - WNS / TNS at placement, SS (ps)
     - -133.8 / -10,842
     - -86.4 / -5,211
     - -129.6 / -9,370
   * - hold, ideal clocks (ps)
     - -
     - +13.6
     - +13.4
   * - global-route overflow
     - 0 (10 rounds)
     - 8,406 (4 rounds), stopped after 7 of 30
     - 1,556 (4 rounds), stopped after 20 of 30
   * - M2 / M4 / M6
     - 0 / 0 / 0
     - 2,320 / 4,978 / 1,088
     - 227 / 870 / 427

Stage times: synthesis 239 s, floorplan 105 s, placement 718 s, placed timing about 60 s,
and 21 minutes of the global route before it was stopped.

Not checked
-----------

The flow's global route of neither placement ran to its end, so the overflow above is after four
rounds and not after thirty. Pin access was not reached, since detailed routing needs a
clean global route. Timing on global-route wires, the static drop with the new memory grid,
and the clock tree were not run. The band-track check (``scripts/top_band_tracks.tcl``) reads
only R0 and R90 and stops on the mirrored memories; the figures above come from a copy that
also reads MY. Both placements fail that check's 75% limit at one memory.

The unturned floorplan is not taken into the project's flow, which keeps the turned memories
of top-11 and their clean global route until a floorplan routes in both stages. What this run
changed is described above so that it can be made again: the memories' orientation and x
positions (west, west, east and east ends of their slices), the memory grid's own M5 pairs, and
the row cut. The next candidates are routing on M8, which is horizontal and runs over the
slices, and holding slice 2's spill unit east of its memory.
