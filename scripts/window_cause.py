"""What fills each window that the density deck flagged, by layer

    python3 scripts/window_cause.py TOP.gds KIT_FILLED.gds DENSITY.lyrdb BLOCK_FILL.gds [--rst TABLE.rst]

TOP.gds is a released top, KIT_FILLED.gds the same top with the kit's filler at its batch settings, DENSITY.lyrdb the
kit's density deck on that copy, and BLOCK_FILL.gds the block's own metal fill (scripts/metal_fill.py) of TOP.gds.
For each window marker of Metal2 to Metal5, measures in the window the block's own metal, the free area that the fill
rules leave (as scripts/metal_fill.py derives it), the kit's fill and the block's fill, each in percent of the window,
and prints a line a window and the medians by layer. Exits 1 when a file can't be read or holds no window marker.
"""

import argparse
import multiprocessing
import statistics
import sys

import klayout.db as db

import metal_fill
from density_windows import print_table, read_windows

METALS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
layouts = {}


def area_in(key, number, purpose, box):
    layout = layouts[key]
    index = layout.find_layer(number, purpose)
    if index is None:
        return 0.0
    region = db.Region(layout.top_cell().begin_shapes_rec_touching(index, box.to_itype(layout.dbu))) & \
        db.Region(box.to_itype(layout.dbu))
    return region.area() * layout.dbu * layout.dbu


def measure(job):
    rule, name, box = job
    number = METALS[name]
    outline = layouts["top"].top_cell().dbbox()
    free = 0.0
    step = box.width() / 4
    for i in range(4):
        for j in range(4):
            tile = (box.left + i * step, box.bottom + j * step, box.left + (i + 1) * step, box.bottom + (j + 1) * step)
            free += metal_fill.fill_tile((name, tile, (outline.left, outline.bottom, outline.right, outline.top),
                                          False, False))[1]
    size = box.width() * box.height()
    return (rule, box, 100 * area_in("top", number, 0, box) / size, 100 * free / size,
            100 * area_in("kit", number, 22, box) / size, 100 * area_in("block", number, 22, box) / size)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top")
    parser.add_argument("kit_filled")
    parser.add_argument("lyrdb")
    parser.add_argument("block_fill")
    parser.add_argument("--rst")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()
    windows = read_windows(args.lyrdb)
    if not windows:
        print(f"window_cause: {args.lyrdb} holds no window marker")
        sys.exit(1)
    for key, path in (("top", args.top), ("kit", args.kit_filled), ("block", args.block_fill)):
        layouts[key] = db.Layout()
        try:
            layouts[key].read(path)
        except RuntimeError as error:
            print(f"window_cause: can't read {path}: {error}")
            sys.exit(1)
    metal_fill.source = layouts["top"]

    # Measure every flagged window
    jobs = [(rule, f"Metal{rule[1]}", box) for rule, boxes in sorted(windows.items()) for box in boxes
            if f"Metal{rule[1]}" in METALS]
    with multiprocessing.get_context("fork").Pool(args.workers) as pool:
        rows = pool.map(measure, jobs)
    print(f"{'rule':8s} {'window (um)':27s} {'own':>7s} {'free':>7s} {'kit':>7s} {'block':>7s}")
    for rule, box, own, free, kit, block in rows:
        place = f"({box.left:.0f},{box.bottom:.0f})-({box.right:.0f},{box.top:.0f})"
        print(f"{rule:8s} {place:27s} {own:6.2f}% {free:6.2f}% {kit:6.2f}% {block:6.2f}%")

    # Medians by layer
    table = []
    for name in METALS:
        chosen = [row for row in rows if row[0] == f"M{name[-1]}Fil.h"]
        if not chosen:
            continue
        medians = [statistics.median(row[k] for row in chosen) for k in range(2, 6)]
        medians += [statistics.median(row[2] + row[4] for row in chosen),
                    statistics.median(row[2] + row[5] for row in chosen)]
        table.append([name, str(len(chosen))] + [f"{value:.1f}%" for value in medians])
    header = ["Layer", "Windows", "Own metal", "Free for fill", "Kit's fill", "Block's fill", "Own and kit's",
              "Own and block's"]
    print("medians over the flagged windows")
    print_table(header, table, args.rst)

if __name__ == "__main__":
    main()
