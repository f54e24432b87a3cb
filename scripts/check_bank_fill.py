"""Check that no fill lies inside a bank outline on Metal1 to Metal4, in a filled GDS.

    python3 scripts/check_bank_fill.py FILLED.gds [--fill FILL.gds] [--expect-banks N]

Finds every placed bank through the whole hierarchy, takes its outline, and counts the fill shapes (purpose 22) on
Metal1 to Metal4 that overlap one. Prints the banks, the fill shapes by layer and the count inside the banks, and for
contrast the fill inside the banks on Metal5 to TopMetal2, where fill is allowed. Exits 1 on a fill shape inside a
bank on Metal1 to Metal4, on a count of banks other than --expect-banks, or on a GDS with no fill. With --fill, the
top cell of a separate fill GDS (the block's own metal fill) is placed over the top before counting.
"""

import argparse
import sys

import klayout.db as db

from representative_fill import place_block_fill

BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
KEPT_OUT = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50}
ALLOWED = {"Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL = 22


def fail(message):
    print(f"check_bank_fill: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("filled")
    parser.add_argument("--expect-banks", type=int)
    parser.add_argument("--fill")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.filled)
    top = layout.top_cell()
    if args.fill:
        place_block_fill(layout, top, args.fill)
    # A merged top holds the partition's copy of the bank's cells under names with a suffix, such as BANK$1
    banks = {cell.cell_index() for cell in layout.each_cell() if cell.name.split("$")[0] == BANK}
    if not banks:
        fail(f"{args.filled} holds no bank cell {BANK}")
    outlines = db.Region()

    def collect(cell, trans):
        found = 0
        for inst in cell.each_inst():
            child = inst.cell
            place = trans * inst.dcplx_trans
            if child.cell_index() in banks:
                outlines.insert(child.dbbox().transformed(place).to_itype(layout.dbu))
                found += inst.size()
            elif child.child_cells():
                found += collect(child, place)
        return found

    count = collect(top, db.DCplxTrans())
    print(f"check_bank_fill: {count} banks in {top.name}")
    if count == 0 or (args.expect_banks is not None and count != args.expect_banks):
        fail(f"found {count} banks, not {args.expect_banks}")
    inside = 0
    total = 0
    for group, layers in (("kept out", KEPT_OUT), ("allowed", ALLOWED)):
        for name, number in layers.items():
            index = layout.find_layer(number, FILL)
            shapes = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
            shapes.merged_semantics = False
            hits = shapes.interacting(outlines).count()
            # Touching the outline from outside is not inside: count overlaps of positive area only
            hits = (shapes & outlines).count() if hits else 0
            count_layer = shapes.count()
            print(f"check_bank_fill: {name:10s} ({group}) {count_layer:9d} fill shapes, {hits:7d} inside banks")
            if group == "kept out":
                total += count_layer
                inside += hits
    if total == 0:
        fail(f"{args.filled} has no fill on Metal1 to Metal4")
    if inside:
        fail(f"{inside} fill shapes lie inside bank outlines on Metal1 to Metal4")
    print("check_bank_fill: no fill inside a bank outline on Metal1 to Metal4")


if __name__ == "__main__":
    main()
