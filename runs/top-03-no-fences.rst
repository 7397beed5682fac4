top-03: turned memories without fences
======================================

The RTL of ``9b5959d`` (one eviction in flight, and a signed index fixed) was synthesized and
placed on the floorplan of top-01 with every fence taken out, so that the turned spill
memories are judged alone. The flow is otherwise the stock one: timing- and
routability-driven global placement, ``repair_design`` and detailed placement, timed at SS in
functional mode (scan held off) with 5% OCV, 28 ps of uncertainty and ideal clocks, then a
global route with three rounds of rip-up.

The global placer again ended by reverting to an earlier snapshot (overflow 0.19, as in
top-00), after inflating the cells by 19%. The units are placed much as in top-00: the victim
search and the age registers at x = 35 to 47 um, the scheduler centred at x = 145 um, the
allocator spread from 7 to 260 um, and the input stage of return port 1 at x = 74 um although
its pins are at 143 um.

.. code-block:: text

   memory                               x_um      M2      M4      M6  tracks     nets    use
   g_slice\[0\].u_spill.u_mem.u_macro    44.62    1371    1105     815    3291      929    28%
   g_slice\[1\].u_spill.u_mem.u_macro   110.28    1371    1105     815    3291     1740    53%
   g_slice\[2\].u_spill.u_mem.u_macro   175.99    1371    1105     815    3291     2348    71%
   g_slice\[3\].u_spill.u_mem.u_macro   241.66    1371    1105     815    3291     1252    38%

   M2              621787        286538           46.08%            12 /  0 / 6152
   M4              555690        264448           47.59%             7 /  0 / 3733
   M6              358362        155992           43.53%             6 /  0 / 1475
   Total          3177829       1175043           36.98%            29 /  5 / 11418

   place setup: wns -289.7 ps, tns -50050.6 ps, 418 endpoints
   grt setup: wns -409.9 ps, tns -84402.1 ps, 622 endpoints

The worst paths run from the allocator's merge registers back into them
(``u_alloc.same[5]_reg`` to ``u_alloc.same[11]_reg``, 21 cells, -290 ps at placement) and
from the scheduler's candidate select to its read pointer (22 cells, -392 ps on the global
route's wires). 149 of the failing endpoints on the global route are in the allocator.

The track count is now ahead of the demand at every memory (71% at worst against the 75%
bar), yet the overflow is higher than in top-00. The routability mode spreads the cells
along the band and lengthens the east-west wiring. top-04 repeats this run without it.

The static drop was analysed on this placement (``make top-ir``) and showed 21% on VSS: the
band's M5 straps stop 1.3 um above each slice, short of the lower rail of the first row, which
was then fed only from the bays. The slices' grid halo is now 0.54 um, narrower than the rows'
1.08 um, and re-gridding this placement with it brought VSS to 6.6% (VDD 5.1%, unchanged).

Not checked: hold with a clock tree, detailed routing, spare-cell reach.
