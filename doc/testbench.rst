.. =============================================================================
   testbench.rst
   Chip testbench, stimulus and test plan
   =============================================================================

=========================
Singida-DEMOD Testbench
=========================

1 Design
========

The chip testbench ``singida_tb`` drives ``singida_chip`` through its pins only.
The chip stands once as instance ``dut``. Three board models surround it: an ADC
pair that plays a looped sample record, an SPI master, and a receiver for the
output bus that checks every lane's bits against the transmitted sequence. The
bench is written from the interface specification and never looks inside the
chip. It needs no DPI and writes no file. This document describes the bench
of revision 2.0, whose lane holds its first bits in TRACK (section 9) and
whose changes from release 1.2's bench are given in section 10.

A set of probes in ``tb/chip_probes.sv`` is bound into the bench by
``scripts/run_bench.sh`` and checks three things inside the chip in every run
(section 4.1): the lane reset pins, the byte stream against a reference of the
packer, and the carrier loop latency. The lane clock probes in
``tb/lane_clock_probes.sv`` are bound in the same way and check every lane's
``clk`` and ``idle`` pins and SRAM enables against interface section 6.6
(section 4.2). The sign-off bench is built from the
files listed in ``designs/chip.json`` and leaves the probes out, because the
sign-off rules do not let a bench reach inside ``dut`` and because its mutant
and gate-level builds flatten or replace the hierarchy that the probes name.

Every run is selected by ``+test=NAME``, optionally with ``+seed=N``. The
``+period_ns`` plusarg sets the ``clk_core`` period (8.6806 ns). ``spi_sclk``
runs at 80 ns and toggles only while ``spi_cs_n`` is low.

The bench files are listed in the following table.

===============================  =====================================================
File                             Contents
===============================  =====================================================
``tb/singida_tb.sv``             top, clock, reset, register access, runs, checks
``tb/adc_source.sv``             ADC pair model
``tb/spi_master.sv``             SPI master and response checker
``tb/byte_receiver.sv``          output bus receiver and per-lane bit checker
``tb/chip_probes.sv``            reset, packer and carrier loop checks inside the chip
``tb/lane_clock_probes.sv``      lane clock, ``idle`` and SRAM enable checks
``model/gmsk.py``                GMSK modulator and ADC quantizer
``model/byte_stream.py``         reference model of the tagged byte stream
``model/bench_cases.py``         writes the stimulus in ``tests/cases``
``scripts/run_bench.sh``         Verilator build and run of every run
``scripts/own/gate_bench.py``    the runs on the final netlists, lane clock probes
``tests/faults/``                planted faults that the bench must catch
===============================  =====================================================

2 Board Models
==============

2.1 ADC
-------

The ADC model launches the next sample of its record a fixed delay after every
rising edge of ``adc_clk``. The delay is drawn per run between 2 and 14 ns from
the seed. Until a record is loaded, the model drives random values. The record
wraps without a seam (section 3). The model counts its launches, and the bench
can restart the record at a chosen sample on an ``adc_clk`` edge, which also
restarts the count (section 5.3).

2.2 SPI Master
--------------

The master uses mode 0 at the specification's limits. ``spi_cs_n`` falls 40 ns
before the first rising edge, ``spi_mosi`` changes on falling edges, and
``spi_miso`` is sampled just before each rising edge. ``spi_cs_n`` rises 20 ns
after the 16th rising edge unless a run sets 0 or 40 ns, and the next frame
starts 300 ns after the 16th edge. A frame therefore takes 1,540 ns. A frame cut
short is followed by 80 ns with ``spi_cs_n`` high.

Every complete frame's response is checked. After a read it must be
``{1, address, data}``, with data 0xD4 after a read of ``CHIP_ID``, and after a
write or a chip reset it must be zero. A register read takes two frames, the
second of which reads ``CHIP_ID``. Multi-byte registers are written lowest byte
first and read as a pipelined burst from the lowest byte.

2.3 Output Bus Receiver
-----------------------

The receiver samples ``out_valid``, ``out_lane`` and ``out_data`` on the rising
edge of ``out_clk`` through a clocking block with a ``#1step`` input skew. The
bus is launched by the same ``clk_div`` edge, so the skew reads the values that
were stable before that edge, as the board does. An unknown ``out_valid`` and a
lane tag of 3 are errors.

Each lane is in one of three states. A silent lane must send no byte. An armed
lane has its bits checked. A lane that has failed alignment is ignored until it
is started again.

Between bytes ``out_lane`` and ``out_data`` may change only on the edge that
lowers ``out_valid`` (interface section 4.1). Two samples more than 1.5 periods
apart, as across a chip reset, are not compared.

2.4 Bit Checker
---------------

Bits are taken from bit 7 of each byte down to bit 0. A session starts when the
bench starts a lane or resets it. The first 32 bits of a session must match
exactly one place in the lane's periodic sequence, and every later bit must
match the sequence from there on. The checker therefore accepts any output
latency and any 180-degree carrier ambiguity, and rejects a lost, added or
flipped bit and a stale partial byte from an earlier session.

3 Stimulus
==========

``model/bench_cases.py`` writes three cases into ``tests/cases``, and the lane
model's state at the reads of section 5.3 into ``workload_state.hex``. Each case has
an ADC record (one ``{q, i}`` word of 24 bits a line), the transmitted bits of
all three lanes, and a configuration file with the FREQ, DECIM and RSTEP values,
the record length and the symbol period. The generator is seeded and writes the
same files on every call.

Every record loops without a seam. It holds a whole number of symbols, the data
bits turn the phase by a multiple of 2 pi, every carrier makes a whole number of
cycles, and the modulator sees the bit sequence extended cyclically at both
ends. Every cyclic 32-bit window of a sequence occurs once, which makes the
alignment in section 2.4 unique. The noise is part of the record, so it repeats
too.

The signal-to-noise ratio is the power of one carrier over the complex noise
power in the whole 28.8 MHz band. The sum of carriers and noise is scaled so that
its largest I or Q sample is 2047. The cases are given in the following table.

==========  ========  ========================  =====  ======  =======  =====
Case        Rate      Carriers (lane 0, 1, 2)   DECIM  Record  Period   SNR
==========  ========  ========================  =====  ======  =======  =====
workload    2 Msym/s  -9.6, 0, +9.6 MHz         2      14,400  1,000    8 dB
low_rate    0.1       lane 1 at -1.2 MHz        36     36,864  128      3 dB
mid_rate    0.5       lane 2 at +3.3 MHz        8      14,400  250      5 dB
==========  ========  ========================  =====  ======  =======  =====

The record is given in samples and the period in bits per lane. Every case uses
the recommended configuration (lane front-end document, section 8): RSTEP is
0x399999 (3.6) in the workload and mid_rate cases and 0x400000 (4.0) in the
low_rate case, the largest step of that configuration. In
the mid_rate case FREQ is programmed 6 kHz above the carrier, so the carrier loop
must pull in the difference, and ``FREQ_EST`` must come within 1,200 LSB
(2.1 kHz) of the carrier. The low_rate case allows 600 LSB.

Lanes are started on chosen record samples in every workload run except the
workload itself, whose record is restarted at a fixed sample (section 5.3). The
lane model, started on any record sample, locks and then decodes without error
from most samples, but from 246 of 8,640 lane starts (every fifth sample of the
record, all three lanes) it locked after more than 600 symbols or made a short
error burst after lock (run 09). ``bench_cases.py`` therefore writes
``workload_starts.hex``, eight record samples spread over the record from which
each lane, and each of the four samples after it, locks and decodes 900 symbols
without error in the model. Before the ``LANE_RUN`` or ``SOFT_RESET`` frame that
starts a lane, the bench waits for the ``adc_clk`` edge 36 samples ahead of one
of them. A lane started by ``LANE_RUN`` takes its first sample exactly 36
samples later, and one restarted by its soft reset 38 or 39 samples later, so
both fall inside the five clean samples.

The coefficient image ``tests/cases/coefficients.hex`` is loaded by broadcast to
every lane that is on. Words after the last nonzero word of the image are not
loaded, since the lane does not read them. A load of 268 words takes 1,074
frames, or 1.65 ms.

4 Common Checks
===============

Apart from the checks of each run, every run makes the following checks all the
time.

* Every SPI response, as in section 2.2.
* Every byte on the output bus, as in sections 2.3 and 2.4.
* The lock pads. A lane that is stopped or in reset must hold its lock pad low,
  from 40 core cycles after the frame that stopped it. During a retune or a
  BIST beside a running lane, the lock pad of that lane must not fall.
* The ``adc_clk`` period is 4 core periods within 1%, ``out_clk`` equals
  ``adc_clk``, and ``adc_clk`` rises with a rising edge of ``clk_core`` (within
  1 ns, with ``clk_core`` high), from 20 periods after the release of each
  reset. A ``clk_core`` inverted at its pad moves the divided clocks to the
  falling edge.
* While a chip reset holds ``rst_n`` low outside test mode, ``adc_clk``,
  ``out_clk``, ``out_valid``, ``out_lane`` and ``out_data`` must be low
  (interface section 2).
* A watchdog on simulated time ends a run that hangs.

A frame is taken to have acted 40 core cycles after its 16th edge, which covers
the 24 cycles that the specification allows and the output register. A wait for
lock or for bits that times out ends the run, because every later step depends
on it. A run passes when it prints ``BENCH PASS`` as its last line and no line
with ``BENCH FAIL``.

4.1 Probes
----------

The probes sample the chip's nets through hierarchical references on the
edges of the clock that drives them, before the edge acts. They report through
the bench's error count, and at the end of the run, on the bench's
``run_ending`` event, each prints a ``PROBE`` line with its counts. Their checks
are listed in the following table.

=====================  ===============================================================
Probe                  Check
=====================  ===============================================================
lane resets            Outside test mode, a lane's ``rst_n`` pin falls exactly one
                       core cycle after its ``SOFT_RESET`` flop rises and stays low
                       exactly 8 cycles. It is low whenever the synchronized chip
                       reset is low, and it rises exactly one cycle after that reset
                       rises. It falls for no other cause. In test mode it equals
                       ``rst_n`` on both edges of ``clk_core``.
packer reference       A model of the packer takes the lanes' ``bit_valid`` and
                       ``bit_data``, ``lane_run``, ``SOFT_RESET`` and the strobe, and
                       every byte on the bus must be the next one that the model
                       served, with its lane. A byte that the model served must
                       reach the bus within 2.5 ``out_clk`` periods. The model rests
                       in test mode and restarts with each chip reset.
carrier loop budget    From every decision ``cl_dec_valid`` that moves the phase (up
                       or down, lane active, no ``start``), the mixer output registers
                       must hold a product made with the corrected phase within
                       9 core cycles (specification section 2.3).
filter spacing         Counts lane clock cycles between samples entering each lane's
                       matched-filter delay line, between mid-symbol samples, and
                       the longest time the filter stays busy with a symbol. The
                       counts start again at each ``start`` and reset. It prints
                       its figures and judges nothing, since the filter's own
                       assertions stop a run in which a trigger meets a busy filter
                       or two samples arrive during one symbol.
=====================  ===============================================================

The packer model follows interface section 4. Bits are taken from a lane whose
``run`` input is high and whose soft reset is low, and a full byte enters the
lane's FIFO. The grant of a strobe is decided in the cycle before it, round-robin
from the lane after the one served last, among lanes that hold a byte and are not
cleared in that cycle. A byte completed in that cycle therefore waits a frame, and
a lane cleared (``run`` falling or soft reset) in the strobe cycle loses its turn
and its byte with the FIFO. ``model/byte_stream.py`` describes the same
behaviour in core cycles, and its self-check covers both cases.

