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
parser.add_argument("--signoff", type=Path, required=True)
parser.add_argument("--checks", type=Path, required=True)
parser.add_argument("--record", type=Path, nargs="+", required=True)
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

# SIGN-OFF RUN
# The reports go out only from a run that passed on the GDS of this package.
report_path = args.signoff / "report.json"
if not report_path.is_file():
    fail(f"{report_path} is missing: run make signoff first")
report = json.loads(report_path.read_text())
if report.get("verdict") != "PASS":
    fail(f"{report_path} has the verdict {report.get('verdict')}, not PASS")
gds = args.views / "snoop_filter.gds"
signed_gds = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("/final.gds")]
if len(signed_gds) != 1:
    fail(f"{report_path} names no single final GDS among its inputs")
if not gds.is_file() or sha256(gds) != signed_gds[0]:
    fail(f"{gds} is not the GDS that {report_path} signed off")

# CONTENTS
files = {
    "gds/snoop_filter.gds": gds,
    "lef/snoop_filter.lef": args.views / "snoop_filter.lef",
    "netlist/snoop_filter.v": args.views / "snoop_filter.v",
    "spef/snoop_filter.spef": args.views / "snoop_filter.spef",
    "reports/signoff_report.json": report_path,
}
for corner in ("SS", "TT", "FF"):
    files[f"lib/snoop_filter_{corner}.lib"] = args.views / f"snoop_filter_{corner}.lib"
for mode in ("func", "shift"):
    files[f"sdc/snoop_filter_{mode}.sdc"] = args.views / f"snoop_filter_{mode}.sdc"
    for corner, check in (("SS", "setup"), ("SS", "hold"), ("FF", "hold")):
        files[f"reports/timing/{mode}_{corner}_{check}.rpt"] = args.signoff / "timing" / mode / corner / f"{check}.rpt"
for rail in ("VDD", "VSS"):
    files[f"reports/ir/{rail}.rpt"] = args.signoff / "ir" / f"{rail}.log"
files["reports/trunk_audit.txt"] = args.checks / "trunk-audit.txt"
for record in args.record:
    files[f"record/{record.name}"] = record

for name, source in files.items():
    if not source.is_file() or source.stat().st_size == 0:
        fail(f"{source} is missing or empty (for {name})")

# REPORT CONTENT
for rail in ("VDD", "VSS"):
    if "Percentage drop" not in files[f"reports/ir/{rail}.rpt"].read_text():
        fail(f"the IR report of {rail} has no drop figure")
if files["reports/trunk_audit.txt"].read_text().splitlines()[0] != "trunk-audit: PASS":
    fail("the trunk audit did not pass")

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
print(f"handoff: {len(manifest)} files in {args.out}, listed in MANIFEST.sha256")
