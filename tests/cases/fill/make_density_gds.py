"""Small block with known metal density, for scripts/check_windows.py

    python3 tests/cases/fill/make_density_gds.py OUT.gds [--fill-gds FILL.gds] [--hole X,Y] [--drop LAYER] [--over]
        [--size W,H]

The block is 1,750 x 1,330 um, so the windows flush with its right and top edges lie off the 100 um grid. Every layer
is drawn as stripes on a 10 um pitch, and the fill is arrays of 2.5 um squares on a 5 um pitch (25%), in blocks of
50 um. The densities, in percent of the area:

======= =================================================== ===== ==========================
Layer   Drawing (n/0)                                       Fill  Other purposes
======= =================================================== ===== ==========================
Metal1  vertical, 3 um wide left of x = 1000, 4 um right    none  slit (8/24) 100 x 100 um at (0,0)
Metal2  horizontal, 2 um wide, clear of the fill            25    none
Metal3  horizontal, 3 um wide below y = 700, 4 um above     none  none
Metal4  vertical, 1 um wide, half of it under the fill       25    none
Metal5  vertical, 3 um wide                                 none  pin (67/2) 400 x 400 um at (0,0)
======= =================================================== ===== ==========================

--fill-gds writes the fill to its own GDS under another top cell name, --hole takes the Metal2 fill out of the 800 um
window at X,Y, --drop leaves out every shape of a layer, --over adds a solid Metal3 plate that fills the top right
window to 90.375%, and --size changes the block's size.
"""

import argparse

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
UM = 1000

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("out")
parser.add_argument("--fill-gds")
parser.add_argument("--hole")
parser.add_argument("--drop", choices=list(METALS))
parser.add_argument("--over", action="store_true")
parser.add_argument("--size", default="1750,1330")
args = parser.parse_args()
width, height = (int(value) for value in args.size.split(","))


def layer(layout, name, purpose):
    return layout.layer(METALS[name], purpose)


def vertical(cell, index, widths):
    for x in range(0, width, 10):
        cell.shapes(index).insert(db.Box(x * UM, 0, x * UM + round(widths(x) * UM), height * UM))


def horizontal(cell, index, widths):
    for y in range(0, height, 10):
        cell.shapes(index).insert(db.Box(0, y * UM, width * UM, y * UM + round(widths(y) * UM)))


def fill(layout, cell, name, offset, hole=None):
    square = layout.create_cell(f"fill_{name}")
    square.shapes(layer(layout, name, 22)).insert(db.DBox(0, offset, 2.5, offset + 2.5))
    for x in range(0, width, 50):
        for y in range(0, height, 50):
            if hole and hole[0] <= x < hole[0] + 800 and hole[1] <= y < hole[1] + 800:
                continue
            columns, rows = min(10, (width - x) // 5), min(10, (height - y) // 5)
            place = db.Trans(db.Vector(x * UM, y * UM))
            cell.insert(db.CellInstArray(square.cell_index(), place, db.Vector(5 * UM, 0), db.Vector(0, 5 * UM),
                                         columns, rows))


# Draw the block
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rosario_bie")
top.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, width * UM, height * UM))
vertical(top, layer(layout, "Metal1", 0), lambda x: 3 if x < 1000 else 4)
top.shapes(layer(layout, "Metal1", 24)).insert(db.Box(0, 0, 100 * UM, 100 * UM))
horizontal(top, layer(layout, "Metal2", 0), lambda y: 2)
horizontal(top, layer(layout, "Metal3", 0), lambda y: 3 if y < 700 else 4)
vertical(top, layer(layout, "Metal4", 0), lambda x: 1)
vertical(top, layer(layout, "Metal5", 0), lambda x: 3)
top.shapes(layer(layout, "Metal5", 2)).insert(db.Box(0, 0, 400 * UM, 400 * UM))
if args.over:
    top.shapes(layer(layout, "Metal3", 0)).insert(db.Box(1000 * UM, 600 * UM, width * UM, height * UM))

# Draw the fill, in the block or in its own GDS
if args.fill_gds:
    fill_layout = db.Layout()
    fill_layout.dbu = layout.dbu
    fill_top = fill_layout.create_cell("rosario_bie_fill")
else:
    fill_layout, fill_top = layout, top
hole = tuple(int(value) for value in args.hole.split(",")) if args.hole else None
fill(fill_layout, fill_top, "Metal2", 2.5, hole)
fill(fill_layout, fill_top, "Metal4", 0.0)

# Leave out a layer
if args.drop:
    for target in {layout, fill_layout}:
        for index in target.layer_indexes():
            if target.get_info(index).layer == METALS[args.drop]:
                target.clear_layer(index)

layout.write(args.out)
if args.fill_gds:
    fill_layout.write(args.fill_gds)
