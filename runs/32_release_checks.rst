=====================================================
Run 32: Sign-off and Own Checks on Run 31's ECO Build
=====================================================

1 Runs
======

Run 32 judges run 31's databases again (``make -j 4 signoff`` at commit
0fbeec6 into an empty build folder, record 31), with no flow stage run
again, on this machine (15 cores, 47 GB). Each part ran in its own checkout of
the commit named, with the specification lock beside it, and wrote its
sign-off report into a folder of its own, so that run 31's reports stay as
they were. Several parts ran side by side.

=====================================================  =============  ============  =======
Part                                                   Commit         From, to      Minutes
=====================================================  =============  ============  =======
``chip_eco``, whole sign-off run (``-j 8``)            bcee655        16:50, 18:29  99
``lane_eco``, ``--only mutants``, ``patience = 3``     bcee655, edit  16:50, 17:07  17
``chip``, ``--only routing``                           bcee655        16:59, 17:00  1
``own-final`` and ``flat-timing`` on the ECO builds    defb6c8        16:58, 17:35  37
``lane_eco``, whole sign-off run (``-j 4``)            f9e8db9        17:09, 18:11  62
stricter antenna deck on the ECO chip's GDS            by hand        17:31, 18:22  51
``gate-bench`` on the ECO netlists                     1c26182        18:14, 18:31  17
``probe-faults`` on the ECO sources                    1c26182        18:31, 18:39  8
the eight other fault patches on the ECO sources       1c26182        18:40, 18:54  14
``packer_serve_cleared.patch`` written again, run      3ed9933        18:55, 19:01  6
ECO bench from random starts                           1c26182        19:01, 19:07  6
``lane_eco``, ``--release`` (``-j 4``)                 3765aab        19:09, 20:08  59
``chip_eco``, ``--release`` (``-j 8``)                 3765aab        19:09, 21:05  116
=====================================================  =============  ============  =======

The own-check command was ``make -k LANE_BUILD=build/lane_eco
CHIP_BUILD=build/chip_eco CHIP_SIGNOFF=build/signoff/chip_eco
LANE_SIGNOFF=build/signoff/lane_eco own-final flat-timing``, the last step of
``make signoff``. The sign-off runs wrote into ``build/signoff/chip_eco_r32``,
``lane_eco_r32``, ``lane_eco_mut_p3`` and ``chip_routing_r32``.

The commits after bcee655 change the own floorplan and IR checks (section 4),
the pending rows' texts, documents, the picture script and one planted-fault
patch (section 7); none changes a flow stage's input, a constraint, the RTL,
the bench or a sign-off configuration, so no database was built again.

2 Timing Views, One Corner a Session
====================================

The corrected notes of the sign-off command say that a partition's timing
view must be written for each corner in a session of its own, since with
several corners loaded the fast view gets the slow delays and hides hold
misses at the top. ``flow/lane/abstract.tcl`` already runs once per corner
with that corner's Liberty alone (``flow/load.tcl``), for the frozen lane
(``Makefile``, three ``11_abstract_*`` stages) and for the ECO lane
(``flow/eco.mk``, one session per corner). The ECO lane's views of run 31
give ``bit_valid`` a clock-to-output of 1.578 ns (fast), 2.452 ns (typical)
and 4.059 ns (slow) at the smallest load and slew, so the fast view holds
fast delays. Flat timing, which reads both netlists with sign-off's
parasitics, passes hold across every lane pin (section 4).

3 Sign-off
==========

3.1 ``chip_eco``
----------------

