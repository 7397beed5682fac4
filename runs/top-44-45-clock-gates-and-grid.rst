top-44, top-45 and b0-07: packed counters, rail end-caps, SLVT clock gates
==========================================================================

Run top-43 read SIGNOFF OPEN with seven open items at the top. This record reads the causes
of five of them and the runs that changed them. The slice is unchanged (slice-19's database
and views).

Causes read on top-43
---------------------

- **rtl, 96 registers.** The six event counters of ``rcu_core_regs`` were an unpacked array.
  Synthesis mapped it as a memory and reshaped it to three 64-bit words, so the netlist's
  ``counter[1][0..31]`` counted evictions and ``counter[2][0..31]`` second lines. In the RTL,
  ``counter[1]`` and ``counter[2]`` count lines written and evictions. signoff pairs registers
  by name, so those 64 bits and the 32 bits of ``reg_rdata`` behind them read as different.
  The fanin of each netlist register was traced in the synthesized netlist.
- **DRC, 216 markers of V1.S.3.** The markers lie all over the die's logic, mostly beside scan
  flops. The earlier pending row placed them around the line table's rows, which was wrong.
  The top's grid joined the M1 rails straight to M5. That is the cause that run slice-06 found
  in the slice, whose grid has had an M2 rail over each M1 rail since then.
- **Clock slew, 10 pins.** The pins hang on three leaf buffers behind clock gates. On
  one of them the tree builder put ``dsp_line[18..23]`` at x of about 140 um and two
  ``dsp_record`` registers at x of about 231 um, fed from x = 173 um.
- **Electrical slews, 204 pins.** After the route stage's own slew pass, no pin was over
  320 ps on global-route wires. On extracted wires, signoff read 204. The worst, 430.6 ps, was
  at the end of a 170 um wire to a slice pin.
- **Setup, -41.7 ps.** The worst path ended at the enable of an ``ICGx1`` in RVT.
  At SS, the library gives that cell 57 to 109 ps of setup over its data slews at the smallest
  clock slew, and the SLVT cell 34 to 88 ps. The gate's clock came 200 ps before the launching
  register's clock.
- **Flat timing on a routed top, for the first time** (``scripts/flat_timing.tcl`` on top-43's
  final netlists and parasitics):
  - setup -41.75 ps at SS, as signoff;
  - hold -39.19, -38.86 and -37.35 ps at SS, TT and FF, at ``wb_data[636]_reg/D`` from slice
    2's ``beat_data[124]``.
  
  At FF the view gives 209.4 ps from slice 2's clock pin to ``beat_data[124]`` at the top's
  early derate. The slice's netlist gives about 184 ps, read from the two sessions'
  full-clock paths. The cause of the view's extra delay inside the slice has not been read.
  The slice's own session at FF gives 141.2 ps of clock latency to that register and 199.1 ps
  to the pin.

Changes
-------

RTL (commit ``3d62ab9``):

- The counters are one packed register, ``logic [5:0][31:0] counter``, written in one
  ``always_ff``.
- The top's synthesis now writes ``u_core_regs.counter[0..191]``, as the RTL reads.
- Function is unchanged: lock, design, bench, coverage and mutants pass at the top, and lock,
  design and bench at the slice.

Flow (commit ``31d3394``):

- An M2 rail runs over each M1 rail, and the rail vias go M1-M2-M5.
- The spill memories' M5 pairs stand at 1.35 um.
- Every ``ICGx1`` goes to SLVT before the tree.
- After the tree, a leaf net whose registers span more than 50 um (width plus height) is halved
  until each part spans less. Each part gets a buffer of the leaf's kind, fed from the leaf's
  input.
- The route stage's last slew pass always runs, with a 25% margin and wires bounded at 100 um.
- The flow's constraints read the slices' early arcs at 0.72 of their late ones, in place of
  0.95 / 1.05. This is about 40 ps less on a clock-to-output arc at FF. Sign-off's constraints
  are unchanged.
- The B0 top routes in rounds, as the B0 slice does.

Trials on the way (top-44)
--------------------------

All at 12 threads on top-44's placement, which has the new RTL and grid:

- Placement: -159.2 ps before the placement's repair and -8.0 ps after it (top-43: -215.8 and
  -3.4).
- **top-44**, with SLVT gates and the gates also split by span (60 um) before the tree:
  - the tree stage ended at -17.0 ps setup and +8.9 ps hold, with 1,659 hold buffers;
  - port registers came -31.6 to +50.3 ps from their mean on placement wires;
  - the route stage's repair ended at -0.05 ps on global-route wires, and its slew pass left
    8 pins over the limit;
  - it was stopped in detailed route, since the port registers would miss.
- **top-44, late gates moved**: gates whose port registers lagged more than 20 ps took their
  clock one stage earlier, where their enable kept 40 ps of setup.
  - 19 gates moved, and the spread grew to -25.8 to +71.0 ps.
  - The latest gates had no setup to give (down to -17 ps at their enables).
  - Not kept.
