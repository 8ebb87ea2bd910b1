# =============================================================================
# margin_study.py
# Lane model symbol rate, FREQ pull-in and first window
# =============================================================================

import argparse
import functools
import math
import multiprocessing
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ber_sweep  # noqa: E402
import bench_cases  # noqa: E402
import gmsk  # noqa: E402
import lane_back  # noqa: E402
import lane_front  # noqa: E402
import lane_model  # noqa: E402

SAMPLE_RATE = gmsk.SAMPLE_RATE
ES_N0_DB = 24.0

# -----------------------------------------------------------------------------
# Rates
# -----------------------------------------------------------------------------
# DECIM is the recommended R = ceil(3.6 MHz / rate). 0.1, 0.5 and 2 Msym/s
# take their carriers from bench_cases.CASES, and any other rate in Msym/s
# takes the 2 Msym/s carrier. Each carrier is moved onto its nearest FREQ
# word, so an exact FREQ leaves no residue.

RATES = {
    "0.1": dict(symbol_rate=0.1e6, decim=36, carrier_hz=-1.2e6),
    "0.5": dict(symbol_rate=0.5e6, decim=8, carrier_hz=3.3e6),
    "2": dict(symbol_rate=2.0e6, decim=2, carrier_hz=2.4e6),
}


def recommended_decim(msym):
    return math.ceil(round(3.6 / msym, 9))


def signed_word(hz):
    return int(round(hz * 2 ** 24 / SAMPLE_RATE))


def word_hz(word):
    return word * SAMPLE_RATE / 2 ** 24


def rate_setup(name):
    rate = RATES.get(name) or dict(symbol_rate=float(name) * 1e6,
                                   decim=recommended_decim(float(name)), carrier_hz=2.4e6)
    rstep = bench_cases.rstep_word(rate["symbol_rate"], rate["decim"])
    exact = SAMPLE_RATE * 2 ** 20 / (2 * rate["decim"] * rstep)
    carrier_word = signed_word(rate["carrier_hz"])
    return dict(rate, rstep=rstep, exact_rate=exact, carrier_word=carrier_word)


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def one_run(job, symbols, lock_th):
    name, rate_ppm, freq_percent, seed = job
    setup = rate_setup(name)
    symbol_rate = setup["exact_rate"] * (1 + rate_ppm * 1e-6)
    carrier_hz = word_hz(setup["carrier_word"])

    generator = np.random.default_rng(seed)
    bits = generator.integers(0, 2, symbols)
    signal = gmsk.modulate(bits, symbol_rate, carrier_hz=carrier_hz,
                           phase0=generator.uniform(0, 2 * math.pi),
                           timing_offset=generator.uniform(0, 1))
    band_snr_db = ES_N0_DB - 10 * math.log10(SAMPLE_RATE / symbol_rate)
    adc_i, adc_q = gmsk.adc_samples([signal], band_snr_db, seed=seed + 1)

    freq_error_word = signed_word(freq_percent * 0.01 * setup["exact_rate"])
    freq = (setup["carrier_word"] + freq_error_word) % (1 << 24)
    cfg = lane_front.FrontConfig(freq=freq, decim=setup["decim"], rstep=setup["rstep"])
    lane = lane_model.LaneModel(cfg, lock_th=lock_th)

    received = []
    emitted = []
    losses = 0
    first_symbol_frame = None
    integrator_low = integrator_high = 0
    lowest_window = None
    for sample_i, sample_q in zip(adc_i, adc_q):
        was_tracking = lane.tracking
        out = lane.step(int(sample_i), int(sample_q))
        integrator = lane.front.timing_integrator
        integrator_low = min(integrator_low, integrator)
        integrator_high = max(integrator_high, integrator)

        # Lock-detector windows after the first two, in TRACK
        window = lane.back.carrier_loop.window_total
        if window is not None and was_tracking and lane.symbols > 256:
            lowest_window = window if lowest_window is None else min(lowest_window, window)
        if first_symbol_frame is None and lane.symbols:
            first_symbol_frame = lane.frame - 1
        received.extend(out)
        emitted.extend([lane.symbols] * len(out))
        losses += int(was_tracking and not lane.tracking)

    counted = errors = slips = 0
    if len(received) >= 64:
        counted, errors, slips = ber_sweep.count_errors(received, emitted, bits, 0)
    frames_per_symbol = SAMPLE_RATE / symbol_rate
    return dict(name=name, rate_ppm=rate_ppm, freq_percent=freq_percent, seed=seed,
                freq_error_hz=word_hz(freq_error_word),
                lock_symbol=lane.lock_symbol,
                lock_periods=None if lane.lock_frame is None else lane.lock_frame / frames_per_symbol,
                first_symbol_periods=None if first_symbol_frame is None
                else first_symbol_frame / frames_per_symbol,
                first_decision_periods=None if first_symbol_frame is None
                else (first_symbol_frame + lane.delay) / frames_per_symbol,
                bits=counted, errors=errors, slips=slips, losses=losses,
                integrator_low=integrator_low, integrator_high=integrator_high,
                lowest_window=lowest_window)


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def span(values, form="{:d}"):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return form.format(low) if low == high else f"{form.format(low)}..{form.format(high)}"


