.. =============================================================================
   specification.rst
   Singida-DEMOD datasheet and design plan
   =============================================================================

===========================
Singida-DEMOD Specification
===========================

1 Design
========

Singida-DEMOD demodulates up to three independent CCSDS GMSK carriers from one
complex baseband stream. The stream comes from an external ADC pair as 2 x 12-bit
I and Q samples at 28.8 Msps. Each carrier uses BT 0.25 and a symbol rate from
0.1 to 2 Msym/s. The chip is built in IHP SG13G2 and runs its core at 115.2 MHz,
four core cycles per ADC sample. This specification describes revision 2.0.

Three identical lanes each mix one carrier to baseband, decimate, resample to two
samples per symbol, filter with the first two Laurent pulses, track carrier phase
and symbol timing, and detect bits with a four-state Viterbi detector. The shared
logic captures the ADC bus, broadcasts every sample to the lanes, packs each
lane's bits into bytes and sends them with a 2-bit lane tag on an output bus
clocked at 28.8 MHz. An SPI slave reaches every register, the coefficient
memories, the lock status and the memory BIST. The pins and registers are
specified in the interface specification.

The main figures are listed below.

====================  ======================================
Item                  Value
====================  ======================================
Process               IHP SG13G2, seven metals
Core clock            115.2 MHz (8.6806 ns)
ADC input             2 x 12 bits at 28.8 Msps
Lanes                 3
Symbol rate per lane  0.1 to 2 Msym/s
Lane throughput       at most one bit per 57.6 core cycles
Memories              nine single-port SRAMs, three per lane
Standard cells        about 63,000 (trial synthesis)
Pads                  62, of which 48 are signal pads
Revision              2.0, ``CHIP_ID`` 0xD4
====================  ======================================

The modulation is non-precoded GMSK with BT 0.25 and modulation index 0.5. A data
bit of 1 advances the carrier phase by +pi/2 over its symbol, and a data bit of 0
by -pi/2. The detector decodes differentially, so the output bits equal the
transmitted data bits whatever the 180 degree ambiguity of the carrier loop.

1.1 Levels
----------

The design is hardened at two levels. The lane is hardened once and placed three
times. The chip level holds the pad ring, the shared logic and the three lane
instances. The levels are listed below with their cell budgets.

=====  ================================  =====================  ================  ============
Level  Top module                        Configuration          Trial synthesis   Cell ceiling
=====  ================================  =====================  ================  ============
lane   ``demod_lane``                    ``signoff/lane.toml``  20,537            18,000
chip   ``singida_chip`` (pads and core)  ``signoff/chip.toml``  1,472             10,000
=====  ================================  =====================  ================  ============

The cell ceiling is the locked ``cells`` setting of each level. The size check
accepts a synthesized netlist of up to 1.5 times that setting. The lane takes no
parameter override, so nothing in it depends on its index.

1.2 Revisions
-------------

Revision 2.0 is a full-layer spin of release 1.2. It has the same function,
with the bit hold after TRACK entry (section 2.4) written into the RTL, and
both levels are built again from synthesis with the same lane outline, pins,
chip floorplan, pad ring and power grid. Software tells the revisions apart by
``CHIP_ID``. The revisions are listed below.

==========  ===========  =============  ====================================================
Revision    ``CHIP_ID``  ``TGAIN_ACQ``  Bit hold
                         reset
==========  ===========  =============  ====================================================
1.0, 1.1    0xD3         0xD3           none
1.2         0xD3         0xD3           metal ECO on release 1.1's routed lane, its flop
                                        without asynchronous reset and outside the scan
                                        chains
2.0         0xD4         0xD2           in the RTL, its flop reset by ``rst_n`` and scanned
==========  ===========  =============  ====================================================

2 Lane
======

The lane runs on its own gated copy of ``clk_core``. It accepts one sample every
four cycles and never stalls its input. The units are listed below in data-flow
order, which is also their west-to-east order in the lane layout.

==================  ===================  ========================================================
Unit                Rate at 2 Msym/s     Function
==================  ===================  ========================================================
``nco``             1 per 4 cycles       24-bit phase accumulator (phase, frequency word and
                                         loop correction in one three-input add), quarter-wave
                                         sine and cosine table, carrier PI loop filter
``mixer``           1 per 4 cycles       two 12 x 12 multipliers, one for the I products and one
                                         for the Q products, each used in two slots of a frame
``cic``             in 1 per 4 cycles    four-stage CIC, decimation 2 to 64, output scaled to
                                         16 bits
``sample_buffer``   1 write per CIC out  circular buffer of 16-bit I and Q in the 256x32 SRAM
``resampler``       2 per symbol         polyphase interpolator, 8 taps, 32 phases, one 16 x 16
                                         multiplier, coefficients in the lower half of the 512x32
