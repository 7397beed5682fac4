Cabinet-RCU interface
=====================

Cabinet-RCU takes single-lane ray hits from the traversal unit on four return ports, gathers
them into 32-lane lines, and writes each finished line to the register file over the writeback
bus. A credit to the warp scheduler follows the last beat of every query. Software reaches the
block through a 32-bit APB3 port. This document gives everything that can be seen at the ports
and registers, and is the reference for verification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 943 ps period (1.06 GHz). Every port except APB and scan is timed to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously.
   * - ``pclk``
     - in
     - APB clock, 5.0 ns period, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously.

``clk`` may run slower than 943 ps; the ``pclk`` period must be at most 8 ``clk`` periods, so
that the APB side sees every core reset before the core leaves it.

All other inputs are sampled on the rising edge of their clock, and all outputs change after it.

Return ports
------------

There are four return ports, P = 0 to 3. Each carries one lane of one query per transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``retP_valid``
     - in
     - 1
     - A return is presented.
   * - ``retP_warp``
     - in
     - 6
     - Warp of the query.
   * - ``retP_slot``
     - in
     - 1
     - Query slot of the warp. A query is named by (warp, slot).
   * - ``retP_lane``
     - in
     - 5
     - Lane of this return, 0 to 31.
   * - ``retP_count``
     - in
     - 6
     - Number of lanes that return for the query, 1 to 32.
   * - ``retP_reg``
     - in
     - 8
     - Destination register.
   * - ``retP_record``
     - in
     - 64
     - Hit record. Bits 63:32 hold the FP32 hit distance and bits 31:0 the hit handle.
   * - ``retP_ready``
     - out
     - 1
     - The port accepts a return. It comes from a register.

A return is transferred at a rising edge of ``clk`` where ``retP_valid`` and ``retP_ready`` are
both high. The source holds ``retP_valid`` and the payload stable until the transfer.
``retP_ready`` can fall in any cycle, for example while no line is free, while a slice holds
the port after a lane-bank conflict, while the writeback bus is stalled, or during a reset. In
B0 it also falls while the port waits for four free lines to open a warp's second line.

The source keeps these rules, and the block's behaviour is not specified if it breaks them.

* A query returns exactly ``count`` lanes, each lane once, and every return of a query carries
  the same ``count`` and ``reg``. The lanes may come in any order and on any ports, several in
  one cycle.
* A warp starts a new query on a slot only after it has received the credit of the slot's
  previous query.
* ``count`` is between 1 and 32.

Every return is accepted within a bounded time while ``wb_ready`` is high often enough to let
lines drain. A port that has waited 32 cycles for a line stops the other ports from opening
lines until it has one, so no port starves. In B0 the evictions that follow also gather the four
free lines that a waiting second line needs.

Writeback bus
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``wb_valid``
     - out
     - 1
     - A beat is presented.
   * - ``wb_ready``
     - in
     - 1
     - The register file accepts the beat.
   * - ``wb_data``
     - out
     - 1024
     - 32 slots of 64 bits. Slot k (``wb_data[64k+63:64k]``) carries lane 2k or lane 2k+1.
   * - ``wb_mask``
     - out
     - 32
     - Bit L is set when the beat carries lane L.
   * - ``wb_warp``
     - out
     - 6
     - Warp of the query.
   * - ``wb_reg``
     - out
     - 8
     - Destination register of the query.

A beat is transferred at a rising edge of ``clk`` where ``wb_valid`` and ``wb_ready`` are both
high. While ``wb_valid`` is high and ``wb_ready`` is low, every writeback output holds its value.

The block writes two kinds of item, a line and a spilled part. Each item goes out as exactly two
consecutive beats: the even beat first, whose mask has only even bits set, then the odd beat,
whose mask has only odd bits set. No other beat comes between the two beats of one item, but
``wb_valid`` can be low for some cycles between the two beats. A beat
can have an all-zero mask when none of its lanes belong to the item. The data in a slot whose
two mask bits are both clear is not specified.

Every returned lane of a query is written exactly once, with the record that was returned for
it, either in a spilled part or in the query's final line. Every spilled part of a query is
written before the query's final line, so the final line's two beats are the last beats of that
query.

Credits
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``cr_valid``
     - out
     - 1
     - A query has completed. High for one cycle per query.
   * - ``cr_warp``
     - out
     - 6
     - Warp of the completed query.
   * - ``cr_slot``
     - out
     - 1
     - Slot of the completed query.

