.. =============================================================================
   interface.rst
   Pins, bus timing and register maps
   =============================================================================

=======================
Singida-DEMOD Interface
=======================

1 Pins
======

Singida-DEMOD takes 12-bit I and Q samples from an ADC pair that it clocks
itself, sends the detected bits of its three lanes as tagged bytes on an output
bus with a forwarded clock, and is configured through a mode-0 SPI slave. Three
lock pins show the carrier lock of each lane. The chip has 62 pads, and the
signal pads are listed below.

=================  ===  =======================  =====  ===================================
Pin                Dir  Pad cell                 Side   Function
=================  ===  =======================  =====  ===================================
``adc_i[11:0]``    in   ``sg13g2_IOPadIn``       west   ADC I sample, two's complement
``adc_clk``        out  ``sg13g2_IOPadOut16mA``  west   ADC clock, 28.8 MHz
``adc_q[11:0]``    in   ``sg13g2_IOPadIn``       south  ADC Q sample, two's complement
``out_data[7:0]``  out  ``sg13g2_IOPadOut16mA``  east   output byte
``out_lane[1:0]``  out  ``sg13g2_IOPadOut16mA``  east   lane index of the byte
``out_valid``      out  ``sg13g2_IOPadOut16mA``  east   byte strobe
``out_clk``        out  ``sg13g2_IOPadOut16mA``  east   output bus clock, 28.8 MHz
``clk_core``       in   ``sg13g2_IOPadIn``       north  core clock, 115.2 MHz
``rst_n``          in   ``sg13g2_IOPadIn``       north  chip reset, active low
``spi_sclk``       in   ``sg13g2_IOPadIn``       north  SPI clock, at most 12.5 MHz
``spi_cs_n``       in   ``sg13g2_IOPadIn``       north  SPI chip select, active low
``spi_mosi``       in   ``sg13g2_IOPadIn``       north  SPI data in
``spi_miso``       out  ``sg13g2_IOPadOut4mA``   north  SPI data out
``test_mode``      in   ``sg13g2_IOPadIn``       north  test mode, low in operation
``scan_en``        in   ``sg13g2_IOPadIn``       north  scan shift enable, low in operation
``lock[2:0]``      out  ``sg13g2_IOPadOut4mA``   north  carrier lock of lanes 2 to 0
=================  ===  =======================  =====  ===================================

The 14 supply pads are one core VDD and one core VSS pad on every side, and one
I/O VDD and one I/O VSS pad on the west, south and east sides. The pad count per
side is given below.

=====  ===========  ===========  =====
Side   Signal pads  Supply pads  Total
=====  ===========  ===========  =====
west   13           4            17
south  12           4            16
east   12           4            16
north  11           2            13
=====  ===========  ===========  =====

``spi_miso`` is an output pad and is never released to high impedance. It
carries no data while ``spi_cs_n`` is high.

2 Clock, Reset and Test Pins
============================

``clk_core`` is the 115.2 MHz core clock (period 8.6806 ns) from the board
oscillator. The ADC clock and the output bus clock are divided by four from it,
so they are in a fixed phase relation with ``clk_core``.

``rst_n`` is asserted asynchronously and must stay low for at least 200 ns. The
first SPI frame may start (``spi_cs_n`` falling) 200 ns after ``rst_n`` rises.
While ``rst_n`` is low every register holds its reset value, the divider is
stopped with ``adc_clk`` and ``out_clk`` low, the output bus and the lock pins are
low, and SPI frames are ignored.

``test_mode`` and ``scan_en`` must be held low in operation. In test mode
``clk_core`` clocks every domain, and scan chain k (k from 0 to 5) enters on
``adc_i[k]`` and leaves on ``out_data[k]``. Shift runs at up to 25 MHz.

3 ADC Bus
=========

``adc_clk`` is the divided clock forwarded to its pad, with a 50% duty cycle.
The ADC launches ``adc_i`` and ``adc_q`` after a rising edge of ``adc_clk``, and
the chip captures them on the next rising edge. The timing at the pads is given
below, relative to the rising edge of ``adc_clk``.

