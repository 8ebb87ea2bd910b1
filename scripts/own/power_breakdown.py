#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py
# Lane power by unit and cell class from gate-level activity
# =============================================================================
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist
import simkit

TAG = "POWER BREAKDOWN"
ROOT = Path(__file__).resolve().parent.parent.parent
SCOPE = "singida_tb/singida_tb/dut"
LANES = ["u_core.u_lane0", "u_core.u_lane1", "u_core.u_lane2"]

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
# The bound on unassigned power lies below the smallest unit's share (the
# carrier loop, 0.8% of lane 0 at full load in run 33), so that a unit left
# out of the map fails.
UNASSIGNED_MAX = 0.001
SUM_TOLERANCE  = 0.001
GATE_TOLERANCE = 0.005
ANNOTATED_MIN  = 0.99

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
NCO_MIXER = "NCO and mixer"
CIC       = "CIC"
BUFFER    = "sample buffer"
RESAMPLER = "resampler"
TIMING    = "timing loop"
FILTERS   = "matched filters"
CARRIER   = "carrier loop"
VITERBI   = "Viterbi"
CONTROL   = "lane control and registers"
BIST      = "BIST"
SRAMS     = "SRAMs"
UNASSIGNED = "unassigned"
UNITS = [NCO_MIXER, CIC, BUFFER, RESAMPLER, TIMING, FILTERS, CARRIER, VITERBI, CONTROL, BIST, SRAMS]

CLASSES = ["clock tree", "registers", "logic", "SRAMs"]
SIGNOFF_KEYS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw"]

# Yosys keeps a flop's RTL path when it flattens the lane, so a cell named
# u_cic.<signal> belongs to u_cic. A unit's output register is named after
# the lane net it drives instead, so those nets are listed by the instance
# whose output port drives them in demod_lane. demod_lane's own registers
# (the slot copies and idle) go to the unit they serve.
DEFAULT_MAP = {
    "instances": {
        "u_nco": NCO_MIXER, "u_mixer": NCO_MIXER, "u_cic": CIC, "u_sample_buffer": BUFFER,
        "u_resampler": RESAMPLER, "u_timing_loop": TIMING, "u_matched_filter": FILTERS,
        "u_carrier_loop": CARRIER, "u_viterbi": VITERBI, "u_lane_ctrl": CONTROL, "u_lane_regs": CONTROL,
        "u_lane_bist": BIST, "u_sample_ram": SRAMS, "u_coef_ram": SRAMS, "u_survivor_ram": SRAMS,
    },
    "nets": {
        **dict.fromkeys(["nco_wave", "freq_est", "mix_valid", "mix_i", "mix_q", "slot_nco", "slot_mixer"], NCO_MIXER),
        **dict.fromkeys(["cic_valid", "cic_i", "cic_q", "slot_cic"], CIC),
        **dict.fromkeys(["buf_written", "buf_rdata", "smp_ram_enable", "smp_ram_write", "smp_ram_addr",
                         "smp_ram_wdata"], BUFFER),
        **dict.fromkeys(["buf_read", "buf_addr", "coef_rs_read", "coef_rs_addr", "rs_valid", "rs_i", "rs_q",
                         "rs_ontime", "slot_resampler"], RESAMPLER),
        **dict.fromkeys(["step_taken", "timing_step"], TIMING),
        **dict.fromkeys(["coef_mf_read", "coef_mf_addr", "mf_valid", "mf_c0_i", "mf_c0_q", "mf_c1_i", "mf_c1_q",
                         "slot_matched_filter"], FILTERS),
        **dict.fromkeys(["cl_dec_valid", "cl_dec", "metric_valid", "metric_c0", "metric_c1", "lock_detect",
                         "window_locked"], CARRIER),
        **dict.fromkeys(["surv_ram_enable", "surv_ram_write", "surv_ram_addr", "surv_ram_wdata", "viterbi_bit_data",
                         "viterbi_bit_valid", "bit_data"], VITERBI),
        **dict.fromkeys(["state", "active", "tracking", "start", "slot", "lock", "hold_released", "reg_rdata",
                         "reg_rvalid", "cfg_freq", "cfg_decim", "cfg_rstep", "cfg_cgain_acq", "cfg_cgain_trk",
                         "cfg_tgain_acq", "cfg_tgain_trk", "cfg_lock_th", "coef_write", "coef_addr", "coef_wdata",
                         "coef_commit", "reg_busy", "idle"], CONTROL),
        **dict.fromkeys(["bist_fail", "bist_done", "bist_released", "bist_enable", "bist_mem_enable",
                         "bist_write_enable", "bist_address", "bist_write_data"], BIST),
        **dict.fromkeys(["smp_ram_rdata", "coef_rdata", "surv_ram_rdata"], SRAMS),
    },
}


