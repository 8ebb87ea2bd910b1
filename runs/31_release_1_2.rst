=====================================================
Run 31: Clean Build of the Lane ECO, Release 1.2
=====================================================

1 Run
=====

``make -j 4 signoff`` ran at commit 0fbeec6 from a checkout whose build
folder was empty, with the specification lock beside the checkout from the
start, on this machine (15 cores, 47 GB). It rebuilt both frozen levels to
GDS with release 1.1's scripts, ran the lane ECO stage beside the chip's
flow, then ``lane_eco``'s sign-off beside the chip ECO stage and the frozen
chip's GDS, then ``chip_eco``'s sign-off, and last the own checks
(``own-final``) and flat timing on the ECO databases.

Times from the files' dates and the logs:

==================================================  ============  ==========
Step                                                From, to      Minutes
==================================================  ============  ==========
frozen lane, synthesis to GDS and three views       11:13, 12:16  63
lane ECO stage (``make lane-eco``)                  12:16, 12:50  34
``lane_eco`` sign-off, beside the chip              12:50, 14:01  71
frozen chip to its final database                   12:16, 13:03  47
frozen chip GDS (merge and fill), beside            13:03, 14:00  57
chip ECO stage (timing, merge, fill)                13:03, 14:01  58
``chip_eco`` sign-off                               14:01, 16:02  121
own checks and flat timing                          16:02, 16:19  17
==================================================  ============  ==========

``make signoff`` ended at 16:19 after 5 h 6 min, with exit status 2: the
``chip_eco`` sign-off ended FAIL (section 3) and the own floorplan check
failed on the ECO lane (section 4).

The release runs (section 5) ran beside it in a second checkout of the same
commit that shares the build folder.

2 Repeat of Run 30
==================

Every database of this build equals the one of run 30 from which release
1.2's figures were first taken (the frozen levels of run 26 and ECO build
30d), by SHA-256 of the files:

=========================  ===========  =====================================
File                       SHA-256      Equal to
=========================  ===========  =====================================
``lane/synth.v``           294a8898     run 26
``lane/final.odb``         8025272f     run 26
``chip/synth.v``           a888fd12     run 26
``chip/final.odb``         517c8ba7     run 26
``lane_eco/final.odb``     9670788e     build 30d
``lane_eco/final.v``       873ea515     build 30d
``chip_eco/final.odb``     a1e3b02a     run 30 (chip on 30d)
=========================  ===========  =====================================

The frozen and the ECO lane's LEF and their three timing views each equal
their counterparts, and the ECO lane's LEF equals the frozen lane's. The four GDS files
(``lane``, ``lane_eco``, ``chip``, ``chip_eco``) differ from run 26's and
run 30's as files. Compared record by record with the date fields of the
library and structure headers blanked (a one-off script, kept outside the
repository), each equals its counterpart; the same comparison tells the
frozen lane's GDS from the ECO lane's.

The lane ECO stage's report (``build/lane_eco/reports/eco_summary.txt``)
repeats build 30d's::

    lane eco    slow  setup WNS   0.164 ns TNS     0.000 ns, hold WNS   0.168 ns TNS    0.000 ns
    lane eco    fast  setup WNS   3.271 ns TNS     0.000 ns, hold WNS   0.033 ns TNS    0.000 ns
    patch cells                      32
    cells removed                     5
    timing repair cells               1
    nets rerouted                    88
    router violations                 0
    antenna nets                      0

with two more routing sessions (24 nets, then one) and the rewired port at
``bit_valid`` 2.433 ns against the frozen lane's 2.412 ns.

3 Sign-off
==========

Figures from ``build/signoff/lane_eco/report.json`` and
``build/signoff/chip_eco/report.json`` of this run, on the kit's
standard-cell Liberty at every corner.

=========================  ===============================  ==========================================
Figure                     ``lane_eco``                     ``chip_eco``
=========================  ===============================  ==========================================
verdict                    SIGNOFF OPEN: mutants, goals,    SIGNOFF FAIL: record (a stale pending
                           record                           row, below); open: mutants, routing,
                                                            levels
checks passed              28, 3 not applicable             29, 1 not applicable
setup (slow corner)        +0.164 ns                        +0.286 ns
hold (fast corner)         +0.0335 ns                       +0.108 ns
power (typical)            18.004 mW                        66.768 mW
static IR drop             0.054%                           0.450%
cell area                  389,949 um2                      64,604 um2
synthesized cells          20,278                           1,622
timed endpoints            35,946                           4,835
excepted pairs             0                                3,284
``[frozen]``               7 of 7; 33 added, 0 moved,       21 of 21; 0 added, 0 moved, 0 rerouted
                           93 rerouted
mutants caught             25 of 30, control 19 of 20       23 of 30, control 19 of 20
DRC, LVS, antennas         pass                             pass (DRC 6,913 s)
gate-level simulation      24 of 24                         24 of 24
=========================  ===============================  ==========================================

