#!/usr/bin/env python3
import re
import sys
from pathlib import Path

from utilization import CheckError, fail_report, layout_lefs, read_components, read_def, read_macros, read_settings

CLOCK_PORTS = ("clk", "pclk")
TRUNK_LAYERS = ("M6", "M7")
PIN_REACH_UM = 1.0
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
def routing_layers(tech_lef):
    layers = []
    name = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if line.startswith("LAYER "):
            name = words[1]
        elif words[:1] == ["TYPE"] and name is not None:
            if words[1] == "ROUTING":
                layers.append(name)
            name = None
    return layers


def via_layers(tech_lef, via_statements, layers):
    vias = {}
    current = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if line.startswith("VIA "):
            current = vias.setdefault(words[1], [])
        elif line.startswith("END ") and current is not None:
            current = None
        elif words[:1] == ["LAYER"] and current is not None and words[1] in layers:
            current.append(words[1])
    for statement in via_statements:
        words = statement.split()
        vias[words[1]] = [word for word in words[2:] if word in layers]
    result = {}
    for name, found in vias.items():
        indices = sorted({layers.index(layer) for layer in found})
        if len(indices) == 2:
            result[name] = (layers[indices[0]], layers[indices[1]])
    return result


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
            shapes.setdefault(name, []).append(place_rect((x1, y1, x2, y2), origin, place.group(3), (0, 0)))
    return shapes


# NET WIRING
# Each piece is (kind, layer or via, bounding box): a wire between two points, a patch (RECT)
# or a via at a point. After a via the wire goes on in the via's other layer.
def wiring_pieces(statement, vias):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    pieces = []
    index = 0
    wiring = False
    layer = None
    last = None
    tapered = False

    def point():
        nonlocal index
        if tokens[index] != "(":
            raise CheckError(f"unreadable point near {' '.join(tokens[index:index + 6])}")
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        index = end + 1
        return values

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            wiring = tokens[index + 1] in WIRING_KEYWORDS
            index += 2 if wiring else 1
            if wiring:
                layer, last, tapered = tokens[index], None, False
                index += 1
            continue
        if not wiring or token == ";":
            index += 1
            continue
        if token == "NEW":
            layer, last, tapered = tokens[index + 1], None, False
            index += 2
        elif token == "TAPER":
            tapered = True
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            values = point()
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                box = (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))
                pieces.append(("wire", layer, box, tapered))
            last = (x, y)
        elif token == "RECT":
            index += 1
            x1, y1, x2, y2 = map(int, point())
            pieces.append(("patch", layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2), tapered))
        elif token == "VIRTUAL":
            index += 1
            values = point()
            last = (int(values[0]), int(values[1]))
        elif token in vias:
            bottom, top = vias[token]
            pieces.append(("via", token, (last[0], last[1], last[0], last[1]), tapered))
            if layer not in (bottom, top):
                raise CheckError(f"via {token} does not touch {layer}")
            layer = top if layer == bottom else bottom
            index += 1
        else:
            raise CheckError(f"unreadable wiring token {token!r} near {' '.join(tokens[max(index - 4, 0):index + 4])}")
    return pieces


def inside(box, area):
    return box[0] >= area[0] and box[1] >= area[1] and box[2] <= area[2] and box[3] <= area[3]


def main(def_path, report_path):
    name = Path(report_path).stem
    lefs = layout_lefs()
    tech_lef = read_settings(["tech_lef"])["tech_lef"][0]
    macros = read_macros(lefs)
    layers = routing_layers(tech_lef)
    for layer in TRUNK_LAYERS:
        if layer not in layers:
            raise CheckError(f"no routing layer {layer} in {tech_lef}")
    low = set(layers[:layers.index(TRUNK_LAYERS[0])])
    high = set(layers[layers.index(TRUNK_LAYERS[-1]) + 1:])
    header, sections, dbu = read_def(def_path)
    components = read_components(sections)
    vias = via_layers(tech_lef, sections.get("VIAS", []), layers)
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
    reach = int(round(PIN_REACH_UM * dbu))
    length = dict.fromkeys(TRUNK_LAYERS, 0)
    tapered_length = dict.fromkeys(TRUNK_LAYERS, 0)
    stack_pieces = 0
    offending = []
    without_rule = []
    for net_name in trunk_nets:
        statement = nets[net_name]["statement"]
        if "NONDEFAULTRULE clock_trunk" not in statement:
            without_rule.append(net_name)
        pieces = wiring_pieces(statement, vias)
        if not pieces:
            raise CheckError(f"trunk net {net_name} has no wiring")
        boxes = []
        for instance, pin in nets[net_name]["connections"]:
            if instance == "PIN":
                shapes = ports.get(pin)
                if not shapes:
                    raise CheckError(f"no shape for the port {pin}")
                boxes += shapes
                continue
            component = components[instance]
            macro = macros[component["master"]]
            if component["place"] is None or pin not in macro["pins"] or not macro["pins"][pin]:
                raise CheckError(f"no placed shape for {instance}/{pin}")
            x, y, orientation = component["place"]
            size = (round(macro["size"][0] * dbu), round(macro["size"][1] * dbu))
            for layer, *rect in macro["pins"][pin]:
                boxes.append(place_rect(tuple(round(value * dbu) for value in rect), (x, y), orientation, size))
        areas = [(x1 - reach, y1 - reach, x2 + reach, y2 + reach) for x1, y1, x2, y2 in boxes]
        for kind, layer, box, tapered in pieces:
            if kind == "via":
                bottom, top = vias[layer]
                below, above = bottom in low, top in high
            else:
                below, above = layer in low, layer in high
                if kind == "wire" and layer in length:
                    span = box[2] - box[0] + box[3] - box[1]
                    length[layer] += span
                    if tapered:
                        tapered_length[layer] += span
            if below and any(inside(box, area) for area in areas):
                stack_pieces += 1
            elif below or above:
                offending.append((net_name, kind, layer, box))

    # REPORT
    def um(value):
        return value / dbu

    verdict = "PASS" if not offending else "FAIL"
    lines = [
        f"{name}: {verdict}",
        f"input {def_path}",
        "trunk nets: clock nets from clk and pclk that reach only buffers, inverters, clock gates and the test clock mux",
        f"allowed outside {TRUNK_LAYERS[0]} and {TRUNK_LAYERS[-1]}: wiring and vias below {TRUNK_LAYERS[0]} that lie wholly "
        f"within {PIN_REACH_UM} um of a pin shape of the same net (the via stacks at tree-cell pins and clock ports)",
        f"trunk nets {len(trunk_nets)} of {len(clock_nets)} clock nets, {len(trunk_nets) - len(without_rule)} with the clock_trunk rule",
    ]
    for layer in TRUNK_LAYERS:
        lines.append(f"wire on {layer} {um(length[layer]):.1f} um, of which {um(tapered_length[layer]):.1f} um at the default width (TAPER)")
    lines.append(f"pieces below {TRUNK_LAYERS[0]} within the pin boxes {stack_pieces}")
    lines.append(f"offending pieces {len(offending)}")
    for net_name, kind, layer, box in offending:
        lines.append(f"  {net_name.replace(chr(92), '')} {kind} {layer} ({um(box[0]):.3f} {um(box[1]):.3f}) ({um(box[2]):.3f} {um(box[3]):.3f})")
    if without_rule:
        lines.append("trunk nets without the clock_trunk rule: " + " ".join(without_rule))
    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: trunk_audit.py ROUTED_DEF REPORT")
    try:
        main(*sys.argv[1:])
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        fail_report(sys.argv[2], error if isinstance(error, CheckError) else f"{type(error).__name__}: {error}")
