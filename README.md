# Cabinet-RCU

Cabinet-RCU is the ray-query return coalescer of a GPU shader core. It takes single-lane ray
hits from the traversal unit on four return ports, gathers them into 32-lane lines, one line per
live query, writes each finished line to the register file over a 1,024-bit writeback bus, and
returns a credit to the warp scheduler. When every line is partial and a new query needs one,
the line that has waited longest is packed into spill memories and drained as masked
writebacks. The block is built in ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts, as a
lane slice (`rcu_slice`) hardened once and placed four times under the top (`cabinet_rcu`), with
32 lane memories and 4 spill memories.

![Routed lane slice, run slice-10](doc/images/rcu_slice_layout.png)

![Placed top on the 1.82:1 outline, run top-18](doc/images/cabinet_rcu_placement.png)

## Status

The design is not signed off. The lane slice is routed and through its ECO with clock gates on
its lane memories, and its full `signoff` run reads SIGNOFF OPEN: every check passes but port
skew, which is listed. The top has no GDS. On a 1.85:1 outline its global route on M2 to M7
ends without overflow, and after the clock tree it meets setup on placement parasitics (run
top-17), but its detailed route has not yet finished, so it has no `signoff` run.

RTL freeze is declared at commit `2015a4c` (see the specification, section RTL freeze). Since
then the allocation loop was cut at the take (reason: placed timing, run top-alloc-03), the
lane memories' clocks were gated (reason: the top's static drop at the slice's power, run
slice-09), and the writeback register takes `wb_ready` at the last gate of its load enable
(reason: the top's placed and post-tree timing, runs top-14 and top-wb-01), each listed in that
section.

The figures below name their runs (`runs/runs.rst`). Bench, coverage and mutant figures come
from the CI check at commit `22e1cfb`. The slice's figures come from run slice-09 (RTL of
`510907f`, unchanged in the slice since). The top's figures come from runs top-16 (RTL of
`22e1cfb`) and top-17 (current RTL), on the flow files of this commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 943 ps at SS and FF, 5% OCV, extracted | signoff: setup +1.4 ps at SS, hold +2.5 ps at FF, every mode and corner | slice-10 |
| Port skew, slice | 47.15 ps at port registers | 31.2 / 31.8 / 32.7 ps at SS / TT / FF, none of 1,159 over | slice-10 |
| Core clock, top | 943 ps at SS with OCV | after the tree and its repair, -0.28 ps on placement parasitics; -55.0 ps on global-route wires, at a clock gate's enable; not yet routed | top-17 |
| Placed timing, top | within about 5% (-47 ps) | -74.5 ps before repair (267 endpoints) | top-17 |
| APB clock, scan shift | 5.0 ns, 10 ns | slice shift mode passes (the slice has no APB clock); the top's pclk and shift mode not yet signed off | slice-09 |
| Slews, slice | Liberty limit 320 ps | pass at every corner | slice-10 |
| Throughput, distinct lanes | at most 8 cycles a line | 8.000 | bench, test=workload |
| Throughput, random lanes | recorded, no limit | 9.266 | bench, test=random_lanes |
| Cells, slice | about 24,000 | 8,682 at `LINES` = 64 | slice-10 |
| Cells, top | about 18,000 | 48,175 at `LINES` = 64 | top-17 |
| SRAM macros | 36 | 36 | synth-01 |
| Outline | about 2:1, 52% start | die 275.778 x 149.310 um, core 272.322 x 147.150 um (1.85:1); 53.2% with the current netlist, 1.2 points over (52.9% before the writeback fix); slice 52.4% | top-17, top-16 |
| Channels between slices | at most 12 um | 5.184 um | top-17 |
| SLVT share | at most 28% of cells | slice 1.0%, top 1.2% after the tree | slice-09, top-17 |
| Spare cells | 2% of cell area, 20 um reach | slice 1.94% (below), farthest cell 17.9 um; top 2.71% at placement | slice-09, top-17 |
| Scan chains | at most about 1,000 flops | slice 4 of 520 to 521; top 10 of 814 on clk, 1 of 89 on pclk, reordered by clock net after the tree; shift simulation passes through all 27 | slice-07, top-scan-01 |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.30% VDD, 0.28% VSS (signoff, 21.1 mW); top 1.73% / 1.56% of 119 mW at 21.1 mW a slice (flow's analysis of the top-16 placement, not signoff's) | slice-09, top-16 |
| Layers | slice M1-M6, top M1-M7, M8/M9 power | slice routes M2-M6 with supply pins on M6; the top routes globally on M2-M7 without overflow; detailed route not finished | slice-09, top-16 |
| RTL coverage | 90% lines and branches | 99.72% lines, 99.43% branches | CI at `22e1cfb` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 caught; signoff proved 1 and 2 more equivalent | CI at `22e1cfb` |

Closed:

- The specification, interface and review table in `doc/`, and the protocol models (A0 and B0,
  `make model`).
- The RTL of both levels at full size, and the self-checking testbench. All eleven runs pass on
  the RTL, on the synthesized netlist and on the final slice netlist from four random starts.
- The victim search takes the exact oldest partial line within the 128-cycle window. It
  measures every line of a sweep from one reference, and it withdraws a victim that takes a
  return before the commit.
- The constraints of both levels in both modes.
- The slice flow from RTL to GDS, with its ECO stage. The ECO swaps cells for same-footprint
  twins of another Vt, so no wire changes.
