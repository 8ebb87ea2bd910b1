# =============================================================================
# lane_trace.py
# Loop state traces of the lane model
# =============================================================================

import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import bench_cases  # noqa: E402
import lane_back  # noqa: E402
import lane_front  # noqa: E402
import lane_model  # noqa: E402
import resampler_coefficients  # noqa: E402

CASES_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# -----------------------------------------------------------------------------
# Records and their truth
# -----------------------------------------------------------------------------

def load_case(name, directory=CASES_DIRECTORY):
    config = [int(line.split()[0], 16)
              for line in (directory / f"{name}_config.hex").read_text().splitlines()]
    record = [int(line, 16) for line in (directory / f"{name}_adc.hex").read_text().split()]
    bits = np.array([int(line, 16) for line in (directory / f"{name}_bits.hex").read_text().split()])
    return config, record, bits


def lone_carrier_record(name, lane, directory=CASES_DIRECTORY):
    """The case's record rebuilt with one carrier, same draws and noise."""
    case = bench_cases.CASES[name]
    config, _, bits = load_case(name, directory)
    generator = np.random.default_rng(case["seed"])
    signals = []
    for carrier in case["carriers"]:
        sent = bench_cases.periodic_bits(case["symbols"], generator)
        if carrier is None:
            signals.append(None)
            continue
        signals.append(bench_cases.periodic_signal(
            sent, case["symbol_rate"], carrier,
            phase0=generator.uniform(0, 2 * math.pi),
            timing_offset=generator.uniform(0, 1)))
    i, q = bench_cases.gmsk.adc_samples([signals[lane]], case["snr_db"], seed=case["seed"])
    record = [((int(qv) & 0xFFF) << 12) | (int(iv) & 0xFFF) for iv, qv in zip(i, q)]
    return config, record, bits


def case_truth(name):
    """Carrier phase and timing offset of every lane, drawn as build_case draws them."""
    case = bench_cases.CASES[name]
    generator = np.random.default_rng(case["seed"])
    truth = []
    for carrier in case["carriers"]:
        bench_cases.periodic_bits(case["symbols"], generator)
        if carrier is None:
            truth.append(None)
            continue
        phase0 = generator.uniform(0, 2 * math.pi)
        timing_offset = generator.uniform(0, 1)
        truth.append(dict(carrier_hz=carrier, phase0=phase0, timing_offset=timing_offset))
    return truth


# -----------------------------------------------------------------------------
# Traced lane
# -----------------------------------------------------------------------------
# The subclass only reads state at the interpolation, so the traced lane
# gives exactly the bits of the plain model.

class TracedFront(lane_front.LaneFrontEnd):
    def __init__(self, cfg, coefficients=None):
        super().__init__(cfg, coefficients)
        self.unwrapped = self.index
        self.previous_index = self.index
        self.positions = []

    def _interpolate(self):
        self.unwrapped += (self.index - self.previous_index) % lane_front.BUFFER_DEPTH
        self.previous_index = self.index
        position = (self.unwrapped - 4) + self.fraction / (1 << lane_front.STEP_FRACTION_BITS)
        self.positions.append((position, self.next_ontime))
        return super()._interpolate()


def traced_lane(cfg, **options):
    lane = lane_model.LaneModel(cfg, **options)
    front = TracedFront(cfg, resampler_coefficients.resampler_words())
    lane.front = front
    symbols = []
    push = lane.back.push

    def traced_push(sample_i, sample_q, ontime):
        record = push(sample_i, sample_q, ontime)
        if record is not None:
            index = (lane.back.carrier_loop.index - 1) & 3
            x0, y0 = lane_back.derotate(record["filter"][0], record["filter"][1], index)
            symbols.append(dict(x0=x0, y0=y0, decision=record["decision"],
                                lock=record["lock"], bit=record["bit"],
                                carrier=front.phase, frame=front.frame,
                                carrier_integrator=front.carrier_integrator,
                                timing_integrator=front.timing_integrator,
                                count=lane.back.carrier_loop.lock_count,
                                window=lane.back.carrier_loop.window_count))
        return record

    lane.back.push = traced_push
    return lane, symbols


