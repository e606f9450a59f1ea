#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# density.py  Kit density deck on the block GDS
# ------------------------------------------------------------------------------
"""Usage: density.py --gds GDS --run RUN_DIR --report REPORT [--top rake] [--threads 3]

Runs the kit's KLayout density deck (run_drc.py --density_only) on the block
GDS with its results in RUN_DIR, reads the deck's log and its marker database
completely, counts the metal plates that have no slit, and writes the per-rule
table to REPORT. --reuse reads a finished run in RUN_DIR again without running
the deck.

Exit status 0 when no rule fails, 1 when one fails, and 2 when the deck cannot
run or its log or marker database holds anything that is not understood.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
KIT       = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
DECK_DIR  = KIT / "libs.tech" / "klayout" / "tech" / "drc"
RUNNER    = DECK_DIR / "run_drc.py"
RULES     = KIT / "libs.tech" / "klayout" / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json"
DEFAULTS  = DECK_DIR / "rule_decks" / "sg13g2_tech_default.json"
TIMEOUT   = 3 * 3600

# TopMetal2 belongs to the chip, and the block may draw nothing on it, fill
# included. Its minimum density can only be met by the top.
CHIP_LAYERS = ("TopMetal2",)

# ------------------------------------------------------------------------------
# Density rules of the deck
# ------------------------------------------------------------------------------
# rule: (kind, scope, layer, limit key in the kit's rule values)
# kind "min" can be met by fill, "max" cannot be repaired by the top, and
# "slit" is a slit density inside a wide plate of the block's own metal.
DENSITY_RULES = {
    "AFil.g":  ("min", "global", "Activ", "AFil_g"),
    "AFil.g1": ("max", "global", "Activ", "AFil_g1"),
    "AFil.g2": ("min", "window", "Activ", "AFil_g2"),
    "AFil.g3": ("max", "window", "Activ", "AFil_g3"),
    "GFil.g":  ("min", "global", "GatPoly", "GFil_g"),
    "M1.j":    ("min", "global", "Metal1", "M1_j"),
    "M1.k":    ("max", "global", "Metal1", "M1_k"),
}
for number in range(2, 6):
    DENSITY_RULES[f"M{number}.j"] = ("min", "global", f"Metal{number}", "Mn_j")
    DENSITY_RULES[f"M{number}.k"] = ("max", "global", f"Metal{number}", "Mn_k")
for number in range(1, 6):
    DENSITY_RULES[f"M{number}Fil.h"] = ("min", "window", f"Metal{number}", "MFil_h")
    DENSITY_RULES[f"M{number}Fil.k"] = ("max", "window", f"Metal{number}", "MFil_k")
DENSITY_RULES.update({
    "TM1.c": ("min", "global", "TopMetal1", "TM1_c"),
    "TM1.d": ("max", "global", "TopMetal1", "TM1_d"),
    "TM2.c": ("min", "global", "TopMetal2", "TM2_c"),
    "TM2.d": ("max", "global", "TopMetal2", "TM2_d"),
    "LBE.i": ("max", "global", "LBE", "LBE_i"),
})
for abbreviation, layer in (("M1", "Metal1"), ("M2", "Metal2"), ("M3", "Metal3"), ("M4", "Metal4"),
                            ("M5", "Metal5"), ("TM1", "TopMetal1"), ("TM2", "TopMetal2")):
    DENSITY_RULES[f"Slt.i_{abbreviation}"] = ("slit", "plate", layer, "Slt_i")

LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE")


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Deck run
# ------------------------------------------------------------------------------
def run_deck(gds, top, run_dir, threads):
    if not gds.is_file():
        raise CannotRun(f"no GDS {gds}")
    if not RUNNER.is_file():
        raise CannotRun(f"no density deck runner {RUNNER}")

    # A stale database must never be read as this run's. Only a folder that
    # an earlier run of this check left is emptied.
    if run_dir.exists():
        if any(run_dir.iterdir()) and not (run_dir / "runner.log").is_file():
            raise CannotRun(f"{run_dir} is not a run folder of this check, and is left as it is")
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True)

    command = [sys.executable, str(RUNNER), f"--path={gds.resolve()}",
               f"--topcell={top}", f"--run_dir={run_dir.resolve()}", "--density_only", f"--density_thr={threads}"]
    start = time.monotonic()
    with open(run_dir / "runner.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the deck ran past {TIMEOUT} s")
    seconds = time.monotonic() - start
    (run_dir / "runner.status").write_text(f"{status} {seconds:.1f}\n")
    return status, seconds


def runner_result(run_dir):
    try:
        status, seconds = (run_dir / "runner.status").read_text().split()
        text = (run_dir / "runner.log").read_text()
    except (OSError, ValueError) as error:
        raise CannotRun(f"no finished deck run in {run_dir}: {error}")
    status = int(status)

    # The runner gives 1 both for markers and for a crash of klayout, so a 1
    # counts only with its own verdict line.
    if status == 1 and "Violated rules are" not in text:
        raise CannotRun(f"the deck runner ended with status 1 and no verdict, see {run_dir / 'runner.log'}")
    if status not in (0, 1):
        raise CannotRun(f"the deck runner ended with status {status}, see {run_dir / 'runner.log'}")
    return status, float(seconds)


# ------------------------------------------------------------------------------
# Deck log
# ------------------------------------------------------------------------------
LOG_PREFIX   = re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : (.*)$")
LOG_RULE     = re.compile(r"^Executing rule (\S+)$")
LOG_DENSITY  = re.compile(r"^(\w+)\s+Density % = \s*([0-9.]+)%")
LOG_AREA     = re.compile(r"^Total area of the design is ([0-9.]+) um\^2\.$")
LOG_SOURCE   = re.compile(r"^(Using prBoundary \(189/0\)|Using EdgeSeal.boundary \(39/4\)|No prBoundary found\. Using layout extent)")
AREA_SOURCES = {"Using prBoundary (189/0)": "prBoundary 189/0",
                "Using EdgeSeal.boundary (39/4)": "EdgeSeal boundary 39/4",
                "No prBoundary found. Using layout extent": "extent of the layout"}
LOG_FINISHED = re.compile(r"^KLayout DRC run for density table completed in ([0-9.]+) seconds$")


def read_deck_log(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"no deck log: {error}")
    executed = []
    density = {}
    area = None
    source = None
    finished = False
    for line in lines:
        match = LOG_PREFIX.match(line)
        if not match:
            continue
        message = match.group(1).strip()
        if (rule := LOG_RULE.match(message)):
            executed.append(rule.group(1))
        elif (layer := LOG_DENSITY.match(message)):
            density[layer.group(1)] = float(layer.group(2))
        elif (total := LOG_AREA.match(message)):
            area = float(total.group(1))
        elif (chosen := LOG_SOURCE.match(message)):
            source = AREA_SOURCES[chosen.group(1)]
        elif LOG_FINISHED.match(message):
            finished = True
    if not finished:
        raise CannotRun(f"{path}: the deck did not finish")
    if area is None or source is None:
        raise CannotRun(f"{path}: no block area")
    missing = [layer for layer in LAYERS if layer not in density]
    if missing:
        raise CannotRun(f"{path}: no density of {', '.join(missing)}")
    return executed, density, area, source


# ------------------------------------------------------------------------------
# Marker database
# ------------------------------------------------------------------------------
# Every value of an item must be one of these. A density marker is the window
# or the block outline with the deck's figures as text lines, and a slit marker
# the plate with the areas of slit (agate) and metal (ametal) of its check.
SHAPE        = re.compile(r"^polygon: \((-?[0-9.]+,-?[0-9.]+;)*-?[0-9.]+,-?[0-9.]+(/(-?[0-9.]+,-?[0-9.]+;?)+)*\)$")
TITLE        = re.compile(r"^text: '(Global Density Violation|Local Density Window Violation)'$")
FIGURE       = re.compile(r"^text: '(\w+)\s+: (.*)'$")
NUMBER       = r"(-?[0-9]+\.[0-9]+)"
FIGURE_FORMS = {
    "chip_bbox_um":    re.compile(rf"^\({NUMBER},{NUMBER}\) - \({NUMBER},{NUMBER}\)$"),
    "window_bbox_um":  re.compile(rf"^\({NUMBER},{NUMBER}\) - \({NUMBER},{NUMBER}\)$"),
    "chip_area_um2":   re.compile(rf"^{NUMBER}$"),
    "window_area_um2": re.compile(rf"^{NUMBER}$"),
    "layer_area_um2":  re.compile(rf"^{NUMBER}$"),
    "ratio_percent":   re.compile(rf"^{NUMBER}$"),
    "limit_percent":   re.compile(rf"^{NUMBER} \((min|max)\)$"),
    "gap_percent":     re.compile(rf"^{NUMBER} \((below|above) limit\)$"),
    "area_gap_um2":    re.compile(rf"^{NUMBER}$"),
}
SLIT_FIGURE  = re.compile(r"^\[#(agate|ametal|max_ratio|ratio)\] float: (-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?)$")
MARKER_TAGS  = {"tags", "category", "cell", "visited", "multiplicity", "comment", "image", "values"}


class Marker:
    def __init__(self):
        self.shapes = 0
        self.figures = {}


def read_item(item, number, top, path):
    name = (item.findtext("category") or "").strip().strip("'")
    where = f"{path}: item {number} ({name})"
    extra = {child.tag for child in item} - MARKER_TAGS
    if extra:
        raise CannotRun(f"{where} has {', '.join(sorted(extra))}, not understood")
    if (item.findtext("cell") or "").strip() != top:
        raise CannotRun(f"{where} is not in cell {top}")
    marker = Marker()
    title = None
    values = item.find("values")
    for value in (values if values is not None else []):
        text = (value.text or "").strip()
        if SHAPE.match(text):
            marker.shapes += 1
        elif (match := SLIT_FIGURE.match(text)):
            if match.group(1) in marker.figures:
                raise CannotRun(f"{where}: {text[:80]!r} given twice")
            marker.figures[match.group(1)] = (match.group(2),)
        elif (match := TITLE.match(text)):
            title = match.group(1)
        elif (match := FIGURE.match(text)) and match.group(1) in FIGURE_FORMS:
            key, figure = match.groups()
            form = FIGURE_FORMS[key].match(figure)
            if not form or key in marker.figures:
                raise CannotRun(f"{where}: {text[:80]!r} not understood")
            marker.figures[key] = form.groups()
        else:
            raise CannotRun(f"{where}: value {text[:80]!r} not understood")
    if marker.shapes != 1:
        raise CannotRun(f"{where} has {marker.shapes} shapes")
    return name, title, marker


def read_markers(path, top, limits):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read marker database {path}: {error}")
    if root.tag != "report-database" or (root.findtext("top-cell") or "").strip() != top:
        raise CannotRun(f"{path}: not a marker database of {top}")

    categories = set()
    for category in root.iterfind("categories/category"):
        name = (category.findtext("name") or "").strip().strip("'")
        if len(category.findall("categories/category")):
            raise CannotRun(f"{path}: category {name} has subcategories")
        if name not in DENSITY_RULES:
            raise CannotRun(f"{path}: category {name!r} is not a density rule of this check")
        categories.add(name)

    markers = {name: [] for name in DENSITY_RULES}
    for number, item in enumerate(root.iterfind("items/item"), 1):
        name, title, marker = read_item(item, number, top, path)
        where = f"{path}: item {number} ({name})"
        if name not in categories:
            raise CannotRun(f"{where} is in no category of the database")
        kind, scope, _, key = DENSITY_RULES[name]

        # Every marker must carry all of its figures, with the kit's limit and
        # a ratio on the failing side.
        if kind == "slit":
            if title or set(marker.figures) != {"agate", "ametal", "max_ratio", "ratio"}:
                raise CannotRun(f"{where}: slit figures not understood")
            slit, metal = float(marker.figures["agate"][0]), float(marker.figures["ametal"][0])
            if abs(float(marker.figures["max_ratio"][0]) * float(limits[key]) - 1) > 1e-6 or metal <= 0:
                raise CannotRun(f"{where}: slit limit is not the kit's")
            ratio = 100 * slit / metal
            if ratio >= 100 * float(limits[key]):
                raise CannotRun(f"{where}: slit density {ratio:.2f} % is not below its limit")
            markers[name].append((ratio, float(limits[key]) * metal - slit))
            continue
        wanted = {"global": "Global Density Violation", "window": "Local Density Window Violation"}[scope]
        box = "chip_bbox_um" if scope == "global" else "window_bbox_um"
        area = "chip_area_um2" if scope == "global" else "window_area_um2"
        needed = {box, area, "layer_area_um2", "ratio_percent", "limit_percent", "gap_percent", "area_gap_um2"}
        if title != wanted or set(marker.figures) != needed:
            raise CannotRun(f"{where}: figures not understood")
        ratio = float(marker.figures["ratio_percent"][0])
        limit, side = float(marker.figures["limit_percent"][0]), marker.figures["limit_percent"][1]
        if side != kind or abs(limit - 100 * float(limits[key])) > 0.001:
            raise CannotRun(f"{where}: limit {limit} % ({side}) is not the kit's")
        if (kind == "min" and ratio >= limit) or (kind == "max" and ratio <= limit):
            raise CannotRun(f"{where}: ratio {ratio} % is not past its limit")
        markers[name].append((ratio, float(marker.figures["area_gap_um2"][0])))

    read = sum(len(found) for found in markers.values())
    present = len(list(root.iter("item")))
    if read != present:
        raise CannotRun(f"{path}: {read} of {present} items read")
    return markers


# ------------------------------------------------------------------------------
# Plates without a slit
# ------------------------------------------------------------------------------
# The deck checks Slt.i by the ratio of slit to plate on each plate that holds
# a slit, so a plate with none gives no marker. Plates are counted here with
# the deck's own definition, metal that survives an opening of 35 um.
METALS = {"Slt.i_M1": (8, 0), "Slt.i_M2": (10, 0), "Slt.i_M3": (30, 0), "Slt.i_M4": (50, 0),
          "Slt.i_M5": (67, 0), "Slt.i_TM1": (126, 0), "Slt.i_TM2": (134, 0)}
SLIT_DATATYPE = 24


def plates_without_slit(gds, top, limits, threads):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun(f"no KLayout module for the plate count: {error}")
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise CannotRun(f"cannot read {gds} for the plate count: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise CannotRun(f"{gds} has no cell {top}")
    store = db.DeepShapeStore()
    store.threads = threads
    half = int(round(0.5 * float(limits["Slt_i_w"]) / layout.dbu))

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(cell.begin_shapes_rec(index), store)

    plates = {}
    for rule, (layer, datatype) in METALS.items():
        wide = region(layer, datatype).sized(-half).sized(half)
        plates[rule] = (wide.count(), wide.not_interacting(region(layer, SLIT_DATATYPE)).count())
    return plates


# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
def kit_limits():
    # The deck takes the defaults and lets the kit's own values override them.
    limits = {}
    for path in (DEFAULTS, RULES):
        try:
            limits.update(json.loads(path.read_text())["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            raise CannotRun(f"cannot read rule values {path}: {error}")
    return limits


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def judge(markers, plates):
    failed = []
    to_fill = []
    chip_only = []
    for rule, found in markers.items():
        kind, _, layer, _ = DENSITY_RULES[rule]
        if kind == "slit" and plates[rule][1]:
            failed.append(rule)
            continue
        if not found:
            continue
        if kind == "min" and layer in CHIP_LAYERS:
            chip_only.append(rule)
        elif kind == "min":
            to_fill.append(rule)
        else:
            failed.append(rule)
    return failed, to_fill, chip_only


def counted(count):
    return f"{count} marker" if count == 1 else f"{count} markers"


def summary(rules, markers, plates=None):
    count = sum(len(markers[rule]) for rule in rules)
    text = f"{counted(count):>11} in {', '.join(rules) if rules else 'no rule'}"
    bare = sum(plates[rule][1] for rule in rules if rule in plates) if plates else 0
    return text + (f", and {bare} plate{'' if bare == 1 else 's'} without a slit" if bare else "")


def write_report(path, arguments, seconds, area, source, density, limits, markers, plates):
    failed, to_fill, chip_only = judge(markers, plates)
    lines = [
        f"GDS            {arguments.gds}",
        f"top cell       {arguments.top}",
        f"deck           {RUNNER} --density_only --density_thr={arguments.threads}",
        f"run folder     {arguments.run}",
        f"deck run time  {seconds:.0f} s",
        f"block area     {area:.1f} um2 ({source})",
        "",
        "Rules of the deck. Block % is the layer's density over the whole block, and worst %",
        "the marker furthest past its limit (for a slit rule, slit area over plate area).",
        "Gap um2 is the largest area of layer or slit that one marker lacks, or for a",
        "maximum has in excess.",
        "",
        f"{'rule':<11} {'kind':<4} {'scope':<6} {'layer':<9} {'limit %':>7} {'block %':>7} "
        f"{'markers':>7} {'worst %':>7} {'gap um2':>9}  result",
    ]
    for rule, (kind, scope, layer, key) in DENSITY_RULES.items():
        found = markers[rule]
        worst = gap = ""
        if found:
            ratios = [ratio for ratio, _ in found]
            worst = f"{(max(ratios) if kind == 'max' else min(ratios)):.2f}"
            gap = f"{max(area_gap for _, area_gap in found):.0f}"
        block = f"{density[layer]:.2f}" if kind != "slit" else "-"
        if rule in failed:
            result = "FAIL"
        elif not found:
            result = "pass"
        elif rule in chip_only:
            result = "chip layer"
        else:
            result = "to be filled"
        lines.append(f"{rule:<11} {kind:<4} {scope:<6} {layer:<9} {100 * float(limits[key]):7.2f} {block:>7} "
                     f"{len(found):7d} {worst:>7} {gap:>9}  {result}")
    lines += [
        "",
        "Plates wider than 35 um, counted by this check with the deck's opening, because",
        "the deck marks a plate only when it holds a slit:",
        "",
        f"{'rule':<11} {'layer':<9} {'plates':>7} {'without slit':>13}",
        *[f"{rule:<11} {DENSITY_RULES[rule][2]:<9} {plates[rule][0]:7d} {plates[rule][1]:13d}" for rule in METALS],
    ]
    failing = failed + to_fill
    lines += [
        "",
        f"maximum density and slit  {summary(failed, markers, plates)}",
        f"to be filled              {summary(to_fill, markers)}",
        f"chip layer, top fills     {summary(chip_only, markers)}",
        "",
        "Rule applied. A maximum-density or slit marker and a plate without a slit fail,",
        "because the top can neither take metal out of the block nor cut slits into it.",
        "A minimum-density marker can be met by fill. It fails as well, because the",
        "flow has no fill stage and the SG13G2 Layout Rules (section 5.18, note 2)",
        "require the filler before tape-out without leaving it to the top. TopMetal2",
        "belongs to the chip and the block may draw nothing on it, so the TopMetal2",
        "minimum is left to the top.",
        "",
        f"{'FAIL' if failing else 'PASS'} density: the block fails {len(failing)} of {len(DENSITY_RULES)} rules",
    ]
    path.write_text("\n".join(lines) + "\n")
    return failed, to_fill


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Kit density deck on the block GDS.")
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", default="rake")
    parser.add_argument("--run", type=Path, required=True, help="run folder of the deck, emptied first")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--reuse", action="store_true", help="read a finished run again")
    arguments = parser.parse_args()

    # A report is only ever left by a run that was read in full.
    arguments.report.unlink(missing_ok=True)
    arguments.report.parent.mkdir(parents=True, exist_ok=True)

    try:
        if not arguments.reuse:
            run_deck(arguments.gds, arguments.top, arguments.run, arguments.threads)
        status, seconds = runner_result(arguments.run)
        stem = f"{arguments.gds.stem}_{arguments.top}_density"
        executed, density, area, source = read_deck_log(arguments.run / f"{stem}.log")
        unknown = sorted(set(executed) - set(DENSITY_RULES))
        if unknown:
            raise CannotRun(f"the deck ran rules that this check does not know: {', '.join(unknown)}")
        skipped = [rule for rule in DENSITY_RULES if rule not in executed]
        if skipped:
            raise CannotRun(f"the deck did not run {', '.join(skipped)}")
        limits = kit_limits()
        markers = read_markers(arguments.run / f"{stem}.lyrdb", arguments.top, limits)
        if (status == 1) != any(markers.values()):
            raise CannotRun(f"the runner's status {status} does not agree with the marker database")
        plates = plates_without_slit(arguments.gds, arguments.top, limits, arguments.threads)
    except CannotRun as error:
        print(f"DENSITY CANNOT RUN: {error}")
        return 2

    failed, to_fill = write_report(arguments.report, arguments, seconds, area, source, density, limits, markers,
                                   plates)
    print(arguments.report.read_text(), end="")
    for rule in failed:
        kind, _, layer, _ = DENSITY_RULES[rule]
        if kind == "slit" and plates[rule][1]:
            print(f"DENSITY FAIL: {rule} slit rule on {layer}, {plates[rule][1]} of {plates[rule][0]} plates "
                  "wider than 35 um have no slit")
        if markers[rule]:
            print(f"DENSITY FAIL: {rule} {kind} rule on {layer}, {counted(len(markers[rule]))}")
    for rule in to_fill:
        print(f"DENSITY FAIL: {rule} min rule on {DENSITY_RULES[rule][2]}, {counted(len(markers[rule]))} "
              "to be filled, and the flow has no fill stage")
    return 1 if failed or to_fill else 0


if __name__ == "__main__":
    sys.exit(main())
