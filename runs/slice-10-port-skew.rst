Slice run 10: port registers balanced after the tree, and the ECO's order
==========================================================================

Run slice-09 read SIGNOFF OPEN with one miss: 75 of the slice's 1,159 port registers were clocked
up to 50.2 ps from their mean at SS, against 47.15 ps. Their leaf buffers were already at the
fastest Vt, so the ECO could not move them further; the clock stage had to.

The RTL is that of slice-09 (``510907f``, unchanged in the slice since). The flow is that of
commit ``fb09c96``: the clock stage of ``1af5281``, the netlist names of ``fdc7458`` and the ECO
order of ``fb09c96``. The machine was new, so every stage ran from synthesis on, at 12 threads.

Clock stage
-----------

After the tree, ``flow/common/cts_post.tcl`` moves branch buffers that stand far from their loads
(more than ``CTS_BRANCH_REACH``, 10 um) to the centre of those loads, and gives a clock gate whose
port registers run more than ``CTS_GATE_EARLY_PS`` (15 ps) ahead of the mean a delay buffer
(``CTS_DELAY_BUFFER``, BUFx16f) on its clock input. Both settings are the slice's own
(``flow/rcu_slice/layout.mk``); the top does not set them. From the clock stage's log:

.. code-block:: text

   [INFO FLW-0960] 1159 port registers, mean 305.0 ps, from -38.0 to +41.2 ps after the tree
   [INFO FLW-0961] clkbuf_2_1_0_clk_regs moved 66.1 um to (47.9, 59.4), the centre of its 9 loads
   [INFO FLW-0961] clkbuf_2_3_0_clk_regs moved 19.0 um to (46.2, 73.6), the centre of its 13 loads
   [INFO FLW-0962] _14062_: 256 port registers 25.8 ps ahead of the mean, delay buffer added
   [INFO FLW-0962] _14072_: 73 port registers 16.7 ps ahead of the mean, delay buffer added
   [INFO FLW-0960] 1159 port registers, mean 306.7 ps, from -20.2 to +12.5 ps after balancing
   [INFO RSZ-0032] Inserted 1420 hold buffers.

The repair on global-route wires added 149 buffers in 91 nets and 10 hold buffers. Detailed
routing ended with no violations after 13 passes in 41 minutes (2,484 s), 127,841 um of wire.

Two faults after the route
--------------------------

* The scan shift simulation's Verilator build stopped on the final netlist: the delay buffers are
  named ``gate_delay_0`` and ``gate_delay_1`` and so are the nets they drive, and Verilog gives a
  module's instances and nets one name space. The ECO (``flow/common/eco.tcl``) now renames any
  net that is named like an instance before the final netlist is written (two here; no wire
  changes).
* The first sign-off run on this route missed hold at FF by 1.0 ps at three lane-memory write
  data pins (``g_port[0].u_port.entry_record[148]_reg/QN`` to
  ``g_bank[4].u_bank.u_mem.u_macro/wdata_in[20]``, 3 of 4,832 endpoints). The ECO's hold check had
  read +7.8 ps, because the slice's own step that moves the memory clock buffers to RVT (16 ps
  later) ran after it. The flow's final parasitics read the same -1.02 ps as sign-off once that
  step had run. The memory step now runs first, and the ECO walks each path within 5 ps of hold
  back from its endpoint to the first cell that has a slower twin and 20 ps of setup, where it had
  only tried the endpoint's driver (already RVT here).

The second ECO moved 25 cells and left the worst hold at +2.5 ps in its own timing; seven
endpoints within 5 ps had no cell on their path that could go slower:

.. code-block:: text

   [INFO FLW-0948] 10 drivers of slews over 304 ps, 10 swapped
   [INFO FLW-0944] mean clock arrival 295.9 ps, 2 late clock drivers, 2 swapped
   [INFO FLW-0964] 25 hold path cells to a slower Vt, worst hold now 2.5 ps
   [INFO FLW-0949] 0 pins over the slew limit of 320 ps after the swaps
   [INFO FLW-0965] 2 nets renamed apart from instances of the same name

The slice's views (LEF and the three Liberty corners, each written in a session of its own)
came out byte for byte as after the first ECO, so the top's run top-18, which had started on
them, stands.

Sign-off
--------

``signoff run signoff/rcu_slice.toml`` on the second ECO's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-09
     - slice-10
   * - setup at SS, func (ps)
     - +5.2
     - +1.4, ``read_line[1]_reg`` to ``u_valid.valid[377]_reg``
   * - hold, worst corner (ps)
     - +2.3
     - +2.5 at FF, ``entry_record[178]_reg`` to bank 2's ``wdata_in[50]``
   * - port skew at SS / TT / FF (ps, limit 47.15)
     - 50.2 / 50.0 / 51.5 (75, 73 and 82 registers over)
     - 31.2 / 31.8 / 32.7 (none over)
   * - clock skew (ps)
     - -
     - 50.6
   * - static drop VDD / VSS
     - 0.30% / 0.28%
     - 0.38% / 0.28%
   * - power (mW, workload)
     - 21.1
     - 21.1
   * - cell area (um2)
     - 1,794
     - 1,788
   * - wire (um)
     - 124,330
     - 127,841
   * - scan shift simulation
     - 4 chains pass
     - 4 chains, 2,345 bits, pass

The three port-skew rows leave the pending list. The record check failed once on the wire
length, 2.8% over slice-09's recorded figure; the run with ``--record`` renewed
``runs/signoff.csv``. The spare clusters still take less than 2% of the final cell area (see the
pending list), since this run kept slice-09's spare sizing: with three sets a cluster, or with
gates of twice the drive, the repair's incremental global route did not end in trials on the
slice-09 placement.
