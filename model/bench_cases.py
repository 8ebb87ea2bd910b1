# =============================================================================
# bench_cases.py
# Writes the chip testbench stimulus and expected bits
# =============================================================================
"""Generate the chip testbench cases in tests/cases.

Every record is periodic: it holds a whole number of symbols, the bit
sequence advances the phase by a multiple of 2*pi, and every carrier makes a
whole number of cycles, so the ADC model can loop it without a seam. Every
cyclic 32-bit window of a bit sequence occurs once, so the bench can align
the first bits after lock without ambiguity.

Files per case:
  NAME_adc.hex     one sample a line, {q[11:0], i[11:0]}
  NAME_bits.hex    one transmitted bit a line, lanes concatenated
  NAME_config.hex  32-bit words, see CONFIG_FIELDS
  NAME_state.hex   lane model state at the bench's reads, see write_state

coefficients.hex holds the coefficient image, as model/coefficients.py writes
it.

--lane picks the lane model for the state and start files. 2.0, the default,
is revision 2.0's lane: bits held for 128 symbols after TRACK entry and
TGAIN_ACQ 0xD2 from reset. 1.1 is release 1.1's lane at its reset value
0xD3, and its files go to the folder given by --out. The records, bits and
configurations are the same for both.
"""

import argparse
import math
import multiprocessing
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import byte_stream  # noqa: E402
import coefficients  # noqa: E402
import gmsk  # noqa: E402
import lane_front  # noqa: E402
import lane_model  # noqa: E402

SAMPLE_RATE = gmsk.SAMPLE_RATE
CORE_CLOCK = 4 * SAMPLE_RATE
GUARD_SYMBOLS = gmsk.PULSE_SPAN + 1

CONFIG_FIELDS = [
    "freq_lane0", "freq_lane1", "freq_lane2",
    "true_freq_lane0", "true_freq_lane1", "true_freq_lane2",
    "decim", "rstep", "samples", "bits_per_lane", "symbol_cycles_milli",
]

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
# Carriers are None for an unused lane. freq_error_hz is added to the word
# programmed into FREQ, so the carrier loop must pull in the rest.

CASES = {
    "workload": dict(symbol_rate=2.0e6, symbols=1000, decim=2, snr_db=8.0,
                     carriers=[-9.6e6, 0.0, 9.6e6], freq_error_hz=0.0, seed=11),
    "low_rate": dict(symbol_rate=0.1e6, symbols=128, decim=36, snr_db=3.0,
                     carriers=[None, -1.2e6, None], freq_error_hz=0.0, seed=12),
    "mid_rate": dict(symbol_rate=0.5e6, symbols=250, decim=8, snr_db=5.0,
                     carriers=[None, None, 3.3e6], freq_error_hz=6.0e3, seed=13),
}


# -----------------------------------------------------------------------------
# Lane versions
# -----------------------------------------------------------------------------

# TGAIN_ACQ at reset
TGAIN_ACQ = {
    "2.0": lane_front.TGAIN_ACQ_RESET,
    "1.1": lane_front.TGAIN_ACQ_RESET_RELEASE_1,
}
SETTINGS = sorted(set(TGAIN_ACQ.values()))


def lane_run(lane, config, version, tgain_acq=None):
    """Lane model of one version on the lane's configuration words."""
    version = lane_model.version_name(version)
    cfg = lane_front.FrontConfig(freq=config[lane], decim=config[6], rstep=config[7],
                                 tgain_acq=tgain_acq or TGAIN_ACQ[version])
    return lane_model.LaneModel(cfg, version=version)


def read_words(path):
    return [int(line.split()[0], 16) for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("//")]


def freq_word(hz):
    return int(round(hz * 2 ** 24 / SAMPLE_RATE)) % (1 << 24)


def rstep_word(symbol_rate, decim):
    samples_per_output = SAMPLE_RATE / symbol_rate / 2.0 / decim
    return int(samples_per_output * 2 ** 20) & 0xFFFFFF


# -----------------------------------------------------------------------------
# Bit sequences
# -----------------------------------------------------------------------------

