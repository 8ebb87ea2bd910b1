# =============================================================================
# ber_sweep.py
# Lane model bit-error rate against Es/N0
# =============================================================================

import argparse
import functools
import math
import multiprocessing
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import bench_cases  # noqa: E402
import gmsk  # noqa: E402
import lane_front  # noqa: E402
import lane_model  # noqa: E402
import lane_trace  # noqa: E402

SYMBOL_RATE = 2.0e6
CARRIER_HZ = 2.4e6
DECIM = 2
BLOCK = 256


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def band_snr_db(es_n0_db):
    """Carrier over complex noise in the 28.8 MHz band for a given Es/N0."""
    return es_n0_db - 10 * math.log10(gmsk.SAMPLE_RATE / SYMBOL_RATE)


def stimulus(es_n0_db, symbols, seed, stop_sample=None):
    """One carrier in AWGN, random phase and timing, quantized like the bench ADC.

    With stop_sample the carrier ends there and the noise goes on.
    """
    generator = np.random.default_rng(seed)
    bits = generator.integers(0, 2, symbols)
    signal = gmsk.modulate(bits, SYMBOL_RATE, carrier_hz=CARRIER_HZ,
                           phase0=generator.uniform(0, 2 * math.pi),
                           timing_offset=generator.uniform(0, 1))
    if stop_sample is not None:
        signal = signal.copy()
        signal[stop_sample:] = 0
    i, q = gmsk.adc_samples([signal], band_snr_db(es_n0_db), seed=seed + 1)
    return bits, i, q


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def count_errors(received, emitted, sent, settle_bits):
    """Errors after the first settle_bits received bits.

    Returns (bits counted, errors, slips). Bit n is compared with sent bit
    emitted[n] - delay, where emitted[n] is the symbol count when the bit
    left the lane, so the bits missing while the lane is out of lock need no
    special care. The delay is found on the first 64 bits and searched again,
    up to three symbols either way, in a block with more than a quarter of
    its bits wrong, which is counted as a slip.
    """
    received = np.asarray(received)
    emitted = np.asarray(emitted)

    def wrong(delay, first, last):
        index = emitted[first:last] - delay
        valid = (index >= 0) & (index < len(sent))
        return np.count_nonzero(sent[index[valid]] != received[first:last][valid]) + np.count_nonzero(~valid)

    delay = min(range(emitted[0] + 1), key=lambda value: wrong(value, 0, 64))
    counted = errors = slips = 0
    for first in range(settle_bits, len(received), BLOCK):
        last = min(first + BLOCK, len(received))
        count = wrong(delay, first, last)
        if count > (last - first) // 4:
            trial = min((wrong(delay + move, first, last), move) for move in (-3, -2, -1, 1, 2, 3))
            if trial[0] < count:
                count = trial[0]
                delay += trial[1]
                slips += 1
        counted += last - first
        errors += count
    return counted, errors, slips


def make_lane(options):
    registers, model_options = lane_trace.split_options(options)
    cfg = lane_front.FrontConfig(freq=bench_cases.freq_word(CARRIER_HZ), decim=DECIM,
                                 rstep=bench_cases.rstep_word(SYMBOL_RATE, DECIM), **registers)
    return lane_model.LaneModel(cfg, **model_options)


def one_run(job, symbols, settle, options):
    es_n0_db, seed = job
    bits, i, q = stimulus(es_n0_db, symbols, seed)
    lane = make_lane(options)
    received = []
    emitted = []
    losses = 0
    for sample_i, sample_q in zip(i, q):
        was_tracking = lane.tracking
        out = lane.step(int(sample_i), int(sample_q))
        received.extend(out)
        emitted.extend([lane.symbols] * len(out))
        losses += int(was_tracking and not lane.tracking)
    if lane.lock_symbol is None or len(received) < settle + BLOCK:
        return es_n0_db, lane.lock_symbol, losses, 0, 0, 0
    return (es_n0_db, lane.lock_symbol, losses) + count_errors(received, emitted, bits, settle)


# -----------------------------------------------------------------------------
# Carrier removed
# -----------------------------------------------------------------------------

def carrier_off_run(job, symbols, stop_symbol, options):
    """Bits emitted after the carrier ends, until the lane leaves TRACK.

    The carrier ends at stop_symbol plus a seeded draw of 0 to 127 symbols,
    so the end falls anywhere in a lock window. Returns (point, tracking at
    the end, bits, symbols to leave TRACK or None, TRACK entries after).
    """
    es_n0_db, seed = job
    stop_symbol += int(np.random.default_rng(seed + 7).integers(0, 128))
    stop_sample = int(stop_symbol * gmsk.SAMPLE_RATE / SYMBOL_RATE)
    _, i, q = stimulus(es_n0_db, symbols, seed, stop_sample)
    lane = make_lane(options)
    bits = 0
    left = None
    entries = 0
    for sample, (sample_i, sample_q) in enumerate(zip(i, q)):
        if sample == stop_sample:
            stop_count = lane.symbols
            tracking = lane.tracking
        was_tracking = lane.tracking
        out = lane.step(int(sample_i), int(sample_q))
        if sample < stop_sample:
            continue
        if left is None:
            bits += len(out)
            if not lane.tracking:
                left = lane.symbols - stop_count
        elif lane.tracking and not was_tracking:
            entries += 1
    return es_n0_db, tracking, bits, left, entries


