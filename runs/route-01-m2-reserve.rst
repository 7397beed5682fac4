route-01: half of M2 in reserve at global route, tried on the slice
===================================================================

Whether a larger M2 reserve in global routing speeds up detailed routing, where end-of-line
keep-out on M2 is the largest rule in the first pass on both levels. Tried on the slice, whose
route takes half an hour, from slice-10's clock-tree database (``4_cts.odb``), flow of
``f346eba``, 12 threads, on an otherwise idle machine: the route stage's global route with
repair and the detailed route, once with ``set_global_routing_layer_adjustment M2 0.50`` added
to ``flow/rcu_slice/global_route.tcl`` (a scratch copy, not committed) and once as committed
(0.25 on M2 from the platform). The second repeats run slice-10's global route and its
router's violation counts exactly.

.. list-table::
   :header-rows: 1

   * - Variant
     - M2 demand at global route
     - Violations after passes 0 to 5
     - Passes
     - Detailed route
   * - M2 at 0.25 (as committed)
     - 33,851 (48.6%)
     - 9,855 / 2,787 / 2,557 / 380 / 95 / 33
     - 13
     - 25 min 10 s
   * - M2 at 0.50
     - 25,952 (56.1% of the smaller M2)
     - 8,893 / 2,964 / 2,854 / 532 / 168 / 46
     - 12
     - 30 min 6 s

The larger reserve moved about 7,900 units of demand from M2, mostly to M4, and cut the first
pass's violations by a tenth, but every later pass ended with more, and the route took five
minutes longer. Both routes end clean.

The idle machine also shows that run slice-10's pass times (41 minutes in all) were lengthened
by other runs beside it: its first three passes took 4.7, 7.1 and 5.3 minutes there and 3.2,
4.2 and 3.9 minutes here, and the whole detailed route 25 minutes here against 39 there.

Decided: M2's reserve stays at the platform's 0.25. The top's slow passes (run top-18's full
route) are to be worked on where its violations lie, the strip of the band above the slices'
pin edges, rather than by a reserve over the whole die.
