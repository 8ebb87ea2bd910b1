.. =============================================================================
   integration.rst
   Notes for chip integration and hand-off
   =============================================================================

=========================
Singida-DEMOD Integration
=========================

1 Design
========

Singida-DEMOD is handed over as a complete die in IHP SG13G2, with its pad ring,
seal ring and metal fill. The top module is ``singida_chip``, which places the
kit I/O cells around the core ``singida_core``. The core contains the shared
logic and three instances of the hardened lane ``demod_lane``
(``u_core.u_lane0`` to ``u_core.u_lane2``), each with three SRAMs. The outline
was planned at RTL freeze for 53% core utilization, and the built sizes of
run 24 are listed below.

================  ===========================  ===========================
Item              Planned                      Built (run 24)
================  ===========================  ===========================
core              1,768.8 x 1,769.0 µm         1,780.3 x 1,780.4 µm
die               2,470 x 2,470 µm             2,490 x 2,490 µm
lane instances    3, each 1,668.5 x 464.9 µm   3, each 1,680.0 x 468.7 µm
================  ===========================  ===========================

These notes describe revision 2.0, which has the function of release 1.2
with the bit hold in the RTL (specification, section 1.2). Both of its levels
are built again from synthesis with the same lane outline, pins, chip
floorplan, pad ring and power grid, but for the space between the two core
rings (section 6). The measured figures in these notes
(power, IR drop, scan and timing) come from release 1.1's databases and name
their run, either run 24 or run 26, a clean rebuild with the same outline,
pads, pins and keep-out as run 24. The figures of run 26 are given in the
README and in run record 26. Its gate-level power at full load is 66.74 mW
against run 24's 66.73 mW, and its sign-off figures are timed on the kit's
Liberty revision 0.1.4 (specification, section 4.2). Revision 2.0's own
figures come from its build.

Each side of the die adds 354.7 µm to the core. The bond pads lie 70 to
140 µm from the die edge with the seal ring outside them, the pad cells take
the next 180 µm, and the core ring and its spacing the last 34.7 µm. The core
grew from the plan with the scan lanes and the wider core ring of the routed
chip.

2 Supplies and Pads
===================

The die has two supply domains, the core supply and the I/O supply of the pad
ring. Their ranges are those of the kit corners that sign-off uses, and they
are listed below.

=====  ======================  ==================================  ====  =============================
Rail   Domain                  Range (slow, typical, fast corner)  Pads  Sides
=====  ======================  ==================================  ====  =============================
VDD    core                    1.08, 1.20, 1.32 V                  4     one on every side
VSS    core ground             0 V                                 4     one on every side
IOVDD  pad ring and pad pins   3.0, 3.3, 3.6 V                     3     west, south and east
IOVSS  pad ring ground         0 V                                 3     west, south and east
=====  ======================  ==================================  ====  =============================

The core pads sit in the middle of each side, and the north side has no I/O
supply pads. Every signal pad receives or drives at its bond pad in the
IOVDD domain, and its core side runs on VDD. Inputs use ``sg13g2_IOPadIn``.
The output bus and both forwarded clocks use ``sg13g2_IOPadOut16mA``, and
``spi_miso`` and ``lock`` use ``sg13g2_IOPadOut4mA``.

The 62 pads, with their numbers, bond pad centres, cells and supplies, are
listed in the pinout document, which ``make pinout`` generates from the final
chip database. The interface specification gives the function and timing of
every signal pin.

3 Power-Up and Reset
====================

3.1 Chip reset
--------------

``rst_n`` is active low, asserted asynchronously on every flop and held low
while the supplies come up. It must stay low for at least 200 ns, and
``clk_core`` must run when it rises, because the release passes through
two-flop synchronizers. The ``clk_core`` synchronizer releases two core cycles
after ``rst_n`` rises. The divider then starts, and the ``clk_div``
synchronizer releases on the second divided-clock edge, about 70 ns after
``rst_n`` rises. The first SPI frame may start 200 ns after ``rst_n`` rises.

While ``rst_n`` is low, ``adc_clk`` and ``out_clk`` are stopped low, the output
bus and the lock pins are low, and SPI frames are ignored. The SPI bit counter
and shift register are cleared directly by ``rst_n`` and by ``spi_cs_n`` high,
and are released by the chip-select lead before the first ``spi_sclk`` edge.

3.2 Lane soft reset
-------------------

