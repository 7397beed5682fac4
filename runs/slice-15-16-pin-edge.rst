slice-15 and slice-16: the crowded pin edge, and the supply via stacks
=====================================================================

Run slice-14's route and its mends stood at one violation in the slice's north-west corner
(``runs/slice-14-route-mend.rst``). Both trials below start from its flow, at the pinned 12
threads. Slice-15 ran on the flow of ``aa5f80f`` with its changes in the working copy (not
committed), slice-16 on the flow of ``00823bc``. The counts of cells by kind in a window and the
hold buffers' sources come from short scripts run by hand on the databases, which are not part
of the repository; the density figures come from ``scripts/density_map.tcl`` and the violation
bins from ``scripts/drc_regions.py``.

What the corner holds
---------------------

``scripts/density_map.tcl`` on slice-14's databases, bins of 6 x 4 um: the rows of x 0 to
36 um, y 64 to 80 um stood at 75 to 85% after placement and at 93 to 102% after the clock tree
and hold repair. Counted in x 0 to 36 um, y 64 to 80 um after the tree (cell area in um2):

.. code-block:: text

   registers 795 (290.5), logic 1,023 (100.0), hold buffers 826 (60.2),
   clock buffers 88 (30.4), dummy clock loads 60 (7.5), other buffers 441 (36.8)

Of the slice's 1,281 chains of hold buffers, 894 end on a scan input fed by the flop before it
and 308 begin at an input port. The top reorders its chains by clock net once the tree stands
(``runs/top-scan-01-chain-order.rst``); the slice did not.

The route mend of the one violation alone (``ROUTE_MEND_HALO_UM=0``, one net) read 212, 206,
206, 12, 9, 9, 1 and then 1 in every later pass, about 40 in all, and was stopped. The violation's M3 jog, 13 nm from the pad, runs beside the M3 pad of a
supply via stack (two or three cuts a level, 90 nm wide, off the routing tracks), one of which
stands at every rail along each M5 strap.

Trial: smaller clock buffers in the slice (tree only)
-----------------------------------------------------

With ``CTS_BUF_LIST`` = ``BUFx8`` on slice-14's placement, the corner's clock buffers took
18.1 um2 instead of 30.4 um2, but hold repair put 1,096 buffers there instead of 826 (1,892 in
the slice), so the corner held more cell area than before. Not taken for the slice.

slice-15: a density limit along the pin edge and the chains reordered
---------------------------------------------------------------------

- A partial placement blockage over the 16 um along the north edge at 70% for global placement
  (a trial hook, removed ahead of detailed placement, not kept): the strip read 53 to 68% after
  placement, but the rows below it (y 56 to 64 um) rose to 68 to 95%.
- ``flow/common/scan_reorder.tcl`` ahead of the tree's hold repair (``flow/rcu_slice/post_cts.tcl``):
  1,240 changes of clock net along the four chains before, 239 after; 562 endpoints short of hold
  after the tree instead of 1,223, and 1,057 hold buffers instead of 1,415.
- After the tree the top 4 um of the corner read 87 to 99% again, with the input ports' hold
  buffers under the pins. The global route ran its 30 extra iterations without ending, took the
  double spacing off ``delaynet_10_clk`` and ran 13 more, and was stopped (slice-14 ended after
  9).

Outcome: the density limit is taken out again, since it moved the crowding south between the
memories and global route no longer ended; the chain reorder stays.

slice-16: single via stacks on the tracks, and the chains reordered
-------------------------------------------------------------------

``flow/rcu_slice/pdn.tcl`` joins the rails to the M5 straps with ``-max_columns 1 -ongrid
{M3 M4}``: each stack's M3 pad is 28 nm wide on an M3 track (12.703 to 12.731 um at the
violation's strap) instead of 90 nm off the tracks (12.677 to 12.767 um), and its M4 pad 84 nm
instead of 120 nm. The last violation of slice-13 and slice-14 and all 16 of the B0 route's
(run b0-01) were signal wires against those pads. Built from synthesis with the chain reorder
and without the density limit.

Result: the route converged more slowly than slice-14's, and was stopped in its eleventh pass:

.. code-block:: text

   slice-16: 10,959  4,433  4,807  2,103  1,622  1,521  1,303  1,186  1,047    841
   slice-14: 11,547  4,279  3,914  1,154    658    551    501    393    345    228

