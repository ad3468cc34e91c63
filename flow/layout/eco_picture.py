import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


class PictureError(Exception):
    pass


def fail(message):
    sys.exit(f"eco picture: {message}")


if len(sys.argv) not in (4, 5):
    fail("usage: eco_picture.py BASE.def CHANGE.def OUT.png [PATCH]")
base_path, change_path, png_path = sys.argv[1:4]
here = os.path.dirname(os.path.abspath(__file__))
patch_path = sys.argv[4] if len(sys.argv) == 5 else os.path.join(here, "..", "..", "eco", "patch.txt")
if not os.environ.get("FLOW_HOME"):
    fail("FLOW_HOME is not set")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
margin = 5.0

# KIT
sizes = {}
via_metals = {}
for lef in sorted(glob.glob(os.path.join(platform, "*.lef"))):
    master = None
    via = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
            master = None
        elif len(words) >= 2 and words[0] == "VIA":
            via = words[1]
            via_metals[via] = []
        elif via and len(words) >= 2 and words[0] == "END" and words[1] == via:
            via = None
        elif via and len(words) >= 2 and words[0] == "LAYER" and re.fullmatch(r"M\d+|Pad", words[1]):
            via_metals[via].append(words[1])
if not sizes or not via_metals:
    fail(f"no cell or via in the kit's LEF files under {platform}")


