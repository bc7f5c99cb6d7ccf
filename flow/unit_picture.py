"""Draws the placed layout with the standard cells coloured by the unit that they belong to."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

LEFT_OUT = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna", "sg13g2_tap")
UNITS = ("ingest", "cov", "eig", "sinr", "decide", "regs", "bist")
SHARED = "shared logic"
BUFFERS = "clock, reset, buffers"
SPARES = "spare cells"
PORT = object()
VISITING = object()

# legend order and colours
COLOURS = {
    "ingest": 0x469990,
    "cov.banks[0]": 0x1F77B4,
    "cov.banks[1]": 0x17BECF,
    "cov.banks[2]": 0x2CA02C,
    "cov.banks[3]": 0x9467BD,
    "cov.banks[4]": 0xBCBD22,
    "cov.banks[5]": 0x8C564B,
    "cov other": 0x7FB3E0,
    "eig.lane[0]": 0xFF7F0E,
    "eig other": 0xFFC878,
    "sinr": 0xD62728,
    "decide": 0xF032E6,
    "regs": 0x000075,
    "bist": 0x3CB44B,
    SHARED: 0xC8C8C8,
    BUFFERS: 0x707070,
    SPARES: 0x000000,
}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, nargs=2, default=(900, 770), metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--bin", type=float, default=12.0, help="side of a density bin in um")
args = parser.parse_args()


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"unit_picture: cannot read {path}: {error}")


# masters: size, class and output pins
sizes = {}
blocks = set()
outputs = defaultdict(set)
site_height = None
for lef in args.lef:
    master = pin = site = None
    content = read_text(lef)
    if "END LIBRARY" not in content:
        sys.exit(f"unit_picture: {lef} is no LEF or is cut short (no END LIBRARY)")
    for line in content.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            master, pin = words[1], None
        elif words[0] == "SITE" and len(words) == 2 and master is None:
            site = words[1]
        elif words[0] == "SIZE" and len(words) >= 4:
            if master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif site and site_height is None:
                site_height = float(words[3])
        elif words[:2] == ["CLASS", "BLOCK"] and master:
            blocks.add(master)
        elif words[0] == "PIN" and master and len(words) == 2:
            pin = words[1]
        elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
            outputs[master].add(pin)
        elif words[0] == "END" and len(words) == 2 and words[1] in (master, site):
            master = pin = site = None
if not sizes:
    sys.exit(f"unit_picture: no macro sizes in {' '.join(args.lef)}")
if site_height is None:
    sys.exit("unit_picture: no site in the LEFs, so the rows have no height")

# components, rows and nets of the layout
dbu = 1000
die = None
rows = []
cells = {}
fanout = defaultdict(list)
section = None
statement = []
net_pins = None
complete = False
try:
    with open(args.def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("COMPONENTS", "NETS") and section is None:
                section = head
                continue
            if head == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if words[:2] == ["END", "DESIGN"]:
                complete = True

            if section == "COMPONENTS":
                statement += words
                if statement[-1] != ";":
                    continue
                name, master = statement[1], statement[2]
                for status in ("PLACED", "FIXED"):
                    if status in statement:
                        at = statement.index(status)
                        x, y, orient = int(statement[at + 2]), int(statement[at + 3]), statement[at + 5]
                        cells[name] = (master, x, y, orient)
                        break
                statement = []
            elif section == "NETS":
                # only the connections before the first option matter, never the routes
                if head == "-":
                    net_pins = []
                    words = words[2:]
                if net_pins is None:
                    continue
                done = False
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        done = True
                        break
                    if word == "(":
                        net_pins.append((words[index + 1], words[index + 2]))
                if done:
                    drivers = [cell for cell, pin in net_pins if cell in cells and pin in outputs[cells[cell][0]]]
                    loads = [PORT if cell == "PIN" else cell for cell, pin in net_pins
                             if cell == "PIN" or (cell in cells and pin not in outputs[cells[cell][0]])]
                    for driver in drivers:
                        fanout[driver] += loads
                    net_pins = None
            elif head == "UNITS":
                dbu = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif head == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step, y + round(site_height * dbu)))
except (OSError, UnicodeDecodeError, IndexError, ValueError) as error:
    sys.exit(f"unit_picture: cannot read {args.def_file}: {error}")

if not complete:
    sys.exit(f"unit_picture: {args.def_file} is cut short (no END DESIGN)")
if die is None or not rows:
    sys.exit(f"unit_picture: no die area or rows in {args.def_file}")
missing = {master for master, *_ in cells.values() if master not in sizes}
if missing:
    sys.exit(f"unit_picture: {len(missing)} masters of the layout are in no LEF, such as {sorted(missing)[:3]}")
logic = [name for name, (master, *_) in cells.items() if master not in blocks and not master.startswith(LEFT_OUT)]
if not logic:
    sys.exit(f"unit_picture: no placed standard cells in {args.def_file}")


def unit_of(name):
    name = name.replace("\\", "")
    bank = re.match(r"(cov\.banks\[\d+\]|eig\.lane\[\d+\])\.", name)
    if bank:
        return bank.group(1)
    head = name.split(".")[0]
    if head not in UNITS:
        return None
    return head if head in ("ingest", "sinr", "decide", "regs", "bist") else f"{head} other"


# Synthesis leaves only registers and macros with their hierarchical names. A logic cell without one is
# given the unit that owns everything its outputs reach, through other logic and buffers, and is shared
# logic when that is several units or a port.
named = {name: unit_of(name) for name in cells}
owner = {}


def combine(cell):
    found = set()
    for load in fanout[cell]:
        if load is PORT:
            return SHARED
        found.add(named[load] or owner[load])
    if len(found) != 1 or VISITING in found:
        return SHARED
    return found.pop()


for start in cells:
    if named[start] or start in owner:
        continue
    owner[start] = VISITING
    stack = [(start, iter(fanout[start]))]
    while stack:
        current, loads = stack[-1]
        for load in loads:
            if load is not PORT and not named[load] and load not in owner:
                owner[load] = VISITING
                stack.append((load, iter(fanout[load])))
                break
        else:
            stack.pop()
            owner[current] = combine(current)

# groups drawn
synthesized = re.compile(r"_\d+_$|remap\d+$")
groups = {}
for name in logic:
    if name.startswith("spare_"):
        groups[name] = SPARES
    elif named[name]:
        groups[name] = named[name]
    elif synthesized.match(name):
        groups[name] = owner[name]
    else:
        groups[name] = BUFFERS
unknown = set(groups.values()) - set(COLOURS)
if unknown:
    sys.exit(f"unit_picture: no colour for {sorted(unknown)}")
print(f"unit_picture: {len(logic)} cells, " + ", ".join(f"{group} {count}" for group, count in
      sorted(Counter(groups.values()).items(), key=lambda item: list(COLOURS).index(item[0]))))

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("units")

# die, core and macros
die_box = db.Box(*die)
layer_die = layout.layer(1, 0)
top.shapes(layer_die).insert(die_box)
core = db.Region([db.Box(*row) for row in rows]).bbox()
layer_core = layout.layer(2, 0)
top.shapes(layer_core).insert(core)
layer_macro = layout.layer(3, 0)
layer_label = layout.layer(4, 0)
for name, (master, x, y, orient) in cells.items():
    if master not in blocks:
        continue
    width, height = (round(size * dbu) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    top.shapes(layer_macro).insert(box)
    label = name.replace("\\", "")
    bank = re.match(r"cov\.banks\[(\d+)\]\.bank\.(lower|upper)", label)
    if bank:
        label = f"bank {bank.group(1)} {bank.group(2)}"
    elif label.startswith("eig.store"):
        label = "working store " + re.search(r"\[(\d+)\]", label).group(1)
    elif label.startswith("decide.store"):
        label = "SINR store"
    text = db.Text(label, db.Trans(db.Trans.R0, box.center().x, box.center().y))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layer_label).insert(text)

# Each bin takes the colour of the group with the most cell area in it, so a region reads as one colour
# where the placer mixes a few cells of its neighbours into it. Bins less than 15% filled stay white to keep
# lone buffers in the macro gaps from reading as a region.
step = round(args.bin * dbu)
bins = defaultdict(Counter)
for name in logic:
    master, x, y, _ = cells[name]
    width, height = sizes[master]
    bins[(x // step, y // step)][groups[name]] += width * height
regions = defaultdict(db.Region)
for (column, row), areas in bins.items():
    if sum(areas.values()) < 0.15 * args.bin**2:
        continue
    group = areas.most_common(1)[0][0]
    regions[group].insert(db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step))

# legend below the die, five groups to a column
layer_legend = layout.layer(5, 0)
swatch = round(die_box.height() / 60)
for number, group in enumerate(COLOURS):
    left = die_box.left + (number // 5) * die_box.width() // 4
    top_edge = die_box.bottom - round((1.5 + 1.6 * (number % 5)) * swatch)
    regions[group].insert(db.Box(left, top_edge - swatch, left + swatch, top_edge))
    text = db.Text(group, db.Trans(db.Trans.R0, left + round(1.5 * swatch), top_edge - swatch // 2))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layer_legend).insert(text)
legend_bottom = die_box.bottom - round(9.6 * swatch)

layers = {}
for number, group in enumerate(COLOURS, 10):
    layers[group] = layout.layer(number, 0)
    top.shapes(layers[group]).insert(regions[group].merged())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "-1")
view.set_config("default-text-size", str(0.8 * swatch * layout.dbu))
view.show_layout(layout, False)
view.clear_layers()


def show(index, fill, frame, width=1, hollow=False):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)


for group, colour in COLOURS.items():
    show(layers[group], colour, colour)
show(layer_core, 0, 0x404040, hollow=True)
show(layer_die, 0, 0x000000, width=2, hollow=True)
show(layer_macro, 0xFFFFFF, 0x000000, width=2)

# Texts take the text colour, but their origin mark takes the frame colour, so a white frame hides it.
show(layer_label, 0, 0xFFFFFF)
show(layer_legend, 0, 0xFFFFFF)

view.max_hier()
view.zoom_box(db.DBox(die_box.left, legend_bottom, die_box.right, die_box.top).enlarged(swatch, swatch) * layout.dbu)
view.save_image(args.out, *args.size)
if not Path(args.out).is_file() or Path(args.out).stat().st_size == 0:
    sys.exit(f"unit_picture: no picture written to {args.out}")
print(f"unit_picture: {args.out}")
