#!/usr/bin/env python3
# =============================================================================
# lane_cell.py
# Lane cell of the chip GDS against the lane's GDS
# =============================================================================
import argparse
import sys
from collections import Counter

try:
    import klayout.db as db
except ImportError:
    print("LANE CELL FAIL: this Python has no klayout module (use $PYTHON_EXE)")
    sys.exit(1)

TAG = "LANE CELL"
CELL = "demod_lane"
SHOWN = 3


def fail(message):
    print(f"{TAG} FAIL: {message}")
    sys.exit(1)


def crash(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"{TAG} FAIL: the check stopped on {kind.__name__}")
    sys.exit(1)


sys.excepthook = crash


# -----------------------------------------------------------------------------
# Cell contents
# -----------------------------------------------------------------------------
def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")
    if not layout.has_cell(CELL):
        fail(f"{path} has no cell {CELL}")
    return layout


def contents(layout, cell):
    """Shapes by layer and instances of one cell, in database units."""
    shapes = {}
    for index in layout.layer_indexes():
        found = Counter(str(shape) for shape in cell.shapes(index).each())
        if found:
            info = layout.get_info(index)
            shapes[f"{info.layer}/{info.datatype}"] = found
    placed = Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        placed[f"{instance.cell.name} {array.trans if not array.is_complex() else array.cplx_trans}"
               f" {array.a} {array.b} {array.na} {array.nb}"] += 1
    return shapes, placed


def differences(what, chip, lane):
    only_chip, only_lane = chip - lane, lane - chip
    if not only_chip and not only_lane:
        return []
    example = sorted(only_chip or only_lane)[0]
    return [f"{what}: {sum(only_chip.values())} only in the chip, {sum(only_lane.values())} only in the lane, "
            f"first {example}"]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="the chip's lane cell against the lane's GDS, shape for shape")
    parser.add_argument("chip_gds")
    parser.add_argument("lane_gds")
    args = parser.parse_args()

    chip, lane = read(args.chip_gds), read(args.lane_gds)
    if chip.dbu != lane.dbu:
        fail(f"the chip's database unit is {chip.dbu} um, the lane's {lane.dbu} um")
    print(f"read    {args.chip_gds}")
    print(f"read    {args.lane_gds}")

    # The kit's cells and memories below the lane are compared by name and
    # place only, because the chip takes their layouts from the flow
    # platform's copies. The vias written from the lane's DEF are its own.
    below = sorted({lane.cell(index).name for index in lane.cell(CELL).each_child_cell()})
    names = [CELL, *[name for name in below if name.startswith("VIA_")]]
    problems = []
    shape_count = instance_count = 0
    for name in names:
        if not chip.has_cell(name):
            problems.append(f"{name}: not in the chip")
            continue
        chip_shapes, chip_placed = contents(chip, chip.cell(name))
        lane_shapes, lane_placed = contents(lane, lane.cell(name))
        for layer in sorted(chip_shapes.keys() | lane_shapes.keys()):
            problems += differences(f"{name} layer {layer}", chip_shapes.get(layer, Counter()),
                                    lane_shapes.get(layer, Counter()))
        problems += differences(f"{name} instances", chip_placed, lane_placed)
        shape_count += sum(sum(found.values()) for found in lane_shapes.values())
        instance_count += sum(lane_placed.values())

    print(f"cells   {len(names)} ({CELL} and its vias), {shape_count} shapes, {instance_count} instances")
    for line in problems[:SHOWN]:
        print(f"differs {line}")
    if problems:
        fail(f"{len(problems)} layer or instance comparisons of {CELL} in {args.chip_gds} with {args.lane_gds} differ")
    print(f"{TAG} PASS: {CELL} in {args.chip_gds} equals {args.lane_gds}, shape for shape on every layer")


if __name__ == "__main__":
    main()
