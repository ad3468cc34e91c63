#!/usr/bin/env python3
"""List the windows that sign-off's DRC runs drew, and the markers found in each.

Usage: drc_windows.py FINAL.gds RUN_DIR [RUN_DIR ...]

Sign-off checks a large die on a sample of its windows (a grid over the die's bounding box, with
as many windows as squares of the size that sign-off's own description of its decks gives would
need, dividing the die evenly) and writes each sampled window's layout as drc/windowN.gds with
its markers in drc/windowN.lyrdb. Each window is placed on the grid by the middle of its cell shapes. The output
names each run's seed, its windows as column:row, the markers of each window and, at the end, which
windows of the notch edges, the notch corner and the macro channels were drawn by any run. A run
folder without windows, or a window whose place can't be read, stops the script with an error.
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


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    global WINDOW_UM
    WINDOW_UM = window_size()
    box, columns, rows = grid(Path(sys.argv[1]))
    drawn = set()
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
    print("\n".join(lines))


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
