Line protocol models
====================

The line protocol of Cabinet-RCU (allocation, completion, read, eviction,
spill, drain and credit) is checked by two Murphi models before the
allocator's RTL is written. ``model/line_messages.m`` models the messages
between the units, and any message that arrives in a state that does not
expect it is an error. ``model/line_alloc.m`` models the allocation stage cycle
by cycle with its tables, the multi-cycle victim search and the eviction commit.
Both are checked with rumur under the A0 allocation rule (any free line) and
the B0 rule (a port may open a warp's second line only if the free-line count,
less the lines granted to lower ports in the same cycle, is at least 4).

``make model`` generates every variant into ``build/model/``, compiles rumur's
output with ``cc -O2 -mcx16 -pthread`` and runs it with a limit of five
minutes. A run passes only when rumur prints ``No error found``. A cover
property that is never reached counts as an error, so each run also shows that
the cases it was built for occur. The target is not part of CI.

Both models check the same four properties.

* Ownership: an open query owns exactly one open line and an open line belongs
  to exactly one open query. The free list holds exactly the free lines, and
  never one line twice.
* Data: every lane of a query is written to the register file exactly once,
  either in a spilled part or in the final line, before the query's credit. A
  lane is never written twice into one line, and a return is never written to a
  line that its query no longer owns.
* Order: no beat of a final line goes out while its query has an undrained
  spilled part, and the credit follows the final line's second beat.
* Progress: from every reachable state, a state in which every query has
  finished and received its credit can be reached (a rumur ``liveness``
  property). The write-back ready is chosen freely in every step, so this holds
  with the ready eventually high. A state whose only moves lead back to itself
  is reported as a deadlock.

Both models also carry the B0 rule as an invariant. With no more than four
lines, no warp may hold two open lines under B0.

Message model
-------------

Each unit is a set of rules that takes one message and sends the next. The
allocator counts one return at a time, so same-cycle effects are left to the
allocation-stage model.

.. list-table::
   :header-rows: 1

   * - message
     - from
     - to
     - unexpected when
   * - return (query, lane, count)
     - return port
     - allocator
     - the query's line is not open for it, or the count differs
   * - dispatch (line, lane)
     - allocator
     - slice of the lane
     - the line is free or owned by another query, or the lane is already valid
   * - complete (line)
     - allocator
     - scheduler
     - the line is already reported, or is no longer complete when read
   * - read (line)
     - scheduler
     - all slices
     - the slice's staging is still busy
   * - staged
     - slice
     - scheduler
     -
   * - free (line)
     - scheduler
     - allocator
     - the line is not being read or evicted, or is already in the free list
   * - eviction request
     - allocator
     - compactor
     -
   * - victim (line, query)
     - compactor
     - allocator
     - (checked again at the commit)
   * - eviction (line, query)
     - allocator
     - scheduler
     - the line is not evicting
   * - drained (query)
     - write-back
     - allocator
     - the query has no undrained part
   * - credit (query)
     - write-back
     - return source
     - a lane is still outstanding, not written, or a part is undrained

The slice defers a read while its dispatch buffer holds the line. The scheduler
reads a victim before any complete line, and reads a complete line only when
its query has no undrained part. The write-back takes a spilled part ahead of a
staged line. The packer takes the victim's records from the staging and writes
them into the spill after the scheduler has moved on. The victim search is
untimed, and any partial line may be proposed, which stands for every possible
age order.

Allocation-stage model
----------------------

One rule is one clock cycle, and the return source acts between cycles. It
starts a query on an idle slot with a lane count, and presents a return of a
started query on any empty port. The cycle chooses which ports the slices hold
(any of the four patterns) and whether the write-back ready is high. Writes in
flight land in a cycle where no port is held, because a hold means that a bank
conflict delayed a write.

Within a cycle the following steps are taken, reading the tables as they stood
at the start of the cycle:

1. The credit register is delivered, and a beat is accepted if ready is high.
2. The packer counts down, and its part becomes drainable when it finishes.
3. The reader stages a line once no write to it is in flight, and the line
   enters the free list at the end of this cycle. A victim's staging is handed
   to the packer one cycle later, and the reader is then free. An idle reader
   takes a committed victim first, else the complete line with the oldest age
   whose query has no undrained part.
4. The write-back register loads a ready part, else a staged line.
5. The allocation stage serves each port that is not held, lowest port first.
   A query with an open line counts the return. A query that a lower port has
   just opened shares that line. Otherwise the port needs a line and is granted
   the next free line if one is left, the starvation guard allows it, and (B0)
   it is not a second line with fewer than four lines left. A port that is not
   granted waits.
