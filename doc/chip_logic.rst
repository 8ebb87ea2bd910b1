.. =============================================================================
   chip_logic.rst
   Shared logic and pad ring of the chip
   =============================================================================

==========================
Singida-DEMOD Shared Logic
==========================

1 Design
========

The shared logic is the part of ``singida_core`` outside the three lanes. It
divides the core clock, synchronizes the resets, gates each lane's clock,
captures the ADC bus, runs the SPI slave and the chip registers, drives memory
BIST and packs the lanes' bits onto the output bus. ``singida_chip`` places the
62 kit I/O cells around ``u_core``, and the core ports carry the same names as
the chip pins.

The units are listed below with their flop counts from a trial synthesis
(Yosys, SG13G2 typical library, lanes as black boxes).

===================  =====  ===================================================
Unit                 Flops  Function
===================  =====  ===================================================
``clock_reset``      7      divider, sample strobe, test clock muxes, reset
                            synchronizers
``lane_clock_gate``  3      one enable flop and one scan clock gate per lane
``adc_capture``      49     ADC bus on ``clk_div``, sample register on
                            ``clk_core``
``spi_slave``        73     frame shifter, completed frame, frame-done
                            crossing, response
``chip_regs``        54     chip registers, soft resets, lane register routing
``mbist``            52     March C- controller
``byte_packer``      177    bit packing, four-byte FIFOs, arbiter, output bus
total                415
===================  =====  ===================================================

Every flop has an asynchronous active-low reset, because the kit provides only
reset flops. Clock gates, clock muxes, the divider buffer and the synchronizer
flops are kit cells behind the wrappers in ``rtl/lib``.

2 Clocks and Resets
===================

2.1 Divider and Sample Slot
---------------------------

``clk_div`` is bit 1 of a 2-bit counter on ``clk_core``, passed through
``u_div_buffer`` (``sg13g2_buf_4``), so its duty cycle is exactly 50%. The
counter is reset by the synchronized core reset. A registered strobe
(``sample_strobe``) is high in the core cycle that follows each rising edge of
``clk_div``. The phases of one frame are listed below.

=============  ===========  =================  ================================================
``div_count``  ``clk_div``  ``sample_strobe``  Event at the end of the cycle
=============  ===========  =================  ================================================
2              rises        1                  ADC sample and output stage loaded in ``clk_core``
3              high         0
0              falls        0
1              low          0                  ``clk_div`` rises on the next edge
=============  ===========  =================  ================================================

Registers on either side of the ``clk_div`` boundary are loaded on the core edge
after the ``clk_div`` edge. Data that crosses in either direction is therefore
stable for at least three core cycles around the capturing edge, and both
directions are timed as ordinary single-cycle paths.

2.2 Test Clock Muxes
--------------------

``u_div_mux`` and ``u_spi_mux`` (``sg13g2_mux2_2``) replace ``clk_div`` and
``clk_spi`` by ``clk_core`` while ``test_mode`` is high. ``test_mode`` is static
during operation and during a test, so the muxes need no glitch protection.

2.3 Resets
----------

The reset nets of the shared logic are listed below.

====================  ================================  =================================================
Net                   Source                            Drives
====================  ================================  =================================================
``rst_core_n``        ``reset_sync`` on ``clk_core``    every ``clk_core`` flop, the divider included
``rst_div_n``         ``reset_sync`` on ``clk_div``     ADC capture and output bus registers
``frame_rst_n``       ``rst_n`` AND NOT ``spi_cs_n``    SPI bit counter and shift register
``rst_n`` (pin)       pad                               completed-frame registers and frame-done toggle
lane ``rst_n``        flop beside the lane's pin,       lane k; ``rst_core_n`` itself in test mode
                      ``rst_core_n`` AND NOT soft
                      reset, a core cycle later
====================  ================================  =================================================

Each ``reset_sync`` asserts asynchronously and releases on the second rising
edge of its clock. With ``test_mode`` high both synchronizers and the chip-select
clear are bypassed, and each reset net follows ``rst_n``. The soft reset of lane
k is a ``clk_core`` flop held high for exactly 8 core cycles after a write of 1
to ``SOFT_RESET[k]``.

2.4 Lane Clock Gates
--------------------

Each lane clock comes from a ``clock_gate`` (``sg13g2_slgcp_1``) at the root of
``clk_core``, with ``scan_en`` on its test enable. The gate enable is a flop
clocked from the same ungated root and placed beside the gate. Its input is
``LANE_ON[k]`` OR BIST select OR soft reset active OR NOT idle. The flop input
(``gate_enable_next``) is also given to the register routing, so that a strobe
is launched only in a cycle in which the lane's gate passes the next edge.

3 ADC Capture
=============

``adc_i`` and ``adc_q`` are registered on ``clk_div`` and copied into the sample
register on ``clk_core`` in the ``sample_strobe`` cycle. ``smp_valid`` is high
in the following cycle, which is slot 0 of every lane, and only while at least
one lane's ``run`` input is high. A sample is therefore presented one
``clk_div`` period plus one core cycle after the ``adc_clk`` edge that launched
it.

