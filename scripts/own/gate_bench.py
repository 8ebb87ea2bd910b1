#!/usr/bin/env python3
# =============================================================================
# gate_bench.py
# Chip bench with the lane clock probes on final netlists
# =============================================================================
import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models
import simkit

TAG = "GATE BENCH"
ROOT = Path(__file__).resolve().parent.parent.parent
PERIOD_NS = 8.6806
LIBERTY = simkit.KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
BENCH_FILES = ["adc_source.sv", "spi_master.sv", "byte_receiver.sv", "singida_tb.sv", "lane_clock_probes.sv"]
RUN_SECONDS = 3600


def fail(text):
    simkit.fail(TAG, text)


def run_name(plusargs):
    words = [word[1:] for word in plusargs.split() if not word.startswith("+verilator+")]
    return ",".join(words)


# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
def build(work, netlists, jobs, source):
    # Behavioural cells from the typical Liberty, as for the gate-level power
    # run, because Verilator evaluates the kit's UDP models in blocking order.
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)
    masters = set()
    for path in netlists:
        masters |= set(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", path.read_text(), flags=re.M))
    standard = {master for master in masters if not re.match(r"sg13g2_(IOPad|Filler|Corner)", master)}
    try:
        cells = cell_models.write_models(LIBERTY, standard, models / "cells.v")
    except cell_models.ModelError as error:
        fail(f"cell models: {error}")
    sources = [cells, simkit.need(TAG, simkit.PADS), *simkit.bond_pads(TAG, models, netlists),
               *simkit.memory_models(TAG, netlists), *netlists, *[source / "tb" / name for name in BENCH_FILES]]

    command = ["verilator", "--binary", "--timing", "--top-module", "singida_tb", "--timescale", "1ns/1ps",
               "+define+FUNCTIONAL", "+define+GATE_LEVEL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-ASSIGNIN", "-j", str(jobs), "--Mdir", str(work / "obj"), *map(str, sources)]
    began = time.monotonic()
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(built.stdout + built.stderr)
    binary = work / "obj" / "Vsingida_tb"
    if built.returncode != 0 or not binary.is_file():
        print("\n".join(line for line in built.stderr.splitlines() if "%Error" in line)[-3000:])
        fail(f"the gate-level build failed, see {work / 'build.log'}")
    print(f"built   {len(standard)} cell models and the bench in {time.monotonic() - began:.0f} s")
    return binary


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def run(work, binary, plusargs):
    name = run_name(plusargs)
    log = work / (name.replace("=", "_").replace(",", "_") + ".log")
    began = time.monotonic()
    try:
        ran = subprocess.run([str(binary), *plusargs.split(), f"+period_ns={PERIOD_NS}"], cwd=ROOT,
                             capture_output=True, text=True, timeout=RUN_SECONDS)
        output = ran.stdout + ran.stderr
        status = ran.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\n{TAG}: time-out after {RUN_SECONDS} s\n"
        status = -1
    log.write_text(output)
    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    passed = (status == 0 and lines and lines[-1] == "BENCH PASS"
              and not re.search(r"BENCH FAIL|%Error|Assertion failed|failed assertion", output)
              and "PROBE lane clock edges checked" in output)
    reports = [line for line in lines if line.startswith("PROBE lane")]
    reports += [line for line in lines if line.startswith("BENCH FAIL")][:3]
    return name, passed, time.monotonic() - began, log, reports


def main():
    parser = argparse.ArgumentParser(description="chip bench and lane clock probes on the final netlists")
    parser.add_argument("--chip-netlist", default="build/chip/final.v")
    parser.add_argument("--lane-netlist", default="build/lane/final.v")
    parser.add_argument("--design", default="designs/chip.json", help="design description that gives the bench and its runs")
    parser.add_argument("--work", default="build/gate_bench")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs and runs at once")
    parser.add_argument("--reuse", action="store_true", help="run the binary of an earlier build")
    parser.add_argument("names", nargs="*", help="runs whose name contains one of these")
    args = parser.parse_args()

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    netlists = [simkit.need(TAG, ROOT / args.chip_netlist), simkit.need(TAG, ROOT / args.lane_netlist)]
    print(f"read    {args.chip_netlist}")
    print(f"read    {args.lane_netlist}")

    # The run list is the sign-off bench's
    design, _, source = simkit.design(TAG, ROOT / args.design)
    plusargs = design["bench"]["plusargs"]
    chosen = [entry for entry in plusargs if not args.names or any(name in run_name(entry) for name in args.names)]
    if not chosen:
        fail(f"no run matches {' '.join(args.names)}")

    binary = work / "obj" / "Vsingida_tb"
    if not (args.reuse and binary.is_file()):
        binary = build(work, netlists, args.jobs, source)

    began = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda entry: run(work, binary, entry), chosen))
    failed = 0
    for name, passed, seconds, log, reports in results:
        failed += not passed
        print(f"{name:<28} {'PASS' if passed else 'FAIL':<5} {seconds:8.1f} s  {log.relative_to(ROOT)}")
        for line in reports:
            print(f"    {line}")
    print(f"all runs {time.monotonic() - began:.0f} s")
    if failed:
        fail(f"{failed} of {len(results)} gate-level runs failed")
    print(f"{TAG} PASS: {len(results)} runs on {args.chip_netlist} and {args.lane_netlist}")


if __name__ == "__main__":
    main()