==========================================  =========  =====
Parameter                                   Min        Max
==========================================  =========  =====
``adc_clk`` period                          34.722 ns
``adc_i``, ``adc_q`` change after the edge  2 ns       14 ns
==========================================  =========  =====

The captured sample is moved into the core clock and presented to every lane in
frame slot 0. The capture registers are clock-gated off while no lane's ``run``
input is high, so the bus is ignored then.

4 Output Bus
============

Every lane packs its bits into bytes, with the first bit in ``out_data[7]``. A
lane with a full byte places it in its own FIFO of 4 bytes. The lanes with a
waiting byte are served round-robin, at most one byte per ``out_clk`` cycle. A
byte is sent with ``out_lane`` set to its lane index and ``out_valid`` high for
one ``out_clk`` cycle. The bus has no flow control.

``out_data``, ``out_lane`` and ``out_valid`` are launched by a rising edge of the
divided clock and are sampled by the board on the next rising edge of
``out_clk``. The timing at the pads is given below, relative to the sampling
edge of ``out_clk``.

=====================================  =========  ===
Parameter                              Min        Max
=====================================  =========  ===
``out_clk`` period                     34.722 ns
output valid before the sampling edge  15 ns
output held after the sampling edge    0 ns
=====================================  =========  ===

A lane emits bits only in TRACK and only after its bit hold (section 4.2), and
the packer takes bits only from a lane whose ``run`` input is high. At 2 Msym/s
a lane emits one bit per 57.6 core cycles on average, which is 17.36 bits per
1,000 core cycles per lane and 52.08 at three lanes. Once a lane has left its
hold its bits equal the transmitted data bits in order. The latency from the
ADC bus to the output bus is not specified.

A lane's partial byte and FIFO are cleared when its ``run`` input falls and when
its soft reset is written. Bits that have not yet left on the bus are then lost.

4.1 Bus Between Bytes
---------------------

While ``out_valid`` is low the bus carries no byte. ``out_lane`` and
``out_data`` then change only on the ``out_clk`` edge that lowers ``out_valid``,
and they hold the value left there until the edge that launches the next byte.
That value is not defined and must be ignored. While ``rst_n`` is low, and
after a chip reset until the first byte, ``out_valid``, ``out_lane`` and
``out_data`` are low, as are ``adc_clk`` and ``out_clk`` (section 2).

4.2 Bit Hold
------------

A lane holds back its bits for the first 128 symbols after it enters TRACK,
so every bit that leaves a lane was decided with the tracking gains. The lock
detector judges windows of 128 symbols, and the lane enters and leaves TRACK
only at the end of a window. The first window starts with the lane's first
filtered symbol, 5.4 to 6.3 symbol periods after ``run`` rises in the lane
model (runs 35 and 37). The hold therefore ends at the first window end at
which the lane stays in TRACK, and the lane's first bit leaves with the
last symbol of that window. The lock pin and ``LOCK_IDLE[k]`` rise at TRACK
entry, so they lead the first bit by 128 symbols. ``BIT_COUNT`` counts only
the bits that leave the lane, so it reads 0 throughout the first hold after a
start. Releases 1.0 and 1.1 have no bit hold, and release 1.2 has the same
hold as a metal ECO.

The sequence is listed below, with cycle 0 the core cycle in which the lock
detector reports lock at the end of a window in ACQUIRE. The core cycles were
measured on the RTL of release 1.2, whose bit hold revision 2.0 keeps, in the
runs ``test=workload``, ``test=lane_control``, ``test=reset_soft`` (seed 2)
and ``test=low_rate`` of its ECO bench, with a probe of the lane's nets added
to the simulation (testbench document, section 9.5).

=========================================================  =========================================
Event                                                      Core cycle
=========================================================  =========================================
lane enters TRACK, its ``lock`` pin and ``LOCK_IDLE[k]``   1, and ``lock[k]`` within four cycles
rise                                                       more (section 6.5)
the next window ends with lock, and the hold ends          128 symbol periods later, 7,359 to 7,375
                                                           cycles after the lane's ``lock`` pin at
                                                           2 Msym/s
