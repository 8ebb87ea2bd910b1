=========================================
Run 28: ECO Lane in the Model
=========================================

1 Runs
======

The lane model now gives the ECO lane by default. ``LaneModel()`` holds the
bits of the first 128 symbols in TRACK, and the default ``FrontConfig``
carries ``TGAIN_ACQ`` 0xD2, the value that software writes over the reset
value 0xD3. Release 1.1's lane is ``LaneModel(cfg, version="frozen")`` with
``FrontConfig(tgain_acq=TGAIN_ACQ_RESET)``, or ``--lane-version frozen`` in the
sweep scripts. Lock hysteresis on leaving TRACK was added as two options that
are off by default (``exit_windows``, ``exit_th``), run against the ECO lane
and not adopted. The sweeps ran with eight processes for the hysteresis and
six for the rest, and their outputs stay in ``/var/cache/singida/model28``::

    E="--option tgain_acq=0xD2 --option track_blank=128"
    python3 model/ber_sweep.py --points 6,8,10,12,14 --processes 8 $E [--option exit_windows=2 | exit_th=100 | exit_th=96]
    python3 model/acquisition_study.py --step 5 --processes 8 $E [same options] --out ...
    python3 model/ber_sweep.py --processes 6 [--lane-version frozen]
    python3 model/ber_sweep.py --processes 6 --carrier-off 2000 --symbols 3500 --seed 5600 \
        --points 10,14,20 [--lane-version frozen | --option exit_windows=2 | exit_th=100 | exit_th=96]
    python3 model/acquisition_study.py --step 5 --processes 6 [--lane-version frozen] --out ...
    python3 model/bench_cases.py --lane frozen --out <scratch folder> --jobs 6

The hysteresis sweeps ran before the default changed, with the options
spelled out. The ECO lane's sweep with options gave run 27's
``fix_blank128`` sweep again, start for start, and the sweep with the new
default gave it once more. The frozen sweep gave run 27's ``base`` sweep,
start for start and symbol for symbol of lock, and both error-rate runs gave
run 27's tables digit for digit.

2 Lock Hysteresis
=================

The ECO lane leaves TRACK after one lock window below ``LOCK_TH``, and at 8
and 10 dB it does so 115 and 46 times in the 16 runs of a point. Two rules
were tried, both acting only at window ends, so the hold stays one flop:
two consecutive failing windows to leave TRACK, and a lower threshold
compared only while in TRACK. The thresholds were taken from the window
counts. With the carrier removed, 489 windows of noise alone gave a median
count of 90 and a 99th percentile of 101, and 12% of them reached 96 and
1.6% reached 100. With the carrier, the failing TRACK windows were spread as
below.

======  ===============  ============  ===========  =========================
Es/N0   TRACK windows    below 104     100 to 103   second window also below
======  ===============  ============  ===========  =========================
8 dB    1,297            115           43           80
10 dB   1,491            46            27           27
12 dB   1,590            0             0            0
======  ===============  ============  ===========  =========================

The figures are listed below. Bits after the carrier end counts the bits
emitted from the carrier's last sample until the lane leaves TRACK, at 20 dB.

=========================  ========  ========  ========  =========  ========  ==========
Exit from TRACK            BER       BER       BER       Lost       Failing   Bits after
                           8 dB      10 dB     12 dB     8, 10 dB   starts    end, mean
                                                                              (max)
=========================  ========  ========  ========  =========  ========  ==========
one window below 104       2.37e-2   7.83e-3   1.24e-4   115, 46    21        150 (218)
two windows below 104      2.72e-2   9.81e-3   1.24e-4   77, 29     38        278 (346)
one window below 100       2.83e-2   2.72e-3   1.24e-4   92, 20     19        174 (219)
one window below 96        3.07e-2   7.20e-3   1.24e-4   89, 28     20        214 (359)
=========================  ========  ========  ========  =========  ========  ==========

Every rule raised the error rate at 8 dB and none changed it at 12 dB, where
the ECO lane lost no lock. Two windows also doubled the failing starts, most
of them with wrong bits after lock (28 against 3).
A lane that stays in TRACK through a failing window delivers 9 to 15% more
bits at 8 dB, and those bits carry 5 to 9% errors against 2.4% over all. No
rule was therefore adopted, and the exit stays as in release 1.1. Release
1.1's lane emitted 158 bits (218 at most) after the carrier end at 20 dB,
so the hold does not change this cost.

3 ECO Lane
==========

Over the sweep of 8,640 starts the ECO lane enters TRACK at symbol 128 at
the median and 384 at the 99th percentile, and emits its first bit at 256
and 512. The first bit left exactly 128 symbols after a TRACK entry in every
start, 384 symbols after the first entry in the 26 starts that lost their
first lock. The sweep's own summary reads::

    starts failing: 21 of 8640
    event         median    99th  missing
    TRACK entry      128     384        1
    first bit        256     512       18

=====================================  ===========  ===========
Figure (8,640 starts)                  Release 1.1  ECO lane
=====================================  ===========  ===========
no lock after 600 symbols              34           1
lock, but fewer than 64 bits           0            17
wrong bits after lock                  212          3
starts failing                         246          21
=====================================  ===========  ===========

The error rates of both lanes from 6 to 20 dB are those of run 27, and the
specification, section 2.4, gives them with the delivered bits.

4 Release 1.1 Lane
==================

``bench_cases.py --lane frozen``, written into a scratch folder with the new
model, gave all twelve files of ``tests/cases`` byte for byte. A separate
scratch script ran the frozen lane, and release 1.1's committed model beside
it, on every lane of the workload (from sample 6,196), low_rate and mid_rate
(from 6,036) cases for three record loops. The bits, the symbol of each bit
and ``FREQ_EST`` in every frame were identical, and the bits matched the
cases' bit files with no error. Run with ``version="eco"`` in place of
``frozen``, the same script failed on all five lanes.

5 Not Checked
=============

The model was not compared with the ECO RTL in this run. The lane unit
benches that build their configuration from the default ``FrontConfig`` or
call ``demodulate`` without a version now take the ECO lane and 0xD2, and
they were not run. The noise window counts and the TRACK window table above
were taken from the lock windows of these runs by a scratch script, not by a
script in the repository. The error rates rest on 16 runs per point with
errors in bursts, and the ECO lane's 1.2e-4 at 12 dB, with no loss of lock,
was not explained. Hysteresis was not tried with other hold lengths or with
``LOCK_TH`` changed, and ``lock_windows`` above 1 was not run again after the
exit options were added.
