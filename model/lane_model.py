# =============================================================================
# lane_model.py
# Full lane model from ADC samples to detected bits
# =============================================================================
"""One lane from the start pulse on: LaneFrontEnd, then LaneBackEnd.

step() takes one ADC sample (one four-cycle frame) and returns the bits that
the lane emits in that frame. The carrier decision of a symbol reaches the
front end in the frame in which the RTL presents cl_dec_valid. The lock
detector moves the sequencer between ACQUIRE and TRACK in that frame too, in
the decision cycle itself, so the decision still uses the carrier gains of
the previous state and the timing loop uses the new gains from the next
frame on.
"""

from lane_back import LaneBackEnd, LOCK_TH_DEFAULT
from lane_front import FrontConfig, LaneFrontEnd, TGAIN_ACQ_RESET_RELEASE_1
from matched_filter_coefficients import matched_filter_words
from resampler_coefficients import resampler_words

# -----------------------------------------------------------------------------
# Back-end timing in frames
# -----------------------------------------------------------------------------

# rs_valid arrives in slot 2. The filter's first coefficient read is in slot 2
# of the next frame, mf_valid follows in slot 3 of read frame + words / 2 + 1
# and cl_dec_valid four cycles later.
RS_SLOT = 2


def decision_delay_frames(word_count):
    pairs = (word_count + 1) // 2
    first_read = 0 if RS_SLOT < 2 else 1
    return first_read + pairs + 2


# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------

# Bits held after TRACK entry, in symbols. Release 1.2 is lane 2.0 with
# TGAIN_ACQ 0xD3 at reset, so it needs no name of its own.
TRACK_BLANK = {"2.0": 128, "1.1": 0}

# Names of the ECO period, kept for the commands in the run records
VERSION_ALIASES = {"eco": "2.0", "frozen": "1.1"}
VERSION_NAMES = tuple(TRACK_BLANK) + tuple(VERSION_ALIASES)


def version_name(version):
    """The lane version that a name or an alias of it stands for."""
    version = VERSION_ALIASES.get(version, version)
    if version not in TRACK_BLANK:
        raise ValueError(f"unknown lane version {version!r}")
    return version


class LaneModel:
    """One lane, by default revision 2.0's at its register reset values.

    version "2.0" holds the bits of the first 128 symbols in TRACK, and the
    default FrontConfig carries its TGAIN_ACQ reset value 0xD2. version "1.1"
    is the lane of release 1.1, bit-true to its RTL when the configuration
    holds that release's reset value of TGAIN_ACQ::

        LaneModel(FrontConfig(..., tgain_acq=TGAIN_ACQ_RESET_RELEASE_1), version="1.1")

    Without cfg the 1.1 version takes that setting by itself. Release 1.2's
    lane is version "2.0" with tgain_acq=TGAIN_ACQ_RESET_RELEASE_1. The names
    "eco" and "frozen" stand for "2.0" and "1.1". An explicit track_blank
    overrides the version's hold. half_symbol_kick, lock_windows above 1,
    exit_windows above 1 and exit_th are changes studied in the model only
    (runs 27 and 28) and are off by default.
    """

    def __init__(self, cfg=None, lock_th=LOCK_TH_DEFAULT, resampler=None, matched=None,
                 half_symbol_kick=None, lock_windows=1, track_blank=None, exit_windows=1,
                 exit_th=None, version="2.0"):
        version = version_name(version)
        if cfg is None:
            cfg = FrontConfig() if version == "2.0" else FrontConfig(
                tgain_acq=TGAIN_ACQ_RESET_RELEASE_1)
        self.cfg = cfg
        self.version = version
        matched = matched if matched is not None else matched_filter_words()
        resampler = resampler if resampler is not None else resampler_words()
        self.front = LaneFrontEnd(self.cfg, resampler)
        self.back = LaneBackEnd(matched, lock_th, lock_windows, exit_windows, exit_th)
        self.half_symbol_kick = half_symbol_kick
        self.track_blank = TRACK_BLANK[version] if track_blank is None else track_blank
        self.kicks = 0
        self.track_symbols = 0
        self.delay = decision_delay_frames(len(self.back.matched_filter.taps))
        self.frame = 0
        self.tracking = False
        self.pending = []
        self.symbols = 0
        self.lock_frame = None
        self.lock_symbol = None

    def step(self, adc_i, adc_q):
        """One ADC sample; return the list of bits emitted in this frame."""
        for sample_i, sample_q, ontime in self.front.step(adc_i, adc_q):
            record = self.back.push(sample_i, sample_q, ontime)
            if record is not None:
                self.symbols += 1
                self.pending.append((self.frame + self.delay, record))

        bits = []
        while self.pending and self.pending[0][0] == self.frame:
            record = self.pending.pop(0)[1]
            # The carrier gains of this decision were sampled the cycle
            # before, when the sequencer had not yet seen the lock change
            self.front.apply_decision(record["decision"])
            if self._kick_due(record):
                self.front.skip_half_symbol()
                self.kicks += 1
            self.tracking = bool(record["lock"])
            if self.tracking and self.lock_frame is None:
                self.lock_frame = self.frame
                self.lock_symbol = self.symbols
            self.front.tracking = self.tracking
            # Lock changes only at window ends, so a hold of 128 symbols ends
            # exactly at the first window end that keeps the lane in TRACK.
            # The RTL needs one flop for it.
            self.track_symbols = self.track_symbols + 1 if self.tracking else 0
            blanked = self.track_symbols <= self.track_blank
            if self.tracking and record["bit"] is not None and not blanked:
                bits.append(record["bit"])
        self.frame += 1
        return bits

    def _kick_due(self, record):
        """Half-symbol timing kick after a lock window with a low count in ACQUIRE.

        Near half a symbol from lock the timing detector's mean output nears
        zero and the loop can stay there for hundreds of symbols, while the
        lock count falls well below LOCK_TH. Moving the on-time flag by one
        output leaves such a lane near the right timing.
        """
        if self.half_symbol_kick is None or self.tracking or record["lock"]:
            return False
        return record["window"] is not None and record["window"] < self.half_symbol_kick


def demodulate(adc_i, adc_q, cfg=None, lock_th=LOCK_TH_DEFAULT, version="2.0"):
    """Run a whole record; return (bits, lane) with the lane for inspection."""
    lane = LaneModel(cfg, lock_th, version=version)
    bits = []
    for sample_i, sample_q in zip(adc_i, adc_q):
        bits.extend(lane.step(int(sample_i), int(sample_q)))
    return bits, lane
