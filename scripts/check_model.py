#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_model.py  Liberty model of rake against flat timing
# ------------------------------------------------------------------------------
"""Compares every port arc of a Liberty model with the flat routed timing.

Usage: check_model.py LIBERTY FLAT_TABLE

FLAT_TABLE is written by scripts/model_flat.tcl at the model's corner. Exit
status 0 when every arc agrees within the tolerance, 1 when one does not or
is missing on either side, and 2 when a file cannot be read.
"""

import re
import sys
from bisect import bisect_left
from pathlib import Path

# ------------------------------------------------------------------------------
# Tolerance
# ------------------------------------------------------------------------------
# Both sides come from the same timer, database, parasitics and constraints,
# so they differ only by rounding, by interpolation between the load points of
# an output table and by the rounded pin capacitance. 10 ps is 0.12% of the
# core_clk period and a fifth of the hold uncertainty.
TOLERANCE_NS = 0.010
CELL         = "rake"


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CannotRun(f"Liberty text not understood near {text[position:position + 40]!r}")
            return
        position = match.end()
        quoted, mark, word = match.groups()
        yield quoted[1:-1] if quoted else (mark or word)


class Peekable:
    def __init__(self, items):
        self.items = iter(items)
        self.ahead = []

    def __iter__(self):
        return self

    def __next__(self):
        return self.ahead.pop() if self.ahead else next(self.items)

    def peek(self):
        if not self.ahead:
            self.ahead.append(next(self.items))
        return self.ahead[-1]


def parse(stream):
    """A group body as a list of (name, arguments, body or value)."""
    items = []
    for name in stream:
        if name == "}":
            return items
        mark = next(stream)
        if mark == ":":
            value = next(stream)
            # OpenSTA writes the cell area without its semicolon.
            if stream.peek() == ";":
                next(stream)
            items.append((name, None, value))
        elif mark == "(":
            arguments = []
            for word in stream:
                if word == ")":
                    break
                if word != ",":
                    arguments.append(word)
            after = next(stream)
            if after == "{":
                items.append((name, arguments, parse(stream)))
            elif after == ";":
                items.append((name, arguments, None))
            else:
                raise CannotRun(f"group {name} not understood")
        else:
            raise CannotRun(f"statement {name} {mark} not understood")
    return items


