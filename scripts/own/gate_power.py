#!/usr/bin/env python3
# =============================================================================
# gate_power.py
# Window power of the final netlists from gate-level activity
# =============================================================================
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models
import clock_gating
import netlist
import simkit

TAG = "GATE POWER"
ROOT = Path(__file__).resolve().parent.parent.parent
PERIOD_NS = 8.6806
WINDOWS = ["full_load", "one_lane", "idle"]
LANES = ["u_core.u_lane0", "u_core.u_lane1", "u_core.u_lane2"]
SCOPE = "singida_tb/singida_tb/dut"
LIBERTY = simkit.KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
IDLE_MAX             = 0.15
ONE_LANE_MAX         = 0.45
SHARED_OVER_LANE_MAX = 0.64
ANNOTATED_MIN        = 0.95
GATED_MIN            = 0.90


def fail(text):
    simkit.fail(TAG, text)


def figures(lines):
    found = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            found[words[1]] = words[2]
    return found


# -----------------------------------------------------------------------------
# Windows from the RTL bench
# -----------------------------------------------------------------------------
def bench_windows(log):
    found = figures(log.read_text().splitlines())
    windows = {}
    for name in WINDOWS:
        if f"{name}_start_ns" not in found or f"{name}_end_ns" not in found:
            fail(f"the bench printed no {name} window, see {log}")
        windows[name] = (found[f"{name}_start_ns"], found[f"{name}_end_ns"])
    return windows, found


def run_bench(work, folder):
    ran = subprocess.run(["scripts/run_bench.sh", "workload"], cwd=ROOT, capture_output=True, text=True,
                         env=simkit.bench_environment(folder))
    log = work / "bench.log"
    log.write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0 or not re.search(r"^test=workload\s+PASS", ran.stdout, flags=re.M):
        fail(f"the RTL workload run did not pass, see {log}")
    return log


# -----------------------------------------------------------------------------
# Gate-level run
# -----------------------------------------------------------------------------
def build_simulation(work, netlists, folder):
    # The kit's Verilog cells are UDPs with delayed specify nets, which
    # Verilator evaluates in blocking order, so the standard cells take
    # behavioural models written from the typical Liberty instead.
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
    pads = simkit.need(TAG, simkit.PADS)
    bench = [folder / "tb" / name for name in ("adc_source.sv", "spi_master.sv", "byte_receiver.sv", "singida_tb.sv")]
    sources = [cells, pads, *simkit.bond_pads(TAG, models, netlists), *simkit.memory_models(TAG, netlists),
               *netlists, *bench, "scripts/own/gate_trace.cpp"]

    # Cell instances are named _N_, which Verilator leaves out of its traces
    # unless told otherwise.
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "--top-module", "singida_tb", "--timescale", "1ns/1ps", "+define+FUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-j", "4",
               "--Mdir", str(work / "obj"), "-o", "gate_trace", *map(str, sources)]
    began = time.monotonic()
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        fail(f"the gate-level build failed, see {work / 'build.log'}")
    print(f"built   {len(standard)} cell models and the bench in {time.monotonic() - began:.0f} s")
    return work / "obj" / "gate_trace"


def run_simulation(work, binary, windows):
    spans = ",".join(f"{name}:{start}:{end}" for name, (start, end) in windows.items())
    for old in work.glob("*.saif"):
        old.unlink()
    began = time.monotonic()
    ran = subprocess.run([str(binary), "+test=workload", f"+period_ns={PERIOD_NS}",
                          f"+saif_windows={spans}", f"+saif_dir={work}"],
                         cwd=ROOT, capture_output=True, text=True, timeout=3600)
    (work / "trace.log").write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0 or "BENCH PASS" not in ran.stdout.splitlines():
        fail(f"the gate-level workload run did not pass, see {work / 'trace.log'}")
    print(f"ran     the gate-level workload run in {time.monotonic() - began:.0f} s")


