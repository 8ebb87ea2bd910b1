=======================================
Run 11: Lane scan chains and clock tree
=======================================

1 Setup
=======

The lane was rebuilt from synthesis with two new stages and a clock tree
(``make cts-lane``, commit a29e10e). The ``scan_flops`` stage swaps every flop
for ``sg13g2_sdfrbpq_1`` before the power grid, joins its scan enable and the
test enables of the 98 inferred clock gates to ``scan_en``, and leaves the
placement to see the wider flops. The ``scan_chains`` stage stitches the placed
flops into two chains and writes ``build/lane/scan_chains.json`` and the scan
netlist ``build/lane/scan.v``. The ``cts`` stage builds the tree and repairs
setup and hold with the slow and fast corners loaded side by side, under
``flow.sdc``, which leaves ``scan_en`` and ``test_mode`` free.

2 Problems met
==============

The first placement with scan flops stopped in the constraint check, because
every unconnected scan input counted as an unconstrained endpoint::

    Error: place.tcl, 47 2803 unconstrained endpoints: {active$_DFF_PN0_/SCD} ...

Until the chains exist, each scan input now takes its own flop's output. That
net already ends on the flop, so it pulls no cells together in placement.

With the scan controls free, the stitch stage then stopped on 2,904
unconstrained scan and gate enables, because ``ports.sdc`` gives the test
inputs a driver but no delay. ``flow.sdc`` times them from the clock edge with
the whole period. Repair then built a 529-buffer tree for ``scan_en``, which
fans out to 2,803 flops and 101 gates.

After the first tree the memories' bit-mask pins showed a slew of 1.32 ns
against 0.38 ns. Synthesis leaves a single ``sg13g2_tiehi`` for 164 pins on the
three memories, and repair does not buffer a constant. The place stage now
runs ``repair_tie_fanout`` for both tie cells after global placement, and the
slew is gone.

3 Results
=========

The chains follow a snake through bands of six rows. The south half of the
flops forms ``chain0`` and the north half ``chain1``, and an even band count
brings both ends back to the scan pins on the west edge.

===================  ==========================  ==============================
Chain                chain0                      chain1
===================  ==========================  ==============================
flops                1,401                       1,402
stitch length (um)   25,836                      30,756
last flop            ``reg_rdata[4]``            ``u_cic.integrator_q[28]``
===================  ==========================  ==============================

The lane holds no synchronizer, so no chain can end on a first stage. The
stage still moves such a flop away from the chain's end, by the register names
of ``sync_2ff`` and ``reset_sync``.

Timing before and after the tree's repair is listed below (``flow.sdc``,
estimated parasitics).

==========================  ==========  ==========  ==========
Figure                      Placement   Tree        After repair
==========================  ==========  ==========  ==========
setup WNS, slow (ns)        -0.077      -0.320      +0.028
setup TNS, slow (ns)        -0.161      -2.432      0
hold WNS, slow (ns)         -0.539 *    -0.680      +0.144
hold WNS, fast (ns)         n/r         -0.344      +0.044
hold buffers                                        377
standard-cell area (um2)    350,892                 384,001
free-area density           60.2%
==========================  ==========  ==========  ==========

\* ideal clocks. The tree has leaf clusters of at most 8 sinks and a
buffer distance of 100 um. Sign-off later read 1.79 ns of latency and 0.49 ns
of skew at the slow corner, with a clock-pin slew of 112 ps at the typical one
(run 12a).

4 Floorplan check
=================

``scripts/check_floorplan.py`` now traces each chain from ``scan_in`` through
buffers to ``scan_out`` and compares the order with the chain list. It failed
on three bad inputs, as it must:

* the placed database before stitching (``5_place.odb``): both chains stop
  after 0 cells,
* a chain list with two neighbouring cells swapped: the list does not match
  the traced order,
* a copy whose ``chain1`` output was moved to its 100th flop: lengths
  1,401 and 100, and 1,501 of 2,803 flops in the chains.

On ``5_scan_chains.odb`` the chains pass. The density target does not: the
free-area density is 60.9% against 60% (61.0% with the port buffers of run
12c), and stands in the pending list.

5 Not checked
=============

No shift simulation was run on the chain list here.