# DEF
# Only the sections that the picture needs are read: the units, the vias, the components and the
# wiring of each net. A net's wiring is kept as text and parsed only where the two files differ.
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise PictureError(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    marks = [text.find(mark) for mark in ("\nCOMPONENTS ", "\nEND COMPONENTS", "\nNETS ", "\nEND NETS")]
    if not units or min(marks) < 0 or not marks[0] < marks[1] < marks[2] < marks[3]:
        raise PictureError(f"{path}: no units line, or no whole COMPONENTS or NETS section")
    scale = int(units.group(1))

    vias = dict(via_metals)
    start, end = text.find("\nVIAS "), text.find("\nEND VIAS")
    if start >= 0 and end > start:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", text[start:end], re.S):
            vias[name] = sorted(set(re.findall(r"\b(M\d+|Pad)\b", body)), key=lambda metal: int(metal[1:]) if metal[1:].isdigit() else 99)

    components = text[marks[0]:marks[1]]
    nets = {}
    for chunk in re.split(r"\n\s*-\s+", text[text.index("\n", marks[2] + 1):marks[3]])[1:]:
        name = chunk.split(None, 1)[0]
        routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s", chunk)
        if not routed:
            nets[name] = ""
            continue
        wiring = chunk[routed.start():]
        other = re.search(r"\s\+\s+(?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]", wiring)
        nets[name] = (wiring[:other.start()] if other else wiring).rstrip().rstrip(";")
    if not nets:
        raise PictureError(f"{path}: the NETS section holds no net")
    return {"path": path, "scale": scale, "vias": vias, "components": components, "nets": nets}


# WIRING
# Each net's wiring as wire segments, vias and patches, in um.
orients = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def wiring(design, name):
    text = design["nets"].get(name, "")
    scale = design["scale"]
    segments, vias, patches = [], [], []
    for statement in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\sNEW\s", text):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        index = 1
        point = None
        kind = "point"
        while index < len(words):
            word = words[index]
            if word in ("TAPER",):
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word in ("RECT", "VIRTUAL"):
                kind = word
                index += 1
            elif word == "(":
                close = words.index(")", index) if ")" in words[index:] else -1
                values = words[index + 1:close]
                if close < 0 or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
                    raise PictureError(f"{design['path']}: net {name}: unread wiring '{statement.strip()}'")
                if kind == "RECT":
                    if point is None or len(values) != 4 or "*" in values:
                        raise PictureError(f"{design['path']}: net {name}: unread patch '{statement.strip()}'")
                    left, bottom, right, top = (int(value) / scale for value in values)
                    patches.append((layer, point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
                else:
                    if len(values) not in (2, 3) or (point is None and "*" in values[:2]):
                        raise PictureError(f"{design['path']}: net {name}: unread point '{statement.strip()}'")
                    x = point[0] if values[0] == "*" else int(values[0]) / scale
                    y = point[1] if values[1] == "*" else int(values[1]) / scale
                    if point is not None and kind == "point" and (x, y) != point:
                        segments.append((layer, point[0], point[1], x, y))
                    point = (x, y)
                kind = "point"
                index = close + 1
            elif word in orients and index > 1 and words[index - 1] not in ("(", ")"):
                index += 1
            else:
                metals = design["vias"].get(word)
                if point is None or not metals or layer not in metals:
                    raise PictureError(f"{design['path']}: net {name}: unread via '{word}' in '{statement.strip()}'")
                vias.append((word, point[0], point[1]))
                layer = metals[-1] if layer == metals[0] else metals[0]
                index += 1
    return sorted(segments), sorted(vias), sorted(patches)


def lengths(segments):
    result = {}
    for layer, x0, y0, x1, y1 in segments:
        result[layer] = result.get(layer, 0.0) + abs(x1 - x0) + abs(y1 - y0)
    return result


# COMPONENTS
def component(design, name):
    found = re.search(r"\n\s*-\s+" + re.escape(name) + r"\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", design["components"])
    if not found:
        return None
    return outline(design, *found.groups())


def outline(design, master, x, y, orient):
    if master not in sizes:
        return None
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(x) / design["scale"]
    bottom = int(y) / design["scale"]
    return master, db.DBox(left, bottom, left + width, bottom + height)


# PATCH
# Each connect line names an instance and one of its pins. Spare instances are the cells taken,
# and the others are the loads whose pins moved to a new net.
def read_patch(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PictureError(f"{path}: {error.strerror}")
    taken, moved = [], []
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] != "connect" or len(words) != 4:
            raise PictureError(f"{path}: unread line '{line}'")
        instance, pin = words[1], words[2]
        group = taken if instance.startswith("spare_") else moved
        entry = next((item for item in group if item[0] == instance), None)
        if entry is None:
            group.append((instance, [pin]))
        else:
            entry[1].append(pin)
    if not taken and not moved:
        raise PictureError(f"{path}: no connect line")
    return taken, moved


try:
    taken, moved = read_patch(patch_path)
    base = read_def(base_path)
    change = read_def(change_path)

    # CHANGED NETS
    changed = {}
    for name in sorted(set(base["nets"]) | set(change["nets"])):
        if base["nets"].get(name) == change["nets"].get(name):
            continue
        before, after = wiring(base, name), wiring(change, name)
        if before != after:
            changed[name] = (before, after)
    if not changed:
        raise PictureError(f"no net's wiring differs between {base_path} and {change_path}")

    # PATCH CELLS
    cells = {}
    for instance, _ in taken + moved:
        for design in (base, change):
            if component(design, instance) is None:
                raise PictureError(f"{design['path']}: patch cell {instance} not found, or its master has no size")
        cells[instance] = component(change, instance)
except PictureError as error:
    fail(error)

# FIGURES
print(f"eco picture: {len(changed)} nets whose wiring differs")
print(f"{'net':24s} {'DEF':8s} {'wire um':>8s} {'vias':>5s}  wire by layer (um)")
for name, (before, after) in changed.items():
    for label, (segments, vias, _) in (("base", before), ("change", after)):
        layers = lengths(segments)
        by_layer = ", ".join(f"{layer} {length:.2f}" for layer, length in sorted(layers.items()))
        print(f"{name if label == 'base' else '':24s} {label:8s} {sum(layers.values()):8.2f} {len(vias):5d}  {by_layer or 'none'}")

# WINDOW
window = db.DBox()
for before, after in changed.values():
    for segments, vias, patches in (before, after):
        for _, x0, y0, x1, y1 in segments + patches:
            window += db.DBox(x0, y0, x1, y1)
        for _, x, y in vias:
            window += db.DPoint(x, y)
for _, box in cells.values():
    window += box
window = window.enlarged(margin, margin)
print(f"eco picture: window ({window.left:.2f}, {window.bottom:.2f}) to ({window.right:.2f}, {window.top:.2f}) um, "
      f"{window.width():.2f} by {window.height():.2f} um")

# SCALE
# The picture is 900 pixels wide. Wires are drawn a few pixels wide, far wider than their metal,
# so that each shows at this zoom.
width_pixels = 900
per_um = width_pixels / window.width()
wire_um = 4.0 / per_um
text_um = 24.0 / per_um
label_um = 21.0 / per_um
pitch = 0.9  # character pitch of the stroke font, in text heights

# LAYERS
metal_colours = {"M1": "#8c564b", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728", "M5": "#9467bd",
                 "M6": "#ff7f0e", "M7": "#17becf", "M8": "#7f7f7f", "M9": "#bcbd22"}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
taken_layer = layout.layer(3, 0)
moved_layer = layout.layer(4, 0)
base_layer = layout.layer(5, 0)
via_layer = layout.layer(6, 0)
backing_layer = layout.layer(7, 0)
text_layer = layout.layer(8, 0)
taken_ring_layer = layout.layer(9, 0)
moved_ring_layer = layout.layer(10, 0)
frame_layer = layout.layer(11, 0)
ink_layer = layout.layer(12, 0)
cell_key_layer = layout.layer(13, 0)
for layer in sorted({segment[0] for _, after in changed.values() for segment in after[0]} - set(metal_colours)):
    metal_colours[layer] = "#7f7f7f"
metal_layers = {metal: layout.layer(20 + index, 0) for index, metal in enumerate(metal_colours)}


def text_box(string, x, y, size):
    return db.DBox(x - 0.3 * size, y - 0.5 * size, x + pitch * size * len(string) + 0.3 * size, y + 1.3 * size)


def text(string, x, y, size=text_um):
    label = db.DText(string, x, y)
    label.size = size
    top.shapes(text_layer).insert(label)


# CELLS
pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)[^;]*;", re.S)
for name, master, x, y, orient in pattern.findall(change["components"]):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or name in cells:
        continue
    placed = outline(change, master, x, y, orient)
    if placed and placed[1].overlaps(window):
        top.shapes(macro_layer if master.startswith("fakeram") else cell_layer).insert(placed[1] & window)

# WIRES
# Every wire and ring is kept as a box that the legend and the labels must not cover.
used = set()
obstacles = []
for before, after in changed.values():
    for _, x0, y0, x1, y1 in before[0]:
        top.shapes(base_layer).insert(db.DEdge(x0, y0, x1, y1))
        obstacles.append(db.DBox(x0, y0, x1, y1).enlarged(wire_um, wire_um))
    for layer, x0, y0, x1, y1 in after[0]:
        used.add(layer)
        path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], wire_um, wire_um / 2, wire_um / 2)
        top.shapes(metal_layers[layer]).insert(path)
        obstacles.append(db.DBox(x0, y0, x1, y1).enlarged(wire_um, wire_um))
    for _, x, y in after[1]:
        top.shapes(via_layer).insert(db.DBox(x, y, x, y).enlarged(wire_um * 0.7, wire_um * 0.7))