The whole run at bcee655 took 99 minutes (16:50 to 18:29) and ended
SIGNOFF OPEN, with only listed rows open and ``record`` passing now that the
chip's recorded figures exist and its stale pending row is gone::

    OPEN  routing      5 of 6 items passed, 442 s
            fail top_layer: 48 nets above TopMetal1: adc_clk on TopMetal2 at 105.000 1992.000 um, ...
    OPEN  mutants      1 of 2 items passed, 2149 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 5715 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail demod_lane: build/signoff/lane_eco/report.json says OPEN [open: listed at the block's level]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN chip_eco (not signed off): 30 passed; open: mutants, routing, levels; not applicable: rebuilt

Every figure equals run 31's: setup +0.285752 ns, hold +0.108343 ns, power
66.768 mW, IR drop 0.450%, ``[frozen]`` 21 of 21 with nothing added, moved
or rerouted, ``lvs`` 25 of 25 and the planted fault caught. Each mutant's
verdict equals run 31's. ``levels`` read ``lane_eco``'s report of run 31 in
``build/signoff/lane_eco``, OPEN on mutants, goals and record; run 32's own
``lane_eco`` run (below) is OPEN on mutants and goals alone, so ``levels``
would stay open on it too.

3.2 ``lane_eco``
----------------

The whole run at f9e8db9 took 62 minutes (17:09 to 18:11) and ended
SIGNOFF OPEN on the two rows of ``signoff/pending``, with ``record`` passing
now that the lane's recorded figures exist::

    OPEN  mutants      1 of 2 items passed, 3699 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    OPEN  goals        2 of 3 items passed, 0 s
            fail nets_rerouted: 93 (at most 90)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN lane_eco (not signed off): 29 passed; open: mutants, goals; not applicable: rebuilt, levels, faults

Every figure equals run 31's: setup +0.164069 ns (slow corner), hold
+0.033493 ns (``shift``, fast corner), power 18.004 mW, IR drop 0.054%, and
``[frozen]`` 7 of 7 items with 33 cells added, none moved and 93 nets
rerouted. Each mutant's verdict equals run 31's.

3.3 Lane Mutants with ``patience = 3``
--------------------------------------

``lane_eco``'s draw of all modules misses its bar by one mutant (25 of 30
against 26), and one survivor, the matched filter's ``partial_valid``
without reset, had been left undecided by the command's equivalence proof.
The draw was repeated with ``patience = 3`` added to a copy of
``signoff/lane_eco.toml``, the setting that ``chip_eco`` carries, to see
whether a longer proof decides it. It gave the same result, with the same
five survivors and the same three mutants proved equivalent::

    OPEN  mutants      1 of 2 items passed, 1000 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

The prover ran with ``prlimit --cpu=20`` as without the setting. The proofs
of mutants 12, 13 and 15 ended "Reached limit on the number of timeframes
(8)" without a difference, the proof of mutant 20 wrote no result, and the
proof of mutant 29 found a difference in frame 1 with the SRAM cut out, as
its address bit matters to a free SRAM model. The setting was not kept. The
command's help says that ``patience`` multiplies every tool's time-out; the
prover's CPU limit stayed at 20 s here.

3.4 The Top-Layer Item, Tried Again
-----------------------------------

``signoff run signoff/chip.toml --only routing`` on release 1.1's chip
(``build/chip``) and the whole ``chip_eco`` run both still fail
``routing:top_layer`` with signoff 1.6d on the same 48 pad nets, such as
``adc_clk on TopMetal2 at 105.000 1992.000 um``, where the nets have only the
pins of their bond pads and pad cells. Both ``tool:`` rows stay, with ``make
own-top-layer`` standing in (section 4).

3.5 Release Runs
----------------

``signoff run --release`` ran on both ECO configurations at commit 3765aab,
each in its own checkout, beside each other. The release bars allow
nothing open, so the listed rows fail there.

``lane_eco`` (``-j 4``, 19:09 to 20:08, 59 minutes) ended SIGNOFF FAIL on
its two listed rows alone, with every other check passing, ``record``
among them::

    FAIL  mutants      1 of 2 items passed, 3542 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    FAIL  goals        2 of 3 items passed, 0 s
            fail nets_rerouted: 93 (at most 90)
    SIGNOFF FAIL lane_eco (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults

``chip_eco`` (``-j 8``, 19:09 to 21:05, 116 minutes) ended SIGNOFF FAIL on
its three listed rows alone, with 30 checks passing, ``drc`` and ``record``
among them::

    FAIL  routing      5 of 6 items passed, 558 s
            fail top_layer: 48 nets above TopMetal1: adc_clk on TopMetal2 at 105.000 1992.000 um, ...
    FAIL  mutants      1 of 2 items passed, 2361 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail demod_lane: build/signoff/lane_eco_r32/report.json says OPEN
    SIGNOFF FAIL chip_eco (not signed off): 30 passed; failed: mutants, routing, levels; not applicable: rebuilt

Here ``levels`` read run 32's whole ``lane_eco`` report (OPEN on mutants and
goals). Run 31's release runs had also failed on ``record``, before the
recorded figures existed; these fail on the listed rows alone. DRC took
6,727 s.

