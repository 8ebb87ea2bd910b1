# =============================================================================
# acquisition_study.py
# Lane loop states over many record starts
# =============================================================================

import argparse
import functools
import multiprocessing
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import lane_model  # noqa: E402
import lane_trace  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
REFERENCE_SWEEP = ROOT / "build" / "acquisition" / "base.npz"
TRACE_FIELDS = ("timing", "angle", "nco", "timing_integrator", "lock", "errors")


# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def case_data(case, alone=None):
    if alone is None:
        return lane_trace.load_case(case), lane_trace.case_truth(case)
    return lane_trace.lone_carrier_record(case, alone), lane_trace.case_truth(case)


def one_start(job, case, symbols, options, alone=None):
    lane, start = job
    data, truth = case_data(case, alone)
    return lane_trace.start_state(lane, start, symbols, case, data, truth, options)


def sweep_jobs(case, step, subset=None, clean_every=None):
    """Every step-th start of every lane, or the failing starts of an earlier
    sweep together with every clean_every-th of its clean starts."""
    _, record, _ = lane_trace.load_case(case)
    truth = lane_trace.case_truth(case)
    if subset is not None:
        earlier = np.load(subset)
        no_lock, errors = failing(earlier)
        bad = no_lock | errors
        keep = bad | (np.cumsum(~bad) % clean_every == 0) & ~bad
        return [(int(lane), int(start)) for lane, start
                in zip(earlier["lane"][keep], earlier["start"][keep])]
    lanes = [lane for lane, item in enumerate(truth) if item is not None]
    return [(lane, start) for lane in lanes for start in range(0, len(record), step)]


def sweep(case, jobs, symbols, options, processes, alone=None):
    worker = functools.partial(one_start, case=case, symbols=symbols, options=options,
                               alone=alone)
    with multiprocessing.Pool(processes) as pool:
        results = pool.map(worker, jobs, chunksize=16)

    table = dict(lane=np.array([job[0] for job in jobs]), start=np.array([job[1] for job in jobs]))
    for key in ("lock_symbol", "first_bit", "bits", "error_count", "kicks"):
        table[key] = np.array([result[key] for result in results])
    for key in TRACE_FIELDS:
        block = np.zeros((len(jobs), symbols), dtype=results[0][key].dtype)
        for row, result in enumerate(results):
            values = result[key]
            block[row, :len(values)] = values
            block[row, len(values):] = values[-1] if len(values) else 0
        table[key] = block
    return table


def failing(table):
    no_lock = (table["lock_symbol"] < 0) | (table["bits"] < 64)
    return no_lock, ~no_lock & (table["error_count"] > 0)


# -----------------------------------------------------------------------------
# Classes of failing starts
# -----------------------------------------------------------------------------
# The timing reference of a lane is the circular mean of the on-time phase
# over the last 100 symbols of its clean starts. The bits of the first
# TRACEBACK_SYMBOLS symbols after lock were decided in ACQUIRE.

TRACEBACK_SYMBOLS = 36
CLASSES = [
    ("hang-up", "no lock, timing held near half a symbol"),
    ("no lock", "no lock, other"),
    ("lock lost", "lock raised, then dropped after one window"),
    ("early, timing", "errors only in bits decided in ACQUIRE, timing 0.15 symbol or more off at lock"),
    ("early, carrier", "errors only in bits decided in ACQUIRE, timing settled at lock"),
    ("late, timing", "errors in TRACK with the timing 0.15 symbol or more off"),
    ("carrier slip", "errors in TRACK after an NCO step of 60 degrees or more"),
    ("late, other", "errors in TRACK with both loops settled"),
]


def timing_references(table):
    phase = table["timing"]
    reference = np.zeros(table["lane"].max() + 1)
    no_lock, errors = failing(table)
    for lane in np.unique(table["lane"]):
        mine = (table["lane"] == lane) & ~(no_lock | errors)
        tail = np.exp(2j * np.pi * phase[mine, -100:]).mean(axis=1)
        reference[lane] = np.angle(tail.mean()) / (2 * np.pi)
    return reference


def timing_error(table, reference=None):
    if reference is None:
        reference = timing_references(table)
    return (table["timing"] - reference[table["lane"]][:, None] + 0.5) % 1.0 - 0.5


