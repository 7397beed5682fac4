Cabinet-RCU integration notes
=============================

Cabinet-RCU is handed to chip integration as one hard block, ``cabinet_rcu``, in ASAP7 with a
core clock of 943 ps (1.06 GHz). The block contains four copies of the lane slice
``rcu_slice``, already placed and connected inside it, and four spill memories. It stands beside
the register file of a shader core, unturned (R0), with its north edge facing the register file.
The return ports, the writeback bus and the credits leave through the north edge, and APB,
clocks, resets and scan through the west edge. The behaviour at the ports is specified in
*Cabinet-RCU interface*, and the floorplan and clocking in *Cabinet-RCU specification*.

The block is not signed off. The lane slice reads SIGNOFF PASS (run slice-17), and so does its
B0 (run b0-03). The top reads
SIGNOFF OPEN on a detailed route that was stopped before it finished (run top-18). The open
items are listed in the last section.

Outline
-------

Both levels are rectangles with their origin at the lower-left corner of the die.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core origin (um)
     - Signal layers
     - Supply pins
   * - ``cabinet_rcu``
     - 275.778 x 151.470
     - 272.322 x 149.310
     - (1.728, 1.080)
     - M2 to M7 (M8 and M9 carry only the supply)
     - M9
   * - ``rcu_slice``
     - 60.480 x 80.460
     - 59.400 x 79.380
     - (0.540, 0.540)
     - M2 to M6
     - M6

The outlines are set in the flow settings of each level and were measured by sign-off at
41,772 um2 (1.82:1) for the top in run top-18 and 4,866 um2 for the slice in run slice-17. The
specification's goals are at most 42,100 um2 with a width over height of 1.8 to 2.2, and at
most 4,900 um2.

The four slices stand unturned in a row along the south edge of the core of the top, 65.664 um
apart, which leaves channels of 5.184 um between them. Their lower-left corners are at y = 1.080
um and x = 8.640, 74.304, 139.968 and 205.632 um for slices 0 to 3 (floorplan of run top-18).
The abstract LEF of the top blocks M1 to M9 over the whole outline, and that of the slice M1 to
M6 (views of runs top-18 and slice-17), so no chip signal is routed across the block.

Pins
----

The signal pins of the top lie on the north edge on M5 or on the west edge on M4. North pins
stand three M5 tracks (0.144 um) apart with a shape of 0.024 x 0.4 um. West pins stand five M4
tracks (0.240 um) apart with a shape of 0.4 x 0.024 um. The north edge carries 1,448 pins and the
west edge 141. The positions below are pin centres from the die origin, x on the north edge and
y on the west edge, as the recorded pin order gives them. The north groups are listed west to
east and the west groups north to south.