The carrier probe models the corrected phase from the phase register before the
decision, ``freq_est`` and the proportional kick, ``0x800000`` shifted right by
the gain's proportional field in force in the decision cycle. For each of the
next three phase updates it forms the expected mixer output from the lane's
sample and the quarter-wave table, which it computes as
round(2047 sin((k + 0.5) pi / 256)), equal to the RTL table at all 128 entries.
The first mixer output that equals one of them ends the wait. An output that the
kick does not change also counts as corrected, so a decision whose kick moves no
table index proves nothing, but most decisions do move it.

Every run must have exercised what it covers, and a probe that saw nothing
fails the run. The following counts are required.

=========================  ======================================================
Run                        Required
=========================  ======================================================
every run                  one release of every lane reset after a chip reset
every run but ``spi``      one carrier decision checked
every run with traffic     one byte completed in the cycle before a strobe
``test=reset_soft``        two soft reset pulses of every lane
``test=reset_chip``        a chip reset during a soft reset of every lane
``test=test_mode``         ``scan_en`` high and a soft reset of every lane in test
                           mode
``test=lane_control``      lane 2 losing its turn to a ``LANE_RUN`` clear and
                           lane 1 to its soft reset
=========================  ======================================================

On the committed RTL every byte of every lane completes in the cycle before a
strobe, so every byte waits one frame, and every checked decision reaches the
mixer output in 7 cycles. In run 37 the filter spacing probe read at least 24
cycles between samples and 56 between mid-symbol samples in every run at
2 Msym/s, 96 and 224 in ``test=mid_rate`` (0.5 Msym/s, R = 8) and 432 and 1,008
in ``test=low_rate`` (0.1 Msym/s, R = 36). A filter stayed busy for at most
48 cycles in ``test=bist`` and ``test=lane_control``, which load 20-word sets,
and 32 cycles in the other runs.

4.2 Lane Clock Probes
---------------------

The lane clock probes treat each lane as a partition and judge its ``clk`` and
``idle`` pins and the enables of its three SRAM macros against interface
section 6.6. They sample every net once a core cycle, at the falling edge of
``clk_core``, and count the rising edges of ``clk`` between two samples. A
model of the gate enable flop, the lane sequencer, ``idle`` and the lane's BIST
port registers, written from interface section 6.6, lane control sections 2,
5 and 6 and chip logic section 2.4, gives the expected values. It reads only
``LANE_ON[k]``, the soft reset bit, the core reset, ``test_mode``, ``scan_en``
and the lane's input pins (``rst_n``, ``run``, ``bist_select``, ``bist_read``,
``bist_write``, ``bist_addr``, ``reg_read``, ``reg_write``, ``reg_addr``). The
modelled lane state advances on the lane's own clock edges, so a wrong edge
does not spread into the ``idle`` and SRAM checks. The checks are listed
in the following table.

==============  ===============================================================
Check           Rule
==============  ===============================================================
``clk``         one rising edge at every ``clk_core`` edge that the modelled
                enable or ``scan_en`` lets through, none at any other, and none
                while ``clk_core`` is low
``idle``        equal to the model in every cycle
``A_MEN``       low outside ACQUIRE and TRACK, except that of the coefficient
                SRAM, which must equal the modelled load write in OFF
``A_BIST_MEN``  equal to the model in every cycle
==============  ===============================================================

An edge is not judged when the core reset, the lane reset, ``scan_en`` or
``test_mode`` changed while ``clk_core`` was low, because one sample a cycle
cannot place the change against the gate latch. The model then waits for the
next reset. With ``test_mode`` and ``scan_en`` high only the forced edges are
judged, and the lane state is taken as unknown until the lane is reset again,
because on a netlist the scan chains shift the lane's flops.

At the end of a run the probes print the counts of judged edges and stopped
cycles, edges forced by ``scan_en``, ``idle`` and SRAM cycles checked, and every
start and stop of a lane clock by its cause, with the first or last edge
counted from the cause's cycle 0. A stop after a strobe is listed only when the
strobe, not another cause, ended the enable. The following counts are
required.

=========================  ======================================================
Run                        Required
=========================  ======================================================
every run                  one judged lane clock edge, and every lane judged while
                           stopped
``test=test_mode``         edges forced by ``scan_en`` in every lane
``test=bist``              ``A_BIST_MEN`` checked in every lane, and a lane clock
                           stopped at the end of a BIST
``test=lane_control``      lane 2's clock stopped at the end of STOPPING
=========================  ======================================================

The lanes' ports and macro pins and the chip nets ``u_core.lane_on``,
``u_core.soft_reset`` and ``u_core.rst_core_n`` keep their names in the final
netlists, so the same file is bound into the gate-level build with
``GATE_LEVEL`` defined, which selects the escaped names (section 7).

5 Runs
======

5.1 Power-Up
------------

Every run starts with the same reset, built so that it also acts in a
simulation that starts every flop at a random value. A simulated flop keeps its
start value until its reset net falls or it is clocked with the reset low, while
the chip resets on the level. From a random start a reset net may be low at time
zero and never fall: a soft-reset flop that starts at 1 holds a lane's reset low
while the lane clock is gated off. The sequence is the following.

* ``rst_n`` is driven high at time zero and low 1 ns later, before the first
  ``clk_core`` edge, with ``spi_cs_n`` low and ``test_mode`` high.
  ``test_mode`` bypasses the reset synchronizers and selects the chip reset
  for every lane, so the core, divider, SPI and lane resets all fall with the
  pin. ``test_mode`` and ``spi_cs_n`` rise 1 ns later.
* At least 200 ns later ``rst_n`` rises 0.37 core periods after a rising edge of
  ``clk_core`` and falls again 2.9 periods later. The core synchronizer has
  released on the second edge (specification section 5.1) and the lane reset
  flops on the third, so every lane reset rises and falls, and the gate-enable
  flops have not yet opened a lane clock.
* After another 200 ns low and 200 ns high, in which every domain has left
  reset, ``rst_n`` falls for the last time, as in a chip reset (section 5.8),
  and rises 200 ns plus 0.37 periods later.

Pads and bus are judged from 1 ns after the last fall. The first frame starts
200 ns after ``rst_n`` rises. With ``rst_n`` left high in place of the short
pulse, three of six random starts of the spi run ended in a lane assertion
before the last pulse, and with ``spi_cs_n`` high at time zero three of six
failed their first frame.

Each lane's ``rst_n`` has come from a flop since commit 85a207b. A lane reset
flop that starts at 1 while the synchronized reset starts at 0 sees no
falling reset edge, and the first core edge then clocks a lane whose gate
latch starts open while its reset is still high. Without ``test_mode`` at time
zero, 4 of 40 random starts of the spi run (seeds 11, 15, 31 and 38) stopped
on a lane assertion at that edge, and with the short pulse 1.9 periods long
the reset_chip run with seed 3 stopped on one at 456 ns. With both changes all
40 seeds and a start of ones passed.

5.2 Run List
------------

The runs are listed in the following table. The simulated length is that of a
passing run with a lane that locks within about 100 symbols.

=========================  ======================================  ==============  =========
Run                        Checks                                  Covers          Simulated
=========================  ======================================  ==============  =========
``test=workload``          throughput, full, one-lane, idle load   R2, R6, R8      2.5 ms
``test=low_rate``          lane 1 at 0.1 Msym/s, FREQ_EST          rate range      4.8 ms
``test=mid_rate``          lanes 2 and 0 at 0.5 Msym/s, pull-in    rate range      2.8 ms
``test=spi``               register map, frames, chip select       R1, R9, C2      0.77 ms
``test=bist``              BIST off, beside a lane, erased image   R7              4.3 ms
``test=lane_control``      start, stop, restart, retune, LANE_ON,  R2, R8, R9, C3  3.4 ms
                           stops on the strobe of a byte
``test=test_mode``         test clocks and resets in traffic,      R11             1.9 ms
                           soft resets in test mode
``test=reset_chip``        chip reset in traffic and frames,       R1              2.8 ms
                           first frames, across soft resets
``test=reset_soft``        soft reset, frame clear in traffic,     R10             2.8 ms
                           first frames
=========================  ======================================  ==============  =========

``test=reset_chip`` runs with seed 1 and ``test=reset_soft`` with seed 2 from
Verilator's start of zeros. ``test=reset_chip`` with seeds 3 and 7 and
``test=reset_soft`` with seed 5 run from a random start, with
``+verilator+rand+reset+2 +verilator+seed+N`` for the same N, so their
power-up (section 5.1) starts from a random state.

5.3 Workload
------------

All three lanes are switched on, programmed and loaded, then started on the
workload case. When every lane has locked and 96 bits of each have been checked,
the full-load window opens at the next byte arrival and closes at the first
byte arrival 100 us later. Lanes 1 and 2 are then stopped and switched off. After
2 us the one-lane window runs for 40 us between byte arrivals, with
``LOCK_IDLE`` reading 0x61. Lane 0 is then stopped and switched off, and the idle
window runs for 40 us while SPI frames read ``LOCK_IDLE`` as 0x70. The bits of
every lane are checked throughout, no byte of a stopped lane may follow, and
``OUT_OVERFLOW`` must read 0.

In this run the record restarts at sample 6,160 on an ``adc_clk`` edge, and
``LANE_RUN`` is written in the frame that starts 0.5 ns later, so the lanes see
the same samples in every run. The lanes take record sample 6,196 first (36
launches after the restart). This was found by matching lane 0's ``FREQ_EST``
and ``BIT_COUNT`` against the lane model, and it is the only start from 6,188
to 6,201 that fits all three reads. ``FREQ_EST`` is read from its lowest byte
in a frame that starts at a given ADC sample count after the restart, and
``BIT_COUNT`` four frames later. Lanes 0, 1 and 2 are read at samples 7,500,
8,000 and 8,500 (after the first bits) and at 12,500, 13,000 and 13,500 (after
the full-load window), and lane 0 again at 16,000 (after the one-lane window).
Release 1.1 read them earlier, before the bit hold (section 9.1).
Each value must equal the bit-true model's at one of 8 frames around the
capture (``FREQ_EST`` frames -3 to +4, ``BIT_COUNT`` frames +169 to +176). The
generator computes the model values into ``tests/cases/workload_state.hex``, and
the run prints the frame matched in each window.

After the idle window lane 0 is switched on again with its registers and
coefficients kept. The record is restarted at sample 6,160 and the lane started
in the same way as at first, so it sees the same samples. A start clears the
datapath state (interface section 6.1), so its reads at sample 7,500 must match
the model's first check again. With the fill counter of the matched filter left
uncleared by ``start``, every earlier check passed and the restarted lane read
``BIT_COUNT`` 171 against the model's 167.

The run prints the following lines.

=============================  ===================================================
Line                           Meaning
=============================  ===================================================
``FIGURE bits_per_kcycle``     output bits per 1,000 core cycles at full load
``FIGURE full_load_start_ns``  first byte arrival of the full-load window
``FIGURE full_load_end_ns``    last byte arrival of the full-load window
``FIGURE one_lane_start_ns``   one-lane window, lane 0 running
``FIGURE one_lane_end_ns``
``FIGURE idle_start_ns``       idle window, lanes off, SPI frames running
``FIGURE idle_end_ns``
=============================  ===================================================

The ideal throughput is 3 x 2 Msym/s over 115.2 MHz, or 52.083 bits per 1,000
cycles, and the run fails below 51.8. Each lane's rate is measured between its
own first and last byte in the window and the three rates are added. A locked
lane emits exactly one bit per symbol, so only the arrival times of the two
bytes are uncertain. Symbol windows of 56 or 64 cycles move a bit by up to 4
cycles, the ``clk_div`` launch adds up to 4 and the round robin up to 8, so
each end is within 16 cycles. Over the 24 byte intervals of a 100 us window
(11,059 cycles) the error of a lane is at most 0.3%, inside the 0.54% between
the ideal and the limit.

