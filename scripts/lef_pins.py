#!/usr/bin/env python3
# =============================================================================
# lef_pins.py
# Pin list of a block abstract, and its comparison
# =============================================================================
"""Write the pins of a LEF macro as a list, or compare them with a list.

lef_pins.py write LEF LIST      one line a pin, in the LEF's order
lef_pins.py compare LEF LIST    fails on any pin added, lost, moved or reordered
"""
import sys
from pathlib import Path


def fail(message):
    print(f"LEF PINS FAIL: {message}")
    sys.exit(1)


def read_pins(path):
    """Name, direction, use and every shape of each pin, in order, with the size."""
    lines = Path(path).read_text().splitlines()
    pins, size, current, layer = [], None, None, None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and current is None:
            size = f"size {words[1]} {words[3]}"
        elif words[0] == "PIN":
            current = {"name": words[1], "direction": "", "use": "", "shapes": []}
        elif current is None:
            continue
        elif words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif words[0] == "USE":
            current["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                fail(f"{path}:{number}: unparsed shape: {line.strip()}")
            current["shapes"].append(f"{layer} {' '.join(words[1:])}")
        elif words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
            pins.append(current)
            current, layer = None, None
    if size is None or not pins:
        fail(f"{path} holds no macro size or no pin")
    return size, pins


def as_lines(size, pins):
    rows = [size]
    for pin in pins:
        rows.append(f"{pin['name']} {pin['direction']} {pin['use']} | " + " | ".join(pin["shapes"]))
    return rows


command, lef, listing = (sys.argv[1:] + [None, None, None])[:3]
if command not in ("write", "compare") or listing is None:
    sys.exit(__doc__)
if not Path(lef).is_file():
    fail(f"no abstract at {lef}")
size, pins = read_pins(lef)
rows = as_lines(size, pins)

if command == "write":
    header = [f"# Pins of {Path(lef).name}, written by scripts/lef_pins.py write", "# size, then name, direction, use and shapes, in order"]
    Path(listing).write_text("\n".join(header + rows) + "\n")
    print(f"wrote {len(pins)} pins to {listing}")
    sys.exit(0)

if not Path(listing).is_file():
    fail(f"no pin list at {listing}")
expected = [line for line in Path(listing).read_text().splitlines() if line and not line.startswith("#")]
if rows == expected:
    print(f"{len(pins)} pins and the outline equal to {listing}, in the same order")
    print("LEF PINS PASS")
    sys.exit(0)
names = [row.split()[0] for row in rows[1:]]
expected_names = [row.split()[0] for row in expected[1:]]
if rows[0] != expected[0]:
    print(f"outline: {rows[0]} against {expected[0]}")
for name in sorted(set(expected_names) - set(names)):
    print(f"lost:      {name}")
for name in sorted(set(names) - set(expected_names)):
    print(f"added:     {name}")
common = [name for name in names if name in set(expected_names)]
if common != [name for name in expected_names if name in set(names)]:
    print("pin order differs")
shapes = dict(zip(names, rows[1:]))
for name, row in zip(expected_names, expected[1:]):
    if name in shapes and shapes[name] != row:
        print(f"changed:   {shapes[name]}\n  against: {row}")
fail(f"{lef} differs from {listing}")
