#!/usr/bin/env python3
"""List the windows that sign-off's DRC runs drew, and the markers found in each.

Usage: drc_windows.py FINAL.gds RUN_DIR [RUN_DIR ...] [--changed-from BASE.def --base BASE_RUN_DIR ...]

Sign-off checks a large die on a sample of its windows (a grid over the die's bounding box, with
as many windows as squares of the size that sign-off's own description of its decks gives would
need, dividing the die evenly) and writes each sampled window's layout as drc/windowN.gds with
its markers in drc/windowN.lyrdb. Each window is placed on the grid by the middle of its cell shapes. The output
names each run's seed, its windows as column:row, the markers of each window and, at the end, which
windows of the notch edges, the notch corner and the macro channels were drawn by any run. A run
folder without windows, or a window whose place can't be read, stops the script with an error.

For a metal-only change, --changed-from names the base's final DEF. The nets whose wiring differs
from it are listed with the windows that their wires cross, each with the runs that drew it and
its markers by rule, beside the markers of the same window in the base's runs (--base).
"""
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

class WindowError(Exception):
    pass


# WINDOW SIZE
def window_size():
    text = subprocess.run(["signoff", "help", "decks"], capture_output=True, text=True, check=True).stdout
    sizes = set(re.findall(r"windows of (\d+(?:\.\d+)?) um", text))
    if len(sizes) != 1:
        raise WindowError(f"sign-off's description of its decks gives {len(sizes)} window sizes, not one")
    return float(sizes.pop())


WINDOW_UM = None


# DIE GRID
def grid(gds):
    layout = db.Layout()
    layout.read(str(gds))
    box = layout.top_cell().dbbox()
    columns = math.ceil(box.width() / WINDOW_UM)
    rows = math.ceil(box.height() / WINDOW_UM)
    return box, columns, rows


# Sign-off divides the die evenly into as many windows as squares of its size would need. Over
# 40 windows of one run, the shapes of each fell in one cell of that grid, and not in squares of
# the nominal size laid from the die's corner.
def square(box, columns, rows, x, y):
    column = min(int((x - box.left) / (box.width() / columns)), columns - 1)
    row = min(int((y - box.bottom) / (box.height() / rows)), rows - 1)
    return column, row


# WINDOWS
# Shapes near the window are written whole, so long wires reach far beyond it. The median of the
# shapes' centres lies inside the window.
def window_centre(gds):
    layout = db.Layout()
    layout.read(str(gds))
    xs, ys = [], []
    for index in layout.layer_indexes():
        for shape in layout.top_cell().shapes(index).each():
            box = shape.dbbox()
            if box.width() < 2.0 and box.height() < 2.0:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        raise WindowError(f"{gds} holds no small shape to place it by")
    xs.sort()
    ys.sort()
    return xs[len(xs) // 2], ys[len(ys) // 2]


# MARKERS
# Sign-off lists every marker of the drawn windows in drc/violations.txt, one a line: the rule and
# the marker's box in um. Its report says which rules it judged.
def markers(run, box, columns, rows):
    listing = run / "drc" / "violations.txt"
    if not listing.is_file():
        raise WindowError(f"{listing} not found")
    found = {}
    for line in listing.read_text().splitlines():
        rule, *numbers = line.split()
        if len(numbers) != 4:
            raise WindowError(f"{listing}: unread line '{line}'")
        x0, y0, x1, y1 = map(float, numbers)
        place = square(box, columns, rows, (x0 + x1) / 2, (y0 + y1) / 2)
        found.setdefault(place, {})
        found[place][rule] = found[place].get(rule, 0) + 1
    return found


# CHANGED NETS
def net_statements(path):
    nets = {}
    inside = False
    current = []
    for line in Path(path).open():
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text == "END NETS":
            break
        if not inside:
            continue
        if text.startswith("- "):
            current = [text]
        else:
            current.append(text)
        if text.endswith(";") and current:
            nets[current[0].split()[1]] = " ".join(current)
            current = []
    if not nets:
        raise WindowError(f"{path} has no NETS section")
    return nets


# Each wire point of a changed net, and the middle of each segment, places it in a window.
def changed_windows(base_def, final_def, box, columns, rows):
    base = net_statements(base_def)
    final = net_statements(final_def)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(final_def).read_text()[:4000]).group(1))
    changed = sorted(name for name in set(base) | set(final) if base.get(name) != final.get(name))
    windows = {}
    for name in changed:
        wiring = final.get(name, "").split(" + ", 1)
        points = []
        previous = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", wiring[1] if len(wiring) > 1 else ""):
            px = previous[0] if x == "*" and previous else float(x) / units if x != "*" else None
            py = previous[1] if y == "*" and previous else float(y) / units if y != "*" else None
            if px is None or py is None:
                continue
            if previous:
                points.append(((px + previous[0]) / 2, (py + previous[1]) / 2))
            points.append((px, py))
            previous = (px, py)
        for x, y in points:
            windows.setdefault(square(box, columns, rows, x, y), set()).add(name)
    return changed, windows


