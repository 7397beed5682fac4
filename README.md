# Cabinet-RCU

Cabinet-RCU is the ray-query return coalescer of a GPU shader core. It takes single-lane ray
hits from the traversal unit on four return ports, gathers them into 32-lane lines per query,
writes each finished line to the register file over a 1,024-bit writeback bus, and returns a
credit to the warp scheduler. It is implemented in ASAP7 at 1.06 GHz (943 ps) with
OpenROAD-flow-scripts, as a lane slice (`rcu_slice`) hardened once and placed four times under
the top (`cabinet_rcu`), with 36 SRAM macros in all.

## Status

Figures below come from commit `(pending)`. The design is not signed off.

| target | specification | measured |
|---|---|---|
| core clock | 943 ps | not yet placed |

## Tools

The project needs the tools of this machine image: Yosys with read_slang, Verilator, OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform, KLayout, and the `signoff` command, which is
the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Test

    make check

`make check` is what CI runs (`.ci/run` installs what it needs and calls it).
