top-32 and top-33: where the anchored top's route fails, and a zone held down there
====================================================================================

Both trials are on the slice's early views (``make -f flow/flow.mk slice-early-views``, from the
slice's clock-tree database), RTL of ``23799fe``, at the pinned 12 threads. Nothing signed off
reads them.

top-32: three detailed passes
-----------------------------

Trial top-32 (flow of ``c48f055``, owner registers anchored at (138, 125) um through global
placement) was routed again from its saved global-route database with
``TOP_ROUTE_PASSES=5``, at the lowest priority beside run slice-14. The first pass read 59,757
violations again, then 31,022 and 29,470, and the route was stopped in its fourth pass to free
the machine. The passes took 75, 30 and 27 minutes on the shared machine.

The report after the third pass, binned by ``scripts/drc_regions.py`` (26,165 boxes):

.. code-block:: text

   band y 81.5 to 93.5 um: 78 (0.3%)
   band y 93.5 to 105.5 um: 2047 (7.8%)
   zone x 95 to 155 um, y 105.5 to 140 um: 18,855 (72%)
   zone x 100 to 135 um, y 105 to 125 um: 13,631 (52%)

   largest classes: end-of-line keep-out M2 4,622, shorts M2 3,014, M3 spacing 2,484,
   end-of-line keep-out M4 2,331 and M3 2,030, shorts M4 1,557 and M3 1,521

So the strip above the slices' pin edges, where run top-18 left 99% of its violations, is now
clean, and the violations sit south-west of the anchored owner registers instead. There the
rows are 78 to 81% full (``scripts/density_map.tcl`` on the global-route database, bins of
25 x 10 um), against 50 to 65% over most of the band. The 35 x 20 um around x = 118, y = 115
holds 1,855 logic cells, 347 registers, 66 clock gates, 278 clock buffers, 206 repair buffers
and 144 hold buffers. Every clock buffer of the top is a ``BUFx24`` (1,250 of them), the tree
builder's own choice, also on gated branches of two to seven sinks. Global route read no
overflow there.

top-33: the zone held down
--------------------------

Fixes, all in one run (flow of ``fd9472e``, run on its settings before its comments were
reworded):

- a partial placement blockage at 55% over x 95 to 155 um, y 105.54 to 140 um for global
  placement (``HOT_ZONE_UM``, ``HOT_ZONE_DENSITY``), removed with the strip's before detailed
  placement;
- more global-route reserve in that zone: M2 and M3 at 0.40, M4 at 0.30;
- ``CTS_BUF_LIST`` = ``BUFx12``, ``BUFx16f``, ``BUFx24``, so that the tree builder can size small
  branches down.

After the tree, the zone's rows stood at 28 to 63%, but the cells went west (x 0 to 50 um,
y 110 to 130 um: 72 to 77%) and east (x 200 to 275 um: 72 to 81%). The port registers spread
from -24.6 to +24.6 ps of their mean (top-32: -30.5 to +31.4 ps), and setup after the tree
read -47.0 ps (top-32: -15.35 ps). The route stage's global route did not end within its 30
extra iterations, switched off the trunk's double spacing (GRT-0273 on
``clknet_0_clk_regs``), ran 30 more, switched it off on ``clk`` and started a third round,
where it was stopped; top-32 had ended without overflow after 20.

Outcome: the zone and the buffer list are taken out of the flow again, since
the route stage's global route, which top-32 passed, no longer ends. The next attempt keeps
the zone's cells where they are and gives them room instead: the anchors' box at a lower use,
so that the owner registers and their compares spread over more rows, judged first at
placement by the density map.

top-34: the anchors' box at a lower use (placement only)
--------------------------------------------------------

The flow of ``537bb59`` with ``ANCHOR_USE=0.3`` on make's command line (not committed), to
placement: the 448 owner registers stand in 23.3 x 24.3 um instead of 18.1 x 17.3 um. At
placement the densest bin of the zone south-west of the anchors (x 125 to 150 um, y 120 to
130 um) reads 64% against top-32's 70%, and no bin of the band's middle is over 65%. Placed
setup after the placement's repair reads +0.1 ps (top-32: -1.1 ps). In top-32 the zone went from
70% at placement to 78 to 81% after the tree and hold repair, so the placement figure alone
does not show whether the route would converge. The clock tree, global route and first passes
of this trial had not run when this record was written.
