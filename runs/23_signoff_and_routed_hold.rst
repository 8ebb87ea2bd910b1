===========================================================
Runs 23 and 24: Sign-off at One Commit, and the Routed Hold
===========================================================

1 Runs
======

Both runs are ``make signoff`` from a fresh clone, each in a folder of its
own, with the build folder of run 22 copied in beside it. The flow's stages
rerun only when the content of their inputs changes, so every stage whose
inputs match run 22's was taken as run 22 built it, and the sign-off command,
the own checks and flat timing ran in full at each run's commit::

    git clone ... && make signoff      # run 23, commit 9172a65, run 22's build
    git clone ... && make signoff      # run 24, commit 28ba5fd, run 22's build

Run 23 is commit 9172a65, whose flow, constraints and RTL are those of run 22
(601d305) and whose ``runs/signoff.csv`` holds the count of excepted endpoints
that run 22 renewed. No flow stage ran; the log shows only the sign-off
command, the own checks and flat timing.

Run 24 is commit 28ba5fd, which adds the stage ``hold-eco-chip``
(``flow/chip/hold_eco.tcl``) between the chip's setup repair and its final
views (section 3). The lane and the chip up to the routed setup repair were
taken from run 22; the new stage, the chip's final views, fill and GDS were
built in the run.

The two runs ran side by side on the same machine (15 cores, 47 GB), at 4
threads for each lane sign-off and 8 for each chip sign-off, as the Makefile
pins them. Times from the files' dates:

=========================  ========================  ========================
Step                       Run 23                    Run 24
=========================  ========================  ========================
start                      02:43                     03:05
routed hold repair                                   6.5 min
chip fill and GDS                                    52 min
lane sign-off              53 min                    58 min
chip sign-off              107 min                   99 min
own checks, flat timing    30 min                    30 min
whole run                  3 h 10 min                3 h 8 min
=========================  ========================  ========================

2 Sign-off
==========