def fail(text):
    simkit.fail(TAG, text)


def kit_liberty():
    kit = simkit.KIT
    return [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
            *(kit / "sg13g2_sram" / "lib" / f"RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib"
              for size in ("256x32", "512x32", "256x16")),
            kit / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]


# -----------------------------------------------------------------------------
# Liberty cells
# -----------------------------------------------------------------------------
def read_liberty(paths):
    """Kind and output pins of every cell. Kinds: register (ff or latch),
    clock gate, memory, pad or cell."""
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        group = None
        for line in path.open():
            text = line.split("/*")[0]
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if found:
                cell = found[1]
                cell_depth = depth
                cells[cell] = {"kind": "cell", "outputs": set(), "pins": set()}
            elif cell:
                entry = cells[cell]
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if found and depth == cell_depth + 1:
                    group = found[2]
                    entry["pins"].add(group)
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", text)
                if found and group and found[1] == "output":
                    entry["outputs"].add(group)
                if re.match(r"\s*clock_gating_integrated_cell\s*:", text):
                    entry["kind"] = "clock gate"
                elif re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", text) and entry["kind"] == "cell":
                    entry["kind"] = "register"
                elif re.match(r"\s*memory\s*\(", text):
                    entry["kind"] = "memory"
                elif re.match(r"\s*pad_cell\s*:\s*true", text):
                    entry["kind"] = "pad"
            depth += text.count("{") - text.count("}")
            if cell and depth <= cell_depth:
                cell = None
                group = None
            elif cell and depth == cell_depth + 1 and text.count("}"):
                group = None
    return cells


# -----------------------------------------------------------------------------
# Units of the lane's cells
# -----------------------------------------------------------------------------
def net_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    bits = []
    for part in parts:
        part = re.sub(r"\s+", "", part).lstrip("\\")
        if part and not re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ]+", part):
            bits.append(part)
    return bits


def name_unit(name, unit_map):
    head = re.match(r"([A-Za-z_][\w]*)(.?)", name)
    if not head:
        return None
    if head[2] == ".":
        return unit_map["instances"].get(head[1])
    if head[2] in ("", "[", "$"):
        return unit_map["nets"].get(head[1])
    return None


