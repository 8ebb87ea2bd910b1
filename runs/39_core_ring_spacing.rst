.. =============================================================================
   39_core_ring_spacing.rst
   Chip core rings 5 um apart, and the own TopMetal2 deck
   =============================================================================

=============================================
Run 39: Core Rings 5 um Apart on TopMetal2
=============================================

The kit's DRC deck, run with its recommended rules on the chip's GDS of
commit cfe618f, reports rule TM2.bR (the kit's rule manual, section 5.25:
5.0 um of space between TopMetal2 lines of which at least one is wider than
5.0 um, where they run side by side for more than 50.0 um) at (1244.88,
337.82) and (1244.88, 2153.20). Run 39 finds the cause, moves the outer
core ring, adds an own deck for the rule to the chip's sign-off, and
rebuilds and signs off both levels at commit b0d6f17 from an empty build
folder, on this machine (15 cores, 47 GB).

1 Cause
=======

``flow/chip/pdn.tcl`` drew the two 10 um core rings 3 um apart
(``add_pdn_ring -spacings 3.0 -core_offsets 6.0``). On the north and south
sides both rings lie on TopMetal2 and run side by side from x = 338.72 to
2151.04 um. On the south side the outer ring's upper edge is at y = 336.32
and the inner ring's lower edge at 339.32. The two markers sit on the
midlines of these two 3 um gaps, at the middle of the run.

Neither check of the flow saw it:

* the sign-off's ``drc`` runs the kit's deck without its recommended rules;
* the kit's deck, with the recommended rules on, checks TM2.bR only as the
  separation of a wide line from a narrower one (``sep(tm2, wide)`` in its
  TopMetal2 table), so two wide lines side by side pass. Its tables
  ``topmetal2``, ``topmetal1``, ``topvia1`` and ``topvia2`` reported no
  marker on the grid stage's GDS with the 3 um rings.

2 Fix
=====

The rings stand 5 um apart (``-spacings 5.0``). Two placements were tried
on the grid stage's database, each written to GDS by
``flow/chip/gds.py`` and checked by the new deck (section 3):

==================================  ================================  ==========
Try                                 Effect                            Kept
==================================  ================================  ==========
core offset 4 um, spacing 5 um      the east and west VSS strap       no
                                    slots that start at the inner
                                    ring's edge grew from 49 to 51
                                    um, and broke TM2.bR at 3 places
core offset 6 um, spacing 5 um      inner VSS ring in place, outer    yes
                                    VDD ring 2 um towards the pads
==================================  ================================  ==========

With the kept placement the supply feed points of ``signoff/chip.toml``
and the stripe-end counts (VDD 15, VSS 25) are unchanged, the kit's four
tables above reported no marker, and the own deck found no pair. The outer
ring's lower edge on the south side is at y = 324.32 um, 4.32 um inside the
inner edge of the pad cells (y = 320). The picture pair
``runs/pictures/chip_ring_corner_3um.png`` and
``runs/pictures/chip_run39_ring_corner.png`` draws the south-west corner,
140 x 140 um from (290, 290), of the final GDS with the old and the new
rings (``flow/chip/picture.py`` with a window).

3 Own Deck
==========

``signoff/rules/topmetal2_wide_space.drc`` checks TM2.bR both ways: space
and notch between wide parts (those that survive an opening by half the
width), and the separation of any TopMetal2 line from a wide part, with a
projected run of more than 50.001 um, outside IND regions. The chip's
sign-off configuration names it in ``[decks] own``, so it runs as an item
of the chip's ``drc`` check. The lane draws nothing on TopMetal2.

It was run on these layouts (``scripts/own/run_deck.py``). The final GDS
of commit cfe618f was built in a second clone at that commit, from a copy
of this build's stages up to the grid stage with the 3 um rings.

=================================================  =====================================
Layout                                             Markers
=================================================  =====================================
grid stage's GDS, 3 um rings                       2, at (1244.88, 337.82) and
                                                   (1244.88, 2153.20)
grid stage's GDS, 5 um rings                       0
final GDS of commit cfe618f, 3 um rings            2, at the same two places
final GDS of run 39 (``make own-deck``)            0
planted, ``close`` (``make own-deck-selftest``)    2 (required)
planted, ``clear``                                 0 (required)
=================================================  =====================================

The planted layouts are two 10 um lines 3 um apart and a 10 um and a 4 um
line 3 um apart, each over 60 um, which must each give a marker, and four
that must give none: two 10 um lines 5 um apart, a 10 um and a 4 um line 3
um apart over 45 um, two 4 um lines 3 um apart, and two 4 um lines 3 um
apart that end on a 10 um line. CI runs the self-test.

The kit's tables ``topmetal2``, ``topmetal1``, ``topvia2`` and
``topvia1`` (``run_drc.py``, recommended rules on, density off) also
reported no marker on run 39's final GDS, in 173 s.

4 Steps
=======

The steps are listed below with the times from the files' dates. The
stages up to the chip's scan stage, whose inputs are the same at cfe618f
and b0d6f17, were built first from the empty folder, then the grid stage
was tried as in section 2, and ``make -j 4 signoff`` went on from the
kept grid stage at commit b0d6f17.

