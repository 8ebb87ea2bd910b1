#!/usr/bin/env python3
# =============================================================================
# power.py
# Idle, one-lane and full-load power from the workload run
# =============================================================================
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist
import simkit

TAG = "POWER"
ROOT = Path(__file__).resolve().parent.parent.parent
PERIOD_NS = 8.6806
WINDOWS = ["full_load", "one_lane", "idle"]
LANES = ["u_core.u_lane0", "u_core.u_lane1", "u_core.u_lane2"]
BENCH_SCOPE = "power_trace.bench.dut"

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
IDLE_MAX             = 0.15
ONE_LANE_MAX         = 0.45
SHARED_OVER_LANE_MAX = 0.64
MATCHED_MIN          = 0.95


def fail(text):
    simkit.fail(TAG, text)


# -----------------------------------------------------------------------------
# Workload run and trace
# -----------------------------------------------------------------------------
def figures(lines):
    found = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            found[words[1]] = float(words[2])
    return found


def workload_windows(work, source):
    """The bench's own workload run, which gives the windows."""
    bench = subprocess.run(["scripts/run_bench.sh", "workload"], cwd=ROOT, capture_output=True, text=True,
                           env=simkit.bench_environment(source))
    (work / "bench.log").write_text(bench.stdout + bench.stderr)
    if bench.returncode != 0 or not re.search(r"^test=workload\s+PASS", bench.stdout, flags=re.M):
        print(bench.stdout[-2000:])
        fail(f"the workload run did not pass, see {work / 'bench.log'}")
    found = figures(bench.stdout.splitlines())
    windows = {}
    for name in WINDOWS:
        if f"{name}_start_ns" not in found or f"{name}_end_ns" not in found:
            fail(f"the workload run printed no {name} window")
        windows[name] = (found[f"{name}_start_ns"], found[f"{name}_end_ns"])
    return windows, found


def trace(work, windows, bench_figures, rtl, source):
    """A second build of the bench with a VCD from the first window on."""
    kit_cells = simkit.need(TAG, ROOT / "build/bench/kit/kit_cells.v")
    models = [kit_cells, simkit.PADS, simkit.SRAM_CORE,
              *[simkit.SRAM / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("256x32", "512x32", "256x16")]]
    bench = [source / "tb" / name for name in ("adc_source.sv", "spi_master.sv", "byte_receiver.sv", "singida_tb.sv")]
    bench.append("scripts/own/power_trace.sv")
    for model in models:
        simkit.need(TAG, model)
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "--trace", "--top-module", "power_trace",
               "--timescale", "1ns/1ps", "+define+FUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-ASSIGNIN", "-j", "4", "--Mdir", str(build), *map(str, models), *rtl, *map(str, bench)]
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        fail(f"trace build failed, see {work / 'build.log'}")

    vcd = work / "workload.vcd"
    start = int(min(start for start, _ in windows.values())) - 1
    ran = subprocess.run([str(build / "Vpower_trace"), "+test=workload", f"+period_ns={PERIOD_NS}",
                          f"+dump_file={vcd}", f"+dump_start_ns={start}"],
                         cwd=ROOT, capture_output=True, text=True, timeout=600)
    (work / "trace.log").write_text(ran.stdout + ran.stderr)
    lines = ran.stdout.splitlines()
    if ran.returncode != 0 or "BENCH PASS" not in lines:
        fail(f"the traced workload run did not pass, see {work / 'trace.log'}")
    if figures(lines) != bench_figures:
        fail("the traced run's FIGURE lines differ from the bench run's")
    return vcd


