===============================================
Run 30: Lane ECO with Held Wiring
===============================================

1 Change
========

Run 29 left three faults in the lane ECO stage: the detailed router moved the
wiring of 488 nets for about 75 that the patch changed, the rewired
``bit_valid`` port lost 151 ps of slack in its fifth build, and sign-off's
hold slack was +0.011 ns against release 1.1's +0.012125 ns. Run 30 changes
the stage (``flow/lane_eco/``) as follows, every build on run 26's frozen
databases (commit fe5bf8e), in that run's build folder, on this machine.

* **Held wiring.** Every routed signal net that the patch does not change is
  held while the changed nets are routed: its shapes are copied into special
  wires, which both routers read as fixed wiring of that net, and its own
  wire and guides are set aside. Afterwards each held net gets its own wire
  back, shape for shape. A trial on the frozen lane with two nets' wires
  removed gave a DEF in which only those two nets differed from the start.
* **Routing sessions.** The global router runs on every net ahead of the
  detailed router, since the frozen lane's stored guides miss pins that scan
  stitching added after its global route (DRT-0218). A second global or
  detailed route in one session stopped with DRT-0218 on the nets released
  for it, so a net that the first route leaves in a violation, or that gets
  an antenna diode, is routed in a session of its own
  (``flow/lane_eco/reroute.tcl``), up to three more.
* **Port driver.** The rewired ``bit_valid`` output buffer is driven by a new
  ``sg13g2_buf_4`` at the old driver's place, so that the patch net's other
  two loads stay off the 860 um wire to the port.
* **New register.** ``hold_released`` starts at the place of its clock
  reference register (``lock_detect``), on that register's clock leaf.
* **Frozen extraction and constraints.** The stage extracts the frozen lane
  itself (``flow/lane_eco/start.tcl``) and reads the constraints after the
  parasitics in every session, so that the port budgets take their clock
  reference from extracted arrivals, as sign-off's do.
* **Hold.** An endpoint whose fast-corner hold slack falls below the frozen
  lane's worst, read the same way, gets a buffer at its pin, and the stage
  fails if the patched lane's hold is below the frozen lane's.

2 Builds
========

Each row is one ``make lane-eco`` and a sign-off run with ``--only`` on its
result. Setup is at the slow corner and hold at the fast corner, in every
mode, as sign-off reads them.

==================================  ============  ===========  ===========  ==============  ====================================
Build                               Setup (ns)    Hold (ns)    Nets         ``bit_valid``   Outcome
                                                               rerouted     slack (ns)
==================================  ============  ===========  ===========  ==============  ====================================
release 1.1 (run 26)                +0.189        +0.012125    -            2.520           frozen lane
30a: held wiring, port buffer       +0.101        +0.0115      93           2.504 (stage)   ``frozen``, ``equiv``, ``routing``,
                                                                                            ``electrical`` and ``slack`` pass;
                                                                                            setup lost 88 ps, see below
30b: register at its reference      +0.164        +0.0112      91           2.541 (stage)   ``frozen`` and ``slack`` pass; hold
                                                                                            below release 1.1
30c: frozen lane extracted by the   +0.164        -            -            2.541 (stage)   not signed off; the stage saw no
stage                               (stage)                                                 endpoint below the frozen hold, since
                                                                                            its port budgets took another clock
                                                                                            reference
30d: constraints after parasitics,  +0.16407      +0.033493    93           2.433 (stage,   ``frozen`` and ``slack`` pass; one
hold buffer                                                                 start 2.412)    hold buffer
==================================  ============  ===========  ===========  ==============  ====================================

In build 30a the new register stood beside its logic, 130 um from its clock
leaf's buffer. The rerouted leaf ran beside the lane clock's trunk
(8.6 fF of coupling to ``delaynet_48_clk_core``), and the launch clock of
``active`` came 54 ps later, which cost the worst path (``active`` to
``u_cic.comb_q[7]``) 88 ps. With the register at its reference's place the
path came back to +0.164 ns.