first ``bit_valid`` of the lane                            4 cycles after the hold ends, which is
                                                           7,363 to 7,379 cycles after the lane's
                                                           ``lock`` pin at 2 Msym/s (127.83 to
                                                           128.11 symbol periods) and 147,523 cycles
                                                           at 0.1 Msym/s with DECIM 40 (128.06
                                                           symbol periods)
first byte of the lane at the board                        135.00 to 135.41 symbol periods after
                                                           ``lock[k]`` rises, in every run of the
                                                           ECO bench
=========================================================  =========================================

The symbol period varies with the timing loop, so the cycle of the first bit
varies by a few cycles around 128 symbol periods. A lane can leave the hold
early in three ways, which are listed below. In none of them does the lane
emit a bit, and its next entry into TRACK starts a new hold of 128 symbols.

==================================  ============================================================
Event inside the hold               Outcome
==================================  ============================================================
window end without lock             The lane returns to ACQUIRE, and its ``lock`` pin falls one
                                    cycle after the lock detector (``lock[k]`` within four
                                    cycles more). ``STATUS`` reads 0x02 and ``BIT_COUNT`` keeps
                                    its value.
``run`` falls in cycle 0            STOPPING from cycle 1 and the ``lock`` pin low from cycle 1,
(``LANE_RUN[k]`` or ``LANE_ON[k]``  as in section 6.6. A new start begins in ACQUIRE.
cleared)
``SOFT_RESET[k]`` written           The lane's ``rst_n`` pin is low from one cycle after the
                                    soft reset flop rises (section 6.2) and the ``lock`` pin
                                    falls with it. Every lane register returns to its reset
                                    value, ``TGAIN_ACQ`` included. A lane whose ``run`` input is
                                    still high starts again in ACQUIRE.
==================================  ============================================================

5 SPI
=====

The SPI slave works in mode 0 with 16-bit frames sent most significant bit first.
``spi_mosi`` is sampled on the rising edge of ``spi_sclk``. ``spi_miso`` is
launched on the rising edge, and the master samples it on the next rising edge.
Bit 15 of the response is driven from the falling edge of ``spi_cs_n``, and bit
15 - n after rising edge n. The frame layout is given below.

====  =======  ==============================
Bits  Field    Meaning
====  =======  ==============================
15    write    1 for a write, 0 for a read
14:8  address  register address, 0x00 to 0x7F
7:0   data     write data, ignored in a read
====  =======  ==============================

The timing at the pads is given below.

=======================================================  ======  =====
Parameter                                                Min     Max
=======================================================  ======  =====
``spi_sclk`` period                                      80 ns
``spi_sclk`` high, low                                   10 ns
``spi_cs_n`` fall to the first rising edge               40 ns
16th rising edge to ``spi_cs_n`` rise                    0 ns    40 ns
16th rising edge to ``spi_cs_n`` fall of the next frame  300 ns
``spi_mosi`` change after a rising edge                  0 ns    40 ns
``spi_miso`` valid before the sampling edge              40 ns
``spi_miso`` held after the sampling edge                0 ns
``rst_n`` rise to the first ``spi_cs_n`` fall            200 ns
=======================================================  ======  =====

The core executes a completed frame within 24 core cycles (208 ns) of its 16th
rising edge, and loads the response in the 300 ns gap. Rising edges after the
16th are ignored. A frame cut short, with ``spi_cs_n`` rising before the 16th
rising edge, has no effect and does not change the response.

5.1 Response
------------

Each frame shifts out the response to the previous completed frame. If that
frame was a read, the response is {1, address[6:0], data[7:0]}, where the data is
the register value at the time the read was executed. Otherwise the response is
0x0000. The first frame after a chip reset returns 0x0000. A read therefore
returns its data in the following frame, and a run of reads returns each result
one frame late.

6 Chip Registers
================

The SPI address space holds the chip registers and three lane windows. The chip
registers are listed below. Unused addresses read 0 and ignore writes, and writes
to read-only registers are ignored.

