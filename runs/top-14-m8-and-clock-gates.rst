top-14: M8 signal routing, split clock gates, detailed route stopped
=====================================================================

The RTL of ``2015a4c`` was placed on the unturned floorplan of run top-13 (spill memories at
the outer ends of their slices, pins facing the slice), with M8 added to the top's signal
layers. It took the clock tree and global routing, and detailed routing was stopped in its
first pass. The layer plan of the specification keeps the top's signals on M1 to M7 and gives
M8 and M9 to the supply, so M8 routing is not kept, and none of this run's layout stands.

Floorplan and global route
--------------------------

M8 runs east to west over the slices and the memories, between its supply pairs, and adds 515
tracks across the band at each memory (``scripts/top_band_tracks.tcl``):

.. code-block:: text

   memory                               x_um      M2      M4      M6      M8  tracks     nets    use
   g_slice\[0\].u_spill.u_mem.u_macro    18.60     717     575     815     515    2622      249     9%
   g_slice\[1\].u_spill.u_mem.u_macro    84.26     717     575     815     515    2622      798    30%
   g_slice\[2\].u_spill.u_mem.u_macro   201.99     717     575     815     515    2622     1578    60%
   g_slice\[3\].u_spill.u_mem.u_macro   267.65     717     575     815     515    2622      234     9%

The placement-level global route needed four rounds and ended clean, in 2 minutes 32 seconds,
against 25 rounds and 36 minutes without M8 and with turned memories (top-12):

.. code-block:: text

   M6              458195        135661           29.61%             0 /  0 /  0
   M7              607206         42182            6.95%             0 /  0 /  0
   M8              532869         68208           12.80%             0 /  0 /  0
   Total          4067472       1017171           25.01%             0 /  0 /  0
   place setup: wns -123.8 ps, tns -9195.3 ps, 178 endpoints
   grt setup: wns -164.2 ps, tns -12058.4 ps, 267 endpoints

A pin access run on the placed memories alone, at R0 and MY with M2 to M8, found an access
point on every pin, where the turned memories had failed (``DRT-0073``).

Clock tree
----------

The first tree left one endpoint far behind: the enable of the clock gate over the 1,027
writeback data registers read -358 ps after the tree. That gate took its clock near the root,
and its enable comes from ``wb_ready``, whose 425 ps input delay is counted from the registers'
mean clock arrival. That run was stopped. Clock gates over more than 32 registers are now split
by location before the tree (``flow/cabinet_rcu/pre_cts.tcl``, 40 gates into 85 more copies),
so that each copy's clock pin sits at a leaf.

The split did not close the path. Each copy's clock pin still arrives about 140 ps ahead of the
registers' mean (438 ps against 579 ps), because two buffer levels and the gate stand between
it and its registers, and the gate needs 62 ps of setup at SS:

.. code-block:: text

   Startpoint: wb_ready (input port clocked by clk)
   Endpoint: _81753_ (rising clock gating-check end-point clocked by clk)
                         425.0 1004.0 ^ input external delay
        1   17.0   74.7   49.3 1053.3 ^ wb_ready (in)
                   16.3    3.4 1418.4 ^ _81753_/ENA (ICGx1_ASAP7_75t_R)
                   17.1    1.6 1380.9 ^ _81753_/CLK (ICGx1_ASAP7_75t_R)
                         -62.4 1290.5   library setup time
                               -127.9   slack (VIOLATED)

After the tree and its repair, setup stood at -127.9 ps (TNS -4,714.9 ps over 82 endpoints, 34
of them the writeback gates), hold at +8.6 ps with 7,315 hold buffers, in 947 s.

A scratch session on the tree's database tried useful skew on the 35 gates whose enable missed:
a chain of BUFx2 cells ahead of each gate's clock pin (214 in all, about 22 ps each), with no
repair afterwards. Every gate's enable then passed (+23 to +38 ps), and setup read -56.2 ps (TNS
-1,226.4 ps), now on the writeback mask registers. Hold at the registers behind those gates
fell to -149.8 ps, on the scan inputs of the writeback data registers, whose chain neighbours
keep the earlier clock. The flow does not take this step yet: it would cost hold buffers on
about a thousand scan inputs unless the chains keep those registers together.

Detailed route
--------------

The global route of the route stage ended clean after six rounds (277 s), and its repair left
-103.2 ps of setup on the global-route wires. Pin access took 9 minutes on eight threads. The
first pass of detailed routing then ran 97 minutes and reached 80% of its tiles with 43,743
violations, most of them in the band's last tiles, and it was stopped there.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-12
     - top-14
   * - signal layers
     - M2 to M7
     - M2 to M8
   * - spill memories
     - turned R90
     - unturned, outer slice ends
   * - tracks at memory 2 (nets)
     - 3,291 (-)
     - 2,622 (1,578)
   * - WNS / TNS at placement (ps)
     - -118.5 / -8,031
     - -123.8 / -9,195
   * - global-route rounds, overflow
     - 25, 0
     - 4, 0
   * - WNS on global-route wires (ps)
     - -401.2
     - -164.2
   * - WNS / TNS after the tree (ps)
     - -
     - -127.9 / -4,714.9
   * - hold after the tree (ps), buffers
     - -
     - +8.6, 7,315

Stage times on eight threads: placement 11 minutes, placement-level global route 208 s, clock
tree 947 s, route-stage global route and repair 26 minutes, and 106 minutes of detailed routing
before it was stopped.

What it leaves: the unturned floorplan has pin access, and the clock-gate split stays in the
flow. The band still needs about 500 more east-west tracks at memory 2 on M2 to M7. The first
pass of detailed routing is slow in the band, which this run did not diagnose. Neither the
final database nor a sign-off run was reached.
