"""Merges the routed DEF with the cells' and macros' GDS into the block's GDS, and draws a picture of it."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells and macros")
parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--png", help="picture of the merged layout")
parser.add_argument("--layers", help="layer properties for the picture")
args = parser.parse_args()

# Every cell and macro is taken from its GDS, never from its LEF abstract.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layout_files = args.gds
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)

top = layout.top_cells()
if len(top) != 1 or top[0].name != args.top:
    sys.exit(f"gds: top cells {[cell.name for cell in top]}, expected {args.top}")
top = top[0]

# a master without drawn layers came from an abstract, or from nowhere
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() or cell.bbox().empty():
        empty.add(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} masters have no layout, such as {sorted(empty)[:5]}")

# Block pins stay on the pin purpose of their metal (datatype 2) with their names on datatype 25, as the kit's map places them.
pins = labels = 0
for info in layout.layer_infos():
    index = layout.layer(info)
    if info.datatype == 2:
        pins += top.shapes(index).size()
    if info.datatype == 25:
        labels += top.shapes(index).size()
if pins == 0 or labels == 0:
    sys.exit(f"gds: {pins} pin shapes and {labels} pin labels in {args.top}")

# dates of writing are left at zero, so that a rebuild gives the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
masters = {instance.cell.name for instance in top.each_inst()}
print(f"gds: {args.out}, {top.child_instances()} instances of {len(masters)} masters, {pins} pin shapes, {labels} labels")

if args.png:
    import klayout.lay as lay

    view = lay.LayoutView()
    view.show_layout(layout, False)
    if args.layers:
        view.load_layer_props(args.layers)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, 1400, 960)
    print(f"gds: picture {args.png}")