# PATCH CELLS
# Each patch cell is filled, and each group of patch cells closer than a ring's width is ringed
# and labelled, since a cell is only a few pixels wide at this zoom.
groups = []
for instance, (_, box) in sorted(cells.items(), key=lambda item: item[1][1].left):
    taken_cell = instance.startswith("spare_")
    top.shapes(taken_layer if taken_cell else moved_layer).insert(box)
    near = next((group for group in groups if group[0].enlarged(1.5, 1.5).overlaps(box) and group[2] == taken_cell), None)
    if near:
        near[0] += box
        near[1].append(instance)
    else:
        groups.append([box.dup(), [instance], taken_cell])
ring_um = 0.6
for box, names, taken_cell in groups:
    ring = db.DPolygon(box.enlarged(ring_um, ring_um))
    ring.insert_hole(box.enlarged(ring_um - 0.2, ring_um - 0.2))
    top.shapes(taken_ring_layer if taken_cell else moved_ring_layer).insert(ring)
    obstacles.append(box.enlarged(ring_um, ring_um))

# LEGEND
# The legend stands in the first corner of the window that no wire or ring crosses, else in a
# panel right of the window.
legend = [("heading", "Rerouted nets, by metal")]
legend += [("metal", metal) for metal in metal_colours if metal in used]
legend += [("base", "Same nets in the base"), ("gap", ""), ("heading", "Cells"), ("taken", "Spare cell taken"),
           ("moved", "Load whose pin moved"), ("cell", "Other cell"), ("gap", ""), ("scale", "5 um")]
swatch = 2.4 * text_um
step = 1.6 * text_um
legend_width = max(pitch * text_um * len(string) + (0 if kind == "heading" else swatch + 0.6 * text_um) for kind, string in legend) + 1.6 * text_um
legend_height = sum(0.6 * step if kind == "gap" else step for kind, _ in legend) + 1.0 * text_um
inset = 0.6
corners = [db.DBox(window.right - inset - legend_width, window.top - inset - legend_height, window.right - inset, window.top - inset),
           db.DBox(window.left + inset, window.top - inset - legend_height, window.left + inset + legend_width, window.top - inset),
           db.DBox(window.right - inset - legend_width, window.bottom + inset, window.right - inset, window.bottom + inset + legend_height),
           db.DBox(window.left + inset, window.bottom + inset, window.left + inset + legend_width, window.bottom + inset + legend_height)]
legend_box = next((corner for corner in corners if not any(corner.overlaps(box) for box in obstacles)), None)
target = window.dup()
if legend_box is None:
    legend_box = db.DBox(window.right + inset, window.top - legend_height, window.right + inset + legend_width, window.top)
    target += legend_box.enlarged(inset, 0)
top.shapes(backing_layer).insert(legend_box)
top.shapes(frame_layer).insert(legend_box)
obstacles.append(legend_box)