# -----------------------------------------------------------------------------
# Activity from the VCD
# -----------------------------------------------------------------------------
def read_vcd(path, windows):
    """Toggles and high time of every traced bit in each window.

    Returns the variables by scope and name, each with its code and bit
    range, and for each code the per-bit toggles and high time (ps) in every
    window."""
    spans = {name: (round(start * 1000), round(end * 1000)) for name, (start, end) in windows.items()}
    variables = {}
    scope = []
    value = {}
    since = {}
    toggles = {}
    high = {}
    widths = {}

    def overlap(begin, end, window):
        low, up = spans[window]
        return max(0, min(end, up) - max(begin, low))

    def settle(code, bits, time):
        """Credit the high time of the given bits up to time."""
        old = value[code]
        for bit in bits:
            if old >> bit & 1:
                for window in spans:
                    high[code][window][bit] += overlap(since[code][bit], time, window)
            since[code][bit] = time

    time = 0
    with open(path) as vcd:
        for line in vcd:
            if line.startswith(" "):
                line = line.lstrip()
            if line.startswith("$var"):
                words = line.split()
                width, code, name = int(words[2]), words[3], words[4]
                found = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", words[5]) if len(words) > 6 else None
                lsb = int(found[2] if found[2] is not None else found[1]) if found else 0
                variables[(".".join(scope), name)] = (code, lsb, width)
                if code not in widths:
                    widths[code] = width
                    value[code] = 0
                    since[code] = [0] * width
                    toggles[code] = {window: [0] * width for window in spans}
                    high[code] = {window: [0] * width for window in spans}
                continue
            if line.startswith("$scope"):
                scope.append(line.split()[2])
                continue
            if line.startswith("$upscope"):
                scope.pop()
                continue
            head = line[:1]
            if head == "#":
                time = int(line[1:])
                continue
            if head == "b":
                bits, code = line[1:].split()
                new = int(bits.replace("x", "0").replace("z", "0"), 2)
            elif head in ("0", "1", "x", "z"):
                code = line[1:].strip()
                new = 1 if head == "1" else 0
            else:
                continue
            if code not in value:
                continue
            changed = value[code] ^ new
            if not changed:
                continue
            bits = [bit for bit in range(widths[code]) if changed >> bit & 1]
            settle(code, bits, time)
            for window, (low, up) in spans.items():
                if low < time <= up:
                    counts = toggles[code][window]
                    for bit in bits:
                        counts[bit] += 1
            value[code] = new
    for code in value:
        settle(code, range(widths[code]), max(up for _, up in spans.values()))
    return variables, toggles, high, spans


def bit_activity(variables, toggles, high, spans, scope, name, index):
    """Density (1/ns) and duty of one traced bit in each window, or None."""
    entry = variables.get((scope, name))
    if entry is None:
        return None
    code, lsb, width = entry
    bit = (index if index is not None else lsb) - lsb
    if not 0 <= bit < width:
        return None
    result = {}
    for window, (low, up) in spans.items():
        length = up - low
        result[window] = (toggles[code][window][bit] * 1000.0 / length, high[code][window][bit] / length)
    return result


def array_elements(variables):
    """Traced unpacked-array elements by scope and base name, in index order."""
    elements = {}
    for (scope, name), entry in variables.items():
        found = re.fullmatch(r"(\w+)((?:\[\d+\])+)", name)
        if found:
            indices = tuple(int(i) for i in re.findall(r"\d+", found[2]))
            elements.setdefault((scope, found[1]), []).append((indices, name, entry[2]))
    for entries in elements.values():
        entries.sort()
    return elements


def flop_activity(instance, variables, elements, toggles, high, spans):
    """Activity of a netlist flop through the RTL register that it implements.

    A flop is named after the register bit that it holds, for example
    u_core.u_lane0/u_cic.comb_i[36]$_DFF_PN0_, which the VCD holds as bit 36
    of comb_i in scope dut.u_core.u_lane0.u_cic. Synthesis numbers the bits
    of an unpacked array through all its elements, element 0 lowest, while
    the VCD lists each element as a vector of its own."""
    path = re.sub(r"\$_[A-Z0-9_]+_$", "", instance).replace("/", ".")
    found = re.fullmatch(r"(.*?)((?:\[\d+\])*)$", path)
    base, indices = found[1], [int(i) for i in re.findall(r"\d+", found[2])]
    parts = base.split(".")
    scope = ".".join([BENCH_SCOPE, *parts[:-1]])
    name = parts[-1]
    if not indices:
        # A kit flop that the RTL places by hand is traced as its model's Q.
        return (bit_activity(variables, toggles, high, spans, scope, name, None)
                or bit_activity(variables, toggles, high, spans, f"{scope}.{name}", "Q", None))
    prefix = "".join(f"[{i}]" for i in indices[:-1])
    direct = bit_activity(variables, toggles, high, spans, scope, name + prefix, indices[-1])
    if direct:
        return direct
    flat = indices[-1]
    for indices_of, element, width in elements.get((scope, name + prefix), []):
        if flat < width:
            return bit_activity(variables, toggles, high, spans, scope, element, variables[(scope, element)][1] + flat)
        flat -= width
    return None


