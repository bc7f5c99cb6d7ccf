"""Draws the area of a metal-only change: placed cells in grey, the spares that it uses in red, the other spares
in black, and the wires of the changed nets by layer (with --start, only those that the start layout lacks)."""

import argparse
import json
import re
from collections import defaultdict
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

LAYERS = {"Metal1": 0x3060C0, "Metal2": 0xE08000, "Metal3": 0x20A040, "Metal4": 0xA020C0, "Metal5": 0x00A0C0}
LEFT_OUT = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--record", required=True, help="record of the change, eco_record.json")
parser.add_argument("--nets", required=True, help="changed_nets.txt")
parser.add_argument("--start", help="DEF of the start layout, whose wires are left out of the picture")
parser.add_argument("--title", default="")
parser.add_argument("--margin", type=float, default=60.0, help="um around the used spares")
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, nargs=2, default=(900, 700), metavar=("WIDTH", "HEIGHT"))
args = parser.parse_args()

sizes = {}
for lef in args.lef:
    master = None
    for line in Path(lef).read_text().splitlines():
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

record = json.loads(Path(args.record).read_text())
used = set(record["cells"]) | set(record["new_registers"].values())
changed = {line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()}

text = Path(args.def_file).read_text()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = {}
for found in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    name, master, x, y, orient = found.groups()
    cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
missing = used - set(cells)
if missing:
    sys.exit(f"patch_picture: used spares not in the layout: {sorted(missing)[:3]}")

points = [cells[name][1:3] for name in used]
window = db.Box(min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points),
                max(y for _, y in points)).enlarged(round(args.margin * dbu), round(args.margin * dbu))

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("patch")
layer_cell = layout.layer(1, 0)
layer_spare = layout.layer(2, 0)
layer_used = layout.layer(3, 0)
for name, (master, x, y, orient) in cells.items():
    if master.startswith(LEFT_OUT) or master not in sizes:
        continue
    width, height = (round(size * dbu) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if not box.overlaps(window):
        continue
    layer = layer_used if name in used else layer_spare if name.startswith("spare_") else layer_cell
    top.shapes(layer).insert(box)

# wires of the changed nets, points and vias of each ROUTED or NEW statement
def statements(entry):
    return [" ".join(statement.split()) for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]]


nets = text[text.index("\nNETS"):text.index("END NETS")]
kept = defaultdict(set)
if args.start:
    start_text = Path(args.start).read_text()
    start_nets = start_text[start_text.index("\nNETS"):start_text.index("END NETS")]
    for entry in re.split(r"\n    - ", start_nets)[1:]:
        name = entry.split()[0].replace("\\", "")
        if name in changed:
            kept[name] = set(statements(entry.split(";")[0]))
wire_layers = {name: layout.layer(10 + number, 0) for number, name in enumerate(LAYERS)}
layer_via = layout.layer(20, 0)
width = round(0.5 * dbu)
drawn = 0
for entry in re.split(r"\n    - ", nets)[1:]:
    name = entry.split()[0].replace("\\", "")
    if name not in changed:
        continue
    for statement in statements(entry):
        if statement in kept[name]:
            continue
        words = statement.split()
        if not words or words[0] not in LAYERS:
            continue
        coordinates = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        path = []
        for x, y in coordinates:
            previous = path[-1] if path else (0, 0)
            path.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        if len(path) > 1:
            top.shapes(wire_layers[words[0]]).insert(db.Path([db.Point(*point) for point in path], width))
            drawn += 1
        if re.search(r"\bVia\d", statement) and path:
            x, y = path[-1]
            top.shapes(layer_via).insert(db.Box(x - width, y - width, x + width, y + width))
if not drawn:
    sys.exit("patch_picture: no wire of a changed net was found")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(index, fill, frame, hollow=False, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)


show(layer_cell, 0xE4E4E4, 0xC8C8C8)
show(layer_spare, 0x909090, 0x606060)
show(layer_used, 0xFF0000, 0xB00000, width=2)
for name, colour in LAYERS.items():
    show(wire_layers[name], colour, colour)
show(layer_via, 0x000000, 0x000000)
view.max_hier()
view.zoom_box(db.DBox(window.left, window.bottom, window.right, window.top) * layout.dbu)
view.save_image(args.out, *args.size)
if not Path(args.out).is_file() or Path(args.out).stat().st_size == 0:
    sys.exit(f"patch_picture: no picture written to {args.out}")
print(f"patch_picture: {args.out}, {len(used)} used spares, {drawn} wire paths in "
      f"{window.width() / dbu:.0f} x {window.height() / dbu:.0f} um")
