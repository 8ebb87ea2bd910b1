#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Floorplan, pin, layer and scan rules on placed databases
# =============================================================================
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

try:
    import odb
except ImportError:
    if os.environ.get("CHECK_FLOORPLAN_INSIDE"):
        sys.exit("check_floorplan: OpenROAD's Python has no odb module")
    os.environ["CHECK_FLOORPLAN_INSIDE"] = "1"
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# The routed lane of run 16 held 65.5% with no global-route overflow and a
# clean detailed route, and the bound leaves room for closure buffers.
LANE_DENSITY_MAX = 0.68
HALO_UM = 20.0
KEEP_OUT_UM = 300.0
CORE_UTILIZATION = 0.53
UTILIZATION_SLACK = 0.015
# Cell area growth to the routed level, measured on run 36: the lane's cells
# grew from 361,851 um2 with its chains stitched to 392,349 um2 (tree, hold
# and ECO repair), the chip's shared cells from 40,360 um2 placed to 63,923
# um2 (tree, root and lane branches, hold buffers and ECO repair).
LANE_GROWTH = 1.084
CHIP_GROWTH = 1.584
WEST_STRIP_UM = 50.0
ADC_CORNER_UM = 32 * 3.78
SIDE_STRIPS_UM = 100.0
KEEP_OUT_MARGIN_UM = 10.0
SCAN_FLOP = "sg13g2_sdfrbpq_1"
PLAIN_FLOP = "sg13g2_dfrbpq_1"
# Shared logic by strip, first match first, as flow/chip/place.tcl places it.
STRIP_PATTERNS = [
    ("north", [r"u_core\.u_clock_reset\.", r"u_core\.u_spi_slave\.", r"u_core\.u_chip_regs\.", r"u_core\.u_mbist\."]),
    ("adc", [r"u_core\.u_adc_capture\.(adc_[iq]_div|u_div_gate\.)"]),
    ("west", [r"u_core\.u_adc_capture\.", r"u_core\.u_lane_clock_gate\.", r"u_core\.u_lane\d_reset\."]),
    ("east", [r"u_core\.u_byte_packer\.", r"core_out_"]),
]
LANE_SCAN_CHAINS = 2
CHAIN_LENGTH_SPREAD = 0.10
# First stages of sync_2ff and reset_sync, by their register names.
SYNC_FIRST_STAGE = r"(^|\.)(stage1|release_n)(\$|\[|$)"
MEMORY_ORDER = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]
WEST_PORTS = r"^(clk|rst_n|run|lock|idle|test_mode|smp_\w+|reg_\w+|bist_\w+|scan_\w+)(\[\d+\])?$"
EAST_PORTS = r"^bit_\w+$"
LANE_SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
LOWER_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# Pads by the interface specification, section 1
INTERFACE = "doc/interface.rst"
PAD_SIDES = ["west", "south", "east", "north"]
SUPPLY_MASTERS = {
    "core VDD": "sg13g2_IOPadVdd",
    "core VSS": "sg13g2_IOPadVss",
    "I/O VDD":  "sg13g2_IOPadIOVdd",
    "I/O VSS":  "sg13g2_IOPadIOVss",
}


class Report:
    def __init__(self, key):
        self.key = key
        self.failed = {}
        self.passed = []

    def item(self, name, ok, text):
        (self.passed.append(name) if ok else self.failed.__setitem__(name, text))
        print(f"{'PASS' if ok else 'FAIL'}  {self.key}/{name}: {text}")


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def area_um2(box, dbu):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def is_flop(master):
    return re.match(r"sg13g2_s?dfrbp", master.getName()) is not None


def is_cell(master):
    """A standard cell that holds logic, so neither filler nor decap."""
    return master.isCore() and master.getType() != "CORE_SPACER"


def growth(block, factor):
    """Cell area still to come from the tree and repair.

    A block whose clock tree is built already holds both."""
    built = any(inst.getName().startswith("clkbuf_") for inst in block.getInsts())
    return 1.0 if built else factor


