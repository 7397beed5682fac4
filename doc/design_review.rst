Design review
=============

The plan was reviewed against the statement of work by working concrete cases through it. Each
row gives the failing case, its severity, the fix that the plan and the design now carry, and
the test or run that covers it. Bench runs are named by their plusargs (``test=evict``). A row
whose cover has not run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four 65 um slices and three 12 um channels need 296 um in a 290 um core, and each slice
       is 73% full while the band is 30% full.
     - high
     - Channels of about 5 um, slices of about 70 x 109 um, a 42 um band, and the outline
       derived again from the first synthesis.
     - Floorplan check in CI (utilization, channels, macro placement) and the placement run of
       each level.
   * - DR-2
     - The last return of line L wins its bank, the scheduler sends the read, and the slice
       reads and writes L on one edge while the return is still in its write stage.
     - high
     - A slice defers the read while any input register, port buffer or its write stage holds
       the line.
     - RTL assertion that no lane memory reads an address written in the same cycle, and the
       earliest-read case in ``test=same_query`` and ``test=workload``.
   * - DR-3
     - A multi-cycle victim search picks a partial line that completes before the commit, so it
       is written back, spilled and freed twice. Or a return of the victim's query is in the
       allocation stage at the commit and its count is lost.
     - high
     - The commit happens in the allocation stage after a re-check (still partial, not being
       read, same owner, no port carrying that query). The victim's read leaves a cycle later.
     - The allocation-stage protocol model with the multi-cycle search, ``test=evict``, and the
       RTL assertion that the free list never holds a line twice.
   * - DR-4
     - A query of nine lanes has lanes 0 to 7 evicted. Lane 8 opens a new line, which completes
       and is written back with its credit while the spilled records are still draining.
     - high
     - Each query counts its undrained spilled parts, and a complete line is read only when that
       count is zero.
     - The nine-lane case in ``test=evict``, the scoreboard rule that the final line's beats are
       a query's last, and the order property of the message model.
   * - DR-5
     - Under the B0 rule, with three lines free and a warp's second query at the head of every
       port, all four ports are refused and the compactor never runs.
     - high
     - The eviction request is taken from the grant, after the point where B0 adds its
       condition, and fires when a port waits and no line is complete or being read.
     - The B0 variants of both protocol models (three free lines, every port waiting for a
       second line), and ``test=second_lines`` on the B0 RTL (three, four and five free lines
       with several ports asking).
   * - DR-6
     - Two slots of one warp open lines on two ports in one cycle and both see no line held, or
       four warps opening second lines all compare four against four.
     - high
     - The rule is read against the free count less the lines granted to lower ports in the
       cycle. A0 computes both per-port conditions and counts them over APB.
     - ``test=same_query`` (both slots in one cycle, counted in ``SECOND_LINES``), the
       allocation-stage model. The B0 equivalence proof and gate count follow with the respin.
   * - DR-7
     - Random lanes meet on one lane memory in 17.7% of cycles, so A0 gives about 9.4 cycles a
       line rather than eight.
     - medium
     - The limited workload presents four distinct lanes each cycle. A random-lane run records
       its figure without a limit.
     - ``FIGURE cycles_per_line`` of ``test=workload`` (at most 8) and the figure of
       ``test=random_lanes`` in the run table.
   * - DR-8
     - Line 0, allocated first, is still receiving four lanes a cycle, while line 40 has been
       idle for 1,000 cycles. Eviction by allocation age spills line 0.
     - medium
     - A line's age is the time of its last counted return.
     - The idle-line case, the age-order rounds and the young-victim rounds of ``test=evict``
       and the stall rounds of ``test=wb_stall`` pass. The victim search now measures every line
       of a sweep from one reference and drops a victim that takes a return before the commit.
   * - DR-9
     - The core acknowledges an APB read, then ``rst_n`` pulses for 2 ns, which ``pclk`` can
       miss. The core serves the raised request again, or a write happens twice.
     - medium
     - The core reset is stretched to 16 cycles. The APB side ends a pending access with
       ``apb_pslverr`` and raises no new request until the core is out of reset with the
       acknowledge low. The core serves a request only after seeing it low since its reset.
     - ``test=reset_apb_access`` (reset in the middle of a read and of a write, then an access
       in the first cycle after the reset ends).
   * - DR-10
     - A core reset drops the tables while the traversal unit still returns the other lanes of an
       open query, so its warp never gets its credit.
     - medium
     - A core reset resets the whole core domain of the shader core, with the traversal unit and
       the scheduler.
     - ``test=core_reset``, where the bench resets its own models with ``rst_n`` and presents a
       return in the first cycle after the reset ends.
   * - DR-11
     - With a synchronous reset, ``retP_ready`` is still high at the first edge after ``rst_n``
       falls, so a return is taken where the logic behind the port is reset.
     - medium
     - Ready and valid outputs are gated by the asynchronously asserted reset, and every
       register clock gate's enable includes the reset. The lane memories' clock gates do not,
       since the memories hold no reset state and their own write and read enables guard them.
     - ``test=core_reset`` drops ``rst_n`` in mid-cycle with every ``retP_valid`` high, and the
       bench checks that no handshake completes while a reset is asserted.
   * - DR-12
     - M7 is vertical, so all east-west wiring of the top stays in the band. At a spill memory in
       a 38 um band about 527 tracks serve about 520 wires.
     - medium
     - The record goes straight from its input stage to the dispatch bus, so about 400 wires run
       east-west in a 42 um band.
     - The memories stand unturned at the outer ends of their slices, pins facing their slice,
       because turned R90 their M4 pins had no access point in detailed routing (run top-11).
       On the 2:1 core 2,107 east-west tracks remained at each memory, against up to about
       1,700 crossing nets at memory 2 (``scripts/top_band_tracks.tcl``), and global routing on
       M2 to M7 overflowed there (runs top-13 and top-15). Routing on M8 cleared it (run top-14)
       but breaks the layer plan, which keeps M8 for the supply. The core is now 1.82:1 with a
       band 68.85 um deep, which leaves 2,565 tracks at each memory. Memory 2 takes 57% of them
       (1,462 nets), and global routing on M2 to M7 ends without overflow (runs top-16 and
       top-18).
   * - DR-13
     - The plan's tables need about 6,000 flops in the top, which brings it near 30,000 cells
       against the 18,000 of the estimate.
     - medium
     - The outline uses 30,000 cells for the top, and the first synthesis decides.
     - The first synthesis's cell count of each level in the run table.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - With ``wb_ready`` held low and every line partial, each new query forces an eviction of
       eight records into one slice's spill memory. Sixteen evictions fill it, and the next one
       overwrites records that have not drained.
     - high
     - An eviction commits only when every spill memory has room for eight records and the part
       list has a free entry, and only one eviction is in flight at a time, since the room counts
       only records already packed. Otherwise the return waits for a drain.
     - ``test=wb_stall`` with a long stall while evictions pile up, and the RTL assertion that a
       spill memory never overflows.
   * - DR-15
     - Port 0 carries returns of many queries in rotation and takes every freed line, while
       port 3 waits with the first return of another query forever.
     - high
     - A port that has waited 32 cycles for a line stops the other ports from opening lines until
       it has one, in rotation among such ports.
     - ``test=starve`` and the allocation-stage model. On the B0 RTL ``test=starve`` adds rounds
       in which the waiting port asks for a second line.
   * - DR-16
     - B0's second-line condition for port 3 depends on the grants of ports 0 to 2, may settle
       late in the cycle, and may be merged into the APB counters by synthesis.
     - high
     - The per-port condition nets are kept through synthesis and named, and their arrival at
       the grant is reported at each placement. A trial B0 ECO on the routed database comes
       before A0 freezes.
     - Each port's claim passes a kept gate (``rcu_eco_gate``) with its second input tied high,
       which survives into the placed database. Both nets are now formed for a port that offers,
       from kept registers of their own, and in the synthesized netlist at SS each settles no
       later than the port's offer, within 2 ps on port 3, where ``few_left`` came 159 ps after
       it before. The B0 rule check drives the gate as B0 will and matches every grant with the
       stated rule, three free lines with all four ports refused among them. Listed open. Their
       arrival on placed wires is not measured yet, and the trial B0 ECO on the routed A0
       database is not run yet.
   * - DR-17
     - The core acknowledges an APB read, and the core reset clears the read-data register on an
       edge that can meet the APB side's capture, which returns a mixture of old and cleared
       bits without an error.
     - medium
     - The core-side read-data holding register is outside the core reset and loads only when a
       new request is served.
     - ``test=reset_apb_access``, a reset asserted just after the acknowledge of a read.