=================================================  ============  =======
Step                                               From, to      Minutes
=================================================  ============  =======
lane, synthesis to GDS and timing views            09:18, 09:50  32
chip, synthesis to the scan stage                  09:18, 09:50  32
chip grid stage, the two tries of section 2        09:50, 10:23  33
chip, placement to the sizing and final stages     10:27, 11:06  39
chip GDS, seal ring and fill                       11:06, 11:39  33
lane sign-off, beside the chip (``-j 4``)          10:28, 11:15  47
antenna deck, gate-level bench, probe faults       11:39, 12:24  45
chip sign-off (``-j 8``)                           11:39, 13:03  84
own checks (``own-final``) and flat timing         13:03, 13:23  20
=================================================  ============  =======

No input of a lane stage changed from run 38, and the lane's sign-off
figures equal run 38's. The chip's global route had no overflow and
its detailed route no violation. The routed repair read +0.109 ns of hold
at the fast corner and left +0.106 ns; the sizing stage then took setup
at the slow corner from -0.563 to +0.103 ns in one round, with 2 cells
changed.

5 Sign-Off
==========

The two sign-off runs are listed below beside run 38, whose chip had the
3 um rings.

===================================  ======================  ======================  ======================
Figure                               Lane, run 39            Chip, run 39            Chip, run 38
===================================  ======================  ======================  ======================
verdict                              SIGNOFF PASS, 29        SIGNOFF OPEN, 30        SIGNOFF OPEN, 30
                                     checks                  passed                  passed
setup, slow corner                   +0.131 ns               +0.103 ns               +0.046 ns
hold                                 +0.051 ns               +0.050 ns               +0.038 ns
power, workload, typical corner      17.740 mW               65.805 mW               65.811 mW
static IR drop                       0.050%                  0.445%                  not listed
synthesized cells                    20,446                  1,610                   1,610
standard-cell area                   392,350 um2             63,803 um2              63,936 um2
wire length                          972,067 um              475,157 um              473,306 um
mutants                              26 of 30                23 of 30 (listed row)   23 of 30 (listed row)
gate-level simulation                24 of 24                24 of 24                24 of 24
record                               21 of 21                22 of 22                22 of 22
DRC                                  1,177 s, clean          4,915 s, clean, with    4,048 s, clean
                                                             the own deck
===================================  ======================  ======================  ======================

The chip is open on its two listed rows alone: ``chip:mutants:all`` (the
same survivors 2, 6, 9, 15, 19, 27 and 31) and the ``tool:`` row
``chip:routing:top_layer``, which flagged the same 48 pad nets again. Its
``drc`` check held four items, the own deck's ``own/topmetal2_wide_space``
(``1 rules ran``) among them, and its ``grid`` check passed 11 of 11 with
the unchanged feed points. The chip's record rows for setup and hold slack
were renewed from this chip (``signoff run signoff/chip.toml --only slack
--record``, +0.103 and +0.050 ns), since the chip's route changed.

Beside the chip, the stricter antenna deck found no marker, the gate-level
bench passed its twelve runs, and the four probe faults were caught. The
own checks all passed with their self-tests failing as planted: reset
simulation, scan shift of 2,911 and 9,162 cells, scan enables, power from
RTL activity (idle 4.1%, one lane 36.3%), gate-level power (idle 8.2%, one
lane 39.9%, 99.0% of flops gated), IR drop on the LEF's resistances (lane
0.051%, chip 0.445%, 0.620% at 1.25 times full load, against 0.442% and
0.617% in run 38), port skew, floorplan, top layer, lane cell and lane
pins, and lane 0 draws 17.762 mW in the breakdown. Flat timing passed in
every mode and corner, across the lane pins (setup +0.071 ns, hold
+0.240 ns) and for the whole chip (setup +0.071 ns, hold +0.050 ns).

6 Not Run
=========

``make -j 4 handoff`` wrote the hand-off views of both levels from this
build into ``build/handoff/`` and read each back, and ``make
handoff-selftest`` failed on each of its planted faults. The pinout table
was not written again, since the pads and their cells are unchanged. The
chip's release run was not made.
The stages of section 4 ran in one build folder in two ``make`` commands,
not in one pass from an empty folder.

7 Excerpts
==========

The own deck on the final GDS of commit cfe618f, and on run 39's
(``make own-deck``)::

   marker TM2.bR: edge-pair: (338.72,336.32;2151.04,336.32)|(2151.04,339.32;338.72,339.32)
   marker TM2.bR: edge-pair: (338.72,2151.7;2151.04,2151.7)|(2151.04,2154.7;338.72,2154.7)
   TM2.bR       2 markers
   DECK FAIL: TM2.bR: 2 markers

   TM2.bR       0 markers
   deck topmetal2_wide_space.drc: no marker in singida_chip

The chip's ``drc`` check in ``build/signoff/chip/report.json``::

   own/topmetal2_wide_space  pass  1 rules ran
   gds/wires                 pass  0 shapes of the database are missing from the GDS
   gds/cells                 pass  0 cells differ between the GDS and the database
   deck                      pass  ran 863 KLayout rules, density

The last lines of the two sign-off runs::

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF OPEN chip (not signed off): 30 passed; open: mutants, routing; not applicable: frozen, rebuilt