def lane_content(block):
    """A lane's cells after scan, tree and repair, and its memories, in um2.

    Placement has the repair but neither scan nor the tree yet: every flop
    counts at its scan twin's size, and the cells take the growth measured
    from placement to the routed lane until the tree is built. Fillers and decaps
    do not count."""
    dbu = block.getDbUnitsPerMicron()
    db = block.getDataBase()
    scan, plain = db.findMaster(SCAN_FLOP), db.findMaster(PLAIN_FLOP)
    scan_step = (scan.getWidth() - plain.getWidth()) * plain.getHeight() / dbu / dbu
    cells = memories = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            memories += area_um2(inst.getBBox(), dbu)
        elif is_cell(master):
            cells += area_um2(inst.getBBox(), dbu)
            if is_flop(master) and not master.getName().startswith("sg13g2_sdfrbp"):
                cells += scan_step
    return cells * growth(block, LANE_GROWTH) + memories


def routing_layers(script):
    """The signal layer range that a placement script hands the router."""
    text = (ROOT / script).read_text()
    found = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", text)
    if not found:
        return None
    names = [f"Metal{n}" for n in range(1, 6)] + ["TopMetal1", "TopMetal2"]
    return names[names.index(found[1]):names.index(found[2]) + 1]


# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------
def check_lane(block, report, folder, unscanned):
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    insts = list(block.getInsts())
    memories = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if is_cell(inst.getMaster())]
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]

    cell_area = sum(area_um2(inst.getBBox(), dbu) for inst in cells)
    blocked = sum(area_um2(inst.getBBox(), dbu) for inst in memories) + sum(area_um2(box, dbu) for box in blockages)
    density = cell_area / (area_um2(core, dbu) - blocked)
    report.item("density", density <= LANE_DENSITY_MAX, f"free-area density {100 * density:.1f}% (at most {100 * LANE_DENSITY_MAX:.0f}%)")

    masters = [inst.getMaster().getName() for inst in sorted(memories, key=lambda inst: inst.getBBox().xMin())]
    report.item("memory_order", masters == MEMORY_ORDER, f"west to east {masters}")
    orients = {inst.getName(): inst.getOrient() for inst in memories}
    report.item("memory_orientation", all(o in ("R0", "MX") for o in orients.values()), f"{orients}")
    north = [inst.getName() for inst in memories if inst.getBBox().yMax() != core.yMax()]
    report.item("memory_north_edge", not north, f"{len(memories) - len(north)} of {len(memories)} flush with the core's north edge")

    halo = round(HALO_UM * dbu)
    missing = []
    for inst in memories:
        box = inst.getBBox()
        face = odb.Rect(box.xMin(), box.yMin() - halo, box.xMax(), box.yMin())
        covered = [b for b in blockages if b.xMin() <= face.xMin() and b.xMax() >= face.xMax() and b.yMin() <= face.yMin() and b.yMax() >= face.yMax()]
        if not covered:
            missing.append(inst.getName())
    report.item("memory_halo", not missing, f"{HALO_UM:g} um halo on every pin face" + (f", missing at {missing}" if missing else ""))
    intruders = [cell.getName() for cell in cells if any(overlaps(cell.getBBox(), box) for box in blockages)
                 or any(overlaps(cell.getBBox(), inst.getBBox()) for inst in memories)]
    report.item("keep_out", not intruders, f"{len(intruders)} cells in halos, gaps or memories" + (f": {intruders[:5]}" if intruders else ""))

    wrong_side, pin_layers, supply_layers = [], set(), set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                    continue
                pin_layers.add(layer)
                if re.match(WEST_PORTS, name) and box.xMin() != die.xMin():
                    wrong_side.append(name)
                elif re.match(EAST_PORTS, name) and box.xMax() != die.xMax():
                    wrong_side.append(name)
                elif not re.match(WEST_PORTS, name) and not re.match(EAST_PORTS, name):
                    wrong_side.append(name)
    report.item("pin_sides", not wrong_side, f"{len(wrong_side)} signal pins off their edge" + (f": {wrong_side[:5]}" if wrong_side else ""))
    report.item("pin_layers", pin_layers <= set(LANE_SIGNAL_LAYERS), f"signal pins on {sorted(pin_layers)}")
    report.item("supply_pins", supply_layers == {"TopMetal1"}, f"supply pins on {sorted(supply_layers)}")

    layers = routing_layers("flow/lane/place.tcl")
    report.item("routing_layers", layers == LANE_SIGNAL_LAYERS, f"flow routes lane signals on {layers}")

    scan_in = [b.getName() for b in block.getBTerms() if re.match(r"^scan_in(\[\d+\])?$", b.getName())]
    scan_out = [b.getName() for b in block.getBTerms() if re.match(r"^scan_out(\[\d+\])?$", b.getName())]
    report.item("scan_ports", len(scan_in) == len(scan_out) == LANE_SCAN_CHAINS,
                f"{len(scan_in)} scan inputs and {len(scan_out)} outputs (chains: {LANE_SCAN_CHAINS})")
    scan_flops = [inst.getName() for inst in insts if inst.getMaster().getName().startswith("sg13g2_sdfrbp")]
    flops = [inst.getName() for inst in insts if re.match(r"sg13g2_s?dfrbp", inst.getMaster().getName())]
    plain = set(flops) - set(scan_flops)
    unlisted = sorted(plain - set(unscanned))
    stale = sorted(set(unscanned) - plain)
    text = f"{len(scan_flops)} of {len(flops)} flops are scan flops"
    if unscanned:
        text += f", {len(plain) - len(unlisted)} left out as listed ({', '.join(sorted(plain & set(unscanned)))})"
    if unlisted:
        text += f"; not scan flops and not listed: {unlisted[:5]}"
    if stale:
        text += f"; listed but not a flop outside the chains: {stale[:5]}"
    report.item("scan_flops", bool(flops) and not unlisted and not stale, text)
    check_chains(block, report, scan_flops, folder / "scan_chains.json")


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def scan_successor(net):
    """The scan inputs and ports that a net reaches through buffers."""
    found, nets, seen = [], [net], set()
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found += [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if pin == "SCD":
                found.append(inst)
            elif re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return found


def check_chains(block, report, scan_flops, listing):
    """Traces each chain from its scan input, through buffers, to its output."""
    chains, problems = [], []
    for index in range(LANE_SCAN_CHAINS):
        start = block.findBTerm(f"scan_in[{index}]")
        cells, net = [], start.getNet() if start else None
        while net is not None:
            reached = scan_successor(net)
            if len(reached) != 1:
                problems.append(f"chain{index} branches or stops after {len(cells)} cells ({len(reached)} successors)")
                break
            if isinstance(reached[0], str):
                if reached[0] != f"port scan_out[{index}]":
                    problems.append(f"chain{index} ends on {reached[0]}")
                break
            cells.append(reached[0])
            if len(cells) > len(scan_flops):
                problems.append(f"chain{index} loops")
                break
            net = reached[0].findITerm("Q").getNet()
        chains.append(cells)

    lengths = [len(cells) for cells in chains]
    stitched = {inst.getName() for cells in chains for inst in cells}
    if len(stitched) != sum(lengths) or stitched != set(scan_flops):
        problems.append(f"{len(stitched)} distinct cells in the chains against {len(scan_flops)} scan flops")
    if not lengths or min(lengths) == 0 or max(lengths) > (1 + CHAIN_LENGTH_SPREAD) * min(lengths):
        problems.append(f"lengths {lengths} differ by more than {100 * CHAIN_LENGTH_SPREAD:.0f}%")
    tails = [cells[-1].getName() for cells in chains if cells and re.search(SYNC_FIRST_STAGE, cells[-1].getName())]
    if tails:
        problems.append(f"chains end on synchronizer first stages {tails}")

    # The shift simulation reads the chain list written beside the database.
    if not listing.exists():
        problems.append(f"no chain list at {listing}")
    else:
        listed = json.loads(listing.read_text())["chains"]
        traced = [[plain_name(inst.getName()) for inst in cells] for cells in chains]
        if [chain["cells"] for chain in listed] != traced:
            problems.append(f"{listing} does not list the traced shift order")
    report.item("scan_chains", not problems,
                f"{len(chains)} of {LANE_SCAN_CHAINS} chains traced, {lengths} flops (lengths within {100 * CHAIN_LENGTH_SPREAD:.0f}%)"
                + (f": {'; '.join(problems)}" if problems else ""))


# -----------------------------------------------------------------------------
# Chip
# -----------------------------------------------------------------------------
def check_chip(block, report, lane_block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    keep = odb.Rect(core.xMax() - round(KEEP_OUT_UM * dbu), core.yMax() - round(KEEP_OUT_UM * dbu), core.xMax(), core.yMax())
    site = next(iter(block.getRows())).getSite().getWidth()

    # Utilization over the whole core, keep-out included, flat: the lanes'
    # cells and memories and the shared cells, each after scan, tree and
    # repair as the core was sized.
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "demod_lane"), key=lambda inst: inst.getName())
    shared = sum(area_um2(inst.getBBox(), dbu) for inst in block.getInsts() if is_cell(inst.getMaster()))
    core_area = area_um2(core, dbu)
    if lane_block is None:
        report.item("utilization", False, "no lane database given, so the lanes' content is unknown")
    else:
        content = len(lanes) * lane_content(lane_block) + shared * growth(block, CHIP_GROWTH)
        placed = len(lanes) * sum(area_um2(inst.getBBox(), dbu) for inst in lane_block.getInsts()
                                  if is_cell(inst.getMaster()) or inst.getMaster().isBlock()) + shared
        utilization = content / core_area
        # Before either tree is built the figure is a projection, and it is
        # reported under its own name, since it can miss where the built
        # chip meets the target.
        projected = growth(block, CHIP_GROWTH) != 1.0 or growth(lane_block, LANE_GROWTH) != 1.0
        report.item("utilization_projected" if projected else "utilization",
                    abs(utilization - CORE_UTILIZATION) <= UTILIZATION_SLACK + 1e-9,
                    f"{100 * utilization:.1f}% after scan, tree and repair ({100 * CORE_UTILIZATION:.0f} +- {100 * UTILIZATION_SLACK:.1f}); "
                    f"{100 * placed / core_area:.1f}% as placed")
    square = abs(core.dx() - core.dy()) < site
    report.item("core_square", square, f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um")

    # Lane bands span the core between the west and east strips, and stack
    # under the keep-out row with its margin.
    spans = [((inst.getBBox().xMin() - core.xMin()) / dbu, (core.xMax() - inst.getBBox().xMax()) / dbu) for inst in lanes]
    spanning = bool(lanes) and all(WEST_STRIP_UM <= west < WEST_STRIP_UM + site / dbu
                                   and SIDE_STRIPS_UM <= west + east < SIDE_STRIPS_UM + site / dbu for west, east in spans)
    report.item("lane_span", spanning, "west and east strips " + ", ".join(f"{west:.2f} + {east:.2f} um" for west, east in spans)
                + f" (west {WEST_STRIP_UM:g}, both {SIDE_STRIPS_UM:g} um, within a site)")
    top = max((inst.getBBox().yMax() for inst in lanes), default=core.yMax())
    margin = (keep.yMin() - top) / dbu
    report.item("lane_stack", margin >= KEEP_OUT_MARGIN_UM, f"{margin:.2f} um from the top lane to the keep-out row (at least {KEEP_OUT_MARGIN_UM:g})")

    # Shared logic in the strips of the plan, by hierarchical name.
    if not lanes:
        report.item("shared_strips", False, "no lanes, so no strips around them")
    else:
        x0 = min(inst.getBBox().xMin() for inst in lanes)
        x1 = max(inst.getBBox().xMax() for inst in lanes)
        strips = {
            "north": odb.Rect(core.xMin(), keep.yMin(), keep.xMin(), core.yMax()),
            "adc": odb.Rect(core.xMin(), core.yMin(), x0, core.yMin() + round(ADC_CORNER_UM * dbu)),
            "west": odb.Rect(core.xMin(), core.yMin(), x0, keep.yMin()),
            "east": odb.Rect(x1, core.yMin(), core.xMax(), keep.yMin()),
        }
        counts, astray = {name: 0 for name in strips}, []
        for inst in block.getInsts():
            if not inst.getMaster().isCore():
                continue
            strip = next((name for name, patterns in STRIP_PATTERNS if any(re.match(p, inst.getName()) for p in patterns)), None)
            if strip is None:
                continue
            counts[strip] += 1
            box, bound = inst.getBBox(), strips[strip]
            if not (bound.xMin() <= box.xMin() and box.xMax() <= bound.xMax() and bound.yMin() <= box.yMin() and box.yMax() <= bound.yMax()):
                astray.append(f"{inst.getName()} ({strip})")
        report.item("shared_strips", all(counts.values()) and not astray,
                    f"named cells by strip {counts}, {len(astray)} outside their strip" + (f": {astray[:5]}" if astray else ""))

    inside = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isPad() and overlaps(inst.getBBox(), keep)]
    report.item("keep_out_cells", not inside, f"{len(inside)} instances in the north-east keep-out" + (f": {inside[:5]}" if inside else ""))
    wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    layer = box.getTechVia().getBottomLayer().getName() if box.getTechVia() else "via"
                else:
                    layer = box.getTechLayer().getName()
                if layer in LOWER_LAYERS and overlaps(box, keep):
                    wires.add(layer)
    report.item("keep_out_wires", not wires, f"supply wires below TopMetal2 in the keep-out: {sorted(wires)}")
    shut = {layer.getName() for obstruction in block.getObstructions() for layer in [obstruction.getBBox().getTechLayer()]
            if obstruction.getBBox().xMin() <= keep.xMin() and obstruction.getBBox().yMin() <= keep.yMin()}
    report.item("keep_out_layers", set(LOWER_LAYERS) <= shut, f"routing obstructions in the keep-out on {sorted(shut)}")

    ys = [inst.getBBox().yMin() for inst in lanes]
    report.item("lane_order", ys == sorted(ys) and len(lanes) == 3, f"{[inst.getName() for inst in lanes]} from south to north")
    report.item("lane_orientation", all(inst.getOrient() in ("R0", "MX") for inst in lanes), f"{[inst.getOrient() for inst in lanes]}")
    check_pads(block, report)

    layers = routing_layers("flow/chip/place.tcl")
    report.item("routing_layers", layers == CHIP_SIGNAL_LAYERS, f"flow routes chip signals on {layers}")