=========  ================  =========  =====  ====================================================
Address    Name              Access     Reset  Fields
=========  ================  =========  =====  ====================================================
0x00       ``CHIP_ID``       ro         0xD4   chip identifier, 0xD3 on releases 1.0 to 1.2
0x01       ``LANE_ON``       rw         0x00   [2:0] lane clock on
0x02       ``LANE_RUN``      rw         0x00   [2:0] lane run request
0x03       ``SOFT_RESET``    wo         n/a    [2:0] write 1 to reset the lane, reads 0
0x04       ``BCAST``         rw         0x00   [2:0] broadcast mask for lane register writes
0x05       ``LOCK_IDLE``     ro         n/a    [2:0] lane lock flags, [6:4] lane idle flags
0x06       ``BIST_CTRL``     rw         0x00   [2:0] lane select, [7] write 1 to start, reads busy
0x07       ``BIST_RESULT0``  ro         0x00   lane 0 result, fields in section 6.4
0x08       ``BIST_RESULT1``  ro         0x00   lane 1 result
0x09       ``BIST_RESULT2``  ro         0x00   lane 2 result
0x0A       ``OUT_OVERFLOW``  ro, clear  0x00   [2:0] packer FIFO overflow per lane, sticky, cleared
                                               by a read
0x20-0x3F  lane 0 window     section 7  n/a    lane 0 register at offset address - 0x20
0x40-0x5F  lane 1 window     section 7  n/a    lane 1 register at offset address - 0x40
0x60-0x7F  lane 2 window     section 7  n/a    lane 2 register at offset address - 0x60
=========  ================  =========  =====  ====================================================

Bits not listed read 0. ``LOCK_IDLE`` shows the live flags, so it has no reset
value of its own. After a chip reset it reads 0x70, because every lane is idle
and unlocked.

6.1 Starting and Stopping a Lane
--------------------------------

Each lane is controlled by its bits in ``LANE_ON`` and ``LANE_RUN``. The lane's
``run`` input is ``LANE_ON[k]`` AND ``LANE_RUN[k]``, and the shared logic uses
the same signal wherever it asks whether a lane runs. The four combinations are
listed below.

=======  ========  =========================  =======================================================
LANE_ON  LANE_RUN  Lane clock                 Lane
=======  ========  =========================  =======================================================
0        0         off once the lane is idle  OFF, registers and coefficients kept, not accessible
0        1         off once the lane is idle  same as above
1        0         on                         OFF, registers and coefficients can be written
1        1         on                         ACQUIRE, then TRACK once locked, bits on the output bus
=======  ========  =========================  =======================================================

A lane is normally started by setting ``LANE_ON[k]``, writing its registers and
coefficients, and then setting ``LANE_RUN[k]``. When ``run`` rises the lane
clears its datapath state and enters ACQUIRE. When ``run`` falls the lane enters
STOPPING and returns to OFF 16 core cycles later. It raises its idle flag, and
its clock stops if ``LANE_ON[k]`` is 0. Both registers can be written at any
time.

The lane clock also runs while the lane's BIST select or soft reset is active,
and until the lane is idle after ``LANE_ON[k]`` is cleared.

6.2 Soft Reset
--------------

Writing 1 to ``SOFT_RESET[k]`` resets lane k for exactly 8 core cycles and clears
its partial byte and FIFO in the packer. The lane clock runs during the reset
even if ``LANE_ON[k]`` is 0. Every lane register returns to its reset value and
the sequencer to OFF, but the SRAM contents, including the coefficients, are
kept. ``LANE_ON`` and ``LANE_RUN`` are not changed, so a lane whose ``run`` input
is still high starts again in ACQUIRE with its registers at their reset values.
Other lanes and the chip registers are not affected.

6.3 Lane Register Access
------------------------

A write to lane k's window goes to lane k and to every lane whose ``BCAST`` bit
is set. Each of these lanes takes the write only if its clock is running, and a
lane whose clock is off drops it. A read goes to lane k only and returns 0 if its
clock is off. ``BCAST`` does not change reads.

6.4 Memory BIST
---------------

