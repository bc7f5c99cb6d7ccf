"""Reads the block's GDS: nothing may be drawn on TopMetal2, and TopMetal1 keeps its width and spacing; exits 1 on a fault."""

import sys

import klayout.db as db

TOPMETAL1 = 126
TOPMETAL2 = 134
TOPMETAL1_WIDTH = 1.64
TOPMETAL1_SPACE = 1.64

if len(sys.argv) != 2:
    sys.exit("usage: check_topmetal2.py BLOCK.gds")
layout = db.Layout()
layout.read(sys.argv[1])
if len(layout.top_cells()) != 1:
    sys.exit(f"topmetal: {len(layout.top_cells())} top cells in {sys.argv[1]}")
top = layout.top_cells()[0]


def region(layer_number, datatype=None):
    found = db.Region()
    for info in layout.layer_infos():
        if info.layer == layer_number and (datatype is None or info.datatype == datatype):
            found += db.Region(top.begin_shapes_rec(layout.layer(info)))
    return found


faults = []
second = region(TOPMETAL2)
if not second.is_empty():
    box = second.bbox()
    faults.append(f"{second.count()} shapes on TopMetal2 within {box.to_dtype(layout.dbu)}")

first = region(TOPMETAL1, 0).merged()
scale = 1 / layout.dbu
narrow = first.width_check(round(TOPMETAL1_WIDTH * scale))
close = first.space_check(round(TOPMETAL1_SPACE * scale))
for name, markers in (("width", narrow), ("spacing", close)):
    if markers.count():
        first_marker = markers[0].bbox().to_dtype(layout.dbu)
        faults.append(f"{markers.count()} TopMetal1 {name} faults, the first at {first_marker}")

print(f"topmetal: {top.name}, {second.count()} TopMetal2 shapes, {first.count()} TopMetal1 shapes, "
      f"{narrow.count()} width and {close.count()} spacing faults on TopMetal1")
for text in faults:
    print(f"FAIL {text}")
sys.exit(1 if faults else 0)