def read_model(path):
    """{pin: {"capacitance", "timing": [attributes]}} of the model's cell."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    top = parse(Peekable(list(tokens(text)) + ["}"]))
    libraries = [body for name, _, body in top if name == "library"]
    if len(libraries) != 1:
        raise CannotRun(f"{path}: {len(libraries)} library groups")
    cells = [body for name, arguments, body in libraries[0] if name == "cell" and arguments == [CELL]]
    if len(cells) != 1:
        raise CannotRun(f"{path}: no cell {CELL}")
    pins = {}

    def collect(body):
        for name, arguments, inner in body:
            if name == "bus":
                collect(inner)
            elif name == "pin":
                pin = {"capacitance": 0.0, "timing": []}
                for key, _, value in inner:
                    if key == "capacitance":
                        pin["capacitance"] = float(value)
                    elif key == "timing":
                        pin["timing"].append(timing_group(value))
                pins[arguments[0]] = pin

    collect(cells[0])
    return pins


def timing_group(body):
    group = {"tables": {}}
    for name, arguments, value in body:
        if isinstance(value, list):
            table = {}
            for key, numbers, _ in value:
                if key in ("index_1", "values"):
                    table[key] = [float(number) for number in ",".join(numbers).split(",") if number.strip()]
            group["tables"][name] = table
        elif arguments is None:
            group[name] = value
    return group


def table_value(table, load):
    values = table["values"]
    if len(values) == 1:
        return values[0]
    index = table["index_1"]
    slot = min(max(bisect_left(index, load), 1), len(index) - 1)
    low, high = index[slot - 1], index[slot]
    return values[slot - 1] + (values[slot] - values[slot - 1]) * (load - low) / (high - low)


# ------------------------------------------------------------------------------
# Flat table
# ------------------------------------------------------------------------------
def read_flat(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    flat = {"check": {}, "output": {}, "tree": {}, "through": []}
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] == "check" and len(words) == 7:
                port, edge, role, clock, clock_edge, value = words[1:]
                flat["check"][(port, role, clock, clock_edge, edge)] = float(value)
            elif words[0] == "output" and len(words) == 8:
                port, edge, clock, clock_edge, load, late, early = words[1:]
                flat["output"][(port, clock, clock_edge, edge, float(load))] = (float(late), float(early))
            elif words[0] == "tree" and len(words) == 5:
                clock, clock_edge, side, value = words[1:]
                flat["tree"][(clock, side, clock_edge)] = float(value)
            elif words[0] == "through" and len(words) == 4:
                flat["through"].append(tuple(words[1:]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CannotRun(f"{path}:{number}: line not understood")
    if not flat["check"] or not flat["output"] or not flat["tree"]:
        raise CannotRun(f"{path}: no checks, outputs or clock trees")
    return flat


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGE_TYPES  = {"rising_edge": "rise", "falling_edge": "fall"}
TREE_TYPES  = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
TABLES      = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def model_arcs(pins, loads):
    """{(kind, key): value} of every arc of the model, output arcs at each flat load."""
    arcs = {}
    for name, pin in pins.items():
        for group in pin["timing"]:
            kind = group.get("timing_type", "combinational")
            clock = group.get("related_pin")
            for table_name, edge in TABLES.items():
                if table_name not in group["tables"]:
                    continue
                table = group["tables"][table_name]
                if kind in CHECK_TYPES:
                    role, clock_edge = CHECK_TYPES[kind]
                    arcs[("check", (name, role, clock, clock_edge, edge))] = table_value(table, 0.0)
                elif kind in EDGE_TYPES:
                    for load in loads:
                        total = pin["capacitance"] + load
                        arcs[("output", (name, clock, EDGE_TYPES[kind], edge, load))] = table_value(table, total)
                elif kind in TREE_TYPES:
                    arcs[("tree", (name, TREE_TYPES[kind], edge))] = table_value(table, 0.0)
                else:
                    arcs[(kind, (name, clock, edge))] = table_value(table, 0.0)
    return arcs


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    try:
        pins = read_model(argv[1])
        flat = read_flat(argv[2])
    except (CannotRun, StopIteration) as error:
        print(f"MODEL CANNOT RUN: {error or 'Liberty file ends inside a group'}")
        return 2

    loads = sorted({key[4] for key in flat["output"]})
    model = model_arcs(pins, loads)
    expected = {("check", key): value for key, value in flat["check"].items()}
    expected.update({("output", key): value[0] for key, value in flat["output"].items()})
    expected.update({("tree", key): value for key, value in flat["tree"].items()})

    failures = []
    largest = {}
    for arc in sorted(set(model) | set(expected), key=str):
        kind, key = arc
        label = f"{kind} {' '.join(str(part) for part in key)}"
        if arc not in expected:
            failures.append(f"{label}: model {model[arc]:.5f} ns has no flat path")
            continue
        if arc not in model:
            failures.append(f"{label}: flat {expected[arc]:.5f} ns has no arc in the model")
            continue
        difference = model[arc] - expected[arc]
        if kind not in largest or abs(difference) > abs(largest[kind][0]):
            largest[kind] = (difference, label)
        if abs(difference) > TOLERANCE_NS:
            failures.append(f"{label}: model {model[arc]:.5f} ns, flat {expected[arc]:.5f} ns, "
                            f"difference {difference * 1000:+.1f} ps")
    for port, edge, output in flat["through"]:
        failures.append(f"combinational path from {port} ({edge}) to {output} is not checked")

    # The model has one clock-to-output delay, the latest, so the top also
    # times hold with it.
    spread = max(((late - early, key) for key, (late, early) in flat["output"].items()), default=(0.0, None))

    for failure in failures:
        print(f"MODEL FAIL: {failure}")
    counts = {kind: sum(1 for arc in expected if arc[0] == kind) for kind in ("check", "output", "tree")}
    print(f"MODEL {Path(argv[1]).name}: {counts['check']} setup and hold arcs, {counts['output']} "
          f"clock-to-output values, {counts['tree']} clock tree values, tolerance {TOLERANCE_NS * 1000:.0f} ps")
    for kind, (difference, label) in sorted(largest.items()):
        print(f"MODEL largest {kind} difference {difference * 1000:+.2f} ps at {label}")
    if spread[1]:
        print(f"MODEL note: latest less earliest clock-to-output in the flat design at most "
              f"{spread[0] * 1000:.1f} ps ({' '.join(str(part) for part in spread[1])})")
    print("MODEL FAIL" if failures else "MODEL PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
