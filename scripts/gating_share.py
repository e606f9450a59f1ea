#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gating_share.py  Share of flip-flops clocked through a clock gate
# ------------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

REQUIREMENT = 90.0
TARGET      = 98.0


class CheckError(Exception):
    pass


def kit_liberty():
    # The cell views that sign-off and the flow read (flow/kit.tcl).
    root = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
    return [os.path.join(platform, "sg13g2_stdcell_typ_1p20V_25C.lib"),
            os.path.join(root, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib")]


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r"""
    (?P<skip>\s+|/\*.*?\*/|\\\r?\n)
  | (?P<args>\([^()]*\))
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[{}:;])
  | (?P<word>[^\s{}():;"]+)
""", re.S | re.X)


class Cell:
    def __init__(self, name):
        self.name = name
        self.flop = False
        self.latch = False
        self.memory = False
        self.gate = False
        self.pins = {}

    @property
    def tie(self):
        outputs = self.signal_pins("output")
        return (not self.signal_pins("input") and len(outputs) == 1
                and self.pins[outputs[0]].get("function") in ("0", "1"))

    def pins_with(self, key, value=None):
        return [name for name, attrs in self.pins.items()
                if key in attrs and (value is None or attrs[key] == value)]

    def signal_pins(self, direction):
        return [name for name, attrs in self.pins.items() if attrs.get("direction") == direction]

    def is_buffer(self):
        inputs = self.signal_pins("input")
        outputs = self.signal_pins("output")
        if self.flop or self.latch or self.gate or self.memory or len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.pins[outputs[0]].get("function", "").replace(" ", "")
        return function in (inputs[0], "!" + inputs[0], inputs[0] + "'", "(" + inputs[0] + ")")


def liberty_tokens(text, path):
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path} line {line}: not understood")
        position = match.end()
        if match.lastgroup != "skip":
            tokens.append((match.lastgroup, match.group()))
    return tokens


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        tokens = liberty_tokens(text, path)
        stack = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if kind == "punct" and value == "}":
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                stack.pop()
                index += 1
                continue
            if kind == "punct" and value == ";":
                index += 1
                continue
            if kind != "word":
                raise CheckError(f"{path}: unexpected {value!r} after {stack[-1][0] if stack else 'start'}")
            name = value
            following = tokens[index + 1] if index + 1 < len(tokens) else ("end", "")
            if following == ("punct", ":"):
                # A simple attribute holds one token, and some files end it
                # at the line without a semicolon.
                if index + 2 >= len(tokens) or tokens[index + 2][0] not in ("word", "string"):
                    raise CheckError(f"{path}: attribute {name} has no value")
                attribute(stack, cells, name, tokens[index + 2][1].strip('"'))
                index += 3
                continue
            if following[0] != "args":
                raise CheckError(f"{path}: {name} has neither a value nor arguments")
            arguments = following[1][1:-1].strip().strip('"')
            index += 2
            if index < len(tokens) and tokens[index] == ("punct", "{"):
                index += 1
                stack.append((name, arguments))
                group(stack, cells, name, arguments)
        if stack:
            raise CheckError(f"{path}: file ends inside {stack[-1][0]}")
    return cells


def group(stack, cells, name, arguments):
    names = [entry[0] for entry in stack]
    if names == ["library", "cell"]:
        cells[arguments] = Cell(arguments)
    elif len(names) >= 2 and names[1] == "cell" and "test_cell" not in names:
        cell = cells[stack[1][1]]
        if name == "ff" and len(names) == 3:
            cell.flop = True
        elif name == "latch" and len(names) == 3:
            cell.latch = True
        elif name == "memory" and len(names) == 3:
            cell.memory = True
        elif name == "pin" and names[-2] in ("cell", "bus"):
            for pin in arguments.split(","):
                cell.pins.setdefault(re.sub(r"\[.*\]$", "", pin.strip()), {})


def attribute(stack, cells, name, value):
    names = [entry[0] for entry in stack]
    if len(names) < 2 or names[1] != "cell" or "test_cell" in names:
        return
    cell = cells[stack[1][1]]
    if names == ["library", "cell"] and name == "clock_gating_integrated_cell":
        cell.gate = True
    elif names[-1] in ("pin", "bus") and len(names) in (3, 4):
        for pin in stack[-1][1].split(","):
            cell.pins.setdefault(re.sub(r"\[.*\]$", "", pin.strip()), {})[name] = value


