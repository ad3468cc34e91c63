#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "layout" / "settings.tcl"
TARGET_PCT = 53.0


class CheckError(Exception):
    pass


# FLOW SETTINGS
def read_settings(names):
    script = f"source {{{SETTINGS}}}\n"
    script += "".join(f'puts "{name}\\t[join ${name} \\t]"\n' for name in names)
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        raise CheckError(f"cannot read {SETTINGS}: {run.stderr.strip()}")
    values = {}
    for line in run.stdout.splitlines():
        name, *items = line.split("\t")
        values[name] = items
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError(f"{SETTINGS} does not set {', '.join(missing)}")
    return values


def layout_lefs():
    settings = read_settings(["tech_lef", "cell_lefs", "macro_lefs"])
    return settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]


# LEF MACROS
# Each macro's class, size, output pins and pin shapes in microns, as {pin: [(layer, x1, y1, x2, y2)]}.
def read_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if line.startswith("MACRO "):
                macro = macros.setdefault(words[1], {"class": "", "size": None, "pins": {}, "outputs": set()})
            elif macro is None:
                continue
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin_name = words[1]
                pin = macro["pins"].setdefault(pin_name, [])
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                macro["outputs"].add(pin_name)
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin.append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and macro["pins"].get(words[1]) is pin:
                    pin = None
                elif words[1] in macros and macros[words[1]] is macro:
                    macro = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
    return macros


# DEF STATEMENTS
# The DEF as its header lines and, for each section, its statements joined into one string.
def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no DEF {path}")
    header = []
    sections = {}
    section = None
    statement = []
    for line in path.open():
        text = line.strip()
        if section is None:
            match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|NONDEFAULTRULES|BLOCKAGES|FILLS|GROUPS|REGIONS)\b", text)
            if match:
                section = match.group(1)
                sections[section] = []
            else:
                header.append(text)
            continue
        if text == f"END {section}":
            section = None
            continue
        if statement or text.startswith("- "):
            statement.append(text)
            if text.endswith(";"):
                sections[section].append(" ".join(statement))
                statement = []
    if section is not None or statement:
        raise CheckError(f"{path} ends inside its {section} section")
    units = [line for line in header if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS line")
    dbu = int(units[0].split()[3])
    return header, sections, dbu


def read_components(sections):
    if "COMPONENTS" not in sections:
        raise CheckError("the DEF has no COMPONENTS section")
    components = {}
    for statement in sections["COMPONENTS"]:
        words = statement.split()
        if len(words) < 3:
            raise CheckError(f"unreadable component: {statement[:120]}")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
        }
    return components


def die_polygon(header):
    lines = [line for line in header if line.startswith("DIEAREA")]
    if not lines:
        raise CheckError("the DEF has no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", lines[0])]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(points) < 4:
        raise CheckError(f"unreadable DIEAREA: {lines[0]}")
    return points


# CORE AREA
# The core is the die polygon shrunk by the margin on every edge. For a rectilinear outline that
# is the die area less perimeter x margin, plus margin squared for each convex corner and less
# it for each concave one.
def core_area(points, margin):
    count = len(points)
    twice_area = 0
    perimeter = 0
    for index in range(count):
        x1, y1 = points[index]
        x2, y2 = points[(index + 1) % count]
        if x1 != x2 and y1 != y2:
            raise CheckError(f"the die outline is not rectilinear at ({x1}, {y1})")
        twice_area += x1 * y2 - x2 * y1
        perimeter += abs(x2 - x1) + abs(y2 - y1)
    orientation = 1 if twice_area > 0 else -1
    convex = 0
    for index in range(count):
        xa, ya = points[index - 1]
        xb, yb = points[index]
        xc, yc = points[(index + 1) % count]
        turn = (xb - xa) * (yc - yb) - (yb - ya) * (xc - xb)
        if turn == 0:
            raise CheckError(f"the die outline has a straight vertex at ({xb}, {yb})")
        convex += 1 if turn * orientation > 0 else -1
    area = abs(twice_area) / 2
    return area - perimeter * margin + convex * margin * margin, area


