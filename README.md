# Cabinet-RCU

Cabinet-RCU is the ray-query return coalescer of a GPU shader core. It takes single-lane ray
hits from the traversal unit on four return ports, gathers them into 32-lane lines, one line per
live query, writes each finished line to the register file over a 1,024-bit writeback bus, and
returns a credit to the warp scheduler. When every line is partial and a new query needs one,
the line that has waited longest is packed into spill memories and drained as masked
writebacks. The block is built in ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts, as a
lane slice (`rcu_slice`) hardened once and placed four times under the top (`cabinet_rcu`), with
32 lane memories and 4 spill memories.

![Routed lane slice](doc/images/rcu_slice_layout.png)

## Status

The design is not signed off. The lane slice is routed and through its ECO, and its full
`signoff` run fails on one item only (slews at the fast corner). The top is placed, globally
routed and has had a first clock tree (on earlier RTL), but its detailed routing stops in pin access on the
turned spill memories, so the top has no GDS and no full `signoff` run yet.

RTL freeze is declared at commit `2015a4c` (see the specification, section RTL freeze). Later
RTL changes need a reason from a report, a review finding or a failing test.

The figures below name their runs (`runs/runs.rst`). Bench, coverage and mutant figures come
from the CI check at commit `62f82ab` (RTL of `2015a4c`). The slice's sign-off figures come from
run slice-08, whose slice RTL is that of `eee6a98` and unchanged since. The top's figures come
from runs top-11 (RTL `f963012`) and top-12 (RTL `2015a4c`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 943 ps at SS and FF, 5% OCV, extracted | signoff: setup +25.4 ps, hold +8.5 ps, every mode and corner | slice-08 |
| Core clock, top | 943 ps at SS with OCV | placement -118.5 ps, global-route wires -401.2 ps with ideal top clocks against the slices' real latency (top-12); after a first tree on the earlier RTL -81.6 ps setup, +9.4 ps hold (top-11) | top-12, top-11 |
| Placed timing, top (trial netlist) | within about 5% (-47 ps) | -25.3 ps in top-09; -118.5 ps in top-12 with the later RTL and grid | top-09, top-12 |
| APB clock, scan shift | 5.0 ns, 10 ns | slice shift mode passes (the slice has no APB clock); the top's pclk and shift mode not yet signed off | slice-08 |
| Slews, slice | Liberty limit 320 ps | SS pass; FF 53 pins over, worst 336.4 ps | slice-08 |
| Throughput, distinct lanes | at most 8 cycles a line | 8.000 | bench, test=workload |
| Throughput, random lanes | recorded, no limit | 9.266 | bench, test=random_lanes |
| Cells, slice | about 24,000 | 8,645 at `LINES` = 64 | slice-08 |
| Cells, top | about 18,000 | 46,887 at `LINES` = 64 | top-12 |
| SRAM macros | 36 | 36 | synth-01 |
| Outline | about 2:1, 52% start | die 286.578 x 143.910 um, core 283.122 x 141.750 um, 52.8% (slice 52.2%) | top-12 |
| Channels between slices | at most 12 um | 5.184 um | top-12 |
| SLVT share | at most 28% of cells | slice 0.7%, top 0% | slice-08, top-12 |
| Spare cells | 2% of cell area, 20 um reach | slice 2.11%, farthest cell 17.6 um; top 2.68%, 17.8 um | slice-08, top-12 |
| Scan chains | at most about 1,000 flops | slice 4 of 520 to 521; top 10 of 790 to 791 on clk, 1 of 89 on pclk; shift simulation passes through all 27 | slice-07, top-10 |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.58% VDD, 0.45% VSS (signoff); top 1.86% / 1.74% with 17.4 mW a slice, 4.04% / 5.32% with the slice's own 61.3 mW (flow's analysis) | slice-08, top-12 |
| Layers | slice M1-M6, top M1-M7, M8/M9 power | slice routes M2-M6 with supply pins on M6; top routes to M7 | slice-08, top-11 |
| RTL coverage | 90% lines and branches | 99.72% lines, 99.42% branches | CI at `62f82ab` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 caught; signoff proved 2 more in each group equivalent | CI at `62f82ab` |

Closed:

- The specification, interface and review table in `doc/`, and the protocol models (A0 and B0,
  `make model`).
- The RTL of both levels at full size, and the self-checking testbench. All eleven runs pass on
  the RTL, on the synthesized netlist and on the final slice netlist from four random starts.
- The victim search takes the exact oldest partial line within the 128-cycle window. It
  measures every line of a sweep from one reference, and it withdraws a victim that takes a
  return before the commit.
- The constraints of both levels in both modes.
- The slice flow from RTL to GDS, with its ECO stage. The ECO swaps cells for faster-Vt twins
  of the same footprint, so no wire changes.
- The slice's sign-off. Drop, DRC, LVS, equivalence, crossings, timing, clocks and routing all
  pass.
- Scan stitching and the shift simulation on both levels.
- The top's grid within its share at the planned slice power. Global routing of the placed top
  has no overflow.
- The project's own scripts, each seen to fail on a bad input (`scripts/run_script_faults.sh`):
  - flat timing
  - the four-state reset simulation
  - spares
  - utilization and channels
  - recorded pin order
  - SLVT share
  - scan shift simulation

Open, with the work that comes next:

- **Top detailed routing.** It stops before any routing with `DRT-0073` (no access point for
  `rdata_out[0]` of a spill memory). The memories stand turned R90 to free east-west tracks in
  the band (review finding DR-12). Their M4 pins then cross the layer's preferred direction.
  The routing stage ran at R0 and failed at R90 and MXR90, with the grid removed too. Unturned
  memories (run top-13) leave 2,107 east-west tracks at each against up to 2,400 crossing nets,
  and global routing overflowed by 1,556 at best. Next: east-west routing on M8 over the
  slices, or slice 2's spill unit held east of its memory, then route, final, views and the
  top's `signoff` run.
- **Top timing.**
  - Placement: -118.5 ps (top-12). Global-route wires: -401.2 ps (top-12), where the worst
    paths start at a slice's clock pin and read about 250 ps of the slice's own latency that
    the top's tree will balance.
  - Paths: the allocation loop across the band, `wb_ready` into the writeback registers
    through the scheduler's load logic (up to -290 ps on wires), the eviction commit's fan-out,
    and the head lookup from the east ports.
  - Placement varies by 50 to 80 ps from run to run. The band's units spread along its whole
    length, because no fence is set (fences made the placer diverge in top-01 and top-02).
- **Top IR at the slice's own power.** The slice's sign-off takes each lane memory at its
  Liberty clock energy (1.345 pJ an edge on both clock pins) plus 1.2 mW, 56 of the slice's
  61.3 mW. At that power the top's grid reads 4.04% and 5.32% against 2.0%. Next: clock gates
  on the lane memories' clocks, which the RTL does not yet have, and then the grid again.
- **Slice slews at FF.** 53 pins on one net (`net1991`, 67 loads of one BUFx6f) read up to
  336.4 ps at FF, over the 320 ps limit. SS passes after the ECO's Vt swap, and the flow's own
  fast corner reads the net under 304 ps. Next: split the net in a rerouting ECO.
- **B0 grant margin.** The B0 hook gate (`rcu_eco_gate`) now stands on each port's claim and
  survives into the placed database. A spare gate there would still cost 130 to 180 ps against
  the 60 ps kept, because `second_line` and `few_left` arrive late. The trial B0 ECO has not
  been run.
- **Cell counts.** The top is 2.6 times its cell estimate and the slice a third of its own.
  `LINES` stays at 64, where the total is nearest the estimate. At 48 the top falls by 3,830
  cells and each slice by 440 (record synth-01).
- **Locked planned sizes.** The locked planned sizes are twice the statement of work's
  estimates.
- **Flat timing across both levels** runs only as an estimate until the top is routed.
- **Surviving mutants.** Three survive, and each was traced without a test that could show it
  at the ports under the specification.
  - The slice bank's round-robin winner: under A0 every loss holds all four ports alike, so
    port acceptance does not change. It would show under B0's per-port holds.
  - The line table's evicted flag cleared on a free: no read start, commit or update can touch a
    line in the cycle it is freed.
  - The scheduler's undrained-part flag of a candidate: a line read early still goes out after
    its parts, and only the read's timing, which the specification leaves free, moves.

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