Both capture stages sit behind their own clock gates, enabled while any lane
runs. The ``clk_core`` gate also stays open while ``smp_valid`` is high, to
avoid leaving ``smp_valid`` high behind a closed gate when the last lane stops.
The first one or two samples after a lane starts can predate the start, because
the ``clk_div`` stage was stopped.

In test mode ``adc_i[k]`` is the input of scan chain k (``scan_in_chip``), and
``out_data[k]`` carries ``scan_out_chip[k]`` for k from 0 to 5. Both are tied
until scan insertion, as are the lanes' scan ports.

4 SPI Slave
===========

4.1 Frame Shifter
-----------------

The shifter runs on ``clk_spi`` and has no reset synchronizer, because
``spi_sclk`` gives no edges between frames. Its bit counter and 15-bit shift
register are cleared asynchronously while ``rst_n`` is low or ``spi_cs_n`` is
high, and the chip-select lead time before the first edge is timed as recovery.
The counter stops at 16, so later edges are ignored. On the 16th edge the write
bit, the address and the data are loaded into the completed-frame registers
(``held_write``, ``held_address``, ``held_data``) and ``done_toggle`` is
inverted. These registers are cleared only by ``rst_n``, so ``spi_cs_n`` may
rise at any time after the 16th edge. A frame cut short before the 16th edge
leaves them unchanged.

Note that with ``spi_cs_n`` rising together with the 16th edge, the clear of the
shifter races the load of the completed frame. The load wins as long as the path
from ``spi_cs_n`` through the shifter flops meets hold at the completed-frame
registers, which STA checks with a zero minimum input delay on ``spi_cs_n``.

4.2 Crossing into clk_core
--------------------------

``done_toggle`` passes through ``u_done_sync`` (``sync_2ff``) and an edge
detector. The resulting one-cycle pulse loads the held fields into
``command_write``, ``command_address`` and ``command_data`` on ``clk_core``. The
held fields cannot change before the next frame completes, so they are stable
whenever the pulse samples them. The response register is loaded on
``clk_core`` and read on ``clk_spi`` through a 16-to-1 mux on the bit counter.
It changes only in the gap between frames.

4.3 Response
------------

A write frame loads 0x0000. A chip register read loads ``{1, address, data}``
in the cycle after the command is taken. A lane register read waits a fixed
three cycles for the lane's answer and loads its data, or 0 if the lane gave no
``reg_rvalid`` because its clock was off. The worst case measured by the unit
bench, from the 16th edge to the load of the response, is 60.2 ns (7 core
cycles), within the limit of 24 core cycles.

5 Register Routing
==================

Addresses 0x00 to 0x1F are chip registers in ``chip_regs``, and 0x20 + 0x20 k
onward is the window of lane k. Every chip register is written only under its
decoded enable, so synthesis can gate it.

A lane write goes to lane k and to every lane whose ``BCAST`` bit is set. The
write strobe is raised only for lanes whose ``gate_enable_next`` is high. A lane
read goes to lane k alone, under the same condition. Address (5 bits) and write
data are shared by all lanes, and each lane has its own write and read strobe.
The ``run`` input of lane k is ``LANE_ON[k]`` AND ``LANE_RUN[k]`` (``lane_run``),
and the packer, the BIST controller and the ADC capture use this same signal.
A read of ``OUT_OVERFLOW`` clears the flags in the cycle the response is loaded,
and an overflow in that cycle is kept.

6 Memory BIST
=============

6.1 Controller
--------------

``mbist`` runs one March C- test over the tested lanes in parallel. The lanes
to test are the selected lanes whose ``run`` input is low at the start. The
others are marked skipped and never see their BIST select. The controller states
are listed below.

====  ===========  ==================================================  ======================================
Code  State        Does                                                Leaves when
====  ===========  ==================================================  ======================================
0     ``IDLE``     nothing                                             start: to ``SELECT``
1     ``SELECT``   BIST select high on tested lanes, waits             every tested lane has ``bist_done`` high
2     ``ACCESS``   one read or write per cycle                         last operation of element 5 issued
3     ``DRAIN``    waits 8 cycles, then for ``bist_done``              tested lanes done, results stored
4     ``RELEASE``  BIST select low, waits                              ``bist_done`` low on every tested lane
====  ===========  ==================================================  ======================================

The encoding is binary in 3 bits. The reference document "Low-Power FSMs in
FPGA: Encoding Alternatives", section 5, finds binary encoding the lowest in
power for machines of up to eight states, and this controller has five.

A tested lane that has not reached its BIST state after 512 cycles in
``SELECT`` is dropped from the test and reported as skipped. A tested lane that
does not report ``bist_done`` within 512 cycles in ``DRAIN`` reports all three
fail flags. ``DRAIN`` ignores
``bist_done`` for its first 8 cycles, because the lane's done flag falls only
after it has registered the last access.

6.2 March C- Sweep
------------------

Every element sweeps 512 addresses on ``bist_addr``. The lanes access their
256-word memories only in the lower half (``bist_addr[8]`` = 0), as required by
the lane's BIST port. The six elements are listed below.

