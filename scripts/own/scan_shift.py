#!/usr/bin/env python3
# =============================================================================
# scan_shift.py
# Shift simulation through every scan chain
# =============================================================================
import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simkit

TAG = "SCAN SHIFT"
PERIOD_NS = 40.0
SEED = 25
# A chain's clock may be given by its SDC name, which is not a lane port.
CLOCK_PORTS = {"lane": "clk", "chip": "clk_core"}


def instances(netlists):
    """Module name to its instances as (master, name) from Yosys-style netlists."""
    modules = {}
    for netlist in netlists:
        text = Path(netlist).read_text()
        for name, body in re.findall(r"^module\s+([A-Za-z_][\w$]*)\s*\(.*?\);(.*?)^endmodule", text, flags=re.M | re.S):
            cells = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\(", body, flags=re.M | re.S)
            modules[name] = [(master, inst.lstrip("\\")) for master, inst in cells
                             if master not in ("input", "output", "inout", "wire", "reg", "assign")]
    return modules


def flatten(modules, top, prefix=""):
    """Every leaf instance below top, by its path with '/' between levels."""
    leaves = {}
    for master, name in modules[top]:
        if master in modules:
            leaves.update(flatten(modules, master, f"{prefix}{name}/"))
        else:
            leaves[prefix + name] = master
    return leaves


def verilog_path(path):
    return "dut." + ".".join(f"\\{part} " for part in path.split("/"))


def port_bit(name):
    found = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
    if not found:
        simkit.fail(TAG, f"cannot parse port name {name}")
    return found[1], found[2]


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation")
    parser.add_argument("chains", help="chain description (scan_chains.json)")
    parser.add_argument("netlists", nargs="+", help="scan netlists, the top level first")
    parser.add_argument("--lane-chains", default="build/lane/scan_chains.json",
                        help="the lane's chain description, for chains that run through a lane")
    parser.add_argument("--work", help="folder for the bench and logs")
    args = parser.parse_args()

    description = json.loads(simkit.need(TAG, args.chains).read_text())
    netlists = [simkit.need(TAG, path) for path in args.netlists]
    for path in [args.chains, *netlists]:
        print(f"read    {path}")
    try:
        chains = description["chains"]
        scan_enable, test_mode = description["scan_enable"], description["test_mode"]
        level = description["level"]
    except KeyError as missing:
        simkit.fail(TAG, f"{args.chains} has no {missing}")
    if not chains:
        simkit.fail(TAG, f"{args.chains} lists no chain")
    work = Path(args.work or f"build/own/scan_{level}")
    work.mkdir(parents=True, exist_ok=True)

    # Names written by STA escape their brackets, those of the database do not.
    def plain(name):
        return name.replace("\\[", "[").replace("\\]", "]")

    for chain in chains:
        chain["cells"] = [plain(cell) for cell in chain["cells"]]
        chain["lockups"] = [plain(latch) for latch in chain.get("lockups", [])]

    # Lane segments of chip chains
    for chain in chains:
        if "lane_segment" not in chain:
            continue
        segment = re.fullmatch(r"(\S+)\s+(\S+)\s*->\s*(\S+)", chain["lane_segment"])
        if not segment:
            simkit.fail(TAG, f"cannot parse lane_segment {chain['lane_segment']!r} of {chain['name']}")
        lane_chains = json.loads(simkit.need(TAG, args.lane_chains).read_text())["chains"]
        inner = [c for c in lane_chains if c["scan_in"] == segment[2] and c["scan_out"] == segment[3]]
        if len(inner) != 1:
            simkit.fail(TAG, f"{args.lane_chains} has no chain {segment[2]} -> {segment[3]} for {chain['name']}")
        print(f"{chain['name']} runs through {segment[1]} {inner[0]['name']} ({len(inner[0]['cells'])} cells) from {args.lane_chains}")
        chain["cells"] = chain["cells"] + [f"{segment[1]}/{plain(cell)}" for cell in inner[0]["cells"]]
        chain["lockups"] = chain["lockups"] + [f"{segment[1]}/{plain(latch)}" for latch in inner[0].get("lockups", [])]

    # Netlist and chain cells
    modules = instances(netlists)
    instantiated = {master for cells in modules.values() for master, _ in cells}
    first = re.findall(r"^module\s+([A-Za-z_][\w$]*)", Path(netlists[0]).read_text(), flags=re.M)
    tops = [name for name in first if name not in instantiated]
    if len(tops) != 1:
        simkit.fail(TAG, f"expected one top module in {netlists[0]}, found {tops}")
    top = tops[0]
    leaves = flatten(modules, top)
    scan_flops = {path for path, master in leaves.items() if master.startswith("sg13g2_sdf")}
    problems = []
    listed = set()
    for chain in chains:
        for cell in chain["cells"]:
            if cell in listed:
                problems.append(f"{chain['name']}: {cell} is listed twice")
            listed.add(cell)
            if not leaves.get(cell, "").startswith("sg13g2_sdf"):
                problems.append(f"{chain['name']}: {cell} is {leaves.get(cell, 'not in the netlist')}, not a scan flop")
        for latch in chain.get("lockups", []):
            if latch not in leaves:
                problems.append(f"{chain['name']}: lockup {latch} is not in the netlist")
    off_chain = sorted(scan_flops - listed)
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[:3]}")
    print(f"top {top}, {len(leaves)} cells, {len(scan_flops)} scan flops, {len(chains)} chains")

    # Bench
    ports = simkit.module_ports(TAG, netlists[0], top)
    names = {name for _, name, _ in ports}
    for chain in chains:
        if chain["clock"] not in names and CLOCK_PORTS.get(level) in names:
            chain["clock"] = CLOCK_PORTS[level]
    clocks = sorted({chain["clock"] for chain in chains})
    for name in [scan_enable, test_mode, *clocks] + [port_bit(chain[end])[0] for chain in chains for end in ("scan_in", "scan_out")]:
        if name not in names:
            simkit.fail(TAG, f"{top} has no port {name}")
    generator = random.Random(SEED)
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    for direction, name, width in ports:
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} [{width - 1}:0] {name};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for _, name, _ in ports) + ");")

    # Clocks, test pins and held inputs
    for clock in clocks:
        lines += [f"  initial {clock} = 1'b0;", f"  always #{PERIOD_NS / 2:g} {clock} = ~{clock};"]
    for direction, name, width in ports:
        if direction != "input" or name in clocks:
            continue
        value = "'1" if name in (scan_enable, test_mode) or name.endswith("_n") else "'0"
        lines.append(f"  initial {name} = {value};")

    # Patterns
    longest = max(len(chain["cells"]) for chain in chains)
    cycles = 2 * longest + 32
    lines.append("  integer cycle;")
    for index, chain in enumerate(chains):
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines += [f"  reg [0:{cycles - 1}] pattern_{index} = {cycles}'b{bits};",
                  f"  reg [0:{cycles - 1}] seen_{index};"]
    lines += ["  initial begin", "    for (cycle = 0; cycle <= " + str(cycles) + "; cycle = cycle + 1) begin",
              f"      @(negedge {clocks[0]});"]
    for index, chain in enumerate(chains):
        port, bit = port_bit(chain["scan_out"])
        lines.append(f"      if (cycle > 0) seen_{index}[cycle - 1] = {port}{f'[{bit}]' if bit else ''};")
    for index, chain in enumerate(chains):
        port, bit = port_bit(chain["scan_in"])
        lines.append(f"      if (cycle < {cycles}) {port}{f'[{bit}]' if bit else ''} = pattern_{index}[cycle];")
    # Cell contents once the longest chain is full
    lines.append(f"      if (cycle == {longest}) begin")
    for index, chain in enumerate(chains):
        length = len(chain["cells"])
        for position, cell in enumerate(chain["cells"]):
            if leaves.get(cell, "").startswith("sg13g2_sdf"):
                lines.append(f"        $display(\"CELL {index} {position} %b %b\", {verilog_path(cell)}.Q, "
                             f"pattern_{index}[{longest - 1 - position}]);")
    lines.append("      end")
    lines.append("    end")
    for index in range(len(chains)):
        lines.append(f"    $display(\"SEEN {index} %b\", seen_{index});")
    lines += ["    $display(\"END\");", "    $finish;", "  end", "endmodule"]
    if problems:
        for problem in problems:
            print(problem)
        simkit.fail(TAG, f"{len(problems)} problems in the chain description against the netlist")
    (work / "scan_bench.v").write_text("\n".join(lines) + "\n")

    sources = [work / "scan_bench.v", *netlists, *simkit.cell_models(TAG, work), *simkit.memory_models(TAG, netlists),
               *simkit.bond_pads(TAG, work, netlists)]
    if any(master.startswith("sg13g2_IOPad") for master in leaves.values()):
        sources.append(simkit.need(TAG, simkit.PADS))
    output = simkit.icarus(TAG, work, "scan_bench", sources)
    if "END" not in output:
        simkit.fail(TAG, f"bench did not finish, see {work / 'sim.log'}")

    # Verdict
    wrong_cells = {index: [] for index in range(len(chains))}
    seen = {}
    for line in output:
        words = line.split()
        if words[0] == "CELL" and words[3] != words[4]:
            wrong_cells[int(words[1])].append(chains[int(words[1])]["cells"][int(words[2])])
        elif words[0] == "SEEN":
            seen[int(words[1])] = words[2]
    failed = 0
    print(f"{'chain':<10} {'scan_in':<14} {'scan_out':<14} {'cells':>6} {'lockups':>7} {'compared':>8} {'wrong':>6} {'cells wrong':>11}")
    for index, chain in enumerate(chains):
        if index not in seen or len(seen[index]) != cycles:
            simkit.fail(TAG, f"no shift-out record for {chain['name']}, see {work / 'sim.log'}")
        length = len(chain["cells"])
        pattern = re.search(rf"pattern_{index} = {cycles}'b([01]+)", (work / "scan_bench.v").read_text())[1]
        # After posedge c the last cell holds the bit shifted in at c - length + 1.
        compared = [(seen[index][c], pattern[c - length + 1]) for c in range(length - 1, cycles)]
        wrong = sum(1 for got, want in compared if got != want)
        failed += bool(wrong or wrong_cells[index])
        print(f"{chain['name']:<10} {chain['scan_in']:<14} {chain['scan_out']:<14} {length:>6} "
              f"{len(chain.get('lockups', [])):>7} {len(compared):>8} {wrong:>6} {len(wrong_cells[index]):>11}")
        if wrong_cells[index]:
            print(f"  {chain['name']} first cells off the described order: {wrong_cells[index][:3]}")
    print(f"shift at {1000 / PERIOD_NS:g} MHz, {cycles} cycles, pattern seed {SEED}")
    if failed:
        simkit.fail(TAG, f"{failed} of {len(chains)} chains do not shift as described")
    print(f"{TAG} PASS: {len(chains)} chains, {len(listed)} cells shift as described")


if __name__ == "__main__":
    main()
