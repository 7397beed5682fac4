# Cabinet-RCU

Cabinet-RCU is the ray-query return coalescer of a GPU shader core. It takes single-lane ray
hits from the traversal unit on four return ports, gathers them into 32-lane lines, one line per
live query, writes each finished line to the register file over a 1,024-bit writeback bus, and
returns a credit to the warp scheduler. When every line is partial and a new query needs one,
the line that has waited longest is packed into spill memories and drained as masked
writebacks. The block is built in ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts, as a
lane slice (`rcu_slice`) hardened once and placed four times under the top (`cabinet_rcu`), with
32 lane memories and 4 spill memories.

![Routed lane slice, run slice-09](doc/images/rcu_slice_layout.png)

![Placed top with the spill memories unturned, run top-14](doc/images/cabinet_rcu_placement.png)

## Status

The design is not signed off. The lane slice is routed and through its ECO with clock gates on
its lane memories, and its full `signoff` run reads SIGNOFF OPEN: every check passes but port
skew, which is listed. The top has no GDS. Its floorplan does not yet route on the layers that
the specification gives it, so it has no clock tree, detailed route or `signoff` run on the
current RTL.

RTL freeze is declared at commit `2015a4c` (see the specification, section RTL freeze). Since
then the allocation loop was cut at the take (reason: placed timing, run top-alloc-03) and the
lane memories' clocks were gated (reason: the top's static drop at the slice's power, run
slice-09), each listed in that section.

The figures below name their runs (`runs/runs.rst`). Bench, coverage and mutant figures come
from the CI check at commit `22e1cfb`. The slice's figures come from run slice-09 (RTL of
`510907f`, unchanged in the slice since). The top's figures come from runs top-14 (RTL
`2015a4c`), top-alloc-03 and top-15 (current RTL).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 943 ps at SS and FF, 5% OCV, extracted | signoff: setup +5.2 ps, hold +2.3 ps, every mode and corner | slice-09 |
| Port skew, slice | 47.15 ps at port registers | 50.2 ps at SS, 75 of 1,159 port registers over | slice-09 |
| Core clock, top | 943 ps at SS with OCV | after a tree on `2015a4c`, -127.9 ps, on the writeback clock gate's enable (top-14) | top-14 |
| Placed timing, top (trial netlist) | within about 5% (-47 ps) | allocation loop -18.6 ps; top -75.9 to -162.2 ps from run to run, set by `wb_ready` into the writeback registers | top-alloc-03, top-15 |
| APB clock, scan shift | 5.0 ns, 10 ns | slice shift mode passes (the slice has no APB clock); the top's pclk and shift mode not yet signed off | slice-09 |
| Slews, slice | Liberty limit 320 ps | pass at every corner, worst 244 ps at FF | slice-09 |
| Throughput, distinct lanes | at most 8 cycles a line | 8.000 | bench, test=workload |
| Throughput, random lanes | recorded, no limit | 9.266 | bench, test=random_lanes |
| Cells, slice | about 24,000 | 8,682 at `LINES` = 64 | slice-09 |
| Cells, top | about 18,000 | 47,098 at `LINES` = 64 | top-alloc-03 |
| SRAM macros | 36 | 36 | synth-01 |
| Outline | about 2:1, 52% start | die 286.578 x 143.910 um, core 283.122 x 141.750 um, 52.8% (slice 52.2%) | top-12 |
| Channels between slices | at most 12 um | 5.184 um | top-12 |
| SLVT share | at most 28% of cells | slice 1.0%, top 0% | slice-09, top-12 |
| Spare cells | 2% of cell area, 20 um reach | slice 1.94% (below), farthest cell 17.9 um; top 2.68%, 17.8 um | slice-09, top-12 |
| Scan chains | at most about 1,000 flops | slice 4 of 520 to 521; top 10 of 790 to 791 on clk, 1 of 89 on pclk; shift simulation passes through all 27 | slice-07, top-10 |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.30% VDD, 0.28% VSS (signoff, 21.1 mW); top 1.59% / 1.85% at 21.1 mW a slice (flow's analysis of the top-14 placement, not signoff's) | slice-09, top-14 |
| Layers | slice M1-M6, top M1-M7, M8/M9 power | slice routes M2-M6 with supply pins on M6; the top's floorplan does not yet route on M2-M7 | slice-09, top-15 |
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
- Scan stitching and the shift simulation on both levels.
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

- **Top floorplan and routing.** The specification keeps the top's signals on M1 to M7.
  - Turned R90, the spill memories' M4 pins have no access point in detailed routing
    (`DRT-0073`, top-11). No pin-access setting (via access layer, minimum access points,
    via in pin) changed that.
  - Unturned at the outer ends of their slices, each memory leaves 2,107 east-west tracks in
    the band, and 1,600 to 1,700 nets cross memory 2. Global routing overflowed (top-13,
    top-15).
  - With M8 as a signal layer the same floorplan routed globally in four rounds (top-14), but
    that breaks the layer plan, and its first detailed-routing pass reached only 80% of its
    tiles in 97 minutes.
  - Two trials on M2 to M7 with the current RTL (top-15): a band 10.8 um deeper routed
    globally in four rounds with 48% of the tracks at memory 2 in use, but starts at 48%
    utilization against 52%; the same depth on a core 10.8 um narrower, which keeps 52% at an
    aspect of 1.85, stopped in placement on a cell placed deep in a channel between slices,
    beyond every spare cluster's reach. Next: that outline with placement blockages over the
    channels below the band, or the slice routed on M2 to M5 so that the top's M6 runs
    east-west over the slices.
- **Top timing.**
  - The allocation loop now reads -18.6 ps at placement (top-alloc-03). The top reads -75.9
    to -162.2 ps from placement to placement, set by `wb_ready` (425 ps input delay) into the
    writeback registers.
  - After the tree, the writeback data register's clock gate takes its clock about 140 ps ahead
    of the registers' mean and needs 62 ps of setup, so its enable misses by 127.9 ps (top-14).
    Chains of delay buffers ahead of the late gates' clock pins gave -56.2 ps in a scratch
    session, at the cost of hold on about a thousand scan inputs. Ungated enables on that
    register are the other candidate.
- **Slice port skew.** 75 port registers are clocked up to 50.2 ps from the mean against
  47.15 ps. Their leaf buffers are already at the fastest Vt, so the clock stage must place them
  again. The ECO's fast-corner slew check reads one SPEF for both corners, which understated the
  FF slews of slice-08; it should read one for each corner.
- **Slice spares.** After the slice's rerun the spare clusters take 1.94% of its cell area,
  below 2%, because repair and hold buffers grew the area after the clusters were sized. The
  clusters need sizing with that growth in hand.
- **Top IR.** With the slice's new 21.1 mW, the flow's analysis of the top-14 placement reads
  1.59% on VDD and 1.85% on VSS against 2.0% (117 mW in all, the top's own cells vectorless).
  Signoff's own drop run needs the routed top.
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
