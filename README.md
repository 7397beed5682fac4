# Cabinet-RCU

Cabinet-RCU is the ray-query return coalescer of a GPU shader core. It takes single-lane ray
hits from the traversal unit on four return ports, gathers them into 32-lane lines, one line per
live query, writes each finished line to the register file over a 1,024-bit writeback bus, and
returns a credit to the warp scheduler. When every line is partial and a new query needs one,
the line that has waited longest is packed into spill memories and drained as masked
writebacks. The block is built in ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts, as a
lane slice (`rcu_slice`) hardened once and placed four times under the top (`cabinet_rcu`), with
32 lane memories and 4 spill memories.

![Placed top level, trial run](doc/images/cabinet_rcu_placement.png)

## Status

The design is not signed off. Both levels are synthesized at full size and placed; the slice is
through its clock tree and global routing. No level has a GDS yet, and no full `signoff` run has
been made. The bench figures come from commit `93afcf7`, the coverage and mutant figures from
`9b5959d`, and the flow figures from the runs named in `runs/runs.rst`, each of which names its
commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 943 ps at SS with OCV | +58.7 ps setup after the clock tree, +10 ps hold | slice-05 |
| Core clock, top | 943 ps at SS with OCV | -144 ps at placement, -311 ps on global-route wires (flow repair, ideal clocks); -10 ps after repair_timing in a scratch placement | top-04, top-alloc-02 |
| APB clock, scan shift | 5.0 ns, 10 ns | constrained; not yet timed at a corner | - |
| Throughput, distinct lanes | at most 8 cycles a line | 8.000 | bench, test=workload |
| Throughput, random lanes | recorded, no limit | 9.32 | bench, test=random_lanes |
| Cells, slice | about 24,000 | 8,653 at `LINES` = 64 | synth-01 |
| Cells, top | about 18,000 | 45,369 at `LINES` = 64 | top-alloc-01 |
| SRAM macros | 36 | 36 | synth-01 |
| Outline | about 2:1, 52% start | 286.6 x 143.9 um die (1.99:1), 52.0% | top-00 |
| Channels between slices | at most 12 um | 5.18 um | top-00 |
| SLVT share | at most 28% of cells | 0% (slice) | slice-00 |
| Spare cells | 2% of cell area, 20 um reach | slice 2.38% within 20 um; top 2.57%, reach not checked | slice-00, top-00 |
| Scan chains | at most about 1,000 flops | slice 4 chains of 520 to 521; top not stitched | slice-01 |
| Layers | slice M1-M6, top M1-M7, M8/M9 power | slice routes M2-M6; top routes to M7, M8/M9 power reach the slices through M7 straps | slice-04, top-04 |
| Static IR drop | 1.0% slice, 2.0% top | top 4.8% VDD, 5.8% VSS (flow's analysis); slice not analysed | top-04 |
| RTL coverage | 90% lines and branches | 99.7% lines, 99.4% branches, before the victim-order checks | signoff coverage at `9b5959d` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20, before the victim-order checks | signoff mutants at `9b5959d` |

Closed: the specification, interface and review table in `doc/`; the protocol models (A0 and
B0, `make model`); the RTL of both levels at full size; the self-checking testbench with eleven
runs scored against a reference model (nine pass, two fail on the victim order); the
constraints of both levels in both modes; the slice flow through global routing with scan
chains and its own shift simulation; the top's floorplan and placement; CI.

Open, with the work that comes next:

- The top misses 943 ps: -144 ps at placement and -311 ps on global-route wires (run top-04),
  in the allocation stage's lookup correction and same-query merge and in the scheduler's read
  decision. Both are RTL depth. Global routing still overflows by 8,508, mostly on M2 beside
  the third spill memory and the scheduler, because the placer spreads the allocator, victim
  search and scheduler along the band; fences made it diverge.
- Static IR drop at the top is 4.8% on VDD and 5.8% on VSS against 2.0%. The rows under each
  spill memory are fed only from the sides, and the band grid below M9 sets most of the drop.
- B0's grant gate would cost about 200 ps instead of the planned 60 ps, because its inputs
  follow the lower ports' requests. The trial B0 ECO has not been made.
- The top is 2.5 times its cell estimate and the slice a third of its own. `LINES` stays at 64,
  where the total is nearest the estimate; at 48 the top falls by 3,830 cells and each slice by
  440 (record synth-01).
- The victim search does not always take the oldest partial line. Two bench runs
  (`test=evict`, `test=wb_stall`) fail on it, so coverage and mutants cannot be judged until it
  is fixed; the last passing bench gave 99.7% of lines, 99.4% of branches and 29 of 30 and 16
  of 20 mutants caught.
- The slice is in detailed routing. No level has a GDS or a full sign-off run yet.
- `signoff/pending` lists these items with their figures.

## Tools

The project needs the tools of this machine image: Yosys with read_slang, Verilator, OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off. `make model` also
needs Debian's `rumur` package.

## Test

    make check

This is what CI runs (`.ci/run` checks its tools and calls it). It runs the testbench with
coverage and mutants on both levels, the slice flow through placement with its floorplan, scan
and Vt checks, the top's synthesis, and the early sign-off of both levels.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the memory models written from the LEF pins |
| `model/` | reference model and the Murphi protocol models |
| `flow/` | ORFS settings, Tcl hooks and SDC of each level |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table and records |
