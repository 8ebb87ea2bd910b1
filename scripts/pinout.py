# =============================================================================
# pinout.py
# Pad table of the chip from its final database
# =============================================================================
# Run as: openroad -python -exit -no_splash scripts/pinout.py DATABASE IO_LIBERTY RUN OUTPUT.rst
import hashlib
import os
import re
import sys

import odb

database_path, liberty_path, run, output_path = sys.argv[1:5]


def fail(message):
    print(f"FAIL  pinout: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Supply domains from the pad Liberty
# -----------------------------------------------------------------------------
with open(liberty_path) as file:
    liberty = file.read()
voltages = {name: float(value) for name, value in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", liberty)}


def group(text, head):
    start = re.search(head, text)
    if not start:
        return None
    depth = 0
    for index in range(text.index("{", start.end() - 1), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start.start():index + 1]
    return None


def pad_domain(master):
    cell = group(liberty, rf"cell\s*\(\s*\"?{master}\"?\s*\)\s*\{{")
    if cell is None:
        fail(f"{liberty_path} has no cell {master}")
    pin = group(cell, r"pin\s*\(\s*\"?pad\"?\s*\)\s*\{")
    if pin is None:
        return None
    related = dict(re.findall(r"related_(power|ground)_pin\s*:\s*\"?(\w+)\"?\s*;", pin))
    if set(related) != {"power", "ground"}:
        fail(f"pin pad of {master} names no related power and ground pins")
    return related["power"], related["ground"]


# -----------------------------------------------------------------------------
# Pads and their bond pads
# -----------------------------------------------------------------------------
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.dx() / dbu, die.dy() / dbu
instances = {inst.getName(): inst for inst in block.getInsts()}

pads = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not master.startswith("sg13g2_IOPad"):
        continue
    bond = instances.get(f"IO_BOND_{inst.getName()}")
    if bond is None:
        fail(f"pad {inst.getName()} has no bond pad IO_BOND_{inst.getName()}")
    box = bond.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    bond_net = bond.findITerm("pad").getNet()
    if bond_net is None:
        fail(f"bond pad of {inst.getName()} is not connected")
    nets = {term.getMTerm().getName(): term.getNet().getName() for term in inst.getITerms() if term.getNet()}

    distances = {"west": x, "south": y, "east": width - x, "north": height - y}
    side = min(distances, key=distances.get)
    domain = pad_domain(master)
    if domain is None:
        name = bond_net.getName()
        direction = "supply"
        drive = "n/a"
        rail = [pin for pin, net in nets.items() if net == name]
        if len(rail) != 1 or rail[0] not in voltages:
            fail(f"supply pad {inst.getName()} has no single pin on {name}")
        domain_name = "I/O" if rail[0].startswith("io") else "core"
        level = f"{voltages[rail[0]]:g} V" if voltages[rail[0]] else "ground"
        supply = f"{name}, {domain_name} {level}"
    else:
        if nets.get("pad") != bond_net.getName():
            fail(f"pad {inst.getName()} and its bond pad are on different nets")
        name = bond_net.getName()
        bterm = block.findBTerm(name)
        if bterm is None:
            fail(f"net {name} of pad {inst.getName()} is no chip port")
        direction = bterm.getIoType().lower()
        current = re.search(r"(\d+)mA$", master)
        drive = f"{current.group(1)} mA" if current else "none"
        power, ground = domain
        supply = f"{nets[power]} / {nets[ground]} ({voltages[power]:g} V)"
    pads.append(dict(side=side, x=x, y=y, name=name, master=master, direction=direction, drive=drive, supply=supply))

if not pads:
    fail(f"{database_path} holds no pad cells")

# Pad 1 is the northernmost pad of the west side, and the count runs
# counter-clockwise as seen from above.
order = {"west": lambda pad: -pad["y"], "south": lambda pad: pad["x"],
         "east": lambda pad: pad["y"], "north": lambda pad: -pad["x"]}
ranked = []
for side in ("west", "south", "east", "north"):
    ranked += sorted((pad for pad in pads if pad["side"] == side), key=order[side])

# -----------------------------------------------------------------------------
# Document
# -----------------------------------------------------------------------------
with open(database_path, "rb") as file:
    digest = hashlib.sha256(file.read()).hexdigest()

counts = {side: sum(pad["side"] == side for pad in pads) for side in ("west", "south", "east", "north")}
supplies = sum(pad["direction"] == "supply" for pad in pads)
columns = [("Pad", 3), ("Side", 5), ("Name", 12), ("Bond pad x (µm)", 15), ("Bond pad y (µm)", 15),
           ("Pad cell", 23), ("Direction", 9), ("Drive", 5), ("Supply", 24)]
rows = []
for number, pad in enumerate(ranked, 1):
    rows.append([str(number), pad["side"], f"``{pad['name']}``", f"{pad['x']:,.1f}", f"{pad['y']:,.1f}",
                 f"``{pad['master']}``", pad["direction"], pad["drive"], pad["supply"]])
widths = [max(width_min, len(title), *(len(row[index]) for row in rows)) for index, (title, width_min) in enumerate(columns)]
rule = "  ".join("=" * size for size in widths)


def line(cells):
    return "  ".join(cell.ljust(size) for cell, size in zip(cells, widths)).rstrip()


text = f""".. =============================================================================
   pinout.rst
   Pad positions, cells and supplies of the chip
   =============================================================================

.. Generated by scripts/pinout.py (make pinout) from {os.path.relpath(database_path)},
   sha256 {digest}. Do not edit by hand.

====================
Singida-DEMOD Pinout
====================

1 Pad Ring
==========

The die is {width:,.0f} x {height:,.0f} µm and carries {len(pads)} pads, {len(pads) - supplies} signal pads and
{supplies} supply pads: {counts['west']} on the west side, {counts['south']} on the south, {counts['east']} on the east and
{counts['north']} on the north. Coordinates are bond pad centres in µm from the
lower-left corner of the die, seen from above. Pad 1 is the northernmost pad of
the west side, and the numbers run counter-clockwise. The positions come from
the final chip database of {run}.

Every signal pad drives or receives at its bond pad in the I/O domain, and its
core side runs on VDD and VSS. The drive is the output current of the pad cell.

2 Pads
======

The pads are listed below in pad order.

{rule}
{line([title for title, _ in columns])}
{rule}
""" + "\n".join(line(row) for row in rows) + f"\n{rule}\n"

with open(output_path, "w") as file:
    file.write(text)
print(f"wrote {output_path}: {len(pads)} pads, {supplies} of them supply pads")