Writing ``BIST_CTRL`` with bit 7 set runs one March C- test over the lanes
selected by bits 2 to 0, in parallel, at 115.2 MHz. Only selected lanes whose
``run`` input is low at the start are tested. A selected lane whose ``run``
input is high is skipped. The set of tested lanes is fixed when the test starts.
The BIST select runs a lane's clock even if its ``LANE_ON`` bit is 0. The start
clears all three result registers. ``BIST_CTRL[7]`` reads 1 while the test is
busy, and a write to ``BIST_CTRL`` while busy is ignored. The test takes at least
5,120 core cycles (10 operations on each of 512 words). It ends about 5,140
core cycles after its start and within 6,200, the time-outs of the shared
logic's BIST controller included (chip logic document, section 6.1). A start
with no lane to test runs no sweep, and busy falls within 16 core cycles. The
result fields are listed below.

===  ==================  =================================================================
Bit  Field               Meaning
===  ==================  =================================================================
0    done                the test has finished on this lane
1    skipped             the lane was selected but its ``run`` input was high at the start
2    sample buffer fail  a read of the 256x32 sample buffer did not match
3    coefficients fail   a read of the 512x32 coefficient SRAM did not match
4    survivors fail      a read of the 256x16 survivor SRAM did not match
===  ==================  =================================================================

A skipped lane, and a lane that was not selected, read done 0 and every fail flag
0. The test overwrites the coefficient SRAM, so the coefficients must be loaded
again before the lane runs.

6.5 Status
----------

``lock[k]`` and ``LOCK_IDLE[k]`` are high while lane k's carrier lock detector
reports lock, through the bit hold of section 4.2 too. They are low unless the
lane is in ACQUIRE or TRACK. The lock pins
are static status outputs with no timing relation to a board clock. A pin
follows its lane's lock flag within four core cycles (34.7 ns) into a 10 pF
board load.
``LOCK_IDLE[4 + k]`` is high while lane k is idle, that is, its sequencer is in
OFF and none of its SRAMs is enabled. ``OUT_OVERFLOW[k]`` is set when a byte of
lane k finds the lane's FIFO full. That byte is dropped. At rated symbol rates a
FIFO holds at most one byte, so the flag indicates a fault.

6.6 Lane Clock and SRAM Enables
-------------------------------

Each lane is a hardened partition, and its ``clk`` pin is driven by a clock
gate of the shared logic. The gate passes the ``clk_core`` rising edge that
ends core cycle n when its enable flop is high in cycle n, or when ``scan_en``
is high in the low phase of cycle n. The enable flop takes, at every
``clk_core`` edge, ``LANE_ON[k]`` OR the lane's BIST select OR its soft reset
bit OR NOT the lane's ``idle`` pin, so a cause present in cycle n gives an
edge at the end of cycle n + 1. The chip reset clears the flop at once. The
lane raises ``idle`` one cycle after a cycle with its sequencer in OFF and no
work pending (lane control document, section 6). A lane clock edge is always
a whole ``clk_core`` pulse.

In the tables below, cycle 0 is the first core cycle in which the cause holds
its new value: the chip register or soft reset bit, or the lane pin (``run``,
``bist_select``, ``reg_read``, ``reg_write``). An edge at cycle n is the rising
edge of ``clk`` at the end of cycle n. A lane is off while ``LANE_ON[k]``, its
BIST select and its soft reset bit are 0 and its ``idle`` pin is high. The lane
clock runs as listed below.

=================================================  ====================================================
Condition of lane k                                ``clk`` pin
=================================================  ====================================================
``LANE_ON[k]`` = 1                                 an edge at every cycle, whatever the sequencer state
``LANE_ON[k]`` set in cycle 0, lane off            first edge at cycle 1
``LANE_ON[k]`` cleared in cycle 0, lane idle       last edge at cycle 0
``LANE_ON[k]`` cleared in cycle 0, lane active     ``run`` low from cycle 0, STOPPING in cycles 1 to
                                                   16, OFF from 17, ``idle`` high from 18, last edge
                                                   at cycle 18
``LANE_RUN[k]`` cleared, ``LANE_ON[k]`` = 1        an edge at every cycle, with STOPPING and ``idle``
                                                   as in the row above
BIST select rises in cycle 0, lane off             first edge at cycle 1, BIST from cycle 2
BIST select high                                   an edge at every cycle
BIST select falls in cycle 0, ``LANE_ON[k]`` = 0   ``A_BIST_EN`` low from cycle 2, OFF from 3, ``idle``
                                                   high from 4, last edge at cycle 4