.. list-table:: Top-level port groups
   :header-rows: 1

   * - Group
     - Ports
     - Direction
     - Width
     - Side, layer
     - Position (um)
   * - Writeback slots 0 to 3 (lanes 0 to 7)
     - ``wb_mask[7:0]``, ``wb_data[255:0]``
     - out
     - 264
     - north, M5
     - 19.980 to 57.852
   * - Return port 0
     - ``ret0_valid``, ``ret0_warp[5:0]``, ``ret0_slot``, ``ret0_lane[4:0]``,
       ``ret0_count[5:0]``, ``ret0_reg[7:0]``, ``ret0_record[63:0]``, ``ret0_ready``
     - in (``ret0_ready`` out)
     - 92
     - north, M5
     - 65.196 to 78.300
   * - Writeback slots 4 to 7 (lanes 8 to 15)
     - ``wb_mask[15:8]``, ``wb_data[511:256]``
     - out
     - 264
     - north, M5
     - 85.644 to 123.516
   * - Return port 1
     - ``ret1_*``, as port 0
     - in (``ret1_ready`` out)
     - 92
     - north, M5
     - 129.708 to 142.812
   * - Writeback control
     - ``wb_valid``, ``wb_ready``, ``wb_warp[5:0]``, ``wb_reg[7:0]``
     - out (``wb_ready`` in)
     - 16
     - north, M5
     - 142.956 to 145.116
   * - Writeback slots 8 to 11 (lanes 16 to 23)
     - ``wb_mask[23:16]``, ``wb_data[767:512]``
     - out
     - 264
     - north, M5
     - 151.308 to 189.180
   * - Return port 2
     - ``ret2_*``, as port 0
     - in (``ret2_ready`` out)
     - 92
     - north, M5
     - 196.524 to 209.628
   * - Writeback slots 12 to 15 (lanes 24 to 31)
     - ``wb_mask[31:24]``, ``wb_data[1023:768]``
     - out
     - 264
     - north, M5
     - 216.972 to 254.844
   * - Return port 3
     - ``ret3_*``, as port 0
     - in (``ret3_ready`` out)
     - 92
     - north, M5
     - 260.556 to 273.660
   * - Credits
     - ``cr_valid``, ``cr_warp[5:0]``, ``cr_slot``
     - out
     - 8
     - north, M5
     - 273.804 to 274.812
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - in (``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out)
     - 81
     - west, M4
     - 132.732 to 113.532
   * - APB clock and reset
     - ``pclk``, ``presetn``
     - in
     - 2
     - west, M4
     - 113.292 to 113.052
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - in
     - 2
     - west, M4
     - 112.812 to 112.572
   * - Scan control
     - ``scan_en``, ``scan_mode``
     - in
     - 2
     - west, M4
     - 112.332 to 112.092
   * - Scan chains
     - ``scan_in[26:0]``, ``scan_out[26:0]``
     - in (``scan_out`` out)
     - 54
     - west, M4
     - 111.852 to 99.132

Writeback slot k carries the two mask bits ``wb_mask[2k+1:2k]`` and then its data
``wb_data[64k+63:64k]``, so each slot stands above the two lanes that it carries and the data
of a slice reaches the edge straight above that slice.

The 582 signal pins of the slice all lie on its north edge on M5, with a shape of 0.024 x 0.192 um,
spread over the edge and at least two tracks (0.096 um) apart. They face the band of top-level
logic above the slices and are connected inside the block.

.. list-table:: Slice port groups
   :header-rows: 1

   * - Group
     - Ports
     - Direction
     - Width
     - Side, layer
     - Position (um)
   * - Dispatch ports 0 to 3, port 0 at the west
     - ``dsp_valid[p]``, ``dsp_lane[3p+2:3p]``, ``dsp_line[6p+5:6p]``,
       ``dsp_record[64p+63:64p]``, ``dsp_hold[p]``
     - in (``dsp_hold`` out)
     - 300
     - north, M5
     - 0.492 to 31.116
   * - Read command
     - ``rd_valid``, ``rd_line[5:0]``, ``rd_staged``
     - in (``rd_staged`` out)
     - 8
     - north, M5
     - 31.212 to 31.932
   * - Beat command
     - ``beat_valid``, ``beat_odd``
     - in
     - 2
     - north, M5
     - 32.028 to 32.124
   * - Beat data, slots 0 to 3
     - ``beat_lanes[3:0]``, ``beat_data[255:0]``
     - out
     - 260
     - north, M5
     - 32.220 to 58.764
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in (``scan_out`` out)
     - 10
     - north, M5
     - 58.860 to 59.772
   * - Clock and reset
     - ``clk``, ``rst_n``
     - in
     - 2
     - north, M5
     - 59.868 to 59.964

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Drives
   * - ``clk``
     - port ``clk``, the core clock of the shader core
     - 943 ps
     - 10 ns, from the tester
     - the return, allocation and writeback logic, the spill memories and the four slices
   * - ``pclk``
     - port ``pclk``, the APB clock, asynchronous to ``clk``
     - 5.0 ns
     - 10 ns, from the tester
     - the APB bridge and its synchronizers

No clock is generated or divided inside the block. Besides buffers, the clock paths contain only
clock gates (``ICGx1``, test enable from ``scan_en``), among them the lane memories' write and
read clock gates. The slice has one clock, ``clk``. Uncertainty is 28 ps for setup and 8 ps for
hold on both clocks in both modes, with derates of 0.95 and 1.05 (5% OCV) on cells and wires and
0.90 and 1.10 on the memories, which have a typical view only.

