#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_estimate.py  Gate-level power estimate before routing
# ------------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gating_share import CheckError, kit_liberty, read_liberty, read_netlist  # noqa: E402
from power_ratio import (BENCH_SCOPE, DUT_SCOPE, HARNESS_TOP, PARTIAL_LIMIT, RUNS, build_harness,  # noqa: E402
                         clock_periods, design_sources, digest, power_report, simulate, unescape)
from power_split import CLASSES, NOTES, class_power, classify, measured_split, print_split  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ROUTE_LIMIT    = 12.0
MIN_ANNOTATED  = 95.0
TOLERANCE      = 0.01
UNGATED        = ("root", "feed", "port", "west", "branch_gate", "free_flop", "hclk_buffer", "hclk_gate",
                  "hclk_flop")


# ------------------------------------------------------------------------------
# Netlist and cell models
# ------------------------------------------------------------------------------
def cached(target, key, command, environment, log, done):
    """Runs a command unless its target was made from the same inputs."""
    key_file = target + ".key"
    if os.path.isfile(target) and os.path.isfile(key_file) and open(key_file).read() == key:
        return
    if os.path.exists(target):
        os.remove(target)
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(target) or (done and done not in open(log).read()):
        raise CheckError(f"{command[0]} could not write {target}, see {log}")
    with open(key_file, "w") as handle:
        handle.write(key)


def write_netlist(db, out, threads):
    netlist = os.path.join(out, "netlist.v")
    script = os.path.join(ROOT, "flow", "power.tcl")
    environment = dict(os.environ, POWER_MODE="verilog", POWER_DB=db, POWER_VERILOG=netlist,
                       POWER_THREADS=str(threads))
    cached(netlist, digest([db, script, os.path.join(ROOT, "flow", "kit.tcl")]),
           ["openroad", "-no_init", "-exit", script], environment, os.path.join(out, "netlist.log"),
           "POWER netlist written")
    return netlist


def write_cell_models(out):
    # Yosys leaves out the clock gate, which has no function in the Liberty
    # file, and the bench harness supplies its latch model instead.
    models = os.path.join(out, "cells.v")
    liberty = kit_liberty()[0]
    command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"]
    cached(models, digest([liberty], " ".join(command)), command, dict(os.environ, TMPDIR="/tmp"),
           os.path.join(out, "cells.log"), None)
    return models


# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
SAIF_ENTRY = re.compile(r"^\s*\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")


def read_saif(path, window_start):
    """Toggle count and high time of every net of the design and of every
    pin of its cells. Verilator counts both from the dump's start to the end
    of the run, so the window also takes the last 0.3 us after the last
    soft-bit pair."""
    scope = [HARNESS_TOP, BENCH_SCOPE, DUT_SCOPE]
    nets = {}
    pins = {}
    stack = []
    duration = None
    scale = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(unescape(text.split(None, 1)[1]))
                continue
            if text == ")":
                if stack:
                    stack.pop()
                continue
            if text == "(NET":
                stack.append("NET")
                continue
            match = SAIF_ENTRY.match(text)
            if match and stack[-1:] == ["NET"]:
                owner = [name for name in stack if name != "NET"]
                entry = (int(match.group(4)), int(match.group(3)))
                name = unescape(match.group(1))
                if owner == scope:
                    nets[name] = entry
                elif owner[:-1] == scope:
                    pins[(owner[-1], name)] = entry
                continue
            found = re.fullmatch(r"\(DURATION (\d+)\)", text)
            if found:
                duration = int(found.group(1))
                continue
            found = re.fullmatch(r"\(TIMESCALE (\d+)(ps|ns|fs)\)", text)
            if found:
                scale = int(found.group(1)) * {"ps": 1e-3, "ns": 1.0, "fs": 1e-6}[found.group(2)]
                continue
            if text.startswith(("//", "(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER")):
                continue
            if text == "":
                continue
            raise CheckError(f"{path} line {number}: not understood")
    if stack:
        raise CheckError(f"{path}: ends inside {'/'.join(stack)}, so it is truncated")
    if duration is None or scale is None or not nets:
        raise CheckError(f"{path}: no duration, time scale or nets of {'/'.join(scope)}")
    length = duration * scale - window_start
    if length <= 0:
        raise CheckError(f"{path}: the run ends before its window starts")
    return nets, pins, length, scale