The credit has no back pressure. It is given in the first, second or third cycle after the edge
at which the second beat of the query's final line is accepted. At most one credit is given in a
cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Returns of one query on several ports in one cycle
     - They share one line. The new line, if one is needed, is taken by the lowest port.
   * - First returns of both slots of one warp on two ports in one cycle
     - Each slot gets its own line. The higher port's grant is the warp's second line.
   * - Several ports to one lane bank of a slice in one cycle
     - The bank takes one write a cycle, granted round-robin among the ports. A losing return is
       kept and wins within four cycles. No return is lost. The order of lanes within a line is
       free.
   * - A return and the read of its line
     - A line is read only after every return counted for it has been written. The read of a
       line and a write to it never meet.
   * - An eviction and a return of the victim's query
     - The return either counts on the victim line before the eviction or asks for a new line
       after it. It is never lost and never counted twice.
   * - An eviction and the completion of the victim line
     - A line that completes is written back as a line and is not evicted.
   * - A spill drain and a line writeback ready at once
     - The drain goes first.
   * - Several complete lines waiting for the read engine
     - The order among them is free. A complete line is never passed over indefinitely, and the
       testbench holds every returned lane to be written within 4,000 ready cycles of its
       query's last return.
   * - Evictions while the writeback bus is stalled
     - An eviction needs room for a whole line part in every spill memory. Without room the
       waiting return waits for a drain, so no spilled record is overwritten.
   * - An APB access and a core reset
     - See the reset section below.

Revision B0
~~~~~~~~~~~

B0 changes two outcomes. A port may open a warp's second line only if the free-line count, less
the lines granted to lower ports in the same cycle, is at least four. A line is a warp's second
line when the warp's other slot holds a partial line, or is granted one on a lower port in the
same cycle. A port that is refused keeps its return in the allocation stage, so its
``retP_ready`` falls once its skid buffer is full, and the evictions that its wait starts each
add one free line. The lower ports are served first after every eviction. A port that has waited
32 cycles is served first instead, as in A0.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - A0
     - B0
   * - Four ports ask for second lines in one cycle with three lines free
     - Ports 0 to 2 are granted. Port 3 waits for one eviction.
     - Every port waits. After each of four evictions the lowest waiting port is granted, and
       three lines stay free.
   * - The same with four lines free
     - Every port is granted.
     - Port 0 is granted. Ports 1 to 3 are granted one after each of three evictions.
   * - The same with five lines free
     - Every port is granted.
     - Ports 0 and 1 are granted. Ports 2 and 3 are granted one after each of two evictions.
   * - First lines and second lines asked in one cycle
     - Every port is granted while lines are left.
     - A first line is granted while any line is left, and it counts as a lower grant for the
       ports above it.
   * - First returns of both slots of one warp on two ports in one cycle
     - Each slot gets its own line. The higher port's grant is the warp's second line.
     - The higher port needs four lines left after the lower port's grant. If the lower query's
       line is complete at its grant, the higher port opens a first line two cycles later.
   * - One port wins a lane bank while another loses
     - Every port is held in the next cycle.
     - Only the losing port is held. The winner and the other ports go on.
   * - A port streams returns to one lane bank and another port meets the stream
     - The other port wins at once, and every port is held in the next cycle.
     - The other port wins at once, and only the streaming port is held.

The lane banks grant round-robin from the port after the last writer, in both revisions.

Throughput
----------

With four returns a cycle on four distinct lanes and ``wb_ready`` high, the block completes a
full 32-lane line every eight cycles. With returns on random lanes, two returns meet on one lane
memory in about 17.7% of cycles and the rate falls to about 9.4 cycles a line. B0 holds only the
losing port, which gives about 8.3 cycles a line there (``test=random_lanes``).

The read engine writes at most one line every six cycles, whatever its lane count, so queries of
few lanes complete at most one every six cycles.

APB port
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - Select.
   * - ``apb_penable``
     - in
     - 1
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - Write when high.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid in the cycle where ``apb_pready`` is high.
   * - ``apb_pready``
     - out
     - 1
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - The access failed and had no effect.

