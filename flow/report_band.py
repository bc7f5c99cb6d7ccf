#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys


def fail(message):
    print(f"FAIL band: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# lef: cell sizes and classes, routing layers
def read_lefs(paths):
    cells = {}
    layers = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = float(size.group(2))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"\bCLASS\s+(\w+)", match.group(2))
            if size:
                cells[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            if not re.search(r"\bTYPE\s+ROUTING\b", body):
                continue
            direction = re.search(r"\bDIRECTION\s+(\w+)", body)
            pitch = re.search(r"\bPITCH\s+([\d.]+)", body)
            if direction and pitch:
                layers[match.group(1)] = (direction.group(1).upper(), float(pitch.group(1)))
    if not cells:
        fail("no cell sizes in the LEF files")
    if not layers:
        fail("no routing layers in the LEF files")
    if not sites:
        fail("no site in the LEF files")
    return cells, layers, sites


# def: rows, placed components, routed wires of the signal nets
def read_def(path, cells, sites):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append((int(match.group(2)) / scale, int(match.group(3)) / scale,
                     int(match.group(4)) * int(match.group(6)) / scale, match.group(1)))
    if not rows:
        fail(f"{path} has no rows")
    unknown = {site for *_, site in rows if site not in sites}
    if unknown:
        fail(f"no LEF size for the site {', '.join(sorted(unknown))}")
    rows = [(x, y, width, sites[site]) for x, y, width, site in rows]

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = []
    missing = set()
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section.group(1), re.M):
        name, master = match.group(1), match.group(2)
        if master not in cells:
            missing.add(master)
            continue
        width, height, kind = cells[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        components.append((name.replace("\\", ""), master, kind, x, y, width, height))
    if missing:
        fail(f"no LEF size for {', '.join(sorted(missing)[:5])}")
    if not components:
        fail(f"{path} has no placed components")

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    segments = []
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", section.group(1)):
        layer = match.group(1)
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(2))
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x) / scale
            y = previous[1] if y == "*" else int(y) / scale
            if previous is not None and (x, y) != previous:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
    return rows, components, segments


# global-route guides: one box per net and layer, on the gcell grid
def read_guides(path):
    text = read_text(path)
    boxes = []
    for match in re.finditer(r"^(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s*$", text, re.M):
        boxes.append((match.group(5), *(int(match.group(index)) for index in range(1, 5))))
    if not boxes:
        fail(f"{path} holds no guides")
    return boxes


def overlap(low1, high1, low2, high2):
    return max(0.0, min(high1, high2) - max(low1, low2))


def edges(low, high, size):
    count = max(1, round((high - low) / size))
    return [low + index * size for index in range(count)] + [high]


# add the part of each rectangle that falls into each bin
def spread(rectangles, xs, ys):
    grid = [[0.0] * (len(xs) - 1) for _ in range(len(ys) - 1)]
    for x0, y0, x1, y1 in rectangles:
        if x1 <= xs[0] or x0 >= xs[-1] or y1 <= ys[0] or y0 >= ys[-1]:
            continue
        first = max(0, bisect.bisect_right(xs, x0) - 1)
        last = min(len(xs) - 2, bisect.bisect_left(xs, x1) - 1)
        bottom = max(0, bisect.bisect_right(ys, y0) - 1)
        top = min(len(ys) - 2, bisect.bisect_left(ys, y1) - 1)
        for level in range(bottom, top + 1):
            height = overlap(y0, y1, ys[level], ys[level + 1]) if y1 > y0 else float(ys[level] <= y0 < ys[level + 1])
            if height == 0:
                continue
            for column in range(first, last + 1):
                width = overlap(x0, x1, xs[column], xs[column + 1]) if x1 > x0 else float(xs[column] <= x0 < xs[column + 1])
                grid[level][column] += width * height
    return grid


