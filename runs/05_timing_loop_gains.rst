======================================================
Run 05: Bit slips on the three-carrier workload
======================================================

1 Symptom
=========

The first chip bench on the full RTL (``scripts/run_bench.sh``, also
``signoff run signoff/chip.toml --only bench``) failed four of its nine runs,
all on lane 1::

    BENCH FAIL lane 1 bit 174 of session 1 is 1 at 1871247.4 ns
    BENCH FAIL lane 1 bit 175 of session 1 is 0 at 1871247.4 ns

Lane 1 also delivered 20 bytes in the full-load window against 24 and 26 on
the other lanes, and ``bits_per_kcycle`` read 51.98.

2 Diagnosis
===========

The lane model decoded the same record without error only because it started
at record sample 0, while the chip's lane 1 takes its first sample at sample
6204. Started there, the model made the same bit pairs wrong. One real
model-to-RTL difference was found on the way: in the frame where lock changes,
the RTL applies the decision with the old gains and the model used the new
ones. The model was corrected, and RTL and model then agreed on every
resampler output, decision and bit of the record (5,996, 2,994 and 2,958
values).

The bit slips themselves came from the timing loop. Acquisition noise left the
timing integrator near 15,000 (in units of 2^-20 of a sample), the timing
phase drifted about 0.0035 symbol per symbol, and after half a symbol the lane
slipped bits and lost lock. In 45 model runs (three carriers, fifteen start
samples) the old gains failed 21 times, on every lane. Mixer, CIC and
resampler stayed far from overflow.

3 Fix
=====

The timing-loop reset values were changed from ``TGAIN_ACQ`` 0xA4 and
``TGAIN_TRK`` 0xB5 to 0xD3 and 0xE5. The proportional step in tracking is
unchanged, the acquisition step doubles and the integral steps are eight
times smaller.

The results before and after are compared below.

======================================  ===========  ===========
Figure                                  0xA4 / 0xB5  0xD3 / 0xE5
======================================  ===========  ===========
model runs failing (of 45)              21           0
bench runs passing (of 9)               5            9
lane 1 bytes in the full-load window    20           25
``bits_per_kcycle`` (locked min 51.8)   51.98        52.103
======================================  ===========  ===========

4 Not checked
=============

The margin is shown on these records and start samples only. No run with a
symbol-rate offset or at a lower signal-to-noise ratio was made. The lane
still drops the first sample strobe after start while its slot counter is
unaligned, which the lane control datasheet describes.
