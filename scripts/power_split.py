#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_split.py  Sign-off power of the three workloads by class
# ------------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gating_share import CheckError, drivers, kit_liberty, read_liberty, read_netlist  # noqa: E402
from power_ratio import RUNS, digest_file, measured_run, pairs_of  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CORE_CLOCK  = "core_clk"
BUS_CLOCK   = "hclk"
TOLERANCE   = 0.01
FEED_GATE   = re.compile(r"u_feed")
PORT_BRANCH = re.compile(r"clock_port")
WEST_GATE   = re.compile(r"u_gate_pass_one")

CLASSES = (
    ("root", "root and trunk"),
    ("feed", "feed gates and feed buffers"),
    ("port", "port branches and stand-ins"),
    ("west", "pass-through or west feed"),
    ("branch_gate", "branch-gate clock pins"),
    ("below", "buffers below branch gates"),
    ("bank_gate", "bank-gate clock pins"),
    ("gated_flop", "flip-flops behind gates"),
    ("free_flop", "free-running flip-flops"),
    ("sram", "SRAMs"),
    ("hclk_buffer", "hclk buffers"),
    ("hclk_gate", "hclk gates"),
    ("hclk_flop", "hclk flip-flops"),
    ("logic", "logic and data"),
)

# Sums of classes that the idle budget names
GROUPS = (
    ("ungated core_clk network", ("root", "feed", "port", "west")),
    ("clock network at every load", ("root", "feed", "port", "west", "branch_gate", "free_flop",
                                     "hclk_buffer", "hclk_gate", "hclk_flop")),
    ("hclk", ("hclk_buffer", "hclk_gate", "hclk_flop")),
)


# ------------------------------------------------------------------------------
# Clock classes
# ------------------------------------------------------------------------------
class ClockNetwork:
    """Class of every instance and the branch gate above it, if any."""

    def __init__(self):
        self.classes = {}
        self.branches = {}
        self.branch_units = {}


def branch_name(gate):
    """Name of a branch, the same for a gate and the copies the flow made of it."""
    name = re.sub(r"(_clone\d+)+$", "", gate)
    name = re.sub(r"(/u_icg|_u_icg_part\d+)$", "", name)
    return name


