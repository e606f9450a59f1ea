#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan targets of the placed layout
# ------------------------------------------------------------------------------
"""Holds a layout summary of the flow to the floorplan and scan targets.

Usage: check_floorplan.py FLOORPLAN_JSON PLACED_JSON [PENDING]

Both files are written by the flow (flow/write_layout.tcl): the first at the
floorplan, for the starting utilization, and the second after scan stitching
or placement. Exit status 0 when every target holds, 1 when one fails, and 2
when the check cannot run. With PENDING (signoff/pending), a failed target
whose name is a key of that list is still printed as FAIL, marked as listed,
and leaves the status at 0.
"""

import json
import sys

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
UTILIZATION      = 0.52
UTILIZATION_TOL  = 0.01
ASPECT           = 1.6
ASPECT_TOL       = 0.01
FROZEN_DIE       = (1843.68, 1152.90)
EAST_SPACE       = 40.0
EAST_SPACE_TOL   = 5.0
WEST_REGION      = 510.0
CHANNEL          = 140.0
CHANNEL_TOL      = 10.0
CENTRE_TOL       = 7.56
CLOCK_OFFSET     = 40.0
CLOCK_OFFSET_TOL = 30.0
SRAM             = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_COUNT       = 6
CHAINS           = 8
CHAIN_BALANCE    = 0.05
SIGNAL_LAYERS    = ["Metal2", "TopMetal1"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER       = "TopMetal2"
MAIN_CLOCK       = "core_clk"

SIDES = {
    "west":  ["rx_i[", "rx_q[", "rx_valid", "rx_frame", "pt_in_data["],
    "east":  ["pt_out_data[", "sb_data[", "sb_valid", "sb_ready"],
    "south": ["tpc_valid", "tpc_down"],
    "north": ["ahb_", "core_clk", "hclk", "core_rst_n", "hresetn", "scan_"],
}

results = []


def record(name, passed, detail):
    results.append((name, passed, detail))


def side_of(name):
    for side, prefixes in SIDES.items():
        for prefix in prefixes:
            if name == prefix or name.startswith(prefix) and prefix.endswith(("[", "_")):
                return side
    return None


def edge_of(box, die):
    x1, y1, x2, y2 = box
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return "inside"


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6
            and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
def check_outline(start, placed):
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    record("outline_aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOL,
           f"die {width:.2f} x {height:.2f} um, {aspect:.3f}:1, target {ASPECT}:1 east-west")

    frozen = all(abs(got - want) < 0.005 for got, want in zip((width, height), FROZEN_DIE))
    record("outline_frozen", frozen,
           f"die {width:.2f} x {height:.2f} um, fixed at RTL freeze as {FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} um")

    utilization = start["utilization"]
    record("start_utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOL,
           f"{100 * utilization:.1f}% at the floorplan with the SRAMs, target {100 * UTILIZATION:.0f}%")

    settings = placed["settings"]
    wanted = {"utilization": UTILIZATION, "aspect": ASPECT, "east_space": EAST_SPACE, "chains": CHAINS}
    wrong = [f"{key} {settings[key]} (target {value})" for key, value in wanted.items()
             if abs(settings[key] - value) > 1e-9]
    record("flow_settings", not wrong, ", ".join(wrong) or "utilization, aspect, east space and chains as targeted")


# ------------------------------------------------------------------------------
# SRAM block
# ------------------------------------------------------------------------------
def check_macros(placed):
    macros = [macro for macro in placed["macros"] if macro["master"] == SRAM]
    record("macro_count", len(macros) == SRAM_COUNT and len(placed["macros"]) == SRAM_COUNT,
           f"{len(macros)} of {SRAM} among {len(placed['macros'])} macros, target {SRAM_COUNT}")
    if not macros:
        return

    loose = [m["name"] for m in macros if m["status"] not in ("FIRM", "LOCKED", "COVER")]
    record("macro_status", not loose, "fixed" if not loose else "not fixed: " + ", ".join(loose))

    core = placed["core"]
    clashes = [m["name"] for m in macros if not covers(core, m["box"])]
    clashes += [f"{a['name']}/{b['name']}" for i, a in enumerate(macros) for b in macros[i + 1:]
                if overlap(a["box"], b["box"])]
    record("macro_overlap", not clashes, "inside the core, apart" if not clashes else "; ".join(clashes))

    # Rows: the north row faces down (R0), the south row faces up (MX).
    middle = sum((m["box"][1] + m["box"][3]) / 2 for m in macros) / len(macros)
    north = sorted((m for m in macros if (m["box"][1] + m["box"][3]) / 2 > middle), key=lambda m: m["box"][0])
    south = sorted((m for m in macros if (m["box"][1] + m["box"][3]) / 2 <= middle), key=lambda m: m["box"][0])
    wrong = [f"{m['name']} {m['orient']} in the north row" for m in north if m["orient"] != "R0"]
    wrong += [f"{m['name']} {m['orient']} in the south row" for m in south if m["orient"] != "MX"]
    if len(north) != 3 or len(south) != 3:
        wrong.append(f"rows of {len(north)} and {len(south)}, target two rows of three")
    record("macro_orientation", not wrong, "north row R0, south row MX, pins facing the channel"
           if not wrong else "; ".join(wrong))
    if len(north) != 3 or len(south) != 3:
        return

    left = min(m["box"][0] for m in macros)
    right = max(m["box"][2] for m in macros)
    bottom = min(m["box"][1] for m in macros)
    top = max(m["box"][3] for m in macros)
    east_space = core[2] - right
    record("block_east_space", abs(east_space - EAST_SPACE) <= EAST_SPACE_TOL,
           f"{east_space:.2f} um to the east core edge, target {EAST_SPACE}")
    west_region = left - core[0]
    record("block_west_region", west_region >= WEST_REGION,
           f"{west_region:.2f} um from the west core edge to the block, target at least {WEST_REGION}")
    offset = (bottom - core[1]) - (core[3] - top)
    record("block_centred", abs(offset) <= CENTRE_TOL,
           f"{offset:+.2f} um between the space below and above the block")
    channel = min(m["box"][1] for m in north) - max(m["box"][3] for m in south)
    record("channel_height", abs(channel - CHANNEL) <= CHANNEL_TOL,
           f"{channel:.2f} um between the rows, target about {CHANNEL}")

    # Keep-outs along both pin edges and around the block
    hard = [k["box"] for k in placed["keepouts"] if not k["soft"]]
    edges = {
        "north pin edge": [left, max(m["box"][3] for m in south), right, max(m["box"][3] for m in south) + 1.0],
        "south pin edge": [left, min(m["box"][1] for m in north) - 1.0, right, min(m["box"][1] for m in north)],
        "block west": [left - 1.0, bottom, left, top],
        "block east": [right, bottom, right + 1.0, top],
        "block south": [left, bottom - 1.0, right, bottom],
        "block north": [left, top, right, top + 1.0],
    }
    missing = [name for name, strip in edges.items() if not any(covers(box, strip) for box in hard)]
    record("keepouts", not missing, "hard keep-outs along the pin edges and around the block"
           if not missing else "no keep-out at: " + ", ".join(missing))
    record("keepout_intruders", not placed["intruders"],
           "no cell on an SRAM or a keep-out" if not placed["intruders"]
           else "cells inside: " + ", ".join(placed["intruders"][:10]))

    # Pins by band
    pins = {pin["name"]: pin for pin in placed["pins"]}
    wrong = []
    for name, pin in pins.items():
        if not pin["shapes"]:
            continue
        box = pin["shapes"][0]["box"]
        y = (box[1] + box[3]) / 2
        if name.startswith(("pt_in_data[", "pt_out_data[")) and y >= bottom:
            wrong.append(f"{name} at y = {y:.1f}, above the south band")
        if name.startswith(("sb_data[", "sb_valid", "sb_ready")) and not (bottom <= y <= top):
            wrong.append(f"{name} at y = {y:.1f}, away from the channel's east mouth")
    # Clock pins above the boundary between the fingers and the SRAM block
    clocks = [pins[name] for name in ("core_clk", "hclk") if name in pins and pins[name]["shapes"]]
    xs = [(pin["shapes"][0]["box"][0] + pin["shapes"][0]["box"][2]) / 2 for pin in clocks]
    off = [x for x in xs if abs(x - left - CLOCK_OFFSET) > CLOCK_OFFSET_TOL]
    record("clock_pins", len(clocks) == 2 and not off,
           f"core_clk and hclk at x = {', '.join(f'{x:.1f}' for x in xs)}, "
           f"target about {left + CLOCK_OFFSET:.1f} ({CLOCK_OFFSET:.0f} um east of the block's west edge)")

    record("pin_bands", not wrong, "pass-through in the south band, soft bits at the block"
           if not wrong else "; ".join(wrong[:10]))


# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------
def check_pins(placed):
    die = placed["die"]
    wrong, unknown, unplaced, layers = [], [], [], []
    for pin in placed["pins"]:
        name = pin["name"]
        side = side_of(name)
        if side is None:
            unknown.append(name)
            continue
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        for shape in pin["shapes"]:
            edge = edge_of(shape["box"], die)
            if edge != side:
                wrong.append(f"{name} on the {edge} edge, target {side}")
            if shape["layer"] == CHIP_LAYER:
                layers.append(f"{name} on {shape['layer']}")
    problems = wrong + [f"{name} has no edge" for name in unknown] + [f"{name} not placed" for name in unplaced]
    record("pin_sides", not problems, f"{len(placed['pins'])} pins on their edges"
           if not problems else "; ".join(problems[:10]) + (f" and {len(problems) - 10} more" if len(problems) > 10 else ""))
    record("pin_layers", not layers, f"no pin on {CHIP_LAYER}" if not layers else "; ".join(layers[:10]))

    supply = {pin["name"]: pin for pin in placed["supply_pins"]}
    problems = []
    for net in ("VDD", "VSS"):
        shapes = supply.get(net, {"shapes": []})["shapes"]
        if not shapes:
            problems.append(f"{net} has no pin")
        problems += [f"{net} pin on {s['layer']}" for s in shapes if s["layer"] != SUPPLY_PIN_LAYER]
    record("supply_pins", not problems, f"VDD and VSS pins on {SUPPLY_PIN_LAYER} straps"
           if not problems else "; ".join(problems[:10]))

    grid = placed["supply_layers"]
    needed = [layer for layer in ("Metal1", "Metal5", SUPPLY_PIN_LAYER) if layer not in grid]
    record("supply_layers", CHIP_LAYER not in grid and not needed,
           f"grid on {', '.join(grid)}" + (f", missing {', '.join(needed)}" if needed else ""))

    record("wire_layers", CHIP_LAYER not in placed["wire_layers"],
           "signal wires on " + (", ".join(placed["wire_layers"]) or "no layer yet"))
    record("routing_layers", placed["settings"]["signal_layers"] == SIGNAL_LAYERS,
           "signals from {} to {}".format(*placed["settings"]["signal_layers"]))
    record("unplaced", placed["unplaced"] == 0, f"{placed['unplaced']} instances not placed")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def check_chains(placed):
    scan = placed["scan"]
    if scan is None:
        record("chain_count", False, f"{placed['stage']} has no stitched chains")
        return
    chains = scan["chains"]
    record("chain_count", len(chains) == CHAINS, f"{len(chains)} chains, target {CHAINS}")
    if not chains:
        return

    lengths = [sum(1 for item in chain if "flop" in item) for chain in chains]
    mean = sum(lengths) / len(lengths)
    spread = (max(lengths) - min(lengths)) / mean if mean else 1.0
    record("chain_balance", spread <= CHAIN_BALANCE,
           f"lengths {min(lengths)} to {max(lengths)}, {100 * spread:.1f}% apart, target {100 * CHAIN_BALANCE:.0f}%")

    flops = [item["flop"] for chain in chains for item in chain if "flop" in item]
    record("chain_coverage", len(flops) == len(set(flops)) == placed["scan_flops"],
           f"{len(set(flops))} distinct flip-flops in chains, {placed['scan_flops']} scan flip-flops placed")

    missing = []
    for index, chain in enumerate(chains):
        clock, latch = None, False
        for item in chain:
            if "lockup" in item:
                latch = True
                continue
            if clock is not None and item["clock"] != clock and not latch:
                missing.append(f"chain {index} at {item['flop']}")
            clock, latch = item["clock"], False
    record("chain_lockups", not missing, "a lockup latch at every change of clock"
           if not missing else "no lockup latch: " + "; ".join(missing[:10]))

    wrong = []
    for index, chain in enumerate(chains):
        ends = [item for item in chain if "flop" in item]
        if not ends:
            wrong.append(f"chain {index} is empty")
            continue
        if ends[-1]["synchronizer"]:
            wrong.append(f"chain {index} ends on synchronizer stage {ends[-1]['flop']}")
        if ends[0]["clock"] != MAIN_CLOCK or ends[-1]["clock"] != MAIN_CLOCK:
            wrong.append(f"chain {index} starts or ends outside {MAIN_CLOCK}")
    record("chain_ends", not wrong, f"every chain starts and ends on {MAIN_CLOCK}, none on a synchronizer"
           if not wrong else "; ".join(wrong))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def listed_keys(path):
    keys = set()
    with open(path) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main(arguments):
    if len(arguments) not in (2, 3):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        listed = listed_keys(arguments[2]) if len(arguments) == 3 else set()
        with open(arguments[0]) as file:
            start = json.load(file)
        with open(arguments[1]) as file:
            placed = json.load(file)
        check_outline(start, placed)
        check_macros(placed)
        check_pins(placed)
        check_chains(placed)
    except (OSError, ValueError, KeyError, TypeError, IndexError, ZeroDivisionError) as error:
        print(f"ERROR the check cannot run: {type(error).__name__}: {error}", file=sys.stderr)
        return 2

    for name, passed, detail in results:
        mark = " (listed in pending)" if not passed and name in listed else ""
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}{mark}")
    failed = sum(1 for _, passed, _ in results if not passed)
    waived = sum(1 for name, passed, _ in results if not passed and name in listed)
    print(f"{len(results) - failed} passed, {failed} failed, {waived} of them listed in pending")
    return 1 if failed > waived else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
