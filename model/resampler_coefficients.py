# =============================================================================
# resampler_coefficients.py
# Polyphase interpolator coefficients for words 0 to 255
# =============================================================================
"""Kaiser-windowed sinc interpolator, 8 taps and 32 phases.

Word 8p + t holds tap t of phase p as a 32-bit two's complement integer in
units of 2^-14, so every word lies in -32768..32767 and the resampler uses
bits [15:0]. Phase p interpolates at p/32 of a CIC sample past the fourth
oldest of the eight samples. Every phase sums to exactly 2^14, so the DC gain
is one.
"""

import math

import numpy as np

TAPS = 8
PHASES = 32
FRACTION_BITS = 14
CUTOFF = 0.15
KAISER_BETA = 2.5


def phase_taps(phase):
    offset = np.arange(TAPS) - (TAPS // 2 - 1) - phase / PHASES
    window = (np.i0(KAISER_BETA * np.sqrt(np.clip(1.0 - (offset / (TAPS / 2)) ** 2,
                                                    0.0, None)))
              / np.i0(KAISER_BETA))
    taps = 2.0 * CUTOFF * np.sinc(2.0 * CUTOFF * offset) * window
    taps /= taps.sum()
    words = np.rint(taps * (1 << FRACTION_BITS)).astype(np.int64)
    # Put the rounding residue on the largest tap to keep the DC gain exact
    words[int(np.argmax(words))] += (1 << FRACTION_BITS) - int(words.sum())
    return [int(word) for word in words]


def resampler_words():
    """256 signed coefficient words, word 8p + t."""
    words = []
    for phase in range(PHASES):
        words.extend(phase_taps(phase))
    return words


def _self_check():
    words = resampler_words()
    assert len(words) == TAPS * PHASES
    assert all(-32768 <= word <= 32767 for word in words)
    for phase in range(PHASES):
        assert sum(words[TAPS * phase:TAPS * (phase + 1)]) == 1 << FRACTION_BITS
    frequency = np.linspace(0.0, 0.5, 501)
    worst_pass = 0.0
    worst_stop = -math.inf
    for phase in range(PHASES):
        taps = np.array(words[TAPS * phase:TAPS * (phase + 1)]) / (1 << FRACTION_BITS)
        response = np.abs(np.exp(-2j * np.pi * np.outer(frequency, np.arange(TAPS)))
                          @ taps)
        worst_pass = max(worst_pass, float(np.max(np.abs(
            20 * np.log10(response[frequency <= 0.07])))))
        worst_stop = max(worst_stop, float(20 * np.log10(
            np.max(response[frequency >= 0.26]))))
    print("passband deviation %.2f dB, stopband %.1f dB" % (worst_pass, worst_stop))
    assert worst_pass < 1.5 and worst_stop < -25.0


if __name__ == "__main__":
    _self_check()