def carrier_off_table(points, results):
    print(f"{'Es/N0':>6}  {'runs':>4}  {'tracking':>8}  {'bits mean':>9}  {'bits max':>8}  "
          f"{'held':>4}  {'entries':>7}")
    for point in points:
        mine = [result for result in results if result[0] == point and result[1]]
        bits = [result[2] for result in mine]
        held = sum(result[3] is None for result in mine)
        entries = sum(result[4] for result in mine)
        mean = f"{np.mean(bits):>9.0f}" if bits else f"{'-':>9}"
        most = f"{max(bits):>8}" if bits else f"{'-':>8}"
        count = sum(result[0] == point for result in results)
        print(f"{point:>6.1f}  {count:>4}  {len(mine):>8}  {mean}  {most}  {held:>4}  {entries:>7}")


# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------

def q_function(x):
    return 0.5 * math.erfc(x / math.sqrt(2))


def theory(es_n0_db, alpha=0.68):
    """Usual coherent GMSK approximation, and its doubling by differential decoding."""
    coherent = q_function(math.sqrt(2 * alpha * 10 ** (es_n0_db / 10)))
    return coherent, 2 * coherent * (1 - coherent)


def upper_bound(errors, bits):
    """One-sided 95% upper limit of the error rate (Poisson, 0 to 3 errors exact)."""
    limits = {0: 3.00, 1: 4.74, 2: 6.30, 3: 7.75}
    if bits == 0:
        return float("nan")
    if errors in limits:
        return limits[errors] / bits
    return (errors + 1.645 * math.sqrt(errors) + 1) / bits


def main():
    parser = argparse.ArgumentParser(description="Lane model BER against Es/N0")
    parser.add_argument("--points", default="6,8,10,12,14,16,18,20")
    parser.add_argument("--runs", type=int, default=16)
    parser.add_argument("--symbols", type=int, default=13000)
    parser.add_argument("--settle", type=int, default=600,
                        help="bits after lock left out of the count")
    parser.add_argument("--seed", type=int, default=2600)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--option", action="append", default=[],
                        help="lane model option or register as name=value")
    parser.add_argument("--lane-version", choices=lane_model.VERSION_NAMES, default="2.0")
    parser.add_argument("--carrier-off", type=int, metavar="SYMBOL",
                        help="end the carrier near this symbol and count the bits emitted after it")
    args = parser.parse_args()

    options = lane_trace.parse_options(args.option, args.lane_version)
    points = [float(value) for value in args.points.split(",")]
    jobs = [(point, args.seed + 10 * run) for point in points for run in range(args.runs)]
    if args.carrier_off is not None:
        worker = functools.partial(carrier_off_run, symbols=args.symbols,
                                   stop_symbol=args.carrier_off, options=options)
        with multiprocessing.Pool(args.processes) as pool:
            results = pool.map(worker, jobs, chunksize=1)
        print(f"{args.lane_version} lane, runs of {args.symbols} symbols, seeds {args.seed} + 10 k, "
              f"carrier ended at symbol {args.carrier_off} + 0 to 127")
        carrier_off_table(points, results)
        return

    worker = functools.partial(one_run, symbols=args.symbols, settle=args.settle, options=options)
    with multiprocessing.Pool(args.processes) as pool:
        results = pool.map(worker, jobs, chunksize=1)

    print(f"{args.lane_version} lane, runs of {args.symbols} symbols, seeds {args.seed} + 10 k, "
          f"first {args.settle} bits after lock not counted")
    header = (f"{'Es/N0':>6}  {'runs':>4}  {'no lock':>7}  {'lock med':>8}  {'losses':>6}  {'bits':>9}  "
              f"{'errors':>7}  {'slips':>5}  {'BER':>9}  {'95% upper':>9}  "
              f"{'theory':>9}  {'differential':>12}")
    print(header)
    for point in points:
        mine = [result for result in results if result[0] == point]
        locks = [result[1] for result in mine if result[1] is not None]
        losses = sum(result[2] for result in mine)
        bits = sum(result[3] for result in mine)
        errors = sum(result[4] for result in mine)
        slips = sum(result[5] for result in mine)
        coherent, differential = theory(point)
        rate = errors / bits if bits else float("nan")
        median = int(np.median(locks)) if locks else -1
        print(f"{point:>6.1f}  {len(mine):>4}  {len(mine) - len(locks):>7}  {median:>8}  {losses:>6}  "
              f"{bits:>9}  {errors:>7}  {slips:>5}  {rate:>9.2e}  "
              f"{upper_bound(errors, bits):>9.2e}  {coherent:>9.2e}  {differential:>12.2e}")


if __name__ == "__main__":
    main()
