=====================================================
Run 26: Repeatable Clean Rebuild and Release 1.1
=====================================================

1 Cause
=======

A clean checkout of release 1.0 (commit 60f3075) built into an empty folder on
another machine of the same kind gave the chip SIGNOFF FAIL on the record:
3,340 excepted endpoint and mode pairs against the 3,348 recorded from run 22,
and 4,863 timed endpoints against 4,867, with the same constraints. Its audit
files put the whole difference under the ``rst_n`` bound of the ``shift`` and
``capture`` modes, 441 ends against run 25's 443 on each of its two lines.

The ends of that bound were listed in an OpenSTA session on run 25's chip
database, read as sign-off reads it (script kept outside the repository). Of
the 443 ends in ``shift``, 429 are register reset pins and 3 the lanes'
``rst_n`` pins. The other 11 drive nothing: 7 antenna diodes that the router
placed (``ANTENNA_9`` to ``ANTENNA_54``), the 3 diodes at the lanes' reset
pins and the pin of the ``rst_n`` bond pad. In ``func`` the bound had 46 ends,
of which 3 were router diodes. OpenSTA ends a path under ``set_max_delay``
without ``-to`` at every pin that drives nothing, so each diode that the
router places on a reset net adds one excepted and one timed end in every
mode. The router places a different number of them from one build to the
next, which accounts for the 8 pairs and 4 ends.

The routing itself differed between builds for a second reason. The lane's
scan stage removed the two tie nets of the scan outputs in the order of their
Tcl handles, which sort by memory address. In run 22's scan netlist the two
scan-out port nets took each other's ids (``net1360`` and ``net1361``) against
the netlist that this machine gives, so every later stage worked from a
different net order. Placement, the scan chains and the clock tree were the
same in both, and the lane's detailed routing was the first stage to differ.

The clock tree stage clones a clock gate whose sinks lie farther apart than
its wire-length limit. On the chip it clones the ADC capture's core-clock gate
(``u_core.u_adc_capture.u_core_gate``), whose two sinks lie 1,700 um apart in x,
and the clone adds a timed end (its ``GATE`` pin) in each mode. It depends on
placement alone, and it is present in runs 22 to 26.

2 Fixes
=======

The changes below were made before the rebuild.

==================================  ===================================================================
Change                              Effect
==================================  ===================================================================
``rst_n`` bounds name their ends    ``-to`` the registers' reset pins and the lanes' ``rst_n`` pins in
                                    every mode, so no diode, bond pad pin or blocked gate input is an
                                    end. Run 25's databases: ``shift`` 443 to 432 ends, ``func`` 46 to
                                    41, excepted pairs 3,348 to 3,284, timed ends 4,867 to 4,835
lane scan stage                     tie nets removed in order of name, so net ids repeat
sign-off Liberty                    every corner at both levels times with the kit's standard-cell
                                    Liberty (revision 0.1.4), which the flow optimizes against
record                              renewed from run 25's databases on revision 0.1.4 before the
                                    rebuild (commit 447e3e6)
==================================  ===================================================================

On run 25's databases the Liberty change moved sign-off's figures as follows.

===========  ===================  ===================
Figure       Revision 0.1.3       Revision 0.1.4
===========  ===================  ===================
lane setup   +0.360 ns            +0.205 ns
lane hold    +0.035 ns            +0.009 ns
lane power   17.669 mW            18.015 mW
chip setup   +0.201 ns            +0.066 ns
chip hold    +0.126 ns            +0.112 ns
chip power   65.657 mW            65.695 mW
===========  ===================  ===================

3 Rebuild
=========

Run 26 is ``make -j 4 signoff`` from a fresh clone of commit fe5bf8e into an
empty build folder, with the specification lock beside the clone from the
start. A second clone of the same commit built the lane alone from another
empty folder beside it (``make gds-lane abstract-lane``, at a lower priority)::

    git clone ... && make -j 4 signoff                  # run 26, fe5bf8e, empty build folder
    git clone ... && make gds-lane abstract-lane        # second lane build, fe5bf8e, empty build folder