Writing 1 to bit k of ``SOFT_RESET`` resets lane k for exactly 8 core cycles.
The lane's ``rst_n`` pin is driven by a ``clk_core`` flop of its own, which
the chip reset clears and which loads the inverted soft-reset request, so the
release is synchronous to ``clk_core`` and is timed as recovery and removal at
the lane's flops. The flop is placed beside the lane's ``rst_n`` pin. Inside
the lane, ``rst_n`` feeds a placed buffer tree whose root (``sg13g2_buf_16``)
sits beside the pin.

The flop sits in a scan chain, so ``test_mode`` selects the chip reset after
it. Without that selection every 0 shifted through the flop would clear the
lane for a cycle. The lane clock gate is forced open while the soft reset is
active.

Run 16 timed the earlier form of this path, a gate between the soft-reset flop
and the pin. Flat timing across the levels failed recovery by up to 2.165 ns
at the slow corner on lane 2's reset. The flop beside the pin and the lane's
tree replace that path. On the build of run 24, flat timing through the lanes'
``rst_n`` pins in ``func`` and ``bist`` gives recovery +4.059 ns at the slow
corner and removal +0.724 ns at the fast corner, and the lane views read
0.057 to 0.196 ns more slack than flat timing at that pin.

3.3 Lane Bring-Up
-----------------

Software reads ``CHIP_ID`` once after the chip reset. Revision 2.0 reads
0xD4, and releases 1.0 to 1.2 read 0xD3. A lane is then brought up over SPI
in the following order. The register fields are given in the interface
specification, sections 6 and 7.

#. Set ``LANE_ON[k]``, which starts the lane clock.
#. Write ``FREQ``, ``DECIM`` and ``RSTEP``, each with its highest byte last,
   with ``DECIM`` and ``RSTEP`` in the recommended configuration for the
   symbol rate (interface specification, section 7).
#. On a part that reads ``CHIP_ID`` 0xD3, write ``TGAIN_ACQ`` with 0xD2.
   Revision 2.0 needs no write, because the register resets to 0xD2.
#. Load the coefficients while the lane is in OFF.
#. Set ``LANE_RUN[k]``. The lane enters ACQUIRE, and TRACK once locked. Its
   lock pin rises at TRACK entry, and its first bits follow 128 symbols later
   (interface section 4.2).

The value 0xD2 doubles the timing kick in ACQUIRE to 1/8 CIC sample. A lane
that starts about half a symbol off the right timing, where the timing
detector hardly pulls, then no longer hangs there for hundreds of symbols. In
the lane model's sweep of 8,640 workload starts (run 27) the bit hold leaves
21 starts failing with 0xD2 and 137 starts without bits after 600 symbols
with 0xD3. The 1.x parts reset the register to 0xD3, so the write in step 3
stays for them.

A soft reset returns every lane register to its reset value, so
``TGAIN_ACQ`` reads 0xD2 again on revision 2.0 and 0xD3 on a 1.x part, where
it must be written again after every soft reset. A lane whose ``run`` input
stays high restarts in ACQUIRE at once with its reset values, and writes made
after the reset reach it a few frames into the restart. Where the restart must
behave exactly as a bring-up, ``LANE_RUN[k]`` is cleared, steps 2 and 3 are
repeated and ``LANE_RUN[k]`` is set again. The coefficients survive the soft
reset.

4 Clocks and Data Buses
=======================

The board supplies two clocks, and the chip forwards two. They are listed
below.

============  ==================================  =========  ================================
Pin           Source                              Frequency  Relation
============  ==================================  =========  ================================
``clk_core``  board oscillator                    115.2 MHz  master clock of the core
``spi_sclk``  SPI master                          12.5 MHz   asynchronous, only during frames
``adc_clk``   core clock divided by 4, forwarded  28.8 MHz   reference of the ADC bus
``out_clk``   core clock divided by 4, forwarded  28.8 MHz   reference of the output bus
============  ==================================  =========  ================================

``adc_clk`` and ``out_clk`` are the divided clock ``clk_div`` forwarded to
their pads, with a 50% duty cycle and a fixed phase to ``clk_core``. The board
needs no copy of the core clock, because both buses are timed against their
forwarded clocks at the pads. The ADC launches ``adc_i`` and ``adc_q`` after a
rising edge of ``adc_clk``, and the chip captures them on the next rising edge.
The chip launches ``out_data``, ``out_lane`` and ``out_valid`` on a rising edge
of the divided clock, and the board samples them on the next rising edge of
``out_clk``. The pad timing of both buses is listed below, relative to the
rising edge of the bus clock.

=============================================  =====  =====
Parameter                                      Min    Max
=============================================  =====  =====
``adc_i``, ``adc_q`` change after ``adc_clk``  2 ns   14 ns
output valid before the ``out_clk`` edge       15 ns
output held after the ``out_clk`` edge         0 ns
=============================================  =====  =====

