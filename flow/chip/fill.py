# =============================================================================
# fill.py
# Tiled Activ, GatPoly and metal fill inside the seal ring
# =============================================================================
# Run as: python3 flow/chip/fill.py IN.gds TOP EXCLUDE.txt OUT.gds
# The kit's filler scripts take half an hour and more on this die, so the
# fill is drawn here in tiles with the kit's fill sizes and spacings.
import multiprocessing
import sys

import klayout.db as db

in_file, top_name, exclude_file, out_file = sys.argv[1:5]
workers = 4

# -----------------------------------------------------------------------------
# Fill rules by layer
# -----------------------------------------------------------------------------
# Each entry gives the fill layer, the fill size and pitch, the layers kept
# clear with their distances, and the layers whose edges are kept clear.
# GatPoly follows Activ in one job, because it keeps clear of Activ's fill.
ACTIV = dict(name="Activ", target=(1, 22), size=(3.4, 3.4), pitch=(5.0, 5.0),
             clear=[((1, 0), 0.42), ((5, 0), 1.1), ((6, 0), 1.1), ((26, 0), 1.0), ((1, 23), 0.0)],
             edges=[((31, 0), 1.0), ((46, 21), 1.5)])
GATPOLY = dict(name="GatPoly", target=(5, 22), size=(5.0, 1.4), pitch=(5.8, 2.5),
               clear=[((1, 0), 1.1), ((1, 22), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((14, 0), 1.1),
                      ((7, 21), 1.1), ((28, 0), 1.1), ((26, 0), 1.1), ((31, 0), 1.1), ((32, 0), 1.1),
                      ((5, 23), 0.0)],
               edges=[])


# Metals take 5 x 2 um fill first, then 1 um squares in what is left, which
# reach between the cells' Metal1 rails (run 09 had Metal1 at 34.90%).
def metal(number, name, size=(5.0, 2.0), pitch=(6.2, 3.2)):
    return dict(name=name, target=(number, 22), size=size, pitch=pitch,
                clear=[((number, 0), 0.42), ((number, 2), 0.42), ((number, 22), 0.42), ((26, 0), 1.0),
                       ((number, 23), 0.0), ((number, 24), 0.42), ((160, 0), 0.0)],
                edges=[])


def metals(number, name):
    return [metal(number, name), metal(number, f"{name}_small", (1.0, 1.0), (1.84, 1.84))]


def top_metal(number, name):
    return dict(name=name, target=(number, 22), size=(5.0, 10.0), pitch=(8.05, 13.05),
                clear=[((number, 0), 3.0), ((number, 2), 3.0), ((26, 0), 4.9),
                       ((number, 23), 0.0), ((number, 24), 3.0), ((160, 0), 0.0)],
                edges=[])


jobs = [
    [ACTIV, GATPOLY],
    metals(8, "Metal1"), metals(10, "Metal2"), [metal(30, "Metal3")],
    [metal(50, "Metal4")], [metal(67, "Metal5")],
    [top_metal(126, "TopMetal1")], [top_metal(134, "TopMetal2")],
]


# -----------------------------------------------------------------------------
# One job: its layers in turn, tile by tile
# -----------------------------------------------------------------------------
def fill_job(rules):
    layout = db.Layout()
    layout.read(in_file)
    top = layout.cell(top_name)
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
    area = seal.holes()
    for line in open(exclude_file):
        fields = line.split()
        if len(fields) == 4:
            area -= db.Region(db.Box(*[um(float(value)) for value in fields]))

    tile = um(250.0)
    halo = um(6.0)
    box = area.bbox()
    results = []
    for rule in rules:
        width, height = (um(value) for value in rule["size"])
        step_x, step_y = (um(value) for value in rule["pitch"])
        target = layout.layer(*rule["target"])
        fill_cell = layout.create_cell(f"fill_{rule['name']}")
        fill_cell.shapes(target).insert(db.Box(0, 0, width, height))
        margin_x, margin_y = (step_x - width) // 2, (step_y - height) // 2
        footprint = db.Box(-margin_x, -margin_y, width + margin_x, height + margin_y)

        # Four passes on shifted grids take what the first leaves between
        # rows and obstacles.
        origins = [db.Point(box.left + dx, box.bottom + dy)
                   for dx, dy in ((0, 0), (step_x // 2, 0), (0, step_y // 2), (step_x // 2, step_y // 2))]
        placed = []
        for x in range(box.left, box.right, tile):
            for y in range(box.bottom, box.top, tile):
                window = db.Box(x, y, min(x + tile, box.right), min(y + tile, box.top))
                search = window.enlarged(halo, halo)
                keep_clear = db.Region()
                for (number, datatype), distance in rule["clear"]:
                    shapes = db.Region(top.begin_shapes_rec_touching(layout.layer(number, datatype), search))
                    keep_clear += shapes.sized(um(distance)) if distance else shapes
                for (number, datatype), distance in rule["edges"]:
                    shapes = db.Region(top.begin_shapes_rec_touching(layout.layer(number, datatype), search)).merged()
                    keep_clear += shapes.sized(um(distance)) - shapes.sized(-um(distance))
                free = (area & db.Region(window)) - keep_clear
                scratch = layout.create_cell("scratch")
                for origin in origins:
                    if free.is_empty():
                        break
                    left = db.Region()
                    scratch.fill_region(free, fill_cell.cell_index(), footprint, origin, left)
                    free = left
                for instance in scratch.each_inst():
                    array = instance.cell_inst
                    for a in range(max(array.na, 1)):
                        for b in range(max(array.nb, 1)):
                            displacement = array.trans.disp + array.a * a + array.b * b
                            placed.append((displacement.x, displacement.y))
                layout.delete_cell(scratch.cell_index())
        # Later rules in this job keep clear of this one's fill.
        for x, y in placed:
            top.shapes(target).insert(db.Box(x, y, x + width, y + height))
        results.append((rule["name"], rule["target"], (width, height), placed))
    return results


# -----------------------------------------------------------------------------
# Jobs in parallel, fill cells into the layout
# -----------------------------------------------------------------------------
if __name__ == "__main__":
    layout = db.Layout()
    layout.read(in_file)
    top = layout.cell(top_name)
    if db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged().holes().is_empty():
        sys.exit("error: no seal ring (EdgeSeal 39/0) found, so there is nothing to fill inside")

    with multiprocessing.Pool(workers) as pool:
        outcomes = pool.map(fill_job, jobs)

    report = []
    for outcome in outcomes:
        for name, target, (width, height), placed in outcome:
            fill_cell = layout.create_cell(f"fill_{name}")
            fill_cell.shapes(layout.layer(*target)).insert(db.Box(0, 0, width, height))
            for x, y in placed:
                top.insert(db.CellInstArray(fill_cell.cell_index(), db.Trans(x, y)))
            report.append((name, len(placed)))

    layout.write(out_file)
    for name, count in report:
        print(f"{name:10s} {count:9d} fill shapes")