4 Own Checks and Flat Timing
============================

Two own checks changed before this run (commit defb6c8).

* The floorplan check takes a list of flops left out of the scan chains on
  purpose, each with its reason, and ``own-floorplan`` gives it
  ``flow/lane_eco/unscanned.txt`` on the ECO lane. The list names
  ``hold_released`` alone (design review, row E3). Its item ``scan_flops``
  fails on an unscanned flop that the list does not name and on a listed
  name that is not such a flop. ``make own-floorplan-selftest`` runs both
  faults on the ECO lane, and ``own-final`` runs it there.
* The IR check sets every routing and cut layer to the technology LEF's
  resistance before it solves (section 5).

``make -k LANE_BUILD=build/lane_eco CHIP_BUILD=build/chip_eco
CHIP_SIGNOFF=build/signoff/chip_eco LANE_SIGNOFF=build/signoff/lane_eco
own-final flat-timing`` at defb6c8, the last step of ``make signoff``, ended
with exit status 0 after 37 minutes at a load of 9 to 13::

    RESET SIM PASS: no lane output X or Z after reset
    RESET SIM PASS: no chip output X or Z after reset
    SCAN SHIFT PASS: 2 chains, 2878 cells shift as described
    SCAN SHIFT PASS: 6 chains, 9063 cells shift as described
    SCAN ENABLE PASS: with scan_en low every scan data pin is deselected      (lane, chip)
    POWER PASS: idle 4.2%, one lane 36.3% of full load, shared over lane 0.14
    GATE POWER PASS: idle 8.3%, one lane 39.9% of full load, 100.0% of pins annotated, 99.0% of flops gated
    IR DROP PASS: lane 0.054%, chip 0.450%, 0.631% at 1.25 times full load
    CLOCK GATING PASS: 99.0% of flops behind a clock gate (at least 90%)
    PORT SKEW PASS: every port register within 0.300 ns of the mean          (slow, fast)
    FLOORPLAN CHECK PASS
    TOP LAYER PASS: every signal wire is on TopMetal1 or below, none crosses the keep-out, and the only signal shapes on TopMetal2 are 96 pins of bond pads and pad cells
    LANE CELL PASS: demod_lane in build/chip_eco/final.gds equals build/lane_eco/demod_lane.gds, shape for shape on every layer

with ``PASS  floorplan_lane/scan_flops: 2878 of 2879 flops are scan flops, 1
left out as listed (hold_released$_SDFFE_PN0P_)``. Each self-test in the run
failed as intended::

    LANE CELL FAIL: 1 layer or instance comparisons of demod_lane in build/chip_eco/final.gds with build/own/selftest/lane_moved.gds differ
    LANE CELL FAIL: 5 layer or instance comparisons of demod_lane in build/chip/final.gds with build/lane_eco/demod_lane.gds differ
    FAIL  floorplan_lane/scan_flops: 2878 of 2879 flops are scan flops; not scan flops and not listed: ['hold_released$_SDFFE_PN0P_']
    FAIL  floorplan_lane/scan_flops: 2878 of 2879 flops are scan flops, 0 left out as listed (); not scan flops and not listed: ['hold_released$_SDFFE_PN0P_']; listed but not a flop outside the chains: ['tracking$_DFF_PN0_']

Flat timing gives the figures of runs 30 and 31 in every mode and corner:
across the lane pins setup +0.418 ns and hold +0.227 ns with no failing
path, the whole chip read flat setup +0.179 ns (``func``, slow) and hold
+0.033 ns (``shift``, fast), and no lane pin that passes on the views and
fails flat.

