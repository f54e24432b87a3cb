"""Fill GDS with one window emptied

    python3 tests/cases/fill/drop_window_fill.py FILL.gds OUT.gds X Y [--window 800]

Writes a flat copy of the block's fill GDS without the fill shapes that touch the window whose lower left corner is
at (X, Y) um, the bad input on which the window check must fail.
"""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("fill")
parser.add_argument("out")
parser.add_argument("x", type=float)
parser.add_argument("y", type=float)
parser.add_argument("--window", type=float, default=800.0)
args = parser.parse_args()

source = db.Layout()
source.read(args.fill)
top = source.top_cell()
window = db.Region(db.DBox(args.x, args.y, args.x + args.window, args.y + args.window).to_itype(source.dbu))
copy = db.Layout()
copy.dbu = source.dbu
copy_top = copy.create_cell(top.name)

# Keep every shape that does not touch the window
for index in source.layer_indexes():
    shapes = db.Region(top.begin_shapes_rec(index))
    shapes.merged_semantics = False
    kept = shapes.not_interacting(window) if source.get_info(index).datatype == 22 else shapes
    copy_top.shapes(copy.layer(source.get_info(index))).insert(kept)
    print(f"drop_window_fill: {source.get_info(index)} kept {kept.count()} of {shapes.count()} shapes")
copy.write(args.out)
