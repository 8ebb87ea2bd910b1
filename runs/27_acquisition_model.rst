==========================================
Run 27: Lane Acquisition in the Model
==========================================

1 Runs
======

Run 09 left 246 of 8,640 lane starts failing in the bit-true lane model (every
fifth sample of the workload record, all three lanes, 600 symbols). This run
traces the loops of every one of those starts, measures acquisition and
bit-error rate, and tries changes of the lane in the model only. The sweeps
ran on the scripts of commits e92361a to 74e8c58, which differ only in added
modes, and the error-rate runs on those of 95f762e, all under ``model/`` and
with four processes::

    python3 model/acquisition_study.py --step 5 --out build/acquisition/base.npz
    python3 model/acquisition_study.py --classify build/acquisition/base.npz
    python3 model/acquisition_study.py --loops build/acquisition/base.npz
    python3 model/acquisition_study.py --trace 2 8487 --every 32
    python3 model/acquisition_study.py --subset build/acquisition/base.npz --clean-every 20 \
        --option NAME=VALUE --out build/acquisition/screen_NAME.npz
    python3 model/acquisition_study.py --step 5 --option tgain_acq=0xD2 \
        --option lock_windows=2 --out build/acquisition/fix.npz
    python3 model/acquisition_study.py --step 5 --option tgain_acq=0xD2 \
        --option track_blank=128 --out build/acquisition/fix_blank128.npz
    python3 model/acquisition_study.py --step 5 --option track_blank=128 \
        --out build/acquisition/blank128.npz
    python3 model/acquisition_study.py --step 5 --alone 1 --out build/acquisition/alone1.npz
    python3 model/acquisition_study.py --step 5 --alone 0 --out build/acquisition/alone0.npz
    python3 model/ber_sweep.py
    python3 model/ber_sweep.py --option tgain_acq=0xD2 --option track_blank=128

The sweep of the default model gives run 09's table again, start for start::

    lane  starts  no lock  errors
       0    2880       17      41
       1    2880       13     116
       2    2880        4      55
    starts failing: 246 of 8640

The timing phase of a start is read from the resampler's position at every
on-time output and is given against the phase where the clean starts of the
same lane settle (the circular mean of their last 100 symbols). The carrier
figure is the phase of the derotated C0 output, averaged over 16 symbols on
the doubled angle, and the NCO figure is the loop's phase correction against
its final value.

2 Cause
=======

The timing detector's pull is weak away from lock. The mean drift of the
timing phase in ACQUIRE, taken over every symbol of the sweep (``--loops``), peaks at
about 0.002 symbol per symbol near a quarter symbol from lock, falls to
0.0005 at 0.45 symbol and to zero at half a symbol. In TRACK it is two to
four times smaller. A lane started about half a symbol off therefore needs
several hundred symbols to leave that point, and one started a quarter
symbol off needs more than 100. The lock detector, in turn, barely sees the
timing. Its test (``|x0| > |y0| / 2``, 63 degrees) must also pass on the C0
outputs that the overlap of neighbouring pulses turns by 40 to 70 degrees,
about half of them when the timing is right. Counted again from the traced
phases, a window
reaches ``LOCK_TH`` (104) in 99.6% of windows with the timing within 0.1
symbol, in 67% at 0.2 to 0.3 symbol off and in 26% at 0.3 to 0.4 symbol off.

The lane then emits, right after lock, the bits that the traceback decided
while it was still in ACQUIRE, since the detector runs 32 to 35 symbols
behind. Those decisions were made with unsettled loops and the acquisition
carrier gains.

The failing starts are classified below. A start in the early classes has
wrong bits only among the first 36 bits after lock, and the timing threshold
is 0.15 symbol. No start showed an NCO step of 60 degrees or more after lock,
so no carrier cycle slip was found.

===============  =============================================  ======  ======  ======  =====
Class            Loops                                          Lane 0  Lane 1  Lane 2  All
===============  =============================================  ======  ======  ======  =====
hang-up          no lock, timing held near half a symbol        17      12      4       33
no lock          no lock, timing not held there                 0       1       0       1
lock lost        lock for one window, then dropped              3       20      6       29
early, timing    ACQUIRE bits wrong, timing off at lock         23      24      23      70
early, carrier   ACQUIRE bits wrong, timing settled at lock     8       47      18      73
late, timing     TRACK bits wrong, timing off                   2       7       5       14
late, other      TRACK bits wrong, both loops settled           5       18      3       26
total                                                           58      129     59      246
===============  =============================================  ======  ======  ======  =====

