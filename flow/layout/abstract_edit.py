import re
import sys

# The abstract closes every layer over the whole bounding box, the notch included, so the parent
# could neither place the translation cache there nor route over it. LEF has no outline but the
# rectangle, and ASAP7's technology LEF has no OVERLAP layer, so the notch is cut out of every
# obstruction instead.
#
# The abstract also repeats some pin shapes as obstructions of the same size on the pin's layer.
# With those, a parent's router found no access point on 14 ATS pins once every pin was
# connected, so they are dropped. The pin shape still stands for that metal.

lef_path, def_path = sys.argv[1], sys.argv[2]

# NOTCH FROM THE DIE OUTLINE
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
outline = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
if not outline:
    sys.exit(f"{def_path}: no DIEAREA")
points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", outline.group(1))]
xs = sorted({x for x, _ in points})
ys = sorted({y for _, y in points})
inner = [(x, y) for x, y in points if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
missing = [(x, y) for x in (xs[0], xs[-1]) for y in (ys[0], ys[-1]) if (x, y) not in points]
if len(points) != 6 or len(inner) != 1 or len(missing) != 1:
    sys.exit(f"{def_path}: the die is not an L with one notch")
(ix, iy), (mx, my) = inner[0], missing[0]
notch = (min(ix, mx) / units, min(iy, my) / units, max(ix, mx) / units, max(iy, my) / units)


def outside_notch(box):
    x0, y0, x1, y1 = box
    nx0, ny0, nx1, ny1 = notch
    if x1 <= nx0 or x0 >= nx1 or y1 <= ny0 or y0 >= ny1:
        return [box]
    pieces = [
        (x0, y0, x1, min(y1, ny0)),
        (x0, max(y0, ny1), x1, y1),
        (x0, max(y0, ny0), min(x1, nx0), min(y1, ny1)),
        (max(x0, nx1), max(y0, ny0), x1, min(y1, ny1)),
    ]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


# PIN SHAPES
rect = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
lef_lines = open(lef_path).read().splitlines()
pin_shapes = set()
layer = None
inside_pin = False
for line in lef_lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        inside_pin = True
    elif words[:1] == ["END"] and inside_pin and len(words) == 2:
        inside_pin = False
    elif inside_pin and words[:1] == ["LAYER"]:
        layer = words[1]
    match = rect.match(line) if inside_pin else None
    if match:
        pin_shapes.add((layer, tuple(round(float(value), 4) for value in match.groups()[1:])))

# OBSTRUCTIONS
# A layer whose obstructions all lay in the notch loses its LAYER line too.
output = []
layer_line = None
inside_obstruction = False
cut = 0
dropped = 0
for line in lef_lines:
    if line.strip() == "OBS":
        inside_obstruction = True
    elif inside_obstruction and line.strip() == "END":
        inside_obstruction = False
        layer_line = None
    elif inside_obstruction and line.strip().startswith("LAYER "):
        layer_line = line
        layer = line.split()[1]
        continue
    match = rect.match(line) if inside_obstruction else None
    if match is None:
        output.append(line)
        continue
    box = tuple(float(value) for value in match.groups()[1:])
    if (layer, tuple(round(value, 4) for value in box)) in pin_shapes:
        dropped += 1
        continue
    pieces = outside_notch(box)
    if pieces != [box]:
        cut += 1
    for piece in pieces:
        if layer_line is not None:
            output.append(layer_line)
            layer_line = None
        output.append(match.group(1) + "RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in piece) + " ;")
open(lef_path, "w").write("\n".join(output) + "\n")
print(f"abstract edit: {cut} obstructions cut at the notch from ({notch[0]:g}, {notch[1]:g}), "
      f"{dropped} of a pin's shape dropped")
if cut == 0:
    sys.exit("abstract edit: no obstruction reaches the notch, so the abstract step has changed")
