Runs
====

One row per run that decided something. Slack is at SS in ps (setup WNS and TNS, hold WNS at
the worst corner run), overflow is the global router's total, and area is the cell area in um2
without the memories. A dash means the run did not reach that stage or did not measure it.
Records of the runs are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - synth-01
     - both
     - ``d8e549c``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1,270 and 6,964
   * - slice-00
     - ``rcu_slice``
     - ``c269a4c``
     - placement (ideal clocks)
     - +91.3
     - 0
     - -
     - -
     - -
     - 1,511
   * - slice-01
     - ``rcu_slice``
     - ``c269a4c``
     - placement, chains stitched
     - -
     - -
     - -
     - -
     - -
     - 1,511
   * - slice-02
     - ``rcu_slice``
     - ``c269a4c``
     - clock tree
     - +24.4
     - 0
     - +9.3
     - -
     - -
     - 1,755
   * - slice-03
     - ``rcu_slice``
     - ``c269a4c``
     - global route (stopped)
     - -
     - -
     - -
     - 651
     - -
     - 1,755
   * - slice-04
     - ``rcu_slice``
     - ``c269a4c``
     - global route, stopped in reroute
     - +60.9
     - 0
     - +8.1
     - 0
     - -
     - 1,772
   * - slice-05
     - ``rcu_slice``
     - ``c269a4c``
     - detailed route, iteration 0 (stopped)
     - +58.7
     - 0
     - +10.0
     - 0
     - 6,508
     - 1,742
   * - top-00
     - ``cabinet_rcu``
     - about ``d8e549c``
     - placement (ideal clocks, no repair_timing)
     - -235
     - -14,400
     - -
     - 8,954
     - -
     - 7,206
   * - top-alloc-01
     - ``cabinet_rcu``
     - ``eccbadd``
     - global placement with repair_design
     - -157.3
     - -6,551
     - -
     - -
     - -
     - 7,160 (synthesis)
   * - top-alloc-02
     - ``cabinet_rcu``
     - ``eccbadd``
     - as top-alloc-01, then repair_timing
     - -10.2
     - -34.5
     - -
     - -
     - -
     - -
