#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_count.py  Synthesized and placed cell counts against the plan
# ------------------------------------------------------------------------------
"""Counts the cells of the synthesized and the placed rake.

Usage: cell_count.py SYNTH_STAT PLACED_NETLIST

SYNTH_STAT is the Yosys statistics report of synthesis and PLACED_NETLIST the
Verilog netlist written from the placed database. Exit status 0 when both
parse and the placed count is within the ceiling, 1 when it is over, and 2
when a file is missing or holds a line that is not understood.
"""

import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
PLAN    = 32000
CEILING = 64000
TOP     = "rake"
MACROS  = ("RM_IHPSG13_",)
KIT     = "sg13g2_"

FLOP     = re.compile(r"^sg13g2_s?df\w*$")
TIE      = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER   = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)\w*$")

problems = []


def problem(message):
    problems.append(message)


# ------------------------------------------------------------------------------
# Synthesis statistics
# ------------------------------------------------------------------------------
# Yosys prints "count cells" and one "count name" line for each cell type,
# with an area column in newer releases. The section of the top is read, or
# the design hierarchy totals where the netlist is hierarchical.
STAT_TOTAL      = re.compile(r"^\s*(\d+)\s+(?:[-+.0-9Ee]+\s+)?cells$")
STAT_CELL       = re.compile(r"^\s*(\d+)\s+(?:[-+.0-9Ee]+\s+)?(\$?[A-Za-z_][\w$]*)$")
STAT_MODULE     = re.compile(r"^\s*(\d+)\s+(?:[-+.0-9Ee]+\s+)?(\S+)$")
STAT_SUBMODULES = re.compile(r"^\s*\d+\s+(?:[-+.0-9Ee]+\s+)?submodules$")
STAT_OTHER      = re.compile(r"^\s*((\d+|-)\s+(?:[-+.0-9Ee]+\s+)?-?\s*(wires|wire bits|public wires|"
                             r"public wire bits|ports|port bits|memories|memory bits|processes)|[+|].*|Chip area.*|of which.*)$")


def read_stat(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        problem(f"{path}: {error}")
        return None

    headers = [number for number, line in enumerate(lines) if line.strip().startswith("===")]
    wanted = [number for number in headers if lines[number].strip() == "=== design hierarchy ==="]
    if not wanted:
        wanted = [number for number in headers if lines[number].strip() == f"=== {TOP} ==="]
    if not wanted:
        problem(f"{path}: no section '=== {TOP} ===' or '=== design hierarchy ==='")
        return None

    start = wanted[-1] + 1
    hierarchy = lines[wanted[-1]].strip() == "=== design hierarchy ==="
    total = None
    listing = False
    counts = {}
    for number in range(start, len(lines)):
        line = lines[number]
        text = line.strip()
        if text.startswith("==="):
            break
        if not text or STAT_OTHER.match(line):
            continue
        match = STAT_TOTAL.match(line)
        if match:
            total = int(match.group(1))
            continue
        # the hierarchy lists its modules ahead of the cell total, and newer
        # releases list them again after the cells
        if STAT_SUBMODULES.match(line):
            listing = True
            continue
        if hierarchy and (total is None or listing) and STAT_MODULE.match(line):
            continue
        match = STAT_CELL.match(line)
        if match and total is not None:
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
            continue
        problem(f"{path}:{number + 1}: line not understood: {text}")

    if total is None:
        problem(f"{path}: no cell total in the {TOP} section")
        return None
    if sum(counts.values()) != total:
        problem(f"{path}: cell types add up to {sum(counts.values())}, the total says {total}")
    return counts


# ------------------------------------------------------------------------------
# Placed netlist
# ------------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        problem(f"{path}: {error}")
        return None

    modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    if modules != [TOP]:
        problem(f"{path}: expected the one flat module {TOP}, found {modules or 'none'}")
        return None
    if not re.search(r"^\s*endmodule\b", text, re.MULTILINE):
        problem(f"{path}: no endmodule, the netlist is cut short")
        return None

    counts = {}
    for number, line in enumerate(text.splitlines()):
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        if not master.startswith(KIT) and not master.startswith(MACROS):
            problem(f"{path}:{number + 1}: instance of an unknown cell {master}")
        counts[master] = counts.get(master, 0) + 1
    if not counts:
        problem(f"{path}: no cell instances")
        return None
    return counts


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def summary(counts):
    macros   = sum(count for name, count in counts.items() if name.startswith(MACROS))
    cells    = {name: count for name, count in counts.items() if not name.startswith(MACROS)}
    ties     = sum(count for name, count in cells.items() if TIE.match(name))
    buffers  = sum(count for name, count in cells.items() if BUFFER.match(name))
    physical = sum(count for name, count in cells.items() if PHYSICAL.match(name))
    logic    = sum(cells.values()) - physical
    return {
        "macros":   macros,
        "all":      logic,
        "no_ties":  logic - ties,
        "no_bufs":  logic - buffers,
        "core":     logic - ties - buffers,
        "ties":     ties,
        "buffers":  buffers,
        "physical": physical,
    }


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    synth_path, placed_path = sys.argv[1:]
    synth = read_stat(synth_path)
    placed = read_netlist(placed_path)
    if problems or synth is None or placed is None:
        for message in problems:
            print(f"CELLS cannot parse: {message}")
        print("CELLS CANNOT RUN")
        return 2

    # Scan replacement swaps flip-flops one for one, so equal counts show that
    # both files come from one run of the flow.
    synth_flops = sum(count for name, count in synth.items() if FLOP.match(name))
    placed_flops = sum(count for name, count in placed.items() if FLOP.match(name))
    if synth_flops != placed_flops:
        print(f"CELLS cannot compare: synthesis has {synth_flops} flip-flops and the placed netlist "
              f"{placed_flops}, so the files come from different runs")
        print("CELLS CANNOT RUN")
        return 2

    rows = [("synthesis", synth_path, summary(synth)), ("placement", placed_path, summary(placed))]
    print("Standard cells, SRAM macros and fill counted apart")
    print(f"{'stage':<10} {'all':>7} {'no ties':>8} {'no bufs':>8} {'neither':>8} "
          f"{'ties':>6} {'bufs':>6} {'fill':>6} {'macros':>6}  file")
    for stage, path, row in rows:
        print(f"{stage:<10} {row['all']:>7} {row['no_ties']:>8} {row['no_bufs']:>8} {row['core']:>8} "
              f"{row['ties']:>6} {row['buffers']:>6} {row['physical']:>6} {row['macros']:>6}  {path}")

    synth_all = rows[0][2]["all"]
    placed_all = rows[1][2]["all"]
    print(f"placed {placed_all} cells: {100 * placed_all / PLAN:.0f}% of the planned {PLAN}, "
          f"{100 * placed_all / CEILING:.0f}% of the {CEILING} ceiling")
    print(f"placed to synthesized: {placed_all / synth_all:.3f} with every cell, "
          f"{rows[1][2]['core'] / rows[0][2]['core']:.3f} without ties and buffers")

    if placed_all > CEILING:
        print(f"CELLS FAIL: placed count {placed_all} is over the ceiling of {CEILING}")
        return 1
    print("CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