def periodic_bits(count, generator):
    """Random bits whose phase steps sum to a multiple of 2*pi."""
    while True:
        bits = generator.integers(0, 2, count)
        steps = int(np.sum(2 * bits - 1))
        if steps % 4 != 0:
            bits[int(generator.integers(0, count))] ^= 1
            steps = int(np.sum(2 * bits - 1))
        if steps % 4 == 0 and byte_stream.is_unambiguous(list(bits)):
            return bits


def periodic_signal(bits, symbol_rate, carrier_hz, phase0, timing_offset):
    samples_per_symbol = SAMPLE_RATE / symbol_rate
    extended = np.concatenate((bits[-GUARD_SYMBOLS:], bits, bits[:GUARD_SYMBOLS]))
    first = int(round(GUARD_SYMBOLS * samples_per_symbol))
    length = int(round(len(bits) * samples_per_symbol))
    baseband = gmsk.modulate(extended, symbol_rate, timing_offset=timing_offset,
                             num_samples=first + length, phase0=phase0)
    n = np.arange(length)
    carrier = np.exp(2j * math.pi * carrier_hz * n / SAMPLE_RATE)
    return baseband[first:] * carrier


# -----------------------------------------------------------------------------
# Writer
# -----------------------------------------------------------------------------

def build_case(name, case, directory):
    generator = np.random.default_rng(case["seed"])
    symbol_rate = case["symbol_rate"]
    symbols = case["symbols"]
    samples = symbols * SAMPLE_RATE / symbol_rate
    assert abs(samples - round(samples)) < 1e-6, name
    samples = int(round(samples))

    signals = []
    lane_bits = []
    for carrier in case["carriers"]:
        bits = periodic_bits(symbols, generator)
        lane_bits.append(bits)
        if carrier is None:
            continue
        cycles = carrier * samples / SAMPLE_RATE
        assert abs(cycles - round(cycles)) < 1e-6, (name, carrier)
        signals.append(periodic_signal(bits, symbol_rate, carrier,
                                       phase0=generator.uniform(0, 2 * math.pi),
                                       timing_offset=generator.uniform(0, 1)))

    i, q = gmsk.adc_samples(signals, case["snr_db"], seed=case["seed"])

    adc_lines = ["%06x" % (((int(qv) & 0xFFF) << 12) | (int(iv) & 0xFFF))
                 for iv, qv in zip(i, q)]
    (directory / f"{name}_adc.hex").write_text("\n".join(adc_lines) + "\n")

    bit_lines = ["%x" % bit for bits in lane_bits for bit in bits]
    (directory / f"{name}_bits.hex").write_text("\n".join(bit_lines) + "\n")

    programmed = [0 if c is None else freq_word(c + case["freq_error_hz"])
                  for c in case["carriers"]]
    true_words = [0 if c is None else freq_word(c) for c in case["carriers"]]
    symbol_cycles = int(round(1000 * CORE_CLOCK / symbol_rate))
    values = programmed + true_words + [
        case["decim"], rstep_word(symbol_rate, case["decim"]), samples, symbols,
        symbol_cycles,
    ]
    assert len(values) == len(CONFIG_FIELDS)
    config_lines = ["%08x  // %s" % (value, field)
                    for value, field in zip(values, CONFIG_FIELDS)]
    (directory / f"{name}_config.hex").write_text("\n".join(config_lines) + "\n")
    return samples


# -----------------------------------------------------------------------------
# Lane state at the bench's reads
# -----------------------------------------------------------------------------
# The bench restarts the record at record_start on an adc_clk edge and writes
# LANE_RUN in the next frame. The lanes take record sample record_start +
# first_sample first, which was found by matching lane 0's FREQ_EST and
# BIT_COUNT over the model's start samples. A check reads FREQ_EST, from its
# lowest byte, in a frame that starts at the given ADC sample count after the
# restart, and BIT_COUNT four frames later. The window holds the model's
# values over the frames in which the capture can fall.
#
# Revision 2.0's lane holds its first 128 bits in TRACK and sends its 96th
# bit near sample 7,030 of the workload, so its checks come later than
# release 1.1's. A check that names a TGAIN_ACQ setting reads the lane during
# ACQUIRE, and its window must share no value with the model at the other
# setting. Lane 0's configuration is read at 0xD3, written on a mirror lane,
# and at 0xD2, and once more at sample 1,500 in the reset_soft run, where
# the lane starts from a soft reset with no TGAIN_ACQ write.
#
# A tie check reads a lane whose timing detector has seen a mid output with
# x_mid + x_on = 0 and x_mid != x_on, where the error must be 0. The window
# must then share no value with that of a detector that takes the sign of
# x_mid - x_on at a tie, so the read shows whether the tie moved the loop.

