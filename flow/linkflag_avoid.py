"""Spares to leave out of the next attempt of a metal-only change whose route was not clean."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--edits", required=True, help="eco_edits.txt of the attempt")
parser.add_argument("--drc", required=True, help="the final check's violation report")
parser.add_argument("--log", required=True, help="the final check's log, with its wiring faults")
args = parser.parse_args()

for path in (args.edits, args.drc, args.log):
    if not Path(path).exists():
        sys.exit(f"avoid: {path} is missing")

# nets of the violations and of the wiring faults
nets = set(re.findall(r"net:(\S+)", Path(args.drc).read_text()))
for line in Path(args.log).read_text().splitlines():
    match = re.match(r"(?:DeadEnd|Overlap|Open|Short) (\S+) ", line)
    if match:
        nets.add(match.group(1))
nets = {net.replace("\\", "") for net in nets}
if not nets:
    sys.exit("avoid: the report and the log name no net")

# A used spare on one of those nets goes. A tie net of a cluster names the cluster, whose used spares left it.
edits = [line.split() for line in Path(args.edits).read_text().splitlines() if line.startswith("connect ")]
clusters = {match.group(1) for net in nets for match in [re.match(r"(spare_\S+?)_tie(?:hi|lo)_\d+_net$", net)] if match}
avoid = set()
for _, instance, _, net in edits:
    if not instance.startswith("spare_"):
        continue
    if net.replace("\\", "") in nets or any(instance.startswith(cluster + "_") for cluster in clusters):
        avoid.add(instance)
if not avoid:
    sys.exit(f"avoid: no used spare is on the nets {sorted(nets)[:10]}")
for instance in sorted(avoid):
    print(instance)
print(f"avoid: {len(avoid)} spares left out, on {len(nets)} nets of violations", file=sys.stderr)
