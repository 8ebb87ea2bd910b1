Lane Front End
==============

1 Design
--------

The lane front end turns the 28.8 Msps complex ADC stream into two samples per
symbol for the matched filters. The carrier NCO and mixer move the lane's
carrier to baseband, a four-stage CIC decimator reduces the rate by R (DECIM),
and the CIC outputs are written to a circular buffer in the 256x32 sample SRAM.
A polyphase interpolator with 8 taps and 32 phases reads the buffer and the
coefficient SRAM and produces the 2-sps stream (``rs_valid``, ``rs_i``,
``rs_q``, ``rs_ontime``). A timing loop measures the symbol timing on that
stream and steers the interpolator's position accumulator. The carrier PI
filter sits beside the NCO and takes the registered phase decisions
(``cl_dec_valid``, ``cl_dec``) of the carrier loop.

Every unit works on fixed slots of the four-cycle frame, so all latencies
below are constants. The front end never stalls its input. Its only variable
delay is the interpolator's, which starts an output as soon as the eight
samples it needs are in the buffer.

The bit-true model is ``model/lane_front.py`` (class ``LaneFrontEnd``), and the
resampler coefficients come from ``model/resampler_coefficients.py``.

2 Units and internal signals
----------------------------

The units and the signals between them are listed below. Clock, reset,
``start``, ``active``, ``tracking`` and ``slot`` reach every unit and are left
out of the table. ``smp_valid`` also reaches the NCO, mixer, CIC and
resampler. The CIC and resampler use it only to form the next slot, from which
they register their slot decodes one cycle ahead. The resampler also
registers its multiplier operands one cycle ahead in the same way.

========================== ============== ===== =================================================
Signal                     From           Width Meaning
========================== ============== ===== =================================================
``nco_wave``               nco            12    cosine of the sample's phase in slot 2, sine in slot 3
``freq_est``               nco            24    FREQ plus the carrier integrator (FREQ_EST)
``mix_valid``              mixer          1     pulse in slot 2, one per ADC sample
``mix_i``, ``mix_q``       mixer          13    mixer output, held from slot 2 to the next slot 1
``cic_valid``              cic            1     pulse in slot 0, one per R mixer outputs
``cic_i``, ``cic_q``       cic            16    decimated output, held until the next one
``buf_written``            sample_buffer  1     pulse in the slot-2 write access of a CIC output
``buf_read``, ``buf_addr`` resampler      1, 8  read request in slots 3 and 0, accessed one cycle later
``buf_rdata``              sample_buffer  32    SRAM read data, {Q, I}
``timing_step``            timing_loop    25    interpolator step, unsigned U5.20
``step_taken``             resampler      1     pulse in slot 3 after an output has used the step
========================== ============== ===== =================================================

Carrier decisions are accepted only in slot 3, and the PI filter ignores
``cl_dec`` = 2'b00 and 2'b10.

3 Fixed-point formats
---------------------

The next table gives the number formats. Sn.m is a two's complement value
with n integer bits (sign included) and m fraction bits. Un.m is unsigned.

====================== ============= ==========================================================
Quantity               Format        Notes
====================== ============= ==========================================================
NCO phase              U0.24         cycles, wrapping, the table uses bits [23:15]
FREQ, FREQ_EST         U0.24         cycles per ADC sample, 1 LSB = 1.7166 Hz
Carrier integrator     S18           FREQ LSBs, saturates at -131072 and 131071
Sine table             S12           amplitude 2047, 128 quarter-wave entries at half-step offsets
Mixer output           S13           round((i cos + q sin) / 2^11), at most 2896 in magnitude
CIC registers          S37           13 + 4 log2(64) bits, wrapping
CIC output             S16           comb output >> (ceil(4 log2 R) - 3), truncated
Resampler coefficient  S2.14         word bits [15:0]
Resampler product      S24           floor(c x / 2^8)
Resampler accumulator  S27           sum of eight products
Resampler output       S16           round(acc / 2^6), saturated
Position accumulator   U8.20         integer part counts buffer words modulo 256
RSTEP, ``timing_step`` U4.20, U5.20  CIC samples per output
Timing integrator      S18           2^-20 CIC samples, saturates
Timing detector input  S10           resampler output bits [15:6]
====================== ============= ==========================================================

The CIC needs no guard bit beyond 37 bits, because the integrators wrap and
the largest comb output, 4095 R^4, fits 37 bits at R = 64. With the shift
ceil(4 log2 R) - 3 the output stays within 4095 R^4 / 2^shift <= 32760, and the
gain R^4 / 2^shift lies between 0.5 and 1 times 2^3. The shift is found from
the position k of the leading one of R and the mantissa m = R 2^(6-k) as
4k - 3 plus the number of thresholds 64, 76, 90 and 107 that m exceeds.

