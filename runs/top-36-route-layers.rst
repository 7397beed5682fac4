top-36: less room on M2 to M4 at global route
=============================================

Trial on the slice's early views, RTL of ``23799fe``, at the pinned 12 threads, from trial
top-32's clock-tree database (the committed flow: ``ANCHOR_USE`` 0.5, the tree builder's own
buffer), whose keys match the current flow up to the tree. Nothing signed off reads it.

Cause read
----------

Top-32's global route used M2 at 46%, M3 and M4 at 42%, M5 at 30%, M6 at 37% and M7 at 14% of
their room after the reserves (0.25 on M2 and M3, 0.10 on M4 to M7), and its third detailed
pass left its largest classes on M2 to M4: end-of-line keep-out on M2 (4,622), shorts on M2
(3,014), spacing on M3 (2,484), end-of-line keep-out on M4 (2,331)
(``runs/top-32-33-centre-zone.rst``). Trial top-35 took the crowded zone's rows from about 72%
to about 61% and its first pass still read 56,364 (``runs/top-34-35-clock-buffers.rst``).
The slices' own crowded corner holds more cells and pins per um2 than the top's zone and
routes to one violation, so the top's extra load on its lower layers is taken to be the wires
that pass through.

Change
------

``flow/cabinet_rcu/global_route.tcl``: the reserve on M2 and M3 is 0.40, on M4 0.30 and on M5
to M7 0.05, so that global route lifts the wires through crowded rows onto M5 to M7; the
region adjustments over the slices' pin edges stay.

Result
------

The route stage's global route (``make -f flow/top.mk top-route-grt``, from top-32's tree)
ran its 30 extra iterations without ending, took the double spacing off ``clk``, ran 30 more,
took it off ``clknet_0_clk``, and was stopped in the third round, about 2 h 15 min after the stage started;
top-32 had ended without overflow after 20. No detailed pass ran.

Where the violations stand was read meanwhile from trial top-35's second pass
(``runs/top-34-35-clock-buffers.rst``): 71% of them in x 75 to 175 um, y 100 to 130 um, where
the line table's per-line state and the anchored owner copies stand. So the band's lower layers
there are short of room for the wires of that state itself, not only for wires that pass
through: with a fifth less room on M2 to M4, global route could no longer place them.

Outcome: the reserves go back to 0.25 on M2 and M3 and 0.10 on M4 to M7. The next attempt
splits the hub itself, by where the readers of the line table stand, rather than the layers.