soft reset bit high in cycles 0 to 7, lane off     edges at cycles 1 to 8 while the lane ``rst_n`` is
                                                   low in cycles 1 to 8, none from cycle 9
read strobe in cycle 0                             ``idle`` low in cycles 1 to 3, edges at least up to
                                                   cycle 4
write strobe in cycle 0                            ``idle`` low in cycle 1, edges at least up to cycle 2
fourth ``COEF_DATA`` write strobe in cycle 0, OFF  ``idle`` low in cycles 1 and 2, edges at least up to
                                                   cycle 3
``rst_n`` low                                      no edge after ``rst_n`` falls, and none after the
                                                   release until one of the causes above
``test_mode`` = 1, ``scan_en`` = 1                 an edge at every cycle, whatever the enable
``test_mode`` = 1, ``scan_en`` = 0                 as in operation, with the lane ``rst_n`` taken from
                                                   ``rst_n`` (section 2)
=================================================  ====================================================

The shared logic raises a register strobe only in a cycle whose edge the gate
passes, so an access never meets a stopped lane clock, and a strobe can extend
the clock only if another cause ends during the access. Within the SPI timing
of section 5 that happens only at the end of a BIST. A soft reset of a lane that
is off clocks the lane only while its ``rst_n`` is low, and its registers take
their reset values from the asynchronous reset. In ``shift`` mode the scan
chains run through the lane's flops, so the lane state after a shift is not
defined until the next reset.

The SRAM macros of a lane are enabled by ``A_MEN`` on the functional port and
``A_BIST_MEN`` on the BIST port, and each macro is clocked only at the end of
a cycle in which one of them is high. The enables follow the sequencer state
as listed below.

=====================  =========================================  ========================================
Lane state             ``A_MEN``                                  ``A_BIST_MEN``
=====================  =========================================  ========================================
clock off, or OFF      low, except that of the coefficient SRAM   low
                       in the cycle after the strobe of a
                       fourth ``COEF_DATA`` write
ACQUIRE, TRACK         the units' schedules (lane front-end and   low
                       back-end documents)
STOPPING               low                                        low
BIST                   low                                        high in cycle c + 1 for a request in
                                                                  cycle c with ``A_BIST_EN`` high and
                                                                  ``bist_select`` high in cycles c - 1
                                                                  and c, the sample buffer and survivor
                                                                  SRAMs only for ``bist_addr[8]`` = 0
=====================  =========================================  ========================================

With every lane off no SRAM is enabled, and with one lane running only that
lane's SRAMs are enabled, apart from coefficient loads and BIST of the other
lanes.

7 Lane Registers
================

Every lane has the same registers at the offsets below. Unused offsets read 0
and ignore writes. ``FREQ`` and ``FREQ_EST`` are two's complement, and the other
values are unsigned.

=======  =============  ====  =========  ===========================================================================
Offset   Name           Acc.  Reset      Meaning
=======  =============  ====  =========  ===========================================================================
0x00     ``STATUS``     ro    0x00       [0] lock, [3:1] sequencer state code
0x01-03  ``FREQ``       rw    0x000000   NCO frequency word, 24 bits
0x04     ``DECIM``      rw    0x02       CIC decimation R, 2 to 64
0x05-07  ``RSTEP``      rw    0x399999   resampler step, unsigned U4.20
0x08     ``CGAIN_ACQ``  rw    front end  carrier PI gains in ACQUIRE, [3:0] proportional shift, [7:4] integral shift
0x09     ``CGAIN_TRK``  rw    front end  carrier PI gains in TRACK, same fields
0x0A     ``TGAIN_ACQ``  rw    front end  timing PI gains in ACQUIRE, [3:0] proportional shift, [7:4] integral shift
0x0B     ``TGAIN_TRK``  rw    front end  timing PI gains in TRACK, same fields
0x0C     ``LOCK_TH``    rw    back end   lock detector threshold
0x10-11  ``COEF_ADDR``  rw    0x0000     coefficient word address [8:0]
0x12     ``COEF_DATA``  wo    n/a        coefficient byte, reads 0
0x14-16  ``FREQ_EST``   ro    0x000000   NCO frequency in use (``FREQ`` plus loop integrator), 24 bits
0x18-19  ``BIT_COUNT``  ro    0x0000     bits emitted since the sequencer last left OFF, 16 bits, wraps
=======  =============  ====  =========  ===========================================================================

