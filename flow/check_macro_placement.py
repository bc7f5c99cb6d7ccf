"""Exits 1 unless two layouts place the same macros at the same points with the same orientations."""

import argparse
import sys
from pathlib import Path


def block_masters(paths):
    masters = set()
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                masters.add(name)
    return masters


def macros(path, masters):
    """Name to (master, status, x, y, orientation) for every component of a block master."""
    found = {}
    words = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            words += line.split()
            if words[-1:] != [";"]:
                continue
            if len(words) > 2 and words[2] in masters:
                status = words.index("+") + 1
                found[words[1]] = (words[2], words[status], words[status + 2], words[status + 3], words[status + 5])
            words = []
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--def", dest="layout", required=True)
args = parser.parse_args()

masters = block_masters(args.lef)
reference = macros(args.reference, masters)
layout = macros(args.layout, masters)
if not reference:
    sys.exit(f"macros: none found in {args.reference}")

faults = []
for name in sorted(reference.keys() | layout.keys()):
    if name not in layout:
        faults.append(f"{name} is missing")
    elif name not in reference:
        faults.append(f"{name} is new")
    elif layout[name] != reference[name]:
        faults.append(f"{name} is {' '.join(layout[name])}, not {' '.join(reference[name])}")
for fault in faults:
    print(f"FAIL macro {fault}")
print(f"macros: {len(layout)} in {args.layout}, {len(reference)} in {args.reference}, {len(faults)} differ")
sys.exit(1 if faults else 0)
