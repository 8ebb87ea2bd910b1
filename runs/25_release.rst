===================
Run 25: Release 1.0
===================

1 Runs
======

Release 1.0 is commit 60f3075 (tag ``release-1.0``). It changes no flow
input, constraint or RTL against run 24's commit 28ba5fd, so both levels'
databases are run 24's. Two fresh clones of it were made, each with run 24's
build folder copied in beside it, and the following ran side by side::

    make signoff                                                      # clone 1
    signoff run signoff/lane.toml --release -j 4 --out build/signoff/lane_release   # clone 2
    signoff run signoff/chip.toml --release -j 6 --out build/signoff/chip_release   # clone 2
    make -j 4 handoff && make handoff-selftest                        # clone 1, after make signoff
    make pinout PINOUT_RUN="run 25"                                   # clone 1

No flow stage ran in ``make signoff``, since every stage's inputs matched
run 24's by content. The lane's sign-off, the chip's sign-off, the own checks
and flat timing ran in full at the release commit.

2 Release Runs
==============

The release bars admit no open item, so a row of ``signoff/pending`` fails
there as it stands. The lane passed every check with the release bars, and
the chip failed on its two pending rows alone, with every other check
passing and the same figures as run 24:

==============================  ===========================  ======================================
Figure                          Lane, ``--release``          Chip, ``--release``
==============================  ===========================  ======================================
verdict                         SIGNOFF PASS (exit 0)        SIGNOFF FAIL (exit 1): mutants, routing
checks passed                   29, 5 not applicable         30, 2 not applicable
setup, hold                     +0.360 ns, +0.035 ns         +0.201 ns, +0.126 ns
power                           17.659 mW                    65.657 mW
mutants caught                  26 of 30, control passes     23 of 30, control passes
routing                         pass                         fails on ``top_layer`` alone
record                          21 of 21                     22 of 22
time                            47 min                       1 h 51 min
==============================  ===========================  ======================================

The chip's two failures are the rows of ``signoff/pending`` with the same
figures and survivors as run 24 (mutants 2, 6, 9, 15, 19, 27 and 31, and the
48 pad nets that the command reads on TopMetal2). The lane's DRC notes, as
in its ordinary runs, that density was not checked, and with the release
bars also that the kit's extra rules were not run for a release of over
10,000 cells. The chip's DRC left 710 markers uncounted inside black boxes,
where a bond pad meets its I/O cell, as in run 24.

3 Sign-off at the Release Commit
================================

``make signoff`` exited 0 after 3 h 17 min, beside the release runs. The lane
gave SIGNOFF PASS and the chip SIGNOFF OPEN on the two rows of
``signoff/pending`` alone. Every figure in both levels' ``report.json`` equals
run 24's, the RTL simulation time aside, so the README's table, which gives
run 24's figures, holds at the release commit::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF OPEN chip (not signed off): 30 passed; open: mutants, routing; not applicable: frozen, rebuilt
    chip  setup_slack_ns=0.20063 hold_slack_ns=0.12595 power_mw=65.657 cell_area_um2=64413 excepted_endpoints=3348

Every own check passed with run 24's figures, and flat timing passed across
the lane pins in every mode and corner::

    GATE POWER PASS: idle 8.3%, one lane 40.0% of full load, 100.0% of pins annotated, 99.0% of flops gated
    IR DROP PASS: lane 0.126%, chip 0.975%, 1.321% at 1.25 times full load
    CLOCK GATING PASS: 99.0% of flops behind a clock gate (at least 90%)
    flat func     slow  whole chip: setup WNS    0.066 ns TNS      0.000 ns, hold WNS    0.156 ns
    flat func     fast  whole chip: setup WNS    5.194 ns TNS      0.000 ns, hold WNS    0.044 ns
    pass  views vs flat: 8 modes and corners

4 Hand-Off and Pinout
=====================

``make -j 4 handoff`` (50 s) read every view back, and ``make
handoff-selftest`` (10 s) passed. The manifest names the release commit and
the chip database of run 24::

    commit       60f3075b0d77aba677bfde2c758bfb9dcddd3df6 (clean)
    chip         build/chip/final.odb sha256 b43e4811d9b1..., parasitics of sign-off run build/signoff/chip (OPEN)
    lane         build/lane/final.odb sha256 a725457450b9..., parasitics of sign-off run build/signoff/lane (PASS)
    stale        none, every flow stage matches the tree
    gds/singida_chip.gds              171847320  eeef77bc1e40...

``make pinout PINOUT_RUN="run 25"`` wrote the pad table again from the same
database. Only the name of the run changed.


5 Antennas Read by a Stricter Deck
==================================

Sign-off's antenna check reads the router's view, and the kit's antenna deck
counts a net as protected when a driver joins it only through a higher metal.
A stricter copy of the kit's deck, which takes a partial net up to each metal
as protected only by a diode (over 0.16 um2) that joins it at or below that
metal, was run by hand on run 24's merged chip GDS
(``build/chip/final.gds``, 4 threads, 58 min). The copy was made with ``sed``
from the kit's ``antenna.drc`` and stayed outside the repository.

It reported one partial net, inside the lane cell and so in each of the three
lanes. Its Metal3 reaches two gate polygons of one input of the flop
``u_cic.stage_delay_i[3]`` (lane coordinates 472.0 to 472.4 um by 261.4 to
263.9 um), with a cumulative ratio of 200.3 against the deck's 200 from
Metal3 up. The ten markers are that one figure on Metal3 to TopMetal2, twice
each for the two gate polygons::

    Ant.b_Metal3   demod_lane   m3_ratio 197.98   sum_m1_m3 200.32   has_diode 0
    Ant.b_Metal4   demod_lane   sum_m1_m4 200.32   (and Metal5, TopMetal1, TopMetal2)

No net of the chip's own logic, and no net across a lane's edge, was
reported. The ratio is 0.16% over the limit and below 220, the ratio up to
which a marker of this stricter deck may stand, and the kit's own deck and
sign-off pass the net. It stays listed as open, since no diode was added.

6 The Command's Top-Layer Item
==============================

Before the release, ``signoff run signoff/chip.toml --only routing`` ran
once more on run 24's databases with signoff 1.6d, in a folder of its own.
It flagged the same 48 pad nets on TopMetal2 (51 s), as did the release
runs, so the ``tool:`` row stays.

7 Open
======

* ``chip:mutants:all``: 23 of 30 against 26, the best of three benches
  (``signoff/pending``).
* ``chip:routing:top_layer``: a fault of the command (``tool:`` row), with
  ``make own-top-layer`` standing in.
* The lane net of section 5, 0.16% over the stricter antenna deck's limit.
* The flow does not repeat exactly across machines at its pinned thread
  counts (runs 20 and 22); run 25 reused run 24's build on one machine.
* Review row C5 (acquisition margin).
