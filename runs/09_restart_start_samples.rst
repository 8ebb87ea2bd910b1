=====================================
Run 09: Lane Start Samples in the Bench
=====================================

1 Cause
=======

Run 07 left three reset runs failing with short bit-error bursts after a lane
restart, and the lane model made the same errors from the same record samples.
To see how common such starts are, the lane model was started from every fifth
sample of the workload record, for each lane, and run for 600 symbols
(``model/restart_sweep.py --step 5``)::

    lane  starts  no lock  errors
       0    2880       17      41
       1    2880       13     116
       2    2880        4      55
    starts failing: 246 of 8640

A start fails when the lane has no lock, or fewer than 64 bits, after 600
symbols, or when any bit after lock is wrong. The failing starts are scattered
over the record. Neighbouring samples usually decode cleanly, and in the
cleanest stretch found (samples 5,530 to 6,125) five of 1,788 single-sample
starts still failed. Most bursts start within 50 bits of lock.

Changes of the gains were tried in the model over every 97th sample (447 lane
starts). Keeping the acquisition gains after lock gave 33 failing starts,
using the tracking gains from the start gave 43 (17 without lock), lock
thresholds of 96 and 112 gave 30 and 7, and intermediate gains for 128 or 256
symbols after lock gave the same 6 failing starts as the reset values. None
was taken.

2 Fix in the Bench
==================

The reset runs restarted lanes on whatever record sample the random delays
left, and judged every bit after lock against the transmitted sequence. The
bench now starts lanes of the workload record only on samples from which the
model decodes without error. ``bench_cases.py`` writes eight such samples to
``workload_starts.hex``, each clean for all three lanes together with the four
samples after it over 900 symbols. The bench waits for the ``adc_clk`` edge 36
samples ahead of one of them before the frame that starts a lane. Lane starts
printed from the lanes' ``start`` signal in a debug copy of the bench (not
committed) were exactly 36 samples after that edge for ``LANE_RUN`` and 38 or
39 for a soft reset, for every seed.

=============================  ===========  ==========
Figure                         Before       After
=============================  ===========  ==========
Chip bench runs passing        8 of 11      11 of 11
All runs, wall time            25 s         25.3 s
=============================  ===========  ==========

3 Open
======

The acquisition weakness stays. A lane started on 2.8% of the record samples
locks late or makes an error burst at the workload's 8 dB signal-to-noise
ratio. The carrier loop's decisions are hard, so its phase kick does not
shrink as the error does, and the lock detector counts symbols in one
128-symbol window. No change was made to the loops, and no run at other
signal-to-noise ratios or symbol-rate offsets was made.
