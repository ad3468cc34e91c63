#!/usr/bin/env python3
import re
import sys
from collections import Counter
from pathlib import Path

from utilization import CheckError, fail_report, layout_lefs, read_components, read_def, read_macros, read_settings

CLOCK_PORTS = ("clk", "pclk")
TRUNK_LAYERS = ("M6", "M7")
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


# TREE CELLS
# The clock input pins of buffers, inverters, clock gates and the test clock mux
def clock_inputs(instance, master):
    if re.match(r"(BUF|INV)", master):
        return {"A"}
    if master.startswith("ICG"):
        return {"CLK"}
    if master.startswith("AO22") and instance.replace("\\", "").endswith("u_clock_mux.u_select"):
        return {"A1", "A2", "B1", "B2"}
    return None


# LAYERS AND VIAS
# Routing layers in order with their default widths and minimum areas, and each via's metal
# rectangles by layer, all in database units.
def read_tech(tech_lef, dbu):
    layers = []
    widths = {}
    areas = {}
    vias = {}
    block = None
    name = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if line.startswith(("LAYER ", "VIA ")) and block is None:
            block, name, layer = words[0], words[1], None
            if block == "VIA":
                vias[name] = {}
        elif words == ["END", name]:
            block = name = None
        elif block == "LAYER" and words[:2] == ["TYPE", "ROUTING"] and name not in layers:
            layers.append(name)
        elif block == "LAYER" and words[0] == "WIDTH" and len(words) == 3 and name not in widths:
            widths[name] = round(float(words[1]) * dbu)
        elif block == "LAYER" and words[0] == "AREA" and len(words) == 3:
            areas[name] = round(float(words[1]) * dbu * dbu)
        elif block == "VIA" and words[0] == "LAYER":
            layer = words[1]
        elif block == "VIA" and words[0] == "RECT" and layer is not None:
            vias[name].setdefault(layer, []).append(tuple(round(float(value) * dbu) for value in words[1:5]))
    return layers, {layer: widths[layer] for layer in layers if layer in widths}, areas, vias


def def_via_metal(statement):
    tokens = statement.replace("(", " ").replace(")", " ").replace(";", " ").split()
    name = tokens[1]
    if "VIARULE" not in tokens:
        metal = {}
        for match in re.finditer(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            metal.setdefault(match.group(1), []).append(tuple(int(value) for value in match.groups()[1:]))
        if "POLYGON" in tokens:
            raise CheckError(f"via {name} has a polygon, which is not handled")
        return name, metal

    # GENERATED VIA
    counts = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
              "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
    values = {"ROWCOL": ["1", "1"], "ORIGIN": ["0", "0"], "OFFSET": ["0"] * 4}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or tokens[index + 1] not in counts:
            raise CheckError(f"unreadable via {name} near {' '.join(tokens[index:index + 4])}")
        keyword = tokens[index + 1]
        values[keyword] = tokens[index + 2:index + 2 + counts[keyword]]
        index += 2 + counts[keyword]
    for keyword in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if keyword not in values:
            raise CheckError(f"via {name} has no {keyword}")
    cut_x, cut_y = map(int, values["CUTSIZE"])
    space_x, space_y = map(int, values["CUTSPACING"])
    rows, columns = map(int, values["ROWCOL"])
    origin_x, origin_y = map(int, values["ORIGIN"])
    enclosure = list(map(int, values["ENCLOSURE"]))
    offset = list(map(int, values["OFFSET"]))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = values["LAYERS"]
    metal = {}
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        metal[layer] = [(x - half_x - enclose_x, y - half_y - enclose_y, x + half_x + enclose_x, y + half_y + enclose_y)]
    return name, metal


def via_table(tech_vias, via_statements, layers):
    shapes = dict(tech_vias)
    for statement in via_statements:
        name, metal = def_via_metal(statement)
        shapes[name] = metal
    table = {}
    for name, metal in shapes.items():
        found = sorted(layers.index(layer) for layer in metal if layer in layers)
        if len(found) == 2:
            table[name] = {"bottom": layers[found[0]], "top": layers[found[1]], "metal": metal}
    return table


def nondefault_widths(statements):
    rules = {}
    for statement in statements:
        rule = statement.split()[1]
        rules[rule] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}
    return rules


# PIN SHAPES IN DATABASE UNITS
def place_rect(rect, origin, orientation, size):
    x1, y1, x2, y2 = rect
    x, y = origin
    width, height = size
    if orientation == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orientation == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orientation == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orientation == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    raise CheckError(f"orientation {orientation} is not handled")


