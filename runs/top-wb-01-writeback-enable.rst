top-wb-01: the writeback load enable
====================================

At placement the top's worst paths ran from ``wb_ready`` into the writeback field registers,
and after the clock tree (run top-14) the writeback clock gates' enable missed by 127.9 ps. Both
come from the same enable. ``wb_ready`` arrives 425 ps after the mean clock arrival and loads
the 1,024 data registers, 46 field registers and three accept flags along the north edge.

Cause
-----

The current RTL was placed again on the specification's outline (die 286.578 x 143.910 um) as
the reference for this run. Of the 101 endpoints that ``wb_ready`` reaches, 52 failed: the 46
field registers, four bits of ``parts_waiting``, ``valid_q`` and the enable of the one clock gate
over the data registers. The scheduler formed each load as the even, odd or drain condition
together with the register's free flag, and synthesis pushed ``wb_ready`` through four gates
ahead of the enable's buffer tree. The field registers had no clock gate, and took three more
gates for the hold multiplexer and the reset:

.. code-block:: text

      469.7 ^ wb_ready (in)
      507.8 ^ input937/Y (BUFx2_ASAP7_75t_L)
      526.9 v _43492_/Y (NOR2x1_ASAP7_75t_R)
      607.3 v _43496_/Y (OR3x1_ASAP7_75t_R)
      638.3 v _43497_/Y (OR2x2_ASAP7_75t_L)
      696.3 v _43500_/Y (OA211x2_ASAP7_75t_R)
      903.9 ^ place8135/Y (BUFx6f_ASAP7_75t_L)       three buffers and an inverter
      958.4 ^ _66865_/Y (OA211x2_ASAP7_75t_R)
      984.6 ^ _66866_/Y (AO21x1_ASAP7_75t_R)
     1015.3 ^ wb_reg[3]_reg/D (SDFHx1_ASAP7_75t_L)
     -129.0   slack (VIOLATED)

The data registers' clock gate read -75.4 ps at placement with ideal clocks. After the tree its
copies take their clock about 140 ps ahead of their registers and need 62 ps of setup (run
top-14), so a gate needs its enable about 200 ps before its registers would, and an enable that
starts 425 ps into the cycle cannot reach it in time.

Fix
---

``faf5bd6`` lets the scheduler offer a beat without the free flag, and the writeback register
forms its own load enable from the offer, the reset and ``wb_ready``, which enters at the last
gate. The same enable clears the field registers in every reset cycle, so the reset no longer
stands between the enable and their D inputs. ``c8f3f08`` names the writeback registers' wires
in the top's configuration (``SYNTH_UNGATED_WIRES``), and synthesis unmaps their enables before
``clockgate``, so they keep a hold multiplexer and are timed against their own clock. The slice
sets no such wires, and its netlist came out identical to the one it had.

The ports behave as before, cycle for cycle. While the core reset is asserted the data
register now loads in every cycle. ``wb_valid`` is low and ``wb_mask`` is zero then, so the
interface leaves the data of every slot unspecified.

Results
-------

``wb_ready`` now passes an OAI21 and the reset's gate before the buffer tree. At placement
the 172 writeback endpoints that still fail are data registers and ``parts_waiting`` bits, the
worst at -17.7 ps, before any timing repair:

.. code-block:: text

      505.1 v input936/Y (BUFx2_ASAP7_75t_L)
      546.7 ^ _46483_/Y (OAI21x1_ASAP7_75t_R)
      570.8 v _46492_/Y (NAND2x2_ASAP7_75t_R)
      760.0 v place8969/Y (BUFx3_ASAP7_75t_L)        fanout 48
      865.0 v _69244_/Y (OA211x2_ASAP7_75t_R)
      909.4 v wb_data[5]_reg/D (SDFHx1_ASAP7_75t_L)
      -17.7   slack (VIOLATED)

The clock tree split 39 gates into 51 more copies (40 into 85 in top-14). After its repair every
``wb_ready`` endpoint met in functional mode at SS, the worst by 7.0 ps. Its register is clocked
55 ps ahead of the mean arrival that the input delay counts from, and a hold buffer stands in its
data multiplexer:

.. code-block:: text

      589.6  589.6   clock network delay (propagated)
      425.0 1014.6 v input external delay
     1106.7 ^ _46483_/Y (OAI21x1_ASAP7_75t_SL)
     1117.5 v _46492_/Y (NAND2x2_ASAP7_75t_SL)
     1305.9 v place8974/Y (BUFx3_ASAP7_75t_L)         four buffers
     1350.0 v _69238_/Y (OA211x2_ASAP7_75t_SL)
     1387.9 v hold15274/Y (BUFx2_ASAP7_75t_R)
     1423.8 v wb_data[7]_reg/D (SDFHx1_ASAP7_75t_L)
      534.2 1477.2   clock network delay (propagated)
        7.0   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - before (RTL ``22e1cfb``)
     - after (RTL ``faf5bd6``)
   * - WNS / TNS at placement (ps)
     - -129.0 / -5,438
     - -64.1 / -2,840
   * - failing endpoints at placement
     - 76
     - 255
   * - ``wb_ready`` endpoints failing (worst, TNS in ps)
     - 52 of 101 (-129.0, -5,184)
     - 172 of 1,127 (-17.7, -925)
   * - worst of the allocation loop at placement (ps)
     - -23.3
     - -64.1
   * - global-route overflow (M2, M4, M6)
     - 664 (172, 154, 270)
     - 909 (155, 321, 355)
   * - WNS / TNS on global-route wires (ps)
     - -392.0 / -23,958
     - -301.7 / -59,717
   * - worst ``wb_ready`` endpoint on global-route wires (ps)
     - -161.4
     - -69.3
   * - WNS / TNS after the tree and its repair (ps)
     - -127.9 / -4,715 (top-14, another floorplan)
     - -13.3 / -249
   * - ``wb_ready`` endpoints failing after the tree
     - 34 clock gates (top-14)
     - none (worst +7.0 ps)
   * - hold after the tree (ps), hold buffers
     - +8.6, 7,315 (top-14)
     - +8.9, 4,211
   * - cells and area after synthesis (um2)
     - 47,098, 7,364
     - 48,175, 7,477
   * - clock gates after synthesis
     - 229
     - 228

Both placements ran on the specification's outline with four threads, and slack is at SS with
5% OCV and ideal clocks. Setup after the tree was read on ``4_cts.odb`` with the functional
constraints, propagated clocks and the flow's clock wires on M5, and matches the flow's own
report of that stage (-13.3 ps, TNS -250.6 ps). Hold is the flow's, at SS and FF. With the
platform's clock wire resistance in place of M5, the same database reads -31.6 ps and 18
``wb_ready`` endpoints miss by up to 5.7 ps.

The allocation loop became the worst path at placement, from ``stalled[2]`` through the grant
into a port's ready register and a clock gate's enable (21 to 24 cells), although none of its
logic changed. Placements of the same logic have differed by 50 to 80 ps (runs top-alloc-03 and
top-15), so this run does not show whether the 113 um2 of hold multiplexers in the band moved
it.

Global routing from both placements used all 30 rip-up rounds and ended with overflow, 664
edges before and 909 after, with 0.4% more wire and 1,426 more nets. The rise lies on M4 and
M6, the band's east-west layers, where the enable tree now spans the edge to 1,073 loads in
place of one clock gate. The same outline read 733 in top-15, so part of the difference may be
the placement's. Timing on those wires follows the detours more than the logic.

After the tree the only misses are the victim search's age compares into ``stale_lines``
and the first candidate (36 endpoints, -13.3 ps at worst) and its sweep (16 endpoints).

Checks
------

The testbench passes all eleven runs with the same figures (``cycles_per_line`` 8.000, random
lanes 9.266). Coverage reads 99.72% of lines and 99.43% of branches, and mutants catch 27 of 30
and 19 of 20 in control logic, against 27 of 30 and 18 of 20 for the previous RTL. None of the
four survivors lies in the changed files. The assertion that a beat is never replaced before it
is taken now checks that the register takes nothing while a beat is stalled. The four-state reset
simulation passes (728 samples of 13 control outputs).

Outside the repository, a copy of the top held the previous scheduler and writeback register
beside the new ones on the same inputs, and compared every output in every cycle after the
first reset, over all eleven runs (116,009 cycles). No output differed, and ``wb_data`` alone
differed in 492 cycles of the core-reset run, all with ``wb_valid`` low. A copy whose enable
ignored ``wb_ready`` and the held beat differed at 74 ns in the stall run.

Not checked
-----------

Detailed routing and sign-off timing were not run, and global routing was run only from the
placement, not after the tree. Timing repair at placement was not run, so the placement figures
include misses that resizing alone would mend. The outline still overflows in global routing,
as it did in top-15, and this change adds to it. The comparison covers only what the testbench
drives, so it is not a proof of equivalence. Clock power rises because the 1,027 data registers
and accept flags lose their clock gates, and it was not measured.