5.4 Low and Middle Rate
-----------------------

One lane is switched on, programmed, loaded and started. After lock and 160
checked bits, ``FREQ_EST`` is compared with the carrier and ``BIT_COUNT`` must
be at least the number of bits received. The lane is then stopped and must fall
silent. A lane may take 1,500 symbols to lock.

The mid_rate run restarts its record at sample 6,000 as the workload run does.
Lane 0 runs beside lane 2 on lane 2's configuration, is started by the same
frame and must carry lane 2's bits. ``FREQ_EST`` and ``BIT_COUNT`` are read
against the lane model (``tests/cases/mid_rate_state.hex``) at sample 36,000
from lane 2 and at sample 39,000 from lane 0. The carrier pull-in makes these
reads sensitive to small errors. With bit 9 of one operand of lane 0's mixer
inverted, the mixer output is off by at most 16 LSB, no bit of any run changed,
and lane 0 read ``FREQ_EST`` 0x1D551D against the model's 0x1D553D at release
1.1's read at sample 31,000.

5.5 SPI and Registers
---------------------

The first frame after reset writes ``BCAST`` and the next reads it back (R1).
Every chip register is read at its reset value, and the unused chip addresses
0x0B and 0x1F read 0. With the lanes off, a lane write is dropped and a lane
read returns 0. With the lanes on, every lane register is read at its reset
value, and the unused lane offsets read 0 and ignore writes. Writes to
``DECIM`` of lanes 0 and 2 while off must read 0 and then be found dropped once
the lanes are on. The gain registers and ``LOCK_TH`` of every lane must read
their reset values (0xC5, 0xD7, 0xD2, 0xE5, 0x68), and ``TGAIN_ACQ`` of every
lane is then written 0xD3 and 0xD2 and read back after each write. The gains,
``LOCK_TH``, ``FREQ``, ``RSTEP`` and ``COEF_ADDR`` of all three lanes are then
written with patterns of their own, read back only once all are written, and
written back to reset. ``FREQ`` keeps its old value until its highest byte is
written and then takes all three bytes at once (R9). A second write of the
highest byte alone must apply the same lower bytes again (interface section
7.1).

The shadow must also keep its bytes through traffic to other lanes. For each
lane the low byte of ``COEF_ADDR`` is written, then ``LOCK_TH`` of the next lane
and a read of ``STATUS`` of the third lane, whose frame carries data 0x00 on the
common lane register bus. The high byte must then apply the low byte written
first, and so must a second write of the high byte alone.

A broadcast write reaches the addressed lane and every lane in the mask that is
on, and no lane that is off. ``COEF_ADDR`` advances after every
fourth ``COEF_DATA`` byte, wraps from 511 to 0, and a write of ``COEF_ADDR``
clears the byte count.

A write frame is then cut after each of 1 to 15 rising edges, and the frame that
follows must still return the data of the read before the cut frames. Sixteen
write and read pairs follow with ``spi_cs_n`` rising 0 ns and 40 ns after the
16th edge, on writes and on reads (C2). Their start moves across every core
cycle of a ``clk_div`` period in quarter-cycle steps, so the frame-done crossing
into ``clk_core`` is met at every phase. The run ends with a check of the read
pipeline.

5.6 BIST
--------

A BIST of all three lanes runs with every lane off (R7). ``BIST_CTRL`` must read
busy after the start, ``BIST_RESULT0`` must read 0 while it runs, a second
write of ``BIST_CTRL`` while busy must be ignored, and every result must read
0x01.

A clean memory never shows that a compare works, so a second BIST of all three
lanes is disturbed on purpose. ``SOFT_RESET`` is written so that it acts about
768 core cycles after the start, in the first half of element 1 (up r0 w1).
Each lane is reset for 8 cycles and enters its BIST state again, and meanwhile
misses the w1 writes of a few words below 256, which every memory holds.
Element 2 then reads 0 where it expects 1, so every result must read 0x1D
(done, sample buffer, coefficient and survivor fail). The interface
specification calls such a result invalid (section 8), but with the ideal SRAM
model its value is exactly this.

A third BIST of all three lanes checks the ``DRAIN`` time-out (chip logic
section 6.1). ``LANE_ON`` and ``LANE_RUN`` are set while it runs, so the lanes
stay in their BIST state (interface section 8), and ``SOFT_RESET`` is written
next. Each lane then waits in OFF with both ``run`` and its BIST select high and
never reports done, so ``DRAIN`` must time out and store 0x1D for every lane.
The lanes are stopped and switched off once the test has ended. With done taken
from the BIST select alone, every result read 0x01.

The lanes are then loaded and lane 1 alone is started. A BIST of all three
lanes must skip lane 1, report 0x01 for lanes 0 and 2 and exactly 0x02 for
lane 1 (skipped, done 0), and leave the lock and the bits of lane 1
undisturbed (R7). A last BIST of lane 0 alone must clear the results of the
others. A version of ``mbist`` that also set done for a skipped lane read 0x03
for lane 1 and failed.

A BIST leaves every coefficient word of a tested lane at zero (chip logic
section 6.2, where element 4 writes 0 and every bit written equals
``bist_data``), and a lane runs on that image until it is reloaded (interface
section 8). With zero taps every filter output is zero, so no symbol counts as
in phase and the lock detector never reaches ``LOCK_TH`` (lane back-end section
6). Lanes 0 and 2 are therefore switched on and started without a reload while
lane 1 runs. From the time the start frame has acted, their lock pads must stay
low and they must send no byte for three lock windows (384 symbols), and then
``STATUS`` must read 0x02 (ACQUIRE, no lock) and ``BIT_COUNT`` 0. All lanes are
then stopped, and lanes 0 and 2 are loaded and started again and must lock and
align. With the BIST port registers of ``mbist`` never loaded, so that the test
writes nothing, the lanes locked on the old image and the run failed on the
bytes and ``BIT_COUNT`` of the erased lanes.

5.7 Lane Control
----------------

The three lanes are loaded while on and not running, then started (R2). Four
``COEF_DATA`` bytes written to a running lane must be dropped without moving
``COEF_ADDR``. ``FREQ`` of tracking lane 1 is stepped from 0x000000 to 0xFFFFFF
and back, lowest byte first. A torn value on the way would be 112 kHz off, and
the lock pad must stay high and the bits must continue without error (R9).
Lane 0 is stopped in the middle of a byte. No byte with its tag may follow, its
lock pad must be low, ``STATUS`` must read OFF and ``LOCK_IDLE`` must show it
idle (R8). It is then started again and must lock and align afresh (R2). Lane 2
is turned off by clearing its ``LANE_ON`` bit alone. It must fall silent, drop
its lock, become idle and read 0, and it must run again with its ``FREQ`` kept
when the bit is set (C3). ``BIT_COUNT`` of lane 2 is compared with the bits
received. The stops on a strobe of section 5.7.1 follow, and finally all lanes
are stopped and ``LOCK_IDLE`` must read 0x70.

This run loads a matched filter set of its own, which the bench builds from
``tests/cases/coefficients.hex``. Words 256 and 257 are taps of +0x7FFF at
positions 6 and 8, words 258 to 269 are the 12 standard taps, 270 to 273 are
zero, and words 274 and 275 are taps of -0x7FFF at positions 8 and 6, the last
one with the last flag. Each pair cancels to within one accumulator LSB. The
second words are read after the on-time sample has moved the line, so they read
the tenth and eighth entries (lane back-end section 4.1). The lanes must lock
and decode on this set as on the standard one. With the sign bit of the eighth
entry lost, the position 6 pair adds an error as large as the signal and lane 0
never locked. On a delay line of 9 entries the word at position 8 reads past
the line, the filter's assertion stops the run, and with that assertion
removed no lane locked.

5.7.1 Stops on a Strobe
~~~~~~~~~~~~~~~~~~~~~~~

A lane's byte is granted in the cycle before a strobe and leaves on the strobe.
A lane cleared in the strobe cycle loses its turn, and the granted byte is lost
with the FIFO (interface section 4). The stop must act in exactly that cycle,
which the pins cannot show in advance, so the run replays a start three times.
Each replay is a chip reset in traffic, the three lanes switched on and
programmed, and the record restarted at sample 6,160 with the ``LANE_RUN``
frame 0.5 ns after that ``adc_clk`` edge. Every replay then sends the same
bytes in the same core cycles.

The first replay records when the 8th byte of lanes 1 and 2 reaches the board.
That byte's strobe starts on the ``adc_clk`` edge two edges before it, and a
write acts on the fourth core edge after its 16th ``spi_sclk`` edge, so the
frame is started with its 16th edge 3.5 core periods before the strobe. The
second replay clears ``LANE_RUN`` of lane 2 in this way, and the third writes
``SOFT_RESET`` of lane 1. From the board edge of the lost byte the lane must be
silent, and by then exactly 7 of its bytes must have arrived. The other lanes
must carry 32 more bits, and lane 1 must lock and align again after its soft
reset. The packer probe counts each lost turn, and the run fails without them.
With the packer patched so that a lane cleared on the strobe keeps its turn,
the lost byte reached the board and the run failed (section 6).

5.8 Chip Reset
--------------

The run checks the first frame after every reset, which starts 200 ns after
``rst_n`` rises, the earliest that the specification allows. It is a write of
``BCAST`` and its read back, a read of ``CHIP_ID``, a write of lane 1's
``DECIM``, which must be dropped and read 0x02 once the lane is on, or a read of
lane 2's ``FREQ``, which must return 0. ``LANE_ON``, ``LANE_RUN`` and
``LOCK_IDLE`` must then read their reset values (R1). The resets are the
following.

* Once with all three lanes in traffic, at a random point of a byte.
* Four times with lane 0 running, at each core cycle after a rising edge of
  ``adc_clk``, so each step of the ``clk_div`` to ``clk_core`` transfer is hit.
  Each of the four first frames above follows one of them.
* 28 times at each core cycle from 0 to 27 after the 16th edge of a write to
  ``BCAST``. The register must read 0 after the reset, so a frame caught in its
  crossing never acts after the reset.
* 14 times at each core cycle from 2 to 15 after the 16th edge of a write of 1
  to every ``SOFT_RESET`` bit. The soft reset flops rise on the fourth core edge
  after the 16th edge, so the chip reset falls before, during and after the
  lane resets. ``LOCK_IDLE`` must read 0x70 after each, and the reset probe
  checks that each lane reset is low during the chip reset and rises one cycle
  after the core reset. Before this sweep, a chip reset drawn at random from 8
  to 30 cycles after the frame met a soft reset with seed 1 only, of seeds 1, 3
  and 7.
* Together with a soft reset of all lanes, 8 to 30 cycles after that frame,
  with the three lanes in traffic.
* In the middle of a frame that is cut short.

Every reset is 200 ns, the specification's minimum. The coefficient memories
keep their contents through a chip reset, so at the end the three lanes are
switched on, every lane register must read its reset value as in section 5.5,
and the lanes are programmed and started again without a load and must lock
and align.

5.9 Soft Reset and Frame Clear
------------------------------

With the three lanes in traffic, each lane is soft-reset in turn, four symbol
periods after one of its bytes, so in the middle of a byte. The frame starts at
a different core cycle of the ``clk_div`` period for each lane. No byte of the
lane may arrive until it has locked again, and its first 32 bits must align,
which fails if bits of the old partial byte leave with the new ones (R10). The
other two lanes must keep their lock and bits. All three lanes are then reset
together in the same way. The reset probe checks every soft reset at the lane's
``rst_n`` pin: it falls one core cycle after the ``SOFT_RESET`` flop rises and
stays low exactly 8 cycles, the specification's length.

