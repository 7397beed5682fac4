Slice run 09: clock gates on the lane memories
==============================================

At the slice's own sign-off power (61.4 mW in slice run 08) the top's grid drops 4.04% on VDD and
5.32% on VSS against its 2.0% share (top run 12). Of the 61.4 mW, 46.7 mW was the Liberty
clock-pin energy of the eight lane memories, 1.345 pJ an edge on ``wclk`` and on ``rclk``, both
toggling every cycle. Sign-off takes its activity from the workload run, so clocks that pulse
only when a memory is used lower the real figure. This is the reason for the RTL change after
the freeze.

Change
------

Each lane memory wrapper (``rcu_lane_mem``) now clocks its macro through two clock gates, each
an ``rcu_clock_gate`` holding the kit's ICGx1 with ``scan_en`` on its test enable:

* ``wclk`` is enabled by the write enable of the bank, a short decode of the port buffer heads.
* ``rclk`` is enabled by the staging request (``rd_valid_q`` or ``waiting``), which comes from
  two registers. The staging decision itself (request and not busy) reached the gate's enable
  about 700 ps after the clock with 37 ps to spare at global routing. It still drives ``ren_in``,
  so the macro loads ``rdata_out`` only in the cycle that stages, as before.

The macro's ``wen_in`` and ``ren_in`` are unchanged, so the memory behaves exactly as before:
the read data holds from one staging read to the next whether or not ``rclk`` pulses.
``rcu_slice_stage`` gives its request as an output, and ``rcu_slice`` carries ``scan_en`` and
the request to the banks.

The clock stage (``flow/common/cts_detach.tcl``, ``cts_post.tcl``) takes a memory's clock
gates off the clock net with the memory and hangs them on the memory's own clock buffer, fed
one level higher than for an ungated memory. Each gate drives its memory pin through a buffer
of the leaf's kind. A first clock stage with the ICGx1 driving the 25 fF pin itself gave the
memories 420 ps of latency against a register median of 293 ps, and an edge of 386 ps at SS:

.. code-block:: text

   g_bank[5].u_bank.u_mem.u_read_gate.u_cell/GCLK ^ 161.75:386.06 v 137.15:277.45
   bank 5 rclk latency 422.7
   register clock pins 2109: min 272.1 median 293.0 max 325.9

FF slews
--------

In slice run 08 sign-off read 53 pins of ``net1991`` (67 loads of one BUFx6f along the channel
between two memories) at up to 336.4 ps at FF, while a session like the flow's read 292 ps. The
driver switched in 11 ps at FF, so the slew was the wire's. The difference comes from the
parasitics:
the ECO session loads both corners and reads one SPEF without ``-corner``, and only the first
corner of such a session reads the wire slews of the extracted network correctly. On the
sign-off database and SPEF of run 08:

.. code-block:: text

   corners slow, fast; one read_spef       slow 317.51 ps   fast 292.41 ps
   corners fast, slow; one read_spef       slow 365.02 ps   fast 336.37 ps
   corners slow, fast; read_spef -corner   slow 317.51 ps   fast 336.37 ps

A Vt swap cannot shorten a wire, so the repair on global-route wires now splits every net of
more than 32 loads (``SLICE_MAX_FANOUT`` in ``flow/rcu_slice/layout.mk``, set in
``global_route.tcl``). It inserted 137 buffers in 84 nets. At placement the same limit had put
BUFx2 fan-out trees on ``scan_en`` and left -87.8 ps on the scan-enable pins with no timing
repair to follow, so it applies only from global routing on. The ECO's own slew check still
reads FF from a shared SPEF, in ``flow/common/eco.tcl``, which this run does not change.

Results
-------

Detailed routing ended with no violations after 11 iterations in 119 minutes, on a machine
shared with the top's own detailed routing. The ECO swapped eight drivers for slews and nine
late leaf buffers. The first sign-off run on the result missed setup at SS by 11.1 ps on 46
lane-memory write pins (-183.8 ps in all), from ``g_port[3].u_port.head_entry[1]_reg`` to
``g_bank[3].u_bank.u_mem.u_macro/wdata_in[13]``.

On extracted wires the gate and its buffer add 62 ps at SS (27 and 34 ps), where the clock
stage's estimate had placed the memories at 304 to 311 ps, so ``wclk`` of bank 3 arrived at
250 ps while its port register launched at 305 ps. The write data also passes two BUFx2 stages
that the fanout limit added on the select of the record multiplexer (``fanout4187`` and
``fanout4186``, 32 loads each, 178 ps). The ECO stage now ends with a step of the slice's own
(``flow/rcu_slice/eco_memory_clock.tcl``) that swaps the 24 memory clock buffers for their RVT
twins of the same footprint, which moves the memory clocks about 16 ps later and changes no
wire. Sign-off on that database:

