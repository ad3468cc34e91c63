#!/usr/bin/env python3
import re
import sys
from pathlib import Path

from utilization import CheckError, layout_lefs, read_components, read_def, read_macros, read_settings

# Units whose registers a logic change is most likely to touch, by instance prefix. The tag banks'
# registers and the back-invalidate table are reported too, without a bar.
CONTROL_UNITS = {
    "u_snoop_ingress": "snoop ingress queue",
    "u_device_ingress": "device ingress queue",
    "u_serial_arbiter": "serialized pipe, arbiter",
    "u_serial_pipe": "serialized pipe",
    "u_device_pipe": "device pipe",
    "u_bank_crossbar": "crossbar",
    "u_conflict_queue": "conflict queue",
    "u_ats_walker": "walker",
    "u_snoop_response": "response queue",
    "u_csr": "configuration",
    "u_apb_bridge": "configuration, APB",
}
OTHER_UNITS = {f"u_bank{bank}": f"tag bank {bank}" for bank in range(4)}
OTHER_UNITS["u_binv_tracker"] = "back-invalidate table"
REACH_BAR_UM = 21.0


def spare_islands(components, macros, dbu):
    islands = {}
    for name, component in components.items():
        match = re.match(r"spare_(\d+)_(\d+)_\w+$", name)
        if not match:
            continue
        if component["place"] is None:
            raise CheckError(f"spare cell {name} is not placed")
        x, y, _ = component["place"]
        width, height = macros[component["master"]]["size"]
        box = islands.setdefault((match.group(1), match.group(2)), [x, y, x, y])
        box[0] = min(box[0], x)
        box[1] = min(box[1], y)
        box[2] = max(box[2], x + round(width * dbu))
        box[3] = max(box[3], y + round(height * dbu))
    return islands


# A register between two macros of one row, at most a channel apart, stands in a macro channel,
# where the plan puts no island.
def macro_boxes(components, macros, dbu):
    boxes = []
    for component in components.values():
        macro = macros[component["master"]]
        if not macro["class"].startswith("BLOCK") or component["place"] is None:
            continue
        x, y, orient = component["place"]
        width, height = macro["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + round(width * dbu), y + round(height * dbu)))
    return boxes


def in_channel(x, y, boxes, gap):
    left = any(box[1] <= y <= box[3] and 0 <= x - box[2] <= gap for box in boxes)
    right = any(box[1] <= y <= box[3] and 0 <= box[0] - x <= gap for box in boxes)
    return left and right


# SPARES KEPT
# Every spare cell of the placed design stands in the final one with the same master and place,
# and each island's tie net reaches only cells of its own island.
def kept_spares(placed, final_path):
    header, sections, dbu = read_def(final_path)
    final = read_components(sections)
    problems = []
    for name, component in placed.items():
        if not name.startswith("spare_"):
            continue
        other = final.get(name)
        if other is None:
            problems.append(f"{name} removed")
        elif other["master"] != component["master"]:
            problems.append(f"{name} is {other['master']}, placed as {component['master']}")
        elif other["place"] != component["place"]:
            problems.append(f"{name} moved")
    for statement in sections.get("NETS", []):
        words = statement.split()
        match = re.match(r"(spare_\d+_\d+)_low$", words[1])
        if not match:
            continue
        connections = statement.split(" + ", 1)[0]
        for inst in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", connections):
            if not inst.startswith(match.group(1) + "_"):
                problems.append(f"tie net {words[1]} reaches {inst}")
    return problems


def main(def_path, report_path, final_path=None):
    name = Path(report_path).stem
    macros = read_macros(layout_lefs())
    header, sections, dbu = read_def(def_path)
    components = read_components(sections)
    islands = spare_islands(components, macros, dbu)
    settings = read_settings(["macro_channel", "macro_halo"])
    channel_gap = (float(settings["macro_channel"][0]) + 2 * float(settings["macro_halo"][0])) * dbu
    blocks = macro_boxes(components, macros, dbu)
    if not islands:
        raise CheckError(f"{def_path} holds no spare island (no component named spare_*)")
    spare_count = sum(1 for component in components if component.startswith("spare_"))

    # REACH BY UNIT
    # Manhattan distance from a register's centre to the nearest island's outline.
    units = {**CONTROL_UNITS, **OTHER_UNITS}
    worst = {prefix: (0.0, "", 0) for prefix in units}
    channel_worst = {prefix: (0.0, "", 0) for prefix in units}
    for inst, component in components.items():
        if not component["master"].startswith("SDFH") or inst.startswith("spare_"):
            continue
        prefix = inst.split(".", 1)[0]
        if prefix not in units:
            continue
        if component["place"] is None:
            raise CheckError(f"register {inst} is not placed")
        x, y, _ = component["place"]
        width, height = macros[component["master"]]["size"]
        cx = x + width * dbu / 2
        cy = y + height * dbu / 2
        reach = min(max(box[0] - cx, 0, cx - box[2]) + max(box[1] - cy, 0, cy - box[3]) for box in islands.values()) / dbu
        table = channel_worst if in_channel(cx, cy, blocks, channel_gap) else worst
        distance, register, count = table[prefix]
        table[prefix] = (max(distance, reach), inst if reach >= distance else register, count + 1)

    failures = []
    rows = [f"{'unit':<30}{'registers':>10}{'reach um':>10}  farthest register"]
    for prefix, label in units.items():
        distance, register, count = worst[prefix]
        if count == 0 and channel_worst[prefix][2] == 0:
            failures.append(f"no register of {prefix}")
            continue
        if count == 0:
            continue
        mark = ""
        if prefix in CONTROL_UNITS and distance > REACH_BAR_UM:
            failures.append(f"{label} {distance:.1f} um")
            mark = "  over the bar"
        rows.append(f"{label:<30}{count:>10}{distance:>10.1f}  {register}{mark}")
    channel_rows = [
        f"{units[prefix]:<30}{count:>10}{distance:>10.1f}  {register}"
        for prefix, (distance, register, count) in channel_worst.items() if count
    ]

    kept_lines = []
    if final_path:
        problems = kept_spares(components, final_path)
        failures += problems
        kept_lines = [f"spares in {final_path}: " + ("every spare cell kept, tie nets untouched" if not problems else f"{len(problems)} changes")]
        kept_lines += [f"  {problem}" for problem in problems[:20]]

    verdict = "FAIL" if failures else "PASS"
    lines = [
        f"{name}: {verdict}",
        f"{len(islands)} spare islands, {spare_count} spare cells, from {def_path}",
        f"bar: every register of a control unit within {REACH_BAR_UM} um (Manhattan) of an island",
        *rows,
        "registers in a macro channel, where no island stands (reported without a bar):",
        *(channel_rows or ["none"]),
        *kept_lines,
    ]
    if failures:
        lines.append("misses: " + ", ".join(failures[:10]))
    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failures else 1


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: spare_cells.py PLACED_DEF REPORT [FINAL_DEF]")
    try:
        sys.exit(main(*sys.argv[1:]))
    except (CheckError, OSError, ValueError, KeyError) as error:
        Path(sys.argv[2]).write_text(f"{Path(sys.argv[2]).stem}: FAIL\nerror: {error}\n")
        print(f"spare cells: FAIL, {error}", file=sys.stderr)
        sys.exit(2)