The board load is taken as 10 pF on every output and the board drivers as the
kit's 16 mA output pad. In test mode ``clk_core`` runs at up to 25 MHz and
clocks every domain, and both forwarded pads then carry ``clk_core``.

5 SPI
=====

The SPI slave works in mode 0 with 16-bit frames, most significant bit first.
``spi_mosi`` is sampled on the rising edge of ``spi_sclk``, and ``spi_miso`` is
launched on the rising edge for the master to sample on the next one. The pad
timing is listed below.

=======================================================  ======  =====
Parameter                                                Min     Max
=======================================================  ======  =====
``spi_sclk`` period                                      80 ns
``spi_cs_n`` fall to the first rising edge               40 ns
16th rising edge to ``spi_cs_n`` rise                    0 ns    40 ns
16th rising edge to ``spi_cs_n`` fall of the next frame  300 ns
``spi_mosi`` change after a rising edge                  0 ns    40 ns
``spi_miso`` valid before the sampling edge              40 ns
``spi_miso`` held after the sampling edge                0 ns
``rst_n`` rise to the first ``spi_cs_n`` fall            200 ns
=======================================================  ======  =====

``spi_miso`` is never released to high impedance, so it cannot share a line
with another slave without an external buffer. The frame format and the
registers are given in the interface specification, sections 5 to 7.

6 Power Grid, IR Drop and Power
===============================

The core grid is a core ring and a TopMetal2 and TopMetal1 mesh, fed from the
four core pads of each rail. TopMetal2 carries power only. The ring is a
10 um VSS ring 6 um off the core and a 10 um VDD ring outside it, 5 um apart,
on TopMetal2 along the north and south sides and on TopMetal1 along the east
and west sides. The 5 um keep the kit's recommended space beside TopMetal2
lines wider than 5 um (TM2.bR, design review, row F8). The lane supply pins
are TopMetal1 straps joined to the chip mesh.

The static drop limit is 2% per core rail at 1.25 times full-load power, which
is 1.6% at full-load power. Because the drops of the levels add, the limit is
split between them. The split and the drops of run 24 are listed below, from
the sign-off command and from the project's own analysis at gate-level
full-load power (``make own-ir``).

=====================================================  =====  ======================  ======================
Part                                                   Limit  Sign-off (run 24)       Own analysis (run 24)
=====================================================  =====  ======================  ======================
inside a lane, from its TopMetal1 straps to its cells  0.4%   0.053%                  VDD 0.082%, VSS 0.126%
chip, from the pads to the lane pins and chip cells    1.2%   VDD 0.442%, VSS 0.305%  VDD 0.975%, VSS 0.413%
total at full-load power                               1.6%                           VDD 1.057%, VSS 0.538%
total at 1.25 times full-load power                    2.0%                           VDD 1.321%, VSS 0.673%
=====================================================  =====  ======================  ======================

The total adds the drop of the busiest lane to the chip's drop on the same
rail. The own analysis feeds the grid at the four core pads of each rail and
takes the power of each cell from the gate-level workload run.

Power is measured on the final netlists with the workload run of the chip
testbench. Full load is all three lanes at 2 Msym/s acquiring from a
full-scale noisy input, one-lane load is lane 0 alone at the same rate, and
idle is all lanes off with SPI frames running. The figures of run 24, from
a gate-level simulation of that run on the final netlists with the extracted
parasitics of both levels (``make own-gate-power``), are listed below. They
include the pads with their 10 pF board loads.

=========  ==========  ===================  ===========
Load       Power       Ratio to full load   Limit
=========  ==========  ===================  ===========
full load  66.726 mW
one lane   30.799 mW   40.0%                at most 45%
idle       12.168 mW   8.3%                 at most 15%
=========  ==========  ===================  ===========

The sign-off command gave 17.66 mW for one lane at full load and 65.66 mW for
the chip in run 24. No SRAM is enabled at idle, and only lane 0's three SRAMs
are enabled at one-lane load.

7 Test
======

7.1 Scan
--------

Scan uses muxed scan flops and six chip chains, each made of a chip segment,
a lockup latch and one of the two chains of a lane. Chain k (k from 0 to 5)
enters on ``adc_i[k]`` and leaves on ``out_data[k]``. In run 24 the chains
held 1,510 to 1,511 cells each, the lockup latch included, and each lane chain
1,439 flops. In revision 2.0 the lane's bit-hold flop joins one of the lane's
two chains. The tester applies the steps below.