``timing_loop``     1 per symbol         Gardner detector on the 2-sps stream, PI filter,
                                         resampler phase accumulator
``matched_filter``  1 per symbol         Laurent pulse C0 and C1 filters, one 16 x 16 multiplier,
                                         coefficients in the upper half of the 512x32
``carrier_loop``    1 per symbol         hard-limited Costas detector, lock detector
``viterbi``         1 bit per symbol     four-state add-compare-select on C0 and C1 metrics,
                                         traceback in the 256x16 SRAM
``lane_ctrl``                            lane sequencer and frame slot counter
``lane_regs``                            configuration, status, coefficient load port
``lane_bist``                            registered BIST port and comparators for the three SRAMs
==================  ===================  ========================================================

The unit ports and internal timing are given in the lane front-end, lane back-end
and lane control documents.

2.1 Four-cycle frame
--------------------

The shared logic delivers one sample to every lane every four core cycles. The
strobe ``smp_valid`` is high for one cycle, in the same core cycle for all lanes.
The lane counts a frame slot ``slot[1:0]``, which is 0 in the cycle where
``smp_valid`` is high and then 1, 2 and 3. The counter keeps running if
``smp_valid`` stops. Every unit starts its work on a fixed slot, so every latency
in the lane is a design constant.

At 2 Msym/s a symbol lasts 57.6 core cycles on average. With decimation 2 the CIC
gives one output every 8 cycles, so a symbol window opened by CIC outputs is 56 or
64 cycles long. The memory schedules in section 3 are sized for the 56-cycle
window. The lane is specified only for the recommended configuration
(interface specification, section 7), which keeps mid-symbol outputs at least
56 cycles apart while the timing integrator stays small (lane back-end
document, section 4.1).

2.2 Lane sequencer
------------------

The sequencer in ``lane_ctrl`` has five states. Its state code is readable in the
lane ``STATUS`` register. The states are listed below.

====  ========  ======================================  ==============================================
Code  State     Entered when                            Behaviour
====  ========  ======================================  ==============================================
0     OFF       reset, STOPPING done, or BIST left      no SRAM access, no bits, lock low
1     ACQUIRE   OFF with ``run`` = 1 and                units run, no bits emitted, datapath state
                ``bist_select`` = 0, or TRACK with the  cleared on entry from OFF
                lock detector low
2     TRACK     ACQUIRE with the lock detector high     units run, bits emitted after the bit
                                                        hold (section 2.4)
3     STOPPING  ACQUIRE or TRACK with ``run`` = 0       no new SRAM access or bit, OFF after 16 cycles
4     BIST      OFF with ``bist_select`` = 1 and        ``lane_bist`` owns all three SRAMs
                ``run`` = 0
====  ========  ======================================  ==============================================

A rise of ``run`` while the sequencer is in BIST is ignored until BIST is left.
The sequencer then goes from OFF to ACQUIRE. The sequencer drives ``active``
(ACQUIRE or TRACK), ``tracking`` (TRACK), ``start`` (a one-cycle pulse on entry
to ACQUIRE from OFF) and ``slot`` to the units.

The lane raises ``idle`` only when the sequencer is in OFF, every SRAM enable is
low, ``A_BIST_EN`` is low, and ``bit_valid``, ``lock`` and ``reg_rvalid`` are low.
Nothing is then held on the lane outputs when its clock stops. Configuration is
kept while the clock is off.

2.3 Carrier loop latency
------------------------

The carrier loop latency runs from the cycle in which the registered phase
decision ``cl_dec_valid`` is high to the first cycle in which the mixer I and Q
output registers hold a product that used the corrected phase. It must not
exceed 9 core cycles, and the lane RTL carries assertions that check it. The
decision is produced in slot 3, so it meets the phase accumulator update without
waiting. The loop filter sits beside ``nco``, so the long wire back from the
phase detector carries only registered decision bits. The planned split is shown
below.

==========================================================  ======
Step                                                        Cycles
==========================================================  ======
phase error and PI loop filter                              1
phase accumulator update (three-input 24-bit add)           1
sine and cosine table                                       1
12 x 12 multiply, two pipeline stages                       2
second product of the pair, sum into the I and Q registers  2
total                                                       7
==========================================================  ======

Both halves of the output register load in the same cycle because each has its
own multiplier. With one shared multiplier the Q half would register at cycle 9
and leave no margin.

2.4 Acquisition and error rate
------------------------------

The lane emits no bit for the first 128 symbols after it enters TRACK, so
every bit that leaves it was decided with the tracking gains. ``TGAIN_ACQ``
resets to the value that suits this bit hold, as given below.