def memory_enables(variables, toggles, high, spans):
    """Time with A_MEN or A_BIST_MEN high, per SRAM instance and window."""
    enabled = {}
    for (scope, name), (code, lsb, width) in variables.items():
        if name not in ("A_MEN", "A_BIST_MEN") or not scope.startswith(BENCH_SCOPE + "."):
            continue
        if (scope.rsplit(".", 1)[0], name) in variables:
            continue
        memory = scope[len(BENCH_SCOPE) + 1:]
        for window in spans:
            enabled.setdefault(memory, {w: 0.0 for w in spans})[window] += (
                high[code][window][0] + toggles[code][window][0]) / (spans[window][1] - spans[window][0])
    return enabled


# -----------------------------------------------------------------------------
# Power in STA
# -----------------------------------------------------------------------------
def sta_script(work, chip_netlist, lane_netlist, chip_spef, lane_spef, activities, inputs):
    lines = ["source flow/kit.tcl",
             "read_liberty $stdcell_lib",
             "foreach lib $sram_libs { read_liberty $lib }",
             "read_liberty $io_lib",
             f"read_verilog {chip_netlist}",
             f"read_verilog {lane_netlist}",
             "link_design singida_chip"]
    if chip_spef:
        lines.append(f"read_spef {chip_spef}")
    if lane_spef:
        lines += [f"read_spef -path {{{lane}}} {lane_spef}" for lane in LANES]

    # Only clk_core is a clock here. The divided and SPI clocks take their
    # activity from the trace, because SPI clocks only during frames.
    lines += [f"create_clock -name clk_core -period {PERIOD_NS} [get_ports clk_core]",
              "set_case_analysis 0 [get_ports test_mode]",
              "set_case_analysis 0 [get_ports scan_en]"]
    memories = "[get_cells -hierarchical -filter \"ref_name =~ RM_IHPSG13_*\"]"
    for window in WINDOWS:
        lines.append(f"puts \"WINDOW {window}\"")
        for port, activity in inputs.items():
            density, duty = activity[window]
            lines.append(f"set_power_activity -input_ports [get_ports {{{port}}}] -density {density:.6g} -duty {duty:.4f}")
        for pin, activity in activities.items():
            density, duty = activity[window]
            lines.append(f"set_power_activity -pins [get_pins {{{pin}}}] -density {density:.6g} -duty {duty:.4f}")
        lines += ["report_power -digits 6 -format json",
                  f"report_power -digits 6 -instances [concat [get_cells {{{' '.join(LANES)}}}] {memories}] -format json"]
    script = work / "power.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


