"""Table of the power figures of several sign-off runs of the power check, one row a run."""

import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, help="build folder named in the table's title")
parser.add_argument("runs", nargs="+", help="LABEL=FOLDER, the --out folder of a run")
args = parser.parse_args()

rows, failed = [], []
for run in args.runs:
    label, _, folder = run.partition("=")
    report = Path(folder) / "report.json"
    if not report.is_file():
        failed.append(f"{label}: {report} is missing")
        continue
    check = json.loads(report.read_text())["checks"].get("power")
    if not check or check["status"] != "pass":
        text = "; ".join(item["text"] for item in (check or {}).get("items", []) if item["status"] != "pass")
        failed.append(f"{label}: the power check did not pass in {folder} ({text or 'not run'})")
        continue
    figures = {name: entry["value"] for name, entry in check["figures"].items()}
    missing = [name for name in ("power_mw", "clock_power_mw", "workload_ns") if name not in figures]
    if missing:
        failed.append(f"{label}: {', '.join(missing)} missing from {report}")
        continue
    window = "whole run"
    for note in check["notes"]:
        if found := re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", note):
            window = f"{float(found[1]):,.0f} to {float(found[2]):,.0f} ns"
    rows.append((label, window, f"{figures['workload_ns']:,.0f}", f"{figures['power_mw']:.2f}",
                 f"{figures['clock_power_mw']:.2f}"))

for line in failed:
    print(f"power-split: {line}", file=sys.stderr)
if failed:
    sys.exit(1)

header = ("revision and workload", "window of the run", "length ns", "power mW", "clock mW")
widths = [max(len(row[i]) for row in [header, *rows]) for i in range(len(header))]
print(f"power at sign-off's power corner, build {args.build}")
for row in [header, *rows]:
    print("  ".join(cell.ljust(width) if i == 0 else cell.rjust(width) for i, (cell, width) in enumerate(zip(row, widths))))