# ------------------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Netlist:
    def __init__(self, top):
        self.top = top
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}


class TokenStream:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        position = 0
        line = 1
        while position < len(text):
            match = VERILOG_TOKEN.match(text, position)
            if not match:
                raise CheckError(f"{path} line {line}: not understood near {text[position:position + 30]!r}")
            kind = match.lastgroup
            value = match.group()
            if kind == "escaped":
                kind = "name"
                value = value[1:]
            if kind != "skip":
                self.tokens.append((kind, value, line))
            line += value.count("\n") if kind == "skip" else 0
            position = match.end()
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: file ends inside a statement")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path} line {token[2]}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            raise CheckError(f"{self.path} line {token[2]}: expected a name, found {token[1]!r}")
        return token[1]


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = bin(int(digits))[2:]
    else:
        value = "".join(format(int(d, 16), f"0{bits_per_digit}b") if d not in "xz?" else d * bits_per_digit
                        for d in digits)
    width = int(size) if size else len(value)
    value = value.rjust(width, "0")[-width:]
    return ["const" + bit for bit in value]


def expression(stream, netlist):
    kind, value, line = stream.peek()
    if value == "{":
        stream.take()
        bits = []
        while True:
            bits.extend(expression(stream, netlist))
            if stream.peek()[1] == ",":
                stream.take()
                continue
            stream.take("}")
            return bits
    if kind == "constant":
        stream.take()
        return constant_bits(value)
    if kind != "name":
        raise CheckError(f"{stream.path} line {line}: unexpected {value!r} in a connection")
    name = stream.name()
    if stream.peek()[1] == "[":
        stream.take()
        high = int(stream.take()[1])
        low = high
        if stream.peek()[1] == ":":
            stream.take()
            low = int(stream.take()[1])
        stream.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    width = netlist.widths.get(name)
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path, top=None):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    stream = TokenStream(text, path)
    modules = {}
    while stream.peek()[0] != "end":
        stream.take("module")
        netlist = Netlist(stream.name())
        modules[netlist.top] = netlist
        if stream.peek()[1] == "(":
            stream.take()
            while stream.peek()[1] != ")":
                stream.take()
            stream.take(")")
        stream.take(";")
        module_body(stream, netlist)
    if not modules:
        raise CheckError(f"{path}: no module")
    if top is None:
        if len(modules) != 1:
            raise CheckError(f"{path}: {len(modules)} modules and no top named")
        top = next(iter(modules))
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    return modules[top]