def port_shapes(statements):
    shapes = {}
    for statement in statements:
        name = statement.split()[1]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place is None:
            continue
        origin = (int(place.group(1)), int(place.group(2)))
        for layer, *corners in re.findall(
                r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            x1, y1, x2, y2 = map(int, corners)
            shapes.setdefault(name, []).append((layer, place_rect((x1, y1, x2, y2), origin, place.group(3), (0, 0))))
    return shapes


# NET WIRING
# Each piece is a dict with its kind (wire, patch or via), its layer or via name and its points:
# a wire runs between two points, each with its end extension or None for the default, a patch
# is a rectangle and a via sits at a point. After a via the wire goes on in the via's other layer.
def wiring_pieces(statement, vias):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    pieces = []
    index = 0
    wiring = False
    layer = None
    last = None
    rule = None

    def point():
        nonlocal index
        if tokens[index] != "(":
            raise CheckError(f"unreadable point near {' '.join(tokens[index:index + 6])}")
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        index = end + 1
        return values

    def start(name):
        nonlocal layer, last, rule
        layer, last, rule = name, None, ""

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            wiring = tokens[index + 1] in WIRING_KEYWORDS
            index += 2 if wiring else 1
            if wiring:
                start(tokens[index])
                index += 1
            continue
        if not wiring or token == ";":
            index += 1
            continue
        if token == "NEW":
            start(tokens[index + 1])
            index += 2
        elif token == "TAPER":
            rule = None
            index += 1
        elif token == "TAPERRULE":
            rule = tokens[index + 1]
            index += 2
        elif token == "MASK":
            index += 2
        elif token == "(":
            values = point()
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if last is not None:
                if last[0] != x and last[1] != y:
                    raise CheckError(f"diagonal wire from ({last[0]} {last[1]}) to ({x} {y})")
                pieces.append({"kind": "wire", "layer": layer, "rule": rule, "ends": (last, (x, y, extension))})
            last = (x, y, extension)
        elif token == "RECT":
            index += 1
            x1, y1, x2, y2 = map(int, point())
            pieces.append({"kind": "patch", "layer": layer, "rect": (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)})
        elif token == "VIRTUAL":
            index += 1
            values = point()
            last = (int(values[0]), int(values[1]), None)
        elif token in vias:
            via = vias[token]
            if layer not in (via["bottom"], via["top"]):
                raise CheckError(f"via {token} does not touch {layer}")
            pieces.append({"kind": "via", "layer": token, "at": (last[0], last[1])})
            layer = via["top"] if layer == via["bottom"] else via["bottom"]
            index += 1
        else:
            raise CheckError(f"unreadable wiring token {token!r} near {' '.join(tokens[max(index - 4, 0):index + 4])}")
    return pieces


# GEOMETRY
def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covered(rect, cover):
    remaining = [rect]
    for x1, y1, x2, y2 in cover:
        left = []
        for a1, b1, a2, b2 in remaining:
            if not overlaps((a1, b1, a2, b2), (x1, y1, x2, y2)):
                left.append((a1, b1, a2, b2))
                continue
            if a1 < x1:
                left.append((a1, b1, x1, b2))
            if x2 < a2:
                left.append((x2, b1, a2, b2))
            if b1 < y1:
                left.append((max(a1, x1), b1, min(a2, x2), y1))
            if y2 < b2:
                left.append((max(a1, x1), y2, min(a2, x2), b2))
        remaining = left
        if not remaining:
            return True
    return not remaining


def via_metal(via, layer, at):
    return [(x1 + at[0], y1 + at[1], x2 + at[0], y2 + at[1]) for x1, y1, x2, y2 in via["metal"][layer]]


def wire_rect(piece, width):
    (x1, y1, start_extension), (x2, y2, end_extension) = piece["ends"]
    half = width / 2
    first = half if start_extension is None else start_extension
    second = half if end_extension is None else end_extension
    if (x1, y1) > (x2, y2):
        x1, y1, x2, y2, first, second = x2, y2, x1, y1, second, first
    if y1 == y2:
        return (x1 - first, y1 - half, x2 + second, y2 + half)
    return (x1 - half, y1 - first, x2 + half, y2 + second)


def main(def_path, report_path):
    name = Path(report_path).stem
    lefs = layout_lefs()
    tech_lef = read_settings(["tech_lef"])["tech_lef"][0]
    macros = read_macros(lefs)
    header, sections, dbu = read_def(def_path)
    layers, widths, areas, tech_vias = read_tech(tech_lef, dbu)
    for layer in TRUNK_LAYERS:
        if layer not in layers:
            raise CheckError(f"no routing layer {layer} in {tech_lef}")
    low = layers[:layers.index(TRUNK_LAYERS[0])]
    high = set(layers[layers.index(TRUNK_LAYERS[-1]) + 1:])
    components = read_components(sections)
    vias = via_table(tech_vias, sections.get("VIAS", []), layers)
    rules = nondefault_widths(sections.get("NONDEFAULTRULES", []))
    ports = port_shapes(sections.get("PINS", []))
    if "NETS" not in sections:
        raise CheckError("the DEF has no NETS section")

    # CONNECTIVITY
    nets = {}
    net_of = {}
    for statement in sections["NETS"]:
        net_name = statement.split()[1]
        head = statement.split(" + ")[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[net_name] = {"connections": connections, "statement": statement}
        for connection in connections:
            net_of[connection] = net_name

    # CLOCK NETS
    # From each clock port through the tree cells' clock inputs to their outputs.
    pending = []
    for port in CLOCK_PORTS:
        if ("PIN", port) not in net_of:
            raise CheckError(f"no net on the clock port {port}")
        pending.append(net_of[("PIN", port)])
    clock_nets = set()
    while pending:
        net_name = pending.pop()
        if net_name in clock_nets:
            continue
        clock_nets.add(net_name)
        for instance, pin in nets[net_name]["connections"]:
            if instance == "PIN":
                continue
            master = components[instance]["master"]
            inputs = clock_inputs(instance, master)
            if inputs and pin in inputs:
                for output in macros[master]["outputs"]:
                    if (instance, output) in net_of:
                        pending.append(net_of[(instance, output)])

    # TRUNK NETS
    trunk_nets = []
    for net_name in sorted(clock_nets):
        connections = nets[net_name]["connections"]
        if all(instance == "PIN" or clock_inputs(instance, components[instance]["master"]) is not None
               for instance, pin in connections):
            trunk_nets.append(net_name)
    if not trunk_nets:
        raise CheckError("no trunk net found")

    # WIRING
    length = dict.fromkeys(TRUNK_LAYERS, 0)
    tapered_length = dict.fromkeys(TRUNK_LAYERS, 0)
    low_length = {layer: [0, 0] for layer in low}
    pin_count = 0
    stack_count = 0
    stack_vias = 0
    stack_patches = 0
    offending = []
    without_rule = []
    for net_name in trunk_nets:
        statement = nets[net_name]["statement"]
        net_rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        net_rule = net_rule.group(1) if net_rule else None
        if net_rule != "clock_trunk":
            without_rule.append(net_name)
        pieces = wiring_pieces(statement, vias)
        if not pieces:
            raise CheckError(f"trunk net {net_name} has no wiring")

        # PIN SHAPES
        pins = []
        for instance, pin in nets[net_name]["connections"]:
            if instance == "PIN":
                shapes = ports.get(pin)
                if not shapes:
                    raise CheckError(f"no shape for the port {pin}")
                pins.append(shapes)
                continue
            component = components[instance]
            macro = macros[component["master"]]
            if component["place"] is None or pin not in macro["pins"] or not macro["pins"][pin]:
                raise CheckError(f"no placed shape for {instance}/{pin}")
            x, y, orientation = component["place"]
            size = (round(macro["size"][0] * dbu), round(macro["size"][1] * dbu))
            pins.append([(layer, place_rect(tuple(round(value * dbu) for value in rect), (x, y), orientation, size))
                         for layer, *rect in macro["pins"][pin]])
        pin_count += len(pins)

        # VIA STACKS
        # A via below the trunk layers joins a pin's stack when its bottom metal overlaps the pin's
        # shape on that layer or the top metal of a via of the stack one layer down. Each stack
        # keeps its metal by layer (the pin's shapes and its vias' rectangles) and its vias' metal.
        low_vias = [piece for piece in pieces if piece["kind"] == "via" and vias[piece["layer"]]["bottom"] in low]
        for piece in low_vias:
            via = vias[piece["layer"]]
            for layer in (via["bottom"], via["top"]):
                if layer not in via["metal"]:
                    raise CheckError(f"via {piece['layer']} has no metal on {layer}")
        stacks = []
        for shapes in pins:
            metal = {}
            via_metal_by_layer = {}
            for layer, rect in shapes:
                metal.setdefault(layer, []).append(rect)
            members = 0
            for level in low:
                landing = list(metal.get(level, []))
                for piece in low_vias:
                    via = vias[piece["layer"]]
                    if piece.get("stacked") or via["bottom"] != level:
                        continue
                    bottom = via_metal(via, level, piece["at"])
                    if any(overlaps(rect, other) for rect in bottom for other in landing):
                        piece["stacked"] = True
                        members += 1
                        top = via_metal(via, via["top"], piece["at"])
                        for layer, rects in ((level, bottom), (via["top"], top)):
                            metal.setdefault(layer, []).extend(rects)
                            via_metal_by_layer.setdefault(layer, []).extend(rects)
            if members:
                stack_count += 1
                stack_vias += members
            stacks.append((metal, via_metal_by_layer))

        # PIECES
        for piece in pieces:
            kind = piece["kind"]
            if kind == "via":
                via = vias[piece["layer"]]
                below, above = via["bottom"] in low, via["top"] in high
                label = f"{via['bottom']}-{via['top']}"
                box = (*piece["at"], *piece["at"])
                if piece.get("stacked"):
                    continue
            else:
                layer = label = piece["layer"]
                below, above = layer in low, layer in high
                if kind == "wire":
                    (x1, y1, _), (x2, y2, _) = piece["ends"]
                    box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    span = box[2] - box[0] + box[3] - box[1]
                    rule = piece["rule"] or net_rule
                    if piece["rule"] and rule not in rules:
                        raise CheckError(f"no rule {rule} for a wire of {net_name}")
                    width = widths[layer] if piece["rule"] is None else rules.get(rule, {}).get(layer, widths[layer])
                    metal = wire_rect(piece, width)
                    if layer in length:
                        length[layer] += span
                        if piece["rule"] is None:
                            tapered_length[layer] += span
                else:
                    box = metal = piece["rect"]
                if below:
                    inside = any(covered(metal, stack.get(layer, [])) for stack, _ in stacks)
                    if kind == "wire":
                        low_length[layer][0 if inside else 1] += span
                    if inside:
                        continue

                    # The router adds a patch where a via landing falls short of the layer's
                    # minimum area. Via metal has area of its own, so a patch that large is not one.
                    area = (metal[2] - metal[0]) * (metal[3] - metal[1])
                    landed = any(overlaps(metal, rect) for _, landing in stacks for rect in landing.get(layer, []))
                    if kind == "patch" and area < areas.get(layer, 0) and landed:
                        stack_patches += 1
                        continue
            if below or above:
                offending.append((net_name, kind, label, box, piece))

    # REPORT
    def um(value):
        return value / dbu

    counts = Counter((kind, label) for _, kind, label, _, _ in offending)
    verdict = "PASS" if not offending else "FAIL"
    lines = [
        f"{name}: {verdict}",
        f"input {def_path}",
        "trunk nets: clock nets from clk and pclk that reach only buffers, inverters, clock gates and the test clock mux",
        f"allowed below {TRUNK_LAYERS[0]}: the via stack at each pin of a trunk net, which is every via whose bottom metal "
        "overlaps the pin's shape or the top metal of a via of the stack one layer down, every wire or patch that lies "
        "wholly within the pin's shape and the stack's via metal on its layer, and every patch smaller than its layer's "
        "minimum area that overlaps the stack's via metal",
        f"trunk nets {len(trunk_nets)} of {len(clock_nets)} clock nets, {len(trunk_nets) - len(without_rule)} with the clock_trunk rule",
    ]
    for layer in TRUNK_LAYERS:
        lines.append(f"wire on {layer} {um(length[layer]):.1f} um, of which {um(tapered_length[layer]):.1f} um at the default width (TAPER)")
    lines.append(f"via stacks {stack_count} at {pin_count} pins, with {stack_vias} vias and {stack_patches} "
                 f"minimum-area patches below {TRUNK_LAYERS[0]}")
    for layer in low:
        inside, outside = low_length[layer]
        lines.append(f"wire on {layer} {um(inside + outside):.3f} um, {um(inside):.3f} um in via stacks, {um(outside):.3f} um offending")
    lines.append(f"offending pieces {len(offending)}" + (": " if counts else "") +
                 ", ".join(f"{kind} {label} {count}" for (kind, label), count in sorted(counts.items())))
    summary = len(lines)
    for net_name, kind, label, box, piece in offending:
        lines.append(f"  {net_name.replace(chr(92), '')} {kind} {label} ({um(box[0]):.3f} {um(box[1]):.3f}) ({um(box[2]):.3f} {um(box[3]):.3f})")
    if without_rule:
        lines.append("trunk nets without the clock_trunk rule: " + " ".join(without_rule))
    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:summary]))
    if without_rule:
        print(lines[-1])
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: trunk_audit.py ROUTED_DEF REPORT")
    try:
        main(*sys.argv[1:])
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        fail_report(sys.argv[2], error if isinstance(error, CheckError) else f"{type(error).__name__}: {error}")
