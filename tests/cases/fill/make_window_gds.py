"""Write a small filled top for scripts/density_windows.py's tests: a 1,600 um square die holding one bank cell.

    python3 tests/cases/fill/make_window_gds.py OUT.gds [--no-bank]

Metal2 drawn covers the west half of the die at 10% (stripes), fill (purpose 22) the east half at 20%; the bank
outline covers the south-west 400 um square, with a no-fill marker (purpose 23) on Metal2 over it.
"""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("out")
parser.add_argument("--no-bank", action="store_true")
args = parser.parse_args()
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rosario_bie")
um = 1000
top.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, 1600 * um, 1600 * um))
drawn = layout.layer(10, 0)
fill = layout.layer(10, 22)
for x in range(0, 800, 10):
    top.shapes(drawn).insert(db.Box(x * um, 0, x * um + 1 * um, 1600 * um))
for x in range(800, 1600, 10):
    top.shapes(fill).insert(db.Box(x * um, 0, x * um + 2 * um, 1600 * um))
if not args.no_bank:
    bank = layout.create_cell("RM_IHPSG13_1P_512x64_c2_bm_bist")
    bank.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, 400 * um, 400 * um))
    top.insert(db.CellInstArray(bank.cell_index(), db.Trans()))
    top.shapes(layout.layer(10, 23)).insert(db.Box(0, 0, 400 * um, 400 * um))
layout.write(args.out)
