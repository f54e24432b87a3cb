#!/usr/bin/env python3
# Distance from each die edge to the nearest drawn shape of the merged GDS, on every metal layer
# Run with a Python that has the klayout module: edge_distances.py GDS LEF

import re
import sys

import klayout.db as db

# Drawing layers of the kit's metals (layer, datatype)
LAYERS = {
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
    "TopMetal2": (134, 0),
}
# Shapes deeper than this are reported as "over"
BAND_UM = 60.0


def fail(message):
    print(f"edge_distances: {message}")
    sys.exit(1)


def die_size(lef_path):
    """Outline from the abstract's SIZE statement."""
    try:
        text = open(lef_path).read()
    except OSError as error:
        fail(f"can't read {lef_path} ({error})")
    found = re.findall(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if len(found) != 1:
        fail(f"{lef_path} has {len(found)} SIZE statements, not 1")
    return float(found[0][0]), float(found[0][1])


def main():
    if len(sys.argv) != 3:
        fail("usage: edge_distances.py GDS LEF")
    gds, lef = sys.argv[1:]
    width, height = die_size(lef)
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"can't read {gds} ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells, not 1")
    top = tops[0]
    bbox = top.dbbox()
    if abs(bbox.left) > 1e-3 or abs(bbox.bottom) > 1e-3 or bbox.right > width + 1e-3 or bbox.top > height + 1e-3:
        fail(f"the GDS extent {bbox} lies outside the outline 0,0 to {width},{height}")
    dbu = layout.dbu
    print(f"edge_distances: {top.name} from {gds}, outline {width:.2f} x {height:.2f} um, band {BAND_UM:.0f} um")
    print(f"{'layer':<10} {'west':>8} {'east':>8} {'south':>8} {'north':>8}")
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            fail(f"{gds} has no {name} ({layer}/{datatype})")
        bands = {
            "west": db.DBox(0, 0, BAND_UM, height),
            "east": db.DBox(width - BAND_UM, 0, width, height),
            "south": db.DBox(0, 0, width, BAND_UM),
            "north": db.DBox(0, height - BAND_UM, width, height),
        }
        cells = []
        for edge, band in bands.items():
            box = band.to_itype(dbu)
            region = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
            if region.is_empty():
                cells.append("over")
                continue
            near = region.bbox().to_dtype(dbu)
            distance = {"west": near.left, "east": width - near.right, "south": near.bottom, "north": height - near.top}[edge]
            cells.append(f"{distance:.2f}")
        print(f"{name:<10} " + " ".join(f"{cell:>8}" for cell in cells))
    print("edge_distances: passed")


if __name__ == "__main__":
    main()
