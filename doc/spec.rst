Cabinet-RCU specification
=========================

Cabinet-RCU is the ray-query return coalescer of a GPU shader core. One sits beside the
register file of each shader core. The traversal unit returns ray hits one lane at a time on
four ports, and the coalescer gathers them into 32-lane lines, one line for each live query.
Each finished line is written to the register file over a 1,024-bit writeback bus, and a credit
then tells the warp scheduler that the query's slot is free again. Each warp holds at most two
live queries, so the credits bound the work in flight.

When every line is partial and a return needs a new line, the partial line that has waited
longest is packed into the spill memories and written out later as masked writebacks.

The block is built in ASAP7 at 1.06 GHz with OpenROAD-flow-scripts, in two levels. The lane
slice ``rcu_slice`` is hardened once and placed four times under the top ``cabinet_rcu``. The
ports and registers are specified in *Cabinet-RCU interface*, which is the reference for
verification. This document covers the design behind them.

Parameters and formats
----------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Notes
   * - ``LINES``
     - 64
     - Lines in the block. 48 to 64 fit the 64-deep lane memory. A larger value needs a deeper
       lane memory and a new review.
   * - Warps
     - 64
     - Warp number of 6 bits.
   * - Query slots
     - 2 per warp
     - A query is named by (warp, slot), so the query table has 128 entries.
   * - Lanes
     - 32
     - Four slices of eight lanes. Slice s holds lanes 8s to 8s+7.
   * - Lane count
     - 1 to 32
     - 6 bits.
   * - Destination register
     - 8 bits
     -
   * - Record
     - 64 bits
     - FP32 hit distance in bits 63:32, hit handle in bits 31:0.
   * - Spill memory
     - 128 records per slice
     - Used as a circular buffer.
   * - Part list
     - 16 entries
     - Spilled parts waiting to drain.

Return path
-----------

A return passes one stage a cycle.

1. Input stage, at the pins of its port. A two-entry skid buffer lets ``retP_ready`` come from
   a register.
2. Transport. The 26 control bits (warp, slot, lane, count, register) travel to the allocator in
   the middle of the band. The record goes from the input stage straight to the dispatch stage
   through a delay register that keeps it in step, so it never crosses the die twice.
3. Allocation. The stage looks up the queries of all four ports, merges returns of one query
   that arrive together, takes new lines from the free list, counts the returns, commits an
   eviction, and writes the tables back. This loop closes in one cycle, because a query given a
   line in cycle N must be found in cycle N+1, and a line freed in cycle N can be given out in
   cycle N+1.
4. Dispatch. Each port's return, with its line number, goes to the slice of its lane on a bus
   that runs along the band past all four slices.
5. Slice port buffer. A slice takes up to four returns a cycle. Each of its eight lane banks
   takes one write a cycle, granted round-robin among the ports, so a losing return wins within
   four cycles. Losers stay in their port buffer.
6. Lane-memory write, and the line's valid bit for that lane is set.

Stalls are per port. A return that waits for a line holds its own stage and backs up to its own
skid buffer. A return whose dispatch is held by a slice waits in the dispatch registers with its
line, and its port's allocation stage stops on a registered stall flag from the next cycle, so
the holds of the far slices end at those registers and stay out of the allocation loop. A return
that has passed allocation has been counted and always reaches its slice.

Slice holds
~~~~~~~~~~~

Each slice drives ``dsp_hold`` from four registers, one per port. The top ORs the four slices'
holds of each port, and presents no new return on a port in the cycle after its hold was high.
In A0 every hold register loads the OR of the four ports' ``lost`` signals, so a conflict on
any bank holds all four ports for a cycle. In B0 each register loads its own port's ``lost``, so
the winner and the ports that write other banks go on while the loser is held. A bank puts its
last writer last, so a port that streams returns into one bank loses to every port that meets the
stream, and in B0 only the streaming port is then held.

