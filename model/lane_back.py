# =============================================================================
# lane_back.py
# Bit-true model of matched filter, carrier loop, Viterbi
# =============================================================================
"""Lane back end at the resolution of the RTL's registers.

The model works per resampler output and per symbol. The cycle schedule is in
doc/lane_back_end.rst and in lane_model.py.
"""

from matched_filter_coefficients import decode_word, DELAY_POSITIONS, MAX_WORDS

# -----------------------------------------------------------------------------
# Fixed-point and schedule constants
# -----------------------------------------------------------------------------

SAMPLE_BITS = 16
PRODUCT_SHIFT = 11
ACCUMULATOR_BITS = 22
OUTPUT_SHIFT = 4
OUTPUT_LIMIT = (1 << (SAMPLE_BITS - 1)) - 1

LOCK_WINDOW = 128
LOCK_TH_DEFAULT = 104

METRIC_BITS = 20
TRACEBACK_WORDS = 8
SYMBOLS_PER_WORD = 4
SURVIVOR_WORDS = 256

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, limit):
    return max(-limit, min(limit, value))


# -----------------------------------------------------------------------------
# Matched filter
# -----------------------------------------------------------------------------

class MatchedFilter:
    def __init__(self, words):
        # A set ends with the word whose bit 31 is set or with word
        # MAX_WORDS - 1, whatever that word's bit 31 says.
        self.taps = []
        for word in words[:MAX_WORDS]:
            code, position, select, last = decode_word(word)
            self.taps.append((code, position, select))
            if last:
                break
        self.reset()

    def reset(self):
        self.line = [(0, 0)] * DELAY_POSITIONS
        self.fill = 0

    def push(self, i, q, ontime):
        """Shift one 2-sps sample in; return the filter outputs or None.

        The filters run after every mid-symbol sample, so the on-time sample of
        the symbol filtered is three positions back.
        """
        full = self.fill == DELAY_POSITIONS
        self.fill = min(DELAY_POSITIONS, self.fill + 1)
        self.line = [(wrap(i, SAMPLE_BITS), wrap(q, SAMPLE_BITS))] + self.line[:-1]
        if ontime or not full:
            return None
        rounding = 1 << (OUTPUT_SHIFT - 1)
        accumulators = [rounding, rounding, rounding, rounding]
        for code, position, select in self.taps:
            sample_i, sample_q = self.line[position]
            accumulators[2 * select] += (sample_i * code) >> PRODUCT_SHIFT
            accumulators[2 * select + 1] += (sample_q * code) >> PRODUCT_SHIFT
        outputs = []
        for value in accumulators:
            value = wrap(value, ACCUMULATOR_BITS)
            outputs.append(saturate(value >> OUTPUT_SHIFT, OUTPUT_LIMIT))
        return tuple(outputs)


# -----------------------------------------------------------------------------
# Carrier loop detector and lock detector
# -----------------------------------------------------------------------------

def invert(value):
    """Negation as a bit inversion, -x - 1."""
    return -value - 1


def derotate(re, im, index):
    """Multiply re + j im by j^-index, negating by inversion."""
    if index == 0:
        return re, im
    if index == 1:
        return im, invert(re)
    if index == 2:
        return invert(re), invert(im)
    return invert(im), re


def magnitude(value):
    """One's complement magnitude of a 16-bit value."""
    return invert(value) if value < 0 else value


class CarrierLoop:
    def __init__(self, lock_th=LOCK_TH_DEFAULT, lock_windows=1, exit_windows=1, exit_th=None):
        # lock_windows and exit_windows above 1 and exit_th were studied in
        # the model only and are not in the RTL
        self.lock_th = lock_th
        self.lock_windows = lock_windows
        self.exit_windows = exit_windows
        self.exit_th = lock_th if exit_th is None else exit_th
        self.reset()

    def reset(self):
        self.index = 0
        self.lock_count = 0
        self.window_count = 0
        self.lock_detect = 0
        self.window_total = None
        self.passed_windows = 0
        self.failed_windows = 0

    def symbol(self, c0_i, c0_q, c1_i, c1_q):
        """Return (decision, metric_c0, metric_c1) for one filter output.

        decision is +1 when the derotated C0 output lies counter-clockwise of
        the real axis for a positive real part (or clockwise for a negative
        one), -1 in the opposite case and 0 when either part is zero.
        """
        x0, y0 = derotate(c0_i, c0_q, self.index)
        w_re, w_im = derotate(c1_i, c1_q, self.index)
        x1 = invert(w_im)
        self.index = (self.index + 1) & 3

        if x0 == 0 or y0 == 0:
            decision = 0
        elif (x0 > 0) == (y0 > 0):
            decision = 1
        else:
            decision = -1

        in_lock = magnitude(x0) > (magnitude(y0) >> 1)
        self.lock_count += int(in_lock)
        self.window_count += 1
        self.window_total = None
        if self.window_count == LOCK_WINDOW:
            threshold = self.exit_th if self.lock_detect else self.lock_th
            passed = self.lock_count >= threshold
            self.passed_windows = self.passed_windows + 1 if passed else 0
            self.failed_windows = 0 if passed else self.failed_windows + 1
            if self.lock_detect:
                self.lock_detect = int(self.failed_windows < self.exit_windows)
            else:
                self.lock_detect = int(self.passed_windows >= self.lock_windows)
            self.window_total = self.lock_count
            self.lock_count = 0
            self.window_count = 0
        return decision, x0, x1


