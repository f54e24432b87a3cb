"""Copy of a filled GDS that keeps only the fill layers and TRANS

    python3 scripts/fill_layers.py FILLED.gds OUT.gds

The kit's whole DRC deck then runs on the copy in minutes, and its extra fill rules (width, spacing, distance to
TRANS) see every fill shape, while its rules on drawn layers have nothing to judge. Exits 1 when the copy keeps no
fill.
"""

import sys

import klayout.db as db

FILL = 22
KEPT = {(26, 0), (189, 0)}

if len(sys.argv) != 3:
    print("fill_layers: usage: fill_layers.py FILLED.gds OUT.gds")
    sys.exit(1)
layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    print(f"fill_layers: can't read {sys.argv[1]}: {error}")
    sys.exit(1)

# Drop every other layer, keeping the hierarchy
kept = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == FILL or (info.layer, info.datatype) in KEPT:
        count = db.Region(layout.top_cell().begin_shapes_rec(index)).count()
        print(f"fill_layers: kept {info.layer}/{info.datatype}, {count} shapes")
        kept += count if info.datatype == FILL else 0
    else:
        layout.delete_layer(index)
if kept == 0:
    print(f"fill_layers: {sys.argv[1]} holds no fill")
    sys.exit(1)
layout.write(sys.argv[2])
print(f"fill_layers: wrote {sys.argv[2]}")