Closure review
--------------

The closure of both levels was reviewed by reading what had landed: the run records, the
violation reports of the top's detailed routes and the sign-off reports. Each row gives the
finding, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The top's detailed route does not converge: 55,730 violations after the first pass and
       3,221 after the sixth (run top-18), 3,188 of them in the 30 um above the slices' pin
       edges, on M2 to M4, where global route saw no overflow.
     - high
     - Partial placement blockages hold the density down above the pin edges in steps of 12 um,
       global route keeps more of M2 to M5 in reserve over the pins, and the tree's double
       spacing stays on the trunks.
     - Runs top-20 (two steps: 43,907 after the first pass, the strip clean from the fourth, and
       one violation, in a heap of the line table's compares just above the strip, from the
       33rd pass on, 3 h 20 min into the route) and top-21 (a third step overflowed global
       route). Open: on the RTL of ``23799fe`` global route overflows at the second spill
       memory's column, since the victim search moved to the band's west end; runs top-22 to
       top-30 left at best 1,292 overflowed edges. Trial top-32, with the owner registers
       anchored at the core's centre, cut the nets across that column from 2,032 to 1,288 and
       routed globally without overflow; its detailed route left 59,757, 31,022 and 29,470
       violations after its first three passes, 72% of the last in a zone south-west of the
       anchors whose rows were 78 to 81% full. Trial top-33 held that zone at 55% in global
       placement with smaller clock buffers: the cells moved west and east, and the route
       stage's global route did not end within 60 extra iterations, so both changes were taken
       out again (``runs/top-32-33-centre-zone.rst``). Trial top-35 (anchors' box at a use of
       0.3, tree built from ``BUFx8``) took the zone's rows from about 72% to 61%, and its first
       two passes read 56,364 and 26,871, 71% of the latter around the line table's per-line
       state (``runs/top-34-35-clock-buffers.rst``). Trial top-36 (0.40 of M2 and M3 and 0.30
       of M4 in reserve) stopped global route from ending (``runs/top-36-route-layers.rst``).
       Trial top-37 laid the owner registers out by line along 173 um of the band: its first
       pass read 50,270, spread over the band's middle, and setup fell to -193.4 ps after the
       route stage's repair (``runs/top-37-line-layout.rst``); run on from its global route
       without a pass cap, its route fell to 477 violations after eleven passes, 442 of them in
       one 25 x 10 um spot whose own nets (the one-hot reads of the owner fields) hold 83% of
       its guide length, and was stopped. The flow keeps the line layout, with the transition
       limit in the constraints (trial top-38, ``runs/top-38-slew-limit.rst``). The spot's
       cause was in synthesis: each gate of the table's one-hot reads and lookups joined two
       lines from opposite ends of the table, so all of them stood in its middle. The RTL now
       gathers those ORs over groups of neighbouring lines, kept as wires, and the selects stand
       in their lines' columns (trial top-41, ``runs/top-40-42-read-groups.rst``): global route
       at 29.7% against 37.3% with no 25 x 10 um bin over 75% of M2 to M4, the route stage in 31
       minutes, and 38,994 and 11,222 violations after the first two detailed passes (top-37:
       50,270 and 18,953); the route ended clean after nine passes in 90.7 minutes of detailed
       routing. Open: the ECO, final GDS and sign-off on that route.
   * - CR-2
     - ``make signoff`` from a clean checkout does not fit a session while the top's route takes
       longer than one.
     - high
     - The route's time is brought down first (CR-1). The whole rebuild's wall time is to be
       measured and recorded.
     - Not yet run.
   * - CR-3
     - The top misses setup (-101.2 ps on run top-18's unfinished route) and its port registers
       spread over 68.4 ps against 47.15 ps.
     - high
     - The tree balances the port registers per clock. The top's slice arcs are no longer
       derated twice late (CR-4), and the route stage's repair runs on global-route wires.
     - Run top-21's sign-off.
   * - CR-4
     - Flat timing across both levels misses hold by up to 23.3 ps at FF where sign-off on the
       slices' views passes.
     - high
     - The views carry the slice's own 5% derates. The top now reads their late delays with no
       further derate and their early delays at 0.95 / 1.05, which returns each arc to the
       slice netlist's early delay (204.2 ps against 237.7 ps late at FF for
       ``beat_data[120]``), in place of the flow's 0.80 early derate.
     - Flat timing and sign-off on run top-21.
   * - CR-5
     - Slews and clock slews at the top fail on run top-18's unfinished route (181 pins over
       320 ps, 21 clock pins over 60 ps at TT).
     - medium
     - Measured again on a finished route before any change.
     - Run top-21's sign-off.
   * - CR-6
     - The top's rtl check paired 1,128 registers wrongly after Yosys recoded a state register,
       and the record holds no figures of the top.
     - medium
     - The top's synthesis keeps the RTL's encodings (``-nofsm``). The record is renewed from
       the first clean sign-off of the top.
     - Run top-21's sign-off.
   * - CR-7
     - The slice's spare clusters take 1.95% of its final cell area, below 2%.
     - medium
     - Each cluster takes the first members of one more set until the spares reach 2% of the
       placed area times 1.25, the growth that run slice-10 saw.
     - Run slice-11: 2.24%, but that slice misses setup by 13.5 ps, so slice-10 stays signed
       off. Run slice-12 on the same clusters meets setup (+9.8 ps) and hold (+5.5 ps) and
       leaves five slews over 320 ps (worst 329.6 ps). Run slice-13 mends them on global-route
       wires (one pin left at 294.8 ps against 288 ps), but its detailed route stood at one
       violation and had not ended. Run slice-14 capped the route at 25 passes (the same one
       violation) and mended it in the ECO stage; a mend of that one net held one violation
       for about 40 passes. Runs slice-15 (a density limit along the pin edge: global route did
       not end) and slice-16 (single via stacks on the tracks: 841 violations after ten
       passes) did not route clean either (``runs/slice-15-16-pin-edge.rst``). Run slice-17
       (the dispatch, read and beat inputs' minimum delay at 40 ps, so that the slice no
       longer pads them under its pins) routed clean after nine passes and reads SIGNOFF PASS
       with the spares at 2.36% (``scripts/check_spares.tcl``), setup +26.4 ps and no slew
       over the limit (worst 296.2 ps); closed.
   * - CR-8
     - The top's drop passes by 0.02% (1.98% against 2.0%) on a route with supply shorts.
     - medium
     - Measured again on a clean route; the grid is strengthened where the drop is made if it
       stays within 0.1% of the limit.
     - Run top-21's sign-off.
   * - CR-9
     - B0 cannot be a metal-only change of A0: ``few_left`` settles at 548 ps against 390 ps
       for the offer into the B0 gate (run top-alloc-03).
     - high
     - The condition nets are formed for the offering port from registers of their own, so
       they settle by the offer in the synthesized top (port 3's ``few_left`` at 322.6 ps
       against 320.8 ps). The trial B0 ECO on the routed A0 databases comes before A0 is final.
     - ``make b0-check``, and the placement report's B0 arrivals on run top-21: at most 50 ps
       after the offer, so a B0 gate would still cost up to about 70 ps against the 60 ps
       kept. Trial ECOs (run b0-01): on the slice, frozen, equivalence and the B0 bench pass
       with 16 route violations left; on the top only on run top-18's database, missing setup
       by up to 194 ps. The B0 route now also reroutes the nets within 2 um of the changed pins,
       not yet run. On the signed-off slice (run b0-02) the slice's B0 ECO, routing only the changed nets, passed every sign-off check but two M3 corner-spacing markers beside the new ``lost[2]`` wire (SIGNOFF OPEN). With the router's checker read on the written database between rounds (run b0-03) the fourth round ended clean and ``signoff run signoff/rcu_slice_b0.toml --record`` reads SIGNOFF PASS; the top's trial on a final A0 is not run, since no routed top of the current RTL exists; open.