=============  ======  ===================================================
Register       Reset   Reason
=============  ======  ===================================================
``TGAIN_ACQ``  0xD2    doubles the timing kick in ACQUIRE to 1/8 CIC
                       sample, so a lane started near half a symbol from
                       lock does not hang there
=============  ======  ===================================================

Releases 1.0 to 1.2 reset ``TGAIN_ACQ`` to 0xD3, and software writes 0xD2 on
those parts (integration notes, section 3.3).

The figures of this section come from the bit-true lane model, which equals
the lane RTL on every resampler output, decision and bit where the two were
compared (runs 05 and 07). They are given for the lane of release 1.1 with
``TGAIN_ACQ`` 0xD3 and for the lane with the bit hold at 0xD2, which is the
function of revision 2.0 at its reset values (headed 2.0 below). All of them
were made in run 28, and the release 1.1 figures equal those of run 27. They
are for 2 Msym/s with ``LOCK_TH`` 104 and the other gains at their reset
values.

Acquisition is counted in symbols from the lane's first sample to its entry
into TRACK, which falls only at the end of a 128-symbol lock window, and the
first bit at the symbol in which it leaves the lane. Both were measured with
``model/acquisition_study.py --step 5``, which starts the lane on every fifth
sample of the workload record (8 dB, Es/N0 19.6 dB) for each of its three
carriers and runs 600 symbols. A start fails when the lane has no lock, or
fewer than 64 bits, after 600 symbols, or when any bit after lock is wrong.
The results are listed below.

=====================================  =====================  =====================
Figure (8,640 starts)                  Release 1.1            Revision 2.0
=====================================  =====================  =====================
TRACK entry, median                    128 symbols (64 us)    128 symbols (64 us)
TRACK entry, 99th percentile           512 symbols (256 us)   384 symbols (192 us)
first bit, median                      128 symbols (64 us)    256 symbols (128 us)
first bit, 99th percentile             512 symbols (256 us)   512 symbols (256 us)
no lock after 600 symbols              34                     1
lock, but fewer than 64 bits           0                      17
wrong bits after lock                  212                    3
starts failing                         246 (2.85%)            21 (0.24%)
=====================================  =====================  =====================

The failing starts of release 1.1 come from the weak pull of the timing
detector near half a symbol and from bits that were decided before lock
(design review row C5). With the bit hold every first bit leaves exactly 128
symbols after a TRACK entry, at the first lock-window end that keeps the lane
in TRACK. The 17 starts with lock but too few bits had not yet come through
the hold after 600 symbols.

The bit-error rate was measured with ``model/ber_sweep.py`` on a single
carrier in white noise, 16 runs of 13,000 symbols per point, leaving out the
first 600 bits after lock. Es/N0 is the carrier's power over the noise
density times the symbol period, so the bench's ratio over the 28.8 MHz band
is Es/N0 - 11.6 dB, and Eb equals Es. The usual approximation for coherent
GMSK is Pb = Q(sqrt(2 alpha Eb/N0)) with alpha 0.68 for BT 0.25. The detector
decodes differentially, which makes about twice as many errors, so the rates
of both lanes are listed below beside 2 Pb. Bits counts the bits delivered
and compared, and lost counts the lane's returns from TRACK to ACQUIRE over
the 16 runs of a point.

======  ==========  ========  ==============  ======  ========  ==============  ======
Es/N0   2 Pb        1.1 bits  1.1 BER         1.1     2.0 bits  2.0 BER         2.0
                                              lost                              lost
======  ==========  ========  ==============  ======  ========  ==============  ======
6 dB    2.0e-2      117,269   5.8e-2          192     111,289   4.2e-2          176
8 dB    3.4e-3      149,506   2.5e-2          109     140,894   2.4e-2          115
10 dB   2.3e-4      165,534   2.2e-2          109     174,566   7.8e-3          46
12 dB   3.4e-6      191,735   1.0e-3          6       193,010   1.2e-4          0
14 dB   5.1e-9      194,805   below 1.5e-5    0       192,884   below 1.6e-5    1
16 dB   1.9e-13     195,443   below 1.5e-5    1       193,652   below 1.5e-5    0
18 dB   2.0e-20     195,444   below 1.5e-5    0       194,036   below 1.5e-5    0
20 dB   2.0e-31     195,443   below 1.5e-5    0       193,907   below 1.5e-5    0
======  ==========  ========  ==============  ======  ========  ==============  ======

A bound is the 95% upper limit for no error. From 14 dB up neither lane made
an error in about 193,000 bits per point. The failing starts of the workload
at 19.6 dB are therefore acquisition failures, and release 1.1's lane failed
from as many starts with the neighbouring carriers left out of the record
(run 27). Below 12 dB the rate of both lanes is set by losses of lock and
symbol slips of the loops, and the errors come in bursts. The 2.0 lane lost
no lock at 12 dB, so its rate there is not caused by losses of lock, and that
cause was not studied.