def assign_units(module, cells, unit_map):
    """Unit shares of every instance of the flattened lane, with the rule
    that gave them: name, loads, drivers, filler or none."""
    instances = [(master, name.lstrip("\\"), pins) for master, name, pins in module.instances]
    unknown = sorted({master for master, _, _ in instances if master not in cells})
    if unknown:
        fail(f"no Liberty cell for {', '.join(unknown[:5])}")

    # Drivers and loads of every net
    drivers = {}
    loads = {}
    inputs = []
    outputs = []
    for index, (master, name, pins) in enumerate(instances):
        driven = []
        read = []
        for pin, expression in pins.items():
            if pin not in cells[master]["pins"]:
                fail(f"{name}: pin {pin} is not in the Liberty cell {master}")
            for bit in net_bits(expression):
                if pin in cells[master]["outputs"]:
                    drivers[bit] = index
                    driven.append(bit)
                else:
                    loads.setdefault(bit, []).append(index)
                    read.append(bit)
        outputs.append(driven)
        inputs.append(read)

    # Anchors: cells named by the map, and every register and SRAM
    anchor = {}
    for index, (master, name, _) in enumerate(instances):
        unit = name_unit(name, unit_map)
        if unit or cells[master]["kind"] in ("register", "memory"):
            anchor[index] = unit or UNASSIGNED

    # Every other cell is shared among the anchors that its output reaches
    # through unanchored cells, in proportion to their number. A clock or
    # reset buffer high in its tree is thus shared by the flops below it.
    reached = {}
    for start in range(len(instances)):
        if start in anchor or start in reached:
            continue
        stack = [(start, False)]
        on_path = set()
        while stack:
            index, expanded = stack.pop()
            if expanded:
                found = set()
                for bit in outputs[index]:
                    for load in loads.get(bit, []):
                        if load in anchor:
                            found.add(load)
                        else:
                            found |= reached.get(load, set())
                reached[index] = frozenset(found)
                on_path.discard(index)
                continue
            if index in reached:
                continue
            on_path.add(index)
            stack.append((index, True))
            for bit in outputs[index]:
                for load in loads.get(bit, []):
                    if load not in anchor and load not in reached and load not in on_path:
                        stack.append((load, False))

    shares = {}
    rules = {}
    for index, unit in anchor.items():
        shares[index] = {unit: 1.0}
        rules[index] = "name" if unit != UNASSIGNED else "none"
    for index, found in reached.items():
        if found:
            counts = Counter(anchor[load] for load in found)
            shares[index] = {unit: count / len(found) for unit, count in counts.items()}
            rules[index] = "loads"

    # Dummy clock loads, diodes and port buffers reach no anchor and take
    # the shares of their drivers instead.
    def upstream(index, seen):
        collected = Counter()
        sources = 0
        for bit in inputs[index]:
            driver = drivers.get(bit)
            if driver is None or driver in seen:
                continue
            if driver in shares:
                share = shares[driver]
            else:
                share = upstream(driver, seen | {driver})
            if share:
                sources += 1
                collected.update(share)
        return {unit: value / sources for unit, value in collected.items()} if sources else {}

    for index, (master, _, pins) in enumerate(instances):
        if index in shares:
            continue
        if not pins:
            shares[index] = {UNASSIGNED: 1.0}
            rules[index] = "filler"
            continue
        share = upstream(index, {index})
        shares[index] = share or {UNASSIGNED: 1.0}
        rules[index] = "drivers" if share else "none"

    return {name: (shares[index], rules[index]) for index, (_, name, _) in enumerate(instances)}


def cell_class(master, cells, clocked):
    # Bond pads, corners and ring fillers have no Liberty view and draw nothing.
    kind = cells[master]["kind"] if master in cells else "pad"
    if kind == "clock gate":
        return "clock tree"
    if kind == "register":
        return "registers"
    if kind == "memory":
        return "SRAMs"
    if kind == "pad":
        return "pads"
    return "clock tree" if clocked else "logic"


