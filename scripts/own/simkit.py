# =============================================================================
# simkit.py
# Kit cell models and Icarus runs for gate-level simulation
# =============================================================================
import json
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
PADS = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAM = KIT / "sg13g2_sram" / "verilog"
SRAM_CORE = SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
CLOCK_TO_OUTPUT_NS = 0.1


def fail(tag, text):
    print(f"{tag} FAIL: {text}")
    sys.exit(1)


def need(tag, path):
    path = Path(path)
    if not path.is_file():
        fail(tag, f"missing input {path}")
    return path


def cell_models(tag, work):
    """Run-time copy of the kit's cell models that Icarus accepts.

    Icarus rejects an ifnone on an edge-sensitive path, so those two-line
    entries are dropped. The output buffers of every flop and latch get a
    small delay, because with none a flop behind a clock buffer or gate can
    take its neighbour's new value on the same edge, depending on event
    order. Clock gates and combinational cells keep zero delay. The delay is
    put on the primitives, since specify paths slow Icarus down eightfold."""
    need(tag, CELLS)
    need(tag, PRIMITIVES)
    text = re.sub(r"^\s*ifnone\s*\n[^\n]*\n", "", CELLS.read_text(), flags=re.M)
    delayed = 0

    def delay(module):
        nonlocal delayed
        body = module[0]
        if not re.search(r"^\s*ihp_(dff|latch)", body, flags=re.M) or re.search(r"module sg13g2_s?lgcp", body):
            return body
        body, count = re.subn(r"^(\s*)(buf|not)\s*\((Q|Q_N),", rf"\1\2 #({CLOCK_TO_OUTPUT_NS}) (\3,", body, flags=re.M)
        delayed += count
        return body

    text = re.sub(r"^module .*?^endmodule", delay, text, flags=re.M | re.S)
    if not delayed:
        fail(tag, f"no flop output found to delay in {CELLS}")
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "sg13g2_stdcell_icarus.v"
    copy.write_text(text)
    return [copy, PRIMITIVES]


def memory_models(tag, netlists):
    """The kit SRAM models of every macro that the netlists instantiate."""
    names = set()
    for netlist in netlists:
        names |= set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(netlist).read_text(), flags=re.M))
    models = [need(tag, SRAM / f"{name}.v") for name in sorted(names)]
    return ([need(tag, SRAM_CORE)] if models else []) + models


def bond_pads(tag, work, netlists):
    """Empty models of the bond pads that a placed chip netlist lists.

    The bond pads have a layout view and no simulation model in the kit,
    and they only touch the pad net."""
    names = set()
    for netlist in netlists:
        names |= set(re.findall(r"^\s*(bondpad_\w+)\s", Path(netlist).read_text(), flags=re.M))
    if not names:
        return []
    work.mkdir(parents=True, exist_ok=True)
    stubs = work / "bond_pads.v"
    stubs.write_text("".join(f"module {name} (inout pad);\nendmodule\n" for name in sorted(names)))
    return [stubs]


def module_ports(tag, netlist, top):
    """Ports of a module in a Yosys netlist as (direction, name, width)."""
    text = Path(netlist).read_text()
    found = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, flags=re.M | re.S)
    if not found:
        fail(tag, f"module {top} not found in {netlist}")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", found[2], flags=re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    if not ports:
        fail(tag, f"no ports parsed for {top} in {netlist}")
    return ports


def icarus(tag, work, top, sources, defines=(), plusargs=(), timeout=1800):
    """Compile and run one bench; returns its output lines."""
    binary = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", *[f"-D{d}" for d in defines],
               "-s", top, "-o", str(binary), *map(str, sources)]
    built = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        print("\n".join(line for line in built.stderr.splitlines() if "Timing checks" not in line)[-3000:])
        fail(tag, f"iverilog failed, see {work / 'compile.log'}")
    ran = subprocess.run(["vvp", "-n", str(binary), *plusargs], capture_output=True, text=True, timeout=timeout)
    (work / "sim.log").write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0:
        print(ran.stdout[-2000:], ran.stderr[-2000:])
        fail(tag, f"vvp failed, see {work / 'sim.log'}")
    return ran.stdout.splitlines()


def design(tag, path):
    """A design description, its RTL files and the folder that holds its rtl/ and tb/.

    The folder is that of the bench's singida_tb.sv, the project itself for
    the designs in designs/ and another tree for a copy that names one."""
    description = json.loads(need(tag, path).read_text())
    benches = [Path(name) for name in description["bench"]["files"] if Path(name).name == "singida_tb.sv"]
    if len(benches) != 1:
        fail(tag, f"{path} names no single singida_tb.sv among its bench files")
    return description, description["files"], benches[0].parent.parent


def bench_environment(source):
    """Environment of scripts/run_bench.sh for a source folder."""
    environment = dict(os.environ)
    environment.pop("BENCH_SOURCE", None)
    if source != Path("."):
        environment["BENCH_SOURCE"] = str(source)
    return environment