def check_trace(trace_log, bench_figures, windows):
    """The gate-level run must print the bench's figures and trace its windows."""
    lines = trace_log.read_text().splitlines()
    if "BENCH PASS" not in lines:
        fail(f"no BENCH PASS in {trace_log}")
    traced = figures(lines)
    differing = sorted(key for key in set(traced) | set(bench_figures) if traced.get(key) != bench_figures.get(key))
    if differing:
        fail(f"the gate-level run's FIGURE lines differ from the bench's: {', '.join(differing)}")
    for name, (start, end) in windows.items():
        opened = re.findall(rf"^GATE TRACE: {name} from (\S+) ns$", "\n".join(lines), flags=re.M)
        closed = re.findall(rf"^GATE TRACE: {name} to (\S+) ns$", "\n".join(lines), flags=re.M)
        if opened != [start] or closed != [end]:
            fail(f"window {name} was traced from {opened} to {closed} ns, the bench gives {start} to {end} ns")


# -----------------------------------------------------------------------------
# SAIF files
# -----------------------------------------------------------------------------
def saif_entries(path):
    """Toggle count and high time of every bit, by scope and name."""
    stack = []
    kinds = []
    entries = {}
    duration = None
    for line in path.open():
        text = line.strip()
        if text.startswith("(INSTANCE "):
            stack.append(text.split()[1])
            kinds.append("instance")
        elif text == "(NET":
            kinds.append("net")
        elif text == ")" and kinds:
            if kinds.pop() == "instance":
                stack.pop()
        elif text.startswith("(DURATION "):
            duration = int(text.split()[1].rstrip(")"))
        elif "(TC " in text:
            found = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$", text)
            if not found:
                fail(f"cannot read line {text!r} of {path}")
            entries[("/".join(stack), found[1])] = (int(found[4]), int(found[3]))
    if duration is None:
        fail(f"no DURATION in {path}")
    return entries, duration


def correct_saif(work, source, name, window):
    """The window's SAIF less the toggles that its opening counted."""
    traced = source / f"{name}_trace.saif"
    start = source / f"{name}_start.saif"
    if not traced.is_file() or not start.is_file():
        fail(f"no SAIF for window {name} in {source}")
    opening, _ = saif_entries(start)
    _, duration = saif_entries(traced)
    length_ps = round((float(window[1]) - float(window[0])) * 1000)
    if abs(duration - length_ps) > 100:
        fail(f"the SAIF of window {name} lasts {duration} ps, the bench's window {length_ps} ps")

    corrected = work / f"{name}.saif"
    stack = []
    kinds = []
    with traced.open() as lines, corrected.open("w") as out:
        for line in lines:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split()[1])
                kinds.append("instance")
            elif text == "(NET":
                kinds.append("net")
            elif text == ")" and kinds:
                if kinds.pop() == "instance":
                    stack.pop()
            elif "(TC " in text:
                net = text[1:].split()[0]
                high = opening.get(("/".join(stack), net), (0, 0))[0]
                if high:
                    line = re.sub(r"\(TC (\d+)\)", lambda found: f"(TC {max(0, int(found[1]) - high)})", line)
            out.write(line)
    return corrected


def memory_enables(entries):
    """Whether each SRAM's A_MEN or A_BIST_MEN was high in the window."""
    enabled = {}
    prefix = SCOPE + "/"
    for (scope, net), (toggles, high) in entries.items():
        if net in ("A_MEN", "A_BIST_MEN") and scope.startswith(prefix) and re.search(r"\.u_macro$", scope):
            memory = scope[len(prefix):]
            enabled[memory] = enabled.get(memory, False) or toggles > 0 or high > 0
    return enabled


# -----------------------------------------------------------------------------
# Power in STA
# -----------------------------------------------------------------------------
def run_sta(work, name, saif, args):
    out = work / name
    environment = dict(os.environ, CORNER="typical", CHIP_NETLIST=args.chip_netlist, LANE_NETLIST=args.lane_netlist,
                       CHIP_SPEF=args.chip_spef, LANE_SPEF=args.lane_spef, SAIF=str(saif), SCOPE=SCOPE, OUT=str(out))
    ran = subprocess.run(["sta", "-no_splash", "-exit", "scripts/own/gate_power.tcl"], cwd=ROOT,
                         capture_output=True, text=True, env=environment, timeout=3600)
    log = work / f"{name}.sta.log"
    log.write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0 or "GATE POWER DONE" not in ran.stdout or re.search(r"^Error", ran.stdout, flags=re.M):
        fail(f"sta failed on window {name}, see {log}")

    # Annotated and unannotated leaf pins
    counts = dict((kind, int(number)) for kind, number in re.findall(r"^(\w+)\s+(\d+)$", ran.stdout, flags=re.M))
    if "saif" not in counts or "unannotated" not in counts:
        fail(f"no annotation counts in {log}")
    listing = (work / f"{name}.unannotated.txt").read_text().split("Unannotated pins:")
    if len(listing) != 2:
        fail(f"no list of unannotated pins in {work / f'{name}.unannotated.txt'}")
    unannotated = listing[1].split()
    try:
        groups = json.loads((work / f"{name}.groups.json").read_text())
        instances = {entry["name"]: entry["total"] for entry in json.loads((work / f"{name}.instances.json").read_text())}
    except (ValueError, KeyError) as error:
        fail(f"cannot read the power reports of window {name}: {error}")
    return counts, unannotated, groups, instances


