# =============================================================================
# matched_filter_coefficients.py
# Laurent C0 and C1 matched-filter coefficient words
# =============================================================================
"""Matched-filter words for coefficient memory addresses 256 and up.

Word format (32 bits):
  [15:0]  coefficient, two's complement, 15 fraction bits
  [19:16] delay-line position, 0 is the newest sample
  [20]    filter, 0 for C0 and 1 for C1
  [31]    last word of the set
"""

import math

import numpy as np

BT = 0.25
MODULATION_INDEX = 0.5
PULSE_SYMBOLS = 4
OVERSAMPLING = 64

MAX_WORDS = 20
DELAY_POSITIONS = 9
ONTIME_POSITION = 3
C0_HALF_SPAN = 3
C1_HALF_SPAN = 2
COEFFICIENT_BITS = 16
FRACTION_BITS = 15

LAST_BIT = 1 << 31
FILTER_BIT = 1 << 20
POSITION_SHIFT = 16


# -----------------------------------------------------------------------------
# Laurent pulses
# -----------------------------------------------------------------------------

def phase_pulse(t):
    """Gaussian phase pulse q(t) rising from 0 to 1/2 over [0, L] symbols."""
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * BT)
    centre = PULSE_SYMBOLS / 2.0

    def normal_cdf(x):
        return 0.5 * (1.0 + math.erf(x / math.sqrt(2.0)))

    def normal_pdf(x):
        return math.exp(-0.5 * x * x) / math.sqrt(2.0 * math.pi)

    def ramp(u):
        return u * normal_cdf(u / sigma) + sigma * normal_pdf(u / sigma)

    if t <= 0.0:
        return 0.0
    if t >= PULSE_SYMBOLS:
        return 0.5
    # Truncated pulse, rescaled so that q(L) is exactly 1/2.
    start = ramp(-centre + 0.5) - ramp(-centre - 0.5)
    stop = ramp(centre + 0.5) - ramp(centre - 0.5)
    value = ramp(t - centre + 0.5) - ramp(t - centre - 0.5)
    return 0.5 * (value - start) / (stop - start)


def laurent_s(t):
    length = PULSE_SYMBOLS
    if t < 0.0 or t >= 2 * length:
        return 0.0
    if t > length:
        t = 2 * length - t
    return (math.sin(2.0 * math.pi * MODULATION_INDEX * phase_pulse(t))
            / math.sin(math.pi * MODULATION_INDEX))


def laurent_c0(t):
    return math.prod(laurent_s(t + i) for i in range(PULSE_SYMBOLS))


def laurent_c1(t):
    value = laurent_s(t) * laurent_s(t + 1 + PULSE_SYMBOLS)
    for i in range(2, PULSE_SYMBOLS):
        value *= laurent_s(t + i)
    return value


# -----------------------------------------------------------------------------
# Two-sample-per-symbol taps
# -----------------------------------------------------------------------------

def pulse_taps():
    """Return C0 and C1 taps at 2 samples per symbol, centred on their peaks.

    C0 peaks (L + 1) / 2 symbols after a symbol starts and C1 one symbol
    earlier, so C1 of symbol k lines up with C0 of symbol k at two samples
    older.
    """
    c0_peak = (PULSE_SYMBOLS + 1) / 2.0
    c1_peak = (PULSE_SYMBOLS - 1) / 2.0
    c0 = [laurent_c0(c0_peak + 0.5 * m)
          for m in range(-C0_HALF_SPAN, C0_HALF_SPAN + 1)]
    c1 = [laurent_c1(c1_peak + 0.5 * m)
          for m in range(-C1_HALF_SPAN, C1_HALF_SPAN + 1)]
    return np.array(c0), np.array(c1)


def scaled_taps():
    """Taps scaled together so that the C0 taps' magnitudes sum to 1."""
    c0, c1 = pulse_taps()
    scale = 1.0 / np.sum(np.abs(c0))
    return c0 * scale, c1 * scale


def quantize(value):
    full = 1 << FRACTION_BITS
    code = int(round(value * full))
    return max(-full, min(full - 1, code))


# -----------------------------------------------------------------------------
# Coefficient words
# -----------------------------------------------------------------------------

def tap_list():
    """(position, filter, coefficient code) in the order the filter reads them.

    Oldest positions come first, so a sample that arrives while the filter
    runs moves only taps that have not been read yet.
    """
    c0, c1 = scaled_taps()
    taps = []
    for index, value in enumerate(c0):
        position = ONTIME_POSITION + C0_HALF_SPAN - index
        taps.append((position, 0, quantize(value)))
    for index, value in enumerate(c1):
        position = ONTIME_POSITION + 2 + C1_HALF_SPAN - index
        taps.append((position, 1, quantize(value)))
    taps.sort(key=lambda tap: (-tap[0], tap[1]))
    return taps


def matched_filter_words():
    taps = tap_list()
    assert len(taps) <= MAX_WORDS
    words = []
    for index, (position, select, code) in enumerate(taps):
        assert 0 <= position < DELAY_POSITIONS
        word = (code & 0xFFFF) | (position << POSITION_SHIFT)
        if select:
            word |= FILTER_BIT
        if index == len(taps) - 1:
            word |= LAST_BIT
        words.append(word)
    return words


def decode_word(word):
    code = word & 0xFFFF
    if code & 0x8000:
        code -= 0x10000
    position = (word >> POSITION_SHIFT) & 0xF
    select = (word >> 20) & 1
    last = (word >> 31) & 1
    return code, position, select, last


if __name__ == "__main__":
    for word in matched_filter_words():
        print(f"{word:08x}", decode_word(word))
