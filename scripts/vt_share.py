#!/usr/bin/env python3
import re
import sys
from pathlib import Path

from utilization import CheckError, fail_report, layout_lefs, read_components, read_def, read_macros

LIMIT_PCT = 35.0
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


# CELL MASTERS
def def_masters(path):
    header, sections, dbu = read_def(path)
    return [component["master"] for component in read_components(sections).values()]


def netlist_masters(path, macros):
    masters = []
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.MULTILINE):
        master = match.group(1)
        if master in VERILOG_WORDS:
            continue
        if master not in macros:
            raise CheckError(f"{path}: instance {match.group(2)} of {master}, which no LEF defines")
        masters.append(master)
    return masters


def main(input_path, report_path):
    name = Path(report_path).stem
    macros = read_macros(layout_lefs())
    if input_path.endswith(".def"):
        masters = def_masters(input_path)
    elif input_path.endswith(".v"):
        masters = netlist_masters(input_path, macros)
    else:
        raise CheckError(f"{input_path} is neither a DEF nor a Verilog netlist")

    # STANDARD CELLS BY THRESHOLD
    # Taps, fillers and decaps carry no logic and are left out, as are the SRAMs.
    counts = dict.fromkeys(THRESHOLDS.values(), 0)
    left_out = 0
    for master in masters:
        macro = macros.get(master)
        if macro is None:
            raise CheckError(f"no LEF macro {master}")
        if macro["class"] in ("CORE WELLTAP", "CORE SPACER") or not macro["class"].startswith("CORE"):
            left_out += 1
            continue
        suffix = re.fullmatch(r".*_ASAP7_75t_(SL|L|R)", master)
        if suffix is None:
            raise CheckError(f"standard cell {master} has no threshold suffix")
        counts[THRESHOLDS[suffix.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"no standard cell in {input_path}")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"

    # REPORT
    lines = [
        f"{name}: {verdict}",
        f"SLVT {share:.2f}% of {total} standard cells, limit {LIMIT_PCT:.0f}%",
        f"input {input_path}, {left_out} taps, fillers, decaps and macros left out",
        f"{'threshold':<10}{'cells':>8}{'share %':>9}",
    ]
    lines += [f"{threshold:<10}{count:>8}{100.0 * count / total:>9.2f}" for threshold, count in counts.items()]
    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: vt_share.py DEF_OR_NETLIST REPORT")
    try:
        main(*sys.argv[1:])
    except (CheckError, OSError, ValueError) as error:
        fail_report(sys.argv[2], error)
