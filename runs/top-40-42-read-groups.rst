top-40 to top-42: the line table's reads gathered by neighbouring lines
========================================================================

The build folder was lost with its machine again, so this session started empty. The slice and
its B0 were rebuilt from committed files first (run slice-18 and b0-04, below). Trials top-40,
top-41 and top-42 then ran on the rebuilt slice's views, at the pinned 12 threads, each in a
build folder of its own, beside a rebuild of the committed top flow (the placement of top-38 and
top-39). The spot, net and guide figures below come from short scripts run by hand on the
databases, which are not part of the repository.

Rebuild of the slice: runs slice-18 and b0-04
---------------------------------------------

``make slice-views`` from an empty build folder took 72 minutes (synthesis to views). Its
detailed route read 8,364, 2,193, 2,068, 327, 156, 62, 22, 22 and 0 violations, pass for pass
slice-17's, and ``signoff run signoff/rcu_slice.toml`` read SIGNOFF PASS (29 checks, 8
minutes) with setup +26.4 ps at SS and hold +5.0 ps at FF, slice-17's figures. ``make b0-slice``
then took 14 minutes, its checker read no marker after the last round, and ``signoff run
signoff/rcu_slice_b0.toml`` read SIGNOFF PASS (30 checks, 7 minutes).

Cause read on the committed flow's placement
--------------------------------------------

The committed flow placed the top exactly as in top-38 (placed setup -142.4 ps before the
placement's repair and -13.5 ps after it; -160.9 ps on the global-route wires). The nets with a
pin in the spot x 137.5 to 162.5 um, y 105 to 115 um, where top-37's route had left 442 of its
477 violations, sum to 42,623 um of half-perimeter, 71% of it on buffered nets: the anchored
owner warp registers (237 nets, 9,328 um), the victim select (160 nets, 6,372 um) and the
scheduler's candidate select (66 nets, 3,752 um). Traced gate by gate, the reads' first gates
pair lines from opposite ends of the table: the ``OA22x2`` that reads the candidate's
``owner_reg`` bit of line 5 takes the same bit of line 49, and stands at x = 153 um, between
line 5's column at x = 66 um and line 49's at x = 186 um; its victim twin pairs line 5 with
line 31. Synthesis had built every read and lookup tree from such pairs, so every gate of the
reads stood in the table's middle, whatever the line layout did with the registers.

Changes
-------

- top-40, the placement alone: the scheduler's ``candidate_select`` and the victim search's
  ``victim_select`` registers anchored in their lines' columns with the owner registers (nine
  registers a line over nine rows).
- top-42, the RTL alone: the line table's owner reads for the candidate and the victim, the
  victim search's read of the victim's stamp and stale flag, and each port's head lookup gather
  their ORs over groups of four neighbouring lines and then over four neighbouring groups, each
  level kept as wires (``(* keep *)``), so that synthesis cannot pair distant lines. The
  function is unchanged: ``scripts/equiv_modules.sh f2b6fdb rcu_line_table rcu_victim
  rcu_alloc`` proves each module equal to its text before the change (4,269, 1,055 and 3,328
  equivalence points proven); given a copy of the line table with one OR of the second level
  made an XOR, it fails with 15 unproven points. The bench's figures are unchanged. Synthesis
  gives 50,082 cells (7,645 um2) against 48,757 (7,581 um2).
- top-41, both.

Results to global route
-----------------------

.. code-block:: text

                                    committed   top-40     top-41     top-42
   placed setup before repair, ps   -142.4      -290.7     -137.1     -179.7
   placed setup after repair, ps    -13.5       -35.0      -6.1       -24.1
   global route: extra iterations   28          30         15         14
   global route: overflow edges     0           74         0          0
   global route: use of M2 to M7    37.3%       47.5%      29.7%      31.6%
   setup on its wires, ps           -160.9      -304.5     -74.9      -92.4
     (endpoints)                    (796)       (1,468)    (701)      (409)
   densest 25 x 10 um bin, mean
     use of M2 to M4                92.5%       -          74.1%      74.3%
   nets with a pin in the spot:
     half-perimeter                 42,623 um   60,246 um  27,245 um  -

In the committed placement three bins stand above 85% of M2 to M4 (92.5%, 87.4% and 87.2%, the
first at M2 100.7%, M3 83.7%, M4 93.2%); in top-41 none stands above 75%, and the band's rows
y 100 and y 110 peak at 74% and 72% against 87% and 93%:

.. code-block:: text

   mean use of M2 to M4, bins of 25 um from x = 0, rows y 100 and y 110
   committed  y 100:  31  38  54  71  75  83  87  75  54  46  35
              y 110:  16  44  57  57  80  87  93  62  55  57  22
   top-41     y 100:  24  35  60  65  72  74  73  71  50  29  21
              y 110:  18  42  53  44  69  72  66  49  47  37  18