The frame after the ``SOFT_RESET`` frame starts 300 ns after its 16th edge, the
earliest that the specification allows, and four accesses follow in turn. They
are a read of the reset lane's ``COEF_ADDR``, which must read 0 against the
nonzero value left by the load, a write of its ``DECIM`` with 0x03 and the read
back, a write of another lane's ``COEF_ADDR`` high byte with the read back, and
a read of another lane's ``FREQ``, which must be kept. Each comes first once:
the read of another lane after lane 0, the write of the reset lane after lane 1,
the write of another lane after lane 2, and the read of the reset lane after
all three, which leave no other lane. Lanes 0 and 2 are then stopped,
programmed and started again, while lane 1 runs at 0 Hz and needs no new
``FREQ``. The lane must stay silent from 40 core cycles after the
``SOFT_RESET`` frame, and its lock pad low for 100 symbols from then.

Write frames to ``LANE_RUN`` and ``SOFT_RESET`` are cut after each of 1 to 15
edges in traffic, with lead times varied by up to 10 ns. They must change
nothing, the response must still answer the read before them, and every lane
must keep its lock and bits. Lastly a soft reset of lane 2 while its clock is
off must still return every register of lane 2 to its reset value.

5.10 Test Mode
--------------

Lane 0 is brought up on the workload case, a register is read so that the SPI
response register holds a mixed pattern, and ``test_mode`` is raised with
``scan_en`` low while bytes flow. ``clk_div`` and ``clk_spi`` then run on
``clk_core`` and ``spi_cs_n`` no longer clears the SPI frame logic, so with
``spi_cs_n`` high ``spi_miso`` must change at least four times in 64 core
cycles. The run then waits for a byte on the output bus and pulls ``rst_n`` low.
Without its synchronizer the reset must clear ``out_valid``, ``out_data`` and
``out_lane`` within 2 ns. After ``test_mode`` falls, an ordinary chip reset and
the first-frame checks of section 5.8 follow. The byte checker is off in test
mode, because the output bus then runs at the core rate. Versions of the RTL
with the reset bypass stuck, with ``clk_spi`` stuck in test mode, or with the
chip-select clear kept in test mode each failed this run.

Test mode is then raised six times during a soft reset of every lane, 0 to 15
core cycles after the 16th edge of its frame in steps of 3. ``scan_en`` rises one
cycle later and stays high for 8 cycles, and ``rst_n`` then falls. Test mode
ends 2 cycles into that reset, which goes on as an ordinary chip reset. The
reset probe checks on both clock edges that every lane's ``rst_n`` equals
``rst_n`` throughout, so no soft reset reaches a lane in test mode, and the run
fails unless a ``SOFT_RESET`` flop was seen high in test mode for every lane.
In the run 19 such cycles were seen per lane, with ``scan_en`` high in 60 cycles.

6 Fault Check
=============

Each patch in ``tests/faults`` plants one fault that a run must catch. The
script applies it to a copy of ``rtl`` and inverts the verdict of the runs
named. The patches are listed in the following table, with the first failing
check of each, at commit 15b3aa9 for the first eight and with the lane clock
probes for the last four.

==================================  ==========================================  ================  =========================================
Patch                               Fault                                       Run               Failing check
==================================  ==========================================  ================  =========================================
``sram_stuck_bit.patch``            bit 16 of the ``sram_512x32`` read data     ``bist``          ``BIST_RESULT`` 0x09 (coefficient fail)
                                    stuck at 1
``restart_fill_kept.patch``         matched filter fill counter not cleared     ``workload``      ``BIT_COUNT`` 171 after the restart,
                                    by ``start``                                                  model 167
``skipped_done.patch``              done reported for a skipped lane            ``bist``          ``BIST_RESULT1`` 0x03, expected 0x02
``mixer_operand_bit.patch``         bit 9 of the I operand of the low mixer     ``mid_rate``      carrier loop budget, then ``FREQ_EST``
                                    product inverted, output assertion removed                    0x1D551D of lanes 2 and 0, model 0x1D553D
``carrier_decision_stage.patch``    carrier decision registered once more       every run         carrier loop budget
                                    before the NCO
``packer_serve_cleared.patch``      a lane cleared in the strobe cycle keeps    ``lane_control``  the lost byte of lane 2 reaches the board
                                    its turn
``lane_reset_late.patch``           lane reset through a second flop            ``reset_soft``    lane ``rst_n`` rises 2 cycles after the
                                                                                                  core reset
``bus_idle_drift.patch``            output stage and bus registers loaded on    ``lane_control``  ``out_lane`` and ``out_data`` change with
                                    every edge                                                    ``out_valid`` low
``lane0_clock_always_on.patch``     lane 0's gate enable flop stuck at 1        every run         lane 0 ``clk`` rises with the gate closed,
                                                                                                  at the first core edge after power-up
``lane1_stopping_short.patch``      bit 0 of lane 1's STOPPING counter          6 runs            lane 1 ``idle`` high in STOPPING
                                    inverted, STOPPING 8 cycles long
``lane1_quiet_ignores_busy.patch``  lane 1's idle ignores a pending read or     10 runs           lane 1 ``idle`` high two cycles after a
                                    load                                                          read strobe
``scan_en_stuck_low.patch``         ``scan_en`` pad stuck at 0                  ``test_mode``     every lane's ``clk`` misses the edges
                                                                                                  that ``scan_en`` forces
==================================  ==========================================  ================  =========================================

.. code-block:: sh

   scripts/run_bench.sh --fault tests/faults/sram_stuck_bit.patch --expect-fail bist

The sign-off configuration plants ``sram_stuck_bit.patch`` alone. Of the
middle four patches the probes catch all, and the sign-off bench, which does
not hold them, only ``packer_serve_cleared.patch``, whose lost byte the
receiver also catches.

``packer_serve_cleared.patch`` was written on a branch of commit 15b3aa9,
before commit f3a20c3 added the FIFO-level term to the packer's ``serve``,
and after the merge it no longer applied. Run 32 found that and wrote the same change again on the
current line: ``!clear[next_lane]`` is dropped from ``serve``. The new patch
failed ``test=lane_control`` as expected on release 1.1's RTL and on the ECO
sources, with ``BENCH FAIL byte 04 from lane 2, which must be silent``
(record 32, section 7).

The last four patches are the chip mutants of section 8.1 that change only a
lane's clock, written so that lane 1's faults stay in lane 1 through a
parameter of ``demod_lane``. Only the lane clock probes catch them. In every
run the bench clears ``LANE_RUN`` before ``LANE_ON`` and reads lanes that are
on, so lane 1's clock keeps running through its STOPPING state and its reads,
and those two faults are caught at the ``idle`` pin, not at ``clk``. The
``make probe-faults`` target applies each patch with the runs listed in the
``Makefile`` and fails if a run passes, if the patch, the build or a named run
is missing, or if a run fails without a report of the lane clock probes.

Each patch was first run with all twelve runs. The probes failed 12 runs on
``lane0_clock_always_on.patch``, 6 on ``lane1_stopping_short.patch``
(``workload``, ``low_rate``, ``bist``, ``lane_control`` and both
``reset_soft`` runs), 10 on ``lane1_quiet_ignores_busy.patch`` (all but
``mid_rate`` and ``test_mode``, which never read lane 1) and only
``test=test_mode`` on ``scan_en_stuck_low.patch``. The other runs passed,
since they never stop or read lane 1 or raise ``scan_en``. ``make
probe-faults`` then passed in 5 min 16 s with the first failing checks below.

.. code-block:: text

   BENCH FAIL lane 0 interface: clk rose at a core edge that the gate should stop (enable 0, scan_en 0) at 17.4 ns
   BENCH FAIL lane 1 interface: idle is 1, expected 0 in STOPPING at 3384583.7 ns
   BENCH FAIL lane 1 interface: idle is 1, expected 0 in OFF at 28505.1 ns
   BENCH FAIL lane 0 interface: clk missed a core edge that the gate should pass (enable 0, scan_en 1) at 1824562.0 ns

6.1 Carrier Loop Budget
-----------------------

``carrier_decision_stage.patch`` registers ``cl_dec_valid`` and ``cl_dec`` once
more in ``nco``. The kick then misses the phase update of its own frame and
reaches the phase four cycles later, so the corrected phase arrives at the
mixer output 11 cycles after the decision. None of the lane's own assertions
fires. The run was made at commit 15b3aa9 with the following command.

.. code-block:: sh

   scripts/run_bench.sh --fault tests/faults/carrier_decision_stage.patch --expect-fail

Eleven of the twelve runs failed as expected, and ``test=spi``, which starts no
lane, passed, so the script reported one run not as expected. The mid_rate run
printed the following lines.

.. code-block:: text

   BENCH FAIL lane 0 carrier loop: no mixer output with the corrected phase within 9 cycles of the decision at 1709686.6 ns
   BENCH FAIL lane 2 carrier loop: no mixer output with the corrected phase within 9 cycles of the decision at 1709686.6 ns
   PROBE carrier decisions 0 0 0, latency 0 to 0 cycles, over the budget 540 0 540

The decision counts before and with the patch are given in the following table.
A decision whose kick changes no mixer output counts as within the budget.

=================  ==========================  =============================
Run                Within 9 cycles (lanes)     Over the budget (lanes)
=================  ==========================  =============================
``mid_rate``       539, 0, 539 before          0, 0, 0 before
                   0, 0, 0 with the patch      540, 0, 540 with the patch
``lane_control``   2,791, 2,894, 2,808 before  0, 0, 0 before
                   4, 1, 0 with the patch      3,486, 3,591, 3,504 with the
                                               patch
=================  ==========================  =============================

7 Running the Bench
===================

``scripts/run_bench.sh`` builds the bench with Verilator into ``build/bench``,
or into ``$BENCH_WORK`` when it is set, and runs every entry of its run list, or
those whose name contains an argument. It compiles ``tb/chip_probes.sv`` after
the bench files, and the file's ``bind`` places the probes in ``singida_tb``.
It prints each run's verdict, wall time and FIGURE lines. The run list is the
same as the plusargs of ``designs/chip.json`` and ``designs/lane.json``.
Verilator is called with the following options.

.. code-block:: sh

   verilator --binary --timing --top-module singida_tb --timescale 1ns/1ps \
       +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -j 3

``-Wno-ASSIGNIN`` is needed because the kit's pad models declare ``pad`` as
``inout`` while the chip's ports are inputs. The kit's standard-cell models are
not used. They are built on UDPs and on delayed nets that only a timing
checker drives, and in Verilator a two-flop synchronizer made of them passes
its input in a single edge. The script writes behavioural models of the four
cells that the RTL instantiates (``sg13g2_dfrbpq_1``, ``sg13g2_slgcp_1``,
``sg13g2_mux2_2``, ``sg13g2_buf_4``) and uses the kit's SRAM and pad models.

``scripts/own/gate_bench.py`` (``make gate-bench``) runs the twelve runs of
``designs/chip.json`` on the final netlists, given as
``GATE_BENCH_CHIP_NETLIST`` and ``GATE_BENCH_LANE_NETLIST``. It builds the
bench as the gate-level power check does (own checks section 4.5), with
behavioural cell models written from the typical Liberty and the kit's SRAM
and pad models, and adds ``tb/lane_clock_probes.sv`` with ``GATE_LEVEL``
defined. The other probes name RTL nets and are left out. Four runs go at
once, and a run passes as in ``scripts/run_bench.sh`` and only if the lane
clock probes reported. ``make gate-bench-selftest`` holds lane 0's clock gate
open in a copy of the chip netlist and must fail the spi run on the lane clock
probes. On run 24's netlists it did, at the first core edge after power-up, in
3 min 37 s with the build.