6. The eviction request is raised when a port waits and no line is complete,
   being read or evicting. An idle search takes the oldest partial line and its
   query, and tries the commit two cycles later.
7. The commit re-check and the commit itself (see the decisions below).
8. Each port's waiting count rises while it waits and clears when its return is
   taken.

The tables are those of the plan. The query entry holds open, line, returns
received and undrained parts. The line entry holds state (free, open, complete,
reading, evicting), owner query, lane count, age, the lanes counted and a flag
for writes in flight. Ages are kept as ranks among the lines in use, so that
equal histories give equal states. The free list is a FIFO, with pops at the
head in port order and pushes at the tail.

Sizes
-----

The models run at the smallest size at which requests collide. A query is slot
``q % 2`` of warp ``q / 2``, so queries 0 and 1 are the two slots of one warp.

.. list-table::
   :header-rows: 1

   * - parameter
     - design
     - ``line_messages``
     - ``line_alloc``
     - ``line_alloc_four_b0``
   * - return ports
     - 4
     - 2
     - 2
     - 2
   * - lines
     - 64
     - 2
     - 2
     - 4
   * - queries
     - 128
     - 3
     - 3
     - 2
   * - lanes and slices
     - 32 in 4 slices
     - 2 in 2 slices
     - 2 in 2 slices
     - 2 in 2 slices
   * - lane count
     - 1 to 32
     - 1 to 2
     - 1 to 2
     - 1 to 2
   * - spill entries a slice, free entries needed
     - 128, 8
     - 1, 1
     - 2, 1
     - 2, 1
   * - spilled parts waiting
     - not set by the plan
     - 2
     - 2
     - 2
   * - B0 threshold
     - 4
     - 4
     - 4
     - 4
   * - victim search
     - several cycles
     - untimed
     - 2 cycles
     - 2 cycles
   * - packing after the read
     - one record a cycle
     - untimed
     - 2 cycles
     - 2 cycles
   * - starvation limit
     - 32 cycles
     - not modelled
     - 1 cycle
     - 1 cycle

With two lines, the B0 threshold can never be met, so under B0 every second
line of a warp waits until the other slot's line completes or is evicted. The
B0 variant at four lines with one warp is the smallest size at which three lines
are free while every port waits for a second line (design review finding DR-5).
The allocation model with four lines and three queries was stopped after five
minutes in its liveness pass, and is not run.

What the models leave out
-------------------------

* Records and register numbers. Data is tracked as lane sets per line, part and
  query.
* The two write-back beats of an item are modelled as two accepted beats.
  Write-back mask encoding, the beat command timing of the slices (beat data two
  cycles after the command) and the output register stage are not modelled.
* The input skid buffer and the transport stage. A return enters the
  allocation stage directly, and a port that is held keeps it there. The
  allocation stage reads the tables at the start of its own cycle. A design
  that looks the query up one cycle earlier and applies the changes of that
  cycle from update registers relies on those registers, which the models do
  not contain.
* Lane-bank arbitration. A hold and a delayed write are chosen freely in each
  cycle, which covers both the A0 and the B0 hold rules.
* Credit timing. The credit leaves one cycle after the final line's second beat.
* The message model has no starvation guard and no same-cycle effects. Its
  victim search is untimed and ignores ages.
* Starvation freedom is a fairness property, which rumur's liveness check
  (every state can reach a finished state) cannot express. The allocation model
  checks the guard as a rule instead. While a starving port that is not held
  waits, no port opens a line for another query.
* Reset, APB and the counters. The ``second_line`` and ``few_left`` signals are
  modelled, but the counters that use them are not.

Decisions
---------

The plan leaves the following open. The models take them as stated here, and
the specification and the RTL must do the same.

1. The models commit an eviction only while a port waits in the commit cycle,
   and drop the search result otherwise. A variant that commits whether or not a
   port still waits also passes under both rules, so the condition may be left
   out.
2. The re-check at the commit reads the tables as they stood at the start of the
   cycle. If the victim is no longer partial, no longer the searched query's
   line, the query entry no longer points at it, or a return was counted into it
   during the search, the search starts again. If
   a port in the stage carries the victim's query, the spill lacks space, or an
   earlier eviction is still being read or packed, the commit waits a cycle.
3. One eviction at a time. A new search starts only after the previous victim
   has been read and packed.
4. "A port in the stage" includes a port that is held. The allocation model
   still passes when held ports are left out of the re-check, because a held
   port looks its query up again in the cycle in which it proceeds. The wider
   condition is kept, because it also protects a design that keeps a lookup
   across a hold.
5. Spill space. An eviction needs 8 free entries in every slice's spill memory
   and a free entry in the part list, counting the entries of parts that are
   being packed or not yet drained. Otherwise the waiting port waits for a
   drain.