Each port buffer holds three returns behind the slice's input register. A port that loses in
cycle k is held from cycle k+1, so the returns already presented in cycles k+1 and k+2 can
still arrive and can lose too. Three entries keep all of them. A buffer grows only when its
port loses, and every loss holds that port under both rules, so the buffer never needs a hold of
its own for being full, and an assertion checks that it never overflows.

Tables
------

The top holds these tables.

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Fields
   * - Received counts
     - 128 (64 warps x 2 slots)
     - 5-bit count of the query's returns so far
   * - Line table
     - ``LINES``
     - state, owner (warp and slot), register, age
   * - Free list
     - ``LINES``
     - four ready lines in registers and a pool vector of the other free lines
   * - Part list
     - 16
     - warp, slot, register and 32-bit lane mask of a spilled part

A query's open line is found by matching its warp and slot against the owners of the partial
lines, so the line table is the only record of which query holds which line. A query with no
match asks for a line, whether it is new or its line was evicted. The received count belongs to
the query, not to the line, so a query whose line was evicted keeps counting on its next line.
A line completes when the received count plus the returns counted in the cycle equals the lane
count, which every return carries, and the count is then cleared. The undrained spilled parts of
a query are the part-list entries that name it.

The query's open line, its received count and the state of the warp's other slot are looked up
in the transport cycle, while the return loads the transport register. Changes made to those
entries in that cycle or while the return waits are applied at the start of the allocation
stage from the update registers, so the loop that must close in one cycle holds only the merge,
the grant and the table writes.

Grants are formed in parallel. Each port counts the claims of the lower ports and takes the ready
line of that rank, so no grant waits for another. A line freed in one cycle goes straight into
an empty ready slot, and the pool refills the ready slots with its lowest and highest free line
each cycle.

A line's age is the time of its last counted return, kept as an 8-bit stamp. The victim search
measures every line of a sweep from one reference, the time of the sweep's last lookup. A line
idle for 128 cycles or more at that reference is stale, and stale lines are older than every
other line, with the lowest line number first among equals. The victim search is therefore exact
within a window of 128 cycles and picks the lowest-numbered stale line beyond it.

Ordering rules
--------------

These rules are the hazards of the design. Each has a bench check or an RTL assertion, listed in
*Cabinet-RCU design review*.

* Returns of one query on several ports in one cycle share one new line, taken by the lowest
  port.
* A line is read only after every return counted for it has been written. The scheduler sends
  no read command while a dispatch register holds that line, and a slice defers the read while
  any of its input registers, port buffers or its write stage holds the line. The lane memory's
  behaviour when one address is read and written in one cycle is never relied on.
* The compactor is asked to evict when a port waits for a line and no line is complete or being
  read. The request is taken from the grant itself, after the point where B0 adds its condition,
  so B0's refusals also lead to an eviction and cannot deadlock.
* The victim is the partial line whose last counted return is oldest. The search compares eight
  lines a cycle in a three-stage tournament and runs all the time, but the eviction is committed
  only inside the allocation stage. At the commit the victim
  must still be partial, have no update pending and not be being read, no port in the stage may
  carry its query, every spill memory must have room for eight records, and the part list must
  have a free entry. Otherwise the commit waits a cycle. A line that takes a counted return
  during a sweep is left out of it, and a victim that takes a counted return before the commit
  is withdrawn and never evicted. The cycle after a commit starts a new sweep, and the next
  victim is offered 13 cycles after the commit. At the commit the line is marked
  evicted, which closes its query because the owner match no longer finds it, so the query's
  later returns ask for a new line. Its read command leaves no earlier than the next cycle.
  One eviction is in flight at a time. The next commit waits until the last half of the
  previous victim is packed, because a spill memory's room counts only the records already in
  it.
* The victim is read like a writeback. Each slice's valid records are packed into that slice's
  spill memory one record a cycle, even lanes first. The part-list entry is written in the cycle
  after the commit and removed when the part's second drain beat is accepted.
* Spill drains go ahead of line writebacks. A complete line is read only when no part-list entry
  names its query, so every spilled part of a query reaches the register file before its final
  line, and the credit that follows the final line's last beat is correct.