8 Results of Release 1.1
========================

The results with the committed RTL (commit 85a207b) and the bench of commit
15b3aa9 are given in the following table, from ``scripts/run_bench.sh`` with no
argument. Every run passes. The reset runs start their lanes on the record
samples of section 3, because from 2.8% of the samples the lane model itself
locks late or makes a short error burst after lock (run 09, review row C5).

=========================  =======  ==========================================
Run                        Result   Note
=========================  =======  ==========================================
``test=workload``          pass     ``bits_per_kcycle`` 52.097
``test=low_rate``          pass
``test=mid_rate``          pass
``test=spi``               pass
``test=bist``              pass
``test=lane_control``      pass     lost turns: lane 2 to ``LANE_RUN``, lane 1
                                    to its soft reset
``test=test_mode``         pass     19 test-mode cycles per lane with the soft
                                    reset flop high
``test=reset_chip``        pass     seeds 1, 7 and 3, 8 chip resets per lane
                                    during a soft reset
``test=reset_soft``        pass     seeds 2 and 5
=========================  =======  ==========================================

Every checked carrier decision reached the mixer output in exactly 7 cycles,
and every byte of every run completed in the cycle before a strobe. All twelve
runs take 20 to 34 s together with the probes, depending on the load of the
machine, after a build of 40 to 70 s. In the sign-off bench of the run below,
without the probes, they took 26.7 s together against the limit of 40 s.

The reset runs were also made from random starts with seeds 11 to 16, and
``test=reset_chip`` from zeros with seeds 2 and 11 and from a random start with
seed 2, which had failed before the start samples were chosen. All of them
passed. The spi run passed from 40 random starts and from a start of ones
(section 5.1).

The lane clock probes of commit 27e7360 were run with
``scripts/run_bench.sh`` on the committed RTL. All twelve runs passed, with
9,221,014 lane clock edges and 2,694,824 stopped lane cycles judged and no
edge, ``idle`` value or SRAM enable different from the model. The build took
129 s and the twelve runs 63.7 s together, on a machine on which the runs
without the lane clock probes took 59.3 s. The starts and stops of the lane
clocks in all runs together are given in the following table, with the first
or last edge counted from the cycle of the cause as in interface section 6.6.

================================  =====  ==================================
Cause                             Count  Edge
================================  =====  ==================================
``LANE_ON`` set                   82     first at cycle 1
BIST select rises                 12     first at cycle 1
soft reset bit rises              104    first at cycle 1
``LANE_ON`` cleared, lane idle    25     last at cycle 0
``LANE_ON`` cleared, lane active  1      last at cycle 18
BIST select falls                 9      last at cycle 4
soft reset bit falls              26     last at cycle 0
chip reset                        115    none after the reset falls
================================  =====  ==================================

A chip reset that falls while ``clk_core`` is low clears the gate latch before
the next edge, which is then not judged (section 4.2). No run lets a register
strobe end an enable, so the access rows of interface section 6.6 were seen at
the ``idle`` pin only, after every lane access of every run.

``make gate-bench`` was run on the final netlists of run 24, which run 25
rebuilt unchanged, with ``GATE_BENCH_CHIP_NETLIST`` and
``GATE_BENCH_LANE_NETLIST`` pointing at that build. All twelve runs passed,
and every ``PROBE`` line of the lane clock probes equals the RTL run's. The
build took 219 s and the runs 1,079 s, four at a time, from 168 s
(``test=test_mode``) to 358 s (``test=lane_control``) each. The other probes
were not run at gate level.

At commit 2502dd0 ``make gate-bench`` was run again on the final netlists of
run 26, the clean rebuild of release 1.1, and all twelve runs passed (build
169 s, runs 773 s). ``make probe-faults`` passed at the same commit in 432 s,
with each of the four patches caught by the runs listed above.

8.1 Mutants
-----------

The sign-off mutant check was run at commit 15b3aa9 with the following
commands.

.. code-block:: sh

   signoff run signoff/chip.toml --only design,bench,mutants --out build/signoff_mut_chip_final -j 4
   signoff run signoff/lane.toml --only design,bench,mutants --out build/signoff_mut_lane -j 4

The figures are given in the following table. The draw follows the RTL text, so
commit 85a207b replaced some of the chip mutants of the earlier runs.

=====  =============  ========  ==========  ========
Level  Draw           Caught    Equivalent  Required
=====  =============  ========  ==========  ========
chip   all modules    23 of 30  2           26 of 30
chip   control logic  19 of 20  2           14 of 20
lane   all modules    26 of 30  6           26 of 30
lane   control logic  19 of 20  2           14 of 20
=====  =============  ========  ==========  ========

On the bench of commit 85a207b the chip caught 22 of 30. Chip mutant 25
(``clk_div`` inverted at its buffer) had been caught only by the random start of
``test=reset_soft`` with seed 5 and survived once the power-up changed. It
raises ``adc_clk`` and ``out_clk`` while ``rst_n`` is low, and the check of
section 4 that they stay low now catches it in ``test=spi``.

The whole sign-off of run 20 (record 20) drew the mutants with this bench
and gave 23 of 30 at the chip and 26 of 30 at the lane (26 again at the lane
in run 21). The chip's remaining survivors are listed in the following table. None of them
changes a pin in any state that the pins can reach within the specification,
so no check of the bench can catch them, and the chip stays 3 short of its bar.

======  ============================================  ================================================
Mutant  Change                                        Reason it survives
======  ============================================  ================================================
2       lane 2 resampler ``advance`` never reset      ``start`` clears it before its first use
6       packer stage data loaded on every strobe      it changes only while ``stage_valid`` is low,
                                                      and the bus register loads the stage after a
                                                      byte only on the next ``clk_div`` edge, before
                                                      a second strobe can change it
9       lane 1 ``lane_quiet`` ignores ``reg_busy``    the lane clock stops two cycles earlier after an
                                                      access, once its answer has left
14      ``OUT_OVERFLOW`` not cleared by its read      a lane completes at most one byte in 64 core
                                                      cycles and the bus sends one every 4, so no FIFO
                                                      can overflow
18      lane 1 STOPPING counter bit 0 inverted        STOPPING lasts 8 in place of 16 cycles, and two
                                                      frames execute at least 1,332 ns apart
26      lane 0 gate-enable flop stuck at 1            the lane clock keeps running while the lane is
                                                      off, but the register strobes follow the
                                                      enable's next value, so writes are still dropped
                                                      and reads return 0
30      ``scan_en`` pad stuck at 0                    before scan insertion ``scan_en`` only opens
                                                      clock gates, and it is low in operation
======  ============================================  ================================================

Mutants 9, 18, 26 and 30 change only a lane's ``clk`` or ``idle`` pin, which
interface section 6.6 now specifies cycle by cycle. Written as the last four
patches of section 6, each is caught by the lane clock probes (section 4.2) in
the probe bench. The sign-off draw cannot count them, because its bench holds
no probe and may hold none: it must not reach inside ``dut``, and the mutant
builds flatten the lanes. No pin shows these changes within the specification,
for the following reasons.

* A lane's clock reaches the pins only through register accesses, and the
  register routing raises a strobe from the input of the gate enable flop, not
  from the gate (chip logic section 2.4). With the flop stuck at 1, a lane that
  is off still drops writes and reads 0, so mutant 26 shows only at ``clk``.
* The other changes end at most 19 core cycles after their cause. Two frames
  execute at least 1,332 ns (153 core cycles) apart (interface section 8), so
  no later access or ``LOCK_IDLE`` read can fall inside them. A read that meets
  the end of a BIST has returned its data before either clock stops (mutants 9
  and 18).
* ``scan_en`` may be high only in test mode. In ``shift`` mode the scan chains
  would show whether the lane flops were clocked, but the chains are tied off
  in the RTL from which the mutants are drawn (mutant 30).
* The supply current would show mutants 26 and 30, but it is not a pin of the
  simulation.

The chip therefore stays 3 short of its bar in the sign-off draw.

Mutants 6 and 18 were also examined in the RTL, not in simulation, for states
outside operation. Mutant 6 leaves the bus unchanged in test mode too, where the
bus register loads on every core edge, and at a switch of ``test_mode``. In test
mode ``spi_cs_n`` no longer clears the SPI bit counter, so only one frame
completes until the next reset, and no register can be read within 16 cycles of
a stop. Interface section 4.1 now states what the bus pins do between bytes, and
the receiver checks it, although no survivor changes them.

The lane's remaining survivors are listed in the following table.

======  ============================================  ================================================
Mutant  Change                                        Reason it survives
======  ============================================  ================================================
11      coefficient SRAM read register loaded in      the SRAM model changes ``A_DOUT`` only on a
        every BIST cycle                              read, so the register takes the same word
12      sample SRAM read register never reset         it is used only after a read has loaded it
29      sample buffer address bit 6 set at ``start``  only the SRAM address changes, while the SRAM is
                                                      not enabled
35      carrier ``decision_pending`` set while the    the first decision after ``start`` comes from
        lane is inactive                              metrics that ``start`` cleared, so it is zero
                                                      and moves nothing
======  ============================================  ================================================

In the control draws chip mutant 90 (lane 2 resampler ``finishing && run``
inverted in the output register load) survives, with one more set aside by
rule as changing only an idle SRAM pin, and lane mutant 99 (matched filter
``product_valid`` stuck at 0 in the accumulator select) survives. Both draws
pass.

8.2 Open Items
--------------

* The chip mutant bar is not met, for the reasons of section 8.1. Four of the
  seven survivors are caught by the lane clock probes, which the sign-off draw
  does not count.
* The probes are not part of the sign-off bench (section 1), so the sign-off
  mutant and gate-level checks run without the carrier loop budget, the lane
  reset pin checks, the packer reference and the lane clock probes. The
  receiver's silence check of section 5.7.1 stays in the sign-off bench.
* Specification section 3.3 says that ``A_BIST_EN`` falls when
  ``bist_select`` falls. In the RTL, as lane control section 5 gives, it falls
  two cycles later, and interface section 6.6 and the probes follow the RTL.
  No other difference between the specification and the RTL was found.
* No run lets a register strobe end a lane clock's enable, so the access rows
  of interface section 6.6 are checked at the ``idle`` pin only. Lane 1's
  STOPPING is checked at ``idle`` only too, because no run clears lane 1's
  ``LANE_ON`` while it runs.
* The stops of section 5.7.1 depend on a replay that sends the same bytes in
  the same cycles and on the write latency of four core edges. The packer probe
  confirms the lost turns in every probe build. In the sign-off bench a stop
  that acted later would let the byte through and fail the silence check, but
  one that acted earlier would pass without a lost turn.
* The carrier probe counts a decision whose kick changes no mixer output as
  within the budget (section 4.1).
* The scan capture mode is not simulated by this bench.
* The sign-off gate-level and coverage checks have not been run on the bench
  of commit 15b3aa9.

9 Bit Hold
==========

The lane emits no bit for the first 128 symbols after it enters TRACK, and
``TGAIN_ACQ`` resets to 0xD2, which doubles the timing kick of 0xD3 in
ACQUIRE (interface section 4.2, design review row C5). Release 1.2 added the
hold to release 1.1 as a functional ECO, with ``TGAIN_ACQ`` still resetting
to 0xD3, and checked it with a bench made from release 1.1's bench as a
patch. Revision 2.0 has the hold in its RTL, and that bench is now
``tb/singida_tb.sv`` itself, with its cases in ``tests/cases``. This section
gives the checks of the hold, and section 10 gives what revision 2.0 changed
in the bench.

