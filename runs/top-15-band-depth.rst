top-15: the band's depth on M2 to M7
====================================

With the top's signals back on M2 to M7, the current RTL (the allocation change of
top-alloc-03) was placed and routed globally on three outlines, each with the spill memories
unturned at the outer ends of their slices. The runs stopped at global route.

Floorplans
----------

.. list-table::
   :header-rows: 1

   * - Outline
     - die (um)
     - band depth (um)
     - start utilization
   * - A, the specification's
     - 286.578 x 143.910
     - 61.29
     - 52%
   * - B, 10.8 um taller
     - 286.578 x 154.710
     - 72.09
     - 48%
   * - C, 5.4 um taller and 10.8 um narrower
     - 275.778 x 149.310
     - 66.69
     - 52%

Outline A placed at -152.6 ps with 1,697 nets across memory 2, 81% of its 2,107 tracks, which
fails the band-track check's 75%. Its global route used all 30 rip-up rounds (47 minutes) and ended with 733 edges overflowed,
most of them horizontal (M2 119, M4 248, M6 271).

Outline B placed at -76.9 ps and routed globally in four rounds (2 minutes 32 seconds) without
overflow:

.. code-block:: text

   memory                               x_um      M2      M4      M6  tracks     nets    use
   g_slice\[2\].u_spill.u_mem.u_macro   201.99     997     800     960    2757     1337    48%
   M2              695510        231364           33.27%             0 /  0 /  0
   M4              700574        204451           29.18%             0 /  0 /  0
   M6              522944        121669           23.27%             0 /  0 /  0
   grt setup: wns -121.2 ps, tns -14536.0 ps, 297 endpoints

Its core, 283.122 x 152.55 um, starts at about 48% against the specification's 52%, and the
utilization check fails it on the outline. Outline C keeps 52% at an aspect of 1.85 with bays
of about 7 um beside the slice row. Its global placement finished, and the spare clusters then
stopped it:

.. code-block:: text

   [ERROR FLW-0911] no legal spot for spare cluster near (137, 13)

The point lies in the channel between slices 1 and 2, 13 um above the core's south edge. A
second try, with the grid's sites inside the slices dropped in a scratch copy of the spare
script, stopped at the same point. A cell placed there lies beyond the reach of every cluster
in the band, and the 5.18 um channel has no room for a cluster of its own, so the next try
needs placement blockages over the channels below the band.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
   * - WNS / TNS at placement (ps)
     - -152.6 / -6,641
     - -76.9 / -3,107
     - -
   * - nets across memory 2 (tracks)
     - 1,697 (2,107)
     - 1,337 (2,757)
     - -
   * - global-route overflow
     - 733 (30 rounds)
     - 0 (4 rounds)
     - -

Not run: outline C past placement, the clock tree, detailed routing and drop on any of them.
Placements vary by 50 to 80 ps from run to run, so the WNS figures compare only loosely.
