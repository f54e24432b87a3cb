"""Trace the density deck's failing windows: what the block and the fill put in each one.

    python3 scripts/density_windows.py FILLED.gds DENSITY.lyrdb [--rst TABLE.rst]

FILLED.gds is the filled copy of the top (scripts/representative_fill.py), DENSITY.lyrdb the report of the kit's
density deck on it (make density). For each window rule of Metal1 to Metal5 that has markers, takes each marker's
bounding box as the window and measures in it the layer's drawn metal (the block's own, purpose 0), the fill
(purpose 22), the share of the window under a bank outline and the share under the banks' no-fill markers of the
layer. Areas are summed over 400 um tiles, each merged on its own in the layout tool's tiling processor, on grids
anchored at the die's edges, as the deck steps its windows; a window must lie on one of them. Prints one line per failing window and a summary by rule,
which sets the failing windows against every 800 um window of the die stepped by 400 um. A report, not a check: it
judges nothing. Exits 1 when a file can't be read, a marker's shape can't be parsed or lies off the grid, or the
filled GDS holds no bank or no die boundary.
"""

import argparse
import re
import statistics
import sys
from xml.etree import ElementTree

import klayout.db as db

BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWING, FILL, NOFILL = 0, 22, 23
WINDOW, STEP = 800.0, 400.0
LIMIT = 25.0


def fail(message):
    print(f"density_windows: {message}")
    sys.exit(1)


def read_windows(path):
    """{rule: [DBox]} for the window rules Mn Fil.h, from the markers' shapes."""
    try:
        items = ElementTree.parse(path).getroot().iter("item")
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read {path}: {error}")
    windows = {}
    for item in items:
        rule = (item.findtext("category") or "").strip("'")
        if not re.fullmatch(r"M[1-5]Fil\.h", rule):
            continue
        boxes = []
        for value in item.iter("value"):
            shape = re.fullmatch(r"\s*(?:polygon|box): \((.*)\)\s*", value.text or "")
            if not shape:
                continue
            try:
                points = [tuple(float(v) for v in pair.split(",")) for pair in shape.group(1).split(";")]
                boxes.append(db.DBox(min(p[0] for p in points), min(p[1] for p in points),
                                     max(p[0] for p in points), max(p[1] for p in points)))
            except (ValueError, IndexError):
                fail(f"can't parse a marker of {rule}: {shape.group(1)[:60]}")
        if not boxes:
            fail(f"a marker of {rule} has no polygon or box")
        windows.setdefault(rule, []).extend(boxes)
    return windows


def bank_outlines(layout, top):
    banks = {cell.cell_index() for cell in layout.each_cell() if cell.name.split("$")[0] == BANK}
    outlines = db.Region()

    def collect(cell, trans):
        for inst in cell.each_inst():
            place = trans * inst.dcplx_trans
            if inst.cell.cell_index() in banks:
                outlines.insert(inst.cell.dbbox().transformed(place).to_itype(layout.dbu))
            elif inst.cell.child_cells():
                collect(inst.cell, place)

    collect(top, db.DCplxTrans())
    if outlines.is_empty():
        fail(f"no bank cell {BANK} in {top.name}")
    outlines.merge()
    return outlines


class Areas(db.TileOutputReceiver):
    """Area in each tile, keyed by the tile's lower left corner in um."""

    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles[(round(tile.left * dbu, 2), round(tile.bottom * dbu, 2))] = obj * dbu * dbu


