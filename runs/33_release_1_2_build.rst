=====================================================
Run 33: Release Build of Release 1.2
=====================================================

1 Run
=====

``make -j 4 signoff`` ran at commit d312641 from a clean checkout whose build
folder was empty, with the specification lock beside the checkout from the
start, on this machine (15 cores, 47 GB). Commit d312641 changes only the
texts of the two ``lane_eco`` rows of ``signoff/pending`` and a comment in
``signoff/lane_eco.toml`` from run 32's commits. The run rebuilt both frozen
levels to GDS, ran the lane ECO stage beside the chip's flow, then
``lane_eco``'s sign-off beside the chip ECO stage and the frozen chip's GDS,
then ``chip_eco``'s sign-off, and last the own checks (``own-final``) and
flat timing on the ECO databases.

Times from the files' dates and the logs are listed in the following table.

==================================================  ============  ==========
Step                                                From, to      Minutes
==================================================  ============  ==========
frozen lane, synthesis to GDS and three views       22:14, 23:08  54
lane ECO stage (``make lane-eco``)                  23:08, 23:38  30
``lane_eco`` sign-off, beside the chip              23:38, 00:43  65
frozen chip to its final database                   23:08, 23:48  40
frozen chip GDS (merge and fill), beside            23:48, 00:38  50
chip ECO stage (timing, merge, fill)                23:48, 00:39  51
``chip_eco`` sign-off                               00:43, 02:43  120
own checks and flat timing                          02:43, 03:05  22
==================================================  ============  ==========

``make signoff`` ended at 03:05 after 4 h 51 min, with exit status 0, where
run 31 took 5 h 6 min. The own floorplan check, which failed in run 31, now
passes with its list of unscanned flops (section 5).

The release runs (section 4) ran beside it in a second checkout of the same
commit that shares the build folder, each with its own ``--out``.

2 Repeat of Run 31
==================

Every database of this build equals run 31's (commit 0fbeec6), by SHA-256 of
the files, as listed in the following table.

=========================  ===========  ===========
File                       SHA-256      Equal to
=========================  ===========  ===========
``lane/synth.v``           294a8898     run 31
``lane/final.odb``         8025272f     run 31
``lane/final.v``           0f7a975a     run 31
``chip/synth.v``           a888fd12     run 31
``chip/final.odb``         517c8ba7     run 31
``chip/final.v``           8b083bca     run 31
``lane_eco/final.odb``     9670788e     run 31
``lane_eco/final.v``       873ea515     run 31
``chip_eco/final.odb``     a1e3b02a     run 31
``chip_eco/final.v``       58dc9123     run 31
=========================  ===========  ===========

The frozen and the ECO lane's LEF (7b9edab8, the same file for both) and
their three timing views each equal run 31's. The GDS files (``lane``,
``lane_eco``, the ECO lane cell ``demod_lane.gds``, ``chip`` and
``chip_eco``) differ from run 31's as files. Compared record by record with
the date fields of the library and structure headers blanked, by a one-off
script kept outside the repository, each equals its counterpart, as listed
in the following table.

===============================  ==========  ================  ===========
GDS                              Records     Digest            Equal to
===============================  ==========  ================  ===========
``lane/final.gds``               2,885,396   bb1ddc47429c00cf  run 31
``lane_eco/final.gds``           2,891,811   b0660a67ddcb83b9  run 31
``lane_eco/demod_lane.gds``      2,891,811   b0660a67ddcb83b9  run 31
``chip/final.gds``               16,283,705  ed1c17874dd2fcc3  run 31
``chip_eco/final.gds``           16,285,756  02ad50129cd9fb04  run 31
===============================  ==========  ================  ===========

The same comparison tells the frozen lane's GDS from the ECO lane's and the
frozen chip's from the ECO chip's. The lane ECO stage's report repeats run
31's::

    lane eco    slow  setup WNS   0.164 ns TNS     0.000 ns, hold WNS   0.168 ns TNS    0.000 ns
    lane eco    fast  setup WNS   3.271 ns TNS     0.000 ns, hold WNS   0.033 ns TNS    0.000 ns
    patch cells                      32
    cells removed                     5
    timing repair cells               1
    nets rerouted                    88
    router violations                 0
    antenna nets                      0