.. code-block:: text

   PASS  slack        36 of 36 items passed
                      setup/func/SS: 0.005234 ns, head_entry[1]_reg/QN to g_bank[3] ... wdata_in[13]
                      hold/func/FF: 0.002256 ns, entry_record[148]_reg/QN to g_bank[4] ... wdata_in[20]
   PASS  power        21.12 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  ir           drop/VDD 0.29986 % (at most 1), 2.1 mV at u_valid.valid[410]_reg
                      drop/VSS 0.28171 % (at most 1), 1.97 mV at clkbuf_leaf_38_clk_regs
   FAIL  electrical   pending/slew/func/FF: nothing fails under the pending row ...: remove the row
                      (slew/func/FF: 0 pins over; worst _09400_/B2 0.244 ns (at most 0.32))
   FAIL  clocks       port_skew/func/SS/clk: 0.050217 ns (at most 0.04715), u_valid.valid[418]_reg/CLK
                      at 0.321, mean 0.2707; 75 of 1159 port registers over
   SIGNOFF FAIL rcu_slice (not signed off): 24 passed; failed: clocks, electrical, record

Bench, gate simulation, equivalence, coverage, mutants, layout against schematic, DRC, routing
and the scan shift simulation passed. Electrical fails only on its two pending rows, under
which nothing fails now. Record fails because the figures changed and were not recorded again.

The port skew misses by 3.1 ps on registers of the valid bits, under leaf buffers that the ECO
had already made SLVT. The ECO bounds the clock arrival at its own mean of all registers plus
40 ps, 334.4 ps in its session, while sign-off holds the port registers to their mean of
270.7 ps plus 47.15 ps, 318 ps at SS. Swapping the remaining LVT leaves over those registers
moved none of them, so the skew needs the clock stage again. The hold at the memory write pins
at FF is down to 2.3 ps. Feeding a gated memory at the level of an ungated one in the clock
stage would move its pins 37.6 ps later than in this run, and it needs routing again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 08
     - Slice run 09
   * - cells after synthesis
     - 8,645
     - 8,682 (16 of them memory clock gates)
   * - cells placed, cell area
     - 12,278, 1,778 um2
     - 12,378, 1,794 um2
   * - WNS / TNS at placement (ideal clocks)
     - -
     - +104.4 ps / 0
   * - WNS / TNS / hold after the clock tree (scan ports free)
     - -
     - +20.2 ps / 0 / -7.3 ps
   * - WNS / TNS / hold on global-route wires (scan off)
     - -
     - +38.8 ps / 0 / +10.0 ps
   * - sign-off setup WNS / TNS at SS, first ECO
     - +25.4 ps / 0
     - -11.1 ps / -183.8 ps
   * - sign-off setup WNS / TNS at SS, RVT memory clock buffers
     - -
     - +5.2 ps / 0
   * - sign-off hold, worst corner
     - +8.5 ps
     - +2.3 ps
   * - power (workload, TT)
     - 61.41 mW
     - 21.12 mW
   * - of which lane memories
     - 56.34 mW
     - 16.24 mW
   * - static drop, VDD / VSS
     - 0.58% / 0.45%
     - 0.30% / 0.28%
   * - slews over 320 ps, SS / FF
     - 0 / 53
     - 0 / 0
   * - port registers beyond the skew limit
     - 0
     - 75
   * - verdict
     - OPEN (slews at FF)
     - FAIL (port skew; pending rows and figures to update)

The memory power still includes the 1.2 mW a memory that sign-off adds on top of Liberty, so
the memories' own Liberty energy now comes to about 6.6 mW. Power and drop rest on the
memories' typical view and are estimates.

Not checked
-----------

The top was not rerun: its grid has not been analysed at 21.1 mW a slice, and its clock stage,
which uses the same two hooks for the spill memories, was not run with them. The four-state
reset simulation (``scripts/x_after_reset.sh``) cannot elaborate the kit's clock gate in the RTL
and stops with ``unknown module 'ICGx1_ASAP7_75t_R'``, because it reads no cell models. The
flow figures at placement, after the tree and on global-route wires come from sessions of their
own on the stage databases, with placement parasitics.