class Tiles:
    """Areas of each layer's drawn, fill and no-fill shapes and of the bank outlines, in 400 um tiles.

    The deck steps its windows from the die's corners, so a window lies on a grid anchored at the left or the right
    edge and at the bottom or the top edge; each grid that a window needs is measured once."""

    def __init__(self, layout, top, die, banks, threads):
        self.layout, self.top, self.die, self.banks, self.threads = layout, top, die, banks, threads
        self.grids = {}

    def measure(self, origin):
        x0, y0 = origin
        nx = int(-(-(self.die.right - x0) // STEP))
        ny = int(-(-(self.die.top - y0) // STEP))
        processor = db.TilingProcessor()
        processor.dbu = self.layout.dbu
        processor.threads = self.threads
        processor.tile_size(STEP, STEP)
        processor.tile_origin(x0, y0)
        # Whole tiles over the die, so that each tile's corner is its key; outside the die there is nothing to count
        processor.frame = db.DBox(x0, y0, x0 + nx * STEP, y0 + ny * STEP)
        receivers = {"banks": Areas()}
        processor.input("banks", self.banks)
        processor.output("banks_o", receivers["banks"])
        processor.queue("_output(banks_o, banks.area(_tile.bbox))")
        for name, number in METALS.items():
            for kind, purpose in (("drawn", DRAWING), ("fill", FILL), ("nofill", NOFILL)):
                key = f"{kind}_{name}"
                receivers[key] = Areas()
                index = self.layout.find_layer(number, purpose)
                if index is None:
                    index = self.layout.layer(number, purpose)
                processor.input(key, self.layout, self.top.cell_index(), index)
                processor.output(key + "_o", receivers[key])
                # Area keeps merged semantics, so overlapping shapes count once
                processor.queue(f"_output({key}_o, {key}.area(_tile.bbox))")
        processor.execute("density windows")
        return receivers

    def share(self, key, box):
        """Percent of a window covered by the shapes of key."""
        die = self.die
        origin = []
        for low, high, start, end in ((box.left, box.right, die.left, die.right),
                                      (box.bottom, box.top, die.bottom, die.top)):
            if abs((low - start) / STEP - round((low - start) / STEP)) < 1e-3:
                origin.append(start)
            elif abs((end - high) / STEP - round((end - high) / STEP)) < 1e-3:
                origin.append(end - STEP * -(-(end - start) // STEP))
            else:
                fail(f"window {box} lies on no {STEP:.0f} um grid from the die's edges")
        origin = tuple(round(value, 2) for value in origin)
        if origin not in self.grids:
            self.grids[origin] = self.measure(origin)
        areas = self.grids[origin][key].tiles
        total = 0.0
        steps_x, steps_y = round(box.width() / STEP), round(box.height() / STEP)
        for i in range(steps_x):
            for j in range(steps_y):
                corner = (round(box.left + i * STEP, 2), round(box.bottom + j * STEP, 2))
                if corner not in areas:
                    fail(f"window {box} reaches past the die")
                total += areas[corner]
        return 100.0 * total / (box.width() * box.height())


def print_table(header, rows, rst=None):
    """Print rows of text cells in columns, and write them as a simple table to rst if given."""
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for cells in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(cells, widths)).rstrip())
    if rst:
        bar = " ".join("=" * width for width in widths)
        with open(rst, "w") as output:
            output.write(bar + "\n" + " ".join(v.ljust(w) for v, w in zip(header, widths)).rstrip() + "\n" + bar + "\n")
            for cells in rows:
                output.write(" ".join(v.ljust(w) for v, w in zip(cells, widths)).rstrip() + "\n")
            output.write(bar + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("filled")
    parser.add_argument("lyrdb")
    parser.add_argument("--rst")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    windows = read_windows(args.lyrdb)
    layout = db.Layout()
    try:
        layout.read(args.filled)
    except RuntimeError as error:
        fail(f"can't read {args.filled}: {error}")
    top = layout.top_cell()
    dbu = layout.dbu
    # The die is the top's own boundary shape, which the filled copy carries; the seal ring lies outside it
    boundary = layout.find_layer(189, 0)
    die = db.Region(top.shapes(boundary)).bbox().to_dtype(dbu) if boundary is not None else db.DBox()
    if die.empty():
        fail(f"{args.filled} has no die boundary (189/0) in {top.name}")
    tiles = Tiles(layout, top, die, bank_outlines(layout, top), args.threads)
    # Every window of the die, as the deck steps them, to set the failing ones against
    grid = []
    y = die.bottom
    while y + WINDOW <= die.top + 1e-6:
        x = die.left
        while x + WINDOW <= die.right + 1e-6:
            grid.append(db.DBox(x, y, x + WINDOW, y + WINDOW))
            x += STEP
        y += STEP
    summary = []
    print(f"{'rule':9s} {'window (um)':27s} {'drawn':>7s} {'fill':>7s} {'sum':>7s} {'banks':>7s} {'no-fill':>8s}")
    for name in METALS:
        rule = f"M{name[-1]}Fil.h"
        drawn, fill, nofill = (f"{kind}_{name}" for kind in ("drawn", "fill", "nofill"))
        rows = []
        for box in windows.get(rule, []):
            figures = [tiles.share(drawn, box), tiles.share(fill, box)]
            figures += [figures[0] + figures[1], tiles.share("banks", box),
                        tiles.share(nofill, box)]
            rows.append(figures)
            place = f"({box.left:.0f},{box.bottom:.0f})-({box.right:.0f},{box.top:.0f})"
            print(f"{rule:9s} {place:27s}" + "".join(f" {value:6.2f}%" for value in figures))
        everywhere = [[tiles.share(drawn, box), tiles.share(fill, box),
                       tiles.share("banks", box)] for box in grid]
        under = sum(1 for d, f, _ in everywhere if d + f < LIMIT)
        summary.append((rule, len(rows), len(grid), under,
                        statistics.median([r[0] for r in rows]) if rows else None,
                        statistics.median([r[1] for r in rows]) if rows else None,
                        statistics.median([r[3] for r in rows]) if rows else None,
                        statistics.median([e[0] for e in everywhere]),
                        statistics.median([e[1] for e in everywhere]),
                        statistics.median([e[2] for e in everywhere])))
    header = ("Rule", "Failing", "Windows", "Under 25% here", "Drawn (failing)", "Fill (failing)",
              "Banks (failing)", "Drawn (all)", "Fill (all)", "Banks (all)")
    lines = []
    for row in summary:
        cells = [row[0], str(row[1]), str(row[2]), str(row[3])]
        cells += ["-" if value is None else f"{value:.1f}%" for value in row[4:]]
        lines.append(cells)
    print()
    print("medians over the failing windows and over all windows of the die")
    print_table(list(header), lines, args.rst)


if __name__ == "__main__":
    main()
