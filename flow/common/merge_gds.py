# GDS merge

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
bank = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", bank + ".lef"),
]
gds_files = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(platform, "gds", bank + ".gds"),
]
if block_lef:
    lef_files.append(os.path.abspath(block_lef))
    gds_files.append(os.path.abspath(block_gds))

# Read the DEF with every cell taken from its GDS
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}")

# Refuse an instance whose cell came without a layout
# KLayout's sys.exit leaves the exit status at 0, so faults are raised.
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"gds: {def_file} holds no cell {top}")
masters = {inst.cell_index for inst in top_cell.each_inst()}
empty = sorted(layout.cell(index).name for index in masters if layout.cell(index).bbox().empty())
if empty:
    raise RuntimeError(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

# Keep the chip's fill out of the banks' own wiring
# The banks' layout carries no no-fill shapes, and the chip's filler would draw metal wherever a bank's metal leaves
# room. Each bank of this level gets the kit's no-fill layers on Metal1 to Metal4 over its outline, in this level's top
# cell; fill above the banks (Metal5 to TopMetal2) stays allowed. A hardened block brings the markers of its own banks.
no_fill_layers = {"Metal1": (8, 23), "Metal2": (10, 23), "Metal3": (30, 23), "Metal4": (50, 23)}
no_fill = [layout.layer(number, purpose) for number, purpose in no_fill_layers.values()]
banks = [inst for inst in top_cell.each_inst() if inst.cell.name == bank]
for inst in banks:
    for layer in no_fill:
        top_cell.shapes(layer).insert(inst.bbox())
print(f"gds: marked {len(banks)} banks with no-fill on {', '.join(no_fill_layers)}")

# Write the merged GDS
layout.write(out)
print(f"gds: wrote {out} with {len(list(top_cell.each_inst()))} instances in {top}")