The two lane builds gave byte-identical checkpoints and views at every stage,
from the synthesized netlist through the routed ECO, the final netlist, DEF
and LEF. Their GDS files differ only in the header's date, and KLayout's
layout comparison finds them equal.

================================  ==================  ==================
File                              Run 26              Second build
================================  ==================  ==================
``synth.v``                       294a8898            294a8898
``5_place.odb``                   bd8c61ab            bd8c61ab
``scan.v``                        53b3ee5f            53b3ee5f
``6_cts.odb``                     e5e91539            e5e91539
``8_route.odb``                   35f07e58            35f07e58
``final.odb``                     8025272f            8025272f
``final.v``                       0f7a975a            0f7a975a
================================  ==================  ==================

The lane of run 26 has the cell area of run 20 and of the clean rebuild of
release 1.0 on another machine (389,668 um2). Timed on the platform's
revision 0.1.3, as sign-off read it before this run (``signoff run
signoff/lane.toml --only timing`` with the earlier corner entries, on run 26's
databases), it gives setup +0.342 ns and hold +0.039 ns, the figures of run 20
and of that rebuild. Run 22's lane, with the scan-out nets in the other order,
gave +0.360 ns and +0.035 ns. The drift that the README of release 1.0 put
down to the machine is therefore the net order of the scan stage. A rebuild
on another machine was not run at fe5bf8e.

Times from the files' dates: lane flow 56 minutes, lane sign-off 69 minutes
beside the chip's flow, chip flow 109 minutes (its fill 54 minutes),
chip sign-off 123 minutes, own checks and flat timing
15 minutes (``make -j 4 signoff``, 5 h 5 min in all).

4 Sign-off
==========