def main():
    arguments = sys.argv[1:]
    base_def = None
    base_runs = []
    if "--changed-from" in arguments:
        at = arguments.index("--changed-from")
        base_def = arguments[at + 1]
        rest = arguments[at + 2:]
        arguments = arguments[:at]
        if not rest or rest[0] != "--base":
            sys.exit(__doc__)
        base_runs = [Path(run) for run in rest[1:]]
    if len(arguments) < 2:
        sys.exit(__doc__)
    sys.argv = [sys.argv[0]] + arguments
    global WINDOW_UM
    WINDOW_UM = window_size()
    box, columns, rows = grid(Path(sys.argv[1]))
    drawn = set()
    drawn_by = {}
    markers_by_run = {}
    lines = [f"die {box.width():.3f} x {box.height():.3f} um, {columns} columns by {rows} rows of windows "
             f"({box.width() / columns:.3f} by {box.height() / rows:.3f} um, from a size of {WINDOW_UM:g} um)"]
    for run in map(Path, sys.argv[2:]):
        windows = sorted((run / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
        if not windows:
            raise WindowError(f"{run}/drc holds no window")
        found = markers(run, box, columns, rows)
        places = []
        for gds in windows:
            place = square(box, columns, rows, *window_centre(gds))
            count = sum(found.get(place, {}).values())
            places.append(f"{place[0]}:{place[1]} {count}")
            drawn.add(place)
            drawn_by.setdefault(place, []).append(run.name)
        markers_by_run[run.name] = found
        lines.append(f"run {run.name}: {len(windows)} windows, {sum(sum(rules.values()) for rules in found.values())} markers"
                     + "; window and its marker count: " + ", ".join(places))
        totals = {}
        for rules in found.values():
            for rule, count in rules.items():
                totals[rule] = totals.get(rule, 0) + count
        lines.append(f"run {run.name}: markers by rule: " + ", ".join(f"{rule} {count}" for rule, count in sorted(totals.items())))
    lines.append(f"windows drawn by any run: {len(drawn)} of {columns * rows}")
    for label, squares in sorted(wanted(box, columns, rows).items()):
        missing = sorted(squares - drawn)
        lines.append(f"{label}: {len(squares)} windows, {len(squares) - len(missing)} drawn"
                     + (f", not drawn {' '.join(f'{c}:{r}' for c, r in missing)}" if missing else ""))
    if base_def:
        lines += change_lines(base_def, base_runs, box, columns, rows, drawn_by, markers_by_run)
    print("\n".join(lines))


def change_lines(base_def, base_runs, box, columns, rows, drawn_by, markers_by_run):
    changed, windows = changed_windows(base_def, Path(sys.argv[1]).with_name("final.def"), box, columns, rows)
    base_drawn = {}
    base_markers = {}
    for run in base_runs:
        found = markers(run, box, columns, rows)
        for gds in (run / "drc").glob("window*.gds"):
            place = square(box, columns, rows, *window_centre(gds))
            base_drawn.setdefault(place, []).append(run.name)
            base_markers.setdefault(place, {})
            for rule, count in found.get(place, {}).items():
                base_markers[place][rule] = max(base_markers[place].get(rule, 0), count)
    lines = [f"nets whose wiring differs from {base_def}: {len(changed)} ({', '.join(changed)})",
             f"windows that their wires cross: {len(windows)}"]
    for place in sorted(windows):
        runs = drawn_by.get(place, [])
        label = f"  {place[0]}:{place[1]} ({', '.join(sorted(windows[place]))})"
        if not runs:
            lines.append(f"{label}: not drawn")
            continue
        rules = {}
        for run in runs:
            for rule, count in markers_by_run[run].get(place, {}).items():
                rules[rule] = max(rules.get(rule, 0), count)
        base = base_markers.get(place) if place in base_drawn else None
        base_text = "not drawn in the base's runs" if base is None else \
            "base " + (", ".join(f"{rule} {count}" for rule, count in sorted(base.items())) or "no marker")
        lines.append(f"{label}: drawn by {', '.join(runs)}; "
                     + (", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) or "no marker")
                     + f"; {base_text}")
    missing = [place for place in windows if place not in drawn_by]
    lines.append(f"windows of the changed nets drawn: {len(windows) - len(missing)} of {len(windows)}")
    return lines


# WINDOWS OF INTEREST
# The notch corner comes from the layout settings, the ATS pins and the macro channels (the gaps
# between facing SRAM pin edges) from the final DEF.
def wanted(box, columns, rows):
    settings = Path(__file__).resolve().parent.parent / "flow" / "layout" / "settings.tcl"
    values = dict(re.findall(r"^set (notch_x|notch_y) ([\d.]+)$", settings.read_text(), re.M))
    if len(values) != 2:
        raise WindowError(f"{settings} does not set the notch corner")
    result = {"notch corner": {square(box, columns, rows, float(values["notch_x"]), float(values["notch_y"]))}}
    definition = Path(sys.argv[1]).with_name("final.def")
    if not definition.is_file():
        raise WindowError(f"{definition} not found beside the GDS")
    text = definition.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.findall(r"- (ats_\S+) \+ NET .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.S)
    if len(pins) != 54:
        raise WindowError(f"{definition}: {len(pins)} ATS pins found, 54 expected")
    result["ATS pins on the notch edges"] = {square(box, columns, rows, int(x) / units, int(y) / units) for _, x, y in pins}
    result["macro channels"] = channels(box, columns, rows, text, units)
    return result


def channels(box, columns, rows, text, units):
    macros = []
    sizes = {}
    for name, master, x, y, orient in re.findall(r"- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text):
        if master not in sizes:
            lef = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef" / f"{master}.lef"
            found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read_text())
            if not found:
                raise WindowError(f"{lef} gives no size")
            sizes[master] = (float(found.group(1)), float(found.group(2)))
        macros.append((int(x) / units, int(y) / units, sizes[master]))
    if len(macros) != 20:
        raise WindowError(f"{definition}: {len(macros)} SRAMs found, 20 expected")
    result = set()
    for x, y, (w, h) in macros:
        for other_x, other_y, (other_w, _) in macros:
            gap = other_x - (x + w)
            if abs(other_y - y) < 1.0 and 4.0 < gap < 20.0:
                for k in range(int(h)):
                    result.add(square(box, columns, rows, x + w + gap / 2, y + k + 0.5))
    if not result:
        raise WindowError("no channel found between the SRAMs")
    return result


if __name__ == "__main__":
    try:
        main()
    except (WindowError, OSError, KeyError, subprocess.CalledProcessError, ElementTree.ParseError, AttributeError) as error:
        sys.exit(f"drc_windows: {error}")
