#!/usr/bin/env python3
# =============================================================================
# ir_drop.py
# Static drop per core rail at gate-level full-load power
# =============================================================================
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simkit

TAG = "IR DROP"
ROOT = Path(__file__).resolve().parent.parent.parent
SUPPLY_V = 1.2
RAILS = ["VDD", "VSS"]

# -----------------------------------------------------------------------------
# Limits, percent of the supply
# -----------------------------------------------------------------------------
LANE_MAX  = 0.4
CHIP_MAX  = 1.2
SUM_MAX   = 2.0
SUM_SCALE = 1.25
FEED_SIZE_UM = 10.0
# Layers that carry the grid, from the cells' rails to the pads' feed points.
GRID_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def fail(text):
    simkit.fail(TAG, text)


def feed_points(path):
    """Feed points per rail from the chip's grid report, as x y pairs in um."""
    points = {}
    for rail, entries in re.findall(r"^sources\.(\w+)\s*=\s*\[(.*)\]\s*$", path.read_text(), flags=re.M):
        points[rail] = [(float(x), float(y)) for _, x, y in
                        re.findall(r"\[\s*\"(\w+)\"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]", entries)]
    for rail in RAILS:
        if len(points.get(rail, [])) != 4:
            fail(f"{path} gives {len(points.get(rail, []))} feed points for {rail}, four expected")
    return points


def layer_resistance(path):
    """Sheet resistance of each routing layer and cut resistance of each cut
    layer, in ohm, as the technology LEF gives them."""
    text = simkit.need(TAG, path).read_text()
    values = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, flags=re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, flags=re.M)
        value = re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)\s*;", body, flags=re.M)
        if kind and kind[1] in ("ROUTING", "CUT") and value:
            values[name] = float(value[1])
    missing = [name for name in GRID_LAYERS if name not in values]
    if missing:
        fail(f"{path} gives no resistance for {', '.join(missing)}")
    return values


def run_level(work, level, environment):
    environment = dict(os.environ, CORNER="typical", LEVEL=level, OUT=str(work), FEED_SIZE=str(FEED_SIZE_UM),
                       **environment)
    ran = subprocess.run(["openroad", "-no_splash", "-exit", "scripts/own/ir_drop.tcl"], cwd=ROOT,
                         capture_output=True, text=True, env=environment, timeout=3600)
    log = work / f"{level}.log"
    log.write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0 or "IR DROP DONE" not in ran.stdout or re.search(r"^\[ERROR", ran.stdout, flags=re.M):
        fail(f"openroad failed on the {level}, see {log}")

    reports = re.findall(r"^Net\s*:\s*(\w+)$.*?^Total power\s*:\s*(\S+) W$.*?^Worstcase IR drop:\s*(\S+) V$",
                         ran.stdout, flags=re.M | re.S)
    drops = {net: (float(power), float(drop)) for net, power, drop in reports}
    if sorted(drops) != RAILS:
        fail(f"IR reports found for {sorted(drops)} of the {level}, see {log}")
    feeds = re.findall(r"^FEED .*$", ran.stdout, flags=re.M)
    return drops, feeds