The bench keeps the twelve runs of release 1.1 with the same plusargs, and
the checks of the hold are phases of those runs. The design files
``designs/lane.json`` and ``designs/chip.json`` leave the probes of section 4
out, and ``scripts/run_bench.sh`` binds them as in release 1.1.

9.1 Cases
---------

``bench_cases.py`` takes ``--lane 2.0`` (the default) or ``--lane 1.1``. Both
write the same records, bits, configurations and coefficient image from the
same seeds. The lane state and the start samples come from the lane model of
the chosen lane. Revision 2.0's lane is the model with ``track_blank=128`` and
``TGAIN_ACQ`` 0xD2 from reset, and its files go to ``tests/cases``.
``--lane 1.1`` writes release 1.1's lane at ``TGAIN_ACQ`` 0xD3 into the
folder named by ``--out``. The model's names ``eco`` and ``frozen`` of release
1.2 stand for ``2.0`` and ``1.1``.

Because of the hold, lanes 0 and 2 of the workload run send their 96th bit at
samples 7,009 and 7,025 after the restart in the lane model, after release
1.1's first state checks, so the checks come later. Two checks are added for
the timing kick, one for a timing detector tie and one for a start at the
reset value (section 10.1). The checks are listed in the following table, with
the sample count after the restart at which each read starts and the
workload check numbers of revision 2.0 in brackets.

==========  ========================================  ============================================
Case        Release 1.1                               Revision 2.0
==========  ========================================  ============================================
workload    lanes 0, 1, 2 at 6,000, 6,500, 7,000      lanes 0, 1, 2 at 7,500, 8,000, 8,500 (0-2)
            and at 11,000, 11,500, 12,000             and at 12,500, 13,000, 13,500 (3-5)
            lane 0 at 14,500                          lane 0 at 16,000 (6)
            none                                      lane 0's configuration at 1,300 with
                                                      ``TGAIN_ACQ`` 0xD3 (7) and at 1,800 with
                                                      0xD2 (8)
            none                                      lane 1 at 3,000, after a detector tie (9)
            none                                      lane 0 at 1,500 with 0xD2 from a soft
                                                      reset, in ``test=reset_soft`` (10)
mid_rate    lane 2 at 28,000, lane 0 at 31,000        lane 2 at 36,000, lane 0 at 39,000
==========  ========================================  ============================================

The generator asserts for checks 7, 8 and 10 that the model's window at the
check's setting shares no value with the model's window at the other setting.

A tie is a mid output whose phase turn is exactly the negative of the on-time
turn before it (x_mid + x_on = 0 with x_mid different from x_on), for which the
detector error must be 0 (lane front-end document, section 7). In the lane
model lane 1 of the workload sees one tie before sample 3,000, in frame 1,456
with turns 956 and -956, while it is still in ACQUIRE. For the tie check the
generator asserts that such a tie comes before the window, and that a detector
taking the sign of x_mid - x_on at a tie gives a window with no value in common
with the lane's. Moved to lane 0, whose detector sees no tie in its first
17,000 frames, the check stopped the generator on that assertion.

The start samples of the workload for revision 2.0's lane are 0, 1,800,
3,600, 5,400, 7,200, 9,000, 10,800 and 12,600. The runs other than the two
starts of section 9.4 keep starting their lanes on this list. The fix does
not make every start clean: in the lane model 21 of 8,640 workload starts
still fail with the hold and ``TGAIN_ACQ`` 0xD2 (run 27).

9.2 Bring-Up
------------

Every lane bring-up writes ``TGAIN_ACQ`` with 0xD2 after ``FREQ``, ``DECIM``
and ``RSTEP`` and before ``LANE_RUN``, as the integration notes ask of a 1.x
part (integration notes, section 3.3). On revision 2.0 the write gives the
register its reset value again. After a soft reset a lane that the bench
stops, programs and starts again gets the same write. A lane that restarts on
its own, with its ``run`` input still high, gets it right after the four
accesses of section 5.9, or right after the soft reset of section 5.7.1, and
runs its first symbols at the reset value. The start of section 10.1 in
``test=reset_soft`` is the one start without the write.

0xD3, the reset value of releases 1.x, stays a written setting in the
following places, where a run needs the smaller kick or a value other than
the reset value.

* The mirror lane of the timing kick check in ``test=workload`` (check 7).
* Lane 2's start at sample 8,487 in ``test=workload`` (section 9.4).
* The ``TGAIN_ACQ`` read-back of ``test=spi`` (section 9.3).
* The lane of the start at the reset value in ``test=reset_soft``, before its
  soft reset (section 10.1).

9.3 Checks
----------

The checks that release 1.2 added to the twelve runs are listed in the
following table, with the values of revision 2.0. Every check of release
1.1's bench is kept.

=====================  ================  ==========================================================
Check                  Run               Rule
=====================  ================  ==========================================================
first byte             every run but     The first byte of every session of a lane must reach the
                       ``spi``           board 134 to 137 symbol periods after the last rise of the
                                         lane's lock pad, which is the hold and seven more bits.
                                         The run fails if no first byte was timed.
``TGAIN_ACQ``          ``spi``           Every lane reads 0xD2 after reset, 0xD3 after it is
read-back                                written, and 0xD2 again after that is written.
detector tie           ``workload``      Lane 1, started with the other lanes after the restart,
                                         sees a detector tie in ACQUIRE (section 9.1). Its
                                         ``FREQ_EST`` at sample 3,000, inside the hold, must equal
                                         the model, which takes no error at the tie. The check is
                                         read during the bring-up, before the wait for lock.
timing kicks           ``workload``      After the restart of section 5.3, lane 1 runs on lane 0's
                                         configuration with 0xD3 written, beside lane 0 at 0xD2.
                                         ``FREQ_EST`` of lane 1 at sample 1,300 and of lane 0 at
                                         sample 1,800, both in ACQUIRE, must equal the model of its
                                         own setting. The generator asserts that the model values
                                         of the two settings share no value in either window.
loss of lock in the    ``workload``      Lane 2 is started on sample 8,487 at 0xD3 (section 9.4) and
hold                                     lane 1 on sample 9,980 at 0xD2. Lane 1 locks and loses lock
                                         at the next window end. ``BIT_COUNT`` must then read 0 and
                                         ``STATUS`` 0x02. After the lane locks again it must read
                                         ``STATUS`` 0x05, ``BIT_COUNT`` 0 and its lock bit high and
                                         idle bit low in ``LOCK_IDLE``, and both lanes must align
                                         and carry 96 bits.
stop in the hold       ``lane_control``  Lane 0, restarted, is checked as above 32 symbols after its
                                         lock, then stopped. It must stay silent with its lock pad
                                         low, read ``STATUS`` 0 and show idle and no lock in
                                         ``LOCK_IDLE``, and align after its next start.
soft reset in the      ``reset_soft``    After its own soft reset of section 5.9, lane 0 is checked
hold                                     as above 32 symbols after its lock and reset again. It must
                                         stay silent with its lock pad low for 100 symbols and read
                                         ``TGAIN_ACQ`` 0xD2 and ``BIT_COUNT`` 0. It is then stopped,
                                         programmed and started, and must align.
throughput             ``workload``      The full-load window opens once every lane has sent 96 bits,
                                         after the hold, and its rate must reach 51.8 bits per 1,000
                                         cycles as in section 5.3.
=====================  ================  ==========================================================

Each check was seen to fail on a bad input with release 1.2's bench. On
release 1.1's RTL every first byte came 7.0 to 7.4 symbol periods after the
lock pad (section 9.4). With ``TGAIN_ACQ_RESET`` set to 0xD2 in a copy of
release 1.2's patched ``lane_regs.sv`` the spi run failed on the reset value
of every lane. With the bench writing 0xD2 to the mirror lane in place of
0xD3 the workload run failed on its kick check:

.. code-block:: text

   BENCH FAIL lane 1 FREQ_EST aaa1ab at sample 1300 is none of the model's aab2ab to aab2ab at 2411473.6 ns

With sign-off mutant 17 of section 9.5, which takes a tie as an error, the
workload run failed on the tie check:

.. code-block:: text

   BENCH FAIL lane 1 FREQ_EST 000000 at sample 3000 is none of the model's 000200 to 000280 at 1834357.8 ns

9.4 Start at Sample 8,487
-------------------------