4 Frame schedule and latencies
------------------------------

The ADC sample of frame f arrives with ``smp_valid`` in slot 0. The schedule of
one sample through the units is shown below. Frames are counted from the first
sample strobe after the ``start`` cycle, and a strobe in the ``start`` cycle is
ignored. When the slot counter was not aligned before the run, as in the chip
when no lane ran, that first strobe can come in any slot; the mixer takes it
and the NCO counts it as frame 0, and the counter loads 1 after it.

======================== ============================ =================================================
Unit                     Frame, slot                  Work
======================== ============================ =================================================
nco                      f, 0                         phase += FREQ + integrator + pending kick
nco                      f, 1 and 2                   table cosine (registered for slot 2), sine (slot 3)
mixer                    f, 0                         sample registered
mixer                    f, 2 and 3                   stage 1 of the cosine and sine products
mixer                    f, 3 and f+1, 0              stage 2, product sum
mixer                    f+1, 1                       rounded output registered, ``mix_valid`` in f+1 slot 2
cic                      f+1, 2 to f+2, 1             integrators 1 to 4, one per slot
cic                      f+2, 2 to f+3, 1             combs 1 to 4 (decimated samples only)
cic                      f+3, 2 and 3                 shared output shifter, I then Q
cic                      f+4, 0                       ``cic_valid``
sample_buffer            f+4, 2                       SRAM write
resampler                G, 2 (G >= f+5)              start decision for an output whose newest sample is f's
resampler                G+1 to G+4, 0 and 1          eight coefficient and sample reads
resampler                G+5, 1                       output registered, ``rs_valid`` in G+6 slot 2
timing_loop              E+1, 2                       error from a mid output of frame E
timing_loop              E+2, 0                       integrator and kick updated
======================== ============================ =================================================

The resampler starts at most one output every four frames, so an output
costs 16 cycles of the engine. The buffer is never overrun when RSTEP x DECIM
is at least 4, because CIC samples then arrive no faster than outputs can be
made. At 2 Msym/s RSTEP x DECIM is 7.2, and an output falls due every 28.8
cycles on average. The minimum delay from an ADC sample to the first 2-sps
output that contains it is 46 cycles.

5 Memory access schedules
-------------------------

Both SRAMs return read data registered two cycles after the access. The front
end takes every read word in exactly that cycle and never relies on the read
data being held. The access pattern of one output is shown below, with the
start decision in slot 2 of frame G.

============= ======= =================== ===================== =====================
Frame, slot   Request Sample SRAM access  Coefficient read      Data captured
============= ======= =================== ===================== =====================
G, 3          tap 0
G+1, 0        tap 1   read tap 0          word 8p + 0
G+1, 1                read tap 1          word 8p + 1
G+1, 2                write (if any)                            tap 0 (pair A)
G+1, 3        tap 2                                             tap 1 (pair B)
G+j, 0 and 1          taps 2j-2, 2j-1     words 8p + 2j-2, -1
============= ======= =================== ===================== =====================

The pattern repeats for j up to 4. Coefficient reads fall only in slots 0 and
1, so slots 2 and 3 are left to the matched filter. Sample SRAM writes fall
only in slot 2 and reads only in slots 0 and 1, so they cannot collide. Per
output the resampler makes 8 coefficient and 8 sample reads, 16 of each per
symbol. No SRAM access is made while ``active`` is low, apart from one issued
in the last active cycle.

Sample word k of the buffer holds CIC output k modulo 256 as {Q[15:0],
I[15:0]}. The output that needs samples n - 7 to n reads words n - 7 + t for
t = 0 to 7, so only 8 of the 256 words are in use at a time.

6 Carrier PI filter and NCO
---------------------------

A decision d (+1 for 2'b01, -1 for 2'b11) in slot 3 of frame f is applied as
follows. Its proportional kick d x 2^(23 - P) is added once to the phase of
sample f + 1. Its integral step d x 2^(21 - I - floor(log2 R)) enters the
integrator at once and the phase from sample f + 2 on. P and I are the fields of
CGAIN_TRK in TRACK and CGAIN_ACQ otherwise, sampled one cycle before the
decision. The integral step is limited to 2^16. Scaling it by floor(log2 R)
keeps the change of phase per symbol per decision within a factor of four over
all recommended rates, since a symbol lasts 2 R RSTEP samples.

The decision-to-output latency of the carrier loop is 7 cycles. The table
below lists its steps from the decision cycle T.