- **top-44-cts-b**, with SLVT gates and no split by span:
  - the tree stage ended at -2.6 ps setup and +9.0 ps hold, with 3,804 hold buffers;
  - port registers came -22.2 to +24.6 ps from their mean.
  - This and the leaf split became top-45's tree.

Run top-45 (flow ``31d3394``, RTL ``3d62ab9``)
----------------------------------------------

The stages of the flow:

- **Tree**, 8 minutes:
  - 4 leaf nets split, 7 buffers;
  - setup -2.7 ps and hold +8.3 ps, with 4,275 hold buffers;
  - port registers -22.2 to +24.6 ps from their mean.
- **Route stage**, 31 minutes:
  - the slew pass at the start added 400 buffers on 257 nets;
  - setup repair began at -98.7 ps over 1,314 endpoints and ended at -67.3 ps;
  - hold repair added 2,030 buffers (top-44: 210);
  - the last slew pass left 2 pins over the limit, and hold stood at -0.8 ps.
- **Detailed route**, 68 minutes: 42,094, 13,779, 11,518, 1,542, 437, 159, 77, 60, 60 and
  0 violations.
- **ECO**: the Vt swaps took the flow's own setup from -134.2 to -39.9 ps (1,209 cells), and
  left 2 pins over the slew limit (top-43: 363).

``signoff run signoff/cabinet_rcu.toml``, first without ``--record``:

.. code-block:: text

                                   top-43               top-45
   setup at SS, ps                 -41.7 (347 ends)     -26.3 (4 ends)
   output setup at SS, ps          passes               -8.7 (scan_out[13], 2 ends)
   hold at FF, ps                  +0.8                 +4.7
   pins over the slew limit        204                  2
   port skew at SS, ps             55.8 (late)          61.1 (early, 81 of 2,258)
   port skew at TT / FF, ps        46.7 / 40.9          38.0 / 37.0
   clock slew at TT, ps            88.6 (10 pins)       118.4 (16 pins)
   DRC markers judged              216 (V1.S.3)         0
   rtl registers differing         96                   0
   static drop VSS / VDD, %        2.02 / 1.96          1.83 / 1.96
   power on the workload, mW       142.4                143.0
   cell area, um2                  8,701.6              8,941.0
   wire length, um                 679,480              653,602

- **Passing now**: the DRC, rtl and VSS drop rows, whose pending rows were removed.
- **Failing on the first run**:
  - ``levels``, since the slice's report predated the RTL change. The slice's sign-off was
    run again and reads SIGNOFF PASS.
  - ``record``, cell area and wire length. The second run, with ``--record``, reads SIGNOFF
  OPEN: 26 groups pass, and slack, clocks and electrical stay open, each on its pending row.
  The figures are the same. ``runs/signoff.csv`` now holds top-45's cell area, wire length,
  slacks, power and synthesized cells.
- **Clock slew**: it is worse, at the same ``dsp_line`` registers. Their leaf net also carries
  the tree builder's dummy load, which is not a register, so the leaf split skipped it. That
  is a fault in the split's test and has not been changed.
- **Port skew**: at SS the earliest registers now miss, ``g_port[2].u_input.head_slot_reg``
  61.1 ps before the mean. The clock stage read them within 22.2 ps.
- **Setup**: it misses at 4 endpoints, the clock-gate enables of the allocation stage.
- **Output setup from a slice's scan-out** is new. The path has not been read.

Flat timing on top-45 (``make script-flat-timing``):

- Setup -26.34 ps at SS, as signoff.
- Hold -15.01 ps at SS and -18.89 ps at TT, at ``g_port[0].u_input.accepted_reg/D`` from the
  input ``ret0_valid``. That input's budget counts from the mean clock arrival. In the flat
  session the mean includes the slices' own registers, about 57 ps earlier than the top's.
- The slices' ``beat_data`` paths no longer appear among the misses.

Rebuild times
-------------

- Synthesis 2 minutes.
- Placement 8 minutes.
- Tree 8 minutes.
- Route stage 31 minutes.
- Detailed route 68 minutes (top-43: 47).
- ECO and final 9 minutes.

B0 of the top, run b0-07
------------------------

``make b0-top`` on top-45's final database, with rounds as the B0 slice takes them:

- The first attempt was killed (exit 137) in the checker of its second round, while the top's
  sign-off ran beside it. The kernel's log shows it killed for memory, with openroad at 38 GB
  resident of the machine's 47 GB. The router's checker over the top (``flow/b0/check.tcl``)
  takes that much on its own, which has not been read further.
- The second attempt's router left 6, 1 and 4 violations after its first three rounds. It was
  stopped in the checker of its third round, to land this session's work.
- No B0 top figure comes from top-45. The B0 rows of ``signoff/pending`` still give run
  b0-06's figures on top-43.

Views of the top
----------------

``make top-views`` wrote the top's LEF and its Liberty at SS, TT and FF from top-45's final
database, one corner a session, in 2 minutes 41 seconds. ``make handoff`` has not run, since
it needs the B0 top's views.
