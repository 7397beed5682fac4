synth-01: first synthesis of both levels
=========================================

Both levels were synthesized at full size with the project's Yosys script (flat, slang front
end, clock gates inferred ahead of flop mapping, ``-noabc`` with the adder map left empty, ABC's
speed script on the LVT and RVT libraries at SS), with ``rcu_slice`` a black box in the top.
The very first synthesis ran on drafts of the RTL that were still being written, and gave 9,869
cells (2,011 flops) for the slice and 56,476 cells (8,726 flops, 6,475 buffers) for the top.
The table gives the counts of the RTL as committed, the slice from ``c269a4c`` and the top from
``d8e549c``.

.. list-table::
   :header-rows: 1

   * - Level
     - LINES
     - Cells
     - Buffers
     - Flops
     - Clock gates
     - Cell area (um2)
     - Estimate
   * - ``rcu_slice``
     - 64
     - 8,653
     - 670
     - 2,083
     - 26
     - 1,270 (3,099 with 8 memories)
     - 24,000
   * - ``cabinet_rcu``
     - 64
     - 45,097
     - 4,753
     - 7,726
     - 229
     - 6,964 (with 4 spill memories)
     - 18,000 (30,000 in the review)
   * - ``rcu_slice``
     - 48
     - 8,213
     -
     -
     -
     -
     - 24,000
   * - ``cabinet_rcu``
     - 48
     - 41,267
     -
     -
     -
     -
     - 18,000

The slice is a third of its estimate. Its flops are the port buffers (920), the valid bits
(512), the input registers (296) and the read and beat logic, and the eight memories carry the
records, so the count barely moves with ``LINES``. The top is two and a half times its
estimate. Its size sits in the allocation stage and the line table, which read and write four
ports a cycle, and in the 1,074 writeback output flops.

Lowering ``LINES`` from 64 to 48 takes 440 cells from each slice and 3,830 from the top. The
sum of the distances from the estimates falls from 88,500 to 86,400 cells, while the total moves
further from the 114,000 of the estimate (79,700 to 74,100). The allocation stage is being
restructured for timing, so ``LINES`` is set after that synthesis, and stays at 64 until then.
The size was neither padded nor cut.