* A port that has waited 32 cycles for a line stops the other ports from opening lines until it
  has one. Several such ports are served in rotation. Evictions then also gather the four free
  lines that B0's rule needs.

Writeback path
--------------

The scheduler in the top sends a read command for a complete line to all four slices. Each slice
reads its eight lane memories at that line into read staging, with the valid bits, and clears
the valid bits. The line is free again in the cycle after all four slices have staged it. The top
then sends two beats, even lanes and then odd lanes, through the writeback output register. The
credit for the query leaves at most three cycles after the line's second beat is accepted.

Four returns a cycle fill a 32-lane line every eight cycles. A line needs one read and two beats,
so the writeback bus is a quarter busy at the full rate.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through two-stage
synchronizers in their own domains. Functional registers use synchronous reset, because no ASAP7
scan flop has an asynchronous one, and every register clock gate's enable includes the reset.
The lane memories' clock gates do not, since the memories hold no reset state. The ready and
valid outputs are gated by the asynchronously asserted reset, so no transfer completes at the
edge where a reset takes effect. The core reset is stretched to at least 16 ``clk`` cycles, so
the APB side always sees it. Each slice receives the synchronized core reset on its own
``rst_n``, through a register next to the slice.

A core reset alone drops every line, the spill and the query table, and returns the core
registers to their defaults. An APB reset alone returns the APB registers to their defaults
while returns and writebacks go on. The behaviour of an APB access that meets a core reset is
given in *Cabinet-RCU interface*, section Resets.

APB crossing
------------

APB reaches the core registers over a four-phase request and acknowledge handshake. The request,
write flag, address and write data are held stable while the request is high, and the read data
and error flag while the acknowledge is high. Only the request and the acknowledge pass through
two-stage synchronizers. The crossing is bounded with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, never with clock groups.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - port ``clk``
     - 0.943 ns
     - 10 ns
   * - ``pclk``
     - port ``pclk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% OCV. The memories have a typical view
only and carry a 10% derate. Setup is signed off at SS (0.63 V, 100 C), and hold at SS and FF.

Full scan covers both levels. Chains stay within one level and one clock domain and hold at most
about 1,000 flops each. Every slice chain reaches its own top-level ``scan_in`` and ``scan_out``
pins. Clock gates are ``ICGx1`` cells whose test enable is driven by ``scan_en``. Synthesis
infers the register clock gates, except on the writeback output registers, whose load enable
arrives with ``wb_ready`` too late for a gate's setup and is kept as a multiplexer. Each lane memory's write and read clocks pass through gates
of their own in the RTL (``rcu_clock_gate``), enabled by the write and by the pending read
request, so that an idle memory takes no clock.

Partitions
----------

``rcu_slice`` holds the 4-to-8 write crossbar with lane-bank arbitration, the eight lane
memories, the valid bits (``LINES`` x 8) and the read staging. Every slice port is registered
inside the slice, so no path has logic on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Contents
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock, and the synchronized core reset (synchronous, active low).
   * - ``dsp_valid``
     - in
     - 4
     - Port p presents a return for this slice.
   * - ``dsp_lane``
     - in
     - 12
     - Lane within the slice, 3 bits per port.
   * - ``dsp_line``
     - in
     - 24
     - Line, 6 bits per port.
   * - ``dsp_record``
     - in
     - 256
     - Record, 64 bits per port.
   * - ``dsp_hold``
     - out
     - 4
     - Per port, present no new return next cycle.
   * - ``rd_valid``, ``rd_line``
     - in
     - 1, 6
     - Read command for a line, a one-cycle pulse to all four slices.
   * - ``rd_staged``
     - out
     - 1
     - The line is in read staging and its valid bits are cleared.
   * - ``beat_valid``, ``beat_odd``
     - in
     - 1, 1
     - Beat command, even or odd lanes.
   * - ``beat_data``
     - out
     - 256
     - Slot j holds the staged record of slice lane 2j + ``beat_odd``.
   * - ``beat_lanes``
     - out
     - 4
     - Staged valid bits of those lanes.
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 4, 4
     - The slice's scan chains.