Each Liberty view is written from its level's own constraints, with those derates, so its
delays are the late ones and its checks carry the block's own margins. A chip that reads a
view must give the block's instance no further late derate and read its early delays at
0.95 / 1.05 of the view's delays, as the top does with its slices (``func.sdc`` of the top).
Read with the chip's own 5% derates as well, the late delays count the margin twice and the
early ones miss it.

The crossing between ``pclk`` and ``clk`` is bounded in each direction by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period (943 ps), with hold not checked. Chip constraints
must not declare the two clocks as clock groups, because that would remove the bound.

The port budgets count from the mean arrival of the clock at the port registers of the block,
not from the clock pin, so the insertion delay of the block lies outside them. The Liberty views
are written with propagated clocks, and their arcs include that insertion delay. The insertion
delay of the handed-off top is not recorded. The clock-tree trial of run top-19 estimated a mean
of 585.5 ps for ``clk`` and 183.8 ps for ``pclk`` on placement wires, and 635.5 ps for ``clk``
on global-route wires. In the slice, sign-off of run slice-17 reads a mean port-register arrival
of 273.8 ps at SS, 202.6 ps at TT and 164.0 ps at FF on extracted wires.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
     - End of reset
   * - ``rst_n``
     - ``clk``
     - asynchronous, active low
     - two-stage synchronizer, then a stretch of 16 ``clk`` cycles
     - the 18th rising edge of ``clk`` after ``rst_n`` rises
   * - ``presetn``
     - ``pclk``
     - asynchronous, active low
     - two-stage synchronizer, then a stretch of 16 ``pclk`` cycles
     - the 18th rising edge of ``pclk`` after ``presetn`` rises

Both resets pass through the same synchronizer (``rcu_reset_sync``), whose output flop is
cleared together with its chain. The ready and valid outputs (``retP_ready``, ``wb_valid``,
``cr_valid``) fall with ``rst_n`` without waiting for a clock edge, and ``apb_pready`` falls
with ``presetn``. The synchronized core reset reaches the units of the top through one register
and the ``rst_n`` of each slice through a register beside that slice, so both leave reset one
cycle after the synchronizer. ``retP_ready`` rises within four cycles after the end of the core
reset. The APB side sees the core leave reset two to three ``pclk`` cycles after the core does,
and software polls ``CORE_STATE`` before it accesses a core register.

The functional registers reset synchronously, because no ASAP7 scan flop has an asynchronous
reset. A reset pulse of any length therefore resets its domain, provided that the clock of the
domain runs through the release and the stretch that follows.

The specification defines each reset alone, so neither has to come first, and either may be
asserted in the middle of traffic. A core reset must reset the whole core domain of the shader
core, the traversal unit and the warp scheduler included, because the block relies on no return
of an earlier query arriving after it and on all credits being back with the scheduler. An APB
reset alone leaves returns, writebacks and credits running. The block has no power-on reset, so
both resets must be applied after power-up. The testbench and the four-state reset simulation
hold both low together with both clocks running (for 20 and 24 ``clk`` cycles) and release
``presetn`` before ``rst_n``. The behaviour of an APB access that meets a core reset is given in
*Cabinet-RCU interface*, section Resets.

Port budgets
------------

The budgets below are those of the functional SDC of each level, counted from the mean clock
arrival described under Clocks. The inputs are driven by a ``BUFx4_ASAP7_75t_R`` and the
outputs loaded with 4 fF. In functional mode ``scan_en`` and ``scan_mode`` are held at 0.

.. list-table:: Top level, mode ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
   * - ``retP_valid``, ``retP_warp``, ``retP_slot``, ``retP_lane``, ``retP_count``,
       ``retP_reg``, ``retP_record``
     - ``clk``
     - 425 / 0
     -
   * - ``retP_ready``
     - ``clk``
     -
     - 470 / 0
   * - ``wb_ready``
     - ``clk``
     - 425 / 0
     -
   * - ``wb_valid``, ``wb_data``, ``wb_mask``, ``wb_warp``, ``wb_reg``
     - ``clk``
     -
     - 510 / 0
   * - ``cr_valid``, ``cr_warp``, ``cr_slot``
     - ``clk``
     -
     - 470 / 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pclk``
     - 2000 / 0
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 2000 / 0
   * - ``scan_en``, ``scan_mode``, ``scan_in[25:0]``, ``scan_out[25:0]``
     - ``clk``
     - 425 / 0
     - 470 / 0
   * - ``scan_in[26]``, ``scan_out[26]``
     - ``pclk``
     - 2000 / 0
     - 2000 / 0