def parse_options(items, version="2.0"):
    """Options given as name=value, with release 1.1's reset TGAIN_ACQ for its lane."""
    options = {}
    for item in items:
        name, value = item.split("=")
        options[name] = int(value, 0)
    options["version"] = lane_model.version_name(version)
    if options["version"] == "1.1":
        options.setdefault("tgain_acq", lane_front.TGAIN_ACQ_RESET_RELEASE_1)
    return options


def split_options(options):
    """Register settings (FrontConfig fields) apart from lane model options."""
    fields = lane_front.FrontConfig.__dataclass_fields__
    options = options or {}
    registers = {key: value for key, value in options.items() if key in fields}
    return registers, {key: value for key, value in options.items() if key not in fields}


def run_start(lane_index, start, symbols, case="workload", data=None, options=None):
    """Run one lane from one record sample and return its trace arrays."""
    config, record, bits = data if data is not None else load_case(case)
    registers, model_options = split_options(options)
    cfg = lane_front.FrontConfig(freq=config[lane_index], decim=config[6], rstep=config[7],
                                 **registers)
    lane, trace = traced_lane(cfg, **model_options)
    frames = int(symbols * frames_per_symbol(config))
    received = []
    emitted_at = []
    for n in range(frames):
        word = record[(start + n) % len(record)]
        out = lane.step(bench_cases.signed12(word & 0xFFF), bench_cases.signed12(word >> 12))
        received.extend(out)
        emitted_at.extend([lane.symbols] * len(out))
    return lane, trace, np.array(received, dtype=int), np.array(emitted_at), config, bits


def frames_per_symbol(config):
    return bench_cases.SAMPLE_RATE * config[10] / 1000.0 / bench_cases.CORE_CLOCK


def align_errors(received, sent):
    """Error flags of the received bits at the best cyclic alignment."""
    if len(received) == 0:
        return np.zeros(0, dtype=bool)
    best = None
    for shift in range(len(sent)):
        expected = np.resize(np.roll(sent, -shift), len(received))
        flags = expected != received
        if best is None or flags.sum() < best.sum():
            best = flags
    return best


# -----------------------------------------------------------------------------
# Per-symbol loop state of one start
# -----------------------------------------------------------------------------

def start_state(lane_index, start, symbols, case, data, truth, options=None):
    """Timing phase, carrier angle, NCO correction, lock and errors per symbol."""
    lane, trace, received, emitted_at, config, bits = run_start(
        lane_index, start, symbols, case, data, options)
    count = config[9]
    sent = bits[lane_index * count:(lane_index + 1) * count]
    flags = align_errors(received, sent) if len(received) >= 64 else np.zeros(len(received), bool)
    symbol_samples = config[10] / 1000.0 / 4
    lane_truth = truth[lane_index]

    ontime = [position for position, flag in lane.front.positions if flag == 1]
    timing = np.array([((start + config[6] * position) / symbol_samples
                        - lane_truth["timing_offset"]) % 1.0 for position in ontime])
    x0 = np.array([s["x0"] for s in trace], dtype=float)
    y0 = np.array([s["y0"] for s in trace], dtype=float)
    correction = np.array([((s["carrier"] - s["frame"] * config[lane_index]) % (1 << 24)) / (1 << 24)
                           for s in trace])
    nco = (lane_truth["phase0"] / (2 * math.pi)
           + lane_truth["carrier_hz"] * start / bench_cases.SAMPLE_RATE - correction) % 1.0
    nco = np.degrees(np.unwrap(nco * 2 * math.pi))
    lock = np.array([s["lock"] for s in trace], dtype=np.int8)
    errors = np.zeros(len(trace), dtype=np.int16)
    for symbol in emitted_at[flags]:
        errors[min(symbol, len(trace)) - 1] += 1
    length = min(len(timing), len(trace), symbols)
    return dict(lock_symbol=-1 if lane.lock_symbol is None else lane.lock_symbol,
                first_bit=int(emitted_at[0]) if len(emitted_at) else -1,
                kicks=lane.kicks,
                bits=len(received), error_count=int(flags.sum()),
                timing=timing[:length].astype(np.float32),
                angle=np.degrees(np.arctan2(y0, x0))[:length].astype(np.float32),
                nco=nco[:length].astype(np.float32),
                timing_integrator=np.array([s["timing_integrator"] for s in trace])[:length].astype(np.int32),
                lock=lock[:length], errors=errors[:length])
