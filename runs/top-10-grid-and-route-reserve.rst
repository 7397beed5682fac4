top-10: rows under the spill memories, denser M7, M9 under the bumps
======================================================================

The RTL of ``f963012`` was placed on the views of the routed slice. Before the change the top
placed as in top-04 and was analysed as a reference (the slice still from its placed views):

.. code-block:: text

   VDD  Worstcase IR drop: 3.88e-02 V     drain_data\[526\]_reg  175.53 132.57
   VSS  Worstcase IR drop: 4.59e-02 V     wb_data\[643\]_reg     174.93 132.84
   with every M9 strap fed:   3.52e-02 V (VDD)   4.03e-02 V (VSS)

Static drop
-----------

The drop map puts 33 to 46 mV on the top rows under every spill memory and 10 to 14 mV on the
rest of the band. Under each memory the band's M5 straps end at their last M6 crossing
(y = 132.117 um on VDD and 131.733 um on VSS), since the memory's grid takes M5 away over
the memory and its halo, and the rows reach 133.11 um. Six rows across 39 um under each
memory were fed only along their M1 rails from the sides. The macro placement step now cuts
those rows before the tap cells go in (``FLW-0946``: 42 rows cut, above y = 131.733 um).

With every M9 strap fed the slices still read 14 mV on VSS against 7 mV on VDD. M7 stood at
21.6 um for each net, so a 60.48 um slice got two VSS straps and three VDD straps, and all of
a slice's 25 mA left its M6 pins through them. M7 now repeats every 10.8 um (the layer's width
table ends at 0.544 um). M9 had been laid out at 21.6 um without regard to the bumps, which
the analysis then moved by up to 6 um to the nearest strap. A VDD and a VSS strap of 2.0 um
now run side by side under every bump column, with a second pair midway, so each bump lands
on a strap of its own net.

Congestion
----------

The global route of the reference placement overflowed on 8,316 edges (M2 4,592, M4 2,274,
M6 1,381), all of it between x = 144 and 216 um, and 1,100 of it on dispatch nets that the
router had pushed across slice 2 at zero capacity. The run keeps the platform's 0.25 reserve
on M2 and M3, where the cells' pins are reached, and sets 0.10 on M4 to M7 in
``PRE_GLOBAL_ROUTE_TCL``, since their straps already count as blockages. ``top-grt`` now runs
the flow's 30 rounds of rip-up instead of three.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - reference
     - top-10
   * - WNS / TNS at placement, SS (ps)
     - -135.3 / -4,001
     - -111.0 / -6,689
   * - WNS / TNS on global-route wires (ps)
     - -252.0 / -26,668
     - -309.5 / -40,936
   * - hold, ideal clocks (ps)
     - +13.8
     - +13.7
   * - global-route overflow
     - 8,316 (3 rounds)
     - 538 (30 rounds)
   * - M2 / M3 / M4 / M5 / M6 / M7
     - 4,592 / 40 / 2,274 / 24 / 1,381 / 5
     - 199 / 9 / 195 / 17 / 113 / 5
   * - static drop VDD / VSS at TT
     - 38.8 / 45.9 mV (5.5% / 6.6%)
     - 15.7 / 19.6 mV (2.2% / 2.8%)
   * - the same, every M9 strap fed
     - 35.2 / 40.3 mV
     - 14.1 / 16.5 mV

The drop under the memories is gone, and the slices read 5 to 8 mV on VDD and 10 to 11 mV on
VSS. The worst spots are now clusters of strong buffers on the first rows of the band above
the channel between slices 0 and 1 (x = 75 to 80 um, y = 83 um, 19.6 mV on VSS), which read
16.5 mV even with every M9 strap fed: the drop is along the M1 rails, 2.7 um from the nearest
M5 strap. The power is vectorless (0.1 at the inputs), 48.1 mW of the top's cells and
77.6 mW of memories and slices.

The overflow is left in one column, x = 173 to 202 um, over the whole depth of the band, and
on two dispatch nets routed through slices 2 and 3. The nets crossing the band peak there:

.. code-block:: text

   x (um)   120   140   150   160   170   180   190   200   210   220
   nets    1728  1606  1663  1988  2139  2362  2493  2338  1971  1491

Spill memory 2, centred over its slice, closed M2 to M4 at the top of the band from 159 to
193 um, inside that peak. The placement stage took 561 s and the global route 2,489 s, most
of it in the rip-up rounds.

Not checked: the clock tree, detailed routing, and the drop with the workload's activity.