def module_body(stream, netlist):
    while True:
        kind, value, line = stream.peek()
        if kind == "end":
            raise CheckError(f"{stream.path}: file ends inside module {netlist.top}")
        if value == "endmodule":
            stream.take()
            return
        if value in DECLARATIONS:
            stream.take()
            width = None
            if stream.peek()[1] == "[":
                stream.take()
                high = int(stream.take()[1])
                stream.take(":")
                low = int(stream.take()[1])
                stream.take("]")
                width = (high, low)
            while True:
                name = stream.name()
                if width:
                    netlist.widths[name] = width
                if value in ("input", "output", "inout"):
                    netlist.ports[name] = value
                if stream.peek()[1] == ",":
                    stream.take()
                    continue
                stream.take(";")
                break
        elif value == "assign":
            stream.take()
            left = expression(stream, netlist)
            stream.take("=")
            right = expression(stream, netlist)
            stream.take(";")
            if len(left) != len(right):
                raise CheckError(f"{stream.path} line {line}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif kind == "name":
            cell = stream.name()
            if stream.peek()[1] == "#":
                raise CheckError(f"{stream.path} line {line}: parameters on instance of {cell}")
            instance = stream.name()
            stream.take("(")
            pins = {}
            while stream.peek()[1] != ")":
                if stream.peek()[1] != ".":
                    raise CheckError(f"{stream.path} line {stream.peek()[2]}: {instance} is connected by position")
                stream.take(".")
                pin = stream.name()
                stream.take("(")
                pins[pin] = expression(stream, netlist) if stream.peek()[1] != ")" else []
                stream.take(")")
                if stream.peek()[1] == ",":
                    stream.take()
            stream.take(")")
            stream.take(";")
            if instance in netlist.instances:
                raise CheckError(f"{stream.path} line {line}: instance {instance} appears twice")
            netlist.instances[instance] = (cell, pins)
        else:
            raise CheckError(f"{stream.path} line {line}: unexpected {value!r} in module {netlist.top}")


# ------------------------------------------------------------------------------
# Clock tracing
# ------------------------------------------------------------------------------
def drivers(netlist, cells):
    driver = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            for bit in expand(netlist, port):
                driver[bit] = ("port", port, None)
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            raise CheckError(f"instance {instance} is of cell {cell_name}, which no Liberty file defines")
        for pin, bits in pins.items():
            if pin not in cell.pins:
                raise CheckError(f"instance {instance} connects pin {pin}, which {cell_name} does not have")
            if cell.pins[pin].get("direction") == "output":
                for bit in bits:
                    if bit.startswith("const"):
                        raise CheckError(f"output {instance}/{pin} is tied to a constant")
                    if bit in driver:
                        raise CheckError(f"net {bit} has two drivers, {driver[bit][1]} and {instance}")
                    driver[bit] = ("cell", instance, pin)
    for target, source in netlist.aliases.items():
        if target in driver:
            raise CheckError(f"net {target} is both assigned and driven by {driver[target][1]}")
        driver[target] = ("alias", source, None)
    return driver


def expand(netlist, name):
    width = netlist.widths.get(name)
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def clock_source(bit, netlist, cells, driver):
    """Follows a clock net back through buffers to its gate, port or logic."""
    seen = set()
    while True:
        if bit in seen:
            return ("loop", bit)
        seen.add(bit)
        if bit.startswith("const"):
            return ("constant", bit)
        source = driver.get(bit)
        if source is None:
            return ("undriven", bit)
        kind, name, pin = source
        if kind == "port":
            return ("port", name)
        if kind == "alias":
            bit = name
            continue
        cell_name, pins = netlist.instances[name]
        cell = cells[cell_name]
        if cell.gate and pin in cell.pins_with("clock_gate_out_pin", "true"):
            return ("gate", name)
        if cell.is_buffer():
            bit = pins[cell.signal_pins("input")[0]][0]
            continue
        return ("logic", name)


def gating_share(netlist, cells):
    driver = drivers(netlist, cells)
    gated = 0
    ungated = collections.Counter()
    examples = collections.defaultdict(list)
    flops = 0
    for instance, (cell_name, pins) in sorted(netlist.instances.items()):
        cell = cells[cell_name]
        if not cell.flop:
            continue
        flops += 1
        clock_pins = cell.pins_with("clock", "true")
        if len(clock_pins) != 1:
            raise CheckError(f"cell {cell_name} has {len(clock_pins)} clock pins")
        bits = pins.get(clock_pins[0], [])
        if len(bits) != 1:
            raise CheckError(f"flip-flop {instance} has no single net on {clock_pins[0]}")
        kind, name = clock_source(bits[0], netlist, cells, driver)
        if kind == "gate":
            gated += 1
            continue
        if kind in ("undriven", "loop"):
            raise CheckError(f"clock of flip-flop {instance} is {kind} at net {name}")
        ungated[f"{kind} {name}"] += 1
        if len(examples[f"{kind} {name}"]) < 3:
            examples[f"{kind} {name}"].append(instance)
    return flops, gated, ungated, examples


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops clocked through a clock gate.")
    parser.add_argument("netlist", help="gate-level Verilog, such as build/flow/1_synth.v")
    parser.add_argument("--top", help="module to judge, when the file holds several")
    parser.add_argument("--liberty", action="append", help="Liberty files of every cell (default: the kit's)")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty or kit_liberty())
        netlist = read_netlist(args.netlist, args.top)
        flops, gated, ungated, examples = gating_share(netlist, cells)
    except CheckError as error:
        print(f"ERROR {error}")
        return 1
    if flops == 0:
        print(f"ERROR {args.netlist}: no flip-flop found")
        return 1

    share = 100.0 * gated / flops
    print(f"netlist                    {args.netlist}")
    print(f"flip-flops                 {flops:7d}")
    print(f"behind a clock gate        {gated:7d}")
    print(f"clocked without a gate     {flops - gated:7d}")
    for source, count in ungated.most_common():
        print(f"  from {source:40s} {count:6d}  e.g. {', '.join(examples[source])}")
    print(f"share                      {share:7.2f} %")
    status = "PASS" if share >= REQUIREMENT else "FAIL"
    print(f"{status} gating_share {share:.2f} % against the required {REQUIREMENT:.0f} %")
    if share < TARGET:
        print(f"note: below the design target of {TARGET:.0f} %")
    else:
        print(f"design target of {TARGET:.0f} % met")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
