top-37: the line table's owner registers laid out by line
=========================================================

Trial top-37 ran the flow of ``7e5165c`` (RTL of ``23799fe``) on the signed-off slice's views
(run slice-17), at the pinned 12 threads, to the first detailed pass
(``make -f flow/top.mk top-route TOP_ROUTE_PASSES=0``). Nothing signed off reads it. The zone
figures below come from ``scripts/density_map.tcl`` and ``scripts/drc_regions.py``, and the
guide figures and timing reports from short scripts run by hand on the databases, which are
not part of the repository.

Cause read before the run
-------------------------

Top-32's global-route guides (bins of 25 x 10 um, guide length over the bin's raw track
length on each layer) put the owner box's surroundings at the layers' limit, while the upper
layers kept room:

.. code-block:: text

   top-32, x 100 to 125 um, y 110 to 120 um:  M2 109%  M3 97%  M4 101%  M5 81%  M6 80%  M7 54%
   mean of M2 to M4 in the band's densest bin: 102%

In the 50 x 25 um south-west of the box, 51% of the guide length belongs to nets that stay
within it, 31% to nets spanning 30 to 80 um and 7% to longer ones; 41% is driven by the
placement's repair buffers, many of them on nets of 60 to 70 sinks that carry one port's
update or lookup to every line. Only 14% of the violations in that zone after top-32's second
pass touch a supply net, so the supply vias are not the cause. The registers of the table's
neighbours stand west (allocator, x 50 to 75 um) and east (victim search and scheduler, x 160
to 250 um) of it, so the table is also the band's crossing between them.

Change
------

``flow/cabinet_rcu/anchors.tcl`` gained a second layout (``ANCHOR_LAYOUT = lines``): one column a
line, its seven owner registers stacked over seven rows, lines 0 to 63 from west to east. The
widest owner register (2.7 um a column at a use of 0.5) made the row 172.8 x 1.9 um, centred at
(138, 110) um, under the spill memories and above the slices' pin strip. Each quarter of the
table, and the lookup copy of each port that serves it, was meant to stand apart from the
others.

Results
-------

- Placement: the densest 25 x 10 um bin reads 68% (top-32: 70%); placed setup -135.5 ps before
  the placement's repair, -0.7 ps after it.
- The placement report's global route (``make -f flow/top.mk top-grt``, with
  ``-allow_congestion``) stopped in its 26th extra iteration on GRT-0229, a vertical edge at
  (199.5, 84.4) um, at slice 2's north-east corner, whose usage read 65,535: a counter that
  wrapped, with one overflowed edge left beside it. The route stage's own global route ended
  without overflow after 25 extra iterations (850,449 um; top-32: 830,211 um after 20).
- Clock tree: port registers of ``clk`` from -29.2 to +51.7 ps of their mean after balancing,
  over the 47.15 ps limit (top-32: -30.5 to +31.4 ps); setup -4.6 ps, hold +9.1 ps after the
  tree's repair, 1,153 hold buffers.
- Guides of the route stage: the densest bin's mean over M2 to M4 is 96% (top-32: 102%), now at
  x 150 to 175 um, y 100 to 120 um, and the bins of 85% and more run from x 100 to 175 um
  instead of 100 to 150 um.
- Setup after the route stage's repair: -193.4 ps (380 endpoints, -9,068 ps). The worst path
  runs from ``scan_in[9]`` to slice 2's ``scan_in[1]`` through one buffer and a wire whose slew
  at the slice's pin reads 1,254 ps, which repair did not mend. Next come clock-gate enables
  (-83.8 ps), ``u_line_table.complete[46]`` (-70.4 ps) and ``u_alloc.victim_select``
  (-58.1 ps), whose logic now spans the table's 173 um; the lookup into
  ``u_alloc.head_line_q`` reads -29.3 ps.
- Hold at FF on global-route wires after the stage's own hold buffers: -30.7 ps at the top's
  ``dsp_line[23]_reg/D`` (14 endpoints below zero, all dispatch and free-list registers of the
  top). None of the 1,248 input pins of the four slices that are timed for hold is short (worst
  +12.1 ps over both corners), so on these wires the top meets the 40 ps minimum delay that run
  slice-17 gives the dispatch, read and beat inputs.