Figures from ``build/signoff/*/report.json`` of run 26, on the kit's
standard-cell Liberty at every corner.

=======================  ===========================  =========================================
Figure                   Lane                         Chip
=======================  ===========================  =========================================
verdict                  SIGNOFF PASS                 SIGNOFF FAIL: record; open: mutants,
                                                      routing
setup (slow corner)      +0.189 ns                    +0.286 ns (``func`` and ``bist``)
hold (fast corner)       +0.012 ns                    +0.108 ns
power (typical)          18.017 mW                    66.782 mW
cell area                389,668 um2                  64,604 um2
timed endpoints          35,942                       4,835, as recorded
excepted pairs           0                            3,284, as recorded
mutants caught           26 of 30, control 19 of 20   23 of 30, control 19 of 20
record                   21 of 21                     21 of 22
=======================  ===========================  =========================================

The chip's endpoints repeat the record that was written from run 25's
databases, so the reset bounds no longer depend on the routing. Its setup
slack does not: the record held +0.066 ns from run 25's chip, and run 26
gives +0.286 ns, more than the 0.174 ns that the record allows::

    FAIL  record       21 of 22 items passed, 0 s
            fail setup_slack_ns: 0.28566, recorded as 0.065671 (within 0.174)

Run 25's chip came from run 22's lane and its own routing, and its worst path
ran through the net that the routed hold repair of run 24 had lengthened
(record 23, section 6). The record should have been written from a clean
build. It was renewed from run 26 afterwards (section 5). The chip's cell area, 64,604 um2, is that of
the clean rebuild of release 1.0 on another machine.

The chip's two open items are the rows of ``signoff/pending``. The mutant
draw gives the same seven survivors as run 25, and the routing check flags
the same 48 pad nets on TopMetal2, with signoff 1.6d.

A second chip build from an empty chip folder, at fe5bf8e on run 26's lane
views (``make final-chip``), gave byte-identical chip checkpoints at every
stage, from ``synth.v`` (a888fd12) through ``8_route.odb`` (b4d06879) and the
routed setup and hold repairs to ``final.odb`` (517c8ba7), ``final.v`` and
``final.def``. Its fill and GDS were not run. The clone of the ADC capture's
core-clock gate is in both builds.

Every own check and flat timing passed on run 26's databases except the IR
check, which failed in ``make signoff`` on a missing input: under ``make -j 4``
it started before the gate-level power run had written its power file. Run
again alone after it (``make own-ir``, 44 s), it passed. ``own-ir`` now waits
for that run within ``make own`` (commit 2589347)::

    GATE POWER PASS: idle 8.3%, one lane 40.1% of full load, 100.0% of pins annotated, 99.0% of flops gated
    IR DROP PASS: lane 0.125%, chip 0.983%, 1.331% at 1.25 times full load
    SCAN SHIFT PASS: 6 chains, 9063 cells shift as described
    TOP LAYER PASS: every signal wire is on TopMetal1 or below, none crosses the keep-out, ...
    flat func     slow  whole chip: setup WNS    0.204 ns TNS      0.000 ns, hold WNS    0.168 ns
    flat func     fast  whole chip: setup WNS    5.197 ns TNS      0.000 ns, hold WNS    0.034 ns
    pass  views vs flat: 8 modes and corners

Flat timing and sign-off now read the same standard-cell Liberty. The whole
chip read flat gives setup +0.204 ns and hold +0.034 ns, against sign-off's
+0.286 ns and +0.108 ns for the chip with the lanes as views, and the lanes'
own sign-off gives +0.189 ns and +0.012 ns. The flat figures include the
paths inside the lanes, which the chip's sign-off does not time. The worst
flat paths were not traced against sign-off's in this run.

5 Record, Release Runs and Bench
================================

The record's slack and power figures were renewed from run 26's databases at
both levels, and the endpoint counts were left as recorded, since run 26
repeats them::

    signoff run signoff/chip.toml --only slack,power --record -j 4 --out ...
    signoff run signoff/lane.toml --only slack,power --record -j 4 --out ...

The other recorded figures (areas, wire length, bench figures) were written
from earlier runs and lie within the record's bands on run 26. With the
renewed file every figure of run 26 lies within them at both levels. A whole
``make signoff`` at the commit that holds the renewed record was not run.

The release runs used fresh clones with run 26's build folder beside them,
while ``make signoff`` still ran. The lane's ran at commit 0dd507f and the
chip's at commit 2502dd0, whose sign-off inputs equal fe5bf8e's, before the
record was renewed.

==============================  ===========================  ======================================
Figure                          Lane, ``--release``          Chip, ``--release``
==============================  ===========================  ======================================
verdict                         SIGNOFF PASS (exit 0)        SIGNOFF FAIL (exit 1): mutants,
                                                             routing, record
checks passed                   29, 5 not applicable         29, 2 not applicable
setup, hold                     +0.189 ns, +0.012 ns         +0.286 ns, +0.108 ns
mutants caught                  26 of 30, control passes     23 of 30, control passes
time                            54 min                       2 h 2 min
==============================  ===========================  ======================================

The chip's release run failed on its two rows of ``signoff/pending`` and on
the record's setup figure, as ``make signoff`` did. It was not run again
after the record was renewed.

The probe bench's lane clock probes ran on run 26's final netlists at commit
2502dd0 (``make gate-bench``, twelve of twelve runs pass, 944 s), and ``make
probe-faults`` passed at the same commit in 432 s.

Hand-off and pinout were made at the release commit 6a8cba9 (tag
``release-1.1``) in a fresh clone with a copy of run 26's build folder::

    make -j 4 handoff && make handoff-selftest      # 48 s, every view read back; selftest passes
    make pinout PINOUT_RUN="run 26"                  # pad table unchanged, database hash renewed

The manifest names commit 6a8cba9 (clean), the chip database of run 26
(sha256 517c8ba7...) and the lane database (8025272f...), with no stale
stage. It notes that the chip's sign-off run, whose parasitics the views
carry, ended FAIL, on the record's setup figure as section 4 gives.

6 Open
======

* The chip is not signed off: its mutant row and the command's top-layer row
  stay open, as in release 1.0.
* Neither the release runs nor ``make signoff`` ran at the commit that holds
  the renewed record.
* No rebuild ran on another machine. The lane of run 26 gives run 20's
  figures on revision 0.1.3, which that machine's rebuild of release 1.0
  also gave, but the chip of that rebuild was not compared.
* The stricter antenna deck of run 25 was not run on run 26's GDS.

