b0-02: the slice's B0 ECO on the signed-off slice
=================================================

The B0 stage of the slice (``make b0-slice``: the patched RTL synthesized for equivalence, then
``flow/b0/eco.tcl`` with ``flow/b0/slice.tcl`` on run slice-17's final database), at the pinned
12 threads, then ``signoff run signoff/rcu_slice_b0.toml --record``. Four versions of the ECO
route ran, each from the same A0 database; the last is the flow of this commit.

.. code-block:: text

   ECO route                                  freed nets   router's count            sign-off's check
   a  halo 2 um, 64 passes                    1,246        1,775 ... 5 (passes 8-64)  not run
   b  halo 2 um, 12 passes, then a route mend 1,246; 8     2; mend 619 ... 153       not run, stopped
   c  as b, second round also freeing the     1,662        2; 5,113 ... 681 after   not run, stopped
      held nets within 2 um of round 1's boxes             five passes
   d  as b, second round also freeing the     1,248        2; then 3                 227 route markers,
      nets that round 1's violations name                                           an LVS short
   e  halo 0: the changed nets, and rounds    5            13, 1, 0                  2 route markers
      as in d (none needed)

- The changes: no spare gate, four base-cell pins on other nets (``dsp_hold[0..3]_reg/D`` from
  ``any_lost`` to ``lost[0..3]``), five nets routed.
- The route mend (``flow/common/route_mend.tcl``) of the first round's result read 619 violations
  after its first pass: the ECO clears the cells' stored pin access before its route, so the
  mend's router found the held wires' pins off their new access points. It was stopped.
- Freeing every held net within 2 um of the changed pins or of the violations lets the ECO
  router report few violations, but sign-off's own route check, on the database after the held
  wires are put back, read 227 markers (106 corner spacing on M3, 38 on M2, end-of-line on M2, M4
  and M5), one LVS short (``_03680_`` to ``_03697_``), two clock pins at 64.0 ps against 60 ps at TT
  and one pin at 326.6 ps against 320 ps. That the router's own count missed them points to rules
  that it does not count against the held wires, which it reads as special shapes, so that the
  more nets are freed, the more such markers can stand; whether each marker stands between a
  freed and a held wire was not checked.
- With only the changed nets routed (``B0_FREE_HALO_UM = 0``) the router ended clean after three
  passes.

Sign-off of the last version: SIGNOFF FAIL, 27 checks passing, among them ``frozen`` (ports,
placement, base layers, pins, pin order, outline), equivalence to the patched RTL, the B0 bench
(random lanes 8.341 cycles a line), gate-level simulation, mutants, every mode and corner of
``slack``, clocks, slews, LVS and IR. Open or failing:

.. code-block:: text

   OPEN  routing  rules/Corner_Spacing/M3: 2: _02024_ and lost[2] at 11.799 69.870 um,
                  clknet_3_7_0__07498_ and lost[2] at 19.287 69.870 um
   FAIL  drc      rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
                  at (11.80, 69.87) in rcu_slice

Both are the new ``lost[2]`` wire's corners against held wires, the class of marker that the
router did not report in version d either. The project's comparison of the revisions (``scripts/compare_revisions.tcl``) on the
same databases:

.. code-block:: text

   placement: 22732 instances in A0, 22732 in B0, 0 differ
   change: 0 spare gates used, 4 base cell pins on other nets
   wires: 5 of 11621 nets new or rerouted in B0, 0 with pins and no wire
   cells: 169 in A0, 169 in B0, 0 leaf cell layouts differ
   layers that differ: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing,
     M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing
   PASS compare_revisions: rcu_slice

No layer below M1 differs. Next: a check of the ECO's own that finds such corners against the
held wires after they are put back, so that a further round can route the neighbours named
there; the top's B0 needs a routed A0 top first.
