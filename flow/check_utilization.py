"""Standard-cell area of the routed layout over the core area less the macros; exits 1 outside the band."""

import argparse
import sys

from openroad import Design, Tech

NOT_LOGIC = ("sg13g2_fill_", "sg13g2_decap_")

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--target", type=float, default=0.50)
parser.add_argument("--band", type=float, nargs=2, default=(0.45, 0.55))
args = parser.parse_args()
TARGET = args.target
BAND = args.band

tech = Tech()
for lef in args.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(args.layout)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu**2
cells = macros = 0.0
count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.isBlock():
        macros += area
    elif not master.getName().startswith(NOT_LOGIC):
        cells += area
        count += 1
if count == 0 or core_area <= macros:
    sys.exit(f"utilization: no cells or no free core in {args.layout}")

utilization = cells / (core_area - macros)
print(f"utilization: {100 * utilization:.1f}% of the core less the macros, {count} cells of {cells:.0f} um2 "
      f"in {core_area - macros:.0f} um2 (core {core_area:.0f}, macros {macros:.0f}), target {100 * TARGET:.0f}%")
if not BAND[0] <= utilization <= BAND[1]:
    print(f"FAIL utilization {100 * utilization:.1f}% lies outside {100 * BAND[0]:.0f} to {100 * BAND[1]:.0f}%")
    sys.exit(1)
