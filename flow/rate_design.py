"""Design description of the patched sources, with their paths from the project's root."""

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--sources", required=True)
parser.add_argument("--add", nargs="*", default=[], help="new RTL files, from the sources folder")
parser.add_argument("--out", required=True)
args = parser.parse_args()

sources = Path(args.sources)
design = json.loads((sources / "design.json").read_text())
moved = lambda paths: [str(sources / path) for path in paths]
for path in args.add:
    if path in design["files"]:
        raise SystemExit(f"rate sources: {path} is already a source of the base")
design["files"] = moved(args.add + design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
for path in design["files"] + design["bench"]["files"]:
    if not Path(path).is_file():
        raise SystemExit(f"rate sources: {path} is missing")
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"rate sources: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {sources}")
