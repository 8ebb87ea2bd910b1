# =============================================================================
# lane_front.py
# Bit-true model of the lane front end
# =============================================================================
"""Carrier NCO and mixer, CIC decimator, sample buffer, polyphase resampler
and Gardner timing loop of one lane, exact to the bit and to the frame.

One call of LaneFrontEnd.step() is one four-cycle frame that carries an ADC
sample. Frames are counted from the first sample strobe after start, and the
strobe must arrive in every frame from then on. Events inside a frame follow
the RTL slot order given in Lane Front End, section 4.

A carrier decision that the RTL sees in slot 3 of frame f is given to the
model by apply_decision() after step() of frame f and before step() of frame
f + 1. Its proportional kick then enters the NCO phase of ADC sample f + 1
and its integral step the phase of sample f + 2.
"""

import math
from dataclasses import dataclass

import numpy as np

# -----------------------------------------------------------------------------
# Fixed-point constants
# -----------------------------------------------------------------------------

PHASE_BITS = 24
TABLE_INDEX_BITS = 7
TABLE_AMPLITUDE = 2047
MIX_SHIFT = 11
CIC_STAGES = 4
CIC_WIDTH = 37
RESAMPLER_TAPS = 8
RESAMPLER_PHASES = 32
STEP_FRACTION_BITS = 20
BUFFER_DEPTH = 256
CARRIER_INTEGRATOR_BITS = 18
TIMING_INTEGRATOR_BITS = 18
PRODUCT_SHIFT = 8
DETECTOR_SHIFT = 6
OUTPUT_SHIFT = 6

# Register reset values of revision 2.0
CGAIN_ACQ_RESET = 0xC5
CGAIN_TRK_RESET = 0xD7
TGAIN_ACQ_RESET = 0xD2
TGAIN_TRK_RESET = 0xE5

# Releases 1.1 and 1.2 reset TGAIN_ACQ to 0xD3, half the acquisition timing
# kick of 0xD2, which leaves some starts near the half-symbol hang-up. Release
# 1.2's bring-up writes 0xD2 before LANE_RUN and after every soft reset.
TGAIN_ACQ_RESET_RELEASE_1 = 0xD3


def wrap(value, bits):
    """Two's complement wrap of an integer to the given width."""
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# -----------------------------------------------------------------------------
# Sine table
# -----------------------------------------------------------------------------

def quarter_table():
    """Quarter-wave sine at half-step offsets, 128 entries of 11 bits."""
    size = 1 << TABLE_INDEX_BITS
    return [int(round(TABLE_AMPLITUDE * math.sin(0.5 * math.pi * (k + 0.5) / size)))
            for k in range(size)]


QUARTER_TABLE = quarter_table()


def sine_of(phase):
    """Table sine of a 24-bit phase, using its top 9 bits."""
    index = (phase >> (PHASE_BITS - 9)) & 0x1FF
    quadrant = index >> TABLE_INDEX_BITS
    k = index & ((1 << TABLE_INDEX_BITS) - 1)
    if quadrant & 1:
        k = (1 << TABLE_INDEX_BITS) - 1 - k
    value = QUARTER_TABLE[k]
    return -value if quadrant & 2 else value


def cosine_of(phase):
    return sine_of((phase + (1 << (PHASE_BITS - 2))) & ((1 << PHASE_BITS) - 1))


# -----------------------------------------------------------------------------
# Configuration decode
# -----------------------------------------------------------------------------

def decim_log2(decim):
    """floor(log2(R)) for R in 2..64."""
    return decim.bit_length() - 1


def cic_shift(decim):
    """Output shift ceil(4 log2 R) - 3, from the mantissa thresholds of the RTL."""
    octave = decim_log2(decim)
    mantissa = decim << (6 - octave)
    fraction = sum(mantissa > threshold for threshold in (64, 76, 90, 107))
    return 4 * octave + fraction - 3


def carrier_gains(gain, decim):
    """Kick and integral step, both in 2^-24 cycle units, for a CGAIN byte."""
    proportional = gain & 0xF
    integral = (gain >> 4) & 0xF
    kick = 1 << (23 - proportional)
    exponent = min(16, 21 - integral - decim_log2(decim))
    return kick, 1 << exponent


def timing_gains(gain):
    """Kick and integral step, both in 2^-20 sample units, for a TGAIN byte."""
    proportional = gain & 0xF
    integral = (gain >> 4) & 0xF
    kick = 1 << (19 - proportional)
    exponent = min(16, 19 - integral)
    return kick, 1 << exponent


@dataclass
class FrontConfig:
    freq: int = 0
    decim: int = 2
    rstep: int = 0x399999
    cgain_acq: int = CGAIN_ACQ_RESET
    cgain_trk: int = CGAIN_TRK_RESET
    tgain_acq: int = TGAIN_ACQ_RESET
    tgain_trk: int = TGAIN_TRK_RESET


# -----------------------------------------------------------------------------
# Front end
# -----------------------------------------------------------------------------