Lane 2 started on record sample 8,487 (run 07's start) locks 0.36 symbol off
the right timing, and release 1.1's lane at ``TGAIN_ACQ`` 0xD3 emits 12 wrong
bits in the next 64 symbols (run 27). With 0xD2 the same lane decodes this
start without error in the lane model, so the workload run starts lane 2 there
at 0xD3, written, and the start shows the hold alone. The lane with the hold
holds those bits back and sends its first bit 128 symbols after lock, and the
run passes.

Release 1.2's bench was built once on release 1.1's RTL, with the probes of
section 4, by pointing ``scripts/run_bench.sh`` at a folder whose ``rtl``
links to release 1.1's ``rtl/`` and whose ``tb`` links to the patched bench in
``build/eco/src/tb``, with the following commands of release 1.2.

.. code-block:: sh

   make eco-sources
   mkdir -p build/eco/bench/frozen_rtl
   ln -sfn "$PWD/rtl" build/eco/bench/frozen_rtl/rtl
   ln -sfn "$PWD/build/eco/src/tb" build/eco/bench/frozen_rtl/tb
   BENCH_SOURCE=build/eco/bench/frozen_rtl BENCH_WORK=build/eco/bench/frozen_rtl/work \
       scripts/run_bench.sh test=workload

The workload run failed with 33 reports. Its first bytes came 7.2 to 7.4
symbols after lock, its state checks read ``BIT_COUNT`` 128 or 129 above the
model, and lane 2's session from sample 8,487 printed the lines below. The receiver prints 8
reports per lane, and bits 43, 44, 47, 48, 51, 52, 56 and 57 are the first 8 of
the model's 12 wrong bits of this start.

.. code-block:: text

   BENCH FAIL lane 2 first byte 7.22 symbols after lock at 3010289.1 ns
   BENCH FAIL lane 2 bit 43 of session 2 is 0 at 3030287.8 ns
   BENCH FAIL lane 2 bit 44 of session 2 is 1 at 3030287.8 ns
   BENCH FAIL lane 2 bit 47 of session 2 is 0 at 3030287.8 ns
   BENCH FAIL lane 2 bit 48 of session 2 is 1 at 3034315.3 ns
   BENCH FAIL lane 2 bit 51 of session 2 is 0 at 3034315.3 ns
   BENCH FAIL lane 2 bit 52 of session 2 is 1 at 3034315.3 ns
   BENCH FAIL lane 2 bit 56 of session 2 is 0 at 3038342.9 ns
   BENCH FAIL lane 2 bit 57 of session 2 is 1 at 3038342.9 ns
   BENCH FAIL

The twelve runs were also made on release 1.1's RTL without the probes, and
every one failed but ``test=spi``, which starts no lane.

9.5 Results
-----------

The mutant and coverage figures of the lane that revision 2.0 takes over come
from release 1.2. Its lane and chip configurations (``lane_eco`` and
``chip_eco``) were last run with the following commands, on the patched
copies of the RTL patch of commit f0cbc4a and of the bench patch with the tie
check of section 9.3.

.. code-block:: sh

   make eco-sources
   signoff run signoff/lane_eco.toml --only design,bench -j 4 --out build/eco/mutants/bench_1
   signoff run signoff/lane_eco.toml --only mutants,coverage -j 4 --out build/eco/mutants/bench_1
   signoff run signoff/chip_eco.toml --only design,bench,mutants,coverage -j 4 --out build/eco/mutants/chip_1

The results are given in the following table.

===========  ==========================================  ==========================================
Check        lane_eco                                    chip_eco
===========  ==========================================  ==========================================
design       pass                                        pass
bench        pass, twelve runs, 53 s together            pass, twelve runs, 49 s together
coverage     pass, lines 99.48%, branches 99.29%         pass, lines 99.21%, branches 99.09%
mutants,     25 of 30, 3 equivalent, 1 set aside, fails  23 of 30, 1 equivalent, open on the
all modules  the bar of 26 of 30                         pending list against the bar of 26 of 30
mutants,     19 of 20, 2 equivalent, passes the bar of   19 of 20, 2 equivalent, 1 set aside,
control      14 of 20                                    passes the bar of 14 of 20
===========  ==========================================  ==========================================

The machine ran at a load of 8 to 15 on its 15 cores during these runs. At a
load of 2 to 4 the lane's twelve runs took 49 s together
(``build/eco/mutants/bench_1_idle``), of which 5.7 s for ``test=workload``. The
tie check adds one register read to that run. With the bench of commit fcb3337
the twelve runs built with ``scripts/run_bench.sh``'s options took 55.8 s
together at a load of 10 to 15, against 51.7 s for release 1.1's bench on its
RTL, so the hold adds about 8%. On a quiet machine release 1.1's runs took
26.7 s together (section 8).

The lane's draw of all modules is compared with that of the first ECO bench in
the following table. The first bench ran on the patched copies of commit
fcb3337 (``build/eco/bench/lane``). The RTL patch of commit f0cbc4a, which also
gates ``bit_valid`` with ``tracking``, replaced one mutant in each draw by one in
that gate, ``viterbi_bit_valid && tracking`` stuck at 1 (mutant 14) and
``tracking`` inverted in it (control mutant 108), caught by ``test=spi`` and
``test=test_mode``. The other mutants are the same changes as before, some under a
neighbouring number. The CIC's ``stage_delay_i`` never reset (mutant 32) is now
set aside by rule in place of proved equivalent.

===========  ================================  ====================================
Draw         Bench of commit fcb3337           Bench with the tie check
===========  ================================  ====================================
all modules  24 of 30, 4 equivalent            25 of 30, 3 equivalent, 1 set aside
control      19 of 20, 2 equivalent            19 of 20, 2 equivalent
===========  ================================  ====================================

Mutant 17 (timing detector ``total`` bit 20 stuck at 1 in ``total != 0``) takes
every detector tie as an error. It is caught by the tie check of
``test=workload``, with the report given in section 9.3. The draw takes the
patched copies under ``build/eco/src``, so it differs from release 1.1's draw
of section 8.1. The lane's survivors are listed in the following table.

======  ===============================================  ================================================
Mutant  Change                                           Effect
======  ===============================================  ================================================
12      coefficient SRAM ``read_pending`` loaded with    the read register loads ``A_DOUT`` in every
        1 in every cycle                                 cycle. The SRAM changes ``A_DOUT`` only on a
                                                         read, which the register takes anyway, so it
                                                         differs only from a reset to the next read,
                                                         holding the last word read before the reset in
                                                         place of 0
13, 15  sample and survivor SRAM read register never     from a reset to the next read the register holds
        reset                                            the last word read before the reset, or its
                                                         start state after power-up, in place of 0
20      matched filter ``partial_valid`` never reset     a reset that finds it high lets one product
                                                         through, but the reset has cleared the partial
                                                         products, so the product is 0 and the C0 I
                                                         accumulator keeps its value
29      sample buffer address bit 6 stuck at 1 outside   CIC output k is written to word k modulo 256
        ``start``                                        with bit 6 set, so outputs 64 apart share a
                                                         word, and a read returns a wrong sample only
                                                         when the sample is 64 or more writes old
======  ===============================================  ================================================

No lane pin shows these changes in specified operation, for the following
reasons.

* Mutants 12, 13 and 15 change a read register only between a reset and the
  next read of its SRAM. The resampler, the matched filter and the Viterbi
  traceback take a read word only in the cycle in which their own read returns
  it (lane front-end document, section 5), and the BIST compares a word only
  after its own read. No lane register reads SRAM data (interface section 7),
  so the register's value before that read reaches no pin.
* Mutant 20 changes ``product_valid`` for one cycle after a reset, and the
  accumulator then adds 0, so no output changes. The sign-off proof did not end
  within its time limit.
* The resampler reads the 8 samples of an output once the newest of them has
  been written (lane front-end document, section 4). In the lane model of the
  three cases (2, 0.5 and 0.1 Msym/s, the last at DECIM 40) the oldest sample
  read was never more than 8 writes old, so mutant 29 reads the right sample
  every time. A read 64 writes old needs RSTEP x DECIM below 4, where the
  buffer can be overrun. That is a symbol rate above 3.6 Msym/s, outside the
  0.1 to 2 Msym/s of the specification.

A trial phase of the bist run tested every memory by BIST right after a soft
reset and right after a chip reset that followed traffic, and then started all
lanes on their kept coefficients right after a chip reset. It was built once
into a copy of the mutant bench of ``build/eco/mutants/bench_1`` and passed
without a mutant and with each of mutants 12, 13, 15, 20 and 29, also from a
random start (seed 7) for all but 29. It caught nothing, so it was not kept.
Release 1.1's own draw held four survivors that no pin shows (section 8.1), and
release 1.2's draw holds five, so the lane stays one mutant short of its bar.
Revision 2.0's lane differs from release 1.2's patched copies only in
``lane_ctrl.sv`` and ``lane_regs.sv`` (section 10), and none of the five
survivors lies in either file. The draw on revision 2.0's RTL keeps the same
five survivors (section 10.4).

In the control draw lane mutant 98 (matched filter ``product_valid`` stuck at 0
in the accumulator select) survives, the same change as mutant 99 of section
8.1.

The chip's draw gives 23 of 30 as release 1.1's did, with the same verdicts as
on the bench of commit fcb3337. Its survivors are the changes of section 8.1
apart from one, and they are listed in the following table with the release
1.1 mutant of the same change.

======  ===============================================  =====================================
Mutant  Change                                           Release 1.1 (section 8.1)
======  ===============================================  =====================================
2       lane 2 resampler ``advance`` never reset         2
5       lane 1 Viterbi ``decisions`` never reset         none, ``start`` clears it before its
                                                         first use
6       packer stage data loaded on every strobe         6
9       lane 1 ``lane_quiet`` ignores ``reg_busy``       9
15      ``OUT_OVERFLOW`` read never decoded as its       14
        clear
19      lane 1 STOPPING counter bit 0 inverted           18
27      lane 0 gate-enable flop stuck at 1               26
======  ===============================================  =====================================

In the chip's control draw mutant 90 (lane 2 resampler ``finishing && run``
inverted) survives as in release 1.1.

On the patched copies of commit fcb3337 the twelve runs also passed with the
probes of section 4 bound, with the following command. The build took 118.7 s and the runs 55.5 s. Every checked
carrier decision reached the mixer output in 7 cycles, and no lane clock edge,
``idle`` value or SRAM enable differed from the model.

.. code-block:: sh

   BENCH_SOURCE=build/eco/src BENCH_WORK=build/eco/bench/probes scripts/run_bench.sh

The cycle figures of interface section 4.2 were measured with a probe module
bound into the ECO bench for that purpose alone, which printed the cycles of
each lane's ``lock_detect``, ``lock``, hold flop and first ``bit_valid``. It
ran in ``test=workload``, ``test=lane_control``, ``test=reset_soft`` (seed 2)
and ``test=low_rate`` on the patched RTL, and it is not part of the bench.

The emitted bits of the patched lane were also compared once with the lane
model, outside the bench. ``tests/unit/lane/tb_back_lane.sv``, with its trace
extended by the lane's ``bit_valid``, ran the patched lane on the workload
record from eight starts (lanes 0 to 2 from sample 6,196, lane 2 from 8,487,
lane 1 from 9,980 and 8,160, lane 0 from 510 and 205). For every Viterbi bit
the lane emitted it exactly when the model with ``track_blank=128`` and
``TGAIN_ACQ`` 0xD2 did, first bit included. Release 1.1's lane, run the same
way on lane 2 from sample 8,487, emitted 128 bits before the model's first. The lane unit benches of
``tests/unit/lane/run.sh``, run on a copy of the patched RTL, passed with the
same lint warnings as release 1.1.

9.6 Open Items
--------------

* The lane's mutant bar is not met in the draw of all modules (25 of 30
  against 26). Its five survivors change no pin in specified operation
  (section 9.5). The chip's draw stays 3 short of its bar as in release 1.1.
  In run 32 the lane's draw was repeated with ``patience = 3`` in a copy of
  ``signoff/lane_eco.toml`` (``signoff run --only mutants``, 17 minutes) and
  gave the same 25 of 30 with the same survivors. The command's equivalence
  prover ran under the same 20-second CPU limit as without it: the proofs
  of mutants 12, 13 and 15 reached the prover's bound of 8 time frames
  without a difference, the proof of mutant 20 wrote no result, and that of
  mutant 29 found a difference with the SRAM cut out, where its address
  bit matters. The setting was not kept.
* The tie check depends on one tie of lane 1's detector in the workload
  record. The generator stops if a new record loses it (section 9.1).
* Release 1.2's bench ran at gate level in run 32 (``make gate-bench`` on run
  31's final ECO netlists, twelve of twelve runs with the lane clock probes),
  and every patch of section 6 failed its named run on the ECO sources (record
  32, section 7). In the same run it passed from random starts
  (``+verilator+rand+reset+2``): ``test=reset_chip`` with seeds 11 to 13,
  ``test=reset_soft`` with seeds 14 to 16, and ``test=workload``,
  ``test=lane_control``, ``test=spi`` and ``test=bist`` with seed 21.
* On release 1.2 a lane that restarted on its own after a soft reset ran its
  first symbols at ``TGAIN_ACQ`` 0xD3, which the lane model's start samples do
  not cover. On revision 2.0 it runs at 0xD2 from its first symbol.

10 Revision 2.0
===============

Revision 2.0 has release 1.2's lane change in its RTL, and three more
changes. The hold flop ``hold_released`` in ``lane_ctrl.sv`` takes the lane
reset and is scanned, ``TGAIN_ACQ`` in ``lane_regs.sv`` resets to 0xD2, and
``CHIP_ID`` in ``chip_regs.sv`` reads 0xD4. The bench is release 1.2's
bench, whose patch to release 1.1's bench was applied to ``tb/`` with
``patch -p1``, and its cases are written by ``python3 model/bench_cases.py``
into ``tests/cases`` for the lane model at ``track_blank=128`` with
``TGAIN_ACQ`` 0xD2 from reset. ``tests/cases_eco`` is removed, and
``designs/lane.json`` and ``designs/chip.json`` keep ``tests/cases`` as their
data.

The bench changes are listed in the following table. Every check of release
1.2's bench is kept, and the run list and its plusargs are unchanged.

=====================  =====================  ====================================================
Change                 Run                    Rule
=====================  =====================  ====================================================
reset read-back        ``spi``,               ``TGAIN_ACQ`` of every lane reads 0xD2 after a chip
                       ``reset_chip``,        reset (sections 5.5, 5.8) and after a soft reset,
                       ``reset_soft``         of lane 2 with its clock off (section 5.9) and of
                                              lane 0 in its hold (section 9.3).
