# Cabinet-RCU

Cabinet-RCU is the ray-query return coalescer of a GPU shader core. It takes single-lane ray
hits from the traversal unit on four return ports, gathers them into 32-lane lines, one line per
live query, writes each finished line to the register file over a 1,024-bit writeback bus, and
returns a credit to the warp scheduler. When every line is partial and a new query needs one,
the line that has waited longest is packed into spill memories and drained as masked
writebacks. The block is built in ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts, as a
lane slice (`rcu_slice`) hardened once and placed four times under the top (`cabinet_rcu`), with
32 lane memories and 4 spill memories.

![Routed lane slice, run slice-17 (signed off)](doc/images/rcu_slice_layout.png)

![Placed top on the 1.82:1 outline, run top-41: the line table's state and reads laid out by line along the band, units coloured by name (make top-image)](doc/images/cabinet_rcu_placement.png)

![Final top of run top-18, from a route stopped after two passes](doc/images/cabinet_rcu_layout.png)

## Status

The design is not signed off. The lane slice reads SIGNOFF PASS from its full `signoff` run
(run slice-17, flow of `e06c188`, RTL of `510907f`). The top's GDS and its full `signoff` run (SIGNOFF OPEN) still come from run
top-18, whose detailed route was stopped after two passes with 24,343 violations; rtl, routing,
DRC, LVS, setup, clocks, slews and the record fail there, each listed in `signoff/pending`.
The top's first clean detailed route (trial top-41, RTL and flow of `d968c8e`, below) has not yet
been through its ECO, final GDS or sign-off.

Before the current RTL (`d968c8e`) the top had no finished route. Runs top-22 to top-30 overflowed
global route at the second spill memory's column, where the line table's owner registers had
settled. With those 448 registers anchored at the core's centre through global placement
(trial top-32, on the slice's early views, flow of `c48f055`), 1,288 nets cross that column
instead of 2,032, and both global routes end without overflow. Its detailed route read 59,757,
31,022 and 29,470 violations after its first three passes. Four further attempts at the zone
beside the anchors have missed (`runs/top-32-33-centre-zone.rst`,
`runs/top-34-35-clock-buffers.rst`, `runs/top-36-route-layers.rst`,
`runs/top-37-line-layout.rst`):

- Holding the zone at 55% (top-33) moved the cells west and east, and the route stage's global
  route no longer ended.
- Giving the anchors more rows and building the tree from `BUFx8` (top-35) took the zone's rows
  from about 72% to 61%. The first two passes still read 56,364 and 26,871, and setup at the
  clock gates' enables fell to -130.2 ps.
- A fifth less global-route room on M2 to M4 (top-36) stopped global route from ending.
- Laying the owner registers out by line along 173 um of the band (top-37, on the signed-off
  slice's views) took the first pass from 59,757 to 50,270, but the violations still cover the
  band's middle, and setup after the route stage's repair fell to -193.4 ps.

Top-35's second pass puts 71% of its violations around the line table's per-line state and the
anchored owner copies, which every port's lookup, the allocator, the victim search and the
scheduler read. In global route the band's middle stands at 85 to 102% of M2 to M4 (bins of
25 x 10 um) in every trial. The tree builder also turned out to take only the largest buffer of
its list, so top-33's list had built the same tree as top-32.

Top-37's detailed route, run again from its global route without a pass cap, converged to 477
violations after eleven passes (50,270, 18,953, 18,328, 4,605, 2,304, 1,477, ... 545, 477) and was
stopped: 442 of them lie in one 25 x 10 um spot on the owner rows in the table's middle, where
83% of the guide length belongs to nets with a pin in the spot (the one-hot reads of the owner
fields for the scheduler's candidate and the eviction victim, and their OR trees, at 17 signal
pins a um2), so the spot's own logic, not traffic across it, fills M2 to M4 there. The slews at
the slices' pins had been invisible to the flow's repair, since the slices' views carry no
transition limit: the top's constraints now set the specification's 320 ps on the design, which
took setup after the route stage's repair from -193.4 to -102.5 ps (trial top-38), and the route
stage repairs slews once more after its hold repair (`runs/top-37-line-layout.rst`,
`runs/top-38-slew-limit.rst`). The flow now lays the owner registers out by line, as in top-37 and
top-38. On top-37's global-route wires none of the slices' 1,248 input pins timed for hold is
short, so the top meets the 40 ps minimum input delay that slice-17 relies on. The top's sign-off
figures still come from run top-18. The slices' views are read with their own derates (the early
ones at 0.95 / 1.05).

The cause of that spot was in synthesis (`runs/top-40-42-read-groups.rst`): every gate of the
table's one-hot reads and of the ports' lookups joined two lines from opposite ends of the table
(the candidate read's first gate for line 5 took line 49), so all of them stood in the table's
middle, whatever the layout did with the registers. The RTL now gathers those ORs over groups of
four neighbouring lines and then four neighbouring groups, kept as wires (reason in the
specification's RTL freeze section; `scripts/equiv_modules.sh` proves the three modules equal to
their earlier text), and the one-hot selects stand in their lines' columns with the owner
registers. In trial top-41 (the flow and RTL of `d968c8e`) global route used 29.7% of M2 to M7
against 37.3%, no 25 x 10 um bin stood above 75% of M2 to M4 (92.5% before), setup on its wires
read -74.9 ps against -160.9 ps, the route stage took 31 minutes rather than 75 to 90 and ended
at -32.8 ps with hold at +10.0 ps, and the detailed route read 38,994 and 11,222 violations
after its first two passes (top-37: 50,270 and 18,953), spread along the table's rows rather than
in one spot, and then 9,396, 1,054, 173, 31, 2, 2 and 0: the top's first clean detailed route,
in 90.7 minutes of detailed routing (97 for the step). Its ECO, final GDS and sign-off have not
run yet, so the top's sign-off figures above still come from top-18. The selects anchored without the groups made things worse
(top-40: 74 overflowed edges), and the groups alone reached nearly the same global route (top-42).
The slice and its B0 were rebuilt from committed files on this machine and read SIGNOFF PASS with
slice-17's and b0-03's figures (runs slice-18 and b0-04).

The slice is signed off on the current flow (run slice-17). Its detailed route ended clean
after nine passes (8,364 to 0), where slice-14 stood at one violation after 25 passes. The cause
of the earlier misses was the pin edge's north-west corner, 93 to 102% full after the tree and
hold repair, with 826 hold buffers there: 462 on scan inputs and 361 on port inputs under the
pins. Slice-16 reorders the chains by clock net ahead of hold repair, and slice-17 lets the top's
boundary registers hold the dispatch, read and beat inputs for 40 ps rather than 20 ps (the
top's own hold repair makes up the difference). Together they take the slice's hold buffers
from 1,415 to 244 and the corner's rows to 73 to 101%. Sign-off reads setup +26.4 ps at SS, hold
+5.0 ps at FF, port skew 36.0 ps, no slew over the limit and spares at 2.36%
(`runs/slice-15-16-pin-edge.rst`). Trials slice-15 (a density limit along the pin edge) and
slice-16's single via stacks were not kept. The top's hold on the slice's new views is measured
in the top's next trial.

The slice's B0 is signed off: `signoff run signoff/rcu_slice_b0.toml --record` reads SIGNOFF
PASS on run b0-03 (`make b0-slice`, `runs/b0-03-slice-checker.rst`). The ECO reconnects four
base-cell pins with no spare gate and routes only the changed nets among the held A0 wires.
Since the router does not count corner spacing against the held wires (run b0-02 left two M3
corner markers beside the new `lost[2]` wire), its own checker reads the written database
around the routed nets after each round, and the next round also routes the nets that its
markers name; the fourth round ended clean, with nine nets routed. The project's comparison of
the revisions finds every instance in place and only M1 to M6 and V1 to V5 differing. The top's
B0 trial exists only on run top-18's database and misses setup; the first routed top of the
current RTL (top-41) has not yet been through its ECO and final stages, which the trial starts from. `make handoff` writes GDS, LEF, netlist,
Liberty and SPEF at SS, TT and FF, both modes' SDC and the pin order for both levels and both
revisions (`scripts/handoff.sh`); it has not run, since no final top database exists here.

The B0 condition nets now settle by the offer into the B0 gate in the synthesized top
(commit `23799fe`), and integration notes for chip integration are in `doc/integration.rst`.

RTL freeze is declared at commit `2015a4c` (see the specification, section RTL freeze). Since
then the allocation loop was cut at the take (reason: placed timing, run top-alloc-03), the
lane memories' clocks were gated (reason: the top's static drop at the slice's power, run
slice-09), and the writeback register takes `wb_ready` at the last gate of its load enable
(reason: the top's placed and post-tree timing, runs top-14 and top-wb-01), and each return
port keeps four copies of its lookup register and the free list registers its picked and freed
lines decoded (reason: the top's placed timing, runs top-18 and top-19), and the B0 condition
nets are formed from registers of their own (reason: the B0 trial placement of run
top-alloc-03), and the line table's reads, the victim's stamp read and the ports' lookups gather
their ORs over groups of neighbouring lines (reason: top-37's route and top-41's global route),
each listed in that section.

The figures below name their runs (`runs/runs.rst`). Bench, coverage and mutant figures come
from `signoff run signoff/cabinet_rcu.toml --only lock,design,bench,coverage,mutants` at
commit `d968c8e`. The slice's figures come from run slice-17 (RTL of `510907f`, unchanged in the slice
since) on the flow of `e06c188`, signed off with the pending file of commit `0b336a3`; the B0
slice's from run b0-03 on the flow of `07b99d1`; and the top's sign-off figures from run top-18 (RTL of
`faf5bd6`, flow of `342430a` and `7a6c54c`). Runs top-20 and top-21 are on the flow of `7b9898c`
and `5f01618` with the RTL of `5216088` and of `23799fe`. Trials top-35 (flow of `aa5f80f`, with the anchors' use on make's
command line and the tree's buffer list in its working copy, not committed), top-36 (flow of `8d6c8e8`), top-37 (flow of `7e5165c`, its full route from that flow's
global route), top-38 (flow of `cae365b`) and slice-16 (flow of `00823bc`) ran on the RTL of
`23799fe`; of their changes slice-16's chain reorder, top-37's line layout and top-38's
transition limit are kept, and none is signed off. Trials top-40 to top-42 ran on slice-18's
views, top-41 and top-42 on the RTL of `d968c8e` and top-41 on its flow
(`runs/top-40-42-read-groups.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 943 ps at SS and FF, 5% OCV, extracted | signoff: setup +26.4 ps at SS, hold +5.0 ps at FF (+5.7 ps at SS), every mode and corner | slice-17 |
| Port skew, slice | 47.15 ps at port registers | 36.0 / 34.9 / 34.4 ps at SS / TT / FF, none of 1,161 over | slice-17 |
| Port skew, top | 47.15 ps at port registers | signoff: 68.4 ps at SS, 33 of 2,173 over (no balance at the top); the flow's estimate after the tree with the per-clock balance: -27.0 to +32.3 ps of the mean | top-18, top-19 |
| Core clock, top | 943 ps at SS with OCV | signoff: setup -101.2 ps at SS on the unfinished route (-30.1 ps after the tree, -13.3 ps after the route stage's repair); hold passes on the slice's views, flat timing misses it by up to 23.3 ps at FF | top-18 |
| Placed timing, slice | within about 5% (-47 ps) | +104.4 ps at SS, none failing: slice-10's placement read with the functional SDC, scan held, ideal clocks, placement wires | slice-10 |
| Placed timing, top | within about 5% (-47 ps) | -5.8 ps (9 endpoints) after the placement's sizing repair, -111.5 ps before it, at 3 and at the pinned 12 threads alike, RTL and flow of `5216088` (top-18: -75.3 ps, no such repair) | top-19 |
| APB clock, scan shift | 5.0 ns, 10 ns | signoff: slice shift mode passes (the slice has no APB clock); the top's shift mode and pclk paths pass (flat timing's hold misses aside) | slice-17, top-18 |
| Slews, slice | Liberty limit 320 ps | none over at any corner, worst 296.2 ps at SS; clock slew 55.6 ps at TT against 60 ps | slice-17 |
| Throughput, distinct lanes | at most 8 cycles a line | 8.000 | bench, test=workload |
| Throughput, random lanes | recorded, no limit | 9.266 | bench, test=random_lanes |
| Cells, slice | about 24,000 (statement of work); planned size 17,400 | 8,682 at `LINES` = 64 | slice-17 |
| Cells, top | about 18,000 (statement of work); planned size 97,400 | 50,082 after synthesis at `LINES` = 64 (48,757 before the grouped reads) | top-41 |
| SRAM macros | 36 | 36 | synth-01 |
| Outline | about 2:1, 52% start | die 275.778 x 151.470 um, core 272.322 x 149.310 um (1.82:1), 52.4% at the floorplan; slice 52.4% | top-18 |
| Channels between slices | at most 12 um | 5.184 um | top-18 |
| SLVT share | at most 28% of cells | slice 1.0%, top 5.3% after its ECO | slice-17, top-18 |
| Spare cells | 2% of cell area, 20 um reach | slice 2.36%, farthest cell 17.7 um; top 2.19%, farthest cell 19.1 um | slice-17, top-18 |
| Scan chains | at most about 1,000 flops | slice 4 of 520 to 521, shift simulation of its final netlist passes (2,345 bits); top 10 of 814 on clk, 1 of 89 on pclk, reordered by clock net after the tree; shift simulation of the final top netlist passes through all 27 chains (29,150 bits) | slice-17, top-18 |
| Static IR drop | 1.0% slice, 2.0% top | signoff: slice 0.29% VDD, 0.33% VSS (20.9 mW); top 1.98% on each rail (141.2 mW), on the unfinished route | slice-17, top-18 |
| Layers | slice M1-M6, top M1-M7, M8/M9 power | slice routes M2-M6 with supply pins on M6; the top routes on M2-M7; detailed route clean in top-41, not yet signed off | slice-17, top-41 |
| RTL coverage | 90% lines and branches | 99.73% lines, 99.44% branches | signoff at `d968c8e` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 caught; signoff proved 1 and 2 more equivalent | signoff at `d968c8e` |

Closed:

- The specification, interface and review table in `doc/`, and the protocol models (A0 and B0,
  `make model`).
- The RTL of both levels at full size, and the self-checking testbench. All eleven runs pass on
  the RTL, on the synthesized netlist and on the final slice netlist from four random starts.
- The victim search takes the exact oldest partial line within the 128-cycle window. It
  measures every line of a sweep from one reference, and it withdraws a victim that takes a
  return before the commit.
- The constraints of both levels in both modes.
- The slice, signed off: SIGNOFF PASS from `signoff run signoff/rcu_slice.toml --record` (run
  slice-17), with the flow from RTL to GDS and its ECO stage, its spares at 2.36% and no slew
  over the limit. The clock stage balances the port
  registers after the tree, and the ECO swaps cells for same-footprint twins of another Vt, so
  no wire changes.
- The slice's B0, signed off: SIGNOFF PASS from `signoff run signoff/rcu_slice_b0.toml
  --record` (run b0-03). The ECO routes only the changed nets among the held A0 wires, and
  between rounds the router's own checker reads the written database around them, since the
  router does not count corner spacing against the held wires; the fourth round ended clean.
  No cell moved and no spare gate was used; only M1 to M6 and V1 to V5 differ from A0.
- The slice's power and drop. Gating each lane memory's clocks with its write and read
  requests took the slice from 61.4 to 21.1 mW on the workload.
- Scan stitching and the shift simulation on both levels. The top's chains are reordered by
  clock net after the tree, which halved its hold buffers (top-scan-01).
- The writeback register's load enable takes `wb_ready` at its last gate, and the register has
  no clock gate. No `wb_ready` path misses after the tree (top-wb-01, top-17).
- The top's floorplan on M2 to M7: the 1.82:1 outline starts at 52.4% and routes globally
  without overflow (top-18, top-19).
- The top's placed timing: -5.8 ps at SS (9 endpoints) against about -47 ps (top-19, at 3 and
  at 12 threads). Four lookup copies per port and a decoded free list took out run top-18's
  two worst paths, and the placement now ends with a setup repair by sizing, pin swaps and Vt
  swaps (-111.5 ps before it), since the worst placed paths were weak drivers on long wires
  that moved between units from one placement to the next.
- The project's own scripts, each seen to fail on a bad input (`scripts/run_script_faults.sh`):
  - flat timing
  - the four-state reset simulation
  - spares
  - utilization and channels
  - recorded pin order
  - SLVT share
  - the top's floorplan and the band's east-west tracks
  - scan shift simulation

Open, with the work that comes next:

- **Top routing.** Anchoring the owner registers took the nets across the second spill
  memory's column from 2,032 to 1,288 and both global routes to no overflow (trial top-32).
  Five attempts at the zone around the line table missed (top-33, top-35, top-36, top-37 and
  trial C); top-37's route converged to 477 violations after eleven passes (2 h 40 min), 442 of
  them in one spot where synthesis had gathered every gate of the table's reads. The sixth
  attempt took that cause out in the RTL (grouped reads, selects in their columns, top-41):
  global route at 29.7% with no bin over 75% of M2 to M4, and the detailed route at 38,994 and
  11,222 after its first two passes, and clean after the ninth, in 90.7 minutes of detailed
  routing (97 for the step), about the 90 minutes aimed at. The ECO's own timing on the
  extracted route reads setup -53.9 ps after its Vt swaps (-79.5 before). On its final GDS,
  `signoff run signoff/cabinet_rcu.toml --only slack,clocks,electrical` reads setup -42.7 ps at
  SS (149 of 18,805 endpoints, from `wb_ready`), hold passing, and 94 to 100 pins over the slew
  limit; its clocks group had not finished at this commit. Open: that setup and those slews, and
  the rest of the top's sign-off (DRC, LVS, IR, rtl, the record), which has not run on this
  route.
- **B0 of the top.** The top's B0 trial exists only on run top-18's database and misses setup;
  it starts from a final A0 top of the current RTL, which top-41's clean route has not yet
  reached. The B0 slice's mutants stand at 29 of 30.
- **Rebuild time.** One `make signoff` from a clean checkout has not been run. On this machine
  the slice took 72 minutes from synthesis to views and its sign-off 8; the top took 13 minutes
  from synthesis to placement, 18 for the tree, 31 for the route stage and 97 for the detailed
  route (top-41). The top's ECO, final GDS and sign-off and the B0 top are not yet timed.
- **Top timing.** On run top-18's unfinished route signoff reads -101.2 ps, from
  `stalled[3]_reg` to `u_sched.read_state[0]_reg`, whose launch clock arrives 108 ps after its
  capture clock; the top's ECO (Vt swaps) took the flow's figure from -127.9 to -111.4 ps and
  could go no further. The top's port registers are spread over 68.4 ps against 47.15 ps there.
  The flow of `5216088` balances them per clock in the clock stage, by delaying clock gates
  whose port registers are early, on placement wires (-26.9 to +32.5 ps of the mean). On the
  trial's global-route wires (top-19) they spread from -43.1 to +63.9 ps, and the worst path,
  from `wb_ready` to `u_sched.read_state[0]_reg`, reads -86.3 ps: its capture register is on
  the ungated register tree, 43 ps before the input's reference register and 118 ps before it
  with the early derate, and its data crosses a 65 ps wire. The route stage's repair leaves
  -40.2 ps. In run top-20, with the slices' views read with their own derates, the port
  registers spread from -35.0 to +22.2 ps of their mean after the tree, and the route stage's
  repair leaves -21.6 ps (1,192 ps in all): the worst paths run from `wb_ready` through the
  writeback load enable's buffer tree (one buffer drives 59 loads, and the gate after it takes
  114 ps) to `wb_data[440]` to `wb_data[445]`. Next: split that tree by where its registers
  stand, and balance the port registers on global-route wires.
- **Flat hold.** Flat timing across both levels misses hold at every corner on run top-18,
  worst -23.3 ps at FF at `wb_data[120]_reg` (TNS -1,552 ps), where signoff on the slice's views
  passes. Cause: the views are written with the slice's own 5% derates, and the top derated them
  again, so late delays counted the margin twice and early ones missed it (237.7 ps late against
  204.2 ps early at FF for `beat_data[120]` in the slice's netlist). The top's constraints now
  read the views' late delays with no further derate and their early delays at 0.95 / 1.05, in
  place of the flow's 0.80 early derate; not yet measured on a routed top.
- **The top's rtl check.** Yosys's FSM pass recoded each spill unit's two-bit `capture_slot` as
  four one-hot bits, so signoff paired 1,128 registers wrongly (run top-18). The top's synthesis
  now keeps the RTL's encodings (`-nofsm`); the check has not yet run on a top built from it.
- **Top IR.** Signoff reads 1.98% on each rail against 2.0% at 141.2 mW on the workload, a thin
  margin, on the unfinished route.
- **B0 grant margin.** The B0 hook gate (`rcu_eco_gate`) stands on each port's claim. On the
  placement of top-alloc-03 `few_left` settled at 548 ps against 390 ps for the offer, and a
  trial placement with the B0 rule in the RTL missed by 187.0 ps. The nets are now formed from
  registers of their own and settle no later than the offer in the synthesized netlist (322.6
  against 320.8 ps on port 3 at SS), and `make b0-check` matches every grant under B0 with the
  rule. On run top-21's placement they settle at most 50 ps after the offer (port 3's
  `second_line` at 403.4 ps against 353.4 ps), since nothing in A0 times them, so a B0 gate
  would still take the claim up to about 70 ps later, against the 60 ps kept. The trial B0 ECO
  has not been run.
- **Cell counts.** The top is 2.8 times the statement of work's estimate and the slice a third
  of its own. `LINES` stays at 64, where the total is nearest the estimates; at 48 the top falls
  by 3,830 cells and each slice by 440 (record synth-01). The specification's planned sizes
  (17,400 and 97,400 cells) are twice these first counts, and the outline is frozen as a goal
  (top die at most 42,100 um2 at 1.8 to 2.2:1, slice at most 4,900 um2).
- **Surviving mutants.** Four survive in the draw of `d968c8e`, and each was traced without a
  test that could show it at the ports under the specification. (The grouped reads moved the
  text of the lookups, and the draw took a new mutant there; it survived until `test=apb`
  gained its other-slot rounds, which catch it.)
  - The slice bank's round-robin winner: under A0 every loss holds all four ports alike, so
    port acceptance does not change. It would show under B0's per-port holds.
  - The line table's evicted flag cleared on a free: no read start, commit or update can touch a
    line in the cycle it is freed.
  - A lane memory's read clock gate with its test enable inverted: the memory's clock then runs
    every cycle, and its own read enable still decides what it reads.
  - A lane memory's read enable held high: it adds reads whose data a later read replaces
    before the staging takes it.
- **Weaknesses found.**
  - On the B0 slice's bench one drawn mutant survives: port 0's buffer compare stuck at 1,
    which only holds a read back longer while any entry is buffered. Only a bound on the read's
    latency, which the specification does not give, would show it. The deferral for a return
    still in a slice's input register cannot be reached from the top's ports, since a read comes
    at least three cycles after the line's last dispatch.
  - The slices' views carry no transition limit on their pins, so until the top's constraints
    set one the flow's repair left up to 753 slice inputs over 320 ps (1,254 ps at slice 2's
    `scan_in[1]` on top-37's global-route wires). With the limit, trial top-38's route stage
    still left 135 over after its hold repair; the further pass now in the flow cleared them in a
    test on that database, but left 17 in the route stage of top-39.
  - The owner registers' line layout is centred at a fixed point (138, 110 um), chosen from the
    trials' cut counts and guide usage, not from a search.
  - Spare clusters are placed after global placement, while the strip's partial blockages are
    still in the database, and the spare script moves a site that falls on any blockage to the
    nearest cell, so the clusters above the slices' pin edges sit where the strip's cells are
    rather than on their grid.
  - The hold buffers that the top's flow puts in front of endpoints that repair left short
    (`hold_mopup.tcl`) are counted from a fixed step of 10 ps a buffer and a setup cost of 30 ps,
    not timed one at a time; a pin can be left short (warning FLW-0984).
  - The scheduler's check that holds a spill read behind a dispatch register holding the
    victim's line guards a case that A0 cannot produce: every A0 hold stops all four ports, so
    the victim is never the last line returned to. `test=evict` kills its mutant by a time bound
    of the bench's own (64 cycles), not by an ordering rule. A B0 bench should exercise it.
  - The lane memories' clock gates take no reset in their enables, unlike the register clock
    gates (review finding DR-11). The memories hold no reset state and their own enables still
    guard them.
  - The ECO's check of late port registers takes the mean clock arrival of all registers, both
    clocks together, where signoff and the clock stage hold each clock to its own mean. At the
    top the 84 APB registers on `pclk` are about 1% of the registers, so the mean moves by a few
    ps.
  - The placement's setup repair makes the placed figure depend on sizing as well as on the
    RTL: before it the same netlist places at -111.5 ps (top-19).
  - The top's reordered chains carry 18.8 mm of scan wiring against 10.9 mm stitched
    (top-scan-01), which the band's routing pays for.
  - The writeback registers lose their clock gate, so the top's clock power rises by an amount
    not yet measured, and they keep only about 7 ps of setup after the tree (top-wb-01).
  - Timing repair's count of inserted hold buffers (RSZ-0032) reports only its last pass, so a run
    record that quotes it can understate the buffers (slice-09 quoted 36 against about 1,400
    in its database).
  - Slice hold margins are thin: +5.0 ps at FF and +5.7 ps at SS, at a lane memory's write
    data and a scan input (slice-17).
  - The reads' group size of four lines and the selects' place in the line columns come from
    one reading of top-38's placement and three trials (top-40 to top-42), not from a search.
  - Top-41's tree left 3,921 hold buffers in its last repair pass against 1,615 in top-38; the
    cause has not been read.
  - `scripts/equiv_modules.sh` pairs registers by name and proves by induction over two
    cycles; a change that renames registers or needs a deeper induction fails it, and it
    compares RTL to RTL only (the netlists are compared by sign-off's own equivalence check).

`signoff/pending` lists every open item with its figure.

## Tools

The project needs the tools of this machine image:

- Yosys with read_slang
- Verilator
- Icarus Verilog (apt package `iverilog`), for the four-state reset simulation
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
- the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff`
  counts as signed off.

`make model` also needs Debian's `rumur` package.

## Test

    make check

This is what CI runs (`.ci/run` installs what it needs and calls it). It runs:

- the testbench with coverage and mutants on both levels
- the slice flow through placement, with its floorplan, scan and Vt checks
- the top's synthesis
- the early sign-off of both levels

`make signoff` rebuilds both levels from a clean checkout to GDS. It then runs `signoff` on each
level and the project's own scripts. It takes hours and runs outside CI. `make handoff` collects
the hand-off views of each level in `build/handoff`: GDS, LEF, Liberty at three corners, netlist,
SPEF, SDC of both modes and the recorded pin order.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the memory models written from the LEF pins |
| `model/` | reference model and the Murphi protocol models |
| `flow/` | ORFS settings, Tcl hooks and SDC of each level |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the project's own checks |
| `tests/cases/` | bad inputs that each of the project's checks must fail on |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table, run records and the sign-off figures (`signoff.csv`) |
