"""Block metal fill

    python3 scripts/metal_fill.py TOP.gds FILL.gds [--layers Metal1,...] [--area X1 Y1 X2 Y2] [--workers N]

Draws the block's own Metal1 to Metal5 fill, flat over the whole top with the partitions in place, into a GDS of
its own whose top cell is TOP's name with _metal_fill added. The fill keeps the kit's fill rules: squares 1 to 5 um
wide on purpose 22, the layer's spacing apart (0.42 um on Metal2 to Metal5, the kit's batch spacing of 1.5 um on
Metal1), 0.42 um from the layer's own shapes (drawing and pin), 1.0 um from TRANS, clear of the layer's no-fill and
slit markers and of the metal-fill exclusion layer, and 0.42 um inside the top's outline. Large squares are drawn
first and 1 um squares in what is left. With --rectangles, 1 um wide bars along the layer's routing direction are
drawn last in the gaps that no square fits. --area draws one part of the top only, for measuring time and memory.
--strip-keepouts ignores the no-fill markers of Metal1 to Metal4, only to make the bank keep-out check's fault case.
Prints the free area and the fill's area and coverage by layer, and exits 1 when a file can't be read or a layer
gets no fill.
"""

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

# name: (GDS layer, spacing between fill shapes, routing direction)
LAYERS = {
    "Metal1": (8, 1.5, "x"),
    "Metal2": (10, 0.42, "y"),
    "Metal3": (30, 0.42, "x"),
    "Metal4": (50, 0.42, "y"),
    "Metal5": (67, 0.42, "x"),
}
DRAWING, PIN, FILL, NOFILL, SLIT = 0, 2, 22, 23, 24
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
TO_METAL = 0.42
TO_TRANS = 1.0
INSIDE_OUTLINE = 0.42
SMALL = 1.0
BAR_LENGTH = 5.0
TILE = 200.0
HALO = 0.21

source = None


def fail(message):
    print(f"metal_fill: {message}", flush=True)
    sys.exit(1)


def region_of(layer, purpose, box):
    index = source.find_layer(layer, purpose)
    if index is None:
        return db.Region()
    return db.Region(source.top_cell().begin_shapes_rec_touching(index, box))


def fill_cell(layout, name, layer, width, height):
    """A cell holding one fill shape, and its footprint, which carries half the least fill spacing on each side."""
    cell = layout.create_cell(name)
    half = round(HALO / layout.dbu)
    w, h = round(width / layout.dbu), round(height / layout.dbu)
    cell.shapes(layout.layer(layer, FILL)).insert(db.Box(half, half, half + w, half + h))
    return cell, db.Box(0, 0, w + 2 * half, h + 2 * half)


def shapes_of(name, space):
    """Width and height of each kind of fill shape, in the order drawn, and whether bars are drawn."""
    large = 2 * SMALL + space
    kinds = [("large", large, large), ("small", SMALL, SMALL)]
    direction = LAYERS[name][2]
    for kind, length in (("bar", BAR_LENGTH), ("short", 2 * SMALL + space)):
        kinds.append((kind, length, SMALL) if direction == "x" else (kind, SMALL, length))
    return kinds


def fill_tile(job):
    """Fill one tile of one layer; returns the arrays of each kind of fill cell placed."""
    name, tile, outline, rectangles, strip = job
    layer, space, direction = LAYERS[name]
    dbu = source.dbu
    box = db.DBox(*tile).to_itype(dbu)
    reach = box.enlarged(db.Vector(round(3 / dbu), round(3 / dbu)))

    # Free area: where fill may lie, and where a footprint may lie, whose halo carries part of each distance
    metal = region_of(layer, DRAWING, reach) + region_of(layer, PIN, reach)
    trans = region_of(*TRANS, reach)
    markers = region_of(layer, SLIT, reach) + region_of(*NO_METAL_FILL, reach)
    if not (strip and name != "Metal5"):
        markers += region_of(layer, NOFILL, reach)
    outline_box = db.Region(db.DBox(*outline).to_itype(dbu))
    areas = []
    for halo in (0.0, HALO):
        blocked = metal.sized(round((TO_METAL - halo) / dbu)) + trans.sized(round((TO_TRANS - halo) / dbu))
        blocked += markers.sized(round(halo / dbu)) if halo else markers
        areas.append((db.Region(box) & outline_box.sized(-round((INSIDE_OUTLINE - halo) / dbu))) - blocked)
    free_area = areas[0].area() * dbu * dbu
    free = areas[1]

    # Fill the largest shapes first and the rest of the area with smaller ones
    layout = db.Layout()
    layout.dbu = dbu
    holder = layout.create_cell("tile")
    margin = round((space - 2 * HALO) / dbu)
    left = free
    for kind, width, height in shapes_of(name, space):
        if kind in ("bar", "short") and not rectangles:
            continue
        cell, footprint = fill_cell(layout, kind, layer, width, height)
        rest = db.Region()
        holder.fill_region(left, cell.cell_index(), footprint, db.Vector(round((width + space) / dbu), 0),
                           db.Vector(0, round((height + space) / dbu)), None, rest, db.Vector(margin, margin), None,
                           db.Box())
        left = rest
    arrays = {}
    for inst in holder.each_inst():
        array = inst.cell_inst
        arrays.setdefault(inst.cell.name, []).append((array.trans.disp.x, array.trans.disp.y, array.a.x, array.a.y,
                                                      array.b.x, array.b.y, array.na, array.nb))
    return name, free_area, arrays