``TGAIN_ACQ``          ``spi``                Every lane reads 0xD2 after reset, 0xD3 after it is
read-back                                     written, and 0xD2 again after that is written.
start at the reset     ``reset_soft``         Lane 0 starts from a soft reset with no
value                  (seeds 2 and 5)        ``TGAIN_ACQ`` write (section 10.1, design review
                                              row F2).
chip identifier        every run              ``CHIP_ID`` reads 0xD4. The SPI master checks it in
                                              the second frame of every register read, the spi
                                              run reads it with the reset values, and
                                              ``test=reset_chip`` reads it in the first frame
                                              after a reset (design review row F4).
written 0xD3           ``workload``,          0xD3 stays a written setting where section 9.2
                       ``spi``,               lists it, and is no longer the value expected
                       ``reset_soft``         after a reset.
=====================  =====================  ====================================================

10.1 Start at the Reset Value
-----------------------------

Every other start of the bench writes ``TGAIN_ACQ`` before ``LANE_RUN``, so a
lane that ran at a wrong reset value would pass every run except the
read-backs. At the end of ``test=reset_soft``, with every lane stopped, lane
0 is switched on alone with ``LANE_RUN`` low and written 0xD3, and then
soft-reset. It must read ``TGAIN_ACQ`` 0xD2. ``FREQ``, ``DECIM`` and
``RSTEP`` are written from the workload case, and ``TGAIN_ACQ`` is not. The
record is restarted at sample 6,160 and the lane started as in section 5.3.
At sample 1,500, in ACQUIRE, its ``FREQ_EST`` and ``BIT_COUNT`` must equal
workload check 10, which is the lane model at 0xD2. The model values are
given in the following table.

=======================  ===============================  ==================
Model                    ``FREQ_EST``, frames -3 to +4    ``BIT_COUNT``
=======================  ===============================  ==================
0xD2 (check 10)          0xAA9DAB 4 times, 0xAA9EAB       0 in every frame
                         4 times
0xD3 (contrast)          0xAAB5AB 2 times, 0xAAB6AB       not stored
                         6 times
=======================  ===============================  ==================

The generator stops if the two ``FREQ_EST`` windows share a value. It did
so for lane 1 at sample 1,800, which was tried first because its 0 Hz
configuration equals the reset values of ``FREQ``, ``DECIM`` and ``RSTEP``.
On revision 2.0 both ``reset_soft`` runs read 0xAA9DAB (frame 0) and
``BIT_COUNT`` 0. The sequence adds 84.8 us to each of the two runs.

10.2 Release 1.2's RTL
----------------------

The bench was run against release 1.2's RTL to see the new checks fail. The
RTL was taken from commit 6a8db81 with ``git show`` for every file under
``rtl/`` and patched with release 1.2's ``eco/lane_rtl.patch`` (tag
``release-1.2``) in a scratch folder beside a
copy of this bench's ``tb/``. It was then built with ``BENCH_SOURCE`` naming
that folder.

.. code-block:: sh

   BENCH_SOURCE=<scratch>/rel12_tb20 BENCH_WORK=<scratch>/work_rel12_tb20 \
       scripts/run_bench.sh spi reset_soft

All three runs failed. The spi run failed first on the identifier, in the SPI
master's check and in its own read, and then on the reset value of every lane.

.. code-block:: text

   BENCH FAIL spi response 80d3, expected 80d4 at 6935.6 ns
   BENCH FAIL CHIP_ID reads d3, expected d4 at 10015.6 ns
   BENCH FAIL lane 0 gain or LOCK_TH after reset reads d3, expected d2 at 120895.6 ns
   BENCH FAIL lane 0 TGAIN_ACQ after reset reads d3, expected d2 at 234855.6 ns

Besides the identifier on every read, ``test=reset_soft`` with seed 2 failed
on the read-backs after its soft resets and on both checks of the start at
the reset value. The lane read the model's value at 0xD3, so it ran the
smaller kick.

.. code-block:: text

   BENCH FAIL lane 0 TGAIN_ACQ after a soft reset in the hold reads d3, expected d2 at 2099127.1 ns
   BENCH FAIL lane 2 gain or LOCK_TH after soft reset with the clock off reads d3, expected d2 at 3209439.1 ns
   BENCH FAIL lane 0 TGAIN_ACQ after a soft reset with run low reads d3, expected d2 at 3231553.5 ns
   BENCH FAIL lane 0 FREQ_EST aab5ab at sample 1500 is none of the model's aa9dab to aa9eab at 3305201.1 ns

The run with seed 5 printed the same two lines of the start at 3231575.7 and
3305235.8 ns.

10.3 Results
------------

On revision 2.0's RTL the twelve runs of ``scripts/run_bench.sh``, with the
probes of section 4, passed after a build of 160.5 s and took 68.3 s
together. Every checked carrier decision reached the mixer output in 7
cycles, no lane clock edge, ``idle`` value or SRAM enable differed from the
model, and every first byte came 135.00 to 135.41 symbols after the lock pad.

The sign-off bench was run from the checkout with the following commands.

.. code-block:: sh

   signoff run signoff/lane.toml --only design,bench -j 4 --out <scratch>/so_lane
   signoff run signoff/chip.toml --only design,bench -j 4 --out <scratch>/so_chip

The results are given in the following table. The machine ran at a load of
about 6 on its 15 cores.

=====  ===================  ==================  =====================================
Level  ``design``           ``bench``           Runs together
=====  ===================  ==================  =====================================
lane   pass, 14 of 14       pass, 15 of 15      57.5 s, over the 40 s of the rule
chip   pass, 14 of 14       pass, 16 of 16      53.8 s, over the 40 s of the rule
=====  ===================  ==================  =====================================

Release 1.2's bench took 49 to 53 s in the same checks (section 9.5), so the
runs were over 40 s before this revision too. The two probe builds of
release 1.2 (its bench on its patched RTL) and of revision 2.0 were run
after each other, run by run, and are compared in the following table. Only
``test=reset_soft`` simulates longer, by the start of section 10.1. The wall
times moved by up to 2 s either way between neighbouring runs at the same
simulated length, so their difference is within the spread of the machine.

=================================  ===========  ===========  ==============  ==============
Run                                Release 1.2  Revision     Simulated,      Simulated,
                                   wall         2.0 wall     release 1.2     revision 2.0
=================================  ===========  ===========  ==============  ==============
``test=workload``                  6.25 s       5.88 s       3,301.7 us      3,301.7 us
``test=low_rate``                  9.27 s       10.22 s      6,091.5 us      6,091.5 us
``test=mid_rate``                  5.46 s       5.01 s       3,110.7 us      3,110.7 us
``test=spi``                       1.34 s       1.62 s       806.1 us        806.1 us
``test=bist``                      6.28 s       7.99 s       4,366.8 us      4,366.8 us
``test=lane_control``              7.52 s       6.10 s       3,728.4 us      3,728.4 us
``test=test_mode``                 1.90 s       2.49 s       1,916.3 us      1,916.3 us
``test=reset_chip``, seed 1        4.66 s       6.33 s       2,939.9 us      2,939.9 us
``test=reset_chip``, seed 7        7.75 s       5.77 s       2,877.5 us      2,877.5 us
``test=reset_soft``, seed 2        6.33 s       6.50 s       3,223.8 us      3,308.6 us
``test=reset_chip``, seed 3        5.17 s       6.10 s       2,877.5 us      2,877.5 us
``test=reset_soft``, seed 5        5.83 s       6.85 s       3,223.8 us      3,308.6 us
all                                67.8 s       70.9 s       38,464.0 us     38,633.6 us
=================================  ===========  ===========  ==============  ==============

Every patch in ``tests/faults`` applies to revision 2.0's ``rtl/`` without
offset or fuzz. The line numbers of ``bus_idle_drift.patch``,
``lane1_quiet_ignores_busy.patch``, ``lane1_stopping_short.patch`` and
``sram_stuck_bit.patch`` were brought up to date, with the same change. The
four patches of ``make probe-faults`` were run with the target's loop and
runs in a scratch work folder, and ``sram_stuck_bit.patch``, which
``signoff/chip.toml`` plants, with ``--expect-fail bist``. Each named run
failed, and every failing run of the first four with a report of the lane
clock probes. The first reports are given below.

.. code-block:: text

   BENCH FAIL lane 0 interface: clk rose at a core edge that the gate should stop (enable 0, scan_en 0) at 17.4 ns
   BENCH FAIL lane 1 interface: idle is 1, expected 0 in STOPPING at 3718729.0 ns
   BENCH FAIL lane 1 interface: idle is 1, expected 0 in OFF at 31586.5 ns
   BENCH FAIL lane 0 interface: clk missed a core edge that the gate should pass (enable 0, scan_en 1) at 1888585.7 ns
   BENCH FAIL BIST_RESULT0 reads 09, expected 01 at 53135.6 ns

``model/bench_cases.py --lane 1.1 --out <scratch>`` wrote files equal to
release 1.1's ``tests/cases``, and the files of ``--lane 2.0`` equal release
1.2's ``tests/cases_eco`` without their first line, apart from check 10 of
``workload_state.hex``. The lane unit runs of
``tests/unit/lane/back_lane_run.sh`` (17 of 17) and
``tests/unit/front/run_front.py`` passed on a copy of the checkout, with the
lane model's ``TGAIN_ACQ`` reset value now 0xD2.

10.4 Mutants of Revision 2.0
----------------------------

The mutant and coverage checks ran on revision 2.0's RTL, with the
ten-entry matched-filter line, and on this bench in CI at commit 8c4c7f1,
with the commands below. The chip run also ran the planted fault of its
configuration.

.. code-block:: sh

   signoff run signoff/lane.toml --only lock,design,bench,mutants,coverage -j 6 --out build/flow/ci/lane
   signoff run signoff/chip.toml --only lock,design,bench,mutants,coverage,faults -j 8 --out build/flow/ci/chip

The results are given in the following table. Coverage passed at both levels.

=====  =============  ========  ==========  ========  ==============================
Level  Draw           Caught    Equivalent  Required  Survivors
=====  =============  ========  ==========  ========  ==============================
lane   all modules    26 of 30  5           26 of 30  11, 12, 14, 29
lane   control logic  19 of 20  2           14 of 20  98
chip   all modules    23 of 30  2           26 of 30  2, 6, 9, 15, 19, 27, 31
chip   control logic  19 of 20  2           14 of 20  90
=====  =============  ========  ==========  ========  ==============================

The lane meets its bar. Its survivors are four of release 1.2's five of
section 9.5: the coefficient SRAM's ``read_pending`` loaded with 1 (11), the
sample and survivor SRAM read registers never reset (12 and 14) and the
sample buffer address bit 6 stuck at 1 (29). The fifth, the matched filter's
``partial_valid`` never reset (20), is proved equivalent on this RTL. The
chip's survivors are six of release 1.2's seven under the same numbers
(section 9.5) and the ``scan_en`` pad stuck at 0 (31), which is the probe
fault ``scan_en_stuck_low``. Mutants 9, 19, 27 and 31 change only a lane's
clock or idle pin and are caught by the lane clock probes (``make
probe-faults``). Lane 1's Viterbi decisions without reset (5) are no longer
drawn.

10.5 Open Items
---------------

* The twelve runs take 54 to 58 s together in the sign-off bench, over the
  40 s that the sign-off rules aim at, as release 1.2's did.
* The chip's draw catches 23 of 30, short of 26 (section 10.4).
* The other eight patches of ``tests/faults`` apply without offset or fuzz
  but were not run on revision 2.0's RTL.
* The bring-up of every other start still writes ``TGAIN_ACQ`` 0xD2, the
  step that the integration notes keep for 1.x parts, so the start of section
  10.1 is the only one whose model check depends on the reset value.