def classify(table, reference=None):
    """Class index of every start, -1 for a clean start."""
    no_lock, errors = failing(table)
    offset = timing_error(table, reference)
    classes = np.full(len(no_lock), -1)
    last = offset.shape[1] - 1
    for row in np.where(no_lock | errors)[0]:
        lock = table["lock_symbol"][row]
        flags = table["lock"][row]
        if no_lock[row]:
            held = np.median(np.abs(offset[row])) > 0.3
            classes[row] = 0 if held else 1
            continue
        if np.any((flags[1:] == 0) & (flags[:-1] == 1)):
            classes[row] = 2
            continue
        wrong = np.where(table["errors"][row] > 0)[0]
        at_lock = abs(offset[row, min(lock, last)])
        if wrong[-1] - lock < TRACEBACK_SYMBOLS:
            classes[row] = 3 if at_lock >= 0.15 else 4
            continue
        late = wrong[wrong - lock >= TRACEBACK_SYMBOLS]
        nco = table["nco"][row]
        step = np.abs(nco[lock:] - nco[-1]).max() >= 60
        if np.abs(offset[row, late]).max() >= 0.15:
            classes[row] = 5
        elif step:
            classes[row] = 6
        else:
            classes[row] = 7
    return classes


def class_table(table, reference=None):
    classes = classify(table, reference)
    print(f"{'class':<15}  {'lane 0':>6}  {'lane 1':>6}  {'lane 2':>6}  {'all':>5}")
    for index, (name, _) in enumerate(CLASSES):
        counts = [np.count_nonzero((classes == index) & (table["lane"] == lane)) for lane in range(3)]
        print(f"{name:<15}  {counts[0]:>6}  {counts[1]:>6}  {counts[2]:>6}  {sum(counts):>5}")
    print(f"{'failing':<15}  " + "  ".join(
        f"{np.count_nonzero((classes >= 0) & (table['lane'] == lane)):>6}" for lane in range(3))
        + f"  {np.count_nonzero(classes >= 0):>5}")
    return classes


# -----------------------------------------------------------------------------
# Timing pull and lock windows
# -----------------------------------------------------------------------------
# The lock test |x0| > |y0| / 2 is taken as a C0 phase within 63.4 degrees,
# which differs from the one's complement compare only on its boundary.

LOCK_ANGLE = 63.43
WINDOW = 128