``rst_n`` and ``presetn`` carry no input delay. The path from each is bounded by ``set_max_delay
-ignore_clock_latency`` of one period of its clock (943 ps and 5,000 ps), with hold not checked.

In mode ``shift`` both clocks run at 10 ns and ``scan_mode`` is held at 1. Each port other than
the resets has 2.0 ns of input and output delay (minimum 0). Chains 0 to 25 and the functional
ports are timed against ``clk``, and chain 26 and the APB ports against ``pclk``. ``scan_en`` is
timed against both clocks, from the port to the scan enable of every scan flop and the test
enable of every clock gate, the lane memories' included, rising for shift and falling for
capture. Bit 4s+c of ``scan_in`` and ``scan_out`` is chain c of slice s, bits 16 to 25 are the
chains of the top on ``clk``, and bit 26 is the APB chain. The longest chain holds 814 flops
(run top-18).

The budgets of the slice are set by the top-level registers next to its boundary and are met
inside the block. They matter to integration only where the slice views are used alone.

.. list-table:: Slice, mode ``func``
   :header-rows: 1

   * - Ports
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
   * - ``dsp_valid``, ``dsp_lane``, ``dsp_line``, ``dsp_record``
     - 450 / 40
     -
   * - ``dsp_hold``
     -
     - 600 / 0
   * - ``rd_valid``, ``rd_line``, ``beat_valid``, ``beat_odd``
     - 450 / 40
     -
   * - ``rd_staged``
     -
     - 550 / 0
   * - ``beat_data``, ``beat_lanes``
     -
     - 300 / 0
   * - ``rst_n``
     - 150 / 20
     -
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 300 / 20
     - 300 / 0

In the shift mode of the slice ``scan_mode`` is held at 1, the inputs have 2.0 ns (minimum 40 ps
for the dispatch, read and beat inputs, 20 ps for ``rst_n``, ``scan_en`` and ``scan_in``) and the
outputs 2.0 ns (minimum 0) against ``clk`` at 10 ns.

Power
-----

The block has one supply domain, with the nets ``VDD`` and ``VSS`` (0.63 V at SS, 0.7 V at TT).
Its supply pins are the M9 straps of the top, which run north to south over the whole core.

.. list-table:: Supply pins
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - VDD to VSS gap (um)
     - Pitch of each net (um)
     - Pins per net
   * - ``cabinet_rcu``
     - M9
     - north to south
     - 2.0
     - 1.2
     - 16.2
     - 18
   * - ``rcu_slice``
     - M6
     - east to west
     - 0.288
     - 0.096
     - 5.4
     - 16

The pin counts are those of the abstract LEF of runs top-18 and slice-17. Inside the top, M7
straps (0.544 um wide, 10.8 um pitch for each net) cross the slices' M6 pins and carry the
supply up to M8 (1.6 um wide, 10.8 um pitch) and M9. In the band above the slices the top repeats
the slice grid of M1 rails with M5 and M6 straps.

The top is fed at bump sites on M9, not along the whole length of its straps. Bumps of 16 um
stand on a square grid of 32.4 um centred on the die, 9 columns by 5 rows. Counted from 0 at the
south-west, column c stands at x = 8.289 + 32.4c um and row r at y = 10.935 + 32.4r um. ``VDD``
and ``VSS`` alternate in a checkerboard, ``VDD`` where c + r is even, which gives 23 ``VDD`` and
22 ``VSS`` bumps and a bump of each rail at 45.8 um spacing. M9 carries a pair of straps under
each bump column and a second pair midway between columns, and each bump lands on the strap of
its net, 1.6 um west of the bump centre for ``VDD`` and 1.6 um east for ``VSS``. The sign-off
configuration of the top feeds the drop analysis from these sites, and run top-18 analysed the
same 23 and 22 bumps.