====== ===========================================================
Cycle  Step
====== ===========================================================
T      decision registered into the kick and the integrator
T+1    three-input phase add (phase + FREQ_EST register + kick)
T+2    table lookup of the cosine
T+3    multiplier stage 1 of the cosine products, sine lookup
T+4    stage 2 of the cosine products, stage 1 of the sine products
T+5    stage 2 of the sine products added to the held sum
T+6    rounded sum registered into ``mix_i`` and ``mix_q``
T+7    first output registers hold the corrected products
====== ===========================================================

SVA properties in ``nco.sv`` check that a decision reaches the phase two
cycles later and the table three and four cycles later. A property in
``mixer.sv`` checks that an output registered in slot 1 is formed from the
table values of four and three cycles before it, which gives the total of 7
against the budget of 9.

7 Timing loop
-------------

A Gardner product of the raw 2-sps stream is nearly flat for GMSK, because the
envelope is constant. The detector therefore works on the phase turn between
neighbouring outputs, x(n) = Im(y(n) conj(y(n-1))), formed from outputs cut to
10 bits by one 10x10 multiplier used in two cycles. At a mid sample the error
is sign(x_mid - x_on) x sign(x_mid + x_on), which is sign(x_mid^2 - x_on^2).
It is +1 when the on-time samples are late. The error is independent of the
carrier phase and of the signal level. Residual carrier offset weakens it. At
5% of the symbol rate its slope is about a third of the nominal one, and at
10% it reverses, so the carrier loop must pull in first.

In lock the on-time samples fall on the boundaries between the modulator's
frequency pulses, where the Laurent C0 pulse of each symbol peaks. The first
output after ``start`` is an on-time sample, and the flag alternates.

A late error e = +1 changes the loop as follows. The kick 2^(19 - P) (in
2^-20 CIC samples) is subtracted from the step of the next output started,
and the integral step 2^(19 - I), limited to 2^16, is subtracted from the
integrator. P and I are the fields of TGAIN_TRK in TRACK and TGAIN_ACQ
otherwise. The step is RSTEP plus the integrator plus any pending kick.

8 Registers
-----------

The front end uses the lane registers in the next table.

============= ========== ============================================================
Register      Reset      Format
============= ========== ============================================================
FREQ          0x000000   U0.24, carrier = FREQ x 28.8 MHz / 2^24, mixed by exp(-j theta)
DECIM         0x02       R, 2 to 64, clamped by lane_regs
RSTEP         0x399999   U4.20, CIC samples per 2-sps output, at least 1.0
CGAIN_ACQ     0xC5       [3:0] P for the kick 2^(23-P), [7:4] I (section 6)
CGAIN_TRK     0xD7       as CGAIN_ACQ
TGAIN_ACQ     0xD2       [3:0] P for the kick 2^(19-P), [7:4] I (section 7)
TGAIN_TRK     0xE5       as TGAIN_ACQ
============= ========== ============================================================

The recommended configuration for a symbol rate Rs is R = ceil(3.6 MHz / Rs)
and RSTEP = floor(2^20 x 14.4 MHz / (Rs R)). The lane is specified only for
the recommended configuration. The reset gains are the recommended settings
for every rate from 0.1 to 2 Msym/s. In acquisition the carrier kick is 5.6
degrees and the timing kick 1/8 CIC sample, and the timing integral step is
2^-14 CIC sample. In tracking they are 1.4 degrees and 1/64 CIC sample, with
integral steps two times smaller. Releases 1.0 to 1.2 reset TGAIN_ACQ to 0xD3,
a timing kick of 1/16 CIC sample, and revision 2.0 doubles it for the bit hold
(specification, section 2.4).

The timing integral steps are small because the symbol rate of a signal is
known to within the oscillator tolerances, so the integrator has little to
track, while with larger steps the detector noise drives it. With the earlier
gains 0xA4 and 0xB5 (integral steps 2^-11 and 2^-12) the integrator of a lane
on the workload record could wander to about 15,000 in 2^-20 units during
acquisition and stay there, so the timing phase drifted by about 0.0035
symbol per symbol until it crossed half a symbol and the lane lost bits.

The gains were chosen by closed-loop runs of the model at 2, 0.5 and 0.1
Msym/s with the bench signal-to-noise ratios, with a stand-in carrier
detector (fourth-power phase of the mid samples, three symbols of delay) in
place of the carrier loop. With the gains chosen there the residual phase
error of that detector settled to 9 to 11 degrees rms in every case.

The gains were then run in the full-lane model, with the lane's own carrier
loop, on the chip bench records. The start sample of a record matters,
so each record was started at several samples. The workload record was run
for each of its three carriers from 15 start samples (311 + 977 k), each run
looping the record three times; mid_rate (4 loops) and low_rate (5 loops) from
3 start samples each, low_rate at DECIM 40 as the bench then set it. A run
fails if any 32-bit block of its bits has an error or is out of sequence. The
results are listed below.

