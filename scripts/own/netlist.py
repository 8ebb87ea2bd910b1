# =============================================================================
# netlist.py
# Reader for the flow's structural Verilog netlists
# =============================================================================
import re
from pathlib import Path

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}


def is_flop(master):
    return re.match(r"sg13g2_s?df\w+", master) is not None


def is_clock_gate(master):
    return re.match(r"sg13g2_(s?lgcp)_\d", master) is not None


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = []
        for direction, msb, lsb, port in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, flags=re.M):
            self.ports.append((direction, port, abs(int(msb) - int(lsb)) + 1 if msb else 1))
        self.instances = []
        for master, name, pins in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                                             body, flags=re.M | re.S):
            if master in KEYWORDS:
                continue
            connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, flags=re.S))
            self.instances.append((master, name.lstrip("\\"), connections))
        self.assigns = [(left.strip(), right.strip()) for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", body, flags=re.M)]


def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^module\s+([A-Za-z_][\w$]*)\s*\(.*?\);(.*?)^endmodule", text, flags=re.M | re.S):
            modules[name] = Module(name, body)
    return modules


class Design:
    """A netlist hierarchy below its top module, with leaves named by path."""

    def __init__(self, paths, top):
        self.modules = read_modules(paths)
        if top not in self.modules:
            raise SystemExit(f"netlist: module {top} not found in {[str(p) for p in paths]}")
        self.top = top
        self.ports = self.modules[top].ports
        self.leaves = {}
        self._flatten(top, "")

    def _flatten(self, module, prefix):
        for master, name, _ in self.modules[module].instances:
            if master in self.modules:
                self._flatten(master, f"{prefix}{name}/")
            else:
                self.leaves[prefix + name] = master
