top-05: blockage under the spill memories (failed)
==================================================

The static drop of top-03, with the slices' grid halo already fixed, still read 5.1% on VDD
and 6.6% on VSS, worst on the rows just below spill memories 0 and 1 (x = 45.6 um and
110 um, y = 132.57 um). Below each memory the band's M5 straps end at their last M6 crossing
(y = 132.12 um on VDD and 131.73 um on VSS), while the rows reach 133.11 um. The top three
rows there are fed only from the sides.

This run put a hard placement blockage 2.8 um deep under each memory in the macro placement
step, on the configuration of top-04 (RTL ``9b5959d``). The tap cells are inserted after that
step and ignore blockages, so 24 of them stood in the blocked rows and the detailed placer's
check stopped the flow:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (24).
    TAP_TAPCELL_ROW_488_2979
   [ERROR DPL-0033] detailed placement checks failed.

The blockage was taken out again. The fix still needed is to end the rows 2.8 um below each
spill memory before the tap cells go in, or to carry the M5 straps up to the memory's edge.
Until then the drop under the memories is open.