The beat data appears two cycles after the beat command and holds until the next one. The top
sends no new read command until it has sent both beat commands of the previous read.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Level
   * - Lane records, one per lane
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 32
     - slice, 8 each
   * - Spill, one per slice
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - top

Both are 1R1W with their read and write clocks tied to ``clk`` and a bit write mask. They have
typical-only Liberty (218 ps from clock to read data), so every figure that rests on them is an
estimate. The kit's simulation models have the wrong ports, so the project has its own, written
from the LEF pins. Each memory is used through a wrapper (``rcu_lane_mem``, ``rcu_spill_mem``).
Their pins are on the west edge on M4 and need about 50 ps of hold buffering on every input.

Late change readiness (B0)
--------------------------

B0 is a metal-only respin. Both changes use signals that the A0 netlist already has.

1. A port may open a warp's second line only if the free-line count, less the lines granted to
   lower ports in the same cycle, is at least four. Each port's claim passes through a kept
   two-input AND (``rcu_eco_gate``) whose second input is tied high in A0. B0 feeds that input
   from one spare NAND a port, four gates in all, whose inputs are the port's kept nets
   ``second_line`` (the warp's other slot holds a partial line, or a lower port asks for one for
   it in the same cycle) and ``few_left`` (fewer than four lines would be left after one line for
   each distinct query that the lower ports ask for). A0 counts both nets over APB for the
   ports that are granted.
2. On a lane-bank conflict, a slice holds only the losing ports. The slice already has a
   per-port ``lost`` signal, because losers stay buffered. B0 connects each hold register to its
   own port's ``lost`` in place of the shared OR, a metal change in the one slice master.

A port that B0 refuses keeps its return in the allocation stage and asks again in every cycle.
Its wait raises the eviction request, and each eviction adds one free line, so once four lines
are free the refused ports are granted one after each eviction, lowest port first, and three
lines stay free after the last grant. A first line still needs only one line left, and its grant
counts for the ports above it. A query whose other slot's line is complete, rather than partial,
opens a first line. The table gives the outcome when every port asks for a second line in one
cycle.

.. list-table::
   :header-rows: 1

   * - Free lines
     - A0: ports refused
     - B0: ports refused
     - B0: evictions until all are granted
   * - 3
     - 3 (no line left), granted after one eviction
     - 0 to 3
     - 4
   * - 4
     - none
     - 1 to 3
     - 3
   * - 5
     - none
     - 2 and 3
     - 2

The gate and the counters read the two nets only while the port's offer is up, so the nets
are formed for that case alone and need not repeat what the offer holds. ``second_line``
leaves out the port's own request. A lower port counts while it is pending, which means that
its return is valid, not stalled and its query holds no line, because the lowest port of each
query then requests for the group. Lower ports count only while the starvation guard is off,
since under the guard no lower port can ask beside a port that offers. The pending flags come
from a copy of ``took`` and from the head's valid flag registered in every cycle, and are kept
through synthesis. The nets therefore wait neither for the leaders and the guard owner nor for
the stage's valid and open flags, whose loads made them late. A return that is held leaves the
stage valid, so the head's flag stands for the stage's own after a take alone.

The lower requests stand in for the lower grants without changing any grant. A lower port that
asks and gets no line leaves none for this port either. A lower port that B0 refuses had fewer
than four lines left, and so has this port. A lower port that B0 refuses never carries the
only other slot of this port's warp, since this port's query would then hold a line or have a
lower port of its own.

The following table gives the arrivals in the top's synthesized netlist at SS, with ideal
clocks, no wire load and the 5% late derate. Before the change ``few_left`` on port 3 settled
159 ps after the offer, and on the placed top of run top-alloc-03 it settled at 548 ps against
390 ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Offer at the gate (ps)
     - ``second_line`` (ps)
     - ``few_left`` (ps)
     - Before: offer, ``second_line``, ``few_left`` (ps)
   * - 0
     - 300.5
     - 138.4
     - 80.8
     - 300.6, 279.8, 67.9
   * - 1
     - 300.8
     - 227.2
     - 224.0
     - 373.7, 345.3, 338.0
   * - 2
     - 284.2
     - 225.7
     - 273.7
     - 383.1, 410.5, 439.9
   * - 3
     - 320.8
     - 276.9
     - 322.6
     - 311.5, 443.1, 470.9

