# =============================================================================
# restart_sweep.py
# Lane model started from every Nth sample of a record
# =============================================================================

import argparse
import multiprocessing
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import lane_model  # noqa: E402
from bench_cases import CASES, lane_errors  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Lane model from many record starts")
    root = pathlib.Path(__file__).resolve().parent.parent
    parser.add_argument("--case", default="workload")
    parser.add_argument("--step", type=int, default=5)
    parser.add_argument("--symbols", type=int, default=600)
    parser.add_argument("--cases", type=pathlib.Path, default=root / "tests" / "cases")
    parser.add_argument("--lane-version", choices=lane_model.VERSION_NAMES, default="2.0")
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()

    directory = args.cases
    config = [int(line.split()[0], 16)
              for line in (directory / f"{args.case}_config.hex").read_text().splitlines()]
    record = [int(line, 16) for line in (directory / f"{args.case}_adc.hex").read_text().split()]
    bits = np.array([int(line, 16) for line in (directory / f"{args.case}_bits.hex").read_text().split()])
    symbols = config[9]
    lanes = [lane for lane, carrier in enumerate(CASES[args.case]["carriers"]) if carrier is not None]

    jobs = [(lane, start, config, record, bits[lane * symbols:(lane + 1) * symbols], args.symbols,
             args.lane_version)
            for lane in lanes for start in range(0, len(record), args.step)]
    with multiprocessing.Pool(args.processes) as pool:
        results = pool.map(lane_errors, jobs, chunksize=8)

    print(f"{'lane':>4}  {'starts':>6}  {'no lock':>7}  {'errors':>6}")
    for lane in lanes:
        mine = [result for job, result in zip(jobs, results) if job[0] == lane]
        no_lock = sum(result is None for result in mine)
        errors = sum(1 for result in mine if result)
        print(f"{lane:>4}  {len(mine):>6}  {no_lock:>7}  {errors:>6}")
    failed = [(job[0], job[1], result) for job, result in zip(jobs, results) if result != 0]
    print(f"starts failing: {len(failed)} of {len(jobs)}")
    for lane, start, result in failed[:40]:
        print(f"  lane {lane} start {start}: {'no lock' if result is None else f'{result} bit errors'}")


if __name__ == "__main__":
    main()