# -----------------------------------------------------------------------------
# Power in STA
# -----------------------------------------------------------------------------
STA_OUTPUTS = ["unannotated.txt", "groups.json", "instances.txt", "pins.txt", "clocked.txt"]
STA_SCRIPT = r"""
set lanes $::env(LANES)
set out   $::env(OUT)

foreach lib $::env(LIBERTY) { read_liberty $lib }
read_verilog $::env(CHIP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design singida_chip
read_spef $::env(CHIP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
}

# Clocks come first because the SAIF reader scales toggle counts by them.
read_sdc $::env(SDC)
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation -report_unannotated > $out/unannotated.txt

set leaves [get_cells -hierarchical -filter "is_hierarchical == 0"]
report_power -digits 6 -format json > $out/groups.json
report_power -digits 6 -instances [concat $leaves [get_cells $lanes]] > $out/instances.txt

# Input and output pins per lane, as the annotation report counts them, and
# cells with a clock on an output pin
set counts [open $out/pins.txt w]
foreach lane $lanes {
    set count 0
    foreach pin [get_pins -of_objects [get_cells $lane/*]] {
        if {[get_property $pin direction] in {input output}} { incr count }
    }
    puts $counts "$lane $count"
}
close $counts
set clocked [open $out/clocked.txt w]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} continue
    if {[get_property $pin clocks] ne ""} {
        puts $clocked [get_full_name [get_cells -of_objects $pin]]
    }
}
close $clocked
puts "POWER BREAKDOWN DONE"
"""


def run_sta(work, args, liberty):
    script = work / "power_breakdown.tcl"
    script.write_text(STA_SCRIPT)
    environment = dict(os.environ, LIBERTY=" ".join(map(str, liberty)), CHIP_NETLIST=str(args.chip_netlist),
                       LANE_NETLIST=str(args.lane_netlist), CHIP_SPEF=str(args.chip_spef),
                       LANE_SPEF=str(args.lane_spef), SDC=str(args.sdc), SAIF=str(args.saif), SCOPE=args.scope,
                       LANES=" ".join(LANES), OUT=str(work))
    began = time.monotonic()
    ran = subprocess.run(["sta", "-no_splash", "-exit", str(script)], cwd=ROOT, capture_output=True, text=True,
                         env=environment, timeout=3600)
    log = work / "sta.log"
    log.write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0 or "POWER BREAKDOWN DONE" not in ran.stdout or re.search(r"^Error", log.read_text(), flags=re.M):
        fail(f"sta failed, see {log}")
    print(f"ran     sta in {time.monotonic() - began:.0f} s")


def read_instances(path):
    """Power of every reported instance, in W: internal, switching, leakage, total."""
    header = ["Internal Switching Leakage Total", "Power Power Power Power (Watts)", "-" * 52]
    lines = path.read_text().splitlines()
    if [" ".join(line.split()) for line in lines[:3]] != header:
        fail(f"unexpected header in {path}: {lines[:3]}")
    number = r"(-?\d+\.\d+e[-+]\d+)"
    power = {}
    for count, line in enumerate(lines[3:], start=4):
        found = re.fullmatch(rf"\s*{number}\s+{number}\s+{number}\s+{number}\s+(\S+)", line)
        if not found:
            fail(f"unparsed sta line {count} of {path}: {line!r}")
        name = found[5].replace("\\", "")
        if name in power:
            fail(f"instance {name} reported twice in {path}")
        power[name] = [float(found[index]) for index in range(1, 5)]
    return power


def read_lines(path, pattern):
    result = []
    for count, line in enumerate(path.read_text().splitlines(), start=1):
        found = re.fullmatch(pattern, line)
        if not found:
            fail(f"unparsed line {count} of {path}: {line!r}")
        result.append(found)
    return result


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([rule, line(header), rule, *(line(row) for row in rows), rule])


