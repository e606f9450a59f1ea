#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_image.py  Picture of the placed layout from its DEF
# ------------------------------------------------------------------------------
"""Usage: layout_image.py DEF PNG [WIDTH]"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main(arguments):
    if len(arguments) not in (2, 3):
        print(__doc__, file=sys.stderr)
        return 2
    def_path, png_path = arguments[:2]
    width = int(arguments[2]) if len(arguments) == 3 else 1600

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef")
    tech = os.path.join(kit, "libs.tech", "klayout", "tech")

    # Layers map as in the kit's own stream-out, so that its colours apply.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(tech, "sg13g2.map")
    config.lef_files = [
        os.path.join(cells, "sg13g2_tech.lef"),
        os.path.join(cells, "sg13g2_stdcell.lef"),
        os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    ]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.produce_placement_blockages = True

    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.load_layer_props(os.path.join(tech, "sg13g2.lyp"))
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")

    box = view.active_cellview().layout().top_cell().dbbox()
    view.zoom_box(box)
    height = round(width * box.height() / box.width())
    view.save_image(png_path, width, height)
    print(f"wrote {png_path} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