The specification shares the static drop of 3% on each rail between the levels, whose drops
add. A slice may drop 1.0% and the top 2.0%. The drop is analysed at TT with the power of the
workload run, each lane memory taken at 1.2 mW and each spill memory at 2.0 mW over its Liberty
power.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Power
     - Run
   * - ``rcu_slice``
     - 1.0%
     - 0.29%
     - 0.33%
     - 20.9 mW
     - slice-17
   * - ``cabinet_rcu``
     - 2.0%
     - 1.98%
     - 1.98%
     - 141.2 mW
     - top-18, on the unfinished route

Added, the figures of the two levels give 2.36% on ``VDD`` and 2.26% on ``VSS`` against the 3% of
each rail. The figure of the top rests on a route that was not finished, and its margin is thin.

Hand-off views
--------------

``make handoff`` builds the final database and views of each level where they are missing or
out of date, and copies them to ``build/handoff/rcu_slice`` and ``build/handoff/cabinet_rcu``.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
     - Made from
   * - GDS
     - ``rcu_slice.gds``
     - ``cabinet_rcu.gds``
     - the final database. The GDS of the top has the slice layout merged in.
   * - Abstract LEF
     - ``rcu_slice.lef``
     - ``cabinet_rcu.lef``
     - the final database, written in the SS session
   * - Liberty
     - ``rcu_slice_SS.lib``, ``rcu_slice_TT.lib``, ``rcu_slice_FF.lib``
     - ``cabinet_rcu_SS.lib``, ``cabinet_rcu_TT.lib``, ``cabinet_rcu_FF.lib``
     - timing models of the final database with its parasitics and the functional SDC, one
       corner a session
   * - Netlist
     - ``rcu_slice.v``
     - ``cabinet_rcu.v``
     - the final netlist. The top netlist instantiates ``rcu_slice`` four times.
   * - SPEF
     - ``rcu_slice.spef``
     - ``cabinet_rcu.spef``
     - the final parasitics
   * - SDC
     - ``rcu_slice_func.sdc``, ``rcu_slice_shift.sdc``
     - ``cabinet_rcu_func.sdc``, ``cabinet_rcu_shift.sdc``
     - the constraints of each mode, as the flow uses them
   * - Pin order
     - ``pin_order.txt``
     - ``pin_order.txt``
     - the recorded pin order

The Liberty corners are those of the kit, SS being 0.63 V and 100 C. No SPEF per corner is
built. The flow extracts one set of parasitics
from the final database, and the views and sign-off read that file at SS, TT and FF. The
Liberty views model the functional mode only, so shift timing is checked on the netlist and
SPEF with the shift SDC.

The recorded pin order lists each signal pin by name, side, layer and centre along the
edge in um, clockwise from the north-west corner. ``make script-pin-order`` holds the final
database of each level to it, and it passed on the final top of run top-18.

The SDC files call ``at_mean_arrival``, a procedure of the SDC library of the sign-off command, to
take each budget from the register clock nearest the mean arrival. A tool without that library
needs the reference replaced by the clock alone, and the budgets then count from the clock pin.
The functional SDC of each level reads two environment switches of the flow (``SCAN_FREE`` and
``ABSTRACT_CORNER``). With neither set, scan is held off and the input drivers are applied.

The memories of the kit (``fakeregfile_64x64`` and ``fakeregfile_128x64``) have a LEF and a
typical-only Liberty view but no layout. Both GDS files therefore carry them as empty cells (32
lane memories in the slices, 4 spill memories in the top), and the timing and power figures that
rest on them are estimates.

The slice's hand-off views are to come from the signed-off database of run slice-17. No top
database of the current RTL exists, so ``make handoff`` does not yet run; the last top views
written (run top-18) are those of a route stopped after two passes, with 24,343 router violations
and 502 LVS shorts, on the RTL of commit ``faf5bd6``. The RTL of the top has changed since for
timing (commit ``5216088``) without changing a port, and no top has been built to GDS from it.
These views serve floorplanning and early timing, not tape-out.

B0 revision
-----------

B0 is a metal-only respin of A0 with the two changes that *Cabinet-RCU specification*, section
Late change readiness (B0), states.