#. With ``clk_core`` stopped, set ``test_mode`` high and hold ``rst_n`` high.
   ``test_mode`` moves every domain onto ``clk_core``, bypasses the reset
   synchronizers and the chip-select clear, and selects the chip reset at each
   lane's ``rst_n``.
#. Set ``scan_en`` high and shift at most 25 MHz (40 ns) for at least the
   length of the longest chain (1,511 cycles in run 24).
#. Stop the clock, set ``scan_en`` low, and apply the capture cycles.
#. Stop the clock, set ``scan_en`` high, and shift the response out while the
   next pattern shifts in.

``test_mode`` and ``scan_en`` change only with the clock stopped. The
``shift`` and ``capture`` constraints give the tester 30% of the 40 ns period
on either side of the chip for the scan inputs and outputs, counted from
``clk_core``. Both pins must be held low in operation.

7.2 Memory BIST
---------------

One March C- controller tests the SRAMs of the selected lanes in parallel at
115.2 MHz. The test is run over SPI as follows.

#. Clear ``LANE_RUN[k]`` for every lane to be tested. A selected lane whose
   ``run`` input is high is skipped.
#. Write ``BIST_CTRL`` with bit 7 set and the lane select in bits 2 to 0. The
   select runs a lane's clock even if its ``LANE_ON`` bit is 0.
#. Read ``BIST_CTRL`` until bit 7 reads 0. The test takes at least 5,120 core
   cycles (44.4 µs).
#. Read ``BIST_RESULT0`` to ``BIST_RESULT2``, whose fields are given in the
   interface specification, section 6.4.
#. Load the coefficients again, because the test overwrites the coefficient
   SRAM.

A soft reset of a lane under test leaves its result invalid, and the test must
then be run again.

8 Monitor Keep-Out
==================

A 300 x 300 µm region in the north-east corner of the core is reserved for the
process and temperature monitor that this product line carries. In the built
die of run 24 it spans x 1,835.0 to 2,135.0 µm and y 1,835.7 to 2,135.7 µm from
the die's lower-left corner, which is x 1,480.3 to 1,780.3 µm and y 1,480.4 to
1,780.4 µm in core coordinates. Nothing below TopMetal2 may enter it, and no
cell, row, pin, wire or fill is placed there. Only the chip power grid on
TopMetal2 crosses it. The monitor and its connections are added at
integration. The floorplan check and the top-layer check held the keep-out on
the database in run 24.

The read-back of the hand-off GDS built from run 24's databases lists what the
region holds, as below.

===================================  ======  ==============================================
Layer                                Shapes  Extent
===================================  ======  ==============================================
TopMetal2 (134/0)                    8       power straps, 8,490 µm², up to y 2,109.72 µm
prBoundary, EdgeSeal boundary        1 each  markers that cover the whole die
===================================  ======  ==============================================

No other layer has a shape in the region. The hand-off of run 18, from an
earlier placement, also found a 0.24 µm strip of NWell and pSD along the
region's west edge, where these layers of the standard cells extend past the
cell boundary; the monitor layout must keep its own wells and implants clear
of the region's edge by the kit's spacing rules in any case.

9 Lane Abstract
===============

The lane can be placed again from its views without its RTL. Its abstract from
run 24 is summarized below.

=================  ============================================================================
Item               Value
=================  ============================================================================
outline            1,680.0 x 468.72 µm, CLASS BLOCK, placed R0 in the chip
signal pins        79 on Metal3, 0.72 x 0.2 µm, 77 on the west edge between y 170.4 and 234.3 µm,
                   ``bit_data`` and ``bit_valid`` on the east edge at y 233.4 and 234.3 µm
supply pins        ``VDD`` and ``VSS``, 37 vertical TopMetal1 straps each, 2.2 µm wide at a
                   45.6 µm pitch, from y 3.2 to 465.6 µm, the first ``VSS`` strap at x 11.26 µm
                   and the first ``VDD`` strap at x 34.06 µm
layers used        Metal1 to TopMetal1, each blocked over the whole outline in the LEF
free layer         TopMetal2
memories inside    three SRAMs along the north edge, not visible in the abstract
=================  ============================================================================

In the chip the three lanes stand 50.4 µm from the core's west edge, in bands
15.12 µm apart. The chip grid runs TopMetal2 straps across each lane and joins
the lane's TopMetal1 straps with vias alone, so a new placement in R0 or MX
must reach every strap from TopMetal2 in the same way. The clock comes from a
root clock gate and its buffer, and the lane's port budget takes an
``sg13g2_buf_8`` driver. The budgets leave 40% of the core period outside the
lane on every other port, counted from the lane's mean register clock
arrival.

