.. =============================================================================
   integration.rst
   Notes for chip integration and hand-off
   =============================================================================

=========================
Singida-DEMOD Integration
=========================

1 Block
=======

Singida-DEMOD is handed over as a complete die in IHP SG13G2, with its pad ring
and seal ring. The top module is ``singida_chip``, which places the kit I/O cells
around the core ``singida_core``. The core contains the shared logic and three
instances of the hardened lane ``demod_lane``. The outline below follows from the
trial synthesis at 53% core utilization and is fixed at RTL freeze.

================  =================================
Item              Size
================  =================================
core              1,768.8 x 1,769.0 µm
die               2,470 x 2,470 µm
core to die edge  350 µm a side
lane instances    3, each 1,668.5 x 464.9 µm
================  =================================

The die edge adds 180 µm of pad, 140 µm of bond-pad and seal-ring offset and
about 30 µm of core ring to each side of the core.

2 Pads
======

The die has 62 pads, 48 of them signal pads. The interface specification gives
every signal pin with its timing. The pads are placed by side as listed below.

=====  =======================================================  ======================
Side   Signal pads                                              Supply pads
=====  =======================================================  ======================
west   ``adc_i[11:0]``, ``adc_clk``                             VDD, VSS, IOVDD, IOVSS
south  ``adc_q[11:0]``                                          VDD, VSS, IOVDD, IOVSS
east   ``out_data[7:0]``, ``out_lane[1:0]``, ``out_valid``,     VDD, VSS, IOVDD, IOVSS
       ``out_clk``
north  ``clk_core``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``,     VDD, VSS
       ``spi_mosi``, ``spi_miso``, ``test_mode``, ``scan_en``,
       ``lock[2:0]``
=====  =======================================================  ======================

Inputs use ``sg13g2_IOPadIn``. The output bus and both forwarded clocks use
``sg13g2_IOPadOut16mA``, and ``spi_miso`` and ``lock`` use
``sg13g2_IOPadOut4mA``. Bus bits are placed in order within a side. The core VDD
and VSS pads sit in the middle of each side, and the I/O supply pads sit on the
three sides where outputs switch. The north pads that feed the clock root and the
SPI slave sit in the west half of the north side, next to the clock root.

3 Clocks
========

The board supplies two clocks, and the chip forwards two. They are listed below.

============  ==================================  =========  ================================
Pin           Source                              Frequency  Relation
============  ==================================  =========  ================================
``clk_core``  board oscillator                    115.2 MHz  master clock of the core
``spi_sclk``  SPI master                          12.5 MHz   asynchronous, only during frames
``adc_clk``   core clock divided by 4, forwarded  28.8 MHz   reference of the ADC bus
``out_clk``   core clock divided by 4, forwarded  28.8 MHz   reference of the output bus
============  ==================================  =========  ================================

The ADC bus and the output bus are timed against their forwarded clocks at the
pads, so the board needs no copy of the core clock. In test mode ``clk_core``
runs at up to 25 MHz and clocks every domain. The ``func`` and ``bist`` SDC
define the five clocks ``clk_core``, ``clk_div``, ``adc_clk``, ``out_clk`` and
``clk_spi``, and the ``shift`` and ``capture`` SDC define ``clk_core`` at 40 ns,
which then drives every domain.

4 Reset
=======

``rst_n`` is active low and asynchronous. It must stay low for at least 200 ns,
and the first SPI frame may start 200 ns after it rises. Each lane can also be
reset alone over SPI.

5 Views
=======

The repository Makefile builds the hand-off views from its own checkout. They are
listed below.

=======  =====================================================================
View     Contents
=======  =====================================================================
GDS      full die with pad ring, seal ring and metal fill
LEF      abstract of the die
Liberty  timing model of the die
netlist  Verilog netlist of ``singida_chip`` after routing, with scan inserted
SPEF     parasitics extracted from the routed die
SDC      one constraint file for each mode (``func``, ``shift``, ``bist``,
         ``capture``)
=======  =====================================================================

6 Power Grid and IR Drop
========================

The core grid is a core ring and a TopMetal2 and TopMetal1 mesh, fed from the four
core pads of each rail. TopMetal2 carries power only. The lane supply pins are
TopMetal1 straps joined to the chip mesh.

The static drop limit is 2% per core rail at 1.25 times full-load power, which
is 1.6% at full-load power. Because the drops of the levels add, the limit is
split between them as listed below.

=====================================================  =====
Part                                                   Limit
=====================================================  =====
inside a lane, from its TopMetal1 straps to its cells  0.4%
chip, from the pads to the lane pins and chip cells    1.2%
total at full-load power                               1.6%
=====================================================  =====

7 Monitor Keep-Out
==================

A 300 x 300 µm region at the northeast corner of the core is reserved for the
process and temperature monitor that this product line carries. In core
coordinates from the lower-left corner it spans x 1,468.8 to 1,768.8 µm and
y 1,469.0 to 1,769.0 µm. The region holds no cell, pin or wire on any layer below
TopMetal2, and only the chip power grid on TopMetal2 crosses it. The monitor and
its connections are added at integration.

8 Power
=======

Power is measured on the final netlist with the workload run of the chip
testbench, whose start and end of each window are printed as FIGURE lines. Full
load is all three lanes at 2 Msym/s acquiring from a full-scale noisy input,
one-lane load is lane 0 alone at the same rate, and idle is all lanes off with
SPI frames running. The figures are listed below.

=========  ===================  ==================  ===========
Load       Standard-cell power  Ratio to full load  Limit
=========  ===================  ==================  ===========
full load  not yet measured     1                   n/a
one lane   not yet measured     not yet measured    at most 45%
idle       not yet measured     not yet measured    at most 15%
=========  ===================  ==================  ===========

No SRAM is enabled at idle, and only the running lane's SRAMs are enabled at
one-lane load.