=======  =========  ======================  ==========
Element  Direction  Operations              Operations
=======  =========  ======================  ==========
0        up         write 0                 512
1        up         read 0, write 1         1,024
2        up         read 1, write 0         1,024
3        down       read 0, write 1         1,024
4        down       read 1, write 0         1,024
5        up         read 0                  512
=======  =========  ======================  ==========

The sweep takes 5,120 cycles on the 512x32 memory and 2,560 accesses on each
256-word memory. ``bist_addr``, ``bist_write``, ``bist_read`` and ``bist_data``
are registered and shared by all lanes. Lanes without a BIST select ignore them.

6.3 Result
----------

On leaving ``DRAIN`` each lane's result byte is stored as done (bit 0, tested
lanes only), skipped (bit 1) and the three fail flags from ``bist_fail``
(bits 4 to 2). The start clears all three results.

7 Byte Packer
=============

Each lane has a 7-bit partial byte with a 3-bit count and a four-byte FIFO. A
bit is taken only while the lane's ``run`` input is high and its soft reset is
not active. The first bit of a byte ends in bit 7. When a byte completes and
the FIFO is full the byte is dropped and the lane's overflow flag is set.

The partial byte and the FIFO of lane k are cleared in the cycle after its
``run`` input falls and during its soft reset. A cleared lane is not offered
to the arbiter in that cycle.

In every ``sample_strobe`` cycle the arbiter picks one lane with a byte, starting
from the lane after the one served last, and loads the output stage on
``clk_core``. On the next rising edge of ``clk_div`` the stage is copied into
``out_data``, ``out_lane`` and ``out_valid``. ``out_valid`` is therefore high
for one ``out_clk`` cycle per byte, at most one byte per ``clk_div`` cycle. The
lanes produce one byte per 460 core cycles at 2 Msym/s, so a FIFO holds at most
one byte in operation.

8 Clock Gating Budget
=====================

The trial synthesis maps every enabled register to a kit clock gate with the
Yosys ``clockgate`` pass. The flops that remain on an ungated clock are listed
below for two minimum group sizes.

=======================  =================  =================
Item                     Group size 1       Group size 4
=======================  =================  =================
shared flops             415                415
behind a clock gate      397                324
ungated on ``clk_core``  15                 88
ungated on ``clk_div``   2                  2
ungated on ``clk_spi``   1                  1
clock gate cells         62                 34
=======================  =================  =================

With a group size of 1 the ungated flops are the divider, the strobe, the reset
and frame-done synchronizers, the edge detector, the command pulse, the three
gate enable flops, the three soft reset flags and the top bit of the SPI bit
counter. With a group size of 4, small enable groups such as the register
strobes stay ungated as well. Both figures are well under the planned 200
ungated flops.

9 Verification
==============

The unit benches in ``tests/unit/chip`` run in Verilator 5 (``--binary
--timing``) on the kit cell models, with a behavioural lane model in place of
``demod_lane``. ``run_unit.sh`` builds and runs them, and then runs every named
check once more with its expectation inverted, which must make it fail. The
results are listed below.

===================  ======  ===============================================================
Bench                Checks  Covers
===================  ======  ===============================================================
``tb_clock_reset``   15      synchronizer release edges, asynchronous assertion, divider
                             phase and duty, strobe slot and rate, test clock muxes and
                             reset bypass
``tb_byte_packer``   14      round-robin order, bit order, clears on ``run`` fall and soft
                             reset, bits of a stopped lane, overflow and clear, FIFO clear,
                             launch on ``clk_div``
``tb_chip_logic``    66      through the pads: first frame after reset (write and read),
                             cut frame, ``spi_cs_n`` rising 0 ns and 40 ns after the 16th
                             edge, 48 edges in a frame, 300 ns gaps, routing and broadcast,
                             dropped writes and zero reads with the clock off, ADC gating
                             and sample sequence, ``LANE_ON`` cleared alone, soft reset
                             length and mid-byte clear, BIST skip, sweep counts, busy
                             write, planted fault, overflow clear on read, execution time
===================  ======  ===============================================================

Every bench passes, and every one of its 83 distinct check names failed when its
expectation was inverted. Twelve hand-made faults in the RTL were also run. Each
was caught except one: removing the gate-enable term from the write strobes,
which is not observable, since a lane with its clock off cannot take the strobe
anyway.

The kit models need two changes to run in Verilator, made by
``patch_models.py`` on a copy in the build folder. The ``delayed_*`` nets are
tied to their pins, because Verilator ignores ``$setuphold``. The
``ihp_dff_r`` and ``ihp_latch`` primitives are replaced by processes, because
Verilator evaluated a chain of these flops in one pass and shifted data through
two stages on one edge. The benches must be built with ``-Wno-ASSIGNIN``,
because the pad models declare ``pad`` as ``inout``.

The following items were not checked: gate-level simulation, timing of the
``spi_cs_n`` hold race in section 4.1, the ``SELECT`` and ``DRAIN`` time-outs,
and scan mode beyond the reset bypass and clock muxes.
