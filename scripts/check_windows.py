"""Density of every 800 um window over the block

    python3 scripts/check_windows.py TOP.gds [--fill FILL.gds ...] [--layers Metal1,...,Metal5] [--min 25] [--max 75]
        [--window 800] [--step 100] [--threads N] [--rst TABLE.rst] [--top NAME]

The kit's density deck (rules MnFil.h and MnFil.k) counts, on Metal1 to Metal5, the merged union of the drawing
purpose (n/0) and the filler purpose (n/22), less the slit purpose (n/24). Pins (n/2), no-fill markers (n/23) and every
other purpose are not counted, and neither are they here. Shapes of the top cell and of its whole hierarchy are
counted, and the top cell of each --fill GDS is laid over the top in the top's coordinates.

The deck steps its windows by 400 um from the chip's corner, and the chip places the block at an arbitrary offset, so
every window that the chip's deck can see must be checked here. Windows start at the block's lower left corner and
step by 100 um while they fit, and the last column and row are flush with the right and top edges. Only windows that
lie wholly inside the block's outline are measured. The outline is the top cell's own prBoundary (189/0), or its
bounding box if it has none.

The merged area is measured per 100 um tile in the layout tool's tiling processor, on one grid of tiles for each
alignment that a window needs, and a window's density is the sum of its tiles.
"""

import argparse
import sys
import time

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWING, FILL, SLIT = 0, 22, 24
BOUNDARY = (189, 0)


def note(message):
    print(f"check_windows: {message}", flush=True)


def fail(message):
    note(message)
    sys.exit(1)


def microns(value, dbu):
    return f"{value * dbu:.3f}".rstrip("0").rstrip(".")


def corner(position, dbu):
    return f"({microns(position[0], dbu)},{microns(position[1], dbu)})"


def read_gds(path, name, required):
    """The layout of a GDS and its top cell, the cell called name if it has one"""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    if name is not None and layout.cell(name) is not None:
        return layout, layout.cell(name)
    if required:
        fail(f"no cell {name} in {path}")
    tops = layout.top_cells()
    if not tops:
        fail(f"{path} holds no cell")
    if len(tops) > 1:
        fail(f"{path} has {len(tops)} top cells: {', '.join(cell.name for cell in tops[:5])}"
             + ("" if name else ", so give --top"))
    return layout, tops[0]