- The nets from the top's scan inputs to the slices' ``scan_in`` pins are left over the 320 ps
  slew limit by the flow's repair: up to 1,254 ps at slice 2 here, and up to 636.5 ps at slice 3
  on top-32's global-route wires (slack -9.6 ps there). This is one source of the top's slew
  misses listed in ``signoff/pending`` and was not known before.
- First detailed pass: 50,270 violations (top-32: 59,757; top-35: 56,364), 38 minutes. Binned in
  30 x 15 um (40,401 boxes in the report):

  .. code-block:: text

     y from        0     30     60     90    120    150    180    210    240    270
        135      408   1073    438   1308   1932   1368    311    810    270     26
        120      268    948    290   1437   1992   1349    415    743    364     47
        105      423    787   1278   2108   2770   4237   1337   1400    756     82
         90      191    545    691   1251   1688   2238   1036    513    258     18

  Largest classes: end-of-line keep-out on M2 (7,204), shorts on M2 (5,604), M3 spacing
  (3,583), shorts on M4 (2,071).

Outcome: not kept. Spreading the table along the band took the first pass down by a sixth and
moved its densest bins east, but the violations still cover the band's middle and the route
would not converge from there, while setup fell by about 130 ps. The flow returns to the box
(``ANCHOR_LAYOUT = box``); the line layout stays in ``anchors.tcl`` as an option. This is the
fourth attempt at the zone to miss (after top-33, top-35 and top-36).

Full route of top-37's global route
-----------------------------------

The detailed route was then run again from top-37's saved global route without a pass cap
(``make -f flow/top.mk top-route`` in a checkout of ``7e5165c``, 12 threads), to read where the
line layout's route converges. It shared the machine with trial top-38 from its fourth pass on,
so its times after the third pass are longer than alone. Violations after each pass:

.. code-block:: text

   pass        0       1       2      3      4      5      6     7     8     9    10
   violations  50,270  18,953  18,328  4,605  2,304  1,477  1,142   943   737   545   477
   minutes     23      32      30     18     8      6      5     6     8    10    12

It was stopped during its twelfth pass, 2 h 55 min in, to free the machine for placement
trials; the route's database was not written. 442 of the 477 violations left after pass 10 lie
in one 25 x 10 um spot, x 137.5 to 162.5 um, y 105 to 115 um, on the anchored owner rows in the
table's middle (``scripts/drc_regions.py``, bins of 12.5 x 5 um):

.. code-block:: text

   y from     125   137.5   150  162.5
     115        0       0     9      0
     110        0     139   192      6
     105        0      53    58      9
     100        0       4     1      4

Largest classes there: end-of-line keep-out on M2 (102), shorts on M2 (66), end-of-line
keep-out on M3 (54), M3 spacing (43).

What stands there, read on top-37's global-route database and on trial top-38's placement
(short scripts run by hand, not part of the repository):

- The bin x 150 to 175 um, y 110 to 120 um holds 1,153 cells, 62% of its area, with 17.0 signal
  pins a um2, among them 296 ``OA22x2``, 233 ``XNOR2x2`` and 145 ``AND4x1``. The same kinds of
  cell held run top-20's last violations (about 20 pins a um2). The slice's densest 12.5 x 5 um
  bins reach 18.8 pins a um2 and route clean, so pin density alone does not set the limit.
- The 516 cells of those three kinds in the spot x 137.5 to 162.5 um, y 105 to 115 um are driven
  by buffers (1,224 of their 1,928 input pins), by ``OA22x2`` (300), by the line table's
  ``owner_reg`` registers (130), by the anchored owner registers (96) and by the scheduler's and
  the victim search's line selects (21): the one-hot reads of the owner fields for the
  scheduler's candidate and the eviction victim, and their OR trees.
- The anchored owner registers' own loads stay by their lines: on top-38's placement the owner
  bits of lines 43, 51 and 59 drive 4 to 7 cells each, all within 6 um of their column.
- In the zone x 150 to 175 um, y 100 to 120 um of top-38's global route, 83% of the guide
  length belongs to the 3,336 nets with a pin inside the zone, and 17% to 531 nets that only
  pass through. The zone's M2 to M4 stand at about 100% and M5 and M6 at about 80%, so the
  demand there is the zone's own logic, not traffic across it.