# -----------------------------------------------------------------------------
# Pads
# -----------------------------------------------------------------------------
class SpecError(Exception):
    pass


def rst_tables(lines):
    """Simple reST tables, each a header row and body rows of cells."""
    tables, index = [], 0
    while index < len(lines):
        border = lines[index]
        if not re.fullmatch(r"=+( +=+)+", border):
            index += 1
            continue
        columns = [match.span() for match in re.finditer(r"=+", border)]
        try:
            middle = lines.index(border, index + 1)
            end = lines.index(border, middle + 1)
        except ValueError:
            raise SpecError(f"the table at line {index + 1} of the section is not closed")

        rows = []
        for line in lines[index + 1:middle] + lines[middle + 1:end]:
            gaps = "".join(line[stop:start] for (_, stop), (start, _) in zip(columns, columns[1:]))
            if gaps.strip() or not line[:columns[0][1]].strip():
                raise SpecError(f"table row not read: {line.strip()}")
            rows.append([line[start:stop].strip() for (start, _), (stop, _) in zip(columns, columns[1:] + [(None, None)])])
        tables.append(rows)
        index = end + 1
    return tables


def interface_pads(path):
    """Port pads with side and cell, and supply masters by side, from section 1."""
    text = path.read_text()
    headings = [(match[1], match.start()) for match in re.finditer(r"^(\d+) \S.*\n=+$", text, re.M)]
    starts = dict(headings)
    if "1" not in starts:
        raise SpecError("no section 1")
    following = [start for number, start in headings if start > starts["1"]]
    section = text[starts["1"]:following[0] if following else None]
    tables = {tuple(table[0]): table[1:] for table in rst_tables(section.splitlines()) if table}

    pin_rows = tables.get(("Pin", "Dir", "Pad cell", "Side", "Function"))
    if not pin_rows:
        raise SpecError("no pin table (Pin, Dir, Pad cell, Side, Function)")
    ports = {}
    for pin, direction, cell, side, function in pin_rows:
        name = re.fullmatch(r"``(\w+)(?:\[(\d+):(\d+)\])?``", pin)
        master = re.fullmatch(r"``(\w+)``", cell)
        if not name or not master or side not in PAD_SIDES:
            raise SpecError(f"pin row not read: {pin} {cell} {side}")
        if name[2] is None:
            bits = [name[1]]
        else:
            high, low = int(name[2]), int(name[3])
            bits = [f"{name[1]}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            if bit in ports:
                raise SpecError(f"{bit} listed twice")
            ports[bit] = (side, master[1])

    count_rows = tables.get(("Side", "Signal pads", "Supply pads", "Total"))
    if not count_rows:
        raise SpecError("no table of pads per side (Side, Signal pads, Supply pads, Total)")
    counts = {}
    for row in count_rows:
        if row[0] not in PAD_SIDES or row[0] in counts or not all(cell.isdigit() for cell in row[1:]):
            raise SpecError(f"pads per side row not read: {' '.join(row)}")
        counts[row[0]] = [int(cell) for cell in row[1:]]
    if sorted(counts) != sorted(PAD_SIDES):
        raise SpecError(f"pads per side given for {sorted(counts)}")

    # The supply pads are given in a sentence. Every word of it must be read,
    # and the count must agree with the table of pads per side.
    sentence = re.search(r"The (\d+) supply pads are (.+?)\.", " ".join(section.split()))
    if not sentence:
        raise SpecError("no sentence on the supply pads")
    supplies = {side: Counter() for side in PAD_SIDES}
    kinds = []
    phrase = r"one (core|I/O) (VDD|VSS)|on every side|on the ([a-z, ]+?) sides?\b"
    for match in re.finditer(phrase, sentence[2]):
        if match[1]:
            kinds.append(SUPPLY_MASTERS[f"{match[1]} {match[2]}"])
            continue
        sides = PAD_SIDES if match[3] is None else re.split(r",? and |, ", match[3])
        if not kinds or not set(sides) <= set(PAD_SIDES):
            raise SpecError(f"supply pads not read: {sentence[0]}")
        for side in sides:
            supplies[side].update(kinds)
        kinds = []
    rest = re.sub(phrase, " ", sentence[2])
    if kinds or re.sub(r"\b(and|pads?)\b|[ ,]", "", rest):
        raise SpecError(f"supply pads not read: {sentence[0]}")
    listed = sum(sum(side.values()) for side in supplies.values())
    if listed != int(sentence[1]):
        raise SpecError(f"the sentence gives {sentence[1]} supply pads and lists {listed}")

    for side, (signal, supply, total) in counts.items():
        listed = sum(1 for port_side, master in ports.values() if port_side == side)
        if (listed, sum(supplies[side].values()), listed + sum(supplies[side].values())) != (signal, supply, total):
            raise SpecError(f"the {side} side's {signal} + {supply} = {total} pads disagree with the pin table "
                            f"({listed}) or the supply pads ({sum(supplies[side].values())})")
    return ports, supplies


def pad_side(box, core):
    """The side of the core that a pad lies off, if exactly one."""
    sides = [side for side, outside in zip(PAD_SIDES, [box.xMax() <= core.xMin(), box.yMax() <= core.yMin(),
                                                        box.xMin() >= core.xMax(), box.yMin() >= core.yMax()]) if outside]
    return sides[0] if len(sides) == 1 else None


def check_pads(block, report):
    try:
        ports, supplies = interface_pads(ROOT / INTERFACE)
    except (OSError, SpecError) as error:
        report.item("pad_sides", False, f"pads not judged, interface specification section 1 not read: {error}")
        return

    core = block.getCoreArea()
    counts = Counter()
    found = {side: Counter() for side in PAD_SIDES}
    orients = {side: [] for side in PAD_SIDES}
    placed, problems = {}, []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad() or master.getType() == "PAD_SPACER":
            continue
        side = pad_side(inst.getBBox(), core) if inst.isPlaced() else None
        if side is None:
            problems.append(f"{inst.getName()} {'on no side' if inst.isPlaced() else 'not placed'}")
            continue
        counts[side] += 1
        orients[side].append((inst.getName(), inst.getOrient()))
        if master.getName() in SUPPLY_MASTERS.values():
            found[side][master.getName()] += 1
            continue

        pad_pin = inst.findITerm("pad")
        net = pad_pin.getNet() if pad_pin else None
        terms = [bterm.getName() for bterm in net.getBTerms()] if net else []
        if len(terms) != 1:
            problems.append(f"{inst.getName()} on {len(terms)} ports")
            continue
        port = terms[0]
        if port in placed:
            problems.append(f"{port} on {placed[port]} and {inst.getName()}")
        placed[port] = inst.getName()
        if port not in ports:
            problems.append(f"{port} not in the pin table")
            continue
        if side != ports[port][0]:
            problems.append(f"{port} on {side}, not {ports[port][0]}")
        if master.getName() != ports[port][1]:
            problems.append(f"{port} is {master.getName()}, not {ports[port][1]}")

    problems += [f"{port} on no pad" for port in ports if port not in placed]
    for side in PAD_SIDES:
        missing, extra = supplies[side] - found[side], found[side] - supplies[side]
        problems += [f"{side} without {master}" for master in sorted(missing.elements())]
        problems += [f"{side} with an extra {master}" for master in sorted(extra.elements())]
        usual = Counter(orient for name, orient in orients[side]).most_common(1)
        problems += [f"{name} turned {orient} on {side}" for name, orient in orients[side] if orient != usual[0][0]]

    text = "pads by side " + ", ".join(f"{side} {counts[side]}" for side in PAD_SIDES) + f" ({sum(counts.values())})"
    if problems:
        text += f"; {len(problems)} differ from the interface specification: {'; '.join(problems[:6])}"
    else:
        text += ", each port, cell and supply on its side"
    report.item("pad_sides", not problems, text)


# -----------------------------------------------------------------------------
# Open items
# -----------------------------------------------------------------------------
def pending_rows(key):
    """Items of this script that signoff/pending lists as not met yet."""
    rows = {}
    path = ROOT / "signoff" / "pending"
    for line in path.read_text().splitlines() if path.exists() else []:
        parts = line.split(None, 1)
        if parts and parts[0].startswith(f"{key}/"):
            rows[parts[0]] = parts[1] if len(parts) > 1 else ""
    return rows


def read_unscanned(path):
    """Flops left out of the scan chains on purpose: name, then reason."""
    listed = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) < 2:
            sys.exit(f"check_floorplan: {path}:{number}: a listed flop needs a reason")
        if parts[0] in listed:
            sys.exit(f"check_floorplan: {path}:{number}: {parts[0]} is listed twice")
        listed[parts[0]] = parts[1]
    if not listed:
        sys.exit(f"check_floorplan: {path} lists no flop")
    return listed