=========== ====== ====== ========================= ========================
Record      Rs     Runs   Failed, TGAIN 0xA4/0xB5   Failed, TGAIN 0xD3/0xE5
=========== ====== ====== ========================= ========================
workload    2 M    45     21                        0
mid_rate    0.5 M  3      0                         0
low_rate    0.1 M  3      0                         0
=========== ====== ====== ========================= ========================

With 0xD3/0xE5 the lock detector first reported lock after 128 to 384
symbols. The whole-lane RTL runs lane 1 of the workload record from sample
6204, and all three lanes from sample 6196, where they start in the chip
bench workload run, in ``tests/unit/lane/back_lane_run.sh``. Their resampler
outputs, carrier decisions and Viterbi bits equal the model's, and lane 1
from 6204 decodes with no bit error with 0xD3/0xE5 and fails with
0xA4/0xB5.

9 Coefficients
--------------

Word 8p + t of the coefficient SRAM holds tap t of phase p as a 32-bit two's
complement integer in units of 2^-14. The resampler uses bits [15:0], so every
word must lie in -32768 to 32767. Phase p interpolates at p/32 of a CIC sample
after the fourth oldest of the eight samples, and the phase is the upper 5
bits of the position fraction. The set is a Kaiser-windowed sinc (cutoff 0.15
of the CIC rate, beta 2.5) with each phase normalized to a DC gain of exactly
2^14. Over all phases its passband deviation is at most 1.3 dB up to 0.07 of
the CIC rate, and its stopband is at least 31 dB down from 0.26 of the CIC
rate.

10 Model interface
------------------

``LaneFrontEnd(cfg, coefficients)`` takes a ``FrontConfig`` (or any object with
the same fields) and the 256 coefficient words. ``step(adc_i, adc_q)`` runs one
frame and returns the list of outputs ``(i, q, ontime)`` that the RTL raises
with ``rs_valid`` in slot 2 of that frame. ``apply_decision(d)``, called after
``step()`` of frame f and before that of frame f + 1, is the decision of slot
3 of frame f. The attribute ``tracking`` must hold the value of the
``tracking`` input in slot 2 of the frame. ``freq_est`` gives FREQ_EST.

11 Test results
---------------

The unit testbench ``tests/unit/front/front_tb.sv`` runs the six units with
behavioural SRAMs that drive a marker pattern on their read data outside the
return cycle. ``tests/unit/front/run_front.py`` writes the stimulus, runs the
model and compares every mixer output, every CIC output, every resampler
output with its frame number, and FREQ_EST at the end. The cases use random
carrier decisions at both gain sets and switch to TRACK halfway.

================ ====== ====== ========== ========= ========= ========= =======
Case             Rs     R      Frames     Mixer     CIC       2-sps     Result
================ ====== ====== ========== ========= ========= ========= =======
fast             2 M    2      12,000     11,999    5,999     1,663     equal
slow             0.1 M  40     30,000     29,999    749       205       equal
odd              0.37 M 7      16,000     15,999    2,285     409       equal
================ ====== ====== ========== ========= ========= ========= =======

The ``odd`` case also drives full-scale corner samples and extreme gain
settings, and its start falls in slot 1 (``slow`` starts in slot 0 with a
strobe in the start cycle). With ``--corrupt`` one expected resampler output is
changed and the run fails. With ``--mutate`` the bench is built with the
carrier kick left out of the phase update, and the latency assertion in nco
stops the run.

12 Size and timing estimates
----------------------------

The units were synthesized alone with Yosys to the SG13G2 slow-corner library,
with clock gates inserted after fine-grained mapping. Timing is from OpenSTA on
those netlists with ideal clocks, 0.26 ns uncertainty, 5% late derate and no
wire parasitics, so it is an estimate only.

============== ======= ====== ============ ====================
Unit           Cells   Flops  Area (um2)   Worst arrival (ns)
============== ======= ====== ============ ====================
nco            1,308   103    15,927       3.31
mixer          3,239   175    37,810       4.43
cic            4,354   717    68,542       3.84
sample_buffer  120     51     3,172        1.55
resampler      3,889   343    49,965       4.86
timing_loop    2,193   194    28,457       4.26
total          15,103  1,583  203,873
============== ======= ====== ============ ====================

The front end alone is larger than the 9,000 cells planned for the whole lane,
mainly because the kit has no full-adder cell and the CIC holds 16 registers of
37 bits. Routing, placement and the real flow were not run on these units.