def pin_activity(netlist, clock_ports, saif):
    """Annotation lines for every pin of every cell and every input port."""
    nets, pins, length, scale = saif
    lines = []
    found = 0
    missing = []

    def activity(entry):
        toggles, high = entry
        return f"{toggles / length:.6e} {min(1.0, high * scale / length):.6f}"

    for port, direction in sorted(netlist.ports.items()):
        if direction != "input" or port in clock_ports:
            continue
        width = netlist.widths.get(port)
        bits = [port] if width is None else [f"{port}[{index}]" for index in range(min(width), max(width) + 1)]
        for bit in bits:
            if bit in nets:
                lines.append(f"annotate_port {{{bit}}} {activity(nets[bit])}")
            else:
                missing.append(bit)

    for instance, (_, connections) in sorted(netlist.instances.items()):
        for name, bits in sorted(connections.items()):
            for index, bit in enumerate(bits):
                pin = name if len(bits) == 1 else f"{name}[{len(bits) - 1 - index}]"
                while bit in netlist.aliases and bit not in nets:
                    bit = netlist.aliases[bit]
                if bit.startswith("const"):
                    lines.append(f"annotate_pin {{{instance}/{pin}}} 0 {bit[-1]}")
                    continue
                entry = pins.get((instance, pin), nets.get(bit))
                if entry is None:
                    missing.append(f"{instance}/{pin}")
                    continue
                lines.append(f"annotate_pin {{{instance}/{pin}}} {activity(entry)}")
                found += 1
    return lines, found, missing


def sram_read_pins(netlist, cells):
    """Pins on the SRAM read data and on the buffers that repeat it."""
    loads = {}
    for instance, (master, connections) in netlist.instances.items():
        for pin, bits in connections.items():
            if cells[master].pins[pin].get("direction") == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((instance, pin))
    pending = []
    pins = set()
    for instance, (master, connections) in netlist.instances.items():
        if cells[master].memory:
            for pin in cells[master].signal_pins("output"):
                bits = connections.get(pin, [])
                pending.extend(bits)
                pins.update(f"{instance}/{pin}[{len(bits) - 1 - index}]" for index in range(len(bits)))
    while pending:
        for instance, pin in loads.get(pending.pop(), []):
            pins.add(f"{instance}/{pin}")
            master, connections = netlist.instances[instance]
            if cells[master].is_buffer():
                output = cells[master].signal_pins("output")[0]
                pins.add(f"{instance}/{output}")
                pending.extend(connections[output])
    return pins


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def estimate(options):
    for name, path in (("database", options.db), ("constraints", options.sdc)):
        if not os.path.isfile(path):
            raise CheckError(f"{name} {path} is missing")
    os.makedirs(options.out, exist_ok=True)
    design = design_sources()
    periods, clock_of_port = clock_periods(options.sdc)

    netlist_file = write_netlist(os.path.abspath(options.db), options.out, options.threads)
    models = write_cell_models(options.out)
    binary = build_harness(design, options.out, options.threads, [models, netlist_file],
                           ("--trace-saif", "--trace-underscore"))
    with concurrent.futures.ThreadPoolExecutor(min(options.threads, len(RUNS))) as pool:
        futures = {run: pool.submit(simulate, binary, run, periods["core_clk"], options.out, "activity.saif")
                   for run in RUNS}
        runs = {run: future.result() for run, future in futures.items()}
    for run in RUNS:
        if runs[run]["verdict"] != "PASS":
            raise CheckError(f"bench run {run} on the netlist ended {runs[run]['verdict']}, so its activity "
                             f"cannot be trusted")

    cells = read_liberty(kit_liberty())
    netlist = read_netlist(netlist_file, "rake")
    network = classify(netlist, cells)

    activities = {}
    coverage = {}
    for run in RUNS:
        saif = read_saif(runs[run]["vcd"], runs[run]["start"])
        activities[run], found, missing = pin_activity(netlist, clock_of_port, saif)
        coverage[run] = (found, len(missing), saif[2])
        share = 100.0 * found / max(1, found + len(missing))
        if share < MIN_ANNOTATED:
            raise CheckError(f"{run}: the simulation gives activity to {share:.1f} % of the pins, less than "
                             f"{MIN_ANNOTATED:.0f} %, such as none to {missing[0]}")

    options.spef = None
    options.propagated = True
    with concurrent.futures.ThreadPoolExecutor(min(options.threads, len(RUNS))) as pool:
        futures = {run: pool.submit(power_report, run, activities[run], options, options.out, 1) for run in RUNS}
        reports = {run: future.result() for run, future in futures.items()}

    # --------------------------------------------------------------------------
    # Figures
    # --------------------------------------------------------------------------
    print(f"database      {options.db}")
    print("activity      gate-level simulation of the database's netlist in the bench, each run's sustained "
          "window")
    print("parasitics    estimated from placement, clocks propagated, typical corner (1.20 V, 25 C)")
    print()
    read_data = sram_read_pins(netlist, cells)
    print("Bench runs on the netlist")
    for run in RUNS:
        found, missing, length = coverage[run]
        report = reports[run]
        if report["unmatched"]:
            raise CheckError(f"{run}: {report['unmatched']} annotations matched no pin of the database")
        clock_pins = [pin for pin in report["dropped"] if network.classes.get(pin.rsplit("/", 1)[0]) in UNGATED]
        read_pins = [pin for pin in report["dropped"] if pin in read_data]
        outside = sorted(set(report["dropped"]) - set(clock_pins) - set(read_pins))
        if outside:
            raise CheckError(f"{run}: the tool dropped the activity of {len(outside)} pins, such as {outside[0]}")
        print(f"{run:10s} {runs[run]['verdict']:5s} window {runs[run]['start'] / 1e3:9.3f} us, "
              f"{length / 1e3:8.3f} us long; {found} pins annotated, {missing} without activity, "
              f"{len(clock_pins)} on ungated clocks, {len(read_pins)} on SRAM read data")
    print()

    split = {}
    branches = {}
    counts = None
    standard = {}
    for run in RUNS:
        powers = {unescape(name): power for name, power in reports[run]["instances"].items()}
        lacking = [instance for instance in network.classes if instance not in powers]
        if lacking:
            raise CheckError(f"{run}: the power report lacks {len(lacking)} instances, such as {lacking[0]}")
        physical = sum(power for name, power in powers.items() if name not in network.classes)
        split[run], branches[run], counts = class_power(network, powers)
        split[run]["logic"] += physical
        groups = reports[run]["groups"]
        total = groups["Total"][3]
        standard[run] = sum(groups[name][3] for name in ("Sequential", "Combinational", "Clock"))
        if abs(sum(split[run].values()) - total) > TOLERANCE * total:
            raise CheckError(f"{run}: the classes add to {sum(split[run].values()) * 1e3:.3f} mW, "
                             f"the report to {total * 1e3:.3f} mW")
    print_split(RUNS, split, counts, network, branches, NOTES)
    print("note: fill and decoupling cells count as logic")
    print()

    if options.measured:
        compare(options, split, standard)

    # --------------------------------------------------------------------------
    # Verdict
    # --------------------------------------------------------------------------
    full = standard["workload"]
    if full <= 0.0:
        raise CheckError("full-load standard-cell power is zero")
    idle = 100.0 * standard["idle"] / full
    partial = 100.0 * standard["partial"] / full
    print("Standard-cell power, mW: " + ", ".join(f"{run} {standard[run] * 1e3:.3f}" for run in RUNS))
    print(f"idle ratio    {idle:.1f} % of full load (routing needs at most {ROUTE_LIMIT:.0f} %)")
    print(f"partial ratio {partial:.1f} % of full load (required at most {PARTIAL_LIMIT:.0f} %)")
    verdict = "route" if idle <= ROUTE_LIMIT and partial <= PARTIAL_LIMIT else "do not route"
    print(f"ESTIMATE power_estimate: {verdict} (idle {idle:.1f} %, partial {partial:.1f} %)")
    return 0


