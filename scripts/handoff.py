import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--views", type=Path, required=True)
parser.add_argument("--signoff", nargs="+", required=True, metavar="GRADE=RUN",
                    help="a speed grade (1000 or 850) and the folder of a sign-off run of it")
parser.add_argument("--checks", type=Path, required=True)
parser.add_argument("--record", type=Path, nargs="+", required=True)
parser.add_argument("--pending", type=Path, required=True)
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

GRADES = ("1000", "850")
runs = {}
for entry in args.signoff:
    grade, _, folder = entry.partition("=")
    if grade not in GRADES or not folder or grade in runs:
        fail(f"--signoff {entry}: give each grade ({', '.join(GRADES)}) at most once, as GRADE=RUN")
    runs[grade] = Path(folder)

# SIGN-OFF RUNS
# The reports go out only from runs that passed on the GDS of this package.
gds = args.views / "snoop_filter.gds"
if not gds.is_file():
    fail(f"{gds} is missing: run make views first")
gds_digest = sha256(gds)
for grade, run in runs.items():
    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing: run the sign-off of grade {grade} first")
    report = json.loads(report_path.read_text())
    if report.get("verdict") != "PASS":
        fail(f"{report_path} has the verdict {report.get('verdict')}, not PASS")
    signed_gds = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("/final.gds")]
    if len(signed_gds) != 1:
        fail(f"{report_path} names no single final GDS among its inputs")
    if signed_gds[0] != gds_digest:
        fail(f"{gds} is not the GDS that {report_path} signed off")

# CONTENTS
# The layout's files once, and each signed-off grade's views and reports in a folder of its own.
files = {
    "gds/snoop_filter.gds": gds,
    "lef/snoop_filter.lef": args.views / "snoop_filter.lef",
    "netlist/snoop_filter.v": args.views / "snoop_filter.v",
    "spef/snoop_filter.spef": args.views / "snoop_filter.spef",
}
for grade, run in runs.items():
    top = f"grade_{grade}"
    files[f"{top}/reports/signoff_report.json"] = run / "report.json"
    for corner in ("SS", "TT", "FF"):
        files[f"{top}/lib/snoop_filter_{grade}_{corner}.lib"] = args.views / f"snoop_filter_{grade}_{corner}.lib"
    for mode in ("func", "shift"):
        files[f"{top}/sdc/snoop_filter_{grade}_{mode}.sdc"] = args.views / f"snoop_filter_{grade}_{mode}.sdc"
        for corner, check in (("SS", "setup"), ("SS", "hold"), ("FF", "hold")):
            files[f"{top}/reports/timing/{mode}_{corner}_{check}.rpt"] = run / "timing" / mode / corner / f"{check}.rpt"
    for rail in ("VDD", "VSS"):
        files[f"{top}/reports/ir/{rail}.rpt"] = run / "ir" / f"{rail}.log"
files["reports/trunk_audit.txt"] = args.checks / "trunk-audit.txt"
for record in args.record:
    files[f"record/{record.name}"] = record

for name, source in files.items():
    if not source.is_file() or source.stat().st_size == 0:
        fail(f"{source} is missing or empty (for {name})")

# REPORT CONTENT
for grade in runs:
    for rail in ("VDD", "VSS"):
        if "Percentage drop" not in files[f"grade_{grade}/reports/ir/{rail}.rpt"].read_text():
            fail(f"the IR report of {rail} at grade {grade} has no drop figure")
# A trunk audit that fails goes out only as a listed miss: signoff/pending names it, and its report
# holds the measured pieces, not the stub of a run that stopped.
audit = files["reports/trunk_audit.txt"].read_text().splitlines()
if audit[0] != "trunk-audit: PASS":
    listed = [line for line in args.pending.read_text().splitlines() if line.split()[:1] == ["trunk-audit"]]
    if audit[0] != "trunk-audit: FAIL" or not any(line.startswith("offending pieces ") for line in audit):
        fail("the trunk audit gave no result")
    if not listed:
        fail(f"the trunk audit did not pass, and {args.pending} lists no miss of it")
    files["record/pending"] = args.pending
    print(f"handoff: the trunk audit fails, as {args.pending} lists; its report goes out as measured")

# PACKAGE
if args.out.exists():
    shutil.rmtree(args.out)
manifest = []
for name in sorted(files):
    target = args.out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(files[name], target)
    manifest.append(f"{sha256(target)}  {name}\n")
(args.out / "MANIFEST.sha256").write_text("".join(manifest))
print(f"handoff: {len(manifest)} files in {args.out} for grade {' and '.join(sorted(runs))}, listed in MANIFEST.sha256")