# -----------------------------------------------------------------------------
# Viterbi detector
# -----------------------------------------------------------------------------

class Viterbi:
    """Four states {b[n], b[n-1]}, b = +1 coded 0 and b = -1 coded 1.

    The branch metric is b[n] * (x0 + b[n-1] * b[n-2] * x1). Survivor bits
    are packed four symbols to a 16-bit word, and every fourth symbol a
    traceback over eight words from state 0 decodes the four symbols of
    the ninth word back.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.metrics = [0, 0, 0, 0]
        self.symbol_index = 0
        self.nibbles = []
        self.memory = {}
        self.words_written = 0
        self.pending_bits = []
        self.output_bits = []

    def add_compare_select(self, x0, x1):
        plus = x0 + x1
        minus = x0 - x1
        new_metrics = [0, 0, 0, 0]
        decisions = 0
        for state in range(4):
            newest = state >> 1
            previous = state & 1
            # Branch for b[n-2] = +1 and for b[n-2] = -1
            same = plus if previous == 0 else minus
            other = minus if previous == 0 else plus
            if newest:
                same, other = -same, -other
            candidate0 = wrap(self.metrics[previous << 1] + same, METRIC_BITS)
            candidate1 = wrap(self.metrics[(previous << 1) | 1] + other, METRIC_BITS)
            if wrap(candidate0 - candidate1, METRIC_BITS) < 0:
                new_metrics[state] = candidate1
                decisions |= 1 << state
            else:
                new_metrics[state] = candidate0
        self.metrics = new_metrics
        return decisions

    def traceback(self, newest_word):
        state = 0
        for back in range(TRACEBACK_WORDS):
            word = self.memory[(newest_word - back) % SURVIVOR_WORDS]
            for nibble in range(SYMBOLS_PER_WORD - 1, -1, -1):
                bit = (word >> (4 * nibble + state)) & 1
                state = ((state & 1) << 1) | bit
        word = self.memory[(newest_word - TRACEBACK_WORDS) % SURVIVOR_WORDS]
        decoded = [0] * SYMBOLS_PER_WORD
        for nibble in range(SYMBOLS_PER_WORD - 1, -1, -1):
            decoded[nibble] = 1 - ((state >> 1) ^ (state & 1))
            bit = (word >> (4 * nibble + state)) & 1
            state = ((state & 1) << 1) | bit
        return decoded

    def symbol(self, x0, x1):
        """Run one symbol; return the bit emitted with it, or None."""
        decisions = self.add_compare_select(x0, x1)

        emitted = None
        if self.pending_bits:
            emitted = self.pending_bits.pop(0)

        self.nibbles.append(decisions)
        if len(self.nibbles) == SYMBOLS_PER_WORD:
            word = 0
            for position, nibble in enumerate(self.nibbles):
                word |= nibble << (4 * position)
            address = (self.symbol_index >> 2) % SURVIVOR_WORDS
            self.memory[address] = word
            self.nibbles = []
            self.words_written += 1
            if self.words_written > TRACEBACK_WORDS:
                self.pending_bits = self.traceback(address)
        self.symbol_index += 1
        return emitted


# -----------------------------------------------------------------------------
# Back end
# -----------------------------------------------------------------------------

class LaneBackEnd:
    """Matched filter, carrier loop detector and Viterbi in series.

    push() takes one resampler output and returns a dict for a completed
    symbol (decision, metrics, lock, bit) or None.
    """

    def __init__(self, words, lock_th=LOCK_TH_DEFAULT, lock_windows=1, exit_windows=1,
                 exit_th=None):
        self.matched_filter = MatchedFilter(words)
        self.carrier_loop = CarrierLoop(lock_th, lock_windows, exit_windows, exit_th)
        self.viterbi = Viterbi()

    def reset(self):
        self.matched_filter.reset()
        self.carrier_loop.reset()
        self.viterbi.reset()

    def push(self, i, q, ontime):
        outputs = self.matched_filter.push(i, q, ontime)
        if outputs is None:
            return None
        decision, x0, x1 = self.carrier_loop.symbol(*outputs)
        bit = self.viterbi.symbol(x0, x1)
        return {
            "filter": outputs,
            "decision": decision,
            "metric_c0": x0,
            "metric_c1": x1,
            "lock": self.carrier_loop.lock_detect,
            "window": self.carrier_loop.window_total,
            "bit": bit,
        }