STATE = {
    "1.1": {
        "workload": dict(record_start=6160, first_sample=36,
                         checks=[(0, 6000), (1, 6500), (2, 7000),
                                 (0, 11000), (1, 11500), (2, 12000), (0, 14500)],
                         freq_frames=range(-3, 5), count_frames=range(169, 177)),
        "mid_rate": dict(record_start=6000, first_sample=36,
                         checks=[(2, 28000), (2, 31000)],
                         freq_frames=range(-3, 5), count_frames=range(169, 177)),
    },
    "2.0": {
        "workload": dict(record_start=6160, first_sample=36,
                         checks=[(0, 7500), (1, 8000), (2, 8500),
                                 (0, 12500), (1, 13000), (2, 13500), (0, 16000),
                                 (0, 1300, 0xD3), (0, 1800, 0xD2), (1, 3000),
                                 (0, 1500, 0xD2)],
                         ties=[(1, 3000)],
                         freq_frames=range(-3, 5), count_frames=range(169, 177)),
        "mid_rate": dict(record_start=6000, first_sample=36,
                         checks=[(2, 36000), (2, 39000)],
                         freq_frames=range(-3, 5), count_frames=range(169, 177)),
    },
}


def signed12(value):
    return value - 4096 if value & 0x800 else value


def watch_ties(front, ties, as_error):
    """List the frames of detector ties, and optionally take each tie as an error."""
    detect = front._detect

    def detect_and_watch(frame, value, ontime):
        ontime_turn = front.cross_ontime
        detect(frame, value, ontime)
        if ontime:
            return
        (current_i, current_q), (previous_i, previous_q) = \
            front.detector_current, front.detector_previous
        turn = current_q * previous_i - current_i * previous_q
        if turn + ontime_turn == 0 and turn != ontime_turn:
            ties.append(frame)
            if as_error:
                front.timing_errors.append((frame + 2, 1 if turn > ontime_turn else -1))

    front._detect = detect_and_watch


def state_trace(lane, config, record, first, frames, version, tgain_acq=None,
                ties=None, tie_error=False):
    model = lane_run(lane, config, version, tgain_acq)
    if ties is not None:
        watch_ties(model.front, ties, tie_error)
    freq_est = []
    bit_count = []
    bits = 0
    for n in range(frames):
        word = record[(first + n) % len(record)]
        bits += len(model.step(signed12(word & 0xFFF), signed12(word >> 12)))
        freq_est.append(model.front.freq_est)
        bit_count.append(bits & 0xFFFF)
    return freq_est, bit_count


def write_state(name, state, directory, version):
    config = read_words(directory / f"{name}_config.hex")
    record = read_words(directory / f"{name}_adc.hex")
    last = max(check[1] for check in state["checks"]) + max(state["count_frames"]) + 1
    first = state["record_start"] + state["first_sample"]
    windows = len(state["freq_frames"])
    assert windows == len(state["count_frames"]), name
    words = [state["record_start"], len(state["checks"]), windows]
    for lane, target, *setting in state["checks"]:
        tgain_acq = setting[0] if setting else None
        ties = []
        freq_est, bit_count = state_trace(lane, config, record, first, last, version, tgain_acq,
                                          ties)
        window = [freq_est[target + k] for k in state["freq_frames"]]
        if tgain_acq is not None:
            other, = set(SETTINGS) - {tgain_acq}
            contrast, _ = state_trace(lane, config, record, first, target + 5, version, other)
            assert not set(window) & {contrast[target + k] for k in state["freq_frames"]}, \
                (name, lane, target)
        if (lane, target) in state.get("ties", []):
            ties = [frame for frame in ties if frame < target + min(state["freq_frames"])]
            assert ties, (name, lane, target)
            contrast, _ = state_trace(lane, config, record, first, target + 5, version,
                                      ties=[], tie_error=True)
            assert not set(window) & {contrast[target + k] for k in state["freq_frames"]}, \
                (name, lane, target)
            print(f"{name}: lane {lane} detector ties before sample {target} at frames {ties}")
        words += [lane, target]
        words += window
        words += [bit_count[target + k] for k in state["count_frames"]]
    (directory / f"{name}_state.hex").write_text("".join("%08x\n" % word for word in words))