``lane_eco`` is SIGNOFF OPEN with 28 checks passing and three open, each a
row of ``signoff/pending``::

    OPEN  mutants      1 of 2 items passed, 4225 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    OPEN  goals        2 of 3 items passed, 0 s
            fail nets_rerouted: 93 (at most 90)
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lane_eco: run once with --record, and commit it
    SIGNOFF OPEN lane_eco (not signed off): 28 passed; open: mutants, goals, record; not applicable: rebuilt, levels, faults

The five mutant survivors are those of runs 29 and 30: ``read_pending`` of
the coefficient RAM's wrapper stuck at 1, ``read_data`` of the sample and
survivor RAM wrappers never reset, the matched filter's ``partial_valid``
never reset, and bit 6 of the sample buffer's RAM address stuck at 1 on
start. The control draw catches 19 of 20. Sign-off's ``[frozen]`` figures
are 33 cells added (goal at most 40), 5 removed, none resized and none
moved (goal 0), and 93 nets rerouted (goal at most 90). The stage added
32 patch cells, one hold buffer and four antenna diodes.

``chip_eco`` passes 29 checks, among them ``frozen`` (21 of 21: the chip's
netlist, clock tree, placement, pins and every routing layer equal release
1.1's), ``equiv``, ``slack`` (84 of 84), ``drc`` with the lane as a black
box whose own run passed it, ``lvs`` (25 of 25), IR, power and the planted
faults. Its power now counts each lane with ``lane_eco``'s 18.004 mW: run
30's 12.756 mW came from a chip run that started before the lane's report
existed, and 12.756 + 3 x 18.004 = 66.768 mW. Open are ``mutants`` (the
seven survivors of release 1.1), ``routing:top_layer`` (the ``tool:`` row,
the same 48 pad nets) and ``levels``, which finds ``lane_eco`` OPEN on its
listed rows.

Its ``record`` check failed. The run read ``signoff/pending`` before
the row ``chip_eco:record`` was removed from the working tree at 15:16, and
read ``runs/signoff.csv`` when it reached ``record``, after the chip's
figures had been written into the working tree at 15:15 (section 5). 22 of
the check's 23 items passed, and it failed on the pending row alone::

    FAIL  record       22 of 23 items passed, 0 s
            fail pending/*: nothing fails under the pending row chip_eco:record: remove the row
    SIGNOFF FAIL chip_eco (not signed off): 29 passed; failed: record; open: mutants, routing, levels; not applicable: rebuilt

The working tree was changed while the run read it; that is a fault of this
run, not of the design. No whole ``chip_eco`` run has been made with the
written rows and without the pending row.

4 Own Checks and Flat Timing
============================

``make -k LANE_BUILD=build/lane_eco CHIP_BUILD=build/chip_eco
CHIP_SIGNOFF=build/signoff/chip_eco LANE_SIGNOFF=build/signoff/lane_eco
own-final flat-timing``, the last step of ``make signoff``::

    SCAN ENABLE PASS: with scan_en low every scan data pin is deselected      (lane, chip)
    RESET SIM PASS: no lane output X or Z after reset
    RESET SIM PASS: no chip output X or Z after reset
    SCAN SHIFT PASS: 2 chains, 2878 cells shift as described
    SCAN SHIFT PASS: 6 chains, 9063 cells shift as described
    CLOCK GATING PASS: 99.0% of flops behind a clock gate (at least 90%)
    PORT SKEW PASS: every port register within 0.300 ns of the mean          (slow, fast)
    TOP LAYER PASS: every signal wire is on TopMetal1 or below, none crosses the keep-out, ...
    LANE CELL PASS: demod_lane in build/chip_eco/final.gds equals build/lane_eco/demod_lane.gds, shape for shape on every layer
    POWER PASS: idle 4.2%, one lane 36.3% of full load, shared over lane 0.14
    GATE POWER PASS: idle 8.3%, one lane 39.9% of full load, 100.0% of pins annotated, 99.0% of flops gated
    IR DROP PASS: lane 0.125%, chip 0.450%, 0.665% at 1.25 times full load
    FAIL  floorplan_lane/scan_flops: 2878 of 2879 flops are scan flops
    FLOORPLAN CHECK FAIL

The lane cell check's self-test failed as it should on a lane copy with one
Metal2 shape moved by 5 nm and on release 1.1's chip GDS.

The floorplan check fails on the ECO lane, on one item: the lane has 2,879
flops and 2,878 scan flops. The new register ``hold_released`` was left out
of the scan chains (design review, row E3), and the check counts every flop
of the lane against the scan flops without an exception for it. Every other
item of the check passes, among them the lane's free-area density (66.0%
against at most 68%), the chain lengths (1,439 and 1,439 flops, within 10%)
and the chip's utilization (53.8%). The check was not run on the ECO
databases before this run. It stays a listed miss: the check has no list of
flops left out with a reason, and it was not changed here.

Flat timing on the sign-off netlists and parasitics of both ECO levels
passes in every mode and corner::

    flat func     slow  whole chip: setup WNS    0.179 ns TNS      0.000 ns, hold WNS    0.168 ns
    flat func     fast  whole chip: setup WNS    5.197 ns TNS      0.000 ns, hold WNS    0.034 ns
    flat shift    fast  whole chip: setup WNS   17.650 ns TNS      0.000 ns, hold WNS    0.033 ns
    pass  views vs flat: 8 modes and corners

Across the lane pins the worst setup is +0.418 ns and the worst hold
+0.227 ns, with no failing path, and no lane pin passes on the views and
fails flat. The whole chip read flat gives setup +0.179 ns and hold
+0.033 ns (``shift``, fast corner), the figures of run 30.

The own IR check gives the chip 0.450% and 0.665% at 1.25 times full load,
where run 26 gave 0.983% and 1.331% on release 1.1's chip, whose power grid
and cells are the same. The cause of the difference was not looked into in
this run; both pass.

5 Record and Release Runs
=========================

The recorded figures of ``lane_eco`` and ``chip_eco`` in ``runs/signoff.csv``
were written from run 31's databases, in a second checkout of commit 0fbeec6
that shares the build folder, by runs with ``--record`` of the checks that
give them::

    signoff run signoff/lane_eco.toml --record -j 3 --out build/signoff/lane_eco_record \
        --only bench,size,placement,routing,power,slack,constrained,exceptions    # 14:16 to 14:34
    signoff run signoff/chip_eco.toml --record -j 3 --out build/signoff/chip_eco_record \
        --only bench,size,placement,routing,power,slack,constrained,exceptions    # 14:45 to 15:14

They wrote 19 figures of the lane and 20 of the chip, with the figures of
``make signoff``'s runs (section 3). Both ended FAIL on ``record`` alone,
since a pending row still named it (and the chip's routing row stayed open);
the rows ``lane_eco:record`` and ``chip_eco:record`` were then removed from
``signoff/pending``. ``make signoff``'s own runs had started before the rows
existed, so ``record`` is open in their reports; no whole run has compared
run 31's figures with the written rows.

The release runs (``signoff run --release``) ran in the first checkout of
commit 0fbeec6 beside ``make signoff``:

==============================  ===========================  ======================================
Figure                          ``lane_eco``, ``--release``  ``chip_eco``, ``--release``
==============================  ===========================  ======================================
verdict                         SIGNOFF FAIL (exit 1):       SIGNOFF FAIL (exit 1): mutants,
                                mutants, goals, record       routing, levels, record
checks passed                   28, 3 not applicable         29, 1 not applicable
setup, hold                     +0.164 ns, +0.0335 ns        +0.286 ns, +0.108 ns
mutants caught                  25 of 30, control 19 of 20   23 of 30, control 19 of 20
time                            12:58 to 14:00, 62 min       14:01 to 16:17, 2 h 16 min
==============================  ===========================  ======================================

Under the release bars an open item fails. Both runs failed on the rows of
``signoff/pending`` and on ``record``, since the checkout they ran in had
no recorded rows of the ECO; ``chip_eco``'s ``levels`` fails because
``lane_eco`` is OPEN. Neither was run again after the rows were written.

6 Hand-off and Pinout
=====================

The pinout document was renewed from the ECO chip's database::

    make LANE_BUILD=build/lane_eco CHIP_BUILD=build/chip_eco pinout PINOUT_RUN="run 31"
    wrote doc/pinout.rst: 62 pads, 14 of them supply pads

The pad table is unchanged; the source database and its SHA-256
(a1e3b02a...) and the run are renewed.

The hand-off of the ECO design was made at commit af25f7a, which holds this
record's figures, in a fresh clone with run 31's build folder::

    make -j 4 LANE_BUILD=build/lane_eco CHIP_BUILD=build/chip_eco handoff            # 56 s, rc 0
    make LANE_BUILD=build/lane_eco CHIP_BUILD=build/chip_eco handoff-selftest        # 9 s, rc 0

The manifest (``build/handoff_eco/MANIFEST``) names commit af25f7a (clean),
the chip database a1e3b02a... with the parasitics of sign-off run
``build/signoff/chip_eco`` (FAIL), the lane database 9670788e... with those
of ``build/signoff/lane_eco`` (OPEN), and no stale stage. Every view was
read back: both GDS (the chip with seal ring, fill and the empty keep-out),
both LEF (lane 79 signal pins, chip 48), the three lane timing views with
``rst_n`` as recovery and removal, the netlists, SPEF and SDC. The self-test
failed as it should on each cut view, on an SDC naming a missing port and
on a bad manifest.

7 Open
======

* ``lane_eco`` is OPEN on ``mutants`` (25 of 30 against 26) and ``goals``
  (``nets_rerouted`` 93 against 90), the rows of ``signoff/pending``, so it
  cannot pass sign-off with this bench and this goal.
* ``chip_eco``'s verdict is FAIL on ``record`` through the stale pending row
  (section 3); a whole run at the commit that holds the recorded rows was
  not made, nor a release run after them.
* The own floorplan check fails on the ECO lane's scan flops (section 4).
* The own IR figure of the chip differs from run 26's (section 4); not
  looked into.
* ``release-1.2`` is not tagged.
