#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_lef.py  Layers and pins of the block abstract
# ------------------------------------------------------------------------------
"""Holds the abstract of rake to its layers and to the netlist's ports.

Usage: check_lef.py LEF NETLIST

Exit status 0 when every check passes, 1 when one fails, and 2 when a file
cannot be read or holds a statement that is not understood.
"""

import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
TOP          = "rake"
CHIP_LAYERS  = {"TopMetal2"}
BLOCK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLIES     = {"POWER", "GROUND"}


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def statements(path):
    """LEF statements as lists of words, comments and semicolons dropped."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    pending = []
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words and not pending:
            continue
        pending += words
        if pending[0] in ("RECT", "POLYGON", "LAYER") and pending[-1] != ";":
            continue
        yield [word for word in pending if word != ";"]
        pending = []
    if pending:
        raise CannotRun(f"{path}: statement not closed at the end: {' '.join(pending[:6])}")


def read_lef(path):
    """The macro's pins {name: {"use", "shapes": [layer]}} and its obstruction layers."""
    pins = {}
    obstructions = []
    macro = None
    pin = None
    layer = None
    in_obs = False
    for words in statements(path):
        head = words[0]
        if head == "MACRO":
            if macro is not None:
                raise CannotRun(f"{path}: more than one macro ({macro}, {words[1]})")
            macro = words[1]
        elif head == "PIN" and macro:
            pin = words[1]
            pins[pin] = {"use": None, "shapes": []}
            layer = None
        elif head == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif head == "OBS":
            in_obs = True
            layer = None
        elif head == "LAYER":
            layer = words[1]
        elif head in ("RECT", "POLYGON"):
            if layer is None:
                raise CannotRun(f"{path}: {head} without a layer")
            if in_obs:
                obstructions.append(layer)
            elif pin:
                pins[pin]["shapes"].append(layer)
            else:
                raise CannotRun(f"{path}: {head} outside a pin or obstruction")
        elif head == "END" and len(words) == 2:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                in_obs = False
        elif head == "END" and in_obs:
            in_obs = False
    if macro != TOP:
        raise CannotRun(f"{path}: macro {macro} where {TOP} was expected")
    return pins, obstructions


# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------
def read_ports(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    module = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CannotRun(f"{path}: no module {TOP}")
    ports = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
    for direction, high, low, name in declaration.findall(module.group(1)):
        if high:
            step = 1 if int(high) >= int(low) else -1
            ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
        else:
            ports.add(name)
    if not ports:
        raise CannotRun(f"{path}: module {TOP} declares no ports")
    return ports


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    try:
        pins, obstructions = read_lef(argv[1])
        ports = read_ports(argv[2])
    except CannotRun as error:
        print(f"LEF CANNOT RUN: {error}")
        return 2

    failures = []
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
        for layer in sorted(set(pin["shapes"]) & CHIP_LAYERS):
            failures.append(f"pin {name} has a shape on {layer}")
    for layer in sorted(set(obstructions) & CHIP_LAYERS):
        failures.append(f"obstruction on {layer}")
    for layer in BLOCK_LAYERS:
        if layer not in obstructions:
            failures.append(f"no obstruction on {layer}")

    signal_pins = {name for name, pin in pins.items() if pin["use"] not in SUPPLIES}
    supply_pins = {name for name, pin in pins.items() if pin["use"] in SUPPLIES}
    for name in sorted(ports - signal_pins):
        failures.append(f"port {name} of the netlist has no pin")
    for name in sorted(signal_pins - ports):
        failures.append(f"pin {name} is no port of the netlist")
    if not supply_pins:
        failures.append("no supply pin")

    for failure in failures:
        print(f"LEF FAIL: {failure}")
    layers = sorted(set(obstructions), key=lambda layer: (layer not in BLOCK_LAYERS, layer))
    print(f"LEF {len(signal_pins)} signal pins, {len(supply_pins)} supply pins, "
          f"obstructions on {' '.join(layers)}")
    print("LEF FAIL" if failures else "LEF PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
