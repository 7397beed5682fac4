Slice run 02: first clock tree
==============================

The clock stage disconnects the eight lane memories' ``wclk`` and ``rclk`` before
``clock_tree_synthesis`` (``flow/common/cts_detach.tcl``) and hangs them on the register tree
afterwards (``flow/common/cts_post.tcl``). Each memory gets a buffer of its own, of the leaf
buffers' size, fed from the net that feeds the leaf buffer of the ungated registers behind its
inputs. Its two 25 fF clock pins would otherwise slow that leaf. The hook then sets
``::clock_tree_built``, reads ``func.sdc`` again so that the port budgets count from the mean
register arrival, and repairs setup and hold at SS and FF with a 10 ps hold margin. Clock wires
are estimated on M5.

The tree builder put the 26 clock gates on a tree of their own and delayed the register tree by
five BUFx16f to match the gated branches, so the insertion delay came out long.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 26 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 632 sinks.
   [INFO RSZ-0046] Found 1383 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1653 hold buffers.
   worst slack max 24.42
   worst slack min 9.26

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - register clock latency at SS (min, mean, max)
     - 267, 287, 325 ps
   * - register clock latency at TT
     - 180 to 240 ps
   * - memory clock latency at TT
     - 220 to 244 ps
   * - port registers, farthest from the mean at SS
     - 21 ps
   * - worst clock pin slew at TT
     - 27 ps (a memory ``wclk``)
   * - clock buffers
     - 140 BUFx16f, 129 BUFx24
   * - hold buffers
     - 1,653 (827 straight onto SI pins)
   * - setup WNS at SS after repair
     - +24.4 ps
   * - cell area
     - 1,511 um2 placed, 1,755 um2 after the tree and repair

Most hold buffers serve scan links, where QN feeds the next SI with no logic and two neighbours
of a chain can sit 60 ps apart in the tree. The worst setup path runs from
``g_bank[0].u_bank.read_line[3]_reg`` (289 ps) to ``u_valid.valid[425]_reg`` (244 ps) and
loses 45 ps to skew. The memories hung beside the read-line registers needed hold buffers on
only 17 of their inputs. The tree itself was kept, and the run went on to global routing
(slice run 03).
