#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_map.py  Pin map and supply straps from the abstract
# ------------------------------------------------------------------------------
"""Prints the pin map of the rake abstract as reStructuredText tables.

Usage: pin_map.py LEF

LEF is the abstract that make views writes (build/flow/views/rake.lef). Each
edge gets one table of its port groups, named as in the interface
specification, with the layer and the span along the edge, followed by a table
of the supply straps. Exit status 0
when the abstract is read whole, and 2 when the file is missing or holds a
statement that is not understood.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

TOP   = "rake"
EDGES = ("west", "east", "north", "south")

problems = []


def give_up(message):
    print(f"PIN MAP CANNOT RUN: {message}")
    sys.exit(2)


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
def read_lef(path):
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    section = None

    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        keyword = words[0]

        if section is None:
            if keyword == "MACRO":
                if words[1] != TOP:
                    give_up(f"line {number}: macro {words[1]}, expected {TOP}")
                section = "macro"
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS",
                             "DATABASE", "END"):
                pass
            else:
                give_up(f"line {number}: not understood: {line}")
            continue

        if section == "macro":
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            elif keyword == "END" and words[1:] == [TOP]:
                section = "done"
            else:
                give_up(f"line {number}: not understood: {line}")
            continue

        if section == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif keyword == "USE":
                pin["use"] = words[1].lower()
            elif keyword == "PORT":
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    give_up(f"line {number}: rectangle without a layer")
                corners = tuple(float(value) for value in words[1:5])
                pin["shapes"].append((layer, corners))
            elif keyword == "END" and len(words) == 1:
                pass
            elif keyword == "END" and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                section = "macro"
            elif keyword in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                             "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                pass
            else:
                give_up(f"line {number}: not understood in pin {pin['name']}: {line}")
            continue

        if section == "obs":
            if keyword == "LAYER":
                layer = words[1]
                obstructions.add(layer)
            elif keyword == "RECT":
                pass
            elif keyword == "END":
                section = "macro"
            else:
                give_up(f"line {number}: not understood in OBS: {line}")
            continue

        if section == "done":
            if keyword == "END" and words[1:] == ["LIBRARY"]:
                continue
            give_up(f"line {number}: not understood after the macro: {line}")

    if section != "done":
        give_up(f"the abstract ends before END {TOP}")
    if size is None:
        give_up("the abstract has no SIZE")
    if not pins:
        give_up("the abstract has no pins")
    return size, pins, obstructions


# ------------------------------------------------------------------------------
# Signal pins by edge
# ------------------------------------------------------------------------------
# Groups as in the port table of the interface specification
GROUPS = {
    "rx_i": "samples", "rx_q": "samples", "rx_valid": "samples", "rx_frame": "samples",
    "pt_in_data": "pass-through in",
    "pt_out_data": "pass-through out",
    "sb_data": "soft bits", "sb_valid": "soft bits", "sb_ready": "soft bits",
    "tpc_valid": "TPC", "tpc_down": "TPC",
    "ahb_hsel": "AHB-Lite", "ahb_haddr": "AHB-Lite", "ahb_htrans": "AHB-Lite",
    "ahb_hwrite": "AHB-Lite", "ahb_hsize": "AHB-Lite", "ahb_hwdata": "AHB-Lite",
    "ahb_hready": "AHB-Lite", "ahb_hrdata": "AHB-Lite", "ahb_hreadyout": "AHB-Lite",
    "ahb_hresp": "AHB-Lite",
    "core_clk": "clocks, resets", "hclk": "clocks, resets",
    "core_rst_n": "clocks, resets", "hresetn": "clocks, resets",
    "scan_mode": "scan", "scan_en": "scan", "scan_in": "scan", "scan_out": "scan",
}


def edge_of(shape, size):
    _, (x0, y0, x1, y1) = shape
    width, height = size
    if x0 <= 0.0:
        return "west"
    if x1 >= width:
        return "east"
    if y1 >= height:
        return "north"
    if y0 <= 0.0:
        return "south"
    return None


def signal_groups(size, pins):
    groups = defaultdict(lambda: {"pins": 0, "inputs": 0, "outputs": 0, "layers": set(),
                                  "places": [], "edges": set()})
    for pin in pins.values():
        if pin["use"] in ("power", "ground"):
            continue
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        if base not in GROUPS:
            problems.append(f"port {pin['name']} belongs to no group")
            continue
        if not pin["shapes"]:
            problems.append(f"pin {pin['name']} has no shape")
            continue
        group = groups[GROUPS[base]]
        group["pins"] += 1
        group["inputs"] += pin["direction"] == "input"
        group["outputs"] += pin["direction"] == "output"
        for shape in pin["shapes"]:
            edge = edge_of(shape, size)
            if edge is None:
                problems.append(f"pin {pin['name']} is not on an edge")
                continue
            layer, (x0, y0, x1, y1) = shape
            group["edges"].add(edge)
            group["layers"].add(layer)
            along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
            group["places"].append(along)

    by_edge = defaultdict(list)
    for name, group in groups.items():
        if len(group["edges"]) != 1:
            problems.append(f"group {name} lies on {len(group['edges'])} edges")
            continue
        by_edge[group["edges"].pop()].append({
            "group": name,
            "inputs": group["inputs"],
            "outputs": group["outputs"],
            "pins": group["pins"],
            "layer": ", ".join(sorted(group["layers"])),
            "start": min(group["places"]),
            "end": max(group["places"]),
        })
    return by_edge


# ------------------------------------------------------------------------------
# Supply straps
# ------------------------------------------------------------------------------
def straps(pins, size):
    found = {}
    for name in ("VDD", "VSS"):
        if name not in pins:
            give_up(f"no supply pin {name}")
        full = sorted({(layer, x0, x1) for layer, (x0, y0, x1, y1) in pins[name]["shapes"]
                       if y0 <= 0.0 and y1 >= size[1]})
        if not full:
            give_up(f"{name} has no strap over the full height")
        layers = {layer for layer, _, _ in full}
        widths = {round(x1 - x0, 3) for _, x0, x1 in full}
        lefts = [x0 for _, x0, _ in full]
        pitches = {round(b - a, 3) for a, b in zip(lefts, lefts[1:])}
        if len(widths) != 1 or len(pitches) > 1:
            problems.append(f"{name} straps are not regular: widths {widths}, pitches {pitches}")
        found[name] = {
            "layer": ", ".join(sorted(layers)),
            "count": len(full),
            "width": min(widths),
            "pitch": min(pitches) if pitches else 0.0,
            "first": lefts[0],
            "last": lefts[-1],
        }
    return found


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        give_up("usage: pin_map.py LEF")
    path = Path(sys.argv[1])
    if not path.is_file():
        give_up(f"{path} does not exist")

    size, pins, obstructions = read_lef(path)
    by_edge = signal_groups(size, pins)
    supplies = straps(pins, size)
    if problems:
        for message in problems:
            print(f"PIN MAP CANNOT RUN: {message}")
        sys.exit(2)

    print(f"Abstract {path}, outline {size[0]:.2f} x {size[1]:.2f} um")
    print(f"Obstructed layers: {', '.join(sorted(obstructions))}")
    total = 0
    for edge in EDGES:
        rows = sorted(by_edge.get(edge, []), key=lambda group: group["start"])
        axis = "y" if edge in ("west", "east") else "x"
        print()
        print(f"{edge} edge, span in {axis}")
        print()
        print(table(["Group", "Inputs", "Outputs", "Layer", "Span, um"],
                    [[group["group"], group["inputs"], group["outputs"], group["layer"],
                      f"{group['start']:.2f} to {group['end']:.2f}"] for group in rows]))
        total += sum(group["pins"] for group in rows)

    print()
    print("supply straps, left edges in x")
    print()
    print(table(["Net", "Layer", "Straps", "Width, um", "Pitch, um", "First, um", "Last, um"],
                [[name, strap["layer"], strap["count"], f"{strap['width']:.2f}",
                  f"{strap['pitch']:.2f}", f"{strap['first']:.2f}", f"{strap['last']:.2f}"]
                 for name, strap in supplies.items()]))
    print()
    print(f"PIN MAP: {total} signal pins on {len(by_edge)} edges")


if __name__ == "__main__":
    main()