1. At the top, a port may open a warp's second line only if the free-line count, less the lines
   granted to lower ports in the same cycle, is at least four. A0 allows any free line. The
   change feeds each port's claim gate (``rcu_eco_gate``) from spare cells.
2. In the slice, each ``dsp_hold`` register loads the ``lost`` signal of its port in place of the
   OR of all four, so a lane-bank conflict holds only the losing ports. A0 holds all four. The
   change is made once, in the one slice master, and all four copies take it.

Neither change adds, removes or moves a port or a base cell, and no layer below M1 changes. The
pin order of both levels, both outlines, the supply pins and bumps, and the pins of all views
stay as in A0. B0 is delivered as a second set of the same views, whose timing figures differ.
At the ports B0 changes only when ``retP_ready`` is low. A port waits for a line more often while
fewer than four lines are free, and less often after a lane-bank conflict. The handshakes of
*Cabinet-RCU interface* are unchanged.

The slice's B0 is built and signed off: ``signoff run signoff/rcu_slice_b0.toml`` reads SIGNOFF
PASS on run b0-03, with the same setup, hold, port skew and drop as A0's slice (+26.3 ps at SS,
+5.0 ps at FF, 36.0 ps, 0.33%). Its ECO reconnects four base-cell pins, uses no spare gate,
and changes only M1 to M6 and V1 to V5. The top's B0 has not been built on a routed A0 top of
the current RTL. On random lanes the testbench measures a line every 8.3 cycles in B0, against
9.3 in A0.

Open items
----------

The design is not signed off. Each item below stands in the pending list of the repository
with its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Open
     - Run
   * - ``top_route``
     - The detailed route of the top does not finish. A full route was stopped in its sixth
       pass with 3,221 violations.
     - top-18
   * - ``cabinet_rcu:routing``
     - The handed-off route stopped after two passes with 24,343 violations.
     - top-18
   * - ``cabinet_rcu:drc``
     - M4 bends (816), M4 spacing and 14 more deck rules fail on the unfinished route.
     - top-18
   * - ``cabinet_rcu:lvs:shorts``
     - 502 shorts, ``VDD`` to ``VSS`` among them.
     - top-18
   * - ``top_setup``
     - Setup at SS is -101.2 ps on the unfinished route. The current RTL places at -5.8 ps in
       trials, and its route and sign-off have not run.
     - top-18, top-19
   * - ``cabinet_rcu:slack:setup/func/SS``
     - -101.2 ps from ``stalled[3]_reg`` to ``u_sched.read_state[0]_reg``, 244 of 18,301
       endpoints.
     - top-18
   * - ``cabinet_rcu:slack:output_setup/func/SS``
     - -9.6 ps at ``scan_out[12]``.
     - top-18
   * - ``cabinet_rcu:clocks:port_skew/func/SS/clk``
     - The port registers of the top spread over 68.4 ps against 47.15 ps.
     - top-18
   * - ``cabinet_rcu:clocks:slew/*/TT``
     - Clock slew of 128.0 ps against 60 ps at 21 of 8,373 clock pins.
     - top-18
   * - ``cabinet_rcu:electrical:slew/*``
     - 181 pins over the 320 ps slew limit at SS, worst 436.3 ps.
     - top-18
   * - ``flat_timing``
     - Flat timing across both levels misses hold by up to 23.3 ps at FF. The correction in the
       flow has not been seen on a routed top.
     - top-18, top-19
   * - ``ir_drop``
     - The drop of the top, 1.98% against 2.0%, leaves a thin margin on an unfinished route.
     - top-18
   * - ``cabinet_rcu:rtl:registers``
     - 1,128 of 8,290 registers did not pair with the RTL after a state recoding. The fix is not
       yet checked on a built top.
     - top-18, top-19
   * - ``cabinet_rcu:record``
     - No sign-off figures of the top are recorded yet.
     - none
   * - ``b0_grant_margin``
     - The B0 gate on the grant could cost about 190 ps against the 60 ps kept, and the B0 ECO
       has not run.
     - top-alloc-03

The SIGNOFF PASS of the slice comes from run slice-17, on the flow of commit ``e06c188``.
