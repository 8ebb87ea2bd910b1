# =============================================================================
# gmsk.py
# GMSK modulator and ADC quantizer for bench stimulus
# =============================================================================
"""Non-precoded GMSK (BT 0.25, h = 0.5) at the ADC sample rate.

A data bit d_k = 1 advances the carrier phase by +pi/2 over its symbol and
d_k = 0 by -pi/2. Symbol k is centred at (k + 0.5 + timing_offset) / symbol_rate
seconds, so timing_offset is given in symbol periods.
"""

import math

import numpy as np

SAMPLE_RATE = 28.8e6
ADC_MIN = -2048
ADC_MAX = 2047

# Pulse truncation in symbols either side of the centre. The BT 0.25 Gaussian
# has sigma of about 0.75 symbol, so 4 symbols leave a residue below 1e-6 rad.
PULSE_SPAN = 4


# -----------------------------------------------------------------------------
# Phase pulse
# -----------------------------------------------------------------------------

def _normal_cdf(x):
    erf = np.vectorize(math.erf, otypes=[float])
    return 0.5 * (1.0 + erf(x / math.sqrt(2.0)))


def _normal_pdf(x):
    return np.exp(-0.5 * x * x) / math.sqrt(2.0 * math.pi)


def phase_pulse(t, bt=0.25):
    """Integrated frequency pulse q(t), t in symbols, rising from 0 to 1."""
    t = np.asarray(t, dtype=float)
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * bt)

    def ramp(u):
        return u * _normal_cdf(u / sigma) + sigma * _normal_pdf(u / sigma)

    return ramp(t + 0.5) - ramp(t - 0.5)


# -----------------------------------------------------------------------------
# Modulator
# -----------------------------------------------------------------------------

def modulate(bits, symbol_rate, sample_rate=SAMPLE_RATE, bt=0.25,
             carrier_hz=0.0, phase0=0.0, timing_offset=0.0, num_samples=None):
    """Return the complex baseband GMSK signal of unit amplitude.

    The record lasts until the last symbol has settled unless num_samples
    is given.
    """
    bits = np.asarray(bits, dtype=np.int64)
    symbols = 2.0 * bits - 1.0
    samples_per_symbol = sample_rate / symbol_rate

    if num_samples is None:
        num_samples = int(math.ceil((len(bits) + PULSE_SPAN + timing_offset)
                                    * samples_per_symbol))
    n = np.arange(num_samples, dtype=float)
    t_symbols = n / samples_per_symbol - timing_offset - 0.5

    # Symbols wholly in the past contribute their full pi/2 step.
    nearest = np.floor(t_symbols).astype(np.int64)
    settled = np.concatenate(([0.0], np.cumsum(symbols)))
    past_index = np.clip(nearest - PULSE_SPAN, 0, len(symbols))
    phase = settled[past_index].copy()

    for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
        k = nearest + offset
        valid = (k >= 0) & (k < len(symbols))
        k_safe = np.where(valid, k, 0)
        contribution = symbols[k_safe] * phase_pulse(t_symbols - k_safe, bt)
        phase += np.where(valid, contribution, 0.0)

    theta = (0.5 * math.pi * phase + phase0
             + 2.0 * math.pi * carrier_hz * n / sample_rate)
    return np.exp(1j * theta)


# -----------------------------------------------------------------------------
# ADC model
# -----------------------------------------------------------------------------

def adc_samples(signals, snr_db, full_scale=2047, seed=1):
    """Sum the carriers, add noise and quantize to 12-bit I and Q.

    snr_db is each unit-power carrier's power over the complex noise power in
    the whole sampled band. The sum is scaled so that its largest I or Q
    magnitude equals full_scale, then rounded and clipped to 12 bits.
    """
    if isinstance(signals, np.ndarray) and signals.ndim == 1:
        signals = [signals]
    length = max(len(s) for s in signals)
    total = np.zeros(length, dtype=complex)
    for signal in signals:
        total[:len(signal)] += signal

    generator = np.random.default_rng(seed)
    if snr_db is not None:
        noise_sigma = math.sqrt(10.0 ** (-snr_db / 10.0) / 2.0)
        total += noise_sigma * (generator.standard_normal(length)
                                + 1j * generator.standard_normal(length))

    peak = max(np.max(np.abs(total.real)), np.max(np.abs(total.imag)))
    scale = full_scale / peak if peak > 0 else 0.0
    i = np.clip(np.rint(total.real * scale), ADC_MIN, ADC_MAX).astype(np.int64)
    q = np.clip(np.rint(total.imag * scale), ADC_MIN, ADC_MAX).astype(np.int64)
    return i, q


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

def _self_check():
    rate = 2.0e6
    bits = np.array([1] * 40 + [0] * 40 + [1, 0] * 20)
    signal = modulate(bits, rate)
    assert np.allclose(np.abs(signal), 1.0)

    # Phase steps: +pi/2 per one, -pi/2 per zero, read at settled points.
    unwrapped = np.unwrap(np.angle(signal))
    sps = SAMPLE_RATE / rate
    probe = lambda k: unwrapped[int(round((k + 0.5) * sps))]
    step_ones = (probe(30) - probe(10)) / 20.0
    step_zeros = (probe(70) - probe(50)) / 20.0
    assert abs(step_ones - math.pi / 2) < 1e-3, step_ones
    assert abs(step_zeros + math.pi / 2) < 1e-3, step_zeros

    # Random bits never turn the phase faster than a run of equal bits
    random_bits = np.random.default_rng(7).integers(0, 2, 300)
    steps = np.diff(np.unwrap(np.angle(modulate(random_bits, rate))))
    assert np.max(np.abs(steps)) <= 0.5 * math.pi / sps + 1e-9

    # Carrier offset shows as a linear phase ramp.
    shifted = modulate(bits, rate, carrier_hz=1.0e6)
    ramp = shifted * np.conj(signal)
    expected = np.exp(2j * math.pi * 1.0e6 * np.arange(len(signal))
                      / SAMPLE_RATE)
    assert np.allclose(ramp, expected, atol=1e-9)

    i, q = adc_samples([signal, shifted], snr_db=10.0, seed=3)
    assert i.min() >= ADC_MIN and i.max() <= ADC_MAX
    assert max(np.max(np.abs(i)), np.max(np.abs(q))) == 2047
    print("gmsk self-check passed")


if __name__ == "__main__":
    _self_check()
