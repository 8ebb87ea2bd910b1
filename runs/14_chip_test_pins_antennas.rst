=================================================
Run 14: Test pins buffered, antennas after route
=================================================

1 Change
========

Run 13's sign-off findings were taken up at commit 2d8cc71. Placement and
tree repair release ``scan_en`` and ``test_mode`` from case analysis for
``repair_design``, the tree clusters sinks within 30 um and buffers clock
wires over 300 um, the routed wires are checked for antennas and repaired,
the scan entry into the SPI flops is bounded in ``func.sdc``, hold repair
keeps 0.1 ns, and the fill reaches the I/O fillers and corners. The run is
``make gds-chip`` followed by the same sign-off command as run 13, with the
same placed-lane stand-ins. ``drc`` was then run alone on this GDS::

    signoff run signoff/chip.toml --only drc --out build/signoff/chip_drc

2 Results
=========

Runs 13 and 14 are compared below. Slack is the sign-off's.

=========================================  ================  ================
Figure                                     Run 13            Run 14
=========================================  ================  ================
pins over the slew limit, slow             460               9
clock pins over 150 ps at typical          77                0
nets over the antenna ratio                6                 0
unbounded crossings (constrained)          2 modes           0
setup WNS, func slow                       -3.608 ns         -3.511 ns
hold WNS, func slow / typical / fast       +0.146 / -0.046   -0.902 / -0.649
                                           / -0.093 ns       / -0.536 ns
hold WNS, shift fast                       +0.046 ns         -0.038 ns
tree buffers added on long wires           1                 105
hold buffers, func / shift / capture       309 / 392 / 1     297 / 422 / 0
standard-cell area (sign-off)              61,742 um2        65,857 um2
power, chip cells and pads only            12.25 mW          13.21 mW
static IR drop on VDD                      1.19%             1.38%
=========================================  ================  ================

The antenna, constrained and exceptions groups now pass. The route stage
repaired three nets after detailed route::

    [INFO ANT-0002] Found 3 net violations.
    [INFO GRT-0015] Inserted 3 diodes.
    [INFO ANT-0002] Found 0 net violations.

3 Diagnosis
===========

Hold got worse after the tree change. Its worst paths run from ``clk_core``
registers into the divided clock's registers (``stage_lane`` into
``core_out_lane``, -0.90 ns at the slow corner) and into the ADC clock gate's
enable (-0.54 ns at the fast corner). Hold was repaired at the fast corner
only and on placement parasitics, where the divided clock's latency is short.

The worst static drop sits at (1306.5, 1337.7) um, in the 15 um gap between
lanes 1 and 2. The rows in the gaps keep their Metal1 rails, which reach the
grid only in the strips at either end, 1,676 um apart, and repair placed
buffers there. The 1.2% limit leaves out the lanes' own power in both runs.

The kit deck was stopped after 93 minutes, with these parts finished:
density 2 (GatPoly 6.97% against 15%, Metal1 34.90% against 35%), slots 6
(``Slt.c`` on the six pad straps wider than 30 um), wells 4,170 (``NW.b``
between the placed lane's cells, which has no fillers), front end 56
(``GFil.e``), back end 5,677 (3,840 Metal1 pins off grid, 1,125 ``TV2.a`` and
``TV2.b`` at the pad straps' vias, 648 ``Pad.fR`` at the bond pads).

``[[inserted]]`` takes only top ports, so listing the lane scan inputs there
stopped ``equiv`` and ``rtl`` with an error.

4 Next
======

The rows in the gaps between lanes are removed, func hold is also repaired at
the slow corner, and the lane scan inputs leave ``[[inserted]]`` for the
pending list. The items of run 13's open list that are not the chip flow's
still stand.
