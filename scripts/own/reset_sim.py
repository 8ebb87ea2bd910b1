#!/usr/bin/env python3
# =============================================================================
# reset_sim.py
# Four-state reset simulation of a gate-level netlist
# =============================================================================
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simkit

TAG = "RESET SIM"
PERIOD_NS = 8.6806

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# The chip reset is held for the specification's 200 ns from a clock that
# runs throughout. The lane sees a soft reset, which is exactly 8 core cycles
# long and released just after a clock edge, as its flop drives it.
LEVELS = {
    "lane": {
        "top":       "demod_lane",
        "netlists":  ["build/lane/synth.v"],
        "clock":     "clk",
        "reset":     "rst_n",
        "cycles":    8,
        "reset_ns":  None,
        "held_high": [],
        "check":     200,
    },
    "chip": {
        "top":       "singida_chip",
        "netlists":  ["build/chip/synth.v", "build/lane/synth.v"],
        "clock":     "clk_core",
        "reset":     "rst_n",
        "cycles":    None,
        "reset_ns":  200.0,
        "held_high": ["spi_cs_n"],
        "check":     400,
    },
}


def bench(level, ports):
    top = level["top"]
    clock, reset = level["clock"], level["reset"]
    lines = ["`timescale 1ns/1ps", "module reset_bench;"]
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for _, name, _ in ports) + ");")

    # Clock and inputs
    lines += [f"  initial {clock} = 1'b0;",
              f"  always #{PERIOD_NS / 2:.4f} {clock} = ~{clock};"]
    for direction, name, width in ports:
        if direction != "input" or name in (clock, reset):
            continue
        value = "'1" if name in level["held_high"] else "'0"
        lines.append(f"  initial {name} = {value};")

    # Reset at its minimum length
    if level["cycles"]:
        hold = [f"    @(posedge {clock}) #0.3 {reset} = 1'b0;",
                f"    repeat ({level['cycles']}) @(posedge {clock});",
                f"    #0.3 {reset} = 1'b1;"]
    else:
        hold = [f"    #1 {reset} = 1'b0;",
                f"    #{level['reset_ns']} {reset} = 1'b1;"]
    lines += ["  integer samples = 0;", "  reg checking = 1'b0;"]

    # Output activity after release
    for direction, name, width in ports:
        if direction == "output":
            lines += [f"  integer changes_{name} = 0;",
                      f"  always @({name}) if (checking) changes_{name} = changes_{name} + 1;"]

    lines += [
              "  initial begin",
              f"    {reset} = 1'bx;",
              *hold,
              "    $display(\"RELEASE %0t\", $realtime);",
              "    checking = 1'b1;",
              f"    repeat ({level['check']}) @(posedge {clock});",
              "    checking = 1'b0;"]
    for direction, name, width in ports:
        if direction == "output":
            lines.append(f"    $display(\"FINAL {name} %b %0d\", {name}, changes_{name});")
    lines += ["    $display(\"SAMPLES %0d\", samples);", "    $display(\"END\");", "    $finish;", "  end"]

    # Outputs sampled at both clock edges and right at release
    lines.append(f"  always @(checking or {clock}) if (checking) begin")
    lines.append("    samples = samples + 1;")
    for direction, name, width in ports:
        if direction == "output":
            lines.append(f"    if ((^{name}) === 1'bx) $display(\"UNKNOWN {name} %b at %0t\", {name}, $realtime);")
    lines.append("  end")

    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", action="append", help="netlists in place of the level's own")
    parser.add_argument("--work", help="folder for the bench and logs")
    args = parser.parse_args()

    level = LEVELS[args.level]
    netlists = [simkit.need(TAG, path) for path in (args.netlist or level["netlists"])]
    work = Path(args.work or f"build/own/reset_{args.level}")
    work.mkdir(parents=True, exist_ok=True)

    ports = simkit.module_ports(TAG, netlists[0], level["top"])
    outputs = [name for direction, name, _ in ports if direction == "output"]
    if level["clock"] not in [name for _, name, _ in ports] or level["reset"] not in [name for _, name, _ in ports]:
        simkit.fail(TAG, f"{level['top']} has no port {level['clock']} or {level['reset']}")
    (work / "reset_bench.v").write_text(bench(level, ports))

    sources = [work / "reset_bench.v", *netlists, *simkit.cell_models(TAG, work), *simkit.memory_models(TAG, netlists),
               *simkit.bond_pads(TAG, work, netlists)]
    if args.level == "chip":
        sources.append(simkit.need(TAG, simkit.PADS))
    for source in sources:
        print(f"read    {source}")
    output = simkit.icarus(TAG, work, "reset_bench", sources)

    # Verdict
    if "END" not in output:
        simkit.fail(TAG, f"bench did not finish, see {work / 'sim.log'}")
    unknown = {}
    finals = {}
    samples = 0
    for line in output:
        words = line.split()
        if words[0] == "UNKNOWN":
            unknown.setdefault(words[1], line)
        elif words[0] == "FINAL":
            finals[words[1]] = (words[2], words[3])
        elif words[0] == "SAMPLES":
            samples = int(words[1])
        elif words[0] == "RELEASE":
            print(f"reset released at {int(words[1]) / 1000:.1f} ns")
    if samples == 0 or set(finals) != set(outputs):
        simkit.fail(TAG, f"outputs not all reported or never sampled, see {work / 'sim.log'}")
    print(f"{'output':<12} {'final':>10}  {'changes':>7}  state")
    for name in outputs:
        state = "unknown" if name in unknown else "known"
        print(f"{name:<12} {finals[name][0]:>10}  {finals[name][1]:>7}  {state}")
    print(f"{len(outputs)} outputs, {samples} samples over {level['check']} cycles after release")
    if unknown:
        for name, line in unknown.items():
            print(f"{name} first unknown at {int(line.split()[-1]) / 1000:.1f} ns")
        simkit.fail(TAG, f"{len(unknown)} of {len(outputs)} {args.level} outputs X or Z after reset")
    print(f"{TAG} PASS: no {args.level} output X or Z after reset")


if __name__ == "__main__":
    main()
