"""Representative fill: the fill that the chip will draw over the block, on a scratch copy of a top GDS.

The kit's filler fills only the holes of a seal ring, so the copy gets a ring on the seal layer around the die, and
the kit's filler script, run from the installed kit with the kit's technology, draws the fill on all its layers. The
filled copy is a scratch file for timing, density and the keep-out check; it is never handed off.

    python3 scripts/representative_fill.py TOP.gds FILLED.gds [--block-fill FILL.gds] [--no-activ] [--activ-tiles NX NY]
        [--report COVERAGE.txt]

Writes the filled GDS and prints (and with --report writes) the fill's coverage of the die by layer.

The filler's Activ and GatPoly step works on the die flat, and on the whole top it needed over 40 GB and was stopped
by the machine. With --activ-tiles the metal fill is drawn over the whole die in one run, and the Activ and GatPoly
fill in NX by NY tiles, each a scratch copy clipped to its tile and a margin, with its own seal ring around the tile;
the tiles' fill is then put into the filled copy. A fill cell that a tile's edge would cut is drawn by neither tile,
and the report gives the area of those seams.

With --block-fill, the block's own metal fill (scripts/metal_fill.py) is placed in the copy before the kit's filler
runs, as the chip merges it, and the report gives the fill that the kit's filler adds over the block on each layer.
"""

import argparse
import os
import subprocess
import sys
import time

import klayout.db as db

SEAL = (39, 0)
BOUNDARY = (189, 0)
RING_WIDTH = 20.0  # um, outside the die
TILE_MARGIN = 10.0  # um of the neighbouring shapes that each tile's copy keeps, over the filler's widest keep-out
# Drawing and fill purposes of each layer that the kit's filler draws
LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}
DRAWING, FILL = 0, 22


def fail(message):
    print(f"representative_fill: {message}")
    sys.exit(1)


def add_ring(source, target, strip_keepouts=False, block_fill=None):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    if block_fill:
        place_block_fill(layout, top, block_fill)
    if strip_keepouts:
        # Only for the keep-out check's fault case: the banks' no-fill markers on Metal1 to Metal4 are taken off
        for number in (8, 10, 30, 50):
            index = layout.find_layer(number, 23)
            if index is not None:
                layout.clear_layer(index)
    die = top.dbbox()
    if die.empty():
        fail(f"{source} has an empty top cell")
    outer = die.enlarged(RING_WIDTH, RING_WIDTH)
    ring = db.Region(db.Box(outer.to_itype(layout.dbu))) - db.Region(db.Box(die.to_itype(layout.dbu)))
    top.shapes(layout.layer(*SEAL)).insert(ring)
    # The die's outline on the kit's prBoundary drawing layer, so that the density deck takes the die as the chip area
    top.shapes(layout.layer(*BOUNDARY)).insert(db.Box(die.to_itype(layout.dbu)))
    layout.write(target)
    return top.name, die


def place_block_fill(layout, top, path):
    """Place the fill cells of the block's fill GDS in the top, at the origin.

    The fill's top cell is flattened into the top by one level: the density deck, which works on the hierarchy,
    needed over ten times as long on a layer when the fill came as one cell over the whole die."""
    names = {cell.name for cell in layout.each_cell()}
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    fills = [cell for cell in layout.top_cells() if cell.name not in names]
    if len(fills) != 1:
        fail(f"{path} must hold one top cell, found {[cell.name for cell in fills]}")
    for inst in fills[0].each_inst():
        top.insert(inst.cell_inst)
    layout.delete_cell(fills[0].cell_index())


def fill_areas(path):
    """Area of the fill (purpose 22) of a fill GDS by layer number, in um2."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    areas = {}
    for number in LAYERS.values():
        index = layout.find_layer(number, FILL)
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        region.merge()
        areas[number] = region.area() * layout.dbu * layout.dbu
    return areas


def run_filler(ring_gds, filled_gds, no_activ, only_activ=False):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    script = os.path.join(kit, "libs.tech", "klayout", "tech", "scripts", "filler.py")
    if not os.path.isfile(script):
        fail(f"the kit has no filler script at {script}")
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script, "-rd", f"output_file={filled_gds}"]
    if no_activ:
        command += ["-rd", "no_activ"]
    if only_activ:
        command += ["-rd", "no_metal", "-rd", "no_topmetal"]
    command.append(ring_gds)
    started = time.time()
    result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout[-2000:])
    if result.returncode != 0 or not os.path.isfile(filled_gds):
        fail(f"the kit's filler stopped with status {result.returncode}")
    return time.time() - started


def tile_fill(source, die, tiles, folder, parallel):
    """Activ and GatPoly fill tile by tile; returns {(layer, purpose): Region} in the top's coordinates, and seams."""
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    nx, ny = tiles
    dbu = layout.dbu
    boxes = []
    for i in range(nx):
        for j in range(ny):
            x1 = die.left + die.width() * i / nx
            x2 = die.left + die.width() * (i + 1) / nx
            y1 = die.bottom + die.height() * j / ny
            y2 = die.bottom + die.height() * (j + 1) / ny
            boxes.append(db.DBox(x1, y1, x2, y2))
    jobs = []
    for number, box in enumerate(boxes):
        clip = layout.clip(top.cell_index(), box.enlarged(TILE_MARGIN, TILE_MARGIN).to_itype(dbu))
        tile_layout = db.Layout()
        tile_layout.dbu = dbu
        tile_top = tile_layout.create_cell(top.name)
        tile_top.copy_tree(layout.cell(clip))
        outer = box.enlarged(TILE_MARGIN + RING_WIDTH, TILE_MARGIN + RING_WIDTH).to_itype(dbu)
        ring = db.Region(db.Box(outer)) - db.Region(box.to_itype(dbu))
        tile_top.shapes(tile_layout.layer(*SEAL)).insert(ring)
        ring_gds = os.path.join(folder, f"tile{number}.ring.gds")
        tile_layout.write(ring_gds)
        jobs.append((ring_gds, os.path.join(folder, f"tile{number}.gds"), box))
    fills = {(LAYERS["Activ"], FILL): db.Region(), (LAYERS["GatPoly"], FILL): db.Region()}
    pending = list(jobs)
    running = []
    while pending or running:
        while pending and len(running) < parallel:
            ring_gds, tile_gds, box = pending.pop(0)
            running.append((start_filler(ring_gds, tile_gds), ring_gds, tile_gds, box))
        process, ring_gds, tile_gds, box = running.pop(0)
        output, _ = process.communicate()
        if process.returncode != 0 or not os.path.isfile(tile_gds):
            print(output[-2000:])
            fail(f"the kit's filler stopped with status {process.returncode} on {ring_gds}")
        tile = db.Layout()
        tile.read(tile_gds)
        region_box = db.Region(box.to_itype(dbu))
        for key in fills:
            index = tile.find_layer(*key)
            if index is not None:
                fills[key] += db.Region(tile.top_cell().begin_shapes_rec(index)) & region_box
        os.remove(ring_gds)
        os.remove(tile_gds)
        print(f"representative_fill: tile {box} filled")
    seams = (nx - 1) * die.height() + (ny - 1) * die.width()
    return fills, seams


