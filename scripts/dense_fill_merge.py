"""Put the fill of scripts/dense_metal_fill.drc into a copy of the unfilled top GDS, with the die's outline on
prBoundary, for the kit's density deck. A measurement only; the copy is never handed off.

    python3 scripts/dense_fill_merge.py TOP.gds FILL.gds OUT.gds
"""

import sys

import klayout.db as db

if len(sys.argv) != 4:
    print("dense_fill_merge: usage: dense_fill_merge.py TOP.gds FILL.gds OUT.gds")
    sys.exit(1)
source, fill, out = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
die = top.bbox()
filled = db.Layout()
filled.read(fill)
for number in (10, 30, 50, 67):
    index = filled.find_layer(number, 22)
    if index is None:
        print(f"dense_fill_merge: {fill} has no fill on {number}/22")
        sys.exit(1)
    region = db.Region(filled.top_cell().begin_shapes_rec(index))
    top.shapes(layout.layer(number, 22)).insert(region)
    print(f"dense_fill_merge: {number}/22 {region.count()} shapes")
top.shapes(layout.layer(189, 0)).insert(die)
layout.write(out)