In A0 the nets end at the event registers with several hundred picoseconds of slack, so
synthesis and placement give them no drive of their own. Their arrival on placed wires has to
be read from each placement until the B0 ECO has run.

The B0 rule check (``make b0-check``) simulates the top with the gate's second input driven as
B0 drives it. A checker bound into the allocation stage forms the rule port by port from the
free-line count, the lines granted to the lower ports and the line table's own search for the
other slot, and compares every grant in every cycle. In every cycle it also compares both nets
of each offering port with their former formulation from the requests, and each copied
register with its original. Its stimulus holds 58 to 61 lines partial and presents four first
returns in one cycle, second lines, first lines, both slots of one warp and one query on two
ports among them, then runs random traffic near and below four free lines. The check also runs
once with the lower queries counted without telling one query from two, and fails there.

The testbench also runs on the patched RTL (``make b0-rtl``), with the reference model's rule
switched to B0 by the define ``B0_RULE`` on the bench and model. The model serves each cycle's
requests in port order under the revision's rule and predicts the refused ports, the evictions,
the counters and the free lines that follow.

Spare-cell clusters of gates, muxes and scan flops take 2% of the cell area of every level, and
lie so that no cell is more than 20 um from one.

Timing plan
-----------

The core cycle is 943 ps, which leaves 915 ps after the 28 ps setup uncertainty. The port
budgets of the specification set how much of it the block may use at its pins.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Time left in the block
   * - ``retP_*`` and ``wb_ready`` into the first register
     - input delay 425 ps
     - 490 ps
   * - ``wb_*`` from the output register
     - output delay 510 ps
     - 405 ps
   * - ``retP_ready`` and ``cr_*`` from their registers
     - output delay 470 ps
     - 445 ps
   * - APB inputs and outputs, against ``pclk``
     - 2.0 ns each way
     - 2.95 ns

Every output comes from a register and every return input goes straight into the skid buffer,
so the budgets leave room for wire along the north edge. ``wb_ready`` is the exception. It
enables about 1,071 output registers along the whole edge, so it passes through one gate into a
buffer tree that spans about 250 um, inside its 490 ps.

The paths that need care are these.

* The allocation loop (query lookup, merge, free-line pick and table write) closes in one cycle.
  About 60 ps stay free on the grant path for B0's gate.
* ``dsp_hold`` leaves a slice register and reaches the top's dispatch registers and stall flags
  within the cycle. The slice's port budgets allow 600 ps outside the slice for it.
* The lane-memory read (218 ps plus the 10% derate) feeds the beat registers inside the slice.
* The APB crossing is bounded at one ``clk`` period by ``set_max_delay -ignore_clock_latency``
  on the request, acknowledge and held data, with ``set_false_path -hold``.

Long paths are fixed in the RTL until the placed design at SS is within about 5% of the period
(WNS no worse than about -47 ps). The top's placement step ends with a setup repair by sizing,
pin swaps and threshold-voltage swaps, with no new buffers, after the resizer has mended slews
and loads and before detailed placement. Its worst placed paths were drivers left with long
wires, which moved from one unit to another between placements of nearly the same netlist (run
top-19).

Floorplan
---------

The outline comes from the first synthesis of both levels, at 52% starting utilization
(standard cells and memories over the core) and an aspect of about 2:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Slice cells, four copies of 1,308.6
     - 5,234.5
   * - Lane memories, 32 of 234.08
     - 7,490.6
   * - Top cells
     - 6,996.1
   * - Spill memories, 4 of 280.90
     - 1,123.6
   * - Total
     - 20,844.7