def main():
    parser = argparse.ArgumentParser(description="static drop per core rail at gate-level full-load power")
    parser.add_argument("--power", default="build/own/gate_power/power.json", help="result of the gate-level power check")
    parser.add_argument("--lane-db", default="build/lane/final.odb")
    parser.add_argument("--chip-db", default="build/chip/final.odb")
    parser.add_argument("--lane-spef", default="build/lane/9_hold.spef")
    parser.add_argument("--chip-spef", default="build/chip/final.spef")
    parser.add_argument("--lane-lib", default="build/lane/demod_lane_typical.lib")
    parser.add_argument("--feed-points", default="build/chip/reports/pdn_feed_points.txt")
    parser.add_argument("--work", default="build/own/ir_drop")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"),
                        help="technology LEF whose resistances the grid takes")
    args = parser.parse_args()

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    inputs = [args.power, args.lane_db, args.chip_db, args.lane_spef, args.chip_spef, args.lane_lib, args.feed_points]
    for path in inputs:
        simkit.need(TAG, ROOT / path)
        print(f"read    {path}")
    power = json.loads((ROOT / args.power).read_text())
    full = power["power"]["full_load"]
    saif = simkit.need(TAG, ROOT / power["saif"]["full_load"])
    lane = power["busiest_lane"]
    lane_powers = {name: full["lanes"][name] + full["lane_memories"][name] for name in full["lanes"]}
    feeds = feed_points(ROOT / args.feed_points)
    # A database written by the flow holds the platform's wire-estimate
    # values in its layers (set_layer_rc: Metal1 at 1.367 ohm a square against
    # the LEF's 0.135, cuts at a tenth of the LEF's); the grid takes the LEF's.
    resistance = " ".join(f"{name} {value:g}" for name, value in layer_resistance(Path(args.tech_lef)).items())

    # The busiest lane's activity drives the lane's own grid.
    levels = {
        "lane": {"DB": args.lane_db, "SPEF": args.lane_spef, "SAIF": str(saif), "SCOPE": f"{power['scope']}/{lane}",
                 "LAYER_RESISTANCE": resistance},
        "chip": {"DB": args.chip_db, "SPEF": args.chip_spef, "SAIF": str(saif), "SCOPE": power["scope"], "LANE_LIB": args.lane_lib,
                 "LAYER_RESISTANCE": resistance,
                 "LANE_POWERS": " ".join(f"{name} {watts:.6g}" for name, watts in lane_powers.items()),
                 **{f"FEED_{rail}": " ".join(f"{{{x} {y}}}" for x, y in feeds[rail]) for rail in RAILS}},
    }
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip(levels, pool.map(lambda level: run_level(work, level, levels[level]), levels)))

    print(f"lane    {lane}, the busiest at full load, {1e3 * lane_powers[lane]:.3f} mW with its SRAMs")
    for line in results["chip"][1]:
        print(f"feed    {line[len('FEED '):]}")
    print()
    print(f"{'level':<6} {'rail':<4} {'power mW':>9} {'drop mV':>8} {'drop %':>7} {'limit %':>8}")
    percent = {}
    failed = []
    for level, limit in (("lane", LANE_MAX), ("chip", CHIP_MAX)):
        drops, _ = results[level]
        for rail in RAILS:
            watts, volts = drops[rail]
            percent[(level, rail)] = 100 * volts / SUPPLY_V
            ok = percent[(level, rail)] <= limit
            print(f"{level:<6} {rail:<4} {1e3 * watts:9.3f} {1e3 * volts:8.3g} {percent[(level, rail)]:7.3f} "
                  f"{limit:8.1f}  {'pass' if ok else 'FAIL'}")
            if not ok:
                failed.append(f"{level} {rail}")

    # The grid is linear, so the drop at 1.25 times the power is 1.25 times
    # the drop.
    print()
    print(f"{'rail':<4} {'lane + chip %':>13} {f'x {SUM_SCALE}':>8} {'limit %':>8}")
    for rail in RAILS:
        total = percent[("lane", rail)] + percent[("chip", rail)]
        ok = SUM_SCALE * total <= SUM_MAX
        print(f"{rail:<4} {total:13.3f} {SUM_SCALE * total:8.3f} {SUM_MAX:8.1f}  {'pass' if ok else 'FAIL'}")
        if not ok:
            failed.append(f"sum {rail}")

    (work / "ir_drop.json").write_text(json.dumps({
        "lane": lane, "percent": {f"{level} {rail}": value for (level, rail), value in percent.items()},
        "power_w": {level: results[level][0]["VDD"][0] for level in results}}, indent=1))
    if failed:
        fail(f"over the limit: {', '.join(failed)}")
    worst = max(SUM_SCALE * (percent[("lane", rail)] + percent[("chip", rail)]) for rail in RAILS)
    print(f"{TAG} PASS: lane {max(percent[('lane', rail)] for rail in RAILS):.3f}%, "
          f"chip {max(percent[('chip', rail)] for rail in RAILS):.3f}%, {worst:.3f}% at {SUM_SCALE} times full load")


if __name__ == "__main__":
    main()