# -----------------------------------------------------------------------------
# Lane start samples
# -----------------------------------------------------------------------------
# The bench starts a lane in a reset or restart run so that its first sample
# is one of these. From a few record samples the loops lock in a state that
# gives a short error burst, or lock late, so every start listed here and the
# next margin - 1 samples must give every lane a lock and error-free bits for
# the whole span.

STARTS = {
    "workload": dict(count=8, margin=5, symbols=900),
}


def lane_errors(args):
    """Bit errors after lock of one lane from one start, or None without lock."""
    lane, start, config, record, sent, symbols, version = args
    model = lane_run(lane, config, version)
    frames = int(symbols * SAMPLE_RATE * config[10] / 1000.0 / CORE_CLOCK)
    bits = []
    for n in range(frames):
        word = record[(start + n) % len(record)]
        bits.extend(model.step(signed12(word & 0xFFF), signed12(word >> 12)))
    if model.lock_symbol is None or len(bits) < 64:
        return None
    received = np.array(bits)
    best = None
    for shift in range(len(sent)):
        expected = np.resize(np.roll(sent, -shift), len(received))
        errors = int(np.count_nonzero(expected != received))
        best = errors if best is None else min(best, errors)
    return best


def write_starts(name, starts, directory, version, processes):
    config = read_words(directory / f"{name}_config.hex")
    record = read_words(directory / f"{name}_adc.hex")
    bits = np.array(read_words(directory / f"{name}_bits.hex"))
    symbols = config[9]
    lanes = [lane for lane, carrier in enumerate(CASES[name]["carriers"]) if carrier is not None]
    chosen = []
    with multiprocessing.Pool(processes) as pool:
        for slot in range(starts["count"]):
            start = slot * len(record) // starts["count"]
            while True:
                jobs = [(lane, (start + k) % len(record), config, record,
                         bits[lane * symbols:(lane + 1) * symbols], starts["symbols"], version)
                        for lane in lanes for k in range(starts["margin"])]
                results = pool.map(lane_errors, jobs)
                if all(result == 0 for result in results):
                    break
                start += starts["margin"]
            chosen.append(start % len(record))
    (directory / f"{name}_starts.hex").write_text("".join("%x\n" % start for start in chosen))
    return chosen


def write_coefficients(directory):
    words = coefficients.memory_words()
    lines = [f"// Coefficient memory image, {len(words)} words from address 0",
             f"// 0-255 resampler (word 8p + t), 256-{len(words) - 1} matched filter"]
    lines += ["%08x" % word for word in words]
    (directory / "coefficients.hex").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    root = pathlib.Path(__file__).resolve().parent.parent
    parser.add_argument("--lane", choices=sorted(TGAIN_ACQ), default="2.0")
    parser.add_argument("--out", type=pathlib.Path,
                        help="output folder (default tests/cases, for lane 2.0 only)")
    parser.add_argument("--jobs", type=int, default=4, help="processes for the start search")
    args = parser.parse_args()
    if args.out is None and args.lane != "2.0":
        parser.error("--out is needed for a lane other than 2.0")
    directory = args.out if args.out is not None else root / "tests" / "cases"
    directory.mkdir(parents=True, exist_ok=True)

    write_coefficients(directory)
    for name, case in CASES.items():
        samples = build_case(name, case, directory)
        print(f"{name}: {samples} samples, {case['symbols']} bits per lane")
    for name, state in STATE[args.lane].items():
        write_state(name, state, directory, args.lane)
        print(f"{name}: {len(state['checks'])} lane state checks")
    for name, starts in STARTS.items():
        chosen = write_starts(name, starts, directory, args.lane, args.jobs)
        print(f"{name}: lane start samples {chosen}")


if __name__ == "__main__":
    main()
