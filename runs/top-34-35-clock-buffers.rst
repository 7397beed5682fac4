top-34 and top-35: the anchors' box at a use of 0.3, and the tree built from BUFx8
==================================================================================

Both trials are on the slice's early views (``make -f flow/flow.mk slice-early-views``), RTL of
``23799fe``, at the pinned 12 threads, with ``ANCHOR_USE=0.3`` on make's command line. Nothing
signed off reads them. The tree-only trials, the counts of cells by kind in a window, the hold
buffers' sources and the register names in a window below come from short scripts run by hand
on the databases, which are not part of the repository; the density figures come from
``scripts/density_map.tcl`` and the violation bins from ``scripts/drc_regions.py``.

What the tree builder does with its buffer list
-----------------------------------------------

Top-32 left 278 ``BUFx24`` clock buffers in the 35 x 20 um south-west of the anchored owner
registers. Trials of the tree alone on top-34's placement (``clock_tree_synthesis`` with the
flow's own options, then the clock cells counted, without the balancing and repair that follow
in the flow) show why:

.. code-block:: text

   buffer list               clock buffers   area um2   in x 100-135, y 105-125
   (none, the flow's)        1,345 BUFx24    588.3      187 buffers, 81.8 um2
   BUFx4f ... BUFx16f        1,384 BUFx16f   443.9      192 buffers, 61.6 um2
   BUFx8                     1,595 BUFx8     279.6      192 buffers, 33.6 um2
   BUFx6f                    1,579 BUFx6f    230.2      202 buffers, 29.5 um2
   BUFx8, root BUFx24        1,106 BUFx24 and 479 BUFx8, 567.6 um2

- The builder takes the largest buffer of its list for the whole tree, so trial top-33's list
  (``BUFx12``, ``BUFx16f``, ``BUFx24``) built the same ``BUFx24`` tree as top-32: that part of
  top-33 changed nothing.
- Every clock gate's branch is built as an H-tree that stops at 15 registers a leaf, so a gate
  over 15 to 32 registers takes a root and two to four leaf buffers. The sink-clustering size
  and diameter (30, 50 um) left the count as it was.
- Without trees under the clock gates (``-clk_nets`` of the roots only), the top kept 297
  buffers, but each ``ICGx1`` then drives up to 33 registers, with clock slews up to 642 ps and
  5% to 95% of the gated registers from -33 to +96 ps of the ungated ones' mean: not taken.
- With ``BUFx8``, the registers' mean clock arrival is 19 ps later (598 against 577 ps at SS,
  placement parasitics), and 5% to 95% of them lie within 48 ps instead of 38 ps.

Trial top-35 therefore set ``CTS_BUF_LIST`` to ``BUFx8_ASAP7_75t_L`` in
``flow/cabinet_rcu/backend.mk`` (in the working copy of the flow of ``aa5f80f``, not committed),
on top-34's placement.

top-35: the flow with both changes
----------------------------------

Top-34's placement (anchors' box at 0.3), then the clock stage with ``BUFx8``:

- After the tree, the zone x 100 to 135 um, y 105 to 125 um holds 33.9 um2 of clock buffers
  (top-32: 102.4 um2) and is about 61% full (top-32: about 72%). No 25 x 10 um bin of the band
  is over 74%.
- Port registers after balancing: -24.2 to +25.2 ps of their mean (top-32: -30.5 to +31.4 ps).
- Hold repair after the tree put in 3,657 buffers (top-32: 4,331 hold cells in all).
- Setup after the tree reads -94.0 ps (top-32: -15.35 ps), on clock-gate enables:
  ``u_alloc.guard_valid_reg`` to ``_85272__split_30/ENA`` through the B0 gate
  ``u_alloc.g_b0[0].u_gate``. Against top-32, the gate's clock is 13 to 32 ps earlier, the
  launch 12 to 35 ps later, and the enable's logic about 55 ps longer, since the anchors' box
  is larger. After the route stage's repair, -130.2 ps at ``_85257_/ENA`` (top-32: -66.5 ps
  at ``parts_waiting[2]_reg/D``).
- The route stage's global route ended without overflow after 18 extra iterations (top-32:
  20).
- The first detailed pass read 56,364 violations (top-32: 59,757), the second 26,871 (top-32:
  31,022); the route was then stopped. The second pass's report, binned by
  ``scripts/drc_regions.py`` in 25 x 10 um (24,591 boxes):

  .. code-block:: text

     y from        0     25     50     75    100    125    150    175    200    225    250
        130        5    145    237    148    763    673    234     37     46     58     19
        120       13     86    124    973   3041   1891    845     70     33     47     14
        110        4     42    205   1723   4524   2024    892    178     80     50     20
        100       36     35    162    381    695    334    246    103     75     68     24

  17,569 of them (71%) lie in x 75 to 175 um, y 100 to 130 um. The registers there are the line
  table's per-line state (``u_line_table``: 424 owner bits; complete, allocated, evicted and
  reading, 55 to 60 each), 251 of the anchored ``owners_warp`` copies, 64 ``owners_slot`` bits
  and 51 of ``u_alloc.victim_select``: every port's lookup, the allocator, the victim search and
  the scheduler read that state, so their wires meet there. Largest classes: end-of-line
  keep-out on M2 (4,781), M4 (2,583) and M3 (1,720), shorts on M2 (2,613), M3 spacing (2,436).

Outcome: neither change is kept. The zone's clock buffers went from a sixth of its area to a
twentieth and its rows from about 72% to about 61%, but the first pass barely moved, so the
cell area in that zone does not by itself set the first pass's count; and both changes cost
setup at the clock gates' enables. The flow stays at top-32's (``ANCHOR_USE`` 0.5, the tree builder's own
buffer), and the next trial, top-36, reads the route's layers instead
(``runs/top-36-route-layers.rst``).