The port follows AMBA APB3. Registers in the APB domain complete without wait states. Core
registers are reached over a four-phase request and acknowledge handshake through two-stage
synchronizers, and take three or four wait states at the nominal clocks, more with a slower
``clk``.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - APB
     - RO
     - 0x5243_5501
     - Identification constant.
   * - 0x004
     - ``SCRATCH``
     - APB
     - RW
     - 0
     - Free for software.
   * - 0x008
     - ``CORE_STATE``
     - APB
     - RO
     - none
     - Bit 0 is 1 while the APB side sees the core in reset.
   * - 0x100
     - ``CTRL``
     - core
     - RW
     - 1
     - Bit 0 (``COUNT_EN``) lets the counters count. Other bits read 0.
   * - 0x104
     - ``COUNT_CLEAR``
     - core
     - WO
     - none
     - Writing 1 to bit 0 clears every counter. Reads return 0.
   * - 0x108
     - ``LINE_STATE``
     - core
     - RO
     - none
     - Bits 6:0 give the free lines, bits 12:8 the spilled parts waiting to drain.
   * - 0x110
     - ``RETURNS``
     - core
     - RO
     - 0
     - Returns accepted.
   * - 0x114
     - ``LINES_WRITTEN``
     - core
     - RO
     - 0
     - Lines whose second beat was accepted.
   * - 0x118
     - ``EVICTIONS``
     - core
     - RO
     - 0
     - Evictions committed.
   * - 0x11C
     - ``CREDITS``
     - core
     - RO
     - 0
     - Credits given.
   * - 0x120
     - ``SECOND_LINES``
     - core
     - RO
     - 0
     - Lines granted to a query whose warp's other slot holds a partial line, or is granted one
       on a lower port in the same cycle. When both slots of a warp open lines in one cycle, only
       the higher port's grant counts.
   * - 0x124
     - ``SECOND_LINES_LOW``
     - core
     - RO
     - 0
     - Of those, the grants made while fewer than four lines were left for that port. It stays 0
       in B0.

Counters are 32 bits wide and wrap. A write to a read-only register is ignored and completes
without error. An access to an offset that is not in the table completes with ``apb_pslverr``
high and has no effect. ``CORE_STATE`` follows the core reset through a synchronizer that no
reset clears: it reads 1 while the APB side sees the core in reset, and an APB reset alone does
not change it.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer, and the
release is then delayed by 16 ``clk`` cycles. The core therefore stays in reset for at least 16
cycles, however short the pulse on ``rst_n`` is. A core reset resets the whole core domain of
the shader core, the traversal unit and the warp scheduler included, so no return of a query
issued before the reset arrives after it and every credit is back with the scheduler.

* ``retP_ready``, ``wb_valid`` and ``cr_valid`` fall asynchronously with ``rst_n``, so no
  transfer completes at the edge where the reset takes effect or while it lasts.
* Every line, every spilled part and the query table are dropped. ``CTRL`` and the counters
  return to their reset values.
* The core leaves reset on the 18th rising edge of ``clk`` after ``rst_n`` rises, two edges
  through the synchronizer and 16 more for the stretch. ``retP_ready`` is first high at the
  21st rising edge of ``clk`` after ``rst_n`` rises, and a return presented then is accepted as
  the first of a new query.

APB reset
~~~~~~~~~

``presetn`` is asserted asynchronously and released through a two-stage synchronizer and then a
stretch of 16 ``pclk`` cycles, so the APB logic leaves reset on the 18th rising edge of ``pclk``
after ``presetn`` rises. It returns ``SCRATCH`` and the APB side of the handshake to their reset
state. Returns, writebacks, credits and the core registers go on unchanged. While the APB logic
is still in reset, ``apb_pready`` is held low, so an access started in the first cycle after
``presetn`` rises takes 17 wait states to a register of the APB domain, and three or four more
to a core register, and then completes normally.

An APB access and a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An access to a core register while the APB side sees the core in reset completes at once
  with ``apb_pslverr`` high and has no effect.
* An access that is waiting for the core when the APB side first sees the core reset completes
  with ``apb_pslverr`` high. A write that the core had already performed is undone by the reset.
* A read that the core acknowledged before the reset returns the value that the register held
  when the core served it, with ``apb_pslverr`` low. It never returns a mixture of old and
  reset bits.
* The APB side sees the core leave reset two to three ``pclk`` cycles after the core does.
  Until then ``CORE_STATE`` reads 1 and an access to a core register ends with
  ``apb_pslverr``, so software polls ``CORE_STATE`` after a core reset.
* The APB side sends no new request to the core until the core is out of reset and the
  acknowledge of the previous request has fallen. The core serves a request only after it has
  seen the request low since its own reset ended.
* An APB reset during a write to a core register can let the write reach the core. If the
  master keeps the transfer up through the APB reset, the write is performed again after it,
  and the access completes normally, without ``apb_pslverr``.
  Both core registers that take writes (``CTRL`` and ``COUNT_CLEAR``) give the same result when
  written twice.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Low in functional mode.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Low in functional mode.
   * - ``scan_in``
     - in
     - 27
     - Chain inputs. Bit 4s+c is chain c of slice s, bits 16 to 25 the top's core chains and
       bit 26 the APB chain.
   * - ``scan_out``
     - out
     - 27
     - Chain outputs, in the same order.

Shift runs at 10 ns on both clocks. Chains stay within one level and one clock domain.