6. "No line is complete or being read" in the eviction request also counts an
   evicting line, and uses the line table at the start of the cycle.
7. The scheduler reads a committed victim before any complete line. Among
   complete lines whose queries have no undrained part, it reads the oldest.
8. The drain-order rule (a complete line is read only when its query has no
   undrained part) is needed because the staging is free once the victim's two
   beat commands are sent, while the packer is still writing. Drain priority on
   the write-back bus alone does not cover it, since a part that is still being
   packed cannot be drained yet.
9. A warp's other slot "holds a line" when its query entry is open, that is,
   the line is still receiving returns. A complete, evicting or reading line of
   the other slot does not count. The same-cycle part of ``second_line`` is a
   grant of a new line to the other slot on a lower port in that cycle.
10. Merging. If a lower port carrying the same query is refused, the higher
    port waits too and its waiting count rises.
11. Starvation guard. While a port is chosen, a port carrying the chosen port's
    query may still open the line (it merges), and ports whose queries already
    have lines go on counting. A held port's waiting count stays as it is. The
    rotation pointer moves past the chosen port when it is granted.
12. The query entry is cleared when its line completes (received count back to
    0). The undrained-part count stays until the last part drains.
13. A line staged in cycle N enters the free list at the end of cycle N and can
    be granted in cycle N+1. Grants in one cycle take the free list's head
    entries in port order.

Results
-------

Runs with 8 threads on the project's build machine (15 cores, 48 GiB), the two
allocation runs of A0 and B0 with 4 threads after the victim re-check gained the
counted-return condition (rules fired were not recorded for those two). Most of
each run is rumur's liveness pass, which uses one thread.

.. list-table::
   :header-rows: 1

   * - run
     - rule
     - lines, queries
     - states
     - rules fired
     - time (s)
     - result
   * - ``line_messages_a0``
     - A0
     - 2, 3
     - 3,453,696
     - 15,628,332
     - 65
     - no error
   * - ``line_messages_b0``
     - B0
     - 2, 3
     - 3,945,170
     - 17,776,038
     - 75
     - no error
   * - ``line_alloc_a0``
     - A0
     - 2, 3
     - 1,227,498
     - -
     - 150
     - no error
   * - ``line_alloc_b0``
     - B0
     - 2, 3
     - 1,362,226
     - -
     - 176
     - no error
   * - ``line_alloc_four_b0``
     - B0
     - 4, 2
     - 23,194
     - 197,944
     - 3
     - no error

Every cover property is reached in every run. These include a committed
eviction, a search result dropped because its line took a return during the
search, a spilled part waiting while its query's final line is complete, an
eviction waiting for spill space (message model), two slots of one warp asking
for lines in one cycle, a starving port, and (four-line B0 run) three free lines
while every port waits for a second line.

Each model was also run on a copy with one rule removed, to show that the check
catches the fault. The copies are made in ``build/model`` and are not kept.

.. list-table::
   :header-rows: 1

   * - rule removed
     - model
     - rumur's report
   * - victim still partial and owned (DR-3)
     - ``line_alloc``
     - ``final line written before a spilled part of its query``, 1 s
   * - victim still partial and owned (DR-3)
     - ``line_messages``
     - ``complete message for a line that is not complete``, 1 s
   * - no port in the stage carries the victim's query (DR-3)
     - ``line_alloc``
     - liveness ``every query can finish`` violated, 299 s
   * - same, ignoring only held ports
     - ``line_alloc``
     - no error (decision 4)
   * - complete line read only with no undrained part (DR-4)
     - ``line_alloc``
     - ``final line written before a spilled part of its query``, 14 s
   * - complete line read only with no undrained part (DR-4)
     - ``line_messages``
     - ``final line written before a spilled part of its query``, 3 s
   * - eviction request taken after the B0 condition (DR-5), request only with
       no free line
     - ``line_alloc_four_b0``
     - ``deadlock``, under 1 s
   * - same-cycle grants in ``second_line`` (DR-6)
     - ``line_alloc_four_b0``
     - invariant ``B0 opens no second line while fewer than four lines are
       left`` failed, under 1 s
   * - spill-space condition
     - ``line_alloc``
     - ``part list overflow``, 31 s
   * - spill-space condition
     - ``line_messages``
     - ``spill memory overflow``, 9 s
   * - slice defers a read while its dispatch buffer holds the line (DR-2)
     - ``line_messages``
     - ``write to a line that its query no longer owns``, under 1 s
   * - starvation guard
     - ``line_alloc``
     - ``a line opened for another query while a starving port waits``, 1 s

