#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unit_image.py  Placed cells coloured by top-level unit
# ------------------------------------------------------------------------------
"""Usage: unit_image.py DEF UNITS_TSV PNG [WIDTH]

UNITS_TSV comes from scripts/unit_cells.py. Cells that it does not list (fill,
taps, diodes) are left out, and the SRAMs are drawn grey.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Unit groups and their colours
GROUPS = (
    ("fingers",             ("g_finger.u_finger",),                 "#1f77b4"),
    ("estimator",           ("u_chan_est",),                        "#ff7f0e"),
    ("weighting",           ("u_weight_unit",),                     "#2ca02c"),
    ("banks",               ("u_bank",),                            "#9467bd"),
    ("combiner",            ("u_combiner",),                        "#d62728"),
    ("TPC",                 ("u_tpc_unit",),                        "#8c564b"),
    ("configuration",       ("u_cfg_regs", "u_ahb_bridge"),         "#e377c2"),
    ("input and reference", ("u_rx_front", "u_ref_timer"),          "#17becf"),
    ("pass-through",        ("u_pass_through", "u_gate_pass_one"),  "#bcbd22"),
    ("other",               (),                                     "#7f7f7f"),
)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main(arguments):
    if len(arguments) not in (3, 4):
        print(__doc__, file=sys.stderr)
        return 2
    def_path, units_path, png_path = arguments[:3]
    width = int(arguments[3]) if len(arguments) == 4 else 1600

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sizes = lef_sizes([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                       os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef")])
    units = dict(line.rstrip("\n").split("\t") for line in open(units_path))
    group_of = {member: name for name, members, _ in GROUPS for member in members}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rake")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(GROUPS)}
    sram_layer = layout.layer(50, 0)
    die_layer = layout.layer(51, 0)

    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    top.shapes(die_layer).insert(db.DBox(*die))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M | re.S)
    counts = {}
    for entry in components.split(";"):
        match = placed.search(entry)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + w, int(y) / scale + h)
        if master.startswith("RM_IHPSG13_"):
            top.shapes(sram_layer).insert(box)
            continue
        if name not in units:
            continue
        group = group_of.get(units[name], "other")
        counts[group] = counts.get(group, 0) + 1
        top.shapes(layers[group]).insert(box)
    if not counts:
        print("no unit cells matched the DEF", file=sys.stderr)
        return 1

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "rake"
    for (name, _, colour), layer_index in zip(GROUPS, range(1, len(GROUPS) + 1)):
        props = lay.LayerPropertiesNode()
        props.source = f"{layer_index}/0@{index + 1}"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        props.name = name
        view.insert_layer(view.end_layers(), props)
    for source, colour, dither in (("50/0", 0xc8c8c8, 0), ("51/0", 0x000000, 1)):
        props = lay.LayerPropertiesNode()
        props.source = f"{source}@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(*die))
    height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_path, width, height)
    for name, _, colour in GROUPS:
        print(f"{colour}  {name:20s} {counts.get(name, 0):6d}")
    print(f"wrote {png_path} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
