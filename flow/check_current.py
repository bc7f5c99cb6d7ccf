#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="technology LEF with the DC current densities")
parser.add_argument("--def", dest="def_file", required=True, help="the layout that the IR analysis read")
parser.add_argument("--ir", required=True, help="folder with NET.current.csv of each net")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--margin", type=float, default=0.8, help="share of the stricter limit that a current may use")
parser.add_argument("--list", type=int, default=3, help="stacks listed for each net")
args = parser.parse_args()


def fail(text):
    print(f"FAIL {text}")
    print("CURRENT FAIL")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# technology LEF
order = []
kind = {}
density = {}
lef_vias = {}
block = None
via_layer = None
for number, line in enumerate(read_lines(args.lef), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    words[0] = words[0].upper()
    if block is None:
        if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
            block = (words[0], words[1])
            if words[0] == "LAYER":
                order.append(words[1])
            elif words[0] == "VIA":
                lef_vias[words[1]] = []
        elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            block = (words[0], words[0])
        continue
    if words[0] == "END" and words[1:] == [block[1]]:
        block = None
        continue
    if block[0] == "LAYER":
        name = block[1]
        if words[0] == "TYPE":
            kind[name] = words[1].rstrip(";")
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1] != "AVERAGE" or not re.fullmatch(r"[0-9.eE+-]+", words[2]):
                fail(f"{args.lef}:{number}: current density not a single value: {line.strip()}")
            density[name] = float(words[2])
    elif block[0] == "VIA":
        if words[0] == "LAYER":
            via_layer = words[1]
        elif words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            lef_vias[block[1]].append((via_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
if block is not None:
    fail(f"{args.lef}: {block[0]} {block[1]} has no END")
metals = [name for name in order if kind.get(name) == "ROUTING"]
if not metals:
    fail(f"{args.lef}: no routing layers")


def cut_between(lower, upper):
    low, high = order.index(lower), order.index(upper)
    cuts = [name for name in order[low + 1:high] if kind.get(name) == "CUT"]
    if len(cuts) != 1:
        fail(f"no single cut layer between {lower} and {upper}")
    if cuts[0] not in density:
        fail(f"{args.lef}: {cuts[0]} has no DC current density")
    return cuts[0]


def fixed_via(name, rects, scale):
    cuts = [rect for rect in rects if kind.get(rect[0]) == "CUT"]
    if not cuts or len({rect[0] for rect in cuts}) != 1:
        fail(f"via {name} has no single cut layer")
    sizes = {(round((r[3] - r[1]) * scale), round((r[4] - r[2]) * scale)) for r in cuts}
    if len(sizes) != 1:
        fail(f"via {name} mixes cut sizes")
    width, height = sizes.pop()
    box = [round(min(r[1] for r in rects) * scale), round(min(r[2] for r in rects) * scale),
           round(max(r[3] for r in rects) * scale), round(max(r[4] for r in rects) * scale)]
    return cuts[0][0], len(cuts), width, height, box


# vias and supply wires of the layout
units = None
vias = {}
placed = []
wires = defaultdict(list)
section = None
pending = ""
net = None
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
for number, line in enumerate(read_lines(args.def_file), 1):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif re.match(r"(VIAS|SPECIALNETS)\s+\d+\s*;", line):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "VIAS":
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        text, pending = pending, ""
        name = re.match(r"\s*-\s+(\S+)", text)
        if not name:
            fail(f"{args.def_file}:{number}: via not parsed: {text.strip()[:80]}")
        if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)\b", text):
            fail(f"{args.def_file}:{number}: via {name.group(1)} is shifted or patterned, which is not read here")
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)"
                         r"\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
        if rule:
            cut_x, cut_y, space_x, space_y = (int(rule.group(i)) for i in (1, 2, 6, 7))
            enclosure_x = max(int(rule.group(8)), int(rule.group(10)))
            enclosure_y = max(int(rule.group(9)), int(rule.group(11)))
            rows = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            count_y, count_x = (int(rows.group(1)), int(rows.group(2))) if rows else (1, 1)
            half_x = (count_x * cut_x + (count_x - 1) * space_x) // 2 + enclosure_x
            half_y = (count_y * cut_y + (count_y - 1) * space_y) // 2 + enclosure_y
            vias[name.group(1)] = (rule.group(4), count_x * count_y, cut_x, cut_y, [-half_x, -half_y, half_x, half_y])
            continue
        rects = [(r[0], *(int(value) for value in r[1:]))
                 for r in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
        if not rects:
            fail(f"{args.def_file}:{number}: via not parsed: {text.strip()[:80]}")
        vias[name.group(1)] = fixed_via(name.group(1), rects, 1)
    elif section == "SPECIALNETS":
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
            continue
        shape = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)(.*)$", line)
        if not shape:
            if re.match(r"\s*(\+ (USE|SOURCE|WEIGHT|FIXED|COVER)\b.*|;)\s*$", line):
                continue
            fail(f"{args.def_file}:{number}: special wiring not parsed: {line.strip()[:80]}")
        if net not in args.nets:
            continue
        layer, width, rest = shape.group(1), int(shape.group(2)), shape.group(3)
        points = point.findall(rest)
        tail = rest.rstrip(" ;").split()
        if len(points) == 1 and tail and not tail[-1].endswith(")"):
            placed.append((net, int(points[0][0]), int(points[0][1]), tail[-1], number))
        elif len(points) >= 2:
            x0, y0 = (int(value) for value in points[0])
            for x, y in points[1:]:
                x1 = x0 if x == "*" else int(x)
                y1 = y0 if y == "*" else int(y)
                wires[(net, layer)].append((x0, y0, x1, y1, width))
                x0, y0 = x1, y1
        else:
            fail(f"{args.def_file}:{number}: special wiring not parsed: {line.strip()[:80]}")
