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
been made. Figures come from commit `9b5959d` and the runs named in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 943 ps at SS with OCV | +58.7 ps setup after the clock tree, +10 ps hold | slice-05 |
| Core clock, top | 943 ps at SS with OCV | -10.2 ps after placement and repair (ideal clocks) | top-alloc-02 |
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
| Layers | slice M1-M6, top M1-M7, M8/M9 power | slice routes M2-M6; top grid uses M7 straps over the slices | slice-04, top-00 |
| Static IR drop | 1.0% slice, 2.0% top | not analysed | - |
| RTL coverage | 90% lines and branches | 99.7% lines, 99.4% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20 | signoff mutants |

Closed: the specification, interface and review table in `doc/`; the protocol models (A0 and
B0, `make model`); the RTL of both levels at full size; the self-checking testbench with eleven
runs scored against a reference model; the constraints of both levels in both modes; the slice
flow through global routing with scan chains and its own shift simulation; the top's
floorplan and trial placement; CI.

Open, with the work that comes next:

- The top misses 943 ps by 10 ps after placement repair, in the scheduler's candidate check,
  and global routing overflowed beside the middle spill memories in the trial run. The band
  logic is being pulled to the middle of the band.
- B0's grant gate would cost about 200 ps instead of the planned 60 ps, because its inputs
  follow the lower ports' requests. The trial B0 ECO has not been made.
- The top is 2.5 times its cell estimate and the slice a third of its own. `LINES` stays at 64,
  where the total is nearest the estimate; at 48 the top falls by 3,830 cells and each slice by
  440 (record synth-01).
- The top's M8 straps over the slices' M6 pins stopped the grid generator, so the top grid
  reaches the slices through M7 straps. IR drop is not analysed at either level.
- No GDS, no full sign-off run, no `signoff/pending` list yet.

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