At 52% this needs a core of 40,086 um2. At 2:1 that is 283.2 x 141.6 um, but the band above the
slices is then too shallow for the nets that cross it (see below), so the core is 10.8 um
narrower and 5.4 um taller, at an aspect of 1.85. On the placement grid the core is
272.322 x 147.15 um (52.0%) and the die 275.778 x 149.31 um. After RTL freeze the writeback
register's load enable (see RTL freeze) added multiplexers, and that netlist filled the core to
53.2% (run top-17), so the core is eight rows (2.16 um) taller: 272.322 x 149.31 um, where it
starts at 52.4% (run top-18), in a die of 275.778 x 151.47 um.

The planned sizes follow the first synthesis at ``LINES`` = 64: 17,400 cells for ``rcu_slice``
and 97,400 for ``cabinet_rcu``, twice the measured counts of 8,682 and 48,713. The statement of
work estimated about 24,000 cells a slice and 18,000 for the top's own logic; the slice came out
at about a third of its estimate and the top at 2.7 times its own, and ``LINES`` stays at 64,
where the total is nearest the estimates. The outline is frozen as a goal: the top's die is at
most 42,100 um2 (the 52% outline) with a width over height between 1.8 and 2.2, and the slice's
die at most 4,900 um2. The die below is 41,772 um2 at 1.82 and the slice's 4,866 um2.

The slice is 60.48 x 80.46 um. Its eight lane memories stand in facing pairs, the even lane of
each pair mirrored, across 10 um pin channels, and the four pairs stand two by two against the
south and east edges of the slice. Its 582 signal pins lie on the north edge on M5, at least two
tracks apart, which needs 56 um of edge. The memories leave the slice's cells about 53% of the
remaining area.

The four slices stand in a row along the south of the core, slice 0 at the west, 65.664 um apart,
so the channels between them are 5.18 um (the limit is 12 um). The row of four is 257.5 um wide
and centred, with bays of about 7.4 um at each end. The channels and bays hold no rows and are
blocked for placement, since a cell deep in them would lie beyond every spare cluster. The band
above the slices is 68.85 um deep rather than the 42 um first planned, because the top's logic
came out at twice its estimate and the slice at half of its own. Each slice's spill memory
stands in the band above that slice.

Each spill memory stands unturned against the north edge of the core, at the end of its slice
away from the band's middle, and its pin edge faces the rest of that slice (slices 0 and 1 at
their west ends, mirrored, and slices 2 and 3 at their east ends). The memory's M4 pins then
run along M4's own direction. Turned R90, the memory would close less of the band, but its pins
would cross M4's direction and detailed routing finds no access point on them.

East-west wiring stays in the band, since M7 runs north-south and the slices block the layers
below it, and M8 and M9 carry only the supply. At each spill memory the band offers these
tracks across its depth.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
   * - M2
     - 913
   * - M4
     - 733
   * - M6
     - 919
   * - Total
     - 2,565

The memory blocks M2 to M4 over its own height. In the placement of run top-18, 143, 799, 1,462
and 153 nets crossed the memories of slices 0 to 3, so memory 2 takes 57% of its tracks, and
global routing on M2 to M7 ended without overflow. The core 2.16 um shorter left 2,432 tracks
there, and memory 2 also took 57% of them (run top-16). On the 2:1 core the band offered 2,107
tracks there, memory 2 took 81% of them, and global routing overflowed 733 edges (run top-15).

Power grid
----------

The static drop is shared between the levels, whose drops add: 1.0% of the supply inside a
slice and 2.0% at the top, within the 3% of each rail that the specification allows. The drop is
analysed at TT with the power of the workload run, each lane memory taken at 1.2 mW on top of
its Liberty power and each spill memory at 2.0 mW.

.. list-table:: Slice grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1 and M2
     - rails on every row boundary
     - 0.018
     - 0.54
   * - M5
     - VDD and VSS straps, north-south
     - 0.12, 0.072 apart
     - 2.7
   * - M5 over each lane memory
     - VDD and VSS straps across its M4 supply pins
     - 0.12, 0.072 apart
     - 1.35
   * - M6
     - VDD and VSS straps, east-west, which are also the slice's supply pins
     - 0.288, 0.096 apart
     - 5.4

