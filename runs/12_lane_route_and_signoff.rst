======================================
Run 12: Lane route, ECO and sign-off
======================================

1 Setup
=======

The lane of run 11 went through global route, detailed route and a first whole
sign-off run (``signoff run signoff/lane.toml --out build/signoff/lane_full``,
commit 641878b). Global route puts an ``sg13g2_antennanp`` beside every input
pin, because the chip sees the lane through an abstract without antenna
figures, and repairs timing and antennas on route parasitics. Detailed route
runs on Metal2 to Metal5 with fill placed first. Sign-off extracts each corner
itself, with 12% more capacitance than nominal at the slow corner.

2 First sign-off (run 12a)
==========================

The routed lane had no router violation and no overflow. Sign-off read within
5 ps of the flow's own extracted slack, and passed DRC, LVS, routing, grid,
IR drop, clocks, equivalence and crossings. It failed these items::

    fail setup/func/slow_1p08V_125C: -0.049997 ns, slot_resampler[0]$_DFF_PN0_/Q
         to u_resampler.partial_low[23]$_DFF_PN0_/D; 2 of 5935 endpoints miss
    fail nets: net679 on Metal3 at _34694_/A (ratio 268.15, at most 200.00)
    fail capacitance/func/slow_1p08V_125C: u_coef_ram.u_macro/A_DOUT[1] 82.64 fF (at most 64)
    fail unread_input: test_mode

The lane reads no ``test_mode``, since it holds no reset synchronizer or clock
mux, so the port is now listed under ``[[allow]]`` with that reason.

3 ECO (run 12b)
===============

A new ``eco`` stage works on the routed database with its extracted
parasitics. It resizes and buffers with 20% capacitance and slew margin and
0.05 ns of setup margin, then routes again. Rerouting only the nets of the 67
changed cells stopped after ten minutes of detailed route::

    [ERROR DRT-1231] Pin _32502_/Y does not have access point

The stage therefore drops every signal wire and keeps the global-route guides.
The full reroute took 16.5 minutes and needed one antenna round. The second
sign-off run read setup -0.019 ns on one CIC endpoint, one memory output at
68.7 fF, and a new item, 24 ports without a buffer::

    fail port_buffers: 24 ports meet logic with no buffer or pad between:
         bist_addr[8], bist_done, bist_fail[0], bist_fail[1], bist_fail[2] and 19 more

4 Port buffers and margins (run 12c)
====================================

The stitch stage now runs ``buffer_ports`` on every input and output once the
chains give ``scan_in`` its loads (51 input and 19 output buffers). The ECO
margins went up to 30% capacitance and 0.1 ns of setup, because the reroute
moves wires after the repair. The detailed route before the ECO read -0.240 ns
on one clock-gate enable behind ``reg_addr[1]``, where a ``sg13g2_nor4_1``
drove 96 fF at a slew of 2.5 ns, and the ECO's repair mended it. Sign-off
then met setup and hold in every mode and corner and found one miss::

    fail capacitance/func/slow_1p08V_125C: 1 pins over;
         worst u_coef_ram.u_macro/A_DOUT[16] 69.44 fF (at most 64)

That output feeds its register 233 um of wire away, and the full reroute after
the ECO's repair made the net longer than the repair had seen.

5 Memory output buffers (run 12d)
=================================

Before its repair, the ECO now puts a ``sg13g2_buf_2`` below every memory
output whose pins span more than 100 um (37 of the 80 outputs). The ECO took
15 minutes and left setup +0.225 ns (slow) and hold +0.041 ns (fast) on the
flow's extraction, with no router violation and no antenna net. The whole
sign-off run (``signoff run signoff/lane.toml --record --out
build/signoff/lane_full``) then ended ``SIGNOFF OPEN``: every layout, timing,
electrical and deck check passed, and only the bench-related items of the
pending list stayed open. Its figures are in ``runs/signoff.csv``.

6 Results
=========

The figures below are sign-off's, from the whole run after each step. Area is
the standard-cell area without fill. The first run printed 12 of its 13 failing
electrical items (n/p: not printed).

==============================  =========  =========  =========  =========
Figure                          12a        12b        12c        12d
==============================  =========  =========  =========  =========
setup WNS, slow (ns)            -0.050     -0.019     +0.130     +0.163
setup TNS, slow (ns)            -0.062     -0.019     0          0
hold WNS, any corner (ns)       +0.049     +0.063     +0.063     +0.061
antenna nets                    1          0          0          0
memory outputs over 64 fF       4          1          1          0
ports without buffer            n/p        24         0          0
router violations               0          0          0          0
DRC, LVS                        pass       pass       pass       pass
standard-cell area (um2)        384,930    385,560    386,008    386,259
wire length (mm)                991.9      993.5      995.7      997.1
power, full load (mW)           16.85      16.85      16.86      16.86
static IR drop                  0.048%     0.048%     0.048%     0.047%
==============================  =========  =========  =========  =========

In run 12d the clock latency is 1.78 ns and the skew 0.48 ns at the slow
corner, the port registers lie within 0.27 ns of the mean arrival, and the
clock-pin slew is 102 ps at the typical corner. The memories' clock pins sit
behind their own clock gates on the register tree, and the clock checks
passed, so they were not moved.

7 Not met or not checked
========================

The bench runs that fail at RTL (the reset restarts) fail in the gate
simulation of both netlists too, and ``reset_chip`` seed 7 also fails there
from one random start state. Coverage and mutants need those runs to pass
first. These stand in the pending list. The chip's antenna diodes beside the
gates that a lane drives are the chip flow's. No scan shift simulation was
run, and the lane's views were not judged at the chip level.
