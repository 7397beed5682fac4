top-21: a third density step above the slices, the B0 readiness RTL, hold buffers for what repair leaves
=========================================================================================================

A build of the top from synthesis to global route at the pinned 12 threads, on the RTL of
``23799fe`` (the B0 condition nets formed from registers of their own) and the flow of
``5f01618``, with slice-10's views.

Changes against run top-20
--------------------------

* The strip above the slices' pin edges is held in three steps of 12 um, at 50, 65 and 80% of
  the placement density, so that the line table's compares, which heaped just above run
  top-20's two steps, are spread further.
* Endpoints that hold repair leaves short take a chain of hold buffers of their own after the
  tree and after global route (``flow/cabinet_rcu/hold_mopup.tcl``).

Placement and clock tree
------------------------

Synthesis gave 48,757 cells (44 more than run top-19's netlist, for the B0 readiness
registers).

.. code-block:: text

   [INFO FLW-0980] placement density at most 50% from y 81.54 to 93.54 um
   [INFO FLW-0980] placement density at most 65% from y 93.54 to 105.54 um
   [INFO FLW-0980] placement density at most 80% from y 105.54 to 117.54 um
   [INFO FLW-0910] 69 spare clusters of 2 sets and 0 more cells, 188.1 um2 (2.57% of 7328 um2 of cells)
   [INFO FLW-0977] placed setup before repair: wns -79.4 ps, tns -21526.4 ps
   [INFO FLW-0978] placed setup after repair, before legalization: wns 0.0 ps, tns 0.0 ps
   [INFO FLW-0960] 2324 port registers, clk: 2240, mean 613.6 ps, from -38.3 to +20.4 ps; pclk: 84, mean 171.8 ps, from -2.4 to +2.7 ps after balancing

In the first tree, hold repair stopped at -78.1 ps (RSZ-0064) on a scan input,
``u_sched.part_reg[62]_reg/SI``: its launching register, ``u_sched.owner_warp[5]_reg``, sits on
the register tree at 513.7 ps and the gated branch that clocks it arrives at 627.7 ps, and the
path has 795 ps of setup to spare. Repair added buffers elsewhere for 500 iterations and left
that pin. The tree was built again with the hold buffers of ``hold_mopup.tcl``:

.. code-block:: text

   [INFO FLW-0983] 108 hold buffers in front of 37 endpoints that repair left short

which took hold from -78.1 ps to 0.0 ps, with setup unchanged at -23.1 ps.

B0 readiness on the placement (placement report's B0 arrivals, ideal clocks, SS, placement
wires; the latest edge of each net):

.. list-table::
   :header-rows: 1

   * - Port
     - offer
     - ``second_line``
     - ``few_left``
   * - 0
     - 257.0 ps
     - 165.3 ps
     - 124.7 ps
   * - 1
     - 273.9 ps
     - 315.9 ps
     - 304.9 ps
   * - 2
     - 304.4 ps
     - 293.3 ps
     - 340.4 ps
   * - 3
     - 353.4 ps
     - 403.4 ps
     - 360.2 ps

Against run top-alloc-03 (``few_left[3]`` at 548 ps, 158 ps after its offer), the condition now
settles at most 50 ps after the offer on the placement, on ports 1 to 3. In A0 the nets feed
only the APB counters, so neither the placer nor repair has a reason to keep them fast, and a
B0 gate behind them would still take the claim up to about 70 ps later than the offer, against
the 60 ps kept.

Global route
------------

Global route did not end. With the third step the band above 117.5 um holds the cells that the
strip gives up, and the router ran 30 extra iterations against overflow, then a second series
of 30 and the start of a third, disabling the double spacing of one trunk net on the way, for
over an hour. The
run was stopped there and is not kept. Run top-20's two steps stay the better floorplan, and its
remaining hotspot is the pin density of the line table's compares rather than their area.