# The timing integrator column gives its lowest and highest value over each
# whole run, in 2^-20 CIC samples. The lowest window is the smallest count of
# a lock-detector window that ends in TRACK after symbol 256, 0 for none.

def condition_table(results, key, label):
    print(f"{'rate':>5}  {label:>9}  {'runs':>4}  {'locked':>6}  {'lock symbol':>11}  "
          f"{'lock period':>13}  {'bits min':>8}  {'bits':>6}  {'errors':>6}  {'slips':>5}  "
          f"{'losses':>6}  {'timing integrator':>17}  {'lowest window':>13}")
    conditions = sorted({(r["name"], r[key]) for r in results},
                        key=lambda item: (float(item[0]), item[1]))
    for name, value in conditions:
        mine = [r for r in results if r["name"] == name and r[key] == value]
        locked = [r for r in mine if r["lock_symbol"] is not None]
        print(f"{name:>5}  {value:>+9g}  {len(mine):>4}  {len(locked):>6}  "
              f"{span([r['lock_symbol'] for r in locked]):>11}  "
              f"{span([r['lock_periods'] for r in locked], '{:.1f}'):>13}  "
              f"{min(r['bits'] for r in mine):>8}  {sum(r['bits'] for r in mine):>6}  "
              f"{sum(r['errors'] for r in mine):>6}  {sum(r['slips'] for r in mine):>5}  "
              f"{sum(r['losses'] for r in mine):>6}  "
              f"{min(r['integrator_low'] for r in mine):>+8d}..{max(r['integrator_high'] for r in mine):<+8d}  "
              f"{min((r['lowest_window'] for r in mine if r['lowest_window'] is not None), default=0):>13d}")


def window_table(results):
    print(f"{'rate':>5}  {'runs':>4}  {'first symbol':>12}  {'first decision':>14}  "
          f"{'lock symbol':>11}  {'TRACK entry':>11}")
    for name in sorted({r["name"] for r in results}, key=float):
        mine = [r for r in results if r["name"] == name]
        print(f"{name:>5}  {len(mine):>4}  "
              f"{span([r['first_symbol_periods'] for r in mine], '{:.2f}'):>12}  "
              f"{span([r['first_decision_periods'] for r in mine], '{:.2f}'):>14}  "
              f"{span([r['lock_symbol'] for r in mine if r['lock_symbol'] is not None]):>11}  "
              f"{span([r['lock_periods'] for r in mine if r['lock_periods'] is not None], '{:.2f}'):>11}")


def detail(results):
    for r in results:
        lock = "-" if r["lock_symbol"] is None else f"{r['lock_symbol']} ({r['lock_periods']:.1f})"
        print(f"  {r['name']:>4} ppm {r['rate_ppm']:>+6g} freq {r['freq_percent']:>+5g}% "
              f"({r['freq_error_hz']:>+9.1f} Hz) seed {r['seed']:>5}  lock {lock:<14}  "
              f"bits {r['bits']:>5}  errors {r['errors']:>4}  slips {r['slips']}  losses {r['losses']}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def number_list(text):
    return [float(value) for value in text.split(",")]


def main():
    parser = argparse.ArgumentParser(description="Lane model margins")
    parser.add_argument("study", choices=("rate", "pullin", "window"))
    parser.add_argument("--rates", default="0.1,2")
    parser.add_argument("--ppm", type=number_list, default=[0.0])
    parser.add_argument("--freq-percent", type=number_list, default=[0.0])
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--seed", type=int, default=4100)
    parser.add_argument("--symbols", type=int, default=2400)
    parser.add_argument("--lock-th", type=int, default=lane_back.LOCK_TH_DEFAULT)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--detail", action="store_true")
    args = parser.parse_args()

    names = args.rates.split(",")
    for name in names:
        setup = rate_setup(name)
        print(f"{name} Msym/s: DECIM {setup['decim']}, RSTEP 0x{setup['rstep']:06X}, "
              f"exact rate {setup['exact_rate']:.3f} sym/s, carrier {word_hz(setup['carrier_word']):.1f} Hz")
    print(f"Es/N0 {ES_N0_DB} dB, {args.symbols} symbols, LOCK_TH {args.lock_th}, "
          f"seeds {args.seed} + 10 k")

    jobs = [(name, ppm, percent, args.seed + 10 * run)
            for name in names for ppm in args.ppm for percent in args.freq_percent
            for run in range(args.seeds)]
    worker = functools.partial(one_run, symbols=args.symbols, lock_th=args.lock_th)
    with multiprocessing.Pool(args.processes) as pool:
        results = pool.map(worker, jobs, chunksize=1)

    if args.detail:
        detail(results)
    if args.study == "rate":
        condition_table(results, "rate_ppm", "ppm")
    elif args.study == "pullin":
        condition_table(results, "freq_percent", "FREQ %")
    else:
        window_table(results)


if __name__ == "__main__":
    main()