The lane leaves TRACK at the end of the first lock window whose count is
below ``LOCK_TH``, as release 1.1 does. Hysteresis on that exit was tried in
the model with three rules: two consecutive failing windows, or a lower
threshold compared only in TRACK, at 100 or at 96. Noise alone reaches a
count of 100 in 1.6% of windows and 96 in 12%. A rule would have been adopted
only if it lowered the error rate from 8 to 12 dB without adding failing
starts. None did, so the lane has no hysteresis. The figures are listed
below. The last column gives the bits that the lane emits after the carrier
ends until it leaves TRACK, over 16 runs at 20 dB with the end placed
anywhere in a lock window. About 33 of them were decided before the end.

=========================  ========  ========  ========  =========  ========  ==========
Exit from TRACK            BER       BER       BER       Lost       Failing   Bits after
                           8 dB      10 dB     12 dB     8, 10 dB   starts    end, mean
                                                                              (max)
=========================  ========  ========  ========  =========  ========  ==========
one window below 104       2.4e-2    7.8e-3    1.2e-4    115, 46    21        150 (218)
two windows below 104      2.7e-2    9.8e-3    1.2e-4    77, 29     38        278 (346)
one window below 100       2.8e-2    2.7e-3    1.2e-4    92, 20     19        174 (219)
one window below 96        3.1e-2    7.2e-3    1.2e-4    89, 28     20        214 (359)
=========================  ========  ========  ========  =========  ========  ==========

The lower thresholds keep the failing starts and lower the rate at 10 dB, but
every rule raises it at 8 dB. A lane that stays in TRACK through a failing
window delivers 9 to 15% more bits there, and those bits carry more than
their share of the errors.

3 Memories
==========

Each lane contains three single-port SRAM macros. They are listed below with
their macro areas.

=============  ===================================  =================  ==========
Instance       Macro                                Use                Area (µm²)
=============  ===================================  =================  ==========
sample buffer  ``RM_IHPSG13_1P_256x32_c2_bm_bist``  I and Q samples    49,488
coefficients   ``RM_IHPSG13_1P_512x32_c2_bm_bist``  filter taps        79,720
survivors      ``RM_IHPSG13_1P_256x16_c2_bm_bist``  Viterbi traceback  28,127
=============  ===================================  =================  ==========

Every macro sits behind a wrapper module. The wrapper ties ``A_DLY`` high, which
is the only delay pin of these single-port macros. It gates the macro clock with
``A_MEN`` or ``A_BIST_MEN``, and ``A_MEN`` is high only in a cycle with an
access. ``A_BIST_EN`` changes only when both enables are low in the cycle before
and the cycle after, as the macro datasheet requires. All wrapper inputs come
from flops of the caller.

The read data of every macro is registered beside the macro before any logic
uses it. An access in cycle t therefore gives data in cycle t+2. The 512x32 macro
gives its data 6.45 ns after the clock at the slow corner, or 6.77 ns with
derate, which leaves about 1.35 ns of the 8.68 ns period after uncertainty and
setup (estimate). A 32-bit compare or a multiplier input would not fit in that
time.

3.1 Coefficient SRAM
--------------------

The 512x32 coefficient SRAM is shared by the resampler and the matched filter in
a fixed slot schedule. The schedule is given below.

=======================  =======  ==========  =================================
Access                   Slots    Words       Count per symbol
=======================  =======  ==========  =================================
resampler read           0 and 1  0 to 255    16 (8 taps for each of 2 outputs)
matched filter read      2 and 3  256 to 511  at most 20
coefficient write (SPI)  any      0 to 511    only in OFF
=======================  =======  ==========  =================================

In the shortest window of 56 cycles each pair of slots offers 28 cycles, against
16 resampler reads and at most 20 matched filter reads, so both fit with margin.
Both readers share one registered read bus, and the data of a read in cycle t is
valid in cycle t+2 and held until the next read. Resampler word 8p + t holds tap t
of phase p (p from 0 to 31, t from 0 to 7). The layout of the upper half is set
by the matched filter. One coefficient set serves every symbol rate at the
recommended settings.

3.2 Sample buffer and survivors
-------------------------------

The 256x32 sample buffer holds one 16-bit I and Q pair per word. It takes at most
one CIC write per 8 cycles and 16 resampler reads per symbol, which is at most
7 + 16 = 23 accesses in a 56-cycle window. The 256x16 survivor SRAM is used only
by ``viterbi`` for its survivor words and traceback reads. The slot assignment of
both memories is given in the lane front-end and back-end documents.

3.3 BIST access
---------------