The reset values of the gain registers are given in the lane front-end document,
and that of ``LOCK_TH`` in the lane back-end document. They are the recommended
settings for 0.1 to 2 Msym/s, and ``TGAIN_ACQ`` resets to 0xD2. Software
writes ``FREQ``, ``DECIM``, ``RSTEP`` and the coefficients before it sets
``LANE_RUN[k]``. A part that reads ``CHIP_ID`` 0xD3 resets ``TGAIN_ACQ`` to
0xD3, and software also writes 0xD2 there before ``LANE_RUN[k]`` and after
every soft reset of the lane (integration notes, section 3.3).

The state codes in ``STATUS`` are 0 for OFF, 1 for ACQUIRE, 2 for TRACK, 3 for
STOPPING and 4 for BIST.

The carrier offset is ``FREQ`` x 28.8 MHz / 2^24, and the carrier is mixed down
by exp(-j theta). ``FREQ`` must lie within 1% of the symbol rate of the
carrier, Doppler included. ``FREQ_EST`` reads ``FREQ`` plus the carrier
integrator in every state, and the integrator is cleared by reset and at each
start. Its accuracy against the carrier is not specified. ``DECIM`` values
below 2 act as 2 and values above 64 act as 64.
``RSTEP`` is the number of CIC output samples per resampler output at two samples
per symbol, 28.8 MHz / (R x 2 x symbol rate). R must be ceil(3.6 MHz / symbol
rate), the recommended configuration (lane front-end document, section 8). The
reset value 0x399999 is 3.6, the step for 2 Msym/s with R = 2. The carrier's
symbol rate must lie within 500 ppm of 28.8 MHz / (2 x R x ``RSTEP``). The lane
model met both limits at 0.1 and 2 Msym/s with no bit error (runs 35 and 37).
At 1.75 and 1.79 Msym/s, the top of the rates with R = 3, 4 of 1,344 model
runs at 24 dB left TRACK once and locked again, and one run had 4 bit errors
just after its hold (run 37).

7.1 Multi-Byte Registers
------------------------

A register wider than a byte is written through a shadow. A write to one of its
lower bytes goes into the shadow only. A write to its highest-offset byte applies
the whole shadow, including that byte, in one cycle. A read returns the applied
value. The shadow keeps its bytes after it is applied, so a later write of the
highest byte alone applies the earlier lower bytes again. A shadow resets to its
register's reset value.

A multi-byte status value is captured into a holding register when its
lowest-offset byte is read (``FREQ_EST`` at 0x14, ``BIT_COUNT`` at 0x18). That
read returns the low byte of the captured value, and reads of the higher bytes
return the holding register. Each status register has its own holding register,
which resets to 0.

7.2 Coefficient Loading
-----------------------

Coefficients are loaded while the lane's clock runs and its sequencer is in OFF.
``COEF_ADDR`` is written first, and a write to either of its bytes clears the
byte count of ``COEF_DATA``. Each 32-bit word is then written as four byte writes
to ``COEF_DATA``, least significant byte first. The fourth write stores the word
at ``COEF_ADDR`` and increments ``COEF_ADDR``, which wraps from 511 to 0. With
``BCAST`` set, every lane that is on loads the same words at once.

Words 0 to 255 hold the resampler taps, with tap t of phase p at word 8p + t
(p from 0 to 31, t from 0 to 7). Words 256 to 511 hold the matched filter taps,
laid out as the lane back-end document gives. One coefficient set serves every
symbol rate at the recommended settings. A word costs four SPI frames, so only
the words in use need loading. A lane started on an image without a last-word flag, such as the one a BIST
leaves, reads the first 20 matched-filter words each symbol, and its bits are
meaningless until a proper image is loaded.

8 Concurrent Requests
=====================