def start_filler(ring_gds, filled_gds):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    script = os.path.join(kit, "libs.tech", "klayout", "tech", "scripts", "filler.py")
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script, "-rd", f"output_file={filled_gds}",
               "-rd", "no_metal", "-rd", "no_topmetal", ring_gds]
    return subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def add_fill(filled_gds, top_name, fills):
    layout = db.Layout()
    layout.read(filled_gds)
    top = layout.cell(top_name)
    for (number, purpose), region in fills.items():
        top.shapes(layout.layer(number, purpose)).insert(region)
    layout.write(filled_gds)


def coverage(filled_gds, top_name, die, block=None):
    layout = db.Layout()
    layout.read(filled_gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{filled_gds} holds no cell {top_name}")
    die_area = die.width() * die.height()
    lines = []
    for name, number in LAYERS.items():
        figures = []
        for purpose in (DRAWING, FILL):
            index = layout.find_layer(number, purpose)
            area = 0.0
            if index is not None:
                region = db.Region(top.begin_shapes_rec(index))
                region.merge()
                area = region.area() * layout.dbu * layout.dbu
            figures.append(area)
        drawn, fill = figures
        line = (f"{name:10s} drawn {100 * drawn / die_area:6.2f}%  fill {100 * fill / die_area:6.2f}%  "
                f"fill area {fill:14.1f} um2")
        if block is not None:
            line += f"  block fill {block[number]:12.1f} um2  filler adds {fill - block[number]:12.1f} um2"
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("filled")
    parser.add_argument("--no-activ", action="store_true", help="leave out Activ and GatPoly fill (metal only)")
    parser.add_argument("--activ-tiles", nargs=2, type=int, metavar=("NX", "NY"),
                        help="draw Activ and GatPoly fill in NX by NY tiles")
    parser.add_argument("--parallel", type=int, default=2, help="tiles filled at once")
    parser.add_argument("--strip-keepouts", action="store_true",
                        help="fault case: take the banks' no-fill markers off the copy before filling")
    parser.add_argument("--block-fill", help="the block's own metal fill GDS, placed before the kit's filler runs")
    parser.add_argument("--report")
    args = parser.parse_args()
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    ring_gds = args.filled + ".ring.gds"
    top_name, die = add_ring(args.source, ring_gds, args.strip_keepouts, args.block_fill)
    tiled = args.activ_tiles is not None
    seconds = run_filler(ring_gds, args.filled, args.no_activ or tiled)
    os.remove(ring_gds)
    how = "metal only" if args.no_activ else "all layers"
    if tiled and not args.no_activ:
        started = time.time()
        fills, seams = tile_fill(args.source, die, args.activ_tiles, os.path.dirname(os.path.abspath(args.filled)),
                                 args.parallel)
        add_fill(args.filled, top_name, fills)
        seconds += time.time() - started
        nx, ny = args.activ_tiles
        how = (f"all layers, Activ and GatPoly in {nx} x {ny} tiles (seams {seams:.0f} um long; a fill cell across "
               f"a seam, at most 5 um wide, is not drawn)")
    lines = [f"representative fill of {top_name}, die {die.width():.2f} x {die.height():.2f} um, "
             f"{how}, filler {seconds:.0f} s",
             "coverage of the die (drawn: the block's shapes, merged with hierarchy; fill: purpose 22)"]
    if args.block_fill:
        how += ", with the block's metal fill placed first"
    lines += coverage(args.filled, top_name, die, fill_areas(args.block_fill) if args.block_fill else None)
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as output:
            output.write(text + "\n")


if __name__ == "__main__":
    main()