def fail_report(report_path, error):
    name = Path(report_path).stem
    Path(report_path).write_text(f"{name}: FAIL\nerror: {error}\n")
    print(f"{name}: FAIL, {error}", file=sys.stderr)
    sys.exit(2)


def main(def_path, report_path):
    name = Path(report_path).stem
    settings = read_settings(["core_margin"])
    margin_um = float(settings["core_margin"][0])
    macros = read_macros(layout_lefs())
    header, sections, dbu = read_def(def_path)

    # OUTLINE
    points = die_polygon(header)
    margin = margin_um * dbu
    core, die = core_area(points, margin)
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    box = (max(xs) - min(xs) - 2 * margin) * (max(ys) - min(ys) - 2 * margin)
    core_um2 = core / dbu ** 2
    box_um2 = box / dbu ** 2

    # AREAS BY CLASS
    counts = {"cells": 0, "spares": 0, "taps": 0, "macros": 0, "fillers": 0}
    areas = dict.fromkeys(counts, 0.0)
    for instance, component in read_components(sections).items():
        macro = macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF macro {component['master']}")
        kind = macro["class"]
        if kind == "CORE SPACER":
            group = "fillers"
        elif kind == "CORE WELLTAP":
            group = "taps"
        elif kind.startswith("CORE"):
            group = "spares" if instance.startswith("spare_") else "cells"
        elif kind.startswith("BLOCK"):
            group = "macros"
        else:
            raise CheckError(f"{component['master']} has LEF class {kind}, which the check does not count")
        counts[group] += 1
        areas[group] += macro["size"][0] * macro["size"][1]
    if counts["cells"] == 0:
        raise CheckError("the DEF has no standard cells")
    used = areas["cells"] + areas["spares"] + areas["taps"] + areas["macros"]
    percent = 100.0 * used / core_um2
    percent_without_spares = 100.0 * (used - areas["spares"]) / core_um2
    box_percent = 100.0 * used / box_um2

    # REPORT
    if percent > TARGET_PCT + 1.0:
        standing = f"{percent - TARGET_PCT:.1f} points above the {TARGET_PCT:.0f}% target (a listed miss, reported only, so the check passes)"
    elif percent > TARGET_PCT:
        standing = f"{percent - TARGET_PCT:.2f} points above the {TARGET_PCT:.0f}% target, within the plan's one point (reported only)"
    else:
        standing = f"{TARGET_PCT - percent:.1f} points below the {TARGET_PCT:.0f}% target (reported only)"
    lines = [
        f"{name}: PASS",
        f"utilization {percent:.2f}% of the L-shaped core, {standing}",
        f"input {def_path}",
        f"die {die / dbu ** 2:.1f} um2 ({len(points)} vertices), core margin {margin_um} um, core {core_um2:.1f} um2",
        f"over the core's bounding box ({box_um2:.1f} um2): {box_percent:.2f}%",
        f"without the spare cells: {percent_without_spares:.2f}%",
        f"{'group':<26}{'count':>8}{'area um2':>12}",
        f"{'standard cells':<26}{counts['cells']:>8}{areas['cells']:>12.1f}",
        f"{'spare cells':<26}{counts['spares']:>8}{areas['spares']:>12.1f}",
        f"{'taps':<26}{counts['taps']:>8}{areas['taps']:>12.1f}",
        f"{'macros':<26}{counts['macros']:>8}{areas['macros']:>12.1f}",
        f"{'filler and decap, left out':<26}{counts['fillers']:>8}{areas['fillers']:>12.1f}",
    ]
    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: utilization.py DEF REPORT")
    try:
        main(*sys.argv[1:])
    except (CheckError, OSError, ValueError) as error:
        fail_report(sys.argv[2], error)