def classify(netlist, cells):
    drivers(netlist, cells)
    loads = collections.defaultdict(list)
    for instance, (master, pins) in netlist.instances.items():
        cell = cells[master]
        for pin, bits in pins.items():
            if cell.pins[pin].get("direction") == "input":
                for bit in bits:
                    loads[bit].append((instance, pin))
    aliases = collections.defaultdict(list)
    for target, source in netlist.aliases.items():
        aliases[source].append(target)
    for port in (CORE_CLOCK, BUS_CLOCK):
        if netlist.ports.get(port) != "input":
            raise CheckError(f"the netlist has no input port {port}")

    def sinks_of(net):
        pending = [net]
        found = []
        while pending:
            bit = pending.pop()
            pending.extend(aliases.get(bit, []))
            found.extend(loads.get(bit, []))
        return found

    def output_of(instance):
        master, pins = netlist.instances[instance]
        cell = cells[master]
        if cell.gate:
            pin = cell.pins_with("clock_gate_out_pin", "true")[0]
        else:
            pin = cell.signal_pins("output")[0]
        bits = pins.get(pin, [])
        return bits[0] if bits else None

    def kind_of(instance, pin):
        cell = cells[netlist.instances[instance][0]]
        if cell.gate:
            return "gate" if pin in cell.pins_with("clock_gate_clock_pin", "true") else None
        if cell.is_buffer():
            return "buffer"
        if cell.memory:
            return "sram"
        if cell.flop:
            return "flop" if pin in cell.pins_with("clock", "true") else None
        if cell.latch:
            return "flop"
        if not cell.signal_pins("output"):
            return "passive"
        return None

    network = ClockNetwork()

    def assign(instance, name, branch=None):
        if instance in network.classes:
            raise CheckError(f"clock cell {instance} is reached twice, as {network.classes[instance]} and as {name}")
        network.classes[instance] = name
        if branch is not None:
            network.branches[instance] = branch

    def children(net):
        result = []
        for instance, pin in sinks_of(net):
            kind = kind_of(instance, pin)
            # An antenna diode on a clock wire draws only leakage, which stays
            # with logic and data.
            if kind == "passive":
                continue
            if kind is None:
                master = netlist.instances[instance][0]
                raise CheckError(f"clock net {net} reaches pin {pin} of {instance} ({master}), "
                                 f"which cannot be classed")
            result.append((instance, kind))
        return result

    # Ungated subtree below one net: buffers, gates and sinks in walk order
    def ungated(net):
        buffers, gates, sinks = [], [], []
        pending = [net]
        while pending:
            for instance, kind in children(pending.pop()):
                if kind == "buffer":
                    buffers.append(instance)
                    pending.append(output_of(instance))
                elif kind == "gate":
                    gates.append(instance)
                else:
                    sinks.append((instance, kind))
        return buffers, gates, sinks

    def sink_class(kind, gated):
        return "sram" if kind == "sram" else "gated_flop" if gated else "free_flop"

    # Everything below a branch gate belongs to its branch.
    def below_gate(gate, branch, level):
        buffers, gates, sinks = ungated(output_of(gate))
        for buffer in buffers:
            assign(buffer, "below" if level != "feed" else "feed", branch)
        for instance, kind in sinks:
            assign(instance, sink_class(kind, True), branch)
        for child in gates:
            if level == "feed":
                open_branch(child, "branch_gate")
            else:
                assign(child, "bank_gate", branch)
                below_gate(child, branch, "bank")

    def open_branch(gate, name):
        if FEED_GATE.search(gate) and name != "west":
            assign(gate, "feed")
            below_gate(gate, None, "feed")
            return
        branch = branch_name(gate)
        assign(gate, name, branch)
        below_gate(gate, branch, "branch")

    # core_clk: the root chain runs from the port to the first fan-out.
    net = CORE_CLOCK
    while True:
        reached = children(net)
        if len(reached) != 1 or reached[0][1] != "buffer":
            break
        assign(reached[0][0], "root")
        net = output_of(reached[0][0])

    for instance, kind in children(net):
        if kind == "gate":
            open_branch(instance, "west" if WEST_GATE.search(instance) else "branch_gate")
            continue
        if kind != "buffer":
            assign(instance, sink_class(kind, False))
            continue
        buffers, gates, sinks = ungated(output_of(instance))
        buffers.insert(0, instance)
        if PORT_BRANCH.search(instance):
            name = "port"
        elif any(WEST_GATE.search(gate) for gate in gates):
            name = "west"
        elif not gates:
            name = "root"
        else:
            name = "feed"
        for buffer in buffers:
            assign(buffer, name)
        for sink, sink_kind in sinks:
            assign(sink, sink_class(sink_kind, False))
        for gate in gates:
            open_branch(gate, "west" if name == "west" else "branch_gate")

    # hclk: every cell of its tree, gated or not
    pending = [BUS_CLOCK]
    while pending:
        for instance, kind in children(pending.pop()):
            if kind in ("buffer", "gate"):
                assign(instance, f"hclk_{kind}")
                pending.append(output_of(instance))
            else:
                assign(instance, "hclk_flop")

    # Every cell with a clock pin must be on one of the trees.
    for instance, (master, _) in netlist.instances.items():
        cell = cells[master]
        if instance not in network.classes and (cell.flop or cell.latch or cell.gate or cell.memory):
            raise CheckError(f"clock cell {instance} ({master}) is on neither clock tree, so it cannot be classed")
        network.classes.setdefault(instance, "logic")

    # Unit of each branch: the first name of most of its flip-flops
    for branch in set(network.branches.values()):
        if not branch.startswith("_"):
            continue
        units = collections.Counter(instance.split(".")[0].split("/")[0] for instance, owner in
                                    network.branches.items() if owner == branch and network.classes[instance]
                                    in ("gated_flop", "sram"))
        if units:
            network.branch_units[branch] = re.sub(r"\[\d+\]$", "", units.most_common(1)[0][0])
    return network


def class_power(network, powers):
    """Power of each class and of each branch, in W."""
    by_class = collections.Counter()
    by_branch = collections.Counter()
    counts = collections.Counter()
    for instance, name in network.classes.items():
        by_class[name] += powers[instance]
        counts[name] += 1
        if instance in network.branches:
            by_branch[network.branches[instance]] += powers[instance]
    return by_class, by_branch, counts


def print_split(runs, split, counts, network, by_branch, notes):
    print("Power by class, mW")
    print(f"{'class':30s} {'cells':>7s} " + " ".join(f"{run:>9s}" for run in runs))
    for key, label in CLASSES:
        print(f"{label:30s} {counts[key]:7d} " + " ".join(f"{split[run][key] * 1e3:9.3f}" for run in runs))
    print(f"{'total':30s} {sum(counts.values()):7d} "
          + " ".join(f"{sum(split[run].values()) * 1e3:9.3f}" for run in runs))
    print()
    print("Sums of classes, mW")
    for label, keys in GROUPS:
        print(f"{label:38s} " + " ".join(f"{sum(split[run][key] for key in keys) * 1e3:9.3f}" for run in runs))
    print()

    print("Power of each branch (its gates and everything below them), mW")
    print(f"{'branch':38s} " + " ".join(f"{run:>9s}" for run in runs))
    order = sorted(by_branch[runs[0]], key=lambda branch: (-by_branch["idle"].get(branch, 0.0), branch))
    for branch in order:
        label = f"{branch} ({network.branch_units[branch]})" if branch in network.branch_units else branch
        print(f"{label:38s} " + " ".join(f"{by_branch[run].get(branch, 0.0) * 1e3:9.3f}" for run in runs))
    print()
    for note in notes:
        print(f"note: {note}")