5 Own IR Check Against Sign-off
===============================

The own IR check gave the chip 0.983% in run 26 and 0.450% in run 31, on the
same grid and power. Both chip databases were read in this run:

* Their power grids are equal: the same 9,605 VDD and 12,552 VSS shapes and
  vias, and the same masters and supply connections.
* Run on release 1.1's chip database with run 31's gate-level power of the
  ECO netlists, the check gave 0.983% again, with its worst node at the
  clock root in the west strip (11.8 mV). With the ECO chip's SPEF in place
  of release 1.1's it still gave 0.983%.
* The two databases' technology layers differ. Release 1.1's chip database
  was written by the flow after ``set_layer_rc`` (the platform's
  ``setRC.tcl``), which stores the platform's wire-estimate values in the
  layers: Metal1 1.367 ohm a square, Metal2 0.507, Metal3 0.309, Metal4
  0.126, Metal5 0.137, Via1 to Via4 2 ohm, TopVia1 0.4 and TopVia2 0.22. The
  ECO chip's database is read from DEF with the technology LEF and holds its
  values: Metal1 0.135, Metal2 to Metal5 0.103, Via1 to Via4 20, TopVia1 4
  and TopVia2 2.2; TopMetal1 and TopMetal2 are equal in both.

So the drop followed the resistances stored in each database. Sign-off reads
the DEF with the LEF, and it gave release 1.1's chip 0.451% in run 26 and
the ECO chip 0.450% in run 31. With the check now taking the LEF's values,
release 1.1's chip and the ECO chip both read 0.450% and the ECO lane
0.054% (sign-off: 0.054%). On the earlier values the lane read 0.125%,
which explains the lane drop that the own checks document (section 10.3)
found 2.3 times sign-off's without a reason.
The self-test's planted fault (every lane at ten times its power) still
fails: 4.496% on VDD for the sum, against 2%.

6 Stricter Antenna Deck
=======================

The stricter copy of the kit's antenna deck that record 25 (section 5)
describes, made with the ``sed`` edits that the command's notes give and kept
outside the repository, ran by hand on the ECO chip's merged GDS
(``build/chip_eco/final.gds``, top cell ``singida_chip``, 4 threads) from
17:31 to 18:22 (51 minutes) and ended with status 0. It reported the ten
markers of run 24's chip and no other: the one partial net inside the lane
cell on the input of ``u_cic.stage_delay_i[3]`` (lane coordinates 472.01 to
472.14 um by 262.88 to 263.88 um), Metal3 ratio 197.98, cumulative 200.32
against 200, on Metal3 to TopMetal2 for its two gate polygons::

    Ant.b_Metal3   demod_lane   m3_ratio 197.98   sum_m1_m3 200.32   has_diode 0
    Ant.b_Metal4   demod_lane   (and Metal5, TopMetal1, TopMetal2; two markers each)

No net that the ECO routed and no net of the chip's own logic was reported.
The ``lock`` register's output net, which the patch extends across the lane,
carries the stage's four antenna diodes. The net of run 24 stays open as
before, below the ratio of 220 up to which a marker of this deck may stand.

7 ECO Bench at Gate Level, with the Fault Patches and from Random Starts
========================================================================

``make LANE_BUILD=build/lane_eco CHIP_BUILD=build/chip_eco gate-bench`` at
1c26182 ran the twelve runs of ``designs/chip_eco.json`` (the ECO bench) on
run 31's final netlists of both ECO levels with the lane clock probes bound,
in 176 s of build and 833 s of runs, four at a time::

    GATE BENCH PASS: 12 runs on build/chip_eco/final.v and build/lane_eco/final.v

``make LANE_BUILD=build/lane_eco CHIP_BUILD=build/chip_eco probe-faults``
then applied the four lane clock faults to the ECO sources
(``build/eco/src``) and passed in 8 minutes, each fault caught by the
runs listed in the ``Makefile``::

    probe fault lane0_clock_always_on: caught by spi test_mode
    probe fault lane1_stopping_short: caught by workload lane_control
    probe fault lane1_quiet_ignores_busy: caught by spi lane_control
    probe fault scan_en_stuck_low: caught by test_mode