3 Sign-off
==========

3.1 Verdicts and Figures
------------------------

The figures are taken from ``build/signoff/lane_eco/report.json`` and
``build/signoff/chip_eco/report.json`` of this run, on the kit's
standard-cell Liberty at every corner. Each figure equals run 31's and run
32's, apart from the bench's own run time.

=========================  ===============================  ==========================================
Figure                     ``lane_eco``                     ``chip_eco``
=========================  ===============================  ==========================================
verdict                    SIGNOFF OPEN: mutants, goals     SIGNOFF OPEN: mutants, routing,
                                                            levels
checks passed              29, 3 not applicable             30, 1 not applicable
setup (slow corner)        +0.164 ns                        +0.286 ns
hold (fast corner)         +0.0335 ns                       +0.108 ns
power (typical)            18.004 mW                        66.768 mW
static IR drop             0.054%                           0.450%
cell area                  389,949 um2                      64,604 um2
synthesized cells          20,278                           1,622
timed endpoints            35,946                           4,835
``[frozen]``               7 of 7; 33 added, 0 moved,       21 of 21; 0 added, 0 moved, 0 rerouted
                           93 rerouted
mutants caught             25 of 30, control 19 of 20       23 of 30, control 19 of 20
DRC, LVS, antennas         pass                             pass (DRC 7,037 s)
gate-level simulation      24 of 24                         24 of 24
``record``                 21 of 21                         22 of 22
=========================  ===============================  ==========================================

3.2 ``lane_eco``
----------------

