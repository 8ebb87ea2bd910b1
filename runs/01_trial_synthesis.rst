=========================================
Run 01: Trial synthesis and lane count
=========================================

1 Result
========

The first synthesis at full size counted far more cells than the plan's
estimate. The lane was synthesized flat with Yosys (``make synth-lane``) and
the chip with the three lanes held as black boxes (``make synth-chip``).

The counts of both synthesis passes are listed below.

=========================  ==============  ==============  =========
Level                      Cells           Flops           Plan
=========================  ==============  ==============  =========
lane, first pass           24,418          2,789           9,000
lane, second pass          20,537          2,786           9,000
chip's own logic           1,472           415             5,000
=========================  ==============  ==============  =========

The chip count includes the 62 pad cells. The second lane pass inserts the
clock gates on single-bit flops after fine-grained mapping, so a gate replaces
the enable multiplexer of every flop behind it. That removed 3,881 cells.

From the Yosys report of the second pass (``build/lane/reports/synth_stat.txt``)::

    20537  4.49E+05 cells
    Chip area for module '\demod_lane'

The block-level estimates of the datapath, made with the same synthesis
settings, put about 15,100 cells in the front end (the CIC's sixteen 37-bit
registers and the two 12x12 and two 16x16 multipliers dominate) and about
7,050 in the back end. The kit has no full-adder cell, so every adder and
multiplier is built from simple gates.

2 Lane count
============

The sizing rule excludes two lanes and allows four only below about 7,700
cells a lane. At 20,537 cells a lane, ``LANES`` stays 3. The planned size is
corrected to about 20,500 cells a lane and about 63,000 cells in all, against
32,000 in the first estimate. No function was cut or added.

The lane stays inside the locked ceiling: the size check allows 1.5 times the
18,000-cell setting, or 27,000 cells.

3 Consequences
==============

The lane band and the core grow with the cell count. The next runs
(``02_lane_first_placement.rst``, ``03_chip_first_placement.rst``) size the
band for the new content.

4 Not checked
=============

The counts are before scan insertion, clock tree and repair. The per-block
figures come from separate synthesis runs of the units and are estimates.