The other eight patches of ``tests/faults`` (testbench document, section 6)
were applied to the ECO sources one at a time, with the run that the
document names, by a loop outside the repository over::

    BENCH_SOURCE=build/eco/src BENCH_WORK=build/eco/faults/NAME \
        scripts/run_bench.sh --fault tests/faults/NAME.patch --expect-fail RUN

Seven failed as expected, with these first failing checks:

==================================  ================  ==========================================================
Patch                               Run               First failing check
==================================  ================  ==========================================================
``sram_stuck_bit.patch``            ``bist``          ``BIST_RESULT0 reads 09, expected 01``
``restart_fill_kept.patch``         ``workload``      lane 0 ``FREQ_EST`` aaa6ab at sample 7500, model aaa7ab
``skipped_done.patch``              ``bist``          ``BIST_RESULT1 reads 03, expected 02``
``mixer_operand_bit.patch``         ``mid_rate``      no mixer output with the corrected phase within 9 cycles
``carrier_decision_stage.patch``    ``mid_rate``      no mixer output with the corrected phase within 9 cycles
``lane_reset_late.patch``           ``reset_soft``    lane 0 ``rst_n`` rose 2 cycles after the core reset
                                    (both seeds)
``bus_idle_drift.patch``            ``lane_control``  ``out_lane`` and ``out_data`` changed with ``out_valid`` low
==================================  ================  ==========================================================

``packer_serve_cleared.patch`` did not apply, neither to the ECO sources nor
to release 1.1's RTL: it was written on a branch that did not hold commit
f3a20c3, which added the FIFO-level term to the packer's ``serve``, and its
context line has not matched since that branch was merged. Its change was
written again on the current line (commit 3ed9933), the
same fault, with ``!clear[next_lane]`` dropped from ``serve``. It then
failed ``lane_control`` as expected on both sources::

    BENCH FAIL byte 08 from lane 2, which must be silent at 3239918.5 ns       (ECO sources)
    BENCH FAIL byte 04 from lane 2, which must be silent at 2977305.1 ns       (release 1.1's RTL)

The ECO bench was also run from random starts. A one-off loop outside the
repository built it from the ECO sources with ``scripts/run_bench.sh``
(``BENCH_SOURCE=build/eco/src``, with ``test=spi`` passing) and ran its
binary with ``+verilator+rand+reset+2`` and the seed given, judging each run
as the script does. All ten passed, at 19:01 to 19:07::

    +test=reset_chip +seed=11, 12 and 13, each with +verilator+seed+ the same    PASS
    +test=reset_soft +seed=14, 15 and 16, each with +verilator+seed+ the same    PASS
    +test=workload, lane_control, spi and bist, with +verilator+seed+21          PASS

8 Not Run and Open
==================

* No clean build was made at any commit of this run; the databases are run
  31's, whose build from an empty folder at 0fbeec6 repeated run 30's.
* ``lane_eco`` cannot reach SIGNOFF PASS: its mutant bar misses by one with
  five survivors that no lane pin shows in specified operation (testbench
  document, section 9.5), and its ``nets_rerouted`` goal, set before run 30,
  is missed by three. Neither is met by a better test or a setting of the
  command (section 3.3).
* The stamp of the ECO sources follows ``flow/eco.mk``. Adding the picture
  target to it made ``make pictures-eco`` at 17:14 copy and patch
  ``build/eco/src`` again, with the same content, while both sign-off runs
  read it. The ``chip_eco`` mutant verdicts equal run 31's one for one, as
  do ``lane_eco``'s.
* The hand-off and the pinout were not made again; those of record 31 (at
  af25f7a, from the same databases) stand, and no commit since changes a
  view, a flow input or the pad table.
* The chip picture of the README was not drawn again from the ECO chip.
* Release 1.1's own IR figures in the documents (run 26: chip 0.983%) were
  made on the values stored in its database and stay as recorded; with the
  LEF's values release 1.1's chip reads 0.450% (section 5), but ``make
  signoff-1.1`` was not run again.
