"""Draw a level's final GDS as a PNG, with the kit's layer colours.

Usage: layout_picture.py GDS TOPCELL PNG [WIDTH]

The picture shows the cells' outlines and the metal from Metal1 up, every level of the hierarchy
expanded, so that the partitions of the merged top show their own contents.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main(argv):
    if len(argv) < 4:
        sys.exit("usage: layout_picture.py GDS TOPCELL PNG [WIDTH]")
    gds, top, png = argv[1], argv[2], argv[3]
    width = int(argv[4]) if len(argv) > 4 else 1200
    properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    for path in (gds, properties):
        if not os.path.isfile(path):
            sys.exit(f"picture: {path} is missing")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"picture: {gds} has no cell {top}")
    view.cellview(index).cell = cell
    view.load_layer_props(properties)
    view.max_hier()
    view.zoom_fit()

    box = cell.dbbox()
    height = int(round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    if not os.path.isfile(png) or os.path.getsize(png) == 0:
        sys.exit(f"picture: {png} was not written")
    print(f"picture: {top} {box.width():.2f} x {box.height():.2f} um drawn to {png} ({width} x {height})")


if __name__ == "__main__":
    main(sys.argv)