def compare(options, split, standard):
    routed_db = os.path.join(os.path.dirname(options.routed), "final.odb")
    folders = {run: f"{options.measured}{run}" for run in RUNS}
    routed = measured_split(options.routed, routed_db, folders)
    print(f"Estimate against the sign-off tool's power of the routed design ({options.routed}), mW")
    header = " ".join(f"{run + ' est.':>13s} {'routed':>8s} {'error':>7s}" for run in RUNS)
    print(f"{'class':30s} {header}")

    def row(label, estimated, measured):
        cells = []
        for run in RUNS:
            error = f"{100 * (estimated[run] - measured[run]) / measured[run]:6.0f}%" if measured[run] > 1e-7 \
                else f"{'':>7s}"
            cells.append(f"{estimated[run] * 1e3:13.3f} {measured[run] * 1e3:8.3f} {error}")
        print(f"{label:30s} " + " ".join(cells))

    for key, label in CLASSES:
        row(label, {run: split[run][key] for run in RUNS}, {run: routed["split"][run][key] for run in RUNS})
    row("total", {run: sum(split[run].values()) for run in RUNS},
        {run: sum(routed["split"][run].values()) for run in RUNS})
    figures = routed["measured"]
    row("standard cells", standard, {run: (figures[run]["figures"]["power_mw"] - figures[run]["figures"]
                                           ["macro_power_mw"] - figures[run]["figures"]["pad_power_mw"]) / 1e3
                                     for run in RUNS})
    print()


def main():
    parser = argparse.ArgumentParser(description="Gate-level power estimate of a placed database with its clock tree.")
    parser.add_argument("--db", default="build/flow/8_cts.odb", help="database with its clock tree")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="functional constraints")
    parser.add_argument("--out", default="build/power_estimate", help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--measured", metavar="PREFIX",
                        help="compare with the sign-off runs in PREFIX followed by the run's name")
    parser.add_argument("--routed", help="routed netlist of those runs (default: final.v beside the database)")
    options = parser.parse_args()
    os.chdir(ROOT)
    if options.routed is None:
        options.routed = os.path.join(os.path.dirname(options.db), "final.v")
    try:
        return estimate(options)
    except CheckError as error:
        print(f"ERROR {error}")
        print("FAIL power_estimate: the estimate could not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
