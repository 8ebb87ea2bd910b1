====================================
Run 02: First lane placement
====================================

1 Setup
=======

The lane band was sized for a free-area density of 60% after scan, clock tree
and repair, at the plan's fixed width of 1,450 um, which gave a band of
1,449.6 x 570.8 um. The three SRAMs sit in R0 along the north edge in
data-flow order, and the flow ran floorplan, pins, macros, power grid and
global placement with design repair and one setup repair
(``make place-lane``). Timing is at the slow corner with 5% derate and 0.26 ns
of setup uncertainty, with ideal clocks.

2 Results
=========

The figures of the two placements are compared below.

==========================  ===============  ===============
Figure                      First synthesis  Second synthesis
==========================  ===============  ===============
cells                       24,418           20,537
WNS (ns)                    -0.121           -0.151
TNS (ns)                    -0.979           -6.259
worst hold (ns)             -0.596           -0.639
standard-cell area (um2)    336,014          306,111
free-area density           48.9%            48.0%
global-route overflow       not run          0
==========================  ===============  ===============

The worst setup path runs through the Viterbi add-compare-select step::

    Startpoint: u_viterbi.acs_step[0]$_DFFE_PN0P_
    Endpoint: u_viterbi.decisions[1]$_DFFE_PN0P_
    ... fanout484/X (sg13g2_buf_1)  fanout483/X (sg13g2_buf_1) ...

The step register drives every add-compare-select unit through a chain of
small buffers. The slack is inside the 5% allowance (WNS no worse than
-0.43 ns), so the RTL was left as it is for now. Replicating the step
register per state is the fix if the path grows after the clock tree.

The worst hold slack belongs to flops that drive the SRAM data pins and is
measured before the clock tree, so it is only indicative.

3 Not checked
=============

No scan flops, no clock tree and no parasitics. The global route was a
separate run outside the flow.
