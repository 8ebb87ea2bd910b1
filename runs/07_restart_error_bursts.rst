==============================================
Run 07: Bit-error bursts after a lane restart
==============================================

1 Symptom
=========

Once the mixer took a lane's first sample in whatever slot it arrives (commit
5cfb9fe), three reset runs of the chip bench failed
(``signoff run signoff/chip.toml --only bench``)::

    fail run/test=reset_chip,seed=1: BENCH FAIL lane 0 bit 42 of session 7 is 1 at 2443762.9 ns
    fail run/test=reset_soft,seed=2: BENCH FAIL lane 2 bit 43 of session 3 is 0 at 2386188.4 ns

Before the change the same runs passed, because the old mixer shifted lock and
bit timing in the earlier sessions, so the later restarts began on other
record samples.

2 Diagnosis
===========

The restarted lanes begin on record samples 8,094 (lane 0, first strobe in
slot 2) and 8,487 (lane 2, first strobe in slot 0). The lane RTL run from
those samples equals the lane model on every resampler output, decision and
bit (about 6,000, 3,000 and 2,960 values), and the model makes the same errors:
2 bits after lock for lane 0 and 12 for lane 2, as pairs from single wrong
decisions. Starts one to six samples either side are clean. Lane 2 declares
lock on its first 128-symbol window, and both lanes' carrier and timing
integrators are still far from their final values when the errors come. The
fault is therefore the loops' margin in the first symbols of tracking, not a
difference between RTL and model.

3 Attempt
=========

Lock confirmed over two consecutive windows was tried in the RTL and the model.
It is compared below with the current rule.

=========================================  ==============  ==============
Figure                                     One window      Two windows
=========================================  ==============  ==============
lane 2 from 8,487: lock, bit errors        128, 12         256, 0
lane 0 from 8,094: lock, bit errors        256, 2          384, 0
lane 1 from 8,127: lock, bit errors        clean           256, 2
model runs failing (45 workload starts)    0               1
=========================================  ==============  ==============

The errors still come about 45 bits after lock when lock comes a window later,
so early lock does not explain them alone. The change was not taken. A
transient at the switch from acquisition to tracking gains is the next
suspect.

4 Not checked
=============

No run at other signal-to-noise ratios or with a symbol-rate offset. The three
runs stay in the bench as listed failures.