def main(arguments):
    unscanned = {}
    paths = list(arguments)
    if paths[:1] == ["--unscanned"]:
        if len(paths) < 2:
            sys.exit("usage: check_floorplan.py [--unscanned LIST] DATABASE.odb ...")
        unscanned = read_unscanned(paths[1])
        paths = paths[2:]
    if not paths:
        sys.exit("usage: check_floorplan.py [--unscanned LIST] DATABASE.odb ...")
    failed = False
    blocks = []
    for path in paths:
        if not Path(path).exists():
            print(f"FAIL  {path}: no such database")
            failed = True
            continue
        print(f"read  {path}")
        db = odb.read_db(odb.dbDatabase.create(), path)
        block = db.getChip().getBlock()
        blocks.append(("lane" if block.getName() == "demod_lane" else "chip", block, Path(path).parent))
    lane_block = next((block for level, block, folder in blocks if level == "lane"), None)

    for level, block, folder in blocks:
        report = Report(f"floorplan_{level}")
        if level == "lane":
            check_lane(block, report, folder, unscanned)
        else:
            check_chip(block, report, lane_block)

        listed = pending_rows(report.key)
        for name in report.failed:
            key = f"{report.key}/{name}"
            if key in listed:
                print(f"OPEN  {key}: listed in signoff/pending ({listed[key]})")
            else:
                failed = True
        for key in listed:
            name = key.split("/", 1)[1]
            if name in report.passed:
                print(f"FAIL  {key}: listed in signoff/pending but met; remove the row")
                failed = True
            elif name not in report.failed:
                print(f"NOTE  {key}: listed in signoff/pending, and not judged on this database")
    print("FLOORPLAN CHECK FAIL" if failed else "FLOORPLAN CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