- The slice's power and drop. Gating each lane memory's clocks with its write and read
  requests took the slice from 61.4 to 21.1 mW on the workload.
- Scan stitching and the shift simulation on both levels. The top's chains are reordered by
  clock net after the tree, which halved its hold buffers (top-scan-01).
- The writeback register's load enable takes `wb_ready` at its last gate, and the register has
  no clock gate. No `wb_ready` path misses after the tree (top-wb-01, top-17).
- The top's floorplan on M2 to M7: the 1.85:1 outline routes globally without overflow
  (top-16).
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

- **Top routing.** The 1.85:1 outline leaves 2,432 east-west tracks at each spill memory,
  memory 2 takes 57% of them, and global routing on M2 to M7 ends without overflow (top-16).
  Detailed routing is slow and starts dirty: top-16's first pass reached 40,469 violations at
  90% of its tiles after 92 minutes and was stopped, as was top-14's. The cause is not yet
  diagnosed, because the router reports violations only from its fifth pass. Run top-17 was
  routing when these figures were taken. There is no top GDS, views or `signoff` run yet.
- **Top utilization.** With the writeback fix's multiplexers the top's floorplan starts at
  53.2% against 52% (the check allows one point), where top-16 started at 52.9%. The next
  floorplan change should make the core about 1 um taller.
- **Top timing.** After the tree, run top-17 reads -0.28 ps on placement parasitics and -55.0 ps
  on global-route wires, at a clock gate's enable (189 endpoints). Clock gates take their clock
  ahead of their registers, so their enables lose that lead; the writeback registers no longer
  use one.
- **Slice port skew.** 75 port registers are clocked up to 50.2 ps from the mean against
  47.15 ps. Their leaf buffers are already at the fastest Vt, so the clock stage must place them
  again. The ECO's fast-corner slew check reads one SPEF for both corners, which understated the
  FF slews of slice-08; it should read one for each corner.
- **Slice spares.** After the slice's rerun the spare clusters take 1.94% of its cell area,
  below 2%, because repair and hold buffers grew the area after the clusters were sized. The
  clusters need sizing with that growth in hand.
- **Top IR.** The flow's analysis of the top-16 placement on the new die reads 1.73% on VDD
  and 1.56% on VSS against 2.0% (119 mW in all, the top's own cells vectorless). Signoff's own
  drop run needs the routed top.
- **B0 grant margin.** The B0 hook gate (`rcu_eco_gate`) stands on each port's claim, but
  `few_left` settles at 548 ps against 390 ps for the offer, so a spare gate there would cost up
  to about 190 ps against the 60 ps kept. A trial placement with the B0 rule in the RTL missed
  by 187.0 ps (top-alloc-03). The trial B0 ECO has not been run.
- **Cell counts.** The top is 2.6 times its cell estimate and the slice a third of its own.
  `LINES` stays at 64, where the total is nearest the estimate. At 48 the top falls by 3,830
  cells and each slice by 440 (record synth-01).
- **Locked planned sizes.** The locked planned sizes are twice the statement of work's
  estimates.
- **Flat timing across both levels** runs only as an estimate until the top is routed.
- **Surviving mutants.** Five survive, and each was traced without a test that could show it
  at the ports under the specification.
  - The slice bank's round-robin winner: under A0 every loss holds all four ports alike, so
    port acceptance does not change. It would show under B0's per-port holds.
  - The line table's evicted flag cleared on a free: no read start, commit or update can touch a
    line in the cycle it is freed.
  - The scheduler's undrained-part flag of a candidate: a line read early still goes out after
    its parts, and only the read's timing, which the specification leaves free, moves.
  - A lane memory's read clock gate with its test enable inverted: the memory's clock then runs
    every cycle, and its own read enable still decides what it reads.
  - A lane memory's read enable held high: it adds reads whose data a later read replaces
    before the staging takes it.
- **Weaknesses found.**
  - The scheduler's check that holds a spill read behind a dispatch register holding the
    victim's line guards a case that A0 cannot produce: every A0 hold stops all four ports, so
    the victim is never the last line returned to. `test=evict` kills its mutant by a time bound
    of the bench's own (64 cycles), not by an ordering rule. A B0 bench should exercise it.
  - The lane memories' clock gates take no reset in their enables, unlike the register clock
    gates (review finding DR-11). The memories hold no reset state and their own enables still
    guard them.
  - The scan stitching step finds a synchronizer's first stage by tracing D through buffers
    only. On the top the other clock's register reaches D through an inverter, so its rule
    against ending a chain there never fires. The reorder step traces inverters too and finds
    that neither first stage ends a chain, but the stitching step should be fixed.
  - The top's reordered chains carry 18.8 mm of scan wiring against 10.9 mm stitched
    (top-scan-01), which the band's routing pays for.
  - The writeback registers lose their clock gate, so the top's clock power rises by an amount
    not yet measured, and they keep only about 7 ps of setup after the tree (top-wb-01).
  - Timing repair's count of inserted hold buffers (RSZ-0032) reports only its last pass, so a run
    record that quotes it can understate the buffers (slice-09 quoted 36 against about 1,400
    in its database).
  - Slice margins are thin: setup +5.2 ps and hold +2.3 ps, both at memory write pins.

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
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table, run records and the sign-off figures (`signoff.csv`) |
