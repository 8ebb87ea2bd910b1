#!/usr/bin/env python3
# =============================================================================
# cones.py
# Functional patch from two lane netlists
# =============================================================================
"""Write the logic that the patched RTL changes as an OpenROAD patch script.

Both netlists come from the same synthesis script, so registers, ports and
memories keep their names, while gates and nets do not. Every register input,
memory input, clock gate enable and output port of the patched netlist is
simulated against the frozen one on random values of the shared boundary
(ports, register and memory outputs). The ones that differ, and every new
register, are rebuilt from the patched netlist's fan-in cones.
"""

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

WORDS = 2048


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
def block_end(text, start):
    depth = 1
    position = start
    brace = re.compile(r"[{}]")
    while depth:
        found = brace.search(text, position)
        depth += 1 if found.group() == "{" else -1
        position = found.end()
    return position


def read_liberty(path):
    """Return {cell: {"outputs": {pin: function}, "inputs": [pins], "kind": str}}."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[match.end():block_end(text, match.end())]
        kind = "logic"
        if "clock_gating_integrated_cell" in body:
            kind = "clock_gate"
        elif re.search(r"\n\s*(ff|latch|ff_bank|statetable)\s*\(", body):
            kind = "sequential"
        outputs, inputs = {}, []
        position = 0
        pin_pattern = re.compile(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
        while True:
            pin = pin_pattern.search(body, position)
            if not pin:
                break
            end = block_end(body, pin.end())
            pin_body = body[pin.end():end]
            position = end
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
            if direction == "output":
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                outputs[pin.group(1)] = function.group(1) if function else None
            elif direction == "input":
                inputs.append(pin.group(1))
        cells[match.group(1)] = {"outputs": outputs, "inputs": inputs, "kind": kind}
    return cells


def compile_function(function, inputs):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v[{m.group(1)!r}]", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "mask", expression)
    return eval(f"lambda v, mask: ({expression}) & mask")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.replace(" ", "")


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in re.split(r",(?![^\[]*\])", expression[1:-1])]
        return [net_name(part) for part in parts]
    return [net_name(expression)]


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        self.top = module.group(1)
        body = module.group(3)
        self.ports = {}
        for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
            for name in names.split(","):
                name = net_name(name)
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.aliases = {}
        for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?);", body):
            for target, source in zip(split_bits(left), split_bits(right)):
                self.aliases[target] = source
        self.cells = {}
        cell_pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
        for master, name, connections in cell_pattern.findall(body):
            if master in ("input", "output", "wire", "inout", "assign", "module"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = split_bits(expression) if expression.strip() else []
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[net_name(name)] = {"master": master, "pins": pins}
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            spec = library.get(cell["master"])
            for pin, net in cell["pins"].items():
                net = self.resolve(net)
                if spec and pin in spec["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def kind(self, name):
        master = self.cells[name]["master"]
        spec = self.library.get(master)
        return spec["kind"] if spec else "macro"

    def boundary_key(self, net):
        """Name of a net by what drives it, shared by both netlists."""
        net = self.resolve(net)
        if net in ("1'h0", "1'b0"):
            return ("const", "0")
        if net in ("1'h1", "1'b1"):
            return ("const", "1")
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        cell, pin = self.driver[net]
        kind = self.kind(cell)
        if kind == "logic":
            return None
        return (kind, cell, pin)


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
def simulate(netlist, seed_values, mask):
    values = {}
    functions = {}

    def value(net):
        net = netlist.resolve(net)
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = netlist.boundary_key(current)
            if key is not None:
                if key[0] == "const":
                    values[current] = mask if key[1] == "1" else 0
                else:
                    values[current] = seed_values(key)
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master = netlist.cells[cell]["master"]
            spec = netlist.library[master]
            pending = [netlist.resolve(netlist.cells[cell]["pins"][name])
                       for name in spec["inputs"] if name in netlist.cells[cell]["pins"]]
            missing = [item for item in pending if item not in values]
            if missing:
                stack.extend(missing)
                continue
            compiled = functions.get((master, pin))
            if compiled is None:
                compiled = compile_function(spec["outputs"][pin], spec["inputs"])
                functions[(master, pin)] = compiled
            inputs = {name: values[netlist.resolve(netlist.cells[cell]["pins"][name])]
                      for name in spec["inputs"] if name in netlist.cells[cell]["pins"]}
            values[current] = compiled(inputs, mask)
            stack.pop()
        return values[net]

    return value


def smt_function(function, pins):
    """Liberty function as an SMT-LIB term over the given pin terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", function.replace(" ", ""))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = expression()
            take()
            return term
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return pins[token]

    def product():
        terms = [primary()]
        while peek() in ("*", "&"):
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def expression():
        terms = [xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return expression()


class Smt:
    """Both netlists as one SMT-LIB problem over a shared boundary."""

    def __init__(self, boundary_name):
        self.lines = ["(set-option :produce-models false)"]
        self.boundary_name = boundary_name
        self.defined = {}

    def term(self, netlist, tag, net):
        net = netlist.resolve(net)
        name = self.defined.get((tag, net))
        if name is not None:
            return name
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.defined:
                stack.pop()
                continue
            key = netlist.boundary_key(current)
            if key is not None:
                if key[0] == "const":
                    self.defined[(tag, current)] = "true" if key[1] == "1" else "false"
                else:
                    variable = self.boundary_name(netlist, key)
                    if variable not in self.defined.values():
                        self.lines.append(f"(declare-const {variable} Bool)")
                    self.defined[(tag, current)] = variable
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            spec = netlist.library[netlist.cells[cell]["master"]]
            inputs = {name: netlist.resolve(netlist.cells[cell]["pins"][name])
                      for name in spec["inputs"] if name in netlist.cells[cell]["pins"]}
            missing = [item for item in inputs.values() if (tag, item) not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            variable = f"{tag}{len(self.defined)}"
            body = smt_function(spec["outputs"][pin], {name: self.defined[(tag, item)] for name, item in inputs.items()})
            self.lines.append(f"(define-fun {variable} () Bool {body})")
            self.defined[(tag, current)] = variable
            stack.pop()
        return self.defined[(tag, net)]

    def differ(self, queries):
        """For each (left, right) pair, whether some boundary value tells them apart."""
        script = list(self.lines)
        for left, right in queries:
            script += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
        result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script) + "\n",
                                capture_output=True, text=True, timeout=3600)
        answers = result.stdout.split()
        if result.returncode != 0 or len(answers) != len(queries) or set(answers) - {"sat", "unsat"}:
            raise SystemExit(f"cones: z3 failed: {result.stderr.strip() or result.stdout[-400:]}")
        return [answer == "sat" for answer in answers]