In builds 30a to 30c one input port net that gained a patch load
(``net1312``) was routed beside the lane clock's input net, which took 9.5 fF
more. The clock's root then came 3.9 to 4.3 ps later, and the port path from
``reg_addr[2]`` to ``u_lane_regs.read_addr[2]``, whose input budget is
referred to a register clock pin, lost 0.9 ps of hold at sign-off. The stage
had read its constraints before its parasitics, so its port budgets took a
clock reference from unextracted arrivals and the path was not among its
worst. Read after the parasitics, the stage found the frozen lane's worst
fast hold at +0.013 ns and the patched lane's ``read_addr[2]`` path below it,
and put a buffer at ``u_lane_regs.read_addr[2]$_DFF_PN0_/D``. The lane's worst hold
at sign-off is then a memory path at +0.0335 ns (release 1.1: +0.0336 ns on
the same path).

The held route of the first session ended with 25 violations after four
iterations. The second session
routed 24 nets with those held nets released and left none; the third routed
one net whose new antenna diode the antenna repair had placed.

3 Result of Build 30d
=====================

The stage report (``build/lane_eco/reports/eco_summary.txt``)::

    lane eco    slow  setup WNS   0.164 ns TNS     0.000 ns, hold WNS   0.168 ns
    lane eco    fast  setup WNS   3.271 ns TNS     0.000 ns, hold WNS   0.033 ns
    patch cells                      32
    cells removed                     5
    timing repair cells               1
    nets rerouted                    88
    router violations                 0
    antenna nets                      0

The new cells are the 30 copied gates, the register, the port buffer, the
hold buffer and four antenna diodes (37 against the goal's 40); the five
removed gates are those of run 29. Sign-off counts 93 rerouted nets: the 55
frozen nets and 33 new nets that the stage routed, and the output nets of
the five removed gates. That is above the goal of 90, which stands as an
open row (``lane_eco:goals:nets_rerouted``). The goal was set from the plan of
31 cells, before any build of this run, and is not changed after it.

``make signoff-lane-eco`` on build 30d gave SIGNOFF OPEN with 28 checks
passing and three open: ``mutants`` (25 of 30 caught against 26, as in run
29), ``goals`` (``nets_rerouted``) and ``record`` (no rows yet). Among the
passing checks are ``frozen`` (7 of 7), ``equiv`` (6 of 6), ``drc``,
``lvs``, ``antenna``, ``bench``, ``gatesim`` (24 of 24), ``coverage``, IR,
power (18.004 mW against release 1.1's 18.017 mW) and ``slack`` (84 of 84,
setup +0.164 ns, hold +0.0335 ns).

The frozen chip, read back on build 30c's abstract and timed on its views,
met every mode and corner with release 1.1's figures. Build 30d's LEF is
identical to the frozen lane's as well, and ``make chip-eco`` on it gave the
same figures in all twelve modes and corners (setup +0.286 ns, hold
+0.108 ns at the fast corner) and merged and filled the chip GDS with the
ECO lane; the fill took 73 minutes beside the lane's sign-off. ``make
own-lane-cell`` found the lane cell of that GDS equal to build 30d's lane
GDS shape for shape, and its self-test failed as it should on a lane copy
with one Metal2 shape moved by 5 nm and on release 1.1's chip GDS.

``signoff run signoff/chip_eco.toml`` without ``drc``, ``mutants`` and
``coverage`` passed 26 checks, among them ``frozen`` (21 of 21), ``equiv``,
``slack`` (setup +0.286 ns, hold +0.108 ns), IR, power (12.756 mW) and the
planted faults. ``routing:top_layer`` stays open as release 1.1's ``tool:``
row. ``lvs`` inside the lane and ``levels`` failed because the chip's run
started while the lane's was still going and found no report of the lane;
``make signoff`` now waits for the lane's sign-off before the chip's.
Run again with ``--only lvs,levels`` once the lane's report was written,
``lvs`` passed 25 of 25 items and ``levels`` is open, since ``lane_eco``'s
verdict is OPEN on its listed rows.

``make flat-timing`` on the sign-off netlists and parasitics of both levels
passed in every mode and corner: no failing path across the lane pins, the
whole chip at setup +0.179 ns (slow) and hold +0.033 ns (fast), and no lane
pin that passes on the views and fails flat.

4 Not Checked
=============

These builds reused run 26's frozen databases; the clean build that the
release needs was not made in this run. ``chip_eco``'s ``drc``, its mutant
and coverage checks (which CI runs) and the own checks other than
``own-lane-cell`` were not run on the ECO databases.