NOTES = (
    "the tool gives power per instance, not per pin, so a class of clock pins holds the whole power "
    "of its gates or flip-flops (data and enable pins and the nets they drive included), and a class "
    "of buffers holds the clock wires they drive",
    "a gate on the root network or below a feed gate is a branch gate and a gate below a branch gate "
    "is a bank gate, so the sample gates on the port branches count as branch gates",
    "the west feed holds its buffers and the clock pins of the gates on it, and the ungated network "
    "sum takes them whole",
)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def measured_split(netlist_path, db, folders):
    """Class split of the sign-off tool's power of each run, in W."""
    for name, path in (("netlist", netlist_path), ("database", db)):
        if not os.path.isfile(path):
            raise CheckError(f"{name} {path} is missing")
    db_digest = digest_file(db)
    measured = {run: measured_run(folders[run], run, db, db_digest) for run in RUNS}

    cells = read_liberty(kit_liberty())
    network = classify(read_netlist(netlist_path, "rake"), cells)

    split_power = {}
    by_branch = {}
    counts = None
    for run in RUNS:
        powers = measured[run]["instances"]
        missing = [instance for instance in network.classes if instance not in powers]
        extra = [instance for instance in powers if instance not in network.classes]
        if missing:
            raise CheckError(f"{folders[run]}/power/instances.tsv lacks {len(missing)} instances of the netlist, "
                             f"such as {missing[0]}, so it is truncated or of another netlist")
        if extra:
            raise CheckError(f"{folders[run]}/power/instances.tsv names {len(extra)} instances that the netlist "
                             f"lacks, such as {extra[0]}")
        split_power[run], by_branch[run], counts = class_power(network, powers)
    return dict(measured=measured, network=network, split=split_power, branches=by_branch, counts=counts)


def split(options):
    folders = {run: f"{options.measured}{run}" for run in RUNS}
    folders.update(pairs_of(options.report, "--report"))
    result = measured_split(options.netlist, options.db, folders)
    measured = result["measured"]
    split_power = result["split"]
    failures = []

    print(f"netlist       {options.netlist}")
    print(f"power         the sign-off tool's per instance, mode {measured['workload']['mode']}, "
          f"corner {measured['workload']['corner']}, from {', '.join(folders[run] for run in RUNS)}")
    print()
    print_split(RUNS, split_power, result["counts"], result["network"], result["branches"], NOTES)
    print()

    print("Totals against the tool's report, mW")
    print(f"{'run':10s} {'classes':>9s} {'report':>9s} {'error':>8s} {'SRAM':>9s} {'cells':>9s}")
    standard = {}
    for run in RUNS:
        figures = measured[run]["figures"]
        total = sum(split_power[run].values()) * 1e3
        error = (total - figures["power_mw"]) / figures["power_mw"] if figures["power_mw"] > 0 else float("inf")
        standard[run] = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
        print(f"{run:10s} {total:9.3f} {figures['power_mw']:9.3f} {100 * error:7.2f}% "
              f"{figures['macro_power_mw']:9.3f} {standard[run]:9.3f}")
        if abs(error) > TOLERANCE:
            failures.append(f"{run} classes add to {total:.3f} mW, the tool's report says "
                            f"{figures['power_mw']:.3f} mW")
    if standard["workload"] > 0:
        print(f"idle ratio    {100 * standard['idle'] / standard['workload']:.1f} % "
              f"(standard cells, {standard['idle']:.3f} of {standard['workload']:.3f} mW)")
        print(f"partial ratio {100 * standard['partial'] / standard['workload']:.1f} % "
              f"(standard cells, {standard['partial']:.3f} of {standard['workload']:.3f} mW)")
    else:
        failures.append("full-load standard-cell power is zero")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS power_split" if not failures else f"FAIL power_split: {'; '.join(failures)}")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of the three workloads by class.")
    parser.add_argument("--netlist", default="build/flow/final.v", help="routed netlist")
    parser.add_argument("--db", help="routed database that the tool measured (default: final.odb beside the netlist)")
    parser.add_argument("--measured", default="build/signoff/power_", metavar="PREFIX",
                        help="each run's sign-off folder is PREFIX followed by the run's name")
    parser.add_argument("--report", action="append", metavar="RUN=FOLDER",
                        help="take a run's power from this sign-off folder instead")
    options = parser.parse_args()
    os.chdir(ROOT)
    if options.db is None:
        options.db = os.path.join(os.path.dirname(options.netlist), "final.odb")
    try:
        return split(options)
    except CheckError as error:
        print(f"ERROR {error}")
        print("FAIL power_split: the split could not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