In the BIST state the lane BIST unit owns all three macros through their BIST
ports. The BIST state is entered only from OFF, so a BIST access never meets a
functional access. ``A_BIST_EN`` rises one cycle after the sequencer enters BIST
and falls when ``bist_select`` falls. The sequencer returns to OFF only after
``A_BIST_EN`` has been low for one cycle. A 256-word memory takes part only in
the lower half of the 512-word sweep. Each read is compared with the data
background when its data returns, and a mismatch sets a sticky fail flag for
that memory until the sequencer enters BIST again.

4 Clocking
==========

The design has five SDC clocks. Their names are fixed because the locked limits
name them.

============  ================================  =========  =====================================
SDC clock     Source                            Period     Use
============  ================================  =========  =====================================
``clk_core``  pad ``clk_core``                  8.6806 ns  all lane and shared logic
``clk_div``   divide-by-4 of ``clk_core``       34.722 ns  ADC capture and output bus registers
``adc_clk``   ``clk_div`` forwarded to its pad  34.722 ns  reference of the ADC input delays
``out_clk``   ``clk_div`` forwarded to its pad  34.722 ns  reference of the output bus delays
``clk_spi``   pad ``spi_sclk``                  80 ns      SPI shift register only, asynchronous
============  ================================  =========  =====================================

The divider is a 2-bit counter on ``clk_core``. Its bit 1 drives ``clk_div``
through a buffer cell inside a wrapper, and ``clk_div`` is defined on that
buffer's output, so it has a 50% duty cycle. The counter is cleared by the
synchronized ``clk_core`` reset. Its phase defines the frame slot, so every lane
sees the sample strobe in the same core cycle of each frame. Transfers between
``clk_div`` and ``clk_core`` are synchronous and timed by STA.

Each lane clock comes from one scan-enabled clock gate at the root of
``clk_core``. Its enable comes from a flop clocked from the same root branch and
placed beside the gate. The enable is high while the lane is on, while its BIST
select or soft reset is active, or while the lane is not yet idle. Gate enable
paths sit on the earliest part of the tree, which is why the flop is placed at
the gate.

The only asynchronous crossings are the SPI frame-done toggle into ``clk_core``
(with the frame data held stable), ``spi_cs_n`` and the reset input. Setup
uncertainty is 0.26 ns and hold uncertainty 0.05 ns on every clock in every mode.

4.1 Timing modes
----------------

Four timing modes are signed off at both levels, at the slow (1.08 V, 125 °C) and
fast corners. They are listed below with the values held by case analysis.

===========  ===============================  ===================================================
Mode         Clocks                           Case analysis
===========  ===============================  ===================================================
``func``     all five clocks as in section 4  ``test_mode`` = 0, ``scan_en`` = 0
``shift``    ``clk_core`` at 40 ns (25 MHz)   ``test_mode`` = 1, ``scan_en`` = 1
``bist``     as ``func``                      ``test_mode`` = 0, ``scan_en`` = 0, BIST select = 1
``capture``  ``clk_core`` at 40 ns (25 MHz)   ``test_mode`` = 1, ``scan_en`` = 0
===========  ===============================  ===================================================

With ``test_mode`` high, ``clk_div`` and ``clk_spi`` are replaced by ``clk_core``
through clock mux wrappers. Every domain then runs on the one 25 MHz test clock,
and neither ``shift`` nor ``capture`` has asynchronous clock groups. The
``capture`` mode times the functional paths of the scan capture cycle, which
``shift`` does not reach because ``scan_en`` selects the scan path.

4.2 Corners and Libraries
-------------------------