def run_sta(work, script):
    env = dict(os.environ, CORNER="typical")
    ran = subprocess.run(["sta", "-no_splash", "-exit", str(script)], cwd=ROOT, capture_output=True, text=True, env=env)
    (work / "sta.log").write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0 or "Error" in ran.stdout:
        print("\n".join(line for line in ran.stdout.splitlines() if "Error" in line)[:2000])
        fail(f"sta failed, see {work / 'sta.log'}")

    # Each window prints a group table and an instance list as JSON.
    results = {}
    sections = re.split(r"^WINDOW (\w+)$", ran.stdout, flags=re.M)
    for window, text in zip(sections[1::2], sections[2::2]):
        try:
            decoder = json.JSONDecoder()
            text = text.strip()
            groups, end = decoder.raw_decode(text)
            instances, _ = decoder.raw_decode(text[end:].strip())
        except (ValueError, IndexError):
            fail(f"cannot parse the power report of window {window}, see {work / 'sta.log'}")
        results[window] = (groups, {entry["name"]: entry["total"] for entry in instances})
    if sorted(results) != sorted(WINDOWS):
        fail(f"power reports found for {sorted(results)} only, see {work / 'sta.log'}")
    return results


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="power ratios from the workload run")
    parser.add_argument("--chip-netlist", default="build/chip/synth.v")
    parser.add_argument("--lane-netlist", default="build/lane/synth.v")
    parser.add_argument("--chip-spef")
    parser.add_argument("--lane-spef")
    parser.add_argument("--design", default="designs/chip.json", help="design description whose RTL and bench are run")
    parser.add_argument("--vcd", help="an earlier trace with its windows.json beside it, in place of a new run")
    parser.add_argument("--trace-only", action="store_true", help="stop after the trace")
    parser.add_argument("--work", default="build/own/power")
    args = parser.parse_args()

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    chip_netlist = simkit.need(TAG, ROOT / args.chip_netlist)
    lane_netlist = simkit.need(TAG, ROOT / args.lane_netlist)
    for spef in (args.chip_spef, args.lane_spef):
        if spef:
            simkit.need(TAG, ROOT / spef)

    # Workload windows and trace
    if args.vcd:
        vcd = simkit.need(TAG, ROOT / args.vcd)
        windows = {name: tuple(span) for name, span in json.loads(simkit.need(TAG, vcd.with_name("windows.json")).read_text()).items()}
    else:
        _, rtl, source = simkit.design(TAG, ROOT / args.design)
        windows, bench_figures = workload_windows(work, source)
        vcd = trace(work, windows, bench_figures, rtl, source)
        (work / "windows.json").write_text(json.dumps(windows, indent=1))
        if args.trace_only:
            print(f"trace   {vcd}")
            return
    for path in (chip_netlist, lane_netlist, vcd, args.chip_spef, args.lane_spef):
        if path:
            print(f"read    {path}")
    for name in WINDOWS:
        start, end = windows[name]
        print(f"window  {name:<10} {start / 1000:10.3f} to {end / 1000:10.3f} us")
    variables, toggles, high, spans = read_vcd(vcd, windows)

    # Flops and inputs matched to the trace
    design = netlist.Design([chip_netlist, lane_netlist], "singida_chip")
    flops = [path for path, master in design.leaves.items() if netlist.is_flop(master)]
    activities = {}
    elements = array_elements(variables)
    for path in flops:
        activity = flop_activity(path, variables, elements, toggles, high, spans)
        if activity:
            activities[f"{path}/Q"] = activity
    inputs = {}
    for direction, port, width in design.ports:
        if direction != "input" or port == "clk_core":
            continue
        for index in range(width):
            activity = bit_activity(variables, toggles, high, spans, BENCH_SCOPE, port, index if width > 1 else None)
            if activity is None:
                fail(f"input {port} is not in the trace")
            inputs[f"{port}[{index}]" if width > 1 else port] = activity
    matched = len(activities) / len(flops) if flops else 0.0
    print(f"flops   {len(activities)} of {len(flops)} matched to traced registers ({100 * matched:.1f}%)")
    if matched < MATCHED_MIN:
        missing = [path for path in flops if f"{path}/Q" not in activities]
        print(f"unmatched, first: {missing[:5]}")
        fail(f"only {100 * matched:.1f}% of flops matched the trace (at least {100 * MATCHED_MIN:.0f}% needed)")

    # Standard-cell power by window
    results = run_sta(work, sta_script(work, args.chip_netlist, args.lane_netlist, args.chip_spef,
                                       args.lane_spef, activities, inputs))
    power = {}
    for window in WINDOWS:
        groups, instances = results[window]
        cells = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
        lane_memory = {lane: sum(total for name, total in instances.items() if name.startswith(lane + "/")) for lane in LANES}
        lane_cells = {lane: instances[lane] - lane_memory[lane] for lane in LANES}
        power[window] = {"cells": cells, "lanes": lane_cells, "shared": cells - sum(lane_cells.values()),
                         "memories": groups["Macro"]["total"], "pads": groups["Pad"]["total"]}

    print()
    print(f"{'window':<10} {'cells mW':>9} {'shared mW':>9} {'lane 0 mW':>9} {'lane 1 mW':>9} {'lane 2 mW':>9} {'SRAM mW':>8} {'pads mW':>8}")
    for window in WINDOWS:
        entry = power[window]
        print(f"{window:<10} {1e3 * entry['cells']:9.3f} {1e3 * entry['shared']:9.3f} "
              + " ".join(f"{1e3 * entry['lanes'][lane]:9.3f}" for lane in LANES)
              + f" {1e3 * entry['memories']:8.3f} {1e3 * entry['pads']:8.3f}")

    # Ratios
    full = power["full_load"]
    idle_ratio = power["idle"]["cells"] / full["cells"]
    one_lane_ratio = power["one_lane"]["cells"] / full["cells"]
    lane_mean = sum(full["lanes"].values()) / len(LANES)
    shared_ratio = full["shared"] / lane_mean
    one_lane_shared = power["one_lane"]["shared"] / power["one_lane"]["lanes"][LANES[0]]
    checks = [
        ("idle over full load", idle_ratio, f"at most {IDLE_MAX:.2f}", idle_ratio <= IDLE_MAX),
        ("one lane over full load", one_lane_ratio, f"at most {ONE_LANE_MAX:.2f}", one_lane_ratio <= ONE_LANE_MAX),
        ("shared over one lane", shared_ratio, f"below {SHARED_OVER_LANE_MAX:.2f}", shared_ratio < SHARED_OVER_LANE_MAX),
    ]

    # SRAM enables
    enabled = memory_enables(variables, toggles, high, spans)
    if len(enabled) != 3 * len(LANES):
        fail(f"found {len(enabled)} SRAM enables in the trace, expected {3 * len(LANES)}")
    on_at_idle = sorted(memory for memory, share in enabled.items() if share["idle"] > 0)
    on_at_one_lane = sorted(memory for memory, share in enabled.items()
                            if share["one_lane"] > 0 and not memory.startswith(LANES[0] + "."))
    lane0_used = sorted(memory for memory, share in enabled.items()
                        if share["one_lane"] > 0 and memory.startswith(LANES[0] + "."))
    print()
    print(f"{'check':<28} {'measured':>9}  target")
    for name, measured, target, ok in checks:
        print(f"{name:<28} {measured:9.3f}  {target:<14} {'pass' if ok else 'FAIL'}")
    print(f"{'shared over lane 0, 1 lane':<28} {one_lane_shared:9.3f}  (for information)")
    print(f"{'SRAMs enabled at idle':<28} {len(on_at_idle):9d}  none           {'pass' if not on_at_idle else 'FAIL'}")
    print(f"{'other SRAMs at one lane':<28} {len(on_at_one_lane):9d}  none           {'pass' if not on_at_one_lane else 'FAIL'}")
    print(f"lane 0 SRAMs enabled at one-lane load: {len(lane0_used)} of 3")
    for memory in on_at_idle + on_at_one_lane:
        print(f"  enabled: {memory}")
    (work / "power.json").write_text(json.dumps({"windows": windows, "power": power, "enabled": enabled}, indent=1))

    failed = [name for name, _, _, ok in checks if not ok] + (["SRAMs at idle"] if on_at_idle else []) \
        + (["SRAMs at one-lane load"] if on_at_one_lane else [])
    if failed:
        fail(f"missed: {', '.join(failed)}")
    print(f"{TAG} PASS: idle {100 * idle_ratio:.1f}%, one lane {100 * one_lane_ratio:.1f}% of full load, shared over lane {shared_ratio:.2f}")


if __name__ == "__main__":
    main()