Figures from ``build/signoff/*/report.json`` of each run. The lane's figures
are the same in both runs, since both judge run 22's lane.

==============================  =========================  ==================================  ==================================
Check                           Lane, runs 23 and 24       Chip, run 23 (9172a65)              Chip, run 24 (28ba5fd)
==============================  =========================  ==================================  ==================================
verdict                         SIGNOFF PASS               SIGNOFF OPEN: mutants, routing      SIGNOFF OPEN: mutants, routing
lock, record                    pass, pass                 pass, pass (22 of 22)               pass, pass (22 of 22)
setup, slow, func and bist      +0.360 ns                  +0.326 ns                           +0.201 ns, ``soft_reset[1]`` to
                                                                                               a clock gate's enable, ``_2222_``
hold, fast                      +0.035 ns                  +0.019 ns, ``adc_q_div[11]`` to     +0.126 ns, the lane 2 clock gate's
                                                           ``smp_q[11]``                       enable flop to its gate
recovery, slow                                             +0.714 ns                           +0.750 ns
slew, capacitance, fanout       0 pins over                0 pins over                         0 pins over
port skew clk_core, slow        0.357 ns (at most 0.5)     0.097 ns (at most 0.5); shift and   0.101 ns (at most 0.5); shift and
                                                           capture 0.924 ns (at most 1.2)      capture 0.918 ns (at most 1.2)
power, workload                 17.66 mW                   65.65 mW                            65.66 mW
IR drop                         0.053%                     VDD 0.442%, VSS 0.305%              VDD 0.442%, VSS 0.305%
DRC (kit deck, with density)    0                          0 counted                           0 counted; 710 Pad.fR markers
                                                                                               inside pad cells not counted
LVS                             pass                       pass                                pass (164,175 instances, 2,867
                                                                                               nets, 52 ports)
mutants, all / control          26 of 30 / 19 of 20        23 of 30 (26 needed) / 19 of 20     23 of 30 (26 needed) / 19 of 20
top layer                       pass                       48 pad nets flagged (``tool:``)     48 pad nets flagged (``tool:``)
gate-level runs                 24 of 24                   24 of 24                            24 of 24
cell area                       389,797 um2                64,380 um2                          64,413 um2
excepted endpoints                                         3,348                               3,348
==============================  =========================  ==================================  ==================================

In both runs the chip's only open items are the two rows of
``signoff/pending``: ``chip:mutants:all`` (the same seven survivors as in runs
20 and 22) and ``chip:routing:top_layer`` (``tool:``), tried again with
signoff 1.6d, which still flags the 48 pad nets at the pins of their bond pads.
The record check passed in both, so the count of excepted endpoints that run
22 renewed holds at one commit.

3 The Routed Hold Repair
========================

Runs 20 and 22 left the whole chip read flat missing hold at the fast corner by
0.028 ns on ``adc_q_div[11]`` to ``smp_q[11]``, on the kit's standard-cell
Liberty (revision 0.1.4), while sign-off, on the flow platform's copy
(revision 0.1.3), passed it at +0.019 ns. A session of OpenROAD on run 22's
``9_eco.odb`` at the fast corner, in ``func``, with the flow's own extraction
scaled to 0.88 (a script kept outside the repository, run by hand), read the
same -0.028 ns; the next endpoint read +0.10 ns. The flow therefore saw
the miss; it had repaired hold only on placement estimates, after the tree,
with a margin of 0.1 ns, and routing took 0.13 ns of that margin on this path.

The stage ``hold-eco-chip`` repairs hold on the routed chip's extracted wires
at the fast corner with a margin of 0.08 ns, which covers the 0.048 ns that
the two Liberty revisions differ by on this path. It reroutes every signal net
from its guides, as the setup repair does, repairs antennas, and fails on a
router violation, an antenna net or hold short of the margin. In run 24 it
inserted one hold buffer and three antenna diodes::

    chip func fast routed: hold WNS  -0.028 ns before repair,   0.112 ns after (margin 0.08 ns)
    cells new or changed              5
    router violations                 0
    antenna nets                      0

Sign-off's hold at the fast corner rose from +0.019 to +0.126 ns, and the path
moved to a clock gate's enable. The reroute cost setup: the worst path at the
slow corner is now ``soft_reset[1]`` to the enable of the clock gate
``_2222_`` at +0.201 ns, against +0.326 ns on run 22's routing. Both stay within the record's
2% of the period.

4 Own Checks and Flat Timing
============================

Run 23 ran every own check and flat timing on run 22's final databases, and
each passed with run 22's figures; ``make signoff`` exited 0::

    GATE POWER PASS: idle 8.3%, one lane 40.0% of full load, 100.0% of pins annotated, 99.0% of flops gated
    IR DROP PASS: lane 0.126%, chip 0.975%, 1.321% at 1.25 times full load
    CLOCK GATING PASS: 99.0% of flops behind a clock gate (at least 90%)
    PASS  floorplan_lane/density: free-area density 66.0% (at most 68%)
    PASS  floorplan_chip/utilization: 53.8% after scan, tree and repair (53 +- 1.5); 53.8% as placed
    TOP LAYER PASS: every signal wire is on TopMetal1 or below, none crosses the keep-out, and
      the only signal shapes on TopMetal2 are 96 pins of bond pads and pad cells
    pass  views vs flat: 8 modes and corners

Flat timing passed across the lane pins in every mode and corner (setup +0.206
ns, hold +0.289 ns). The whole chip read flat gave hold -0.028 ns at the fast
corner in ``func`` and ``bist``, the path of section 3.

Run 24 ran every own check and flat timing on its own final databases, and
each passed; ``make signoff`` exited 0 after 3 h 8 min. The own figures equal
run 23's except the gate-level power (full load 66.726 mW, one lane 30.799 mW,
idle 12.168 mW, against 66.719, 30.792 and 12.159 mW)::

    GATE POWER PASS: idle 8.3%, one lane 40.0% of full load, 100.0% of pins annotated, 99.0% of flops gated
    IR DROP PASS: lane 0.126%, chip 0.975%, 1.321% at 1.25 times full load
    CLOCK GATING PASS: 99.0% of flops behind a clock gate (at least 90%)
    TOP LAYER PASS: every signal wire is on TopMetal1 or below, none crosses the keep-out, and
      the only signal shapes on TopMetal2 are 96 pins of bond pads and pad cells
    pass  views vs flat: 8 modes and corners

Flat timing passed across the lane pins in every mode and corner: setup
+0.221 ns (func and bist, slow), hold +0.286 ns (fast). The whole chip read
flat now passes hold in every mode and corner, +0.044 ns at the fast corner
(shift and capture as before, and now func and bist too), and its setup is
+0.066 ns at the slow corner in func and bist, against sign-off's +0.201 ns.
Both figures come from one path, traced in section 6.

5 Hand-Off and Pinout
=====================

``make -j 4 handoff`` (56 s) and ``make pinout PINOUT_RUN="run 24"`` ran in
run 24's clone at 28ba5fd after the run, and ``make handoff-selftest`` (12 s)
passed, each planted fault failing its read-back. The manifest's head::

    commit       28ba5fd839ad930c551bb2d118f7446fb75dc3c7 (clean)
    chip         build/chip/final.odb sha256 b43e4811d9b1..., parasitics of sign-off run build/signoff/chip (OPEN)
    lane         build/lane/final.odb sha256 a725457450b9..., parasitics of sign-off run build/signoff/lane (PASS)
    stale        none, every flow stage matches the tree

Every view read back: the chip GDS with its seal ring and fill, and inside
the monitor keep-out only 8 TopMetal2 strap shapes and the two whole-die
markers; both LEFs; the three lane Liberty views with recovery and removal at
``rst_n``; the four netlists; the six SPEF files; and the eight SDC files. The
pad table of the pinout document was generated from run 24's chip database
(SHA-256 b43e4811d9b1...); the pad positions are unchanged from the table of
run 20.

Before the run, the same targets ran on run 22's databases at 9172a65 as a
trial, and passed.

6 Setup After the Routed Hold Repair
====================================

The chip's worst setup path fell from +0.326 ns in run 23 to +0.201 ns in
run 24. Sign-off's slow-corner ``func`` reports of both runs were read side
by side. Run 23's worst path, from ``u_core.u_lane2`` to the enable of the
clock gate ``_2216_``, reads +0.341 ns in run 24. Run 24's worst
path runs from ``u_core.soft_reset[1]`` through the inverter ``_2126_`` and
eleven more cells to the enable of the clock gate ``_2222_``, and read
+0.384 ns in run 23. Only its data arrival changed (10.472 ns to 10.667 ns),
and most of the change is on one net:

=================================  ==============  ==============
Figure                             Run 23          Run 24
=================================  ==============  ==============
``_2126_/Y`` net load              269.5 fF, 5     319.1 fF, 6
``_2126_/Y`` slew                  0.852 ns        1.009 ns
``_2126_`` delay                   0.659 ns        0.749 ns
``_2127_`` delay                   1.010 ns        1.047 ns
``_2145_`` delay                   0.650 ns        0.693 ns
path slack                         +0.384 ns       +0.201 ns
=================================  ==============  ==============

The net is ``_0017_``, the inverted ``soft_reset[1]``, which runs about
1.2 mm from the shared logic to the lane 1 reset flop. The routed hold
repair destroys every signal wire and routes again from the kept guides
(section 3), and this net came back longer. Its extracted wire capacitance
in the chip's SPEF rose from 223 fF (``9_eco.spef``) to 266 fF
(``9_hold.spef``), and the stage's antenna repair added the diode
``ANTENNA_55`` beside the lane 1 reset flop, the sixth load. A hand-run
OpenROAD probe on ``9_eco.odb`` and ``9_hold.odb`` listed the net's loads.

The whole chip read flat gives +0.066 ns on the same path. A hand-run
OpenSTA probe read the path flat from both levels' sign-off netlists and
slow-corner SPEF with ``flow/chip/func.sdc``, once with each standard-cell
Liberty revision. With the flow platform's revision (0.1.3) it gave
+0.2006 ns, exactly sign-off's figure, and with the kit's revision (0.1.4),
which flat timing reads, +0.0657 ns. The 0.135 ns between them is cell
delay alone: 0.105 ns on the data path and 0.030 ns at the launch clock. The
probe scripts stayed outside the repository.

7 Open
======

* The chip's mutant bar, 23 of 30 against 26 (``signoff/pending``).
* ``chip:routing:top_layer``, a fault of the command (``tool:`` row), with
  ``make own-top-layer`` standing in.
* The flow does not repeat exactly across machines at its pinned thread
  counts (runs 20 and 22); both runs here reused run 22's build on one machine.
* Review row C5 (acquisition margin) is open.