The correct models found no counterexample. Every failure seen while they were
written was a fault of the model itself (reads of undefined fields, and a
packing time too short to expose the drain order, which was lengthened).

Counterexamples and directed tests
----------------------------------

Each trace of the fault runs is the basis of a directed test. The steps are
given at the model's size, followed by the test at full size. "Cycle" counts
clock rules of the allocation model.

Victim completes before the commit (DR-3)
   Queries A (count 2), B (count 2) and C (count 1). Cycle 1: A lane 0 opens
   line 0. Cycle 2: B lane 0 opens line 1, the last one, and C lane 0 waits. The
   search takes line 0 (A). Cycle 3: A lane 1 completes line 0. Cycle 4: the
   scheduler starts the write-back read of line 0, and a commit without the
   re-check marks it evicting in the same cycle. Line 0 is then both written
   back and spilled.

   Test: fill all 64 lines with partial queries, present a first return of a
   65th query so that it waits, and present the last return of the oldest
   partial line's query at each cycle of the search window in turn. Expect the
   line to be written back once and not spilled, the search to start again, and
   the waiting port to be granted after the next eviction.

Victim's query in the stage at the commit (DR-3)
   A port carries the victim query's next return in the commit cycle. The return
   is counted into the victim line, while the commit rewrites the query entry
   with the received count from the start of the cycle. The count is lost, the
   query never completes and never gets its credit.

   Test: as above with the victim's query having a lane count of 3 or more, and
   its next return presented so that it is in the allocation stage in the commit
   cycle (also with that port held by a slice in that cycle, and with the return
   one stage earlier, in the transport stage, in the commit cycle). Expect the
   commit to wait or the return to ask for a new line, the query to complete
   with its full count, every lane written once and one credit.

Final line before a spilled part (DR-4)
   Query A (count 2) has lane 0 in a line that is evicted. Lane 1 opens a new
   line, which completes at once. The reader is free after the victim's beat
   commands while the packer still writes, so without the drain-order rule the
   final line is staged and reaches the write-back before the part is drainable.

   Test: the case of design review finding DR-4 (lane count 9, lanes 0 to 7
   evicted, lane 8 completes a new line), checking that both spilled beats come
   before the final line's beats and the credit.

Three free lines, every port waiting (DR-5)
   Four lines, B0, one warp. Slot 0 (count 2) opens a line with lane 0. Slot 1
   (count 2) presents lane 0 on port 1 and lane 1 on port 0. Both are second
   lines with 3 lines left and are refused. Slot 0's lane 1 can enter no port.
   With the eviction request taken only when no line is free, nothing moves.

   Test (B0): 60 warps hold one partial line each on slot 0, and warp W holds a
   partial line on slot 0, so 3 lines are free. Present warp W slot 1's first
   returns on all four ports, with W slot 0's last returns queued behind them.
   Expect an eviction of the oldest partial line, and W slot 1 granted once the
   free count reaches 4 or W slot 0's line is evicted.

Same-cycle second line (DR-6)
   Four lines, B0, all free. Slot 0 presents its first return on port 0 and slot
   1 on port 1 in the same cycle. Neither slot is open at the start of the
   cycle. Without the same-cycle term both are granted.

   Test (A0 and B0): with 4 lines free, present the first returns of both slots
   of one warp on ports 0 and 1 in one cycle. Expect under A0 two grants, with
   SECOND_LINES and SECOND_LINES_LOW each rising by one. Expect under B0 port 0
   granted and port 1 refused (3 lines left). Repeat with 2 lines free.

Spill overflow
   With the write-back ready held low, evictions go on while earlier parts are
   undrained. In the allocation model a third eviction overflows the two-entry
   part list. In the message model a second part with a lane in the same slice
   overflows that slice's one-entry spill memory.

   Test: hold ``wb_ready`` low and force evictions until a slice's spill memory
   has fewer than 8 free entries. Expect the next eviction to wait, the waiting
   port to stay waiting, LINE_STATE to show the parts waiting, and everything to
   finish in order once ``wb_ready`` rises.

Read before a dispatched write (DR-2, message model)
   A read reaches a slice while its dispatch buffer still holds a return for the
   line. The slice stages the line, the line is freed, and the write lands in a
   line that its query no longer owns.

   Test: the directed test of design review finding DR-2, with the read sent at
   the earliest legal cycle.

Starvation guard
   Without the guard, a port that has waited the limit stays refused while
   another port opens a line for another query in the same cycle.

   Test: with every line in use, keep port 3 waiting for a line while ports 0
   to 2 present first returns of new queries as lines free up. Expect that once
   port 3 has waited 32 cycles, no other port opens a line for another query
   until port 3 is granted, and that with several such ports the grants rotate.