def milliwatts(value):
    return f"{1e3 * value:.3f}"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="lane power by unit and cell class from a gate-level SAIF")
    parser.add_argument("--chip-netlist", default="build/chip/final.v")
    parser.add_argument("--lane-netlist", default="build/lane/final.v")
    parser.add_argument("--chip-spef", default="build/chip/final.spef")
    parser.add_argument("--lane-spef", default="build/lane/9_hold.spef")
    parser.add_argument("--saif", default="build/own/gate_power/full_load.saif",
                        help="window SAIF written by gate_power.py")
    parser.add_argument("--window", default="full_load", help="the SAIF's window, as gate_power.py names it")
    parser.add_argument("--scope", default=SCOPE, help="the chip's scope in the SAIF")
    parser.add_argument("--liberty", action="append", help="Liberty file, repeated; the kit's typical corner by default")
    parser.add_argument("--sdc", default="flow/chip/func.sdc")
    parser.add_argument("--gate-power", default="build/own/gate_power/power.json", help="result of gate_power.py")
    parser.add_argument("--lane-signoff", default="build/signoff/lane", help="the lane's sign-off run")
    parser.add_argument("--lane", default=LANES[0], help="lane whose breakdown is tabled")
    parser.add_argument("--unit-map", help="JSON unit map in place of the built-in one, as written to the JSON output")
    parser.add_argument("--work", default="build/own/power_breakdown")
    parser.add_argument("--table", help="reStructuredText tables, breakdown.rst in the work folder by default")
    parser.add_argument("--json", help="result, breakdown.json in the work folder by default")
    args = parser.parse_args()

    began = time.monotonic()
    for key in ("chip_netlist", "lane_netlist", "chip_spef", "lane_spef", "saif", "sdc", "gate_power"):
        setattr(args, key, simkit.need(TAG, ROOT / getattr(args, key)))
    signoff_report = simkit.need(TAG, ROOT / args.lane_signoff / "report.json")
    liberty = [simkit.need(TAG, ROOT / path) for path in (args.liberty or kit_liberty())]
    if args.lane not in LANES:
        fail(f"no lane {args.lane}, the chip has {', '.join(LANES)}")
    unit_map = DEFAULT_MAP
    if args.unit_map:
        try:
            unit_map = json.loads(simkit.need(TAG, ROOT / args.unit_map).read_text())
            unit_map = unit_map.get("unit_map", unit_map)
            named = set(unit_map["instances"].values()) | set(unit_map["nets"].values())
        except (ValueError, KeyError, AttributeError) as error:
            fail(f"cannot read the unit map {args.unit_map}: {error}")
        if named - set(UNITS):
            fail(f"the unit map names unknown units: {', '.join(sorted(named - set(UNITS)))}")

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    table_path = ROOT / (args.table or Path(args.work) / "breakdown.rst")
    json_path = ROOT / (args.json or Path(args.work) / "breakdown.json")
    for old in (table_path, json_path, *(work / name for name in STA_OUTPUTS)):
        old.unlink(missing_ok=True)
    for path in (args.chip_netlist, args.lane_netlist, args.chip_spef, args.lane_spef, args.saif, signoff_report):
        print(f"read    {path}")

    # Cells and units
    cells = read_liberty(liberty)
    lane_module = netlist.read_modules([args.lane_netlist]).get("demod_lane")
    chip_module = netlist.read_modules([args.chip_netlist]).get("singida_chip")
    if not lane_module or not chip_module:
        fail("the netlists hold no demod_lane or no singida_chip module")
    lane_masters = {name.lstrip("\\"): master for master, name, _ in lane_module.instances}
    chip_masters = {name.lstrip("\\"): master for master, name, _ in chip_module.instances}
    units = assign_units(lane_module, cells, unit_map)
    print(f"assigned {len(units)} lane cells in {time.monotonic() - began:.0f} s")

    # Power of every leaf
    run_sta(work, args, liberty)
    power = read_instances(work / "instances.txt")
    groups = json.loads((work / "groups.json").read_text())
    clocked = {found[1].replace("\\", "") for found in read_lines(work / "clocked.txt", r"(\S+)")}
    pin_counts = {found[1]: int(found[2]) for found in read_lines(work / "pins.txt", r"(\S+) (\d+)")}
    listing = (work / "unannotated.txt").read_text().split("Unannotated pins:")
    if len(listing) != 2:
        fail(f"no list of unannotated pins in {work / 'unannotated.txt'}")
    unannotated = Counter(pin.replace("\\", "").split("/")[0] for pin in listing[1].split())

    # Every leaf reported once, and nothing else
    leaves = {name: values for name, values in power.items() if name not in LANES}
    expected = {f"{lane}/{name}" for lane in LANES for name in lane_masters} | set(chip_masters)
    expected -= {name for name in chip_masters if chip_masters[name] == "demod_lane"}
    missing = sorted(expected - set(leaves))
    extra = sorted(set(leaves) - expected)
    if missing or extra:
        fail(f"sta reported {len(extra)} cells not in the netlists and left out {len(missing)}, "
             f"first {(extra + missing)[0]}")
    design_total = groups["Total"]["total"]
    leaf_total = sum(values[3] for values in leaves.values())
    if abs(leaf_total - design_total) > SUM_TOLERANCE * design_total:
        fail(f"the cells add up to {1e3 * leaf_total:.3f} mW, sta's design total is {1e3 * design_total:.3f} mW")

    # Lane pins annotated from the SAIF
    annotation = {}
    for lane in LANES:
        if pin_counts.get(lane, 0) == 0:
            fail(f"sta found no pins in {lane}")
        annotation[lane] = 1 - unannotated[lane] / pin_counts[lane]
        if annotation[lane] < ANNOTATED_MIN:
            fail(f"{lane}: {unannotated[lane]} of {pin_counts[lane]} pins not annotated from {args.saif} "
                 f"(at least {100 * ANNOTATED_MIN:.0f}% must be)")

    # Power by unit and class
    lanes = {}
    rules = {}
    for lane in LANES:
        table = {unit: dict.fromkeys(CLASSES, 0.0) for unit in UNITS + [UNASSIGNED]}
        for name, master in lane_masters.items():
            total = power[f"{lane}/{name}"][3]
            kind = cell_class(master, cells, f"{lane}/{name}" in clocked)
            share, rule = units[name]
            for unit, fraction in share.items():
                table[unit][kind] += fraction * total
            if lane == args.lane:
                entry = rules.setdefault(rule, [0, 0.0])
                entry[0] += 1
                entry[1] += total
        lanes[lane] = table
    shared = dict.fromkeys(CLASSES, 0.0)
    pads = 0.0
    for name, master in chip_masters.items():
        if master == "demod_lane":
            continue
        kind = cell_class(master, cells, name in clocked)
        if kind == "pads":
            pads += power[name][3]
        else:
            shared[kind] += power[name][3]

    # Units against the lane's own total
    totals = {}
    for lane in LANES:
        unit_sum = sum(sum(row.values()) for row in lanes[lane].values())
        hierarchy = power[lane][3]
        totals[lane] = hierarchy
        if abs(unit_sum - hierarchy) > SUM_TOLERANCE * hierarchy:
            fail(f"{lane}: the units add up to {1e3 * unit_sum:.3f} mW, sta gives {1e3 * hierarchy:.3f} mW")
    for lane in LANES:
        unassigned = sum(lanes[lane][UNASSIGNED].values())
        if unassigned > UNASSIGNED_MAX * totals[lane]:
            fail(f"{lane}: unassigned power {1e3 * unassigned:.3f} mW is {100 * unassigned / totals[lane]:.2f}% "
                 f"of the lane (at most {100 * UNASSIGNED_MAX:.1f}%)")

    # Other figures for the same lane
    gate_power = json.loads(args.gate_power.read_text())
    try:
        window = gate_power["power"][args.window]
        gate_lane = window["lanes"][args.lane] + window["lane_memories"][args.lane]
    except KeyError as error:
        fail(f"{args.gate_power} has no {error} for window {args.window}")
    if abs(gate_lane - totals[args.lane]) > GATE_TOLERANCE * gate_lane:
        fail(f"{args.lane}: {1e3 * totals[args.lane]:.3f} mW here, {1e3 * gate_lane:.3f} mW in {args.gate_power}, "
             "so the inputs are not those of that run")
    signoff = json.loads(signoff_report.read_text()).get("figures", {})
    missing = [key for key in SIGNOFF_KEYS if key not in signoff]
    if missing:
        fail(f"{signoff_report} has no {', '.join(missing)}")

    # Table
    table = lanes[args.lane]
    lane_total = totals[args.lane]
    lane_number = args.lane[-1]
    rows = []
    for unit in UNITS + [UNASSIGNED]:
        row = table[unit]
        rows.append([unit, *map(milliwatts, row.values()), milliwatts(sum(row.values())),
                     f"{100 * sum(row.values()) / lane_total:.1f}"])
    class_totals = {kind: sum(table[unit][kind] for unit in table) for kind in CLASSES}
    rows.append([f"lane {lane_number} total", *map(milliwatts, class_totals.values()), milliwatts(lane_total), "100.0"])
    rows.append(["shared logic", *map(milliwatts, shared.values()), milliwatts(sum(shared.values())), ""])
    rows.append(["pads", "", "", "", "", milliwatts(pads), ""])
    rows.append(["chip total", "", "", "", "", milliwatts(design_total), ""])
    breakdown = rst_table(["Unit", "Clock tree", "Registers", "Logic", "SRAMs", "Total", "% of lane"], rows)

    compare = []
    for lane in [args.lane] + [lane for lane in LANES if lane != args.lane]:
        kinds = [sum(lanes[lane][unit][kind] for unit in lanes[lane]) for kind in CLASSES]
        compare.append([f"lane {lane[-1]}, this breakdown", *map(milliwatts, kinds), milliwatts(totals[lane])])
    compare.append([f"lane {lane_number}, gate-level power check", "", "", "",
                    milliwatts(window["lane_memories"][args.lane]), milliwatts(gate_lane)])
    compare.append(["lane, sign-off run at full load", *(f"{signoff[key]:.3f}" for key in SIGNOFF_KEYS)])
    comparison = rst_table(["Figure", "Clock tree", "Registers", "Logic", "SRAMs", "Total"], compare)

    order = ["name", "loads", "drivers", "filler", "none"]
    assignment = rst_table(["Rule", "Cells", "mW"],
                           [[rule, rules[rule][0], milliwatts(rules[rule][1])] for rule in order if rule in rules])

    text = "\n\n".join([
        f"The table gives lane {lane_number}'s power at the {args.window} window by unit and cell class, in mW, "
        f"with the shared logic and the pads of the chip beside it.",
        breakdown,
        "The lane totals are compared with the other figures for the same window.",
        comparison,
        f"Lane {lane_number}'s cells were assigned to units by these rules.",
        assignment,
    ]) + "\n"
    table_path.parent.mkdir(parents=True, exist_ok=True)
    table_path.write_text(text)
    print()
    print(text)

    json_path.parent.mkdir(parents=True, exist_ok=True)
    json_path.write_text(json.dumps({
        "window": args.window, "lane": args.lane, "saif": str(args.saif),
        "lanes": lanes, "lane_totals": totals, "shared": shared, "pads": pads, "chip_total": design_total,
        "gate_power_lane": gate_lane, "signoff_lane_mw": signoff["power_mw"], "annotation": annotation,
        "rules": {rule: {"cells": count, "power": watts} for rule, (count, watts) in rules.items()},
        "unit_map": unit_map, "limits": {"unassigned": UNASSIGNED_MAX, "sum": SUM_TOLERANCE, "gate_power": GATE_TOLERANCE,
                                  "annotated": ANNOTATED_MIN}}, indent=1))

    unassigned = sum(table[UNASSIGNED].values())
    print(f"{TAG} PASS: lane {lane_number} {1e3 * lane_total:.3f} mW, unassigned {100 * unassigned / lane_total:.2f}% "
          f"(at most {100 * UNASSIGNED_MAX:.1f}%), {time.monotonic() - began:.0f} s")


if __name__ == "__main__":
    main()
