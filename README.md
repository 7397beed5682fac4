# Cabinet-RCU

Cabinet-RCU is the ray-query return coalescer of a GPU shader core. It takes single-lane ray
hits from the traversal unit on four return ports, gathers them into 32-lane lines, one line per
live query, writes each finished line to the register file over a 1,024-bit writeback bus, and
returns a credit to the warp scheduler. When every line is partial and a new query needs one,
the line that has waited longest is packed into spill memories and drained as masked
writebacks. The block is built in ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts, as a
lane slice (`rcu_slice`) hardened once and placed four times under the top (`cabinet_rcu`), with
32 lane memories and 4 spill memories.

![Routed lane slice, run slice-19 (signed off; make slice-image)](doc/images/rcu_slice_layout.png)

![Placed top on the 1.82:1 outline, run top-46: the line table's state and reads laid out by line along the band, units coloured by name (make top-image)](doc/images/cabinet_rcu_placement.png)

## Status

The design is not signed off as a whole. Every figure below comes from one clean rebuild: the
targets of `make signoff` run from an empty build folder on a clean clone of commit `93ab44f`
(RTL of `3d62ab9`), some side by side (runs slice-20, top-46, b0-08 and b0-09, recorded in
`runs/top-46-b0-09-clean-rebuild.rst`), unless a run is named. The runs are listed in
`runs/runs.rst`.

- **Slice, A0**: SIGNOFF PASS (slice-20): setup +26.4 ps at SS, hold +2.0 ps at FF.
- **Slice, B0**: SIGNOFF PASS (b0-08).
- **Top, A0**: SIGNOFF OPEN from `signoff run signoff/cabinet_rcu.toml --record` on top-46,
  after the pending rows took top-46's figures. In make signoff's own run it read SIGNOFF FAIL:
  setup differed from the figure recorded from top-45, and the hold miss had no row yet. LVS,
  routing, DRC, the rtl check and static drop pass. Open, each in `signoff/pending`:
  - setup -69.3 ps at SS (122 of 18,805 endpoints) and hold -3.8 ps at FF (3 endpoints);
  - 18 pins over the slew limit;
  - port skew 63.0 ps at SS against 47.15 ps (TT and FF pass), and clock slew 117.1 ps against
    60 ps at 18 pins.
- **Top, B0**: SIGNOFF OPEN from `signoff run signoff/cabinet_rcu_b0.toml --record` on b0-09
  (25 passed; open: routing, DRC, LVS, slack, clocks, electrical); make signoff's own run read
  SIGNOFF FAIL before the pending rows took b0-09's figures. The B0 edit finds each claim gate's tied input by its
  driver; on port 1 it is input A, since the A0 placement's repair swapped the gate's inputs.
  Its six routing rounds diverged (12
  to 678 checker markers on the routed nets) and left 19 LVS shorts, VDD to VSS among them, 660
  routing markers and 171 DRC markers; setup misses by 530.1 ps at SS through the claim gates.
  Each is a pending row.
- **Scan enable**: `scan_en` is timed in shift mode at both levels and both revisions, from the
  port to every scan flop's scan enable and every clock gate's test enable. At the top its paths
  take the shift budget in the flow from placement on. Sign-off reads:
  - slice: setup +7,413 ps at SS and hold +2.0 ps at FF in shift mode (slice-20);
  - top: shift mode over all its endpoints, setup +6,836 ps at SS and hold -3.8 ps at FF, the
    functional miss above (top-46).

![Final top of run top-46, clean route (make top-layout-image)](doc/images/cabinet_rcu_layout.png)

On this machine the slice took 42 minutes from synthesis to its views and the top 130 minutes
from synthesis to its final GDS, with 73 for the detailed route (top-46). Rebuilds from the
same committed files do not repeat earlier builds exactly: slice-20 read setup +26.4 ps where
slice-19 read +20.1 ps, and top-46 read -69.3 ps where top-45 read -26.3 ps. The cause has not
been read.

RTL freeze is declared at commit `2015a4c` (see the specification, section RTL freeze). Since
then the allocation loop was cut at the take (reason: placed timing, run top-alloc-03), the
lane memories' clocks were gated (reason: the top's static drop at the slice's power, run
slice-09), and the writeback register takes `wb_ready` at the last gate of its load enable
(reason: the top's placed and post-tree timing, runs top-14 and top-wb-01). Each return port
keeps four copies of its lookup register, and the free list registers its picked and freed
lines decoded (reason: the top's placed timing, runs top-18 and top-19). The B0 condition nets
are formed from registers of their own (reason: the B0 trial placement of run top-alloc-03).
The line table's reads, the victim's stamp read and the ports' lookups gather their ORs over
groups of neighbouring lines (reason: top-37's route and top-41's global route). Each is listed
in that section.

Bench, coverage and mutant figures come from the sign-off of top-46 (flow `93ab44f`, RTL
`3d62ab9`). Earlier runs named in the table ran on the flows and RTL
that their records give.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 943 ps at SS and FF, 5% OCV, extracted | signoff: setup +26.4 ps at SS, hold +2.0 ps at FF, every mode and corner | slice-20 |
| Port skew, slice | 47.15 ps at port registers | 36.0 / 34.9 / 34.4 ps at SS / TT / FF, none of 1,161 over | slice-20 |
| Port skew, top | 47.15 ps at port registers | signoff: 63.0 ps at SS (registers early), 54 of 2,253 over; 38.7 / 30.8 ps at TT / FF; the clock stage's balance on placement wires read -24.4 to +31.2 ps of the mean | top-46 |
| Core clock, top | 943 ps at SS with OCV | signoff: setup -69.3 ps at SS (122 of 18,805 endpoints; -43.6 ps after the tree, -69.3 ps by the ECO's own figure), hold -3.8 ps at FF (3 endpoints); flat timing: setup -69.26 ps, hold -15.76 ps at FF on an input-port path | top-46 |
| Placed timing, slice | within about 5% (-47 ps) | +104.4 ps at SS, none failing: slice-10's placement read with the functional SDC, scan held, ideal clocks, placement wires | slice-10 |
| Placed timing, top | within about 5% (-47 ps) | -5.8 ps (9 endpoints) after the placement's sizing repair, -111.5 ps before it, at 3 and at the pinned 12 threads alike, RTL and flow of `5216088` (top-18: -75.3 ps, no such repair) | top-19 |
| APB clock, scan shift | 5.0 ns, 10 ns | signoff: shift mode passes in the slice with `scan_en` timed (worst setup +7,413 ps, worst hold +2.0 ps); the top's shift mode reads setup +6,836 ps and hold -3.8 ps, its functional hold miss; the top's pclk paths pass | slice-20, top-46 |
| Slews, slice | Liberty limit 320 ps | none over at any corner, worst 296.2 ps at SS; clock slew 55.6 ps at TT against 60 ps | slice-20 |
| Throughput, distinct lanes | at most 8 cycles a line | 8.000 | bench, test=workload |
| Throughput, random lanes | recorded, no limit | 9.266 | bench, test=random_lanes |
| Cells, slice | about 24,000 (statement of work); planned size 17,400 | 8,682 at `LINES` = 64 | slice-20 |
| Cells, top | about 18,000 (statement of work); planned size 97,400 | 50,252 after synthesis at `LINES` = 64 (48,757 before the grouped reads) | top-46 |
| SRAM macros | 36 | 36 | synth-01 |
| Outline | about 2:1, 52% start | die 275.778 x 151.470 um, core 272.322 x 149.310 um (1.82:1), 52.4% at the floorplan; slice 52.4% | top-18 |
| Channels between slices | at most 12 um | 5.184 um | top-18 |
| SLVT share | at most 28% of cells | slice 1.0%, top 5.3% after its ECO | slice-17, top-18 |
| Spare cells | 2% of cell area, 20 um reach | slice 2.36%, farthest cell 17.7 um; top 2.19%, farthest cell 19.1 um | slice-17, top-18 |
| Scan chains | at most about 1,000 flops | slice 4 of 520 to 521, shift simulation of its final netlist passes (2,345 bits); top 10 of 814 on clk, 1 of 89 on pclk, reordered by clock net after the tree; shift simulation of the final top netlist passes through all 27 chains (29,150 bits) | slice-17, top-18 |
| Static IR drop | 1.0% slice, 2.0% top | signoff: slice 0.29% VDD, 0.33% VSS (20.9 mW); top 1.84% VSS, 1.96% VDD (142.9 mW) | slice-20, top-46 |
| Layers | slice M1-M6, top M1-M7, M8/M9 power | slice routes M2-M6 with supply pins on M6; the top routes on M2-M7, clean by signoff's routing group and DRC | slice-20, top-46 |
| RTL coverage | 90% lines and branches | 99.73% lines, 99.43% branches | signoff on top-46 |
| Mutants | 85% of 30, 70% of 20 in control | 90% of the draw and 95% in control caught | signoff on top-46 |

Closed:

- The specification, interface and review table in `doc/`, and the protocol models (A0 and B0,
  `make model`).
- The RTL of both levels at full size, and the self-checking testbench. All eleven runs pass on
  the RTL, on the synthesized netlist and on the final slice netlist from four random starts.
- The victim search takes the exact oldest partial line within the 128-cycle window. It
  measures every line of a sweep from one reference, and it withdraws a victim that takes a
  return before the commit.
- The constraints of both levels in both modes. Shift mode times `scan_en` to every scan flop
  and clock gate against the tester's 2.0 ns at both levels, and the top's flow bounds those
  paths to that budget from placement on (`8846537`).
- The slice, signed off: SIGNOFF PASS from `signoff run signoff/rcu_slice.toml --record` (run
  slice-19) and from `make signoff-slice` on the clean rebuild (slice-20), with the flow from RTL to GDS and its ECO stage, and no slew over the limit. The clock stage balances the port
  registers after the tree, and the ECO swaps cells for same-footprint twins of another Vt, so
  no wire changes.
- The slice's B0, signed off: SIGNOFF PASS from `signoff run signoff/rcu_slice_b0.toml
  --record` (run b0-05, on slice-19's database) and from `make signoff-slice-b0` (b0-08, on
  slice-20's). The ECO routes only the changed nets among the held A0 wires, and
  between rounds the router's own checker reads the written database around them, since the
  router does not count corner spacing against the held wires. No cell moved and no spare gate was used; only M1 to M6 and V1 to V5 differ from A0.
- The slice's power and drop. Gating each lane memory's clocks with its write and read
  requests took the slice from 61.4 to 21.1 mW on the workload.
- Scan stitching and the shift simulation on both levels. The top's chains are reordered by
  clock net after the tree, which halved its hold buffers (top-scan-01).
- The writeback register's load enable takes `wb_ready` at its last gate, and the register has
  no clock gate. No `wb_ready` path misses after the tree (top-wb-01, top-17).
- The top's floorplan on M2 to M7: the 1.82:1 outline starts at 52.4% and routes globally
  without overflow (top-18, top-19).
- The top's route: the detailed route ends clean after seven to ten passes (top-41, top-43,
  top-45 and top-46), and signoff's routing and LVS groups pass on top-43, top-45 and top-46.
- The top's DRC, rtl check and static drop (top-45 and top-46). An M2 rail over each M1 rail gives every
  rail via the end-cap that the V1 corner rule needs (216 markers on top-43, none now). The
  event counters are one packed register, so synthesis keeps the RTL's register names (96
  registers differed on top-43). Denser M5 over the spill memories took VSS from 2.02% to
  1.83%. The cause of the earlier misses was in
  synthesis, which paired lines from both ends of the table in every gate of its reads; the
  RTL now gathers those reads over neighbouring lines (`runs/top-40-42-read-groups.rst`).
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
  - the B0 top's edit, which needs exactly one input of each claim gate on a tie-high cell
    (`scripts/b0_top_edit.tcl` runs it alone on a database)

Open, with the work that comes next:

- **Top timing and slews** (top-46). Signoff reads:
  - setup -69.3 ps at SS, from `stalled[0]_reg` to a clock gate's enable, 122 of 18,805
    endpoints. The tree stage ended at -43.6 ps and the ECO's Vt swaps took its own figure from
    -100.5 to -69.3 ps. Top-45 read -26.3 ps from the same flow files.
  - hold -3.8 ps at FF, `u_alloc.update_line[20]_reg` to `dsp_line[14]_reg`, 3 endpoints; the
    ECO found no cell on the path that could go slower.
  - 18 pins over the 320 ps slew limit, worst 442.2 ps (top-45: 2).
  - port skew 63.0 ps against 47.15 ps at SS, the earliest registers
    (`g_port[2].u_input.head_control[14]_reg`), although the clock stage read -24.4 to +31.2 ps
    of the mean; TT and FF pass.
  - clock slew 117.1 ps against 60 ps at 18 pins (`g_port[0].u_input.head_control[13]_reg`),
    not read on top-46. On top-45 the pins were `dsp_line[18..23]` on one leaf net that the
    flow's leaf split skipped, since the net also carries the tree builder's dummy load, which
    is not a register. The split's test has not been changed.
- **Flat timing** (top-46): setup -69.26 ps at SS, as signoff. Hold misses by 15.76 ps at FF
  at `g_port[0].u_input.record[103]_reg`, a path from the return inputs, and by 2.57 ps at TT
  inside slice 2's spill unit; these paths have not been read. On top-45 the input-port paths
  missed by 18.9 ps at TT, whose budget in the flat session counts from a mean arrival that the
  slices' own registers pull about 57 ps earlier. Why the view's clock-to-output at FF exceeds
  the slice netlist's by about 25 ps (top-43) has not been read.
- **B0 of the top** (b0-09, on top-46). The edit used four spare `NAND2x1` gates and left every
  cell in place. Its routing rounds diverge: each round frees the nets that the last one's
  markers name, and the checker read 12, 29, 61, 153 and 678 markers on 13 to 198 routed nets.
  The flow keeps the last round, so sign-off reads 19 LVS shorts (VDD to VSS among them), 660
  routing markers and 171 DRC markers near (110, 107) um, and setup -530.1 ps at SS through
  the claim gates (see B0 grant margin). On top-43 (b0-06) one round left 9 markers.
- **make signoff exits with an error** while any level's sign-off fails or a script check
  misses. From this checkout every level's sign-off runs; on top-46 the flat-timing script
  misses (see Flat timing), so make ends with an error after the other checks.
- **Rebuild time.** The targets of `make signoff` were run from a clean checkout, some side by
  side, so the one target's wall time is not measured. On this machine (top-46):
  - the slice takes 42 minutes to its views and 5 for its sign-off;
  - the top takes 130 minutes to its final GDS and about 30 for its sign-off;
  - the B0 slice takes 6 minutes and the B0 top 76 with six rounds; each B0 sign-off takes 5
    and about 30 minutes.
  `make handoff` has not run.
- **Rebuilds differ.** Slice-19, rebuilt from the same committed files as slice-18, did not
  repeat it pass for pass (setup +20.1 against +26.4 ps), and the clean rebuild slice-20 read
  +26.4 ps again. Top-46 did not repeat top-45: after placement port 1's claim gate had its
  inputs swapped, which top-45's had not, and setup reads -69.3 against -26.3 ps. The cause
  has not been read.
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
  - Slice hold margins are thin: +2.0 ps at FF (slice-19 and slice-20). The hold from `scan_en` to the slice's
    scan flops is +2.6 ps at FF in shift mode.
  - The reads' group size of four lines and the selects' place in the line columns come from
    one reading of top-38's placement and three trials (top-40 to top-42), not from a search.
  - The top's tree leaves 4,275 hold buffers in its last repair pass and the route stage 2,030
    more (top-45; 4,229 in top-43, 1,615 in top-38). Splitting the clock gates by span before
    the tree left 1,659 and 210, but put port registers 50 ps late (top-44). The cause has not
    been read.
  - The flow's hold margin on the slices' early arcs (0.72 of the late ones) is fitted to one
    flat-timing reading of top-43. It is not derived from the slice.
  - The top's placement, before its setup repair, read -215.8 ps in top-43, -159.2 ps in
    top-44 and -137.1 ps in top-41; the cause of the spread has not been read.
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

`make signoff` rebuilds both levels and both revisions from a clean checkout to GDS, runs
`signoff` on each and then the project's own scripts. Each level's sign-off follows its own
builds, and a failed build or sign-off stops only what reads it, so the other levels are still
signed off; make then exits with an error. It takes hours and runs outside CI. `make handoff` collects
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