left = legend_box.left + 0.8 * text_um
row = legend_box.top - 1.6 * text_um
for kind, string in legend:
    middle = row + 0.4 * text_um
    if kind == "gap":
        row -= 0.6 * step
        continue
    if kind == "heading":
        text(string, left, row)
    elif kind == "scale":
        top.shapes(ink_layer).insert(db.DBox(left, middle - 0.04, left + 5.0, middle + 0.04))
        for x in (left, left + 5.0):
            top.shapes(ink_layer).insert(db.DBox(x - 0.04, middle - 0.3 * text_um, x + 0.04, middle + 0.3 * text_um))
        text(string, left + 5.0 + 0.6 * text_um, row)
    else:
        if kind == "metal":
            top.shapes(metal_layers[string]).insert(db.DPath([db.DPoint(left, middle), db.DPoint(left + swatch, middle)], 1.5 * wire_um))
        elif kind == "base":
            top.shapes(base_layer).insert(db.DEdge(left, middle, left + swatch, middle))
        else:
            layer = {"taken": taken_layer, "moved": moved_layer, "cell": cell_key_layer}[kind]
            top.shapes(layer).insert(db.DBox(left + 0.5 * text_um, middle - 0.5 * text_um, left + swatch - 0.5 * text_um, middle + 0.5 * text_um))
        text(string, left + swatch + 0.6 * text_um, row)
    row -= step

# LABELS
# Each group's label goes at the nearest place to its ring where it covers no wire, ring, legend
# or other label, with a leader line from the ring where it stands off.
def gap(first, second):
    across = max(0.0, first.left - second.right, second.left - first.right)
    along = max(0.0, first.bottom - second.top, second.bottom - first.top)
    return (across ** 2 + along ** 2) ** 0.5


pins = dict(taken + moved)
for box, names, taken_cell in groups:
    string = ", ".join(name if taken_cell else f"{name} {' '.join(pins[name])}" for name in names)
    ring = box.enlarged(ring_um, ring_um)
    places = []
    for across in range(-40, 41):
        for along in range(-40, 41):
            x = ring.center().x + 0.4 * across - text_box(string, 0, 0, label_um).width() / 2
            y = ring.center().y + 0.4 * along
            place = text_box(string, x, y, label_um)
            if window.contains(place.p1) and window.contains(place.p2):
                places.append((gap(place, ring), abs(along), x, y, place))
    chosen = next((place for place in sorted(places, key=lambda item: item[:2])
                   if not any(place[4].overlaps(other) for other in obstacles)), None)
    if chosen is None:
        fail(f"no free place in the window for the label of {string}")
    _, _, x, y, place = chosen
    text(string, x, y, label_um)
    top.shapes(backing_layer).insert(place)
    obstacles.append(place)
    if gap(place, ring) > 0.3:
        start = db.DPoint(min(max(place.center().x, ring.left), ring.right), min(max(place.center().y, ring.bottom), ring.top))
        finish = db.DPoint(min(max(start.x, place.left), place.right), min(max(start.y, place.bottom), place.top))
        top.shapes(ink_layer).insert(db.DPath([start, finish], 0.06))

# PICTURE
# Texts are drawn in the stroke font at their own size, in the text colour. The text layer's
# frame is white, since the view marks each text's origin with a dot in that colour.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "3")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)


def add(layer, colour, dither, frame=None, width=1, style=None):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    if style is not None:
        properties.line_style = style
    view.insert_layer(view.end_layers(), properties)


# Later layers are drawn over earlier ones.
add(cell_layer, "#ffffff", 1, "#c8c8c8")
add(macro_layer, "#2b2b2b", 0, "#000000")
add(backing_layer, "#ffffff", 0)
add(frame_layer, "#ffffff", 1, "#707070")
add(cell_key_layer, "#ffffff", 1, "#c8c8c8", 2)
add(taken_layer, "#ffd21f", 0, "#8a6d00")
add(moved_layer, "#ff8cc6", 0, "#a0306a")
add(base_layer, "#505050", 1, "#505050", 2, 2)
for metal, colour in metal_colours.items():
    add(metal_layers[metal], colour, 0)
add(via_layer, "#000000", 0)
add(taken_ring_layer, "#f0b800", 0, "#8a6d00")
add(moved_ring_layer, "#ff5fae", 0, "#a0306a")
add(ink_layer, "#000000", 0)
add(text_layer, "#000000", 0, "#ffffff", 5)
view.max_hier()
height_pixels = round(target.height() * per_um)
if os.path.exists(png_path):
    os.remove(png_path)
view.save_image_with_options(png_path, round(target.width() * per_um), height_pixels, 0, 2, 0, target, False)
if not os.path.isfile(png_path):
    fail(f"{png_path} was not written")
print(f"eco picture: wrote {png_path}, {round(target.width() * per_um)} by {height_pixels} pixels")