class LaneFrontEnd:
    """Front end of one lane from the start pulse on.

    cfg: FrontConfig or any object with the same attributes. It is read
    every frame, so a changed FREQ or RSTEP takes effect as in the RTL.
    tracking: set by the caller; it selects the TRK gains.
    coefficients: 256 resampler words (default: resampler_words()).
    """

    def __init__(self, cfg, coefficients=None):
        if coefficients is None:
            from resampler_coefficients import resampler_words
            coefficients = resampler_words()
        self.cfg = cfg
        self.coefficients = [wrap(int(word), 16) for word in coefficients]
        self.tracking = False
        self.frame = 0

        # NCO and carrier PI filter
        self.phase = 0
        self.carrier_integrator = 0
        self.carrier_kick = 0
        self.integrator_seen = 0

        # Mixer output waiting for the CIC (valid in slot 2 of the next frame)
        self.mix_pending = None

        # CIC
        self.integrators = [[0] * CIC_STAGES, [0] * CIC_STAGES]
        self.combs = [[0] * CIC_STAGES, [0] * CIC_STAGES]
        self.decim_count = 0
        self.write_queue = []

        # Sample buffer
        self.buffer = [(0, 0)] * BUFFER_DEPTH
        self.write_pointer = 0

        # Resampler
        self.index = RESAMPLER_TAPS - 1
        self.fraction = 0
        self.available = -(RESAMPLER_TAPS - 1)
        self.last_start = None
        self.next_ontime = 1
        self.output_queue = []

        # Timing loop
        self.timing_integrator = 0
        self.timing_kick = 0
        self.timing_errors = []
        self.detector_current = (0, 0)
        self.detector_previous = (0, 0)
        self.cross_ontime = 0

        self.mix_log = []
        self.cic_log = []

    @property
    def freq_est(self):
        """FREQ_EST, the frequency word in use after the loop integrator."""
        return (self.cfg.freq + self.carrier_integrator) & 0xFFFFFF

    # -------------------------------------------------------------------------
    # Carrier decision
    # -------------------------------------------------------------------------

    def apply_decision(self, decision):
        """Carrier decision (+1, -1 or 0) of slot 3 of the frame just stepped."""
        if decision not in (-1, 0, 1):
            raise ValueError("decision must be -1, 0 or +1")
        if decision == 0:
            return
        gain = self.cfg.cgain_trk if self.tracking else self.cfg.cgain_acq
        kick, step = carrier_gains(gain, self.cfg.decim)
        self.carrier_integrator = saturate(self.carrier_integrator + decision * step,
                                           CARRIER_INTEGRATOR_BITS)
        self.carrier_kick = wrap(decision * kick, PHASE_BITS + 1)

    def skip_half_symbol(self):
        """Proposed half-symbol timing kick, not in the RTL: the next output
        started takes the flag of the one after it."""
        self.next_ontime ^= 1

    # -------------------------------------------------------------------------
    # Frame
    # -------------------------------------------------------------------------

    def step(self, adc_i, adc_q):
        """Process one ADC sample; return the 2-sps outputs of this frame."""
        frame = self.frame
        cfg = self.cfg

        # Slot 0: timing PI update from an error detected two frames ago
        while self.timing_errors and self.timing_errors[0][0] == frame:
            _, error = self.timing_errors.pop(0)
            gain = cfg.tgain_trk if self.tracking else cfg.tgain_acq
            _, step = timing_gains(gain)
            self.timing_integrator = saturate(
                self.timing_integrator - error * step, TIMING_INTEGRATOR_BITS)
            self.timing_kick = -error
        # The kick size follows the gains in use when the step is formed
        gain = cfg.tgain_trk if self.tracking else cfg.tgain_acq
        kick, _ = timing_gains(gain)
        timing_step = cfg.rstep + self.timing_integrator + self.timing_kick * kick
        assert 0 <= timing_step < (1 << 25), "timing step out of range"

        # Slot 0: phase accumulator, then table and mixer for this sample
        self.phase = (self.phase + cfg.freq + self.integrator_seen
                      + self.carrier_kick) & 0xFFFFFF
        self.carrier_kick = 0
        self.integrator_seen = self.carrier_integrator
        cosine = cosine_of(self.phase)
        sine = sine_of(self.phase)
        mix_i = (adc_i * cosine + adc_q * sine + (1 << (MIX_SHIFT - 1))) >> MIX_SHIFT
        mix_q = (adc_q * cosine - adc_i * sine + (1 << (MIX_SHIFT - 1))) >> MIX_SHIFT
        assert -4096 <= mix_i < 4096 and -4096 <= mix_q < 4096
        mix_now = self.mix_pending
        self.mix_pending = (mix_i, mix_q)

        # Slot 2: CIC integrators take the mixer output of the previous frame
        if mix_now is not None:
            self.mix_log.append(mix_now)
            for channel in range(2):
                self._integrate(channel, mix_now[channel])
            self.decim_count += 1
            if self.decim_count >= cfg.decim:
                self.decim_count = 0
                shift = cic_shift(cfg.decim)
                out = []
                for channel in range(2):
                    value = self.integrators[channel][-1]
                    for stage in range(CIC_STAGES):
                        delayed = self.combs[channel][stage]
                        self.combs[channel][stage] = value
                        value = wrap(value - delayed, CIC_WIDTH)
                    out.append(wrap(value >> shift, 16))
                self.cic_log.append(tuple(out))
                # Written to the SRAM in slot 2 three frames later
                self.write_queue.append((frame + 3, tuple(out)))

        # Slot 2: resampler start decision, before this frame's buffer write
        outputs = []
        engine_free = self.last_start is None or frame >= self.last_start + 4
        if engine_free and self.available >= 1:
            self.last_start = frame
            value = self._interpolate()
            self.output_queue.append((frame + 6, value, self.next_ontime))
            self.next_ontime ^= 1
            total = self.fraction + timing_step
            advance = total >> STEP_FRACTION_BITS
            self.fraction = total & ((1 << STEP_FRACTION_BITS) - 1)
            self.index = (self.index + advance) % BUFFER_DEPTH
            self.available -= advance
            # Slot 3: step taken, pending timing kick cleared
            self.timing_kick = 0

        # Slot 2: sample buffer write
        while self.write_queue and self.write_queue[0][0] == frame:
            _, sample = self.write_queue.pop(0)
            self.buffer[self.write_pointer] = sample
            self.write_pointer = (self.write_pointer + 1) % BUFFER_DEPTH
            self.available += 1

        # Slot 2: resampler output and Gardner detector
        while self.output_queue and self.output_queue[0][0] == frame:
            _, value, ontime = self.output_queue.pop(0)
            outputs.append((value[0], value[1], ontime))
            self._detect(frame, value, ontime)

        self.frame += 1
        return outputs

    # -------------------------------------------------------------------------
    # Units
    # -------------------------------------------------------------------------

    def _integrate(self, channel, sample):
        stages = self.integrators[channel]
        value = sample
        for stage in range(CIC_STAGES):
            stages[stage] = wrap(stages[stage] + value, CIC_WIDTH)
            value = stages[stage]

    def _interpolate(self):
        phase = self.fraction >> (STEP_FRACTION_BITS - 5)
        base = self.index - (RESAMPLER_TAPS - 1)
        accumulators = [0, 0]
        for tap in range(RESAMPLER_TAPS):
            coefficient = self.coefficients[RESAMPLER_TAPS * phase + tap]
            sample = self.buffer[(base + tap) % BUFFER_DEPTH]
            for channel in range(2):
                accumulators[channel] += product(coefficient, sample[channel])
        return tuple(saturate((acc + (1 << (OUTPUT_SHIFT - 1))) >> OUTPUT_SHIFT, 16)
                     for acc in accumulators)

    def _detect(self, frame, value, ontime):
        """Gardner-type detector on the half-symbol phase turn.

        x = Im(y[n] conj(y[n-1])) from samples cut to 10 bits. At a mid
        sample the error is sign(x_mid - x_on) * sign(x_mid + x_on), positive
        when the on-time samples are late. It enters the PI filter in slot 0
        two frames after the output.
        """
        self.detector_previous = self.detector_current
        self.detector_current = (value[0] >> DETECTOR_SHIFT, value[1] >> DETECTOR_SHIFT)
        current_i, current_q = self.detector_current
        previous_i, previous_q = self.detector_previous
        cross = current_q * previous_i - current_i * previous_q
        if ontime:
            self.cross_ontime = cross
            return
        difference = cross - self.cross_ontime
        total = cross + self.cross_ontime
        error = sign(difference) * sign(total)
        if error != 0:
            self.timing_errors.append((frame + 2, error))


def sign(value):
    return (value > 0) - (value < 0)


def product(coefficient, sample):
    """Resampler product after the two-stage multiplier, floor(c*x / 2^8)."""
    high = coefficient * (sample >> 8)
    low = coefficient * (sample & 0xFF)
    return high + (low >> PRODUCT_SHIFT)


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

def _self_check():
    import fractions

    for decim in range(2, 65):
        exact = math.ceil(4 * math.log2(decim) - 1e-12) - 3
        assert cic_shift(decim) == exact, decim
        assert 4095 * decim ** 4 >> cic_shift(decim) <= 32767, decim

    for phase in range(0, 1 << 24, 1 << 15):
        angle = 2 * math.pi * (phase + (1 << 14)) / (1 << 24)
        assert abs(sine_of(phase) - 2047 * math.sin(angle)) < 1.0
        assert abs(cosine_of(phase) - 2047 * math.cos(angle)) < 1.0

    rng = np.random.default_rng(5)
    for _ in range(2000):
        c = int(rng.integers(-32768, 32768))
        x = int(rng.integers(-32768, 32768))
        assert product(c, x) == math.floor(fractions.Fraction(c * x, 256))
    print("lane_front self-check passed")


if __name__ == "__main__":
    _self_check()
