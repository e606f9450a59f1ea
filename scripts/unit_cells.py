#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unit_cells.py  Placed cells of each top-level unit
# ------------------------------------------------------------------------------
"""Counts the placed standard cells of each top-level unit of rake.

Usage: unit_cells.py PLACED_ODB SCOPES_JSON OUT_FOLDER

OUT_FOLDER/units.tsv receives the unit of every counted instance, which
flow/unit_image.py colours.

A cell belongs to the RTL instance that starts its name. A cell that mapping
or the flow named anew (logic, buffers, repeaters, clock tree) belongs to the
unit of the cells it drives, as in the power script's unit table. Fill, tap and
antenna cells are left out. Exit status 0 when the table is written, 2 when an
input is missing or not understood.
"""

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ratio import CheckError, list_netlist, unit_of_instances  # noqa: E402

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)\w*$")
MACRO    = re.compile(r"^RM_IHPSG13_")

# Units of the plan, the RTL instances that make them up, and the plan's
# estimate at twelve fingers (the finger row is per finger)
PLAN = (
    ("input and reference", ("u_rx_front", "u_ref_timer"),        1300),
    ("finger (each)",       ("g_finger.u_finger",),               1500),
    ("estimator",           ("u_chan_est",),                      2500),
    ("weighting",           ("u_weight_unit",),                   2500),
    ("banks",               ("u_bank",),                           400),
    ("combiner",            ("u_combiner",),                      2000),
    ("TPC",                 ("u_tpc_unit",),                      1000),
    ("configuration",       ("u_ahb_bridge", "u_cfg_regs"),       3000),
    ("pass-through",        ("u_pass_through",),                   900),
)


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    odb, scopes_path, out = sys.argv[1:]
    try:
        os.makedirs(out, exist_ok=True)
        scopes = json.load(open(scopes_path))
        netlist = list_netlist(odb, out, 1)
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL unit_cells: {error}")
        return 2

    tops = {name.split("/")[0] for name in scopes}
    units = unit_of_instances(netlist, tops)
    counts = {}
    with open(os.path.join(out, "units.tsv"), "w") as table:
        for instance, (master, _) in netlist.instances.items():
            if PHYSICAL.match(master) or MACRO.match(master):
                continue
            unit = re.sub(r"^u_bank_(\d|adder)$", "u_bank", units[instance])
            counts[unit] = counts.get(unit, 0) + 1
            table.write(f"{instance}\t{unit}\n")

    fingers = len([name for name in scopes if re.fullmatch(r"g_finger\[\d+\]\.u_finger", name)])
    if not fingers:
        print(f"FAIL unit_cells: {scopes_path} names no finger")
        return 2
    total = sum(counts.values())
    listed = 0
    print(f"{'unit':22s} {'placed':>8s} {'plan':>8s}")
    for label, members, estimate in PLAN:
        placed = sum(counts.pop(member, 0) for member in members)
        listed += placed
        if label == "finger (each)":
            placed = round(placed / fingers)
        print(f"{label:22s} {placed:8d} {estimate:8d}")
    gates = sum(counts.pop(unit) for unit in list(counts) if "gate" in unit)
    resets = sum(counts.pop(unit) for unit in list(counts) if unit.endswith("_reset"))
    other = sum(counts.values())
    print(f"{'clock gates':22s} {gates:8d}")
    print(f"{'reset synchronizers':22s} {resets:8d}")
    print(f"{'no unit':22s} {other:8d}")
    print(f"{'total':22s} {total:8d}   {fingers} fingers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