Anchoring the selects alone (top-40) made it worse: with the reads still pairing distant lines,
their gates stayed in the middle and the selects' nets now ran there from every column. The
groups alone (top-42) took most of the gain; with the selects in their columns as well
(top-41) global route used 6% less wire and setup on its wires was 17.5 ps better. Top-41 is
kept, and the flow and RTL of this commit are its own; ``flow/cabinet_rcu/layout.mk`` differs
from the file that top-41 ran with in its comment alone.

Top-41 from the tree on
-----------------------

Top-41 went on through the committed stages (``make -f flow/top.mk top-route`` in its own
folder) while the records were written:

.. code-block:: text

                                          top-38 (committed flow)   top-41
   tree: clk port registers, of the mean  -36.2 .. +39.7 ps          -27.5 .. +46.9 ps (-28.0 .. +46.3 balanced)
   tree: setup after repair               -8.3 ps                    -33.7 ps
   tree: hold buffers (last pass)         1,615                      3,921
   route stage: global route              28 extra iterations        16 extra iterations, no overflow
   route stage: slews repaired            323                        75 (94 buffers)
   route stage: setup after repair        -102.5 ps (384)            -32.8 ps (784 endpoints)
   route stage: hold after repair         +10.0 ps                   +10.0 ps (367 hold buffers)
   route stage: time                      75 to 90 min               31 min
   detailed route, first passes           60,764                     38,994, 11,222
     (minutes)                                                       (32, 23)
   detailed route, all passes             stopped after pass 12      38,994, 11,222, 9,396, 1,054,
                                                                     173, 31, 2, 2, 0
   detailed route, time                   -                          90.7 min (DRT-0267), stage 97 min

Top-37, the best route before, read 50,270 and 18,953 after its first two passes. Top-41's
11,222 after the second pass lie along the table's rows, not in one spot: by 25 x 10 um bins
the row y 100 to 110 um holds 547 to 981 in each bin from x = 50 to 200 um, and the rest of the
band 0 to 446 each (``scripts/drc_regions.py``). The largest classes are end-of-line keep-out on
M2 (3,870), M3 spacing (1,438), M2 shorts (1,043) and M2 end-of-line spacing (827).
The route then fell to 1,054 after its fourth pass and ended with no violation after its ninth
(``Complete detail routing``, an empty ``5_route_drc.rpt``), in 90 minutes 39 seconds of
detailed routing by the router's own count, 97 minutes for the whole route step with the
filler cells, at the pinned 12 threads; a CI run shared the machine for about 20 minutes of it.
The ECO stage then ran on the extracted route (``make -f flow/top.mk top-final`` in the same
folder). By its own timing at SS, setup read -79.5 ps before its Vt swaps and -53.9 ps after
them (1,679 cells to a faster Vt, 371 paths still short of 5 ps), hold +1.7 ps, and 195 pins
over the 320 ps slew limit after its swaps; it balanced 45 late clock drivers. The final GDS
followed (``final: 337 s``). ``signoff run signoff/cabinet_rcu.toml --only
slack,clocks,electrical`` on it read setup -42.7 ps at SS in ``func`` (``wb_ready`` to
``wb_data[286]_reg/D``, 149 of 18,805 endpoints), the slack group's other 41 items passing, hold
among them, and 94 to 100 pins over the slew limit in each mode and corner (worst 373.7 ps at
slice 0's ``dsp_record[244]`` at SS); the output budget at ``scan_out[12]`` no longer fails, so
its pending row is removed. The clocks group had not finished when this record was closed, and
the other groups (DRC, LVS, IR, rtl and the rest) have not run on this route.

The tree now leaves 3,921 hold buffers in its last repair pass, against 1,615 in top-38; the
cause has not been read.

Mutants
-------

The change moved the text of the lookup's other-slot match, so the mutant draw took a new
mutant there, and it survived (26 of 30 caught): ``owner_slot[l] != lookup_slot`` inverted for
one port and one line (line 55 in the drawn netlist), so that the line table's search for the
warp's other slot reads the same slot instead there. Every second-line case of the bench let the
other slot's line reach the lookup through the update registers, in the same or the next cycle,
never through the line table, and no case met that port and line. ``test=apb`` now also runs
twelve rounds in which the first slots of 28 warps open lines and, 16 cycles later, each warp's
second slot asks on port (warp + round) % 4; rounds park 0, 18 or 36 fillers first, so that the
first lines stand on every part of the free list's order, and each round checks the
second-line counter against the reference model. A copy of the RTL with that match inverted for
line 55 on port 0, 1, 2 or 3 alone (built by hand, assertions left out as the mutant runs leave
them) fails ``test=apb`` in each case, and ``signoff run signoff/cabinet_rcu.toml --only
lock,design,bench,coverage,mutants`` at this commit reads 27 of 30 and 19 of 20 caught, lines
99.73% and branches 99.44%. The B0 bench passes on the patched copy (16 of 16).
