=====================================
Run 29: Lane ECO on Release 1.1
=====================================

1 Change
========

The lane ECO adds a bit hold to release 1.1: the lane emits no bit for the
first 128 symbols after it enters TRACK (review row C5, findings E1 to E5,
record 28). The RTL patch ``eco/lane_rtl.patch`` adds one flop,
``hold_released`` in ``lane_ctrl``, with a synchronous clear from the
registered tracking flag, set by the carrier loop's new ``window_locked`` at
the first window end that keeps the lane in TRACK, and it gates ``bit_valid``.
``TGAIN_ACQ`` keeps its reset value 0xD3, and the bring-up writes 0xD2.

Every stage ran on run 26's frozen databases (commit fe5bf8e), in that run's
build folder, on this machine. The frozen lane and chip were not built again.

2 Lane ECO Stage
================

``make lane-eco`` synthesises the patched RTL with the lane's own script,
finds what changed by comparing the two netlists, copies the changed logic
into the frozen routed lane (``build/lane/final.odb``), and writes the final
database, GDS, LEF and the three timing views with the lane's own final and
view scripts. The comparison (``flow/lane_eco/cones.py``) simulates every
register input, clock gate enable, memory input and output port of both
netlists on random values of the shared boundary (ports, register and memory
outputs), proves the points that agree with z3, and copies the fan-in cones of
the points that differ. A net of those cones that a frozen gate still
computes, proved equal, is taken from that gate.

Five builds were needed. Each row below is one build of the ECO lane.

===========================================  ==========================================================
Attempt                                      Outcome
===========================================  ==========================================================
first RTL patch (clear from the next state)  170 cells copied whole, 20 with frozen gates shared;
                                             setup -0.342 ns at ``hold_released`` from ``reg_addr``
                                             through the register decode and the next state
clear from the registered tracking flag      lane setup +0.162 ns; the chip on its views missed
(commit f0cbc4a)                             setup by 0.553 ns, because ``bit_valid``'s new driver sat
                                             330 um from its output buffer (slow arc 5.0 to 6.3 ns
                                             against 4.1 to 5.4 ns)
driver at the old driver's place, port       ``bit_valid`` slack 2.808 ns against 2.520 ns frozen; the
slack kept by a repair round                 chip met every mode and corner (setup +0.286 ns, hold
                                             +0.108 ns, as frozen); sign-off found 9,843 minimum-area
                                             faults and 17,248 nets rerouted (the extraction in the
                                             middle of the stage had dropped the router's patches of
                                             every net before the database was written), and
                                             ``equiv`` found ``idle`` changed
patch and repair in sessions of their own,   sign-off passed ``equiv``, routing and slack, with 488
changed points proved with z3                nets rerouted; ``port_buffers`` found ``reg_read`` and
                                             ``run`` feeding patch gates ahead of their input buffers,
                                             which an antenna diode on the port net had hidden from
                                             the stage
input ports taken after their buffers        the stage stopped on its own port check: ``bit_valid``
(commit da175f6)                             slack 2.369 ns against 2.520 ns frozen, after a repair
                                             round on placement estimates that read the port as
                                             mended; no database was kept
===========================================  ==========================================================

Random values had missed the change of ``idle``: its input is the AND of
fourteen terms, which 2,048 random vectors never made true with the hold
open. The proof found it, and the patch then copies 30 cells, with 16
frozen gates shared, in place of 23.

3 Result
========

The figures below come from the fourth build, ``make lane-eco`` at commit
843efe1, and its sign-off. The fifth build stopped on the port check (section
2), so no ECO lane of run 29 has passed ``port_buffers`` and the port check
together. The fourth build's stage report (``build/lane_eco/reports/eco_summary.txt``) is excerpted below::

    lane eco    slow  setup WNS   0.126 ns TNS     0.000 ns, hold WNS   0.168 ns
    lane eco    fast  setup WNS   3.252 ns TNS     0.000 ns, hold WNS   0.034 ns
    patch cells                      31
    cells removed                     5
    timing repair cells               0
    router violations                 0
    antenna nets                      0

The rewired output port kept its slack, and the two pins inside the lane
lost some of their wide margins::

    pin/_34449_/GATE        start   5.501 ns  patched   4.763 ns
    port/bit_valid          start   2.520 ns  patched   2.607 ns
    pin/idle$_DFF_PN1_/D    start   1.957 ns  patched   0.994 ns

Sign-off ran on the ECO lane with ``--only`` every group but function and
decks, which CI and a whole run cover (``signoff run signoff/lane_eco.toml
--only size,equiv,...,goals,record -j 6``). Its verdicts are listed below.

==============================  ==================================================================
Check                           Result
==============================  ==================================================================
``equiv``                       pass, 6 of 6, against the patched RTL's synthesis
``frozen``                      ports, pins, pin order, outline and clock tree kept; placement
                                failed on four removed gates that the exceptions did not yet name
                                (named since)
``goals``                       31 cells added and none moved, within the plan; 488 nets rerouted
                                against 60 (``signoff/pending``)
``slack``                       pass, 84 of 84: setup +0.126 ns, hold +0.011 ns (release 1.1:
                                +0.189 and +0.012 ns)
``electrical``                  ``port_buffers`` failed on ``reg_read`` and ``run``
``routing``, ``antenna``        pass
placement, grid, IR, power      pass; 18.009 mW against 18.017 mW
structure, crossings, macros    pass
``record``                      no rows for ``lane_eco`` (``signoff/pending``)
==============================  ==================================================================

The frozen chip, read back on the ECO lane's abstract and timed on its views
(``make chip-eco``), meets every mode and corner. The figures below are the
stage's own, at sign-off's capacitance scale.

=========  =================  =================
Mode       Setup, slow (ns)   Hold, fast (ns)
=========  =================  =================
func       +0.286             +0.108
shift      +10.967            +0.108
bist       +0.286             +0.108
capture    +10.967            +0.108
=========  =================  =================

CI (``.ci/run`` with an empty HOME on a clean clone of commit 843efe1) passed
in 1,695 s under load: ``lane_eco`` and ``chip_eco`` OPEN on their mutant
rows alone, with bench, coverage and the chip's planted faults passing.

4 Not Checked
=============

The ECO lane and the chip on it were not built from a clean checkout, and
``make signoff`` was not run at any commit of this run. The chip's sign-off
on the ECO lane and its GDS with the ECO lane were not made. The repair of a
port that lost slack works on placement estimates, which the fifth build
showed to be too optimistic; it is to work on the extracted wires. The detailed
router also moves the neighbours of the changed nets, so ``nets_rerouted``
is above the plan's 60 (``signoff/pending``). The new flop is left out of the
scan chains, so the 20 cells that reach no other observed point but through
it are not tested by scan.
