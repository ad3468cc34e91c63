import argparse
import gzip
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
GROUPS = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
          "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
          "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
SRAMS = ["fakeram7_256x34.lib", "fakeram_256x64.lib"]
DATA_SLEW_PS = 150.0
CLOCK_SLEW_PS = 60.0
AGING = 1.06
TRUNK_LAYERS = ["M6", "M7"]

record = []


def note(item, where, what, before, after):
    record.append("\t".join([item, where, what, before, after]))


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    if path.suffix != ".gz":
        path.write_text(text)
        return
    # No name or date in the header, so equal copies have equal bytes.
    with open(path, "wb") as raw, gzip.GzipFile(filename="", fileobj=raw, mode="wb", compresslevel=1, mtime=0) as packed:
        packed.write(text.encode())


def time_scale_ps(text, name):
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        sys.exit(f"{name}: no time_unit")
    return 1.0 if unit.group(1) == "ps" else 1000.0


def cap_slews(text, name):
    """Cap max_transition outside clock pins, and the library default, at the data limit."""
    scale = time_scale_ps(text, name)
    limit = DATA_SLEW_PS / scale
    changes = {}

    def cap(match):
        value = float(match.group(2))
        if value <= limit:
            return match.group(0)
        key = (match.group(1).strip(), value)
        changes[key] = changes.get(key, 0) + 1
        return f"{match.group(1)}{limit:g}"

    attribute = re.compile(r"((?:default_)?max_transition\s*:\s*)([0-9.eE+-]+)")
    pin = re.compile(r"^\s*pin\s*\(")
    clock = re.compile(r"^\s*clock\s*:\s*true\s*;")
    graded = []
    group = None
    depth = 0
    for line in text.split("\n"):
        if group is None and pin.match(line):
            group = []
            group_depth = depth
        depth += line.count("{") - line.count("}")
        if group is None:
            graded.append(attribute.sub(cap, line) if "max_transition" in line else line)
            continue
        group.append(line)
        if depth <= group_depth:
            if any(clock.match(member) for member in group):
                graded += group
            else:
                graded += [attribute.sub(cap, member) if "max_transition" in member else member for member in group]
            group = None
    if group is not None or depth != 0:
        sys.exit(f"{name}: unbalanced braces")

    unit = "ps" if scale == 1.0 else "ns"
    for (what, value), count in sorted(changes.items()):
        where = "library default" if what.startswith("default") else f"{count} data pins"
        note("slew", name, f"max_transition, {where}", f"{value:g} {unit}", f"{limit:g} {unit}")
    return "\n".join(graded), sum(changes.values())