if units is None:
    fail(f"{args.def_file}: no UNITS DISTANCE MICRONS")

# via arrays by cut layer, in 20 um bins
BIN = 20 * units
NEAR = 2 * units
arrays = {}
bins = defaultdict(list)
for net_name, x, y, name, number in placed:
    if name in vias:
        cut, count, width, height, box = vias[name]
    elif name in lef_vias:
        cut, count, width, height, box = fixed_via(name, lef_vias[name], units)
    else:
        fail(f"{args.def_file}:{number}: via {name} is defined nowhere")
    key = (net_name, cut, x, y)
    if key in arrays:
        arrays[key]["cuts"] += count
        continue
    arrays[key] = {"cuts": count, "cut": (width, height), "milliamps": 0.0,
                   "box": (x + box[0], y + box[1], x + box[2], y + box[3])}
    for bin_x in range((x + box[0]) // BIN, (x + box[2]) // BIN + 1):
        for bin_y in range((y + box[1]) // BIN, (y + box[3]) // BIN + 1):
            bins[(net_name, cut, bin_x, bin_y)].append(key)


def array_at(net_name, cut, ends):
    best = None
    for x, y in ends:
        for bin_x in (x // BIN - 1, x // BIN, x // BIN + 1):
            for bin_y in (y // BIN - 1, y // BIN, y // BIN + 1):
                for key in bins.get((net_name, cut, bin_x, bin_y), ()):
                    left, bottom, right, top = arrays[key]["box"]
                    distance = max(left - x, x - right, 0) + max(bottom - y, y - top, 0)
                    if best is None or distance < best[0]:
                        best = (distance, key)
    return best if best and best[0] <= NEAR else (None, None)


# supply wires by centre line
lines = defaultdict(list)
for (net_name, layer), shapes in wires.items():
    for x0, y0, x1, y1, width in shapes:
        if y0 == y1:
            lines[(net_name, layer, "y", y0)].append((min(x0, x1), max(x0, x1), width))
        elif x0 == x1:
            lines[(net_name, layer, "x", x0)].append((min(y0, y1), max(y0, y1), width))


def wire_width(net_name, layer, x0, y0, x1, y1):
    if y0 == y1:
        found = lines.get((net_name, layer, "y", y0), ())
        low, high = sorted((x0, x1))
    elif x0 == x1:
        found = lines.get((net_name, layer, "x", x0), ())
        low, high = sorted((y0, y1))
    else:
        return None
    widths = [width for start, end, width in found if start <= low and high <= end]
    return max(widths) if widths else None


def to_dbu(value):
    return round(float(value) * units)


# currents of each net
status = 0
header = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
for net_name in args.nets:
    path = os.path.join(args.ir, f"{net_name}.current.csv")
    rows = read_lines(path)
    if not rows or next(csv.reader([rows[0]])) != header:
        fail(f"{path}: not a current file of the IR analysis")
    for entry in arrays.values():
        entry["milliamps"] = 0.0
    used = set()
    nearby = 0
    rails = []
    straps = defaultdict(list)
    unmatched = defaultdict(list)
    for number, row in enumerate(csv.reader(rows[1:]), 2):
        if len(row) != 7 or row[0] not in kind or row[3] not in kind:
            fail(f"{path}:{number}: line not parsed: {','.join(row)[:80]}")
        try:
            x0, y0, x1, y1 = (to_dbu(value) for value in (row[1], row[2], row[4], row[5]))
            amps = abs(float(row[6]))
        except ValueError:
            fail(f"{path}:{number}: line not parsed: {','.join(row)[:80]}")
        if not math.isfinite(amps):
            fail(f"{path}:{number}: current is not a number")

        # The analysis may split one via array into several resistors, so their currents add up.
        if row[0] != row[3]:
            cut = cut_between(*sorted((row[0], row[3]), key=order.index))
            distance, key = array_at(net_name, cut, [(x0, y0), (x1, y1)])
            if key is None:
                fail(f"{path}:{number}: no {cut} array of {net_name} near {row[1]}, {row[2]} in the layout")
            arrays[key]["milliamps"] += amps * 1e3
            nearby += distance > 0
            used.add(key)
            continue

        if row[0] not in density:
            fail(f"{args.lef}: {row[0]} has no DC current density")
        width = wire_width(net_name, row[0], x0, y0, x1, y1)
        if width is None:
            unmatched[row[0]].append(amps * 1e3)
            continue
        segment = (amps * 1e3, density[row[0]] * width / units, (x0, y0, x1, y1), width)
        if row[0] == metals[0]:
            rails.append(segment)
        else:
            straps[row[0]].append(segment)

    if not used or not rails:
        fail(f"{path}: no via arrays or no {metals[0]} rail segments")

    # a stack is every array centred on one place, judged by its most loaded array under the stricter reading
    stacks = defaultdict(list)
    for key in used:
        entry = arrays[key]
        width, height = entry["cut"]
        limits = {"per cut": density[key[1]] * entry["cuts"],
                  "per area": density[key[1]] * entry["cuts"] * width * height / units ** 2}
        stacks[(key[2], key[3])].append((entry["milliamps"], key[1], entry["cuts"], limits))
    for entries in stacks.values():
        entries.sort(key=lambda array: order.index(array[1]))

    def load(array):
        milliamps, _, _, limits = array
        return milliamps / min(limits.values())

    ranked = sorted(stacks.items(), key=lambda item: max(load(array) for array in item[1]), reverse=True)
    over = sum(1 for entries in stacks.values() for array in entries if load(array) > args.margin)
    print(f"current: {net_name} {len(used)} via arrays in {len(stacks)} stacks, {over} above "
          f"{args.margin:.0%} of the stricter limit; {nearby} via resistors with both nodes outside "
          f"their array, taken to the nearest within {NEAR / units:g} um")
    for (x, y), entries in ranked[:args.list]:
        worst = max(entries, key=load)
        milliamps, cut, count, limits = worst
        shares = "  ".join(f"{reading} {limit * 1e3:.1f} uA ({milliamps / limit:.1%})"
                           for reading, limit in limits.items())
        verdict = "FAIL" if load(worst) > args.margin else "pass"
        print(f"  stack {x / units:.3f} {y / units:.3f}: {milliamps * 1e3:.1f} uA on {cut} ({count} cuts)  "
              f"{shares}  {verdict}")
    if over:
        status = 1

    # worst segment of the rails and of each strap layer
    for layer, segments in [(metals[0], rails)] + sorted(straps.items(), key=lambda item: order.index(item[0])):
        milliamps, limit, (x0, y0, x1, y1), width = max(segments, key=lambda segment: segment[0] / segment[1])
        verdict = "FAIL" if milliamps > args.margin * limit else "pass"
        where = f"{x0 / units:.3f}..{x1 / units:.3f} at y {y0 / units:.3f}" if y0 == y1 else \
            f"{y0 / units:.3f}..{y1 / units:.3f} at x {x0 / units:.3f}"
        print(f"  {layer} segment {where} ({width / units:.2f} um): {milliamps * 1e3:.1f} uA of "
              f"{limit * 1e3:.1f} uA ({milliamps / limit:.1%})  {verdict}")
        if verdict == "FAIL":
            status = 1

    # Metal1 segments off the rails lie in cell pins, and those off the special wiring on other layers in macro pins.
    for layer, currents in sorted(unmatched.items(), key=lambda item: order.index(item[0])):
        what = "in cell pins" if layer == metals[0] else "off the special wiring"
        print(f"  not judged: {len(currents)} {layer} segments {what}, at most {max(currents) * 1e3:.1f} uA")

print("CURRENT FAIL" if status else "CURRENT PASS")
sys.exit(status)