def total(grid):
    return sum(sum(line) for line in grid)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--guides")
    parser.add_argument("--guide-units", type=float, default=1000.0)
    parser.add_argument("--adjustment", nargs="*", default=["Metal2=0.2", "Metal3=0.2", "Metal4=0.05", "Metal5=0.05"])
    parser.add_argument("--bins", nargs="+", type=float, default=[50.0, 100.0])
    parser.add_argument("--units", nargs="+", default=["sinr.", "decide."])
    parser.add_argument("--target", type=float, default=0.65)
    parser.add_argument("--needed", type=float, default=89000.0)
    parser.add_argument("--area", nargs="*", default=[], help="NAME=X0,Y0,X1,Y1 in die coordinates (um)")
    args = parser.parse_args()

    cells, layers, sites = read_lefs(args.lef)
    rows, components, segments = read_def(args.layout, cells, sites)
    if not segments:
        fail(f"{args.layout} has no routed signal wires")

    # band between the south macro columns and the north working stores
    macros = [item for item in components if item[2] == "BLOCK"]
    if len(macros) < 2:
        fail("fewer than two macros placed")
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[0] + row[2] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_y1 = max(row[1] + row[3] for row in rows)
    middle = (core_y0 + core_y1) / 2
    south = [item[4] + item[6] for item in macros if item[4] + item[6] / 2 < middle]
    north = [item[4] for item in macros if item[4] + item[6] / 2 >= middle]
    if not south or not north:
        fail("no macro row on one side of the core middle")
    band = (core_x0, max(south), core_x1, min(north))
    print(f"band: x {band[0]:.2f} to {band[2]:.2f}, y {band[1]:.2f} to {band[3]:.2f} um (die coordinates), "
          f"{band[2] - band[0]:.1f} x {band[3] - band[1]:.1f} um")

    row_boxes = [(x, y, x + width, y + height) for x, y, width, height in rows]
    logic = [item for item in components if item[2] != "BLOCK" and not item[1].startswith(("sg13g2_fill", "sg13g2_decap"))]
    cell_boxes = [(item[3], item[4], item[3] + item[5], item[4] + item[6]) for item in logic]

    # placement density in bins
    for size in args.bins:
        xs = edges(band[0], band[2], size)
        ys = edges(band[1], band[3], size)
        frees = spread(row_boxes, xs, ys)
        useds = spread(cell_boxes, xs, ys)
        values = []
        for level in range(len(ys) - 1):
            for column in range(len(xs) - 1):
                if frees[level][column] > 0.25 * size * size:
                    values.append((useds[level][column] / frees[level][column], xs[column], ys[level]))
        if not values:
            fail(f"no {size:g} um bin with rows in the band")
        values.sort()
        worst = values[-1]
        print(f"bins {size:g} um: {len(values)} with rows, density min {values[0][0]:.3f}, "
              f"median {values[len(values) // 2][0]:.3f}, 90th percentile {values[int(0.9 * (len(values) - 1))][0]:.3f}, "
              f"max {worst[0]:.3f} at ({worst[1]:.1f}, {worst[2]:.1f}), over {args.target:.2f}: "
              f"{sum(value[0] > args.target for value in values)}")
        if size >= 100:
            print(f"  density by bin, north row first, columns from x {band[0]:.1f} in steps of {size:g} um:")
            for level in reversed(range(len(ys) - 1)):
                text = " ".join(f"{useds[level][column] / frees[level][column]:5.2f}"
                                if frees[level][column] > 0.25 * size * size else "    -" for column in range(len(xs) - 1))
                print(f"  y {ys[level]:7.1f} {text}")

    # where the named units sit
    for prefix in args.units:
        members = [item for item in logic if item[0].startswith(prefix)]
        if not members:
            fail(f"no cell named {prefix}*")
        xs = sorted(item[3] + item[5] / 2 for item in members)
        ys = sorted(item[4] + item[6] / 2 for item in members)
        area = sum(item[5] * item[6] for item in members)
        inside = sum(1 for item in members if band[1] <= item[4] + item[6] / 2 <= band[3])
        low, high = int(0.05 * (len(xs) - 1)), int(0.95 * (len(xs) - 1))
        print(f"{prefix}*: {len(members)} cells, {area:.0f} um2, {inside} in the band, "
              f"centre ({sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f}), "
              f"90% within x {xs[low]:.1f} to {xs[high]:.1f}, y {ys[low]:.1f} to {ys[high]:.1f}")
    members = [item for item in logic if item[0].startswith(tuple(args.units))]
    xs = sorted(item[3] + item[5] / 2 for item in members)
    ys = sorted(item[4] + item[6] / 2 for item in members)
    low, high = int(0.05 * (len(xs) - 1)), int(0.95 * (len(xs) - 1))
    margin = min(args.bins)
    around = (max(band[0], xs[low] - margin), max(core_y0, ys[low] - margin),
              min(band[2], xs[high] + margin), min(core_y1, ys[high] + margin))
    own = total(spread([(item[3], item[4], item[3] + item[5], item[4] + item[6]) for item in members],
                       [around[0], around[2]], [around[1], around[3]]))
    print(f"around {' '.join(args.units)}: {margin:g} um beyond 90% of their cells, x {around[0]:.1f} to "
          f"{around[2]:.1f}, y {around[1]:.1f} to {around[3]:.1f}, {own:.0f} um2 of these units")

    middle_x = (band[0] + band[2]) / 2
    areas = {"band": band, "west half": (band[0], band[1], middle_x, band[3]),
             "east half": (middle_x, band[1], band[2], band[3]), "around": around}
    for item in args.area:
        name, _, corners = item.partition("=")
        try:
            box = tuple(float(value) for value in corners.split(","))
        except ValueError:
            box = ()
        if len(box) != 4 or box[2] <= box[0] or box[3] <= box[1]:
            fail(f"area {item} is not NAME=X0,Y0,X1,Y1")
        areas[name] = box
    for area, box in areas.items():
        free = total(spread(row_boxes, [box[0], box[2]], [box[1], box[3]]))
        used = total(spread(cell_boxes, [box[0], box[2]], [box[1], box[3]]))
        print(f"room, {area}: free {free:.0f} um2, cells {used:.0f} um2, density {used / free:.3f}, "
              f"room at {args.target:.2f} {args.target * free - used:.0f} um2 against {args.needed:.0f} needed")

    # wire length along each layer against its tracks, routed and globally routed
    sources = {"routed wires": ({}, {})}
    for layer, x0, y0, x1, y1 in segments:
        sources["routed wires"][0].setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if args.guides:
        adjustment = {}
        for item in args.adjustment:
            name, _, value = item.partition("=")
            adjustment[name] = float(value)
        boxes = read_guides(args.guides)
        gcell = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in boxes if x1 > x0 and y1 > y0) / args.guide_units
        wires = {}
        for layer, *corners in boxes:
            if layer not in adjustment or layer not in layers:
                continue
            x0, y0, x1, y1 = (value / args.guide_units for value in corners)
            if layers[layer][0] == "HORIZONTAL" and x1 - x0 > 1.5 * gcell:
                wires.setdefault(layer, []).append((x0 + gcell / 2, (y0 + y1) / 2, x1 - gcell / 2, (y0 + y1) / 2))
            elif layers[layer][0] == "VERTICAL" and y1 - y0 > 1.5 * gcell:
                wires.setdefault(layer, []).append(((x0 + x1) / 2, y0 + gcell / 2, (x0 + x1) / 2, y1 - gcell / 2))
        if not wires:
            fail(f"{args.guides} has no guides on the layers {', '.join(adjustment)}")
        sources["global route"] = (wires, adjustment)
    size = max(args.bins)
    for label, (wires, adjustment) in sources.items():
        for name in sorted(wires):
            if name not in layers:
                fail(f"layer {name} is not a routing layer of the LEF files")
            pitch = layers[name][1]
            derate = 1 - adjustment.get(name, 0.0)
            parts = []
            for area, box in areas.items():
                length = total(spread(wires[name], [box[0], box[2]], [box[1], box[3]]))
                parts.append(f"{area} {100 * length / ((box[2] - box[0]) * (box[3] - box[1]) / pitch * derate):.1f}%")
            xs = edges(band[0], band[2], size)
            ys = edges(band[1], band[3], size)
            grid = spread(wires[name], xs, ys)
            worst = max((grid[level][column] / ((xs[column + 1] - xs[column]) * (ys[level + 1] - ys[level]) / pitch * derate),
                         xs[column], ys[level]) for level in range(len(ys) - 1) for column in range(len(xs) - 1))
            parts.append(f"worst {size:g} um bin {100 * worst[0]:.1f}% at ({worst[1]:.1f}, {worst[2]:.1f})")
            print(f"{label}, {name}: " + ", ".join(parts))


if __name__ == "__main__":
    main()
