====================================
Run 03: First chip placement
====================================

1 Setup
=======

The chip placed the pad ring, the three lanes as blocks from the placed
lane's abstract (LEF and Liberty written one corner a session), the keep-out
with obstructions below TopMetal2, the power grid and the shared logic
(``make place-chip``).

2 Results
=========

The floorplan report of the run is quoted below::

    side from lane stack             2089.9 um
    side at 53%                      1768.8 um
    core side                        2090.3 um
    core utilization                   37.9 %
    die side                         2800.0 um

Timing after placement was WNS -0.021 ns and TNS -0.055 ns at the slow
corner, with the worst hold slack at +0.228 ns.

3 Diagnosis
===========

The lane band kept the plan's width of 1,450 um, so its height came out at
570.8 um, and the stack of three bands under the 300 um keep-out row set a
core side of 2,090 um. That core is 37.9% utilized against the 53% that the
requirements fix, and the space east of the lanes stayed empty
(``pictures/chip_place_first.png``). The shared logic had no regions and
spread over the empty core.

4 Fix
=====

The band width follows the core instead: the core side is set by 53%
utilization, the bands span the core width less the side strips, and the band
height follows from the stack. The shared logic gets the plan's strips as
regions. See ``04_floorplan_resize.rst``.