def grade_liberty(platform, sram_dir, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    sources = [platform / "lib" / "NLDM" / ("asap7sc7p5t_" + group.format(vt=vt, corner=corner))
               for corner in CORNERS for vt in THRESHOLDS for group in GROUPS]
    sources += [sram_dir / name for name in SRAMS]
    for source in sources:
        text = read_text(source)
        graded, count = cap_slews(text, source.name)
        if count == 0:
            sys.exit(f"{source.name}: no max_transition above {DATA_SLEW_PS:g} ps, so the kit is not the one this grade was written for")
        write_text(out_dir / source.name, graded)
    print(f"{len(sources)} Liberty copies graded in {out_dir}")


def sdc_figures(sdc, name):
    """The figures of one dict written in the constraints as 'set NAME [dict get {CORNER VALUE ..} ..]'."""
    found = re.search(r"set\s+" + name + r"\s+\[dict get \{([^}]*)\}", sdc)
    if not found:
        sys.exit(f"constraints: no per-corner table {name}")
    words = found.group(1).split()
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def grade_derates(sdc_path):
    sdc = sdc_path.read_text()
    for name, what in [("late_cell_derate", "late cell delay derate"), ("late_sram_derate", "late SRAM delay derate")]:
        figures = sdc_figures(sdc, name)
        base = figures.get("TT")
        slow = figures.get("SS")
        if base is None or slow is None or figures.get("FF") != base:
            sys.exit(f"constraints: {name} needs SS, TT and FF, with TT equal to FF")
        if abs(slow - base * AGING) > 0.0006:
            sys.exit(f"constraints: {name} at SS is {slow}, not {base} x {AGING} aging")
        note("derate", sdc_path.as_posix(), f"{what} at SS", f"{base:g} (OCV alone, as at TT and FF)",
             f"{slow:g} ({base:g} OCV x {AGING:g} aging)")

    clock_slew = re.search(r"set_max_transition\s+-clock_path\s+([0-9.]+)", sdc)
    if not clock_slew or float(clock_slew.group(1)) != CLOCK_SLEW_PS:
        sys.exit(f"constraints: no set_max_transition -clock_path {CLOCK_SLEW_PS:g}")
    note("slew", sdc_path.as_posix(), "max_transition on clock paths", "320 ps (Liberty)", f"{CLOCK_SLEW_PS:g} ps")


def lef_layer(lef, layer):
    body = re.search(r"^LAYER " + layer + r"\b(.*?)^END " + layer + r"\b", lef, re.S | re.M)
    if not body:
        sys.exit(f"technology LEF: no layer {layer}")
    text = body.group(1)
    width = float(re.search(r"^\s*WIDTH\s+([0-9.]+)", text, re.M).group(1))
    spacing = float(re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", text, re.M).group(1))
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[0-9.]+\s+(.*?);", text, re.S)
    rows = re.findall(r"WIDTH\s+([0-9.]+)\s+([0-9.]+)", table.group(1)) if table else []
    widths = re.search(r"WIDTHTABLE\s+([0-9.\s]+);", text)
    legal = [float(w) for w in widths.group(1).split()] if widths else []
    return width, spacing, [(float(w), float(s)) for w, s in rows], legal


def grade_trunk(platform, out_dir):
    lef = (platform / "lef" / "asap7_tech_1x_201209.lef").read_text()
    widths = []
    spacings = []
    for layer in TRUNK_LAYERS:
        width, spacing, table, legal = lef_layer(lef, layer)
        # Where the layer's width table has no double width, the trunk keeps the minimum width.
        # The next width of the table, five times the minimum on M6 and M7, made the router hop
        # through M4 and M5 beside the trunk's vias, which breaks the rule of no trunk wire below M6.
        trunk_width = 2 * width if not legal or 2 * width in legal else width
        # The spacing table asks more of a wire this wide than twice the narrow spacing, and wins.
        table_spacing = max([s for w, s in table if w <= trunk_width] or [spacing])
        trunk_spacing = max(2 * spacing, table_spacing)
        widths += [layer, f"{trunk_width:.3f}"]
        spacings += [layer, f"{trunk_spacing:.3f}"]
        note("trunk", f"{layer} clock trunk nets", "width", f"{width:.3f} um",
             f"{trunk_width:.3f} um (the width table has no {2 * width:.3f})"
             if trunk_width == width else f"{trunk_width:.3f} um")
        note("trunk", f"{layer} clock trunk nets", "spacing", f"{spacing:.3f} um",
             f"{trunk_spacing:.3f} um (twice {spacing:.3f}, raised to the spacing table's {table_spacing:.3f} for that width)")
    note("trunk", "clock trunk nets", "routing layers", "M2-M7 (as signals)", f"{TRUNK_LAYERS[0]}-{TRUNK_LAYERS[-1]}")

    rule = out_dir / "clock_trunk_rule.tcl"
    rule.write_text(
        "# CLOCK TRUNK RULE\n"
        f"create_ndr -name clock_trunk -width {{{' '.join(widths)}}} -spacing {{{' '.join(spacings)}}}\n"
        "\n"
        "# The clock range binds the nets above the last buffer level; leaf nets keep the signal range.\n"
        f"set_routing_layers -clock {TRUNK_LAYERS[0]}-{TRUNK_LAYERS[-1]}\n")
    print(f"trunk rule written to {rule}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--sram", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    grade_liberty(arguments.platform, arguments.sram, arguments.out / "lib")
    grade_derates(arguments.sdc)
    grade_trunk(arguments.platform, arguments.out)

    lines = ["# generated by flow/kit/grade.py; refresh with 'make grade-record'",
             "item\tplace\twhat\tkit\tgraded"] + record
    (arguments.out / "grade_record.txt").write_text("\n".join(lines) + "\n")
    print(f"{len(record)} changes recorded in {arguments.out / 'grade_record.txt'}")


if __name__ == "__main__":
    main()
