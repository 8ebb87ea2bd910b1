==============================================
Run 04: Core sized at 53%, bands across it
==============================================

1 Change
========

Run 03 left the core 37.9% utilized. The core side is now set by 53%
utilization of the three lanes' cells and memories and the shared cells, and
the lane band spans the core less the 50 um west and east strips. The band
height follows from the stack of three bands under the 300 um keep-out row.
The lane's floorplan stage reads the shared cell area from the chip's
synthesized netlist. The shared logic is held in the plan's strips by regions
found by hierarchy name during global placement. Both levels were placed and
routed globally (``make groute-lane groute-chip``).

2 Results
=========

The outline and timing before and after the change are compared below. Timing
is at the slow corner with 5% derate, 0.26 ns of setup uncertainty and ideal
clocks, in ``func`` mode.

=====================================  ===================  ===================
Figure                                 Run 03               Run 04
=====================================  ===================  ===================
core                                   2,090.3 um square    1,768.8 x 1,769.0 um
die                                    2,800 um             2,470 um
core utilization                       37.9%                52.9%
lane band                              1,449.6 x 570.8 um   1,668.5 x 464.9 um
lane density, estimate after tree      59.6%                65.6%
lane density after placement           48.0%                52.7%
lane WNS / TNS after placement (ns)    -0.151 / -6.26       -0.213 / -3.14
lane WNS / TNS after global route      not run              -0.902 / -80.41
chip WNS after placement (ns)          -0.021               +0.155
chip WNS after global route (ns)       not run              +0.258
global-route overflow, lane and chip   0 and not run        0 and 0
=====================================  ===================  ===================

The four modes after placement are summarized from
``build/<level>/reports/place_<mode>.txt``::

    lane func     slow, placed: setup WNS  -0.213 ns TNS    -3.141 ns, hold WNS  -0.639 ns
    lane capture  slow, placed: setup WNS  19.038 ns TNS     0.000 ns, hold WNS  -0.639 ns
    chip func     slow, placed: setup WNS   0.155 ns TNS     0.000 ns, hold WNS   0.233 ns
    chip capture  slow, placed: setup WNS  14.534 ns TNS     0.000 ns, hold WNS   0.211 ns

The capture mode (test mode on, scan enable off, every domain on the 25 MHz
test clock) meets setup at both levels. Its lane hold figure, like that of
``func``, is the SRAM's 0.84 ns data-input hold time from ``coef_wdata`` into
``A_DIN`` before any clock tree or hold repair.

3 Diagnosis
===========

The lane density estimate rose above the plan's 60%, because the requirement's
53% fixes the core. The global route shows the lane is routable at this
density: Metal2 and Metal3 are about half used and Metal4 and Metal5 about a
tenth::

    Metal2           51304         26074           50.82%             0 /  0 /  0
    Metal3           95059         46455           48.87%             0 /  0 /  0
    Total           434416        100257           23.08%             0 /  0 /  0

The lane's slack drops by 0.7 ns from placement to global route. The worst path
then runs from ``u_viterbi.acs_step[2]`` to ``u_viterbi.metric[*]``, where the
step select reaches every add-compare-select unit through seven small buffers
(about 3.3 ns). The next group starts at the frame-slot register ``slot[0]``
and ends in the CIC and resampler arithmetic. Both are high-fanout selects that
the RTL can replicate; see run 06.

4 Not checked
=============

No scan, clock tree, hold repair or detailed routing. The utilization counts
every flop at its scan size plus 15% for the tree and repair.