Its sixth pass's report (1,521 boxes) put 1,517 of them in x 0 to 20 um, y 70 to 80 um, the same
corner, led by end-of-line keep-out on M4 (231), M5 (144) and M3 (123), shorts on M3 (137) and
M3 spacing (118). The corner's rows were 95 to 101% full after the tree, as in slice-14.

The corner's hold buffers after the tree, traced back through the hold buffers to their source
and forward to their end (x 0 to 36 um, y 64 to 80 um):

.. code-block:: text

                                       slice-14   slice-16
   from an input port or its buffer         361        685
   scan input from the flop before it       462         61

So the reorder took the scan inputs' hold buffers out of the corner, but more hold buffers for
the port inputs stood there under the pins, and the corner was as full as before.

Outcome: the single via stacks are taken out of ``flow/rcu_slice/pdn.tcl`` again. The chain
reorder stays. The port inputs' hold buffers in the corner, from the 20 ps minimum input delay
that the slice's constraints allow for the top's registers at its boundary, are the next
cause to read.

slice-17: the port inputs' minimum delay at 40 ps
-------------------------------------------------

The slice's constraints let the top's boundary registers hold the dispatch, read and beat
inputs for only 20 ps after the clock, so the slice padded each such input under its pins. The
top reaches those pins from registers whose own clock-to-output delay exceeds 20 ps, and its
hold repair, which reads the slice's views, pads any path that is shorter in the top's band,
whose strip above the slices is held at 50 and 70% (``flow/cabinet_rcu/strip.tcl``). So
``flow/rcu_slice/func.sdc`` and ``shift.sdc`` set 40 ps for those inputs (20 ps stays for
``rst_n`` and ``scan_in``), with the port budgets of ``signoff/rcu_slice.toml`` and
``signoff/rcu_slice_b0.toml`` and the table in ``doc/integration.rst`` to match; the chain
reorder stays, and the supply grid is slice-14's.

After the tree (same placement and tree as slice-14: port registers at a mean of 307.1 ps,
-18.0 to +12.6 ps of it after balancing):

.. code-block:: text

                                       slice-14   slice-17
   endpoints short of hold                1,223        219
   hold buffers in the slice              1,415        244
   corner: from an input port               361         74
   corner: scan input from the flop before  462         70

The corner's rows (bins of 6 x 4 um, x 0 to 36 um, y 64 to 80 um) read 73 to 101% after the
tree, most of them 79 to 93%, against 93 to 102%. The early sign-off on its placement passes
the constraint and port-budget checks (``signoff run signoff/rcu_slice.toml --early``). Its
global route ended without overflow (416 s). Its detailed route's first six passes read:

.. code-block:: text

   slice-17:  8,364  2,193  2,068    327    156     62
   slice-14: 11,547  4,279  3,914  1,154    658    551

The route went on to 22, 22 and 0: it ended clean after nine passes, so no mend was needed. The
ECO stage, the final database and the SS, TT and FF views were then written by
``make -f flow/flow.mk slice-views`` (flow of ``e06c188``).

Sign-off: ``signoff run signoff/rcu_slice.toml --record`` on that database reads SIGNOFF PASS
(28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable). Its first run
failed only the record item, on the pending row that no longer had anything to cover; with the
row taken out the second run passed and wrote the figures to ``runs/signoff.csv``. Excerpt:

.. code-block:: text

   setup/func/SS       +26.4 ps  g_bank[0].u_bank.read_line[2]_reg/QN to staged[4]_reg/D
   hold/func/SS         +5.7 ps  scan_in[0] to g_port[1].u_port.in_record[22]_reg/SI
   hold/func/FF         +5.0 ps  g_port[0].u_port.entry_record[143]_reg/QN to the lane memory
   port_skew/func       36.0 / 34.9 / 34.4 ps at SS / TT / FF (at most 47.15), 0 of 1,161 over
   clock slew TT        55.6 ps (at most 60)
   slew                 0 pins over at every corner, worst 296.2 ps at SS (at most 320)
   IR drop              0.33% VSS, 0.29% VDD (at most 1%), 20.86 mW
   wire length          117,940 um; cell area 1,719.7 um2

The project's scripts on the same database: spares 2.36% of the cell area in 13 clusters,
farthest cell 17.7 um from one (``scripts/check_spares.tcl``); SLVT 1.0% of 10,792 cells; the
pin order matches all 582 recorded pins; the shift simulation passes through the four chains
(2,345 bits, ``make slice-scan-sim``). Slice-17 replaces slice-10 as the signed-off slice.