def seeded(seed):
    cache = {}

    def draw(key):
        if key not in cache:
            cache[key] = random.Random(f"{seed}:{key}").getrandbits(WORDS)
        return cache[key]
    return draw


# -----------------------------------------------------------------------------
# Compared points
# -----------------------------------------------------------------------------
def points(netlist):
    """Every sink whose function counts: {point: net}."""
    found = {}
    for name, cell in netlist.cells.items():
        kind = netlist.kind(name)
        spec = netlist.library.get(cell["master"])
        for pin, net in cell["pins"].items():
            if kind == "logic" or (spec and pin in spec["outputs"]):
                continue
            if kind in ("sequential", "clock_gate") and pin in ("CLK", "GCLK"):
                continue
            if kind == "macro" and pin.endswith("_CLK"):
                continue
            if kind == "macro" and netlist.driver.get(netlist.resolve(net), (None, None))[0] == name:
                continue
            found[(kind, name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("output", port)] = port
    return found


def clock_source(netlist, cell):
    net = netlist.resolve(netlist.cells[cell]["pins"].get("CLK", ""))
    if net in netlist.ports:
        return ("port", net)
    driver = netlist.driver.get(net)
    return ("gate", driver[0]) if driver else ("undriven", net)


def cone(netlist, net, reused=None):
    """Logic cells of a net's fan-in cone, inputs first.

    The walk also stops at nets in reused, which the frozen logic computes.
    """
    reused = reused or {}
    order, seen = [], set()
    stack = [(netlist.resolve(net), False)]
    while stack:
        current, done = stack.pop()
        if netlist.boundary_key(current) is not None or current in reused:
            continue
        cell, _ = netlist.driver[current]
        if done:
            if cell not in seen:
                seen.add(cell)
                order.append(cell)
            continue
        if cell in seen:
            continue
        stack.append((current, True))
        spec = netlist.library[netlist.cells[cell]["master"]]
        for pin in spec["inputs"]:
            if pin in netlist.cells[cell]["pins"]:
                stack.append((netlist.resolve(netlist.cells[cell]["pins"][pin]), False))
    return order


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="lane-eco")
    parser.add_argument("--routed", help="routed netlist whose gates may be shared with the patch")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    frozen = Netlist(arguments.frozen, library)
    patched = Netlist(arguments.patched, library)
    mask = (1 << WORDS) - 1

    # Gates named in the RTL keep their names, the others are matched by the
    # registers that they clock.
    def gate_sinks(netlist):
        sinks = defaultdict(set)
        for name in netlist.cells:
            if netlist.kind(name) == "sequential":
                source = clock_source(netlist, name)
                if source[0] == "gate":
                    sinks[source[1]].add(name)
        return sinks

    frozen_sinks = gate_sinks(frozen)
    patched_sinks = gate_sinks(patched)
    frozen_gate_of = {frozenset(sinks): gate for gate, sinks in frozen_sinks.items()}
    gate_match = {}
    for gate in patched.cells:
        if patched.kind(gate) != "clock_gate":
            continue
        if gate in frozen.cells and frozen.kind(gate) == "clock_gate" and not gate.startswith("_"):
            gate_match[gate] = gate
        else:
            gate_match[gate] = frozen_gate_of.get(frozenset(patched_sinks.get(gate, ())))

    def shared_key(netlist, key):
        if key[0] == "clock_gate" and netlist is patched:
            return ("clock_gate", gate_match.get(key[1]) or f"new:{key[1]}", key[2])
        return key

    draw = seeded(arguments.seed)
    frozen_value = simulate(frozen, lambda key: draw(shared_key(frozen, key)), mask)
    patched_value = simulate(patched, lambda key: draw(shared_key(patched, key)), mask)

    frozen_points = points(frozen)
    patched_points = points(patched)
    errors = []
    changed = []
    unsure = []
    for point, net in sorted(patched_points.items(), key=str):
        kind = point[0]
        compare = point
        if kind == "clock_gate":
            match = gate_match.get(point[1])
            if match is None:
                errors.append(f"clock gate {point[1]} clocks registers that no frozen gate clocks together")
                continue
            compare = (kind, match, point[2])
        if kind == "sequential" and point[1] not in frozen.cells:
            changed.append((point, net))
            continue
        if compare not in frozen_points:
            errors.append(f"{point} has no frozen counterpart")
            continue
        if frozen_value(frozen_points[compare]) != patched_value(net):
            changed.append((point, net))
        else:
            unsure.append((point, net, frozen_points[compare]))
    for point in frozen_points:
        if point[0] == "sequential" and point[1] not in patched.cells:
            errors.append(f"register {point[1]} is gone from the patched netlist")

    # Points that agree on every simulated value are proved equal, since
    # random values seldom reach a wide AND or OR (the idle flop's input in
    # the first lane patch).
    def boundary_name(netlist, key):
        key = shared_key(netlist, key)
        text = "/".join(str(part) for part in key)
        return "b_" + hashlib.sha1(text.encode()).hexdigest()[:16]

    # Cones of the same gates on the same boundary are equal without a proof.
    def structure(netlist, memo, net):
        net = netlist.resolve(net)
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = netlist.boundary_key(current)
            if key is not None:
                memo[current] = key[1] if key[0] == "const" else boundary_name(netlist, key)
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            spec = netlist.library[netlist.cells[cell]["master"]]
            inputs = [netlist.resolve(netlist.cells[cell]["pins"][name])
                      for name in spec["inputs"] if name in netlist.cells[cell]["pins"]]
            missing = [item for item in inputs if item not in memo]
            if missing:
                stack.extend(missing)
                continue
            text = spec["outputs"][pin] + "(" + ",".join(memo[item] for item in inputs) + ")"
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    frozen_memo, patched_memo = {}, {}
    unsure = [(point, net, frozen_net) for point, net, frozen_net in unsure
              if structure(frozen, frozen_memo, frozen_net) != structure(patched, patched_memo, net)]

    smt = Smt(boundary_name)
    queries = [(smt.term(frozen, "f", frozen_net), smt.term(patched, "p", net)) for _, net, frozen_net in unsure]
    for (point, net, _), differs in zip(unsure, smt.differ(queries)):
        if differs:
            changed.append((point, net))
    changed.sort(key=lambda item: str(item[0]))

    new_registers = sorted(name for name in patched.cells
                           if patched.kind(name) == "sequential" and name not in frozen.cells)
    for name in patched.cells:
        if patched.kind(name) == "sequential" and name in frozen.cells:
            old, new = clock_source(frozen, name), clock_source(patched, name)
            if new[0] == "gate":
                new = ("gate", gate_match.get(new[1]))
            if old != new:
                errors.append(f"register {name} changes its clock ({old} to {new})")
    if errors:
        for error in errors:
            print(f"cones: {error}", file=sys.stderr)
        sys.exit(1)

    # A net of a changed cone that equals, on every simulated value, the
    # output of a frozen gate still present in the routed lane is taken from
    # that gate. Sign-off's equivalence check proves the result.
    reused = {}
    if arguments.routed:
        routed_cells = set(re.findall(r"^\s*sg13g2_\w+\s+(\\\S+|\w+)\s*\(", open(arguments.routed).read(), re.M))
        routed_cells = {net_name(name) for name in routed_cells}
        frozen_nets = {}
        for net, (cell, pin) in frozen.driver.items():
            if frozen.kind(cell) == "logic" and cell in routed_cells and library[frozen.cells[cell]["master"]]["inputs"]:
                frozen_nets.setdefault(frozen_value(net), (cell, pin))
        for point, net in changed:
            for cell in cone(patched, net):
                for pin in library[patched.cells[cell]["master"]]["outputs"]:
                    output = patched.resolve(patched.cells[cell]["pins"][pin])
                    signature = patched_value(output)
                    if signature in (0, mask) or output == patched.resolve(net):
                        continue
                    if signature in frozen_nets:
                        reused[output] = frozen_nets[signature]
        candidates = sorted(reused)
        queries = []
        for output in candidates:
            cell, pin = reused[output]
            queries.append((smt.term(frozen, "f", frozen.cells[cell]["pins"][pin]), smt.term(patched, "p", output)))
        for output, differs in zip(candidates, smt.differ(queries)):
            if differs:
                del reused[output]

    # Cones of the changed points, each logic cell once
    cells = []
    seen = set()
    cone_cells = {}
    for point, net in changed:
        cone_cells[point] = cone(patched, net, reused)
        for cell in cone_cells[point]:
            if cell not in seen:
                seen.add(cell)
                cells.append(cell)

    # Cells that reach no compared point but through a new register are seen
    # by scan only if that register is in a chain.
    through_new = set()
    for point, members in cone_cells.items():
        if point[0] == "sequential" and point[1] in new_registers:
            through_new.update(members)
    for point, members in cone_cells.items():
        if not (point[0] == "sequential" and point[1] in new_registers):
            through_new.difference_update(members)

    lines = [
        "# Generated by flow/lane_eco/cones.py from",
        f"# {arguments.frozen} and {arguments.patched}; do not edit.",
    ]
    net_names = {}

    def eco_net(net):
        net = patched.resolve(net)
        if net in net_names:
            return net_names[net]
        key = patched.boundary_key(net)
        if net in reused:
            name = f"eco_pin_{len(net_names)}"
            lines.append(f"eco_pin_net {name} {tcl_word(reused[net][0])} {reused[net][1]}")
        elif key is None:
            name = f"eco_net_{len(net_names)}"
            lines.append(f"eco_new_net {name}")
        elif key[0] == "const":
            name = f"eco_const_{key[1]}_{len(net_names)}"
            lines.append(f"eco_const_net {name} {key[1]}")
        elif key[0] == "port":
            name = f"eco_port_{len(net_names)}"
            lines.append(f"eco_port_net {name} {tcl_word(key[1])}")
        elif key[0] == "sequential" and key[1] in new_registers:
            name = net
            lines.append(f"eco_new_net {tcl_word(name)}")
        elif key[0] in ("sequential", "macro"):
            name = f"eco_pin_{len(net_names)}"
            lines.append(f"eco_pin_net {name} {tcl_word(key[1])} {key[2]}")
        else:
            raise SystemExit(f"cones: no boundary for {net} ({key})")
        net_names[net] = name
        return name

    for index, cell in enumerate(cells):
        master = patched.cells[cell]["master"]
        spec = library[master]
        pins = []
        for pin, net in sorted(patched.cells[cell]["pins"].items()):
            pins.append(f"{pin} {tcl_word(eco_net(net))}")
        lines.append(f"eco_new_cell eco_cell_{index} {master} {{{' '.join(pins)}}}")

    for name in new_registers:
        cell = patched.cells[name]
        # The clock is taken from the register on the same clock net whose
        # own inputs overlap the new one's most, which the tree placed and
        # balanced beside the same logic.
        def inputs(register):
            found = set()
            for member in cone(patched, patched.cells[register]["pins"]["D"], reused):
                for pin in library[patched.cells[member]["master"]]["inputs"]:
                    net = patched.resolve(patched.cells[member]["pins"].get(pin, ""))
                    if net in reused or patched.boundary_key(net) is not None:
                        found.add(reused.get(net) or patched.boundary_key(net))
            return found

        own = inputs(name)
        candidates = sorted(other for other, _ in patched.loads[patched.resolve(cell["pins"]["CLK"])]
                            if other in frozen.cells and patched.kind(other) == "sequential")
        reference = max(candidates, key=lambda other: len(own & inputs(other)), default=None)
        if reference is None:
            raise SystemExit(f"cones: no existing register shares the clock of {name}")
        pins = []
        for pin, net in sorted(cell["pins"].items()):
            if pin == "CLK":
                continue
            pins.append(f"{pin} {tcl_word(eco_net(net))}")
        lines.append(f"eco_new_register {tcl_word(name)} {cell['master']} {tcl_word(reference)} {{{' '.join(pins)}}}")

    sinks = []
    for point, net in changed:
        if point[0] == "sequential" and point[1] in new_registers:
            continue
        if point[0] == "output":
            lines.append(f"eco_drive_port {tcl_word(point[1])} {tcl_word(eco_net(net))}")
        elif point[0] == "clock_gate":
            lines.append(f"eco_drive_pin {tcl_word(gate_match[point[1]])} {point[2]} {tcl_word(eco_net(net))}")
        else:
            lines.append(f"eco_drive_pin {tcl_word(point[1])} {point[2]} {tcl_word(eco_net(net))}")
        sinks.append(point)

    with open(arguments.tcl, "w") as file:
        file.write("\n".join(lines) + "\n")

    summary = {
        "changed_points": [list(point) for point, _ in changed],
        "new_registers": new_registers,
        "logic_cells": len(cells),
        "cone_cells": {" ".join(point): len(members) for point, members in cone_cells.items()},
        "cells_behind_new_registers": len(through_new),
        "frozen_gates_shared": sorted({" ".join(reused[net]) for net in net_names if net in reused}),
        "cells_by_master": {},
    }
    for cell in cells:
        master = patched.cells[cell]["master"]
        summary["cells_by_master"][master] = summary["cells_by_master"].get(master, 0) + 1
    with open(arguments.report, "w") as file:
        json.dump(summary, file, indent=2)
    print(f"changed points: {len(changed)}, new registers: {len(new_registers)}, cone cells: {len(cells)}")
    for point, _ in changed:
        print("  " + " ".join(point))


if __name__ == "__main__":
    main()
