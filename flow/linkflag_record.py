"""Tables of a metal-only stepping for the run record: spares used, masks changed, wire and vias added and removed
per layer, nets touched, and the worst setup and hold of each mode and corner before (the start layout's sign-off)
and after (the stepping's sign-off)."""

import argparse
import json
import re
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="configuration of the stepping")
parser.add_argument("--before", required=True, help="report.json of the start layout's sign-off")
parser.add_argument("--after", required=True, help="report.json of the stepping's sign-off")
parser.add_argument("--build", required=True, help="build folder of the stepping")
args = parser.parse_args()

before = json.loads(Path(args.before).read_text())
after = json.loads(Path(args.after).read_text())
record = json.loads((Path(args.build) / "eco_record.json").read_text())
masks = (Path(args.build) / "logs" / "linkflag_masks.log").read_text()


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def slack(report):
    found = {}
    for name, figure in report["figures"].items():
        parts = re.fullmatch(r"(setup|hold)_slack_(\w+?)_(\w+_\w+_\w+)_ns", name)
        if parts:
            found[parts.groups()] = figure["value"] if isinstance(figure, dict) else figure
    if not found:
        raise SystemExit(f"{args.name}: no setup or hold figures of a mode and corner in a sign-off report")
    return found


print(f"{args.name}: {after['verdict']}")
print()
masters = Counter(cell["type"] for cell in record["cells"].values())
masters["sg13g2_dfrbp_1"] += len(record["new_registers"])
print(table(("spare cell", "used"), sorted(masters.items()) + [("total", sum(masters.values()))]))
print()

figures = {}
for name in ("nets_rerouted", "cells_added", "cells_removed", "cells_resized", "cells_moved"):
    value = after["checks"]["frozen"]["figures"].get(name, {}).get("value")
    if value is None:
        raise SystemExit(f"{args.name}: the frozen check gives no {name}")
    figures[name] = value
changed = re.search(r"^masks: (\d+) masks changed: (.+)$", masks, re.M)
touched = re.search(r"^masks: (\d+) nets touched$", masks, re.M)
wires = re.findall(r"^masks: wire (\S+) added ([\d.]+) um removed ([\d.]+) um$", masks, re.M)
vias = re.findall(r"^masks: vias (\S+) added (\d+) removed (\d+)$", masks, re.M)
if not changed or not touched or not re.search(r"^masks: PASS", masks, re.M):
    raise SystemExit(f"{args.name}: the mask record of the route is missing or failed")
rows = [("masks changed", f"{changed.group(1)} ({changed.group(2)})"),
        ("nets touched", touched.group(1)),
        ("nets with changed wires (sign-off's nets_rerouted)", figures["nets_rerouted"]),
        ("cells added, removed, resized, moved", ", ".join(str(figures[name]) for name in
                                                          ("cells_added", "cells_removed", "cells_resized", "cells_moved")))]
rows += [(f"wire on {layer}, added / removed", f"{float(added):.1f} / {float(removed):.1f} um")
         for layer, added, removed in wires]
rows += [(f"{layer}, added / removed", f"{added} / {removed}") for layer, added, removed in vias]
print(table(("route", "figure"), rows))
print()

first = slack(before)
second = slack(after)
rows = []
for key in sorted(first, key=lambda key: (key[0], key[1], ("slow" not in key[2], "typ" not in key[2]))):
    if key not in second:
        raise SystemExit(f"{args.name}: {'/'.join(key)} is missing after the change")
    rows.append(("/".join(key), f"{first[key]:+.3f}", f"{second[key]:+.3f}", f"{second[key] - first[key]:+.3f}"))
print(table(("slack (ns)", "first stepping", "after", "change"), rows))