Timing is closed and signed off at the three corners of the PDK listed below.
Every corner reads the PDK's own standard-cell Liberty, revision 0.1.4
(``sg13g2_stdcell`` in the PDK's reference libraries, dated 4 November 2025).
The flow, the lane's timing views, the sign-off command, flat timing and the
own checks all read this one revision. The OpenROAD platform carries an older
copy (revision 0.1.3), which no step reads. The SRAMs and pads take the PDK's
Liberty of the same process corner.

===========  ====================  ===========  =============  =========================
Role         Standard cells        Pads         SRAMs          Parasitics
===========  ====================  ===========  =============  =========================
slow         ``slow_1p08V_125C``   1.08/3.0 V   1.08 V 125 °C  maximum RC
typical      ``typ_1p20V_25C``     1.2/3.3 V    1.2 V 25 °C    nominal RC
fast         ``fast_1p32V_m40C``   1.32/3.6 V   1.32 V -55 °C  minimum RC
===========  ====================  ===========  =============  =========================

Setup and hold are judged at every corner, in every mode of section 4.1, with
5% on-chip variation.

5 Resets
========

The chip has one reset pin and two resets that act on one domain alone. They are
listed below with their minimum lengths.

===============  ====================  =====================================  =====================
Reset            Source                Clears                                 Minimum length
===============  ====================  =====================================  =====================
chip reset       ``rst_n`` low         every flop in every domain             200 ns
lane soft reset  ``SOFT_RESET`` bit k  lane k, its partial byte and its FIFO  exactly 8 core cycles
SPI frame clear  ``spi_cs_n`` high     SPI bit counter and shift register     260 ns between frames
===============  ====================  =====================================  =====================

5.1 Chip reset
--------------

The chip reset is asserted asynchronously on every flop. It is released through
two-flop reset synchronizers in ``clk_core`` and ``clk_div``. The ``clk_core``
synchronizer releases two core cycles after ``rst_n`` rises. The divider then
starts, and the ``clk_div`` synchronizer releases on the second divided-clock
edge, about eight core cycles (70 ns) after ``rst_n`` rises. The first SPI frame
may start 200 ns after ``rst_n`` rises. Because assertion is asynchronous, every
flop is cleared within the delay of the reset tree, and the 200 ns minimum leaves
a wide margin over it. The chip reset is the only reset of
``clk_div`` and of the shared registers, which return to their reset values. It
also clears the completed SPI frame, so the first response is 0x0000.

5.2 Lane soft reset
-------------------

Writing 1 to bit k of ``SOFT_RESET`` sets lane k's soft-reset bit for exactly
8 core cycles. A flop placed beside the lane's ``rst_n`` pin takes the inverted
bit on every ``clk_core`` edge, so the lane's ``rst_n`` is low for exactly 8 core
cycles, starting one core cycle after the bit is set. The flop is cleared
asynchronously by the synchronized chip reset, so a chip reset reaches the
lane at once and its release follows the chip reset's by one core cycle. In
test mode a select after the flop gives the lane the chip reset instead,
because the flop sits in a scan chain. The lane clock gate is forced open
while the soft-reset bit is set. The length spans two divided-clock edges, so
the byte packer clears the lane's partial byte and FIFO whatever the divider
phase.

Inside the lane ``rst_n`` reaches every flop through a placed tree of four
buffer levels. Its release is timed as recovery and removal against the
lane's input budget of 40% of the core period, which the flop beside the pin
meets with a short wire.

A soft reset returns lane k's sequencer to OFF and its registers to their reset
values. The SRAM contents, including the coefficients, are kept. The other lanes,
the shared registers and the SPI slave are not affected. ``LANE_ON`` and
``LANE_RUN`` are not changed, so a lane whose ``run`` port is still 1 enters
ACQUIRE again after the reset with its registers at their reset values. Software
normally clears the lane's ``LANE_RUN`` bit first.

5.3 SPI frame clear
-------------------

The ``clk_spi`` domain has no reset synchronizer, because ``spi_sclk`` gives no
edges between frames. A synchronizer would be released by the first two edges of
the first frame and would lose its first two bits. The bit counter and shift
register are instead cleared asynchronously while ``rst_n`` is low or
``spi_cs_n`` is high. They are released by the chip-select lead of at least
40 ns before the first rising edge, which is timed as recovery. Between frames
``spi_cs_n`` stays high for at least 300 - 40 = 260 ns.

The completed-frame registers (command, address and data) and the frame-done
toggle are cleared only by ``rst_n``. They stay stable until the next frame
completes, because ``spi_cs_n`` may rise up to 40 ns after the 16th edge, before
the core has read them. A frame cut short never reaches its 16th edge, so it has
no effect and leaves the completed-frame registers unchanged. In ``shift``
and ``capture`` modes ``test_mode`` bypasses the reset synchronizers and the
chip-select clear, and their outputs follow ``rst_n``.

6 Sizing
========

The sizing parameter is ``LANES``, a local parameter of ``singida_core``. It is
planned at 3 and accepted from 2 to 4 after trial synthesis. The rule follows
from the one-lane power budget in section 8, with S the shared power and L the
power of one running lane.

* Two lanes are excluded. One lane of two draws (S + L) / (S + 2L) of full load,
  which is at least 50% against the 45% budget.
* Four lanes are chosen only if a lane synthesizes under about 7,700 cells and
  the trial power gives S below 0.64 L. At 7,700 cells a lane, 3.5 lanes and
  5,000 shared cells make 32,000 cells, so four lanes are then nearer the size
  target. The fourth lane's lock is readable only over SPI, because the board has
  three lock pads.
* Otherwise ``LANES`` stays 3, and a cell count off the estimate corrects the
  planned size.

``LANES`` is 3. The trial synthesis gave 20,537 cells a lane, far above the
7,700-cell limit for four lanes, so the rule keeps three. The planned size is
corrected from the first estimate to the counts given below.

=====================  ===============  ==================
Level                  First estimate   Trial synthesis
=====================  ===============  ==================
lane                   9,000            20,537
shared logic           5,000            1,472 with pads
whole chip             32,000           about 63,000
=====================  ===============  ==================

The lane is larger because the kit has no full-adder cell, so the CIC's sixteen
37-bit registers and the lane's four multipliers are built from simple gates.
The locked ceiling of 18,000 cells a lane is met by the size check, which
allows 1.5 times that setting. No function was cut or added. The counts are
recorded in the run records (run 01).

7 Floorplan
===========

The core is square. Its size follows from 53% utilization of standard cells and
macros over the whole core, keep-out included. The content is counted from the
trial synthesis, with every flop at the size of its scan flop and 15% added for
the clock tree and repair.

=================================================  ====================
Item                                               Area
=================================================  ====================
three lanes, 3 x (382,777 + 157,336) µm²           1.620 mm² (estimate)
shared cells, 29,564 µm² x 1.15                    0.034 mm² (estimate)
core at 53% utilization, 1.654 mm² / 0.53          3.13 mm² (estimate)
=================================================  ====================

The core is therefore 1,768.8 x 1,769.0 µm, on whole sites and rows. Each side
adds 180 µm of pad, 140 µm of bond-pad and seal-ring offset and about 30 µm for
the core ring, so the die is 2,470 µm square. A side holds at most 17 pads of
80 µm, which is 1,360 µm against the 2,470 - 2 x 320 = 1,830 µm between the
corners. The outline is fixed at RTL freeze (commit 21fdac8). With the scan
lanes and the wider core ring of the routed chip, the core is 1,780.3 x
1,780.4 µm and the die 2,490 µm square, and the routed chip measures 53.5%
utilization (run 15). From then on the floorplan takes this outline as a
stated figure, a core side of 1,780.38 µm and a die of 6,200,100 µm², and no
longer derives it from cell counts.

The floorplan check projects the utilization at placement, before either
clock tree is built, with the cell-area growth that run 36 measured from the
lane with its chains stitched and from the placed chip to the routed level.
It is listed below. With these figures the projection at placement and the
routed chip both read 54.0% (run 36).

=====================  =====================  =====================  ======
Level                  Placed                 Routed                 Growth
=====================  =====================  =====================  ======
lane cells             361,851 µm²            392,349 µm²            1.084
chip shared cells      40,360 µm²             63,923 µm²             1.584
=====================  =====================  =====================  ======

7.1 Regions
-----------

The layout follows the data flow from west to east. The regions are listed below
in µm from the core's lower-left corner.

===========  ===================================================  ====================================================================
Region       Extent                                               Contents
===========  ===================================================  ====================================================================
keep-out     x 1,468.8 to 1,768.8, y 1,469.0 to 1,769.0           reserve for the process and temperature monitor
north strip  x 0 to 1,468.8, y 1,469.0 to 1,769.0                 ``clock_reset``, ``spi_slave``, ``chip_regs``, ``mbist``, clock root
ADC corner   x 0 to 50.4, y 0 to 121.0                            ADC capture registers of both buses and their clock gate
west strip   x 0 to 50.4, y 121.0 to 1,469.0                      rest of ``adc_capture``, lane clock gates, lane reset flops
south strip  x 50.4 to 1,718.9, y 0 to 30.2                       no cells, wires of the Q bus
lanes        x 50.4 to 1,718.9, bands at y 30.2, 510.3 and 990.4  ``u_lane0`` (south), ``u_lane1``, ``u_lane2``
east strip   x 1,718.9 to 1,768.8, y 0 to 1,469.0                 ``byte_packer`` and output registers
===========  ===================================================  ====================================================================

The keep-out holds no cell, row, pin or wire on any layer below TopMetal2. The
shared logic is held to its strips during global placement by regions that the
placement script finds by hierarchy name. The ADC corner's region stays through
every later legalization, so its packed registers are not pushed out of it.

7.2 Lane band
-------------

The lane band spans the core less the west and east strips, and its height
follows from the stack of three bands, 15 µm apart, under the keep-out row. The
band density is derived below.

=================================================  ====================
Item                                               Area
=================================================  ====================
band, 1,668.5 x 464.9 µm                           0.776 mm²
three SRAMs with halos and gaps                    0.183 mm²
free area, 0.776 - 0.183                           0.593 mm²
lane cells after scan, tree and repair             0.383 mm² (estimate)
density, 0.383 / 0.593                             65.6% (estimate)
=================================================  ====================

The plan aimed at 60% at most, as the density at which a lane was expected to
route. That figure is not a requirement, and the requirement's 53% core
utilization takes priority. The routed lane of run 16 held 65.5% with no
global-route overflow on any layer, a clean detailed route and no DRC marker,
so the bound is 68%, which leaves 2.5 points for closure buffers.

The three SRAMs sit side by side along the band's north edge in R0, with pins
facing south into the lane logic and a 20 µm halo on their pin faces. From the
west they are the sample buffer, the coefficients and the survivors, in
data-flow order. The clock, sample, register, BIST, ``run``, ``lock`` and
``idle`` pins are on the lane's west edge, and the ``bit_`` pins on its east
edge. The sample bus therefore runs in the west channel and never crosses an
SRAM strip. Macros keep R0 or MX, and every placement is made by scripts that
find macros and pins by query.

7.3 Metal use
-------------

Lane signals use Metal1 to Metal5, and the lane supply pins are TopMetal1 straps.
Over the SRAMs the lane has Metal5 straps that cross the macros' Metal4 supply
pins. The chip routes signals up to TopMetal1 and uses TopMetal2 for power only.
The chip grid is a core ring and a TopMetal2 and TopMetal1 mesh fed from the four
core pads of each rail. It joins the lanes' TopMetal1 straps. Only the chip power
grid passes over the keep-out.

8 Power and IR Drop
===================

Power is measured on the final netlist with the workload run of the chip
testbench. Full load is all three lanes at 2 Msym/s acquiring from a full-scale
noisy input. One-lane load is lane 0 alone at the same rate. Idle is all lanes
off with SPI frames running. The targets are listed below.

=========================================  ===========================
Target                                     Limit
=========================================  ===========================
standard-cell power at idle                at most 15% of full load
standard-cell power at one-lane load       at most 45% of full load
flops behind a clock gate                  at least 90%
SRAMs enabled at idle                      none
SRAMs enabled at one-lane load             the running lane's only
static IR drop per core rail at full load  1.6% (0.4% lane, 1.2% chip)
=========================================  ===========================

The one-lane budget sets a limit on the shared power. One lane of three draws
(S + L) / (S + 3L) of full load, and this stays at or below 0.45 while
0.55 S <= 0.35 L, that is S < 0.64 L. The power script reports S / L with the
ratios.

About 6,400 flops are expected, 1,800 in each lane and 1,000 shared (estimate).
Every lane flop sits behind its root gate and the unit gates inside the lane.
Shared register banks are gated by their enables like those in the lanes. Only
the divider, the reset synchronizers, the SPI logic and the lane gate-enable
flops run ungated, about 200 flops, which puts about 97% of flops behind a gate
(estimate). ``adc_capture`` is gated off while no lane runs, so idle power is
little more than the clock root and SPI.

Static drop must stay within 2% per core rail at 1.25 times full-load power.
Drop scales with current, so the limit is 2% / 1.25 = 1.6% at full-load power.
The drops of the two levels add, so the limit is split as 0.4% inside the lane
and 1.2% from the pads to the lane pins and the chip cells.

9 Test
======

9.1 Scan
--------

Scan uses muxed scan flops and a test-enabled clock gate at every gate. Each lane
has two chains of about 900 flops, fixed inside the hardened block. At the chip
level the shared flops are split into six segments of about 167 flops, and each
segment is stitched ahead of one lane chain with a lockup latch where the chain
enters the lane. This gives six chains of about 1,070 flops (estimate), whose
lengths must differ by at most 10%. Chain k enters on ``adc_i[k]`` and leaves on
``out_data[k]`` for k from 0 to 5. No chain ends on the first stage of a
synchronizer. Shift runs at 25 MHz.

9.2 Memory BIST
---------------

One March C- controller in ``mbist`` drives the BIST ports of the selected lanes
in parallel at 115.2 MHz. It tests only lanes whose ``run`` port is 0, so the
lane sequencer can enter its BIST state from OFF. The sweep covers 512 words,
and the 256-word memories are enabled for the lower half only. The controller
waits for ``bist_done`` before its first access and again after its last access
before it reads the fail flags. A pass, fail and done flag is reported for each
SRAM. BIST overwrites the coefficient memory, so the coefficients must be loaded
again afterwards.

10 State Encoding
=================

State machines follow the measurements of the reference document "Low-Power
FSMs in FPGA: Encoding Alternatives", section 5 (Experimental Results). Binary
encoding gives the lowest power up to eight states, and one-hot is best above
sixteen states. The encodings chosen are listed below.

===============  =========  ========  =========================================
Machine          States     Encoding  Reason
===============  =========  ========  =========================================
lane sequencer   5          binary    up to eight states, binary has the lowest
                                      power
BIST controller  at most 8  binary    up to eight states, binary has the lowest
                                      power
===============  =========  ========  =========================================

The lane sequencer codes are those of section 2.2, and they are visible in the
lane ``STATUS`` register.