``lane_eco`` is SIGNOFF OPEN with 29 checks passing and two open, each a
row of ``signoff/pending``, which the command prints with the row's text::

    OPEN  mutants      1 of 2 items passed, 3889 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside) [open: listed miss at 25 of 30 ...]
    OPEN  goals        2 of 3 items passed, 0 s
            fail nets_rerouted: 93 (at most 90) [open: listed miss at 93 rerouted nets ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN lane_eco (not signed off): 29 passed; open: mutants, goals; not applicable: rebuilt, levels, faults

The five survivors of the draw of all modules are those of runs 29 to 32
(mutants 12, 13, 15, 20 and 29, testbench document, section 9.5), and the
control draw's one survivor is mutant 98.

3.3 ``chip_eco``
----------------

+0.108 nsIP

4 Release Runs
==============

The release runs (``signoff run --release``) ran in the second checkout
beside ``make signoff``::

    signoff run signoff/lane_eco.toml --release -j 4 --out build/signoff/lane_eco_release    # 23:38 to 00:33
    signoff run signoff/chip_eco.toml --release -j 4 --out build/signoff/chip_eco_release    # 00:43 to 02:45

Under the release bars nothing may be open. Each row that the whole run
prints as OPEN, because ``signoff/pending`` lists it, the release run prints
as FAIL, with the same figure and the row's text, and the verdict is SIGNOFF
FAIL (exit 1). Every other check passes or is not applicable in both runs,
as listed in the following table.

==============================  ===============================  ======================================
Figure                          ``lane_eco``, ``--release``      ``chip_eco``, ``--release``
==============================  ===============================  ======================================
verdict                         SIGNOFF FAIL (exit 1)            SIGNOFF FAIL (exit 1)
failed                          mutants, goals                   mutants, routing, levels
checks passed                   29, 3 not applicable             30, 1 not applicable
setup, hold                     +0.164 ns, +0.0335 ns            +0.286 ns, +0.108 ns
mutants caught                  25 of 30, control 19 of 20       23 of 30, control 19 of 20
``record``                      21 of 21                         22 of 22
time                            23:38 to 00:33, 55 min           00:43 to 02:45, 122 min
==============================  ===============================  ======================================

The lines of the ``lane_eco`` release run that differ from the whole run::

    FAIL  mutants      1 of 2 items passed, 3265 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside) [open: listed miss ...]
    FAIL  goals        2 of 3 items passed, 0 s
            fail nets_rerouted: 93 (at most 90) [open: listed miss ...]
    SIGNOFF FAIL lane_eco (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults

The ``chip_eco`` release run printed as FAIL the three items that its whole
run prints as OPEN::

    FAIL  routing      5 of 6 items passed, 818 s
    FAIL  mutants      1 of 2 items passed, 5881 s
    PASS  drc          3 of 3 items passed, 7137 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail demod_lane: build/signoff/lane_eco/report.json says OPEN [open: listed at the block's level]
    SIGNOFF FAIL chip_eco (not signed off): 30 passed; failed: mutants, routing, levels; not applicable: rebuilt

Its ``levels`` item reads the lane's whole run (``build/signoff/lane_eco``),
not the lane's release run. Every figure of both release runs equals that
of the whole run of the same level.

5 Own Checks and Flat Timing
============================

The last step of ``make signoff`` is ``make -k LANE_BUILD=build/lane_eco
CHIP_BUILD=build/chip_eco CHIP_SIGNOFF=build/signoff/chip_eco
LANE_SIGNOFF=build/signoff/lane_eco own-final flat-timing``. Every own check
passed::

    SCAN ENABLE PASS: with scan_en low every scan data pin is deselected      (lane, chip)
    RESET SIM PASS: no lane output X or Z after reset
    RESET SIM PASS: no chip output X or Z after reset
    SCAN SHIFT PASS: 2 chains, 2878 cells shift as described
    SCAN SHIFT PASS: 6 chains, 9063 cells shift as described
    CLOCK GATING PASS: 99.0% of flops behind a clock gate (at least 90%)
    PORT SKEW PASS: every port register within 0.300 ns of the mean          (slow, fast)
    TOP LAYER PASS: every signal wire is on TopMetal1 or below, none crosses the keep-out, ...
    PASS  floorplan_lane/density: free-area density 66.0% (at most 68%)
    PASS  floorplan_lane/scan_flops: 2878 of 2879 flops are scan flops, 1 left out as listed (hold_released$_SDFFE_PN0P_)
    PASS  floorplan_lane/scan_chains: 2 of 2 chains traced, [1439, 1439] flops (lengths within 10%)
    PASS  floorplan_chip/utilization: 53.8% after scan, tree and repair (53 +- 1.5); 53.8% as placed
    FLOORPLAN CHECK PASS
    LANE CELL PASS: demod_lane in build/chip_eco/final.gds equals build/lane_eco/demod_lane.gds, shape for shape on every layer
    POWER PASS: idle 4.2%, one lane 36.3% of full load, shared over lane 0.14
    GATE POWER PASS: idle 8.3%, one lane 39.9% of full load, 100.0% of pins annotated, 99.0% of flops gated
    IR DROP PASS: lane 0.054%, chip 0.450%, 0.631% at 1.25 times full load

The four self-tests of the run failed as intended: the floorplan check on an
unlisted and on a stale entry of the list of unscanned flops, and the lane
cell check on a lane copy with one Metal2 shape moved by 5 nm and on the
frozen chip's GDS.

Flat timing on the sign-off netlists and parasitics of both ECO levels
passes in every mode and corner, with the figures of runs 31 and 32::

    flat func     slow  whole chip: setup WNS    0.179 ns TNS      0.000 ns, hold WNS    0.168 ns
    flat func     fast  whole chip: setup WNS    5.197 ns TNS      0.000 ns, hold WNS    0.034 ns
    flat shift    fast  whole chip: setup WNS   17.650 ns TNS      0.000 ns, hold WNS    0.033 ns
    pass  views vs flat: 8 modes and corners

Across the lane pins the worst setup is +0.418 ns and the worst hold
+0.227 ns, with no failing path, and no lane pin passes on the views and
fails flat.

6 Picture, Pinout and Hand-off
==============================

The routed chip picture of the README (``runs/pictures/chip_eco_route.png``)
was drawn from this run's ECO chip GDS::

    $PYTHON_EXE flow/chip/picture.py build/chip_eco/final.gds singida_chip runs/pictures/chip_eco_route.png
    runs/pictures/chip_eco_route.png: 1200 x 1200 px, 2490.0 x 2490.0 um

The pinout document was written again from the ECO chip's database in the
second checkout, once the database existed::

    make LANE_BUILD=build/lane_eco CHIP_BUILD=build/chip_eco pinout PINOUT_RUN="run 33"
    wrote doc/pinout.rst: 62 pads, 14 of them supply pads

Only the run's name changed in the document. The hand-off of the ECO design
was made in the second checkout, at commit d312641, once ``chip_eco``'s
sign-off had ended::

    make -j 4 LANE_BUILD=build/lane_eco CHIP_BUILD=build/chip_eco handoff            # 62 s, rc 0
    make LANE_BUILD=build/lane_eco CHIP_BUILD=build/chip_eco handoff-selftest        # 12 s, rc 0

The manifest (``build/handoff_eco/MANIFEST``) names commit d312641 (clean),
the chip database a1e3b02a... with the parasitics of sign-off run
``build/signoff/chip_eco`` (OPEN), the lane database 9670788e... with those
of ``build/signoff/lane_eco`` (OPEN), and no stale stage. Every view was
read back, and the self-test failed as it should on each cut view, on an
SDC naming a missing port and on a bad manifest.

7 Continuous Integration Time
=============================

The requirements aim CI at 20 minutes. ``make -j 3 ci`` took 1,425 and
1,494 s in run 32's CI runs, with nothing else on the machine. In a clean
clone of commit d312641 beside this run (``.ci/run`` with an empty HOME, at
a lower priority than the build) it took 1,799 s, from 22:14:43 to 22:44:42.
Its parts ended as listed in the following table.

================================================================  ========
Part                                                              Ended
================================================================  ========
``lane`` and ``chip``, ``--only lock,design,bench`` (``-j 4``)    22:16:54
flow to placement, early runs, floorplan and scan-enable checks   22:18:19
``lane_eco``, ``--only lock,design,bench,mutants,coverage``       22:43:13
``chip_eco``, the same and ``faults``                             22:44:42
================================================================  ========

So the two ECO runs are CI's time. Each builds the ECO bench and runs its
twelve runs for ``bench`` and, beside them, for ``coverage`` (to 22:26),
then draws 50 mutants and runs the bench on each until a run fails (to
22:43), and the chip's run ends with the planted faults (115 s). The
project's own targets patch the sources once (``make eco-sources``) and
build each level's flow once. Each sign-off configuration builds its own
bench, which is the command's work and not repeated by the project.

Two trials changed only the thread counts (``-j 7`` for the two ECO runs,
``-j 1`` for the frozen ones) and ``make -j 5 ci``, on the same commit in
clean clones with an empty HOME:

==========================================  ============  ========  ==========================
Trial                                       From, to      Seconds   Load beside it
==========================================  ============  ========  ==========================
lower priority, beside the lane's flow      22:48, 23:06  1,067     this run's flow stages
full priority, beside the chip's DRC        02:28, 02:48  1,159     this run's DRC, own checks
==========================================  ============  ========  ==========================

Both passed, and every mutant verdict of both ECO draws equals that of the
run with the present settings. A separate ``--only faults`` run of
``chip_eco`` took 6 minutes alone, since it builds its own bench, so running
it beside the mutants was not kept.

8 Not Run and Open
==================

* Release 1.2 is not signed off. ``lane_eco`` is OPEN on ``mutants`` (25
  of 30 against 26) and ``goals`` (``nets_rerouted`` 93 against 90), both
  listed misses, and ``chip_eco`` on ``mutants`` (23 of 30), the ``tool:``
  row ``routing:top_layer`` and ``levels``.
* The release runs fail on those rows alone, as the release bars allow
  nothing open.
* The 20 patch cells that only ``hold_released`` observes are not tested by
  scan (``flow/lane_eco/unscanned.txt``).
* The stricter antenna deck was not run on this run's GDS. Run 32 ran it on
  run 31's ECO chip GDS, which this run's equals record by record, and found
  only run 24's lane net at 200.32. The sign-off command's notes on this kit
  say that a ratio up to 220 against the limit of 200 may stand on that
  deck.
* ``make gate-bench`` and ``make probe-faults`` were not run again; run 32
  ran them on the same netlists and sources.
* The build was repeated on this machine only.
* CI takes more than 20 minutes with the present thread counts (section 7).