def count_of(arrays):
    return sum(max(array[6], 1) * max(array[7], 1) for array in arrays)


def main():
    global source
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--layers", default=",".join(LAYERS))
    parser.add_argument("--area", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--rectangles", action="store_true")
    parser.add_argument("--strip-keepouts", action="store_true")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--report")
    args = parser.parse_args()
    names = args.layers.split(",")
    for name in names:
        if name not in LAYERS:
            fail(f"no fill rules for layer {name}")

    # Read the top once; the workers share it
    started = time.time()
    source = db.Layout()
    try:
        source.read(args.top)
    except RuntimeError as error:
        fail(f"can't read {args.top}: {error}")
    top = source.top_cell()
    outline = top.dbbox()
    if outline.empty():
        fail(f"{args.top} has an empty top cell")
    area = db.DBox(*args.area) & outline if args.area else outline
    print(f"metal_fill: {top.name}, outline {outline}, filling {area} on {', '.join(names)}", flush=True)

    # Cut the area into tiles
    jobs = []
    y = area.bottom
    while y < area.top - 1e-6:
        x = area.left
        while x < area.right - 1e-6:
            tile = (x, y, min(x + TILE, area.right), min(y + TILE, area.top))
            for name in names:
                jobs.append((name, tile, (outline.left, outline.bottom, outline.right, outline.top), args.rectangles,
                             args.strip_keepouts))
            x += TILE
        y += TILE

    # Fill the tiles
    free = {name: 0.0 for name in names}
    placed = {name: {} for name in names}
    context = multiprocessing.get_context("fork")
    with context.Pool(args.workers) as pool:
        for done, (name, free_area, corners) in enumerate(pool.imap_unordered(fill_tile, jobs), 1):
            free[name] += free_area
            for kind, points in corners.items():
                placed[name].setdefault(kind, []).extend(points)
            if done % 100 == 0 or done == len(jobs):
                print(f"metal_fill: {done} of {len(jobs)} tiles, {time.time() - started:.0f} s", flush=True)

    # Write the fill GDS
    layout = db.Layout()
    layout.dbu = source.dbu
    fill_top = layout.create_cell(f"{top.name}_metal_fill")
    fill_top.shapes(layout.layer(189, 4)).insert(outline.to_itype(source.dbu))
    lines = [f"block metal fill of {top.name}, outline {outline.width():.2f} x {outline.height():.2f} um, "
             f"area {area.width():.2f} x {area.height():.2f} um, {time.time() - started:.0f} s",
             f"{'layer':8s} {'space':>6s} {'free':>14s} {'fill':>14s} {'shapes':>9s} {'of area':>8s} {'of free':>8s}"]
    problems = []
    for name in names:
        layer, space, direction = LAYERS[name]
        sizes = {kind: (width, height) for kind, width, height in shapes_of(name, space)}
        fill_area = 0.0
        count = 0
        for kind, points in sorted(placed[name].items()):
            width, height = sizes[kind]
            cell, _ = fill_cell(layout, f"{top.name}_fill_{name}_{kind}", layer, width, height)
            for x, y, ax, ay, bx, by, na, nb in points:
                fill_top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x, y)), db.Vector(ax, ay),
                                                 db.Vector(bx, by), na, nb))
            count += count_of(points)
            fill_area += count_of(points) * width * height
        if count == 0:
            problems.append(name)
        lines.append(f"{name:8s} {space:6.2f} {free[name]:11.1f} um2 {fill_area:11.1f} um2 {count:9d} "
                     f"{100 * fill_area / (area.width() * area.height()):7.2f}% "
                     f"{100 * fill_area / max(free[name], 1e-9):7.2f}%")
    layout.write(args.out)
    text = "\n".join(lines)
    print(text, flush=True)
    if args.report:
        with open(args.report, "w") as output:
            output.write(text + "\n")
    if problems:
        fail(f"no fill drawn on {', '.join(problems)}")
    print(f"metal_fill: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