The lane memories draw most of a slice's power, 56 of 61 mW in the workload run, through the vias
between their eighteen M4 supply pins per net and the M5 straps above them. The straps over a
memory therefore stand twice as close as in the core. The M2 rail over every M1 rail gives each
rail via an M2 end-cap, which the V1 corner-spacing rule of the kit needs, and halves the rails'
resistance.

RTL freeze
----------

The RTL is frozen at commit ``2015a4c``. The last changes before it each had a reason from a
report or a failing test:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The victim search measures a sweep from one reference and withdraws a victim that takes a
       return
     - ``test=evict`` and ``test=wb_stall`` failed on the victim order
   * - Registered allocation flags, the scheduler's candidate owner registered, kept slice
       resets
     - top placement at -144.7 ps through the lookup correction and the read decision
   * - Held returns wait in the dispatch registers, kept lookup copies, the part-list entry a
       cycle after the commit, the B0 hook gate
     - the slice holds in the allocation loop (-236 ps on global-route wires), the commit's
       fan-out to the part list, and a B0 gate that synthesis had left no place for
   * - Writeback and credit fields reset
     - the four-state reset simulation found five outputs unknown after reset
   * - Assertions start once a reset has acted
     - the gate simulation's random starts failed them before any reset

Later RTL changes need such a reason too. These were made after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The allocation stage registers open, the other slot's state and its done flag for a take
       and for a hold, counts a leader from its own grant, and lets the advance see only the
       grants at or below its port
     - top placement at -123.8 ps, 29 of the 30 worst endpoints in the allocation loop, 21 to 25
       cells deep (run top-alloc-03)
   * - Each lane memory's write clock is gated by its write enable and its read clock by the
       pending read request, through the clock-gate wrapper ``rcu_clock_gate``
     - the top's static drop at the slice's own power, 4.04% and 5.32% against 2.0% (run
       top-12), with 46.7 of the slice's 61.4 mW in the lane memories' clock pins (run slice-09)
   * - The scheduler offers a writeback beat without the output register's free flag, and the
       register adds ``wb_ready`` in the last gate of its load enable, which also takes the reset.
       Synthesis leaves the writeback output registers without clock gates
     - top placement at -129.0 ps from ``wb_ready`` through four gates ahead of the enable tree
       (52 endpoints), and the writeback clock gates' enable at -127.9 ps after the clock tree
       (runs top-14 and top-wb-01)
   * - The free list registers the picked and freed lines decoded, one bit a line, so that the
       pool applies the last cycle's changes without a compare; each return port keeps four
       copies of its lookup register, one for each quarter of the line table
     - top placement at -75.3 ps from port 3's lookup register, whose six bits each fanned out to
       the line table's 64 compares through two buffers, and at -66.5 ps from the free list's
       drop register through the pool's 64 compares into the ready slots (run top-18)
   * - B0's ``second_line`` and ``few_left`` are formed for a port that offers, from the pending
       flags of the lower ports, which read a copy of ``took`` and the head's registered valid
       flag, and leave out the port's own request
     - a trial placement with B0's rule in the RTL missed setup by 187.0 ps (run top-alloc-03),
       because ``few_left`` settled at 548 ps against 390 ps for the offer
   * - The line table's owner reads for the scheduler's candidate and the eviction victim, the
       victim search's read of the victim's stamp and stale flag, and each return port's head
       lookup gather their ORs over groups of four neighbouring lines and then over four
       neighbouring groups, each level kept as wires, so that synthesis combines neighbouring
       lines first; the function is unchanged (proved equal to the earlier modules by Yosys's
       equivalence passes, and the bench's figures are the same)
     - the top's detailed route converged to 477 violations, 442 of them in one 25 x 10 um spot
       in the table's middle (run top-37), where synthesis had built each read gate from two lines
       at opposite ends of the table, so that every read and lookup gate stood in the middle;
       with the groups, global route's use fell from 37.3% to 29.7% and setup on its wires from
       -160.9 to -74.9 ps (run top-41)