def has_shapes(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return None
    if db.RecursiveShapeIterator(layout, cell, index).at_end():
        return None
    return index


class Areas(db.TileOutputReceiver):
    """Area of each tile in square database units, keyed by the tile's lower left corner"""

    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles[(tile.left, tile.bottom)] = obj


def positions(low, high, window, step):
    values = list(range(low, high - window + 1, step))
    if values and values[-1] != high - window:
        values.append(high - window)
    return values


def measure(sources, layers, frame, step, threads, dbu):
    """Merged area of each layer in the tiles of one grid, whose lower left tile sits at the frame's corner"""
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(step * dbu, step * dbu)
    processor.tile_origin(frame.left * dbu, frame.bottom * dbu)
    processor.tiles(frame.width() // step, frame.height() // step)
    processor.frame = frame.to_dtype(dbu)
    receivers = {}
    for name in layers:
        metal, slit = [], []
        for number, (layout, cell) in enumerate(sources):
            for purpose, terms in ((DRAWING, metal), (FILL, metal), (SLIT, slit)):
                index = has_shapes(layout, cell, (METALS[name], purpose))
                if index is None:
                    continue
                key = f"{name}_{purpose}_{number}"
                processor.input(key, layout, cell.cell_index(), index)
                terms.append(key)
        receivers[name] = Areas()
        processor.output(f"{name}_area", receivers[name])

        # Join the purposes and cut out the slits. Region.area merges the shapes, so drawing under fill counts once.
        shapes = "(" + " + ".join(metal) + ")"
        if slit:
            shapes = f"({shapes} - ({' + '.join(slit)}))"
        processor.queue(f"_output({name}_area, {shapes}.area(_tile.bbox))")
    processor.execute("check windows")
    return {name: receiver.tiles for name, receiver in receivers.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top_gds")
    parser.add_argument("--fill", action="append", default=[])
    parser.add_argument("--layers", default=",".join(METALS))
    parser.add_argument("--min", type=float, default=25.0)
    parser.add_argument("--max", type=float, default=75.0)
    parser.add_argument("--window", type=float, default=800.0)
    parser.add_argument("--step", type=float, default=100.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rst")
    parser.add_argument("--top")
    args = parser.parse_args()
    started = time.time()

    # Check the options
    layers = [name.strip() for name in args.layers.split(",") if name.strip()]
    unknown = [name for name in layers if name not in METALS]
    if unknown or not layers:
        fail(f"unknown layers {','.join(unknown) or '(none)'}: choose from {','.join(METALS)}")
    if not 0 <= args.min < args.max <= 100:
        fail(f"limits {args.min:g}-{args.max:g}% are not in order")

    # Read the top and the fill
    note(f"reading {args.top_gds}")
    layout, top = read_gds(args.top_gds, args.top, args.top is not None)
    dbu = layout.dbu
    sources = [(layout, top)]
    for path in args.fill:
        note(f"reading {path}")
        fill_layout, fill_top = read_gds(path, top.name, False)
        note(f"fill {path}: top cell {fill_top.name}, {fill_layout.cells()} cells")
        sources.append((fill_layout, fill_top))

    # Fail on a layer with no shapes anywhere
    for name in layers:
        if not any(has_shapes(source_layout, cell, (METALS[name], purpose)) is not None
                   for source_layout, cell in sources for purpose in (DRAWING, FILL)):
            fail(f"{name} ({METALS[name]}/{DRAWING}, {METALS[name]}/{FILL}) has no shapes in {top.name}"
                 + (" or its fill" if args.fill else ""))

    # Take the outline
    boundary = layout.find_layer(*BOUNDARY)
    outline = db.Region(top.shapes(boundary)) if boundary is not None else db.Region()
    if outline.is_empty():
        outline = db.Region(top.bbox())
        source = f"bounding box of {top.name} (no prBoundary {BOUNDARY[0]}/{BOUNDARY[1]})"
    else:
        source = f"prBoundary {BOUNDARY[0]}/{BOUNDARY[1]} of {top.name}"
    outline.merge()
    box = outline.bbox()
    note(f"outline: {source}, {corner((box.left, box.bottom), dbu)}-{corner((box.right, box.top), dbu)} um")

    # Place the windows
    window = round(args.window / dbu)
    step = round(args.step / dbu)
    if step <= 0 or window % step:
        fail(f"the {args.window:g} um window is not a whole number of {args.step:g} um steps")
    windows = []
    for y in positions(box.bottom, box.top, window, step):
        for x in positions(box.left, box.right, window, step):
            if (db.Region(db.Box(x, y, x + window, y + window)) - outline).is_empty():
                windows.append((x, y))
    if not windows:
        fail(f"the outline holds no {args.window:g} um window")

    # Group the windows by their alignment to the step, one grid of tiles for each
    grids = {}
    for x, y in windows:
        frame = db.Box(x, y, x + window, y + window)
        key = ((x - box.left) % step, (y - box.bottom) % step)
        grids[key] = grids[key] + frame if key in grids else frame
    count = sum(frame.width() // step * (frame.height() // step) for frame in grids.values())
    note(f"{len(windows)} windows of {args.window:g} um stepped by {args.step:g} um, {count} tiles of "
         f"{args.step:g} um on {len(grids)} grids, {args.threads} threads")

    # Measure the tiles
    tiles = {name: {} for name in layers}
    for number, frame in enumerate(grids.values(), 1):
        begun = time.time()
        for name, areas in measure(sources, layers, frame, step, args.threads, dbu).items():
            tiles[name].update(areas)
        note(f"grid {number} of {len(grids)} from {corner((frame.left, frame.bottom), dbu)}, "
             f"{frame.width() // step} x {frame.height() // step} tiles, {time.time() - begun:.0f} s")

    # Sum the tiles of each window
    span = window // step
    rows = []
    failures = []
    for name in layers:
        density = {}
        for x, y in windows:
            total = 0.0
            for i in range(span):
                for j in range(span):
                    area = tiles[name].get((x + i * step, y + j * step))
                    if area is None:
                        fail(f"{name}: no tile at {corner((x + i * step, y + j * step), dbu)}")
                    total += area
            density[(x, y)] = 100.0 * total / (window * window)
        lowest = min(windows, key=lambda position: density[position])
        highest = max(windows, key=lambda position: density[position])
        under = [position for position in windows if density[position] < args.min]
        over = [position for position in windows if density[position] > args.max]
        rows.append((name, len(windows), density[lowest], lowest, density[highest], highest, len(under), len(over)))
        failures.append((name, under, over, density))

    # Report by layer
    for name, measured, low, low_at, high, high_at, under, over in rows:
        print(f"{name:7s} {measured} windows, lowest {low:.2f}% at {corner(low_at, dbu)}, "
              f"highest {high:.2f}% at {corner(high_at, dbu)}, {under} under {args.min:g}%, {over} over {args.max:g}%")
    for name, under, over, density in failures:
        worst = sorted(under, key=lambda position: density[position])
        worst += sorted(over, key=lambda position: -density[position])
        for position in worst[:10]:
            side = f"under {args.min:g}%" if density[position] < args.min else f"over {args.max:g}%"
            print(f"  {name} window at {corner(position, dbu)}: {density[position]:.2f}%, {side}")
        if len(worst) > 10:
            print(f"  {name}: {len(worst) - 10} more failing windows")

    # Write the table
    if args.rst:
        header = ("Layer", "Windows", "Lowest", "at", "Highest", "Under", "Over")
        cells = [[name, str(measured), f"{low:.2f}%", corner(low_at, dbu), f"{high:.2f}%", str(under), str(over)]
                 for name, measured, low, low_at, high, high_at, under, over in rows]
        widths = [max(len(row[column]) for row in cells + [list(header)]) for column in range(len(header))]
        bar = " ".join("=" * width for width in widths)
        with open(args.rst, "w") as output:
            output.write(bar + "\n")
            for row in [list(header)] + cells:
                output.write(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
                if row[0] == header[0]:
                    output.write(bar + "\n")
            output.write(bar + "\n")

    # Give the verdict
    names = list(METALS)
    indexes = [names.index(name) for name in layers]
    if len(layers) > 2 and indexes == list(range(indexes[0], indexes[0] + len(layers))):
        scope = f"{layers[0]}..{layers[-1]}"
    else:
        scope = ",".join(layers)
    note(f"{time.time() - started:.0f} s")
    total = sum(len(under) + len(over) for _, under, over, _ in failures)
    if total == 0:
        note(f"every window within {args.min:g}-{args.max:g}% on {scope}")
        return
    parts = []
    for name, under, over, _ in failures:
        if under:
            parts.append(f"{name} {len(under)} under {args.min:g}%")
        if over:
            parts.append(f"{name} {len(over)} over {args.max:g}%")
    fail(f"{total} windows fail: {', '.join(parts)}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
