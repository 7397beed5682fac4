top-scan-01: scan chains ordered by clock leaf after the tree
=============================================================

The top's eleven chains (ten of 814 flops on ``clk``, one of 89 on ``pclk``) are stitched by
location at global placement, before the clock tree exists. In run top-16 the clock stage's
repair then inserted 7,867 hold buffers, and 5,622 of them lie on paths that end on a scan
input. Along the stitched chains the net on the clock pin changes 5,024 times in 8,218 links.
On the built tree no scan input between two flops of one clock net missed hold, and every one
that did took its data from a flop on another clock net. Such a link carries the skew between
the two leaves and the derate on the part of the tree that they do not share, and at FF that
often exceeds what the launching flop's clock-to-QN leaves.

Change
------

``flow/common/scan_reorder.tcl`` runs in the top's clock stage once the tree is built, ahead of
the common post-tree steps and their repair (``flow/cabinet_rcu/post_cts.tcl``). The trials
below sourced it later, after the spill memories were hung on the tree and just ahead of
repair, which does not change which flops share a clock net. It traces each chain in the netlist from
``scan_out`` back to ``scan_in`` and holds it to the membership that the chain report gives.
The same flops are then ordered as one tour from the chain's ports, with the stitching step's
tour and a cost of 40 um of wire on each step from one clock net to another, so the flops of a
leaf stay together. Each chain keeps its ports, its port buffers and its end inverter, and no
chain ends on a synchronizer's first stage. The step relinks the scan inputs and the chain's
end, removes buffers that fed only scan inputs, and writes ``scan_chains.txt`` again in the same
format. A report that it cannot read, or a chain that it cannot trace, stops the stage
(FLW-0970 to FLW-0974).

.. code-block:: text

   [INFO FLW-0975] scan chain 16 on clk: 814 flops on 108 clock nets
   [INFO FLW-0975] scan chain 17 on clk: 814 flops on 189 clock nets
   [INFO FLW-0975] scan chain 26 on pclk: 89 flops on 10 clock nets
   [INFO FLW-0976] scan chains reordered by clock net: 5024 changes of clock net along the chains before, 1269 after

The stitching step finds a synchronizer's first stage by tracing its D pin through buffers, but
on this top the register of the other clock reaches D through the inverter that makes up for QN.
The reorder step traces buffers and inverters, and finds ``u_core_regs.u_req_sync.meta_reg``
and ``u_apb.u_ack_sync.meta_reg``. Neither ends a chain before or after the reorder.

Results
-------

Two clock stages started from the placed database of run top-16 on two threads, one with the
step sourced ahead of ``repair_timing_helper`` and one as the flow stands. The second repeated
top-16 exactly, down to its 7,867 hold buffers and its final slack. Hold endpoints under the
10 ps margin were counted at each corner in a separate session that read the built tree back,
before repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - stitched
     - reordered
   * - changes of clock net along the chains
     - 5,024
     - 1,269
   * - scan links, flop to flop (Manhattan)
     - 10.9 mm, longest 48.0 um
     - 18.8 mm, longest 61.7 um
   * - hold endpoints under 10 ps at SS (scan inputs)
     - 2,207 (1,138)
     - 1,409 (339)
   * - hold endpoints under 10 ps at FF (scan inputs)
     - 4,889 (3,423)
     - 2,342 (881)
   * - hold endpoints found by repair
     - 4,836
     - 2,277
   * - hold buffers (on paths to scan inputs)
     - 7,867 (5,622)
     - 3,896 (1,519)
   * - setup WNS and TNS after repair (ps)
     - -170.32, -5,685.1
     - -170.30, -5,276.7
   * - worst hold slack after repair (ps)
     - +9.13
     - +8.42
   * - slew and load violations after repair
     - 74, 0
     - 74, 0
   * - repair time on two threads
     - 1,287 s
     - 948 s

Every scan input that still misses follows one of the 1,269 steps between clock nets, and 881
of those steps miss at FF. A tour leaf by leaf (groups ordered by location, then each group)
gave the same 1,269 changes with 22.8 mm of links and 821 misses at FF, so the single tour was
kept for its shorter wiring. The other hold buffers (2,245 and 2,377) sit on functional paths
and at the memory pins, which the reorder does not touch.

The shift simulation (``scripts/scan_shift_sim.py`` with the slices' final netlist) passed on a
netlist written from the reordered clock-stage database, hold buffers included:

.. code-block:: text

   rcu_slice: 4 instances, chains 0 to 15 pass through them
   SCAN PASS: 27 chains, 29150 bits checked

With ``tests/cases/top_scan_link_moved.tcl`` (the middle flop of chain 20 takes its scan input
two places up) the step stops before it changes a link:

.. code-block:: text

   [ERROR FLW-0973] chain 20 in the netlist misses u_alloc.victim_select\[47\]_reg, which the report lists

The slice's clock stage sources the same post hook. Its repair had left 1,400 hold buffers,
1,062 of them on paths to scan inputs, though its log reports 36, the count of its last pass.
Run on that repaired database, the step relinked the four chains (1,265 changes of clock net
down to 224), removed the 1,037 buffers left without a load, and the shift simulation passed
(``SCAN PASS: 4 chains, 2345 bits checked``).

Run a second time on the same tree with the report that it had rewritten, as happens when the
clock stage runs again from the stitched placement, the step traced every chain and wrote the
same order.

What was not run
----------------

Nothing was routed, so the cost of the 7.8 mm of added scan wiring in the band's congestion is
not known. The slew and load counts are on placement wires. The slice's hold repair was not run
again with the step ahead of it. The rule that keeps first stages off a chain's end was never
needed on this top, and the shift simulation ran on the clock-stage netlist, not a routed one.
Sign-off was not run.