Requests that can meet on one register, lane or memory have the outcomes listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Write to a lane whose clock is off
     - The write is dropped and a read returns 0. The clock is on while
       ``LANE_ON[k]``, the lane's BIST select or its soft reset is active, and
       until the lane is idle after that.
   * - Broadcast write that includes a lane with its clock off
     - Every lane with a running clock takes the write, and the lane whose clock
       is off drops it. After a broadcast coefficient load, that lane's
       ``COEF_ADDR`` and byte count differ from the others, so it must be loaded
       again from a fresh ``COEF_ADDR`` write.
   * - BIST started while a selected lane runs
     - The running lane is skipped. Its result reads skipped 1, done 0 and no
       fail, it keeps running and its memories are not accessed. The other
       selected lanes are tested.
   * - ``run`` rises on a lane during its BIST
     - The sequencer stays in BIST until the test ends and then goes from OFF to
       ACQUIRE. The result is valid, but the lane runs on the data left in the
       coefficient SRAM by the test until it is reloaded.
   * - ``LANE_RUN`` set while BIST is busy
     - The write is applied at once. A lane under test behaves as in the case
       above. A lane outside the test starts normally.
   * - ``BIST_CTRL`` written while BIST is busy
     - The whole write, select bits included, is ignored.
   * - Coefficient write while the sequencer is not in OFF
     - ``COEF_DATA`` writes are dropped and not counted. ``COEF_ADDR`` and every
       other register can be written while the lane runs. A ``FREQ`` change
       takes effect as a whole when its highest byte is written.
   * - ``SOFT_RESET`` written during a lane read
     - This cannot occur. A read is finished within 24 core cycles of its frame,
       and the next frame completes at least 300 + 40 + 15 x 80 = 1,540 ns after
       the 16th edge of the previous one. The read data is held in the response
       and is returned unchanged in the frame that writes ``SOFT_RESET``. A
       lane access in the frame after a soft reset finds the reset ended, since
       the lane's reset ends nine core cycles (78 ns) after the write.
   * - ``SOFT_RESET`` written to a running lane or a lane that is off
     - The lane is reset in either case. A running lane starts again in ACQUIRE
       with its registers at their reset values, and its partial byte and FIFO
       are lost.
   * - ``SOFT_RESET`` written to a lane under BIST
     - The lane's test result is not valid, even if it reads as a pass, and the
       test must be run again.
   * - ``LANE_ON`` cleared while the lane runs
     - ``run`` falls, so the lane passes through STOPPING to OFF, its lock flag
       falls, and its partial byte and FIFO are cleared. The clock stops once the
       lane is idle. ``LANE_RUN`` keeps its value, so setting ``LANE_ON`` again
       restarts the lane from ACQUIRE.
   * - ``LANE_ON`` cleared during the lane's BIST
     - The BIST select keeps the clock running, and the test completes.
   * - ``LANE_RUN`` cleared and set again
     - The lane always restarts from OFF, because STOPPING lasts 16 core cycles
       and two frames execute at least 1,332 ns apart.
   * - Frame cut short by ``spi_cs_n``
     - The frame has no effect, and the next complete frame returns the response
       to the last complete frame.
   * - Chip reset during a frame
     - The frame is lost, and the first frame after the reset returns 0x0000.
   * - Multi-byte status read in pieces
     - Reading the lowest byte captures the whole value, and the other bytes come
       from that capture in any order and over any number of frames. A higher
       byte read without a new capture returns the previous capture.
   * - Multi-byte write in pieces
     - The register keeps its old value until the highest byte is written, so a
       running lane never sees a mixed value.
   * - Two lanes complete a byte in the same cycle
     - Both bytes enter their own FIFOs and leave in round-robin order, starting
       after the lane served last, on separate ``out_clk`` cycles. No byte is
       lost. After a chip reset the search starts at lane 0.
   * - ``OUT_OVERFLOW`` read in the cycle of a new overflow
     - The new overflow is kept, and the bit reads 1 at the next read.
   * - New frame before the 300 ns gap has passed
     - Out of specification. The command is still executed, because the
       previous frame was executed long before this one completes, but the
       response shifted out in this frame is not defined and must be discarded.