The lane's Liberty views carry ``recovery_rising`` and ``removal_rising``
checks at ``rst_n``. Each corner's view is written in an OpenROAD session of its
own, with only that corner's Liberty and parasitics loaded.

10 Hand-Off Views
=================

``make handoff`` writes the views of both levels into ``build/handoff/`` from
the final databases, the lane views of the flow and the parasitics of the
sign-off runs under ``build/signoff/``. It takes them as they are built and
does not run the flow. It is run after ``make signoff``, with at most four
jobs (``make -j 4 handoff``), and the views are listed below.

========  ================================================  =================================================
View      Files                                             Source
========  ================================================  =================================================
GDS       ``gds/singida_chip.gds``, ``gds/demod_lane.gds``  the chip GDS of the flow with seal ring and fill,
                                                            merged with the lanes' and SRAMs' GDS, and the
                                                            lane's GDS
LEF       ``lef/singida_chip.lef``, ``lef/demod_lane.lef``  ``write_abstract_lef`` on the chip database, and
                                                            the lane abstract of the flow
Liberty   ``lib/demod_lane_{slow,typical,fast}.lib``        the lane's timing views of the flow
netlist   ``verilog/singida_chip.v``, ``_pg.v``,            ``write_verilog`` on each final database, without
          ``verilog/demod_lane.v``, ``_pg.v``               and with supply pins (``_pg``)
SPEF      ``spef/LEVEL_{slow,typical,fast}.spef``           the sign-off run's parasitics of each corner
SDC       ``sdc/LEVEL_{func,shift,bist,capture}.sdc``       the mode's SDC with its sourced files inlined
manifest  ``MANIFEST``                                      every file with its size, SHA-256 and commit
========  ================================================  =================================================

Both netlists leave out the bond pads, I/O fillers and corner cells, which are
metal only and have no Liberty view, so the GDS alone carries them. The netlist
without supply pins also leaves out every cell that has no signal pin (supply
pads, fillers and decoupling cells).

The SPEF files are not extracted again. They are those that the sign-off
command wrote for the same database, one a corner, and the manifest step
fails unless the sign-off run's record gives the database's SHA-256. Their
headers differ only in the capacitance unit (0.88, 1 and 1.12 pF for the fast,
typical and slow corners).

Each SDC file is one mode of one level, as sign-off reads it. Files sourced
from the repository are inlined. The lane's port budgets call the sign-off
helper's ``at_mean_arrival``, which is replaced by the register clock pin that
it returns on the final database with the parasitics of all three corners
loaded, so one file serves every corner. Every file ends with a closing line,
because a constraint file cut at a line end still reads.

Every view is read back once by the tool that uses it, and the target fails on
a view that is missing or does not read. The read-backs are listed below.

=======  ========  ==========================================================================
View     Tool      Passes when
=======  ========  ==========================================================================
GDS      KLayout   one top cell of the level's name, shapes on some layer, bounding box equal
                   to the database die, and for the chip the seal ring and fill cells
LEF      OpenROAD  no warning, the macro of the level's name, its size equal to the die, signal
                   and supply pins present
Liberty  OpenSTA   no warning, cell ``demod_lane`` with pins and arcs
netlist  OpenSTA   links with Liberty alone and no warning
SPEF     OpenSTA   reads with no warning onto the netlist without supply pins, with every
                   driver annotated except ports and drivers without load
SDC      OpenSTA   has its closing line, reads onto the netlist without supply pins with no
                   warning, and defines a clock
=======  ========  ==========================================================================

The kit's standard-cell and SRAM Liberty files have no ``pg_pin`` groups, so
OpenSTA reports every supply connection of those cells in the ``_pg`` netlists
as an unknown port (warning 201). The read-back accepts that warning for the
pins ``VDD``, ``VSS``, ``VDD!``, ``VSS!`` and ``VDDARRAY!`` only. Netlists,
parasitics and constraints are read with the slow corner's Liberty.

The manifest names the commit (with a dirty flag when the tree has changes),
each database with its SHA-256 and the sign-off run whose parasitics were
taken, and every flow stage whose inputs changed after it ran. It closes with
the result line of every read-back. ``make handoff-selftest`` cuts each kind
of view to half its length, renames a port in one SDC file and names the wrong
sign-off run, and passes only if every read-back and the manifest step fail
for those reasons. Run 18 records the first hand-off and that test. Run 24's
views were built at commit 28ba5fd from that run's databases and sign-off
runs, every read-back passed, and the test passed again (record 23).

The netlists have not been compared with the GDS by LVS in the hand-off, and
the die has no Liberty view of its own.
