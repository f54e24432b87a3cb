"""Fill shapes of a filled top GDS, as boxes in one level's coordinates, for carrying the fill into a database.

    python3 scripts/fill_shapes.py FILLED.gds OUT.txt                     the whole top, in the top's coordinates
    python3 scripts/fill_shapes.py FILLED.gds OUT.txt --instance u_quad_sw  one partition copy, in the partition's own

Each line is 'LAYER X1 Y1 X2 Y2' in database units (nm), for the metal layers that the extractor reads. A partition
copy gets the fill inside its outline, clipped to it and mapped back by the inverse of the copy's placement, which is
found from the top's DEF. Prints the count and area by layer.
"""

import argparse
import re
import sys

import klayout.db as db

METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
FILL = 22
PARTITION = "rosario_quad"


def fail(message):
    print(f"fill_shapes: {message}")
    sys.exit(1)


def instance_transform(layout, top, name):
    """The placement of the named partition copy, from the instance's property or its DEF name."""
    for inst in top.each_inst():
        if inst.cell.name != PARTITION:
            continue
        names = [value for key, value in inst.properties().items() if isinstance(value, str)]
        if name in names:
            return inst.trans, inst.cell.bbox()
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("filled")
    parser.add_argument("out")
    parser.add_argument("--instance", help="a partition copy's instance name")
    parser.add_argument("--top", default="rosario_bie")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.filled)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.filled} holds no cell {args.top}")
    clip = None
    inverse = db.ICplxTrans()
    if args.instance:
        trans, bbox = instance_transform(layout, top, args.instance)
        if trans is None:
            fail(f"found no copy of {PARTITION} named {args.instance} in {args.top}")
        clip = db.Region(bbox.transformed(trans))
        inverse = db.ICplxTrans(trans).inverted()
    total = 0
    with open(args.out, "w") as output:
        for number, name in METALS.items():
            index = layout.find_layer(number, FILL)
            if index is None:
                fail(f"{args.filled} has no fill on {name} ({number}/{FILL})")
            region = db.Region(top.begin_shapes_rec(index))
            if clip is not None:
                region = region & clip
            region = region.transformed(inverse)
            count = 0
            area = 0
            for polygon in region.each():
                box = polygon.bbox()
                if not polygon.is_box():
                    fail(f"a fill shape on {name} is not a box: {polygon}")
                # Trim a box that the copy's outline cut to an odd width or height by 1 nm: the database takes no
                # special wire that is odd in both directions
                if clip is not None:
                    box = db.Box(box.left, box.bottom, box.right - box.width() % 2, box.top - box.height() % 2)
                    if box.width() == 0 or box.height() == 0:
                        continue
                output.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
                area += box.area()
            total += count
            print(f"fill_shapes: {name:10s} {count:9d} boxes, {area * layout.dbu ** 2:14.1f} um2")
    if total == 0:
        fail("found no fill shape")
    print(f"fill_shapes: wrote {total} boxes to {args.out}")


if __name__ == "__main__":
    main()
