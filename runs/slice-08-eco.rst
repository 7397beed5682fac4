Slice run 08: ECO on the routed slice
=====================================

Slice run 07 failed sign-off on 36 slews at SS (up to 326.6 ps against 320 ps) and on nine port
registers clocked 0.3 ps beyond the 47 ps allowed from the mean. Both were left to an ECO on the
routed database, the stage ``slice-eco`` (``flow/common/eco_extract.tcl`` and ``eco.tcl``).

The first ECO repaired the slews with ``repair_design`` and rerouted the changed nets. Its
detailed routing reported over 234,000 violations at 40% of the first pass and was stopped. The
cause was the extraction in the same session, because ``extract_parasitics`` drops the wires'
patches from the loaded database. A second ECO that swapped cells but still extracted in the
same session passed timing, but sign-off then found 12,000 minimum-area and corner-spacing
markers and an M2 shape missing from the GDS. The stage now extracts in a session of its own and
changes no wire. Each fix swaps a cell for its faster-Vt twin of the same footprint and pins.

.. code-block:: text

   [INFO FLW-0946] place1992 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL: slew at _10710_/A2
   [INFO FLW-0946] place1993 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL: slew at _10687_/A2
   [INFO FLW-0946] _08989_ AO221x1_ASAP7_75t_L to AO221x1_ASAP7_75t_SL: slew at _08989_/Y
   [INFO FLW-0944] mean clock arrival 283.4 ps, 5 late clock drivers, 5 swapped
   [INFO FLW-0949] 0 pins over the slew limit of 320 ps after the swaps

The sign-off run on the result (slice RTL of ``eee6a98``, read with the top RTL of ``2015a4c``)
passed every check except the slews at FF and the record of figures. The bench figures had
changed with the new bench cases, so the figures were recorded again.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   slew/func/FF: 53 pins over; worst _10796_/A2 0.3364 ns (at most 0.32)

The 53 pins are loads of one net, ``net1991``, which a BUFx6f drives to 67 pins along the
channel between two memories. The flow's own fast corner reads that net under 304 ps in the ECO
session, and the slow corner 317.5 ps after the swap, so the stage saw nothing left to fix at
FF.

A further ECO split the net. A copy of its driver took the northern 34 loads, and only the three
changed nets were routed again. Detailed routing, however, checks the whole block, and it found
297 violations after its first pass, 189 after the second and 141 after the third, at about 10
minutes a pass. It was stopped there, and the stage stays without the split. The violations
were not located. The split needs a routing step confined to the changed nets, or the flow's
own routing settings in the ECO, before it can land.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 07
     - Slice run 08
   * - slews over 320 ps, SS / FF
     - 36 / 61
     - 0 / 53
   * - port registers beyond the skew limit
     - 9
     - 0
   * - SLVT share
     - 0.6%
     - 0.7%