The neighbouring carriers are not the cause. With the workload record
rebuilt from the same draws and noise but with one carrier (``--alone``),
lane 1 failed from 128 of its 2,880 starts (17 without lock) against 129,
and lane 0 from 53 (10 without lock) against 58. Lane 1 has more failing
starts than the others because of its own record, whose draws of timing and
data differ from theirs.

A lost lock stops the bits for one window, so the output misses 128 bits and
the comparison fails from there on. None of the 246 starts points at the
Viterbi traceback. The 26 late errors with settled loops are single wrong
decisions (pairs of wrong bits) whose cause was not found, and 18 of them are
on lane 1.

Two traces from the sweep are given below, one line every 32 symbols
(``--trace 2 8487`` and ``--trace 0 2595``). Timing is in symbols, carrier and
NCO in degrees, and a wrong bit is counted at the symbol in which it leaves
the lane. Lane 2 from sample 8,487 (run 07's start) locks 0.36 symbol off
and emits its wrong bits in the next 64 symbols::

    symbol  timing  carrier     NCO  lock  wrong
        96   -0.39    +52.2     -14     0      0
       128   -0.36     +3.8     -29     1      0
       160   -0.32    -16.1     -25     1      8
       192   -0.30     -9.3     -17     1      4
       224   -0.29    -23.6      -5     1      0
       ...
       512   -0.02     -1.3      -0     1      0

Lane 0 from sample 2,595 stays within 0.1 symbol of half a symbol for 350
symbols, and the carrier NCO meanwhile walks by 700 degrees::

    symbol  timing  carrier     NCO  lock  wrong
         0   +0.49    -11.5    -692     0      0
       128   -0.44    -80.1    -421     0      0
       256   +0.48    -17.5    -175     0      0
       352   +0.50    -88.8     +44     0      0
       448   -0.24     -7.9      +7     0      0
       576   +0.05     +6.2     +16     0      0

In a lost-lock start such as lane 1 from sample 9,980 the lock falls at
symbol 256 with the timing within 0.02 symbol, and the 128 bits before the
gap are the ones that the single alignment of the comparison counts wrong.

3 Fix
=====

Changes were first screened on 665 starts (run 09's 246 failing starts and
every 20th clean one, ``--subset``), then run over all 8,640 starts. Register
values are set in ``FrontConfig``, and the other changes are options of
``LaneModel`` that are off by default. The screen is listed below.

=====================================================  ==============
Change (screen of 665 starts)                          Failing starts
=====================================================  ==============
none                                                   246
half-symbol kick after a window below 96               170
half-symbol kick after a window below 100              162
``TGAIN_ACQ`` 0xD2                                     48
``TGAIN_ACQ`` 0xD1                                     57
``TGAIN_ACQ`` 0xC2                                     49
lock over two windows                                  49
``TGAIN_ACQ`` 0xD2, half-symbol kick below 96          47
``TGAIN_ACQ`` 0xD2, bits held 36 symbols after lock    20
``TGAIN_ACQ`` 0xD2, lock over two windows              16
=====================================================  ==============

The screen favours changes that mend the known failing starts, because it
holds only 419 clean ones. Over all starts, lock over two windows with
``TGAIN_ACQ`` 0xD2 still failed 105 times (14 without lock), mostly with
wrong bits among the first decided in the second window, which runs with the
acquisition gains.

The proposed fix has two parts. ``TGAIN_ACQ`` resets to 0xD2, which doubles
the acquisition timing kick to 1/8 CIC sample and removes the hang-ups, and
the lane emits no bit for the first 128 symbols after it enters TRACK, so
every bit that leaves it was decided with the tracking gains. A lane that
loses lock within those 128 symbols has sent nothing, so no gap appears in
its output either. In RTL the hold is one flop, set at the first lock window
that ends in TRACK and cleared outside TRACK, gating ``bit_valid``. The run
over all starts (``--option tgain_acq=0xD2 --option track_blank=128``) gives
the figures below::

    lane  starts  no lock  errors
       0    2880        7       1
       1    2880        7       2
       2    2880        4       0
    starts failing: 21 of 8640

=========================================  ===========  ===========
Figure (8,640 starts, 600 symbols)         Reset        Proposed
=========================================  ===========  ===========
starts failing                             246          21
no lock or under 64 bits                   34           18
wrong bits after lock                      212          3
TRACK entered, median symbol               128          128
TRACK entered, 99th percentile symbol      512          384
first bit, median symbol                   128          256
first bit, 99th percentile symbol          512          512
=========================================  ===========  ===========

Of the 18 starts without bits, 17 entered TRACK and had not yet left the
128-symbol hold with lock after 600 symbols, and one (lane 2 from sample
7,550) never locked. The three starts with wrong bits are lane 0 from sample
205 (6 bits) and lane 1 from samples 8,160 (2) and 9,875 (6). Only one of the
21 failed before the change as well, so the sweep still finds starts that
fail, at a quarter of a percent, and the cost is 128 symbols (64 us at
2 Msym/s) before the first bit.

Each part was also run alone over all starts. The hold alone
(``--option track_blank=128``) left no wrong bit but 137 starts without
bits after 600 symbols (49, 63 and 25 on lanes 0 to 2), which are the
hang-ups and the lanes that lock late. ``TGAIN_ACQ`` 0xD2 alone was only
screened (48 of 665). Both parts are therefore needed.

4 Acquisition and Error Rate
============================

Acquisition of the default model over the sweep, counted at the symbol in
which the lane enters TRACK, is 128 symbols at the median and 512 symbols at
the 99th percentile, which is 64 us and 256 us at 2 Msym/s. Lock comes only
at the end of a 128-symbol window, so these figures are whole windows. 34
starts (0.39%) had no lock after 600 symbols, and 246 starts (2.85%) failed.

``model/ber_sweep.py`` runs the default lane model on a single carrier at
+2.4 MHz in white noise, made by its own seeded generator with the bench's
modulator and ADC model (random phase and timing, seeds 2600 + 10 k). Each
point has 16 runs of 13,000 symbols, and the first 600 bits after lock are
not counted. A bit is compared by the symbol count at which it leaves the
lane, so the bits missing while the lane is out of lock are not errors, and
a block of 256 bits with more than a quarter wrong is aligned again up to
three symbols either way (a slip). The output is given below::

     Es/N0  runs  no lock  lock med  losses       bits   errors  slips        BER  95% upper
       6.0    16        0       384     192     117269     6748    112   5.75e-02   5.87e-02
       8.0    16        0       256     109     149506     3791     77   2.54e-02   2.60e-02
      10.0    16        0       256     109     165534     3687     86   2.23e-02   2.29e-02
      12.0    16        0       256       6     191735      191      2   9.96e-04   1.12e-03
      14.0    16        0       128       0     194805        0      0   0.00e+00   1.54e-05
      16.0    16        0       128       1     195443        0      1   0.00e+00   1.53e-05
      18.0    16        0       128       0     195444        0      1   0.00e+00   1.53e-05
      20.0    16        0       128       0     195443        0      0   0.00e+00   1.53e-05

From 14 dB up no bit was wrong in about 195,000, which bounds the rate
below 1.5e-5 with 95% confidence. At 12 dB and below the lane is far from
the coherent curve, 1e-3 against 3.4e-6 at 12 dB, and the losses column
shows why. The lane leaves lock 109 to 192 times in the 16 runs and slips
symbols, and the wrong bits come in bursts around those events, so the
Poisson bound of the table understates their spread.

The same runs with the proposed fix (``--option tgain_acq=0xD2 --option
track_blank=128``) are compared below. From 14 dB up both are free of
errors, and at 10 and 12 dB the fix loses lock less often.

======  ===========================  ===========================
Es/N0   Reset: BER, lock lost        Proposed: BER, lock lost
======  ===========================  ===========================
6 dB    5.8e-2, 192                  4.2e-2, 176
8 dB    2.5e-2, 109                  2.4e-2, 115
10 dB   2.2e-2, 109                  7.8e-3, 46
12 dB   1.0e-3, 6                    1.2e-4, 0
14 dB   below 1.5e-5, 0              below 1.6e-5, 1
20 dB   below 1.5e-5, 0              below 1.6e-5, 0
======  ===========================  ===========================

5 Not Checked
=============

The RTL was not changed, and the fix was not run in the RTL, the lane bench
or the chip bench. The default model was checked against the bench cases
only, where ``bench_cases.py``, run again with its pool held to four
processes, wrote every file of ``tests/cases`` unchanged (``git status``
clean). This is the only check that the options leave the default model
bit-true.

The sweep covers one record at one signal-to-noise ratio. The failing
fraction was not measured at other ratios, with a symbol-rate or carrier
offset, or at 0.5 and 0.1 Msym/s, and the hold of 128 symbols was not tried
at other lengths. The 26 late errors with settled loops in the default model
are not explained, and a traceback from the best state in place of state 0
was not tried. The error rate below 14 dB is set by lock losses and slips
of the loops, which this run did not study further. No picture was made,
and the sweep outputs stay in ``build/acquisition`` uncommitted.
