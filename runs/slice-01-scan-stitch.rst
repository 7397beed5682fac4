Slice run 01: scan chains stitched at placement
===============================================

The placed slice had 2,083 scan flops swapped in but no chain. The stitching step
(``flow/common/scan_stitch.tcl``, run before the resizer in the placement stage) now builds the
four chains of ``clk``. It cuts the flops into four strips of equal count from west to east and
orders each strip as a tour that starts and ends at the strip's ``scan_in`` and ``scan_out``
pins, which all sit at the east end of the north edge. The tour is a nearest-neighbour start
improved by 2-opt over each flop's ten nearest neighbours. Every SDFH passes on the inverse of
its scan input, so the three chains of odd length end in an inverter, and every chain then
delivers its input unchanged after as many edges as it has flops. Each port gets a BUFx2, and
the RTL's tie on ``scan_out`` is removed.

.. code-block:: text

   [INFO FLW-0935] scan chain 0 on clk: 520 flops
   [INFO FLW-0935] scan chain 1 on clk: 521 flops
   [INFO FLW-0935] scan chain 2 on clk: 521 flops
   [INFO FLW-0935] scan chain 3 on clk: 521 flops
   [INFO FLW-0936] 2083 scan flops stitched

.. list-table:: Chain wire length, flop to flop (Manhattan, global placement)
   :header-rows: 1

   * - chain
     - ordered by name (um)
     - ordered by location (um)
     - longest hop (um)
   * - 0
     - 2,383
     - 372
     - 29.8
   * - 1
     - 2,838
     - 458
     - 50.2
   * - 2
     - 2,862
     - 601
     - 23.2
   * - 3
     - 3,066
     - 553
     - 16.3

The placement check now traces each chain from ``scan_in[c]`` through SI and QN pins, buffers
and inverters to ``scan_out[c]``. It fails when a chain branches, ends elsewhere, meets a flop
twice, runs on more than one clock, inverts, or when a flop lies on no chain. With
``tests/cases/slice_scan_break.tcl`` (the middle flop of chain 2 skips its predecessor) it
reported ``chain 2: 2 scan loads after 259 flops``, ``chain 2 inverts its data`` and
``1821 of 2083 scan flops lie on the chains``. The shift simulation
(``scripts/scan_shift_sim.py``, Verilator with cell models from the TT Liberty files) passed on
the stitched netlist (``SCAN PASS: 4 chains, 2345 bits checked``) and failed on the same break
(``SCAN FAIL: 288 of 2345 bits wrong``).

The slice has no synchronizer, so the rule that no chain ends on a synchronizer's first stage
was exercised only by reading the code path. The stitched placement passed the placement,
floorplan, scan and Vt checks in 5 min 47 s from synthesis.