def window_power(groups, instances):
    cells = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
    lane_memory = {lane: sum(total for name, total in instances.items() if name.startswith(lane + "/")) for lane in LANES}
    lanes = {lane: instances[lane] - lane_memory[lane] for lane in LANES}
    return {"cells": cells, "lanes": lanes, "lane_memories": lane_memory, "shared": cells - sum(lanes.values()),
            "memories": groups["Macro"]["total"], "pads": groups["Pad"]["total"],
            "total": sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad"))}


# -----------------------------------------------------------------------------
# Comparison with sign-off and the RTL-annotated check
# -----------------------------------------------------------------------------
def read_json(path, what):
    if not path.is_file():
        fail(f"missing {what} {path}")
    return json.loads(path.read_text())


def comparison(full, chip_run, lane_run, rtl_power):
    chip = read_json(chip_run / "report.json", "sign-off report")["figures"]
    lane = read_json(lane_run / "report.json", "sign-off report")["figures"]
    rtl = read_json(rtl_power, "RTL-annotated power")["power"]["full_load"]
    for figures_of, keys in ((chip, ("power_mw", "macro_power_mw", "pad_power_mw")),
                             (lane, ("power_mw", "macro_power_mw"))):
        missing = [key for key in keys if key not in figures_of]
        if missing:
            fail(f"the sign-off report has no {', '.join(missing)}")
    chip_cells = chip["power_mw"] - chip["macro_power_mw"] - chip["pad_power_mw"]
    lane_cells = lane["power_mw"] - lane["macro_power_mw"]
    lane0 = LANES[0]
    rows = [
        ("chip total", 1e3 * full["total"], chip["power_mw"], 1e3 * (rtl["cells"] + rtl["memories"] + rtl["pads"]),
         "each lane copy at lane 0's run (sign-off), rows below (RTL)"),
        ("standard cells", 1e3 * full["cells"], chip_cells + 3 * lane_cells, 1e3 * rtl["cells"],
         "rows below (sign-off), logic activity propagated from flops (RTL)"),
        ("lane 0 cells", 1e3 * full["lanes"][lane0], lane_cells, 1e3 * rtl["lanes"][lane0],
         "lane SDC drives the ports (sign-off), propagated activity (RTL)"),
        ("shared cells", 1e3 * full["shared"], chip_cells, 1e3 * rtl["shared"],
         "lane pins loaded by the lane Liberty (sign-off)"),
        ("SRAMs, 9", 1e3 * full["memories"], 3 * lane["macro_power_mw"], 1e3 * rtl["memories"],
         "lane 0's SRAMs three times (sign-off), propagated enables (RTL)"),
        ("pads", 1e3 * full["pads"], chip["pad_power_mw"], 1e3 * rtl["pads"],
         "no SDC, so no 10 pF pad loads (RTL)"),
    ]
    return rows


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="window power of the final netlists from a gate-level run")
    parser.add_argument("--chip-netlist", default="build/chip/final.v")
    parser.add_argument("--lane-netlist", default="build/lane/final.v")
    parser.add_argument("--chip-spef", default="build/chip/final.spef")
    parser.add_argument("--lane-spef", default="build/lane/9_hold.spef")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off output with chip/ and lane/ report.json")
    parser.add_argument("--chip-signoff", help="the chip's sign-off run, in place of chip/ under --signoff")
    parser.add_argument("--lane-signoff", help="the lane's sign-off run, in place of lane/ under --signoff")
    parser.add_argument("--design", default="designs/chip.json", help="design description whose bench is run")
    parser.add_argument("--rtl-power", default="build/own/power/power.json", help="result of the RTL-annotated check")
    parser.add_argument("--bench-log", help="output of an earlier RTL workload run, in place of a new one")
    parser.add_argument("--saif-dir", help="an earlier run's folder, whose bench.log, trace.log and SAIF files are read")
    parser.add_argument("--work", default="build/own/gate_power")
    args = parser.parse_args()

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    (work / "power.json").unlink(missing_ok=True)
    netlists = [simkit.need(TAG, ROOT / args.chip_netlist), simkit.need(TAG, ROOT / args.lane_netlist)]
    for path in (args.chip_spef, args.lane_spef):
        simkit.need(TAG, ROOT / path)
    _, _, design_folder = simkit.design(TAG, ROOT / args.design)

    # Windows and gate-level run
    if args.saif_dir:
        source = ROOT / args.saif_dir
        bench_log = simkit.need(TAG, source / "bench.log")
    elif args.bench_log:
        source = work
        bench_log = work / "bench.log"
        bench_log.write_text(simkit.need(TAG, ROOT / args.bench_log).read_text())
    else:
        source = work
        bench_log = run_bench(work, design_folder)
    windows, bench_figures = bench_windows(bench_log)
    if not args.saif_dir:
        run_simulation(work, build_simulation(work, netlists, design_folder), windows)
    check_trace(simkit.need(TAG, source / "trace.log"), bench_figures, windows)
    for path in (args.chip_netlist, args.lane_netlist, args.chip_spef, args.lane_spef, bench_log, source / "trace.log"):
        print(f"read    {os.path.relpath(ROOT / path, ROOT)}")
    for name in WINDOWS:
        start, end = windows[name]
        print(f"window  {name:<10} {float(start) / 1000:10.3f} to {float(end) / 1000:10.3f} us")
    saifs = {name: correct_saif(work, source, name, windows[name]) for name in WINDOWS}

    # Power of each window, three STA sessions at once
    with ThreadPoolExecutor(max_workers=3) as pool:
        reports = dict(zip(WINDOWS, pool.map(lambda name: run_sta(work, name, saifs[name], args), WINDOWS)))

    print()
    print(f"{'window':<10} {'pins':>8} {'annotated':>9} {'share':>7} {'clock pins missing':>19}")
    power = {}
    annotation = {}
    for name in WINDOWS:
        counts, unannotated, groups, instances = reports[name]
        total = sum(counts.values())
        share = counts["saif"] / total if total else 0.0
        clocks_missing = [pin for pin in unannotated if re.search(r"/(CLK|GCLK|A_CLK|A_BIST_CLK)$", pin)]
        annotation[name] = {"pins": total, "annotated": counts["saif"], "share": share, "clock_pins_missing": len(clocks_missing)}
        print(f"{name:<10} {total:8d} {counts['saif']:9d} {100 * share:6.2f}% {len(clocks_missing):19d}")
        power[name] = window_power(groups, instances)
    low = [name for name in WINDOWS if annotation[name]["share"] < ANNOTATED_MIN]
    if low:
        first = reports[low[0]][1][:5]
        print(f"unannotated, first: {first}")
        fail(f"only {100 * annotation[low[0]]['share']:.1f}% of pins annotated in window {low[0]} "
             f"(at least {100 * ANNOTATED_MIN:.0f}%)")

    print()
    print(f"{'window':<10} {'total mW':>9} {'cells mW':>9} {'shared mW':>9} {'lane 0 mW':>9} {'lane 1 mW':>9} "
          f"{'lane 2 mW':>9} {'SRAM mW':>8} {'pads mW':>8}")
    for name in WINDOWS:
        entry = power[name]
        print(f"{name:<10} {1e3 * entry['total']:9.3f} {1e3 * entry['cells']:9.3f} {1e3 * entry['shared']:9.3f} "
              + " ".join(f"{1e3 * entry['lanes'][lane]:9.3f}" for lane in LANES)
              + f" {1e3 * entry['memories']:8.3f} {1e3 * entry['pads']:8.3f}")

    # Ratios
    full = power["full_load"]
    idle_ratio = power["idle"]["cells"] / full["cells"]
    one_lane_ratio = power["one_lane"]["cells"] / full["cells"]
    shared_ratio = full["shared"] / (sum(full["lanes"].values()) / len(LANES))
    checks = [
        ("idle over full load", idle_ratio, f"at most {IDLE_MAX:.2f}", idle_ratio <= IDLE_MAX),
        ("one lane over full load", one_lane_ratio, f"at most {ONE_LANE_MAX:.2f}", one_lane_ratio <= ONE_LANE_MAX),
        ("shared over one lane", shared_ratio, f"below {SHARED_OVER_LANE_MAX:.2f}", shared_ratio < SHARED_OVER_LANE_MAX),
    ]

    # SRAM enables
    enabled = {name: memory_enables(saif_entries(saifs[name])[0]) for name in WINDOWS}
    for name in WINDOWS:
        if len(enabled[name]) != 3 * len(LANES):
            fail(f"found the enables of {len(enabled[name])} SRAMs in window {name}, expected {3 * len(LANES)}")
    on_at_idle = sorted(memory for memory, on in enabled["idle"].items() if on)
    on_at_one_lane = sorted(memory for memory, on in enabled["one_lane"].items() if on and not memory.startswith(LANES[0] + "/"))
    lane0_used = sorted(memory for memory, on in enabled["one_lane"].items() if on and memory.startswith(LANES[0] + "/"))
    full_used = sorted(memory for memory, on in enabled["full_load"].items() if on)

    # Clock gating on the same netlists
    by_unit, gated_by_unit, _, odd = clock_gating.count(netlist.Design(netlists, "singida_chip"))
    if odd:
        fail(f"the clock trace of {len(odd)} flops stopped on no source, first {odd[0]}")
    flops = sum(by_unit.values())
    gated_share = sum(gated_by_unit.values()) / flops if flops else 0.0
    checks.append(("flops behind a clock gate", gated_share, f"at least {GATED_MIN:.2f}", gated_share >= GATED_MIN))

    print()
    print(f"{'check':<28} {'measured':>9}  target")
    for name, measured, target, ok in checks:
        print(f"{name:<28} {measured:9.3f}  {target:<14} {'pass' if ok else 'FAIL'}")
    print(f"{'SRAMs enabled at idle':<28} {len(on_at_idle):9d}  none           {'pass' if not on_at_idle else 'FAIL'}")
    print(f"{'other SRAMs at one lane':<28} {len(on_at_one_lane):9d}  none           {'pass' if not on_at_one_lane else 'FAIL'}")
    print(f"SRAMs enabled: {len(full_used)} of 9 at full load, {len(lane0_used)} of lane 0's 3 at one-lane load")
    print(f"flops behind a clock gate: {sum(gated_by_unit.values())} of {flops}")
    for memory in on_at_idle + on_at_one_lane:
        print(f"  enabled: {memory}")

    # Comparison at full load
    rows = comparison(full, ROOT / (args.chip_signoff or Path(args.signoff) / "chip"),
                      ROOT / (args.lane_signoff or Path(args.signoff) / "lane"), ROOT / args.rtl_power)
    print()
    print(f"{'full load, mW':<16} {'gate level':>10} {'sign-off':>9} {'RTL flops':>9}  reason for the difference")
    for label, gate, signoff, rtl, reason in rows:
        print(f"{label:<16} {gate:10.3f} {signoff:9.3f} {rtl:9.3f}  {reason}")

    busiest = max(LANES, key=lambda lane: full["lanes"][lane] + full["lane_memories"][lane])
    (work / "power.json").write_text(json.dumps({
        "windows": windows, "power": power, "annotation": annotation, "enabled": enabled,
        "gated": [sum(gated_by_unit.values()), flops], "busiest_lane": busiest,
        "saif": {name: os.path.relpath(path, ROOT) for name, path in saifs.items()},
        "scope": SCOPE, "comparison": rows}, indent=1))

    failed = [name for name, _, _, ok in checks if not ok] + (["SRAMs at idle"] if on_at_idle else []) \
        + (["SRAMs at one-lane load"] if on_at_one_lane else [])
    if failed:
        fail(f"missed: {', '.join(failed)}")
    print(f"{TAG} PASS: idle {100 * idle_ratio:.1f}%, one lane {100 * one_lane_ratio:.1f}% of full load, "
          f"{100 * min(a['share'] for a in annotation.values()):.1f}% of pins annotated, "
          f"{100 * gated_share:.1f}% of flops gated")


if __name__ == "__main__":
    main()