def loop_figures(table, reference=None):
    offset = timing_error(table, reference)
    drift = np.diff(np.unwrap(offset * 2 * np.pi, axis=1) / (2 * np.pi), axis=1)
    acquiring = table["lock"][:, 1:] == 0
    edges = np.linspace(-0.5, 0.5, 21)
    bins = np.digitize(offset[:, 1:], edges) - 1
    print("timing drift per symbol (1e-3 symbol)")
    print(f"{'offset':>13}  {'ACQUIRE':>7}  {'TRACK':>7}")
    for index in range(len(edges) - 1):
        chosen = bins == index
        acquire = drift[chosen & acquiring]
        track = drift[chosen & ~acquiring]
        print(f"{edges[index]:+.2f} {edges[index + 1]:+.2f}  {1000 * acquire.mean():>+7.2f}  "
              + (f"{1000 * track.mean():>+7.2f}" if len(track) > 100 else f"{'-':>7}"))

    phase = (table["angle"] + 90) % 180 - 90
    windows = table["angle"].shape[1] // WINDOW
    passing = (np.abs(phase[:, :windows * WINDOW]) < LOCK_ANGLE).reshape(
        len(phase), windows, WINDOW).sum(axis=2)
    middle = np.abs(offset[:, WINDOW // 2:windows * WINDOW:WINDOW])
    print("lock windows reaching 104")
    for low, high in ((0.0, 0.1), (0.1, 0.2), (0.2, 0.3), (0.3, 0.4), (0.4, 0.5)):
        chosen = (middle >= low) & (middle < high)
        print(f"  timing {low:.1f} to {high:.1f} off: {np.mean(passing[chosen] >= 104):6.1%} "
              f"of {chosen.sum()}")

    settled = phase[~np.logical_or(*failing(table)), -200:]
    counts, edges = np.histogram(settled, bins=18, range=(-90, 90))
    print("C0 phase over the last 200 symbols of clean starts")
    for low, count in zip(edges, counts):
        print(f"  {low:+4.0f} {count / counts.sum():6.1%}")


# -----------------------------------------------------------------------------
# Acquisition figures
# -----------------------------------------------------------------------------
# A start without lock or without a bit counts as later than any symbol run.

def acquisition_figures(table):
    symbols = table["lock"].shape[1]
    print(f"{'event':<12}  {'median':>6}  {'99th':>6}  {'missing':>7}")
    for name, key in (("TRACK entry", "lock_symbol"), ("first bit", "first_bit")):
        if key not in table:
            print(f"{name:<12}  not in this sweep")
            continue
        value = np.where(table[key] < 0, np.iinfo(np.int32).max, table[key])
        median, tail = (np.percentile(value, point, method="higher") for point in (50, 99))
        shown = [f"{int(x):>6}" if x <= symbols else f"{'>' + str(symbols):>6}" for x in (median, tail)]
        print(f"{name:<12}  {shown[0]}  {shown[1]}  {np.count_nonzero(table[key] < 0):>7}")


# -----------------------------------------------------------------------------
# Trace of one start
# -----------------------------------------------------------------------------

def print_trace(case, lane, start, symbols, options, every):
    data, truth = case_data(case)
    state = lane_trace.start_state(lane, start, symbols, case, data, truth, options)
    # Timing is measured from where the clean starts of the plain model settle
    centre = timing_references(dict(np.load(REFERENCE_SWEEP)))[lane]
    offset = (state["timing"] - centre + 0.5) % 1.0 - 0.5
    doubled = np.exp(2j * np.radians(state["angle"]))
    window = np.ones(16) / 16
    carrier = np.degrees(np.angle(np.convolve(doubled, window, "same"))) / 2
    print(f"lane {lane}, start {start}: lock at symbol {state['lock_symbol']}, "
          f"{state['bits']} bits, {state['error_count']} wrong")
    print(f"{'symbol':>6}  {'timing':>6}  {'carrier':>7}  {'NCO':>6}  {'lock':>4}  {'wrong':>5}")
    for first in range(0, len(offset), every):
        wrong = int(state["errors"][first:first + every].sum())
        print(f"{first:>6}  {offset[first]:>+6.2f}  {carrier[first]:>+7.1f}  "
              f"{state['nco'][first] - state['nco'][-1]:>+6.0f}  {state['lock'][first]:>4}  {wrong:>5}")


def main():
    parser = argparse.ArgumentParser(description="Lane loop states over record starts")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--step", type=int, default=5)
    parser.add_argument("--symbols", type=int, default=600)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--option", action="append", default=[],
                        help="lane model option or register as name=value")
    parser.add_argument("--lane-version", choices=lane_model.VERSION_NAMES, default="2.0")
    parser.add_argument("--subset", type=pathlib.Path,
                        help="earlier sweep whose failing starts are run again")
    parser.add_argument("--clean-every", type=int, default=10)
    parser.add_argument("--alone", type=int, metavar="LANE",
                        help="this lane only, with the other carriers left out of the record")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--classify", type=pathlib.Path, help="class table of a saved sweep")
    parser.add_argument("--loops", type=pathlib.Path, help="timing pull and lock windows of a saved sweep")
    parser.add_argument("--acquisition", type=pathlib.Path,
                        help="TRACK entry and first bit of a saved sweep")
    parser.add_argument("--trace", nargs=2, type=int, metavar=("LANE", "START"))
    parser.add_argument("--every", type=int, default=16)
    args = parser.parse_args()

    options = lane_trace.parse_options(args.option, args.lane_version)
    if args.classify:
        reference = timing_references(dict(np.load(REFERENCE_SWEEP)))
        class_table(dict(np.load(args.classify)), reference)
        return
    if args.loops:
        loop_figures(dict(np.load(args.loops)))
        return
    if args.acquisition:
        acquisition_figures(dict(np.load(args.acquisition)))
        return
    if args.trace:
        print_trace(args.case, *args.trace, args.symbols, options, args.every)
        return
    jobs = sweep_jobs(args.case, args.step, args.subset, args.clean_every)
    if args.alone is not None:
        jobs = [job for job in jobs if job[0] == args.alone]
    table = sweep(args.case, jobs, args.symbols, options, args.processes, args.alone)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    np.savez_compressed(args.out, **table)

    no_lock, errors = failing(table)
    print(f"{'lane':>4}  {'starts':>6}  {'no lock':>7}  {'errors':>6}")
    for lane in np.unique(table["lane"]):
        mine = table["lane"] == lane
        print(f"{lane:>4}  {mine.sum():>6}  {(no_lock & mine).sum():>7}  {(errors & mine).sum():>6}")
    print(f"starts failing: {(no_lock | errors).sum()} of {len(no_lock)}")
    acquisition_figures(table)


if __name__ == "__main__":
    main()
