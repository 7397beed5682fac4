top-17: the writeback fix and reordered chains on the 1.85:1 outline
=====================================================================

Run top-16's outline with two changes that came from its reports and from run top-wb-01: the
writeback output register takes ``wb_ready`` at the last gate of its load enable and keeps no
clock gate (RTL ``faf5bd6``, synthesis ``c8f3f08``), and the clock stage reorders the scan
chains by clock net before hold repair (``flow/cabinet_rcu/post_cts.tcl``, run top-scan-01).
Synthesis gave 48,175 cells.

Placement and clock tree
------------------------

.. code-block:: text

   [INFO FLW-0910] 71 spare clusters of 2 sets, 193.6 um2 (2.71% of 7141 um2 of cells)
   place setup: wns -74.5 ps, tns -3086.0 ps, 267 endpoints
   grt setup: wns -189.1 ps, tns -17808.3 ps, 896 endpoints
   [INFO FLW-0976] scan chains reordered by clock net: 4835 changes of clock net along the chains before, 1184 after
   [INFO RSZ-0046] Found 2824 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2503 hold buffers.
   wns max -0.28
   worst slack min 6.34

The placement-level global route ended clean after ten extra rounds. Before the clock stage's
repair the worst setup path was a clock gate's enable at -228.1 ps, and the repair brought
setup to -0.28 ps. No ``wb_ready`` path is among the misses.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-16
     - top-17
   * - WNS / TNS at placement (ps)
     - -90.1 / -4,378
     - -74.5 / -3,086
   * - setup after the tree and repair (ps)
     - -170.3, writeback gate enable
     - -0.28
   * - hold endpoints, hold buffers
     - 4,836, 7,867
     - 2,824, 2,503
   * - worst hold after the tree (ps)
     - +9.1
     - +6.3
   * - global route of the route stage
     - clean, 15 extra rounds
     - clean, 17 extra rounds

Routing stopped
---------------

The route stage's repair on global-route wires left -55.0 ps at a clock gate's enable
(``_84214_/ENA``, 189 endpoints) with hold at +7.4 ps. Detailed routing had reached half of its
first pass, with 15,264 violations, when the session's end stopped every run; its database was
not kept, and the machine that held it was replaced. Run top-18 routes the same RTL on a core
eight rows taller.
