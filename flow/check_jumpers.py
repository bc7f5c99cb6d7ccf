"""Stepping field of a routed layout: every pair of tie cells fixed side by side, and every jumper as drawn by
flow/stepping.tcl (a Via1 on the chosen output, fixed Metal2 to the landing, the net's route coming down on the
landing alone), the other output open and free room for the other arm. Prints the field value that the jumpers
give and exits 1 on any fault."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from linkflag_wires import Geometry, Layout, connections, overlaps, pin_shapes, read_lef, touches  # noqa: E402

CELL = re.compile(r"\s*- (\S*stepping\.bit_(\d+)_(high|low)) (\S+) \+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)")
MASTERS = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}
MIRROR = {"N": "FN", "FS": "S"}
PITCH_X, PITCH_Y = 0.48, 0.42
SPACING = {"Metal2": 0.21, "Via1": 0.22}


def fail(text):
    sys.exit(f"check_jumpers: {text}")


def snap(value, pitch):
    return round(value / pitch) * pitch


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def wiring(entry):
    """Wires of a net entry as (type, simple wire) with one segment, via or patch each, and the text before them."""
    text = " ".join(line.strip() for line in entry).rstrip(";").strip()
    parts = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    head, wires, kind = parts[0], [], None
    for index in range(1, len(parts), 2):
        kind = parts[index]
        for path in parts[index + 1].split(" NEW "):
            wires += [(kind, wire) for wire in simple_wires(path.strip())]
    return head, wires


VIA_LAYERS = {}


def read_views(lef_paths):
    """Technology and cells, and the metal below and above each via."""
    layers, vias, macros = read_lef(lef_paths)
    for name, boxes in vias.items():
        metals = [layer for layer, _ in boxes if layers.get(layer, {}).get("type") == "ROUTING"]
        if len(metals) >= 2:
            VIA_LAYERS[name] = (metals[0], metals[-1])
    return layers, vias, macros


def read_pairs(layout):
    """Stepping cells by bit and side: name, master, placement status, x, y and orientation."""
    cells = {}
    start, end = layout.section("COMPONENTS")
    for line in layout.lines[start + 1:end]:
        match = CELL.match(line)
        if match:
            name, bit, side, master, status, x, y, orient = match.groups()
            cells.setdefault(int(bit), {})[side] = (name.replace("\\", ""), master, status, int(x), int(y), orient)
    return cells


def output(pair, side):
    return f"{pair[side][0]}/{MASTERS[side][1]}"


def places_of(pair, components, macros, units):
    """The Via1 place on each output pin with the pin's shapes, and the landing, as flow/stepping.tcl sets them."""
    places = {}
    for side in ("high", "low"):
        shapes = pin_shapes(output(pair, side), components, macros, {}, units)
        box = (min(b[0] for _, b in shapes), min(b[1] for _, b in shapes),
               max(b[2] for _, b in shapes), max(b[3] for _, b in shapes))
        places[side] = (round(snap((box[0] + box[2]) / 2 / units, PITCH_X) * units),
                        round(snap((box[1] + box[3]) / 2 / units, PITCH_Y) * units), shapes)
    width = round(macros[pair["high"][1]]["size"][0] * units)
    landing = (pair["high"][3] + width,
               round(snap((places["high"][1] + places["low"][1]) / 2 / units, PITCH_Y) * units))
    return places, landing


def jumper_path(places, landing, side):
    """The jumper as one DEF path, as the layout database writes it."""
    x, y, _ = places[side]
    return f"Metal1 ( {x} {y} ) Via1_YY ( {landing[0]} * ) ( * {landing[1]} )"


def jumper(places, landing, side):
    x, y, _ = places[side]
    return sorted([f"Metal1 ( {x} {y} ) Via1_YY", f"Metal2 ( {x} {y} ) ( {landing[0]} {y} )",
                   f"Metal2 ( {landing[0]} {y} ) ( {landing[0]} {landing[1]} )"])


def simple_wires(path):
    tokens = path.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens:
        fail("empty wiring path")
    layer, index, point, found = tokens[0], 1, None, []
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                found.append(f"{layer} ( {point[0]} {point[1]} ) ( {x} {y} )")
            point = (x, y)
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            found.append(f"{layer} ( {point[0]} {point[1]} ) RECT ( {' '.join(tokens[index + 2:end])} )")
            index = end + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        else:
            if point is None:
                fail(f"via {token} before a point: {path[:80]}")
            found.append(f"{layer} ( {point[0]} {point[1]} ) {token}")
            if token not in VIA_LAYERS:
                fail(f"via {token} is not in the technology LEF")
            bottom, top = VIA_LAYERS[token]
            layer = top if layer == bottom else bottom
            index += 1
    return found


def special_shapes(layout, vias, window):
    """Metal2 and Via1 boxes of the power nets inside the window, from their wires and the DEF's own vias."""
    start, end = layout.section("SPECIALNETS")
    boxes = []
    for line in layout.lines[start + 1:end]:
        match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \)(.*?);?$", line)
        if not match:
            continue
        layer, width, x, y, rest = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), \
            match.group(5).strip()
        second = re.match(r"\( (\S+) (\S+)(?: -?\d+)? \)", rest)
        if second:
            x2 = x if second.group(1) == "*" else int(second.group(1))
            y2 = y if second.group(2) == "*" else int(second.group(2))
            half = width // 2
            if x2 == x:
                shapes = [(layer, (x - half, min(y, y2), x + half, max(y, y2)))]
            else:
                shapes = [(layer, (min(x, x2), y - half, max(x, x2), y + half))]
        elif rest in vias:
            shapes = [(name, (x + a, y + b, x + c, y + d)) for name, (a, b, c, d) in vias[rest]]
        else:
            continue
        boxes += [(name, box) for name, box in shapes if name in SPACING and overlaps(box, window)]
    return boxes


def def_vias(layout):
    """Boxes of the vias that the DEF defines by a via rule, relative to their origin."""
    vias = {}
    try:
        start, end = layout.section("VIAS")
    except SystemExit:
        return vias
    text = " ".join(layout.lines[start + 1:end])
    for entry in text.split(";"):
        name = re.search(r"- (\S+)", entry)
        rule = {key: re.search(rf"\+ {key} ([^+]+)", entry) for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL")}
        if not name or not all(rule.values()):
            continue
        cut_x, cut_y = (int(value) for value in rule["CUTSIZE"].group(1).split())
        bottom, cut, top = rule["LAYERS"].group(1).split()
        space_x, space_y = (int(value) for value in rule["CUTSPACING"].group(1).split())
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"].group(1).split())
        rows, columns = (int(value) for value in rule["ROWCOL"].group(1).split())
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        boxes = [(bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)),
                 (top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))]
        for row in range(rows):
            for column in range(columns):
                x = -half_x + column * (cut_x + space_x)
                y = -half_y + row * (cut_y + space_y)
                boxes.append((cut, (x, y, x + cut_x, y + cut_y)))
        vias[name.group(1)] = boxes
    return vias


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--expect", help="field value that the jumpers must give, such as 0x01")
    args = parser.parse_args()

    layers, lef_vias, macros = read_views(args.lef)
    layout = Layout(args.def_path)
    units = layout.units
    geometry = Geometry(layers, lef_vias, units)
    components = layout.components()

    cells = read_pairs(layout)
    if not cells:
        fail(f"{args.def_path} has no stepping cells")
    if sorted(cells) != list(range(8)):
        fail(f"the field has bits {sorted(cells)}, not 0 to 7")

    faults = []
    pin_nets = {}
    for net, entry in layout.nets.items():
        for pin in connections(entry):
            pin_nets[pin] = net
    windows = []
    results = {}
    for bit in range(8):
        pair = cells[bit]
        for side in ("high", "low"):
            if side not in pair:
                fail(f"bit {bit} has no {side} cell")
            name, master, status, *_ = pair[side]
            if master != MASTERS[side][0]:
                faults.append(f"bit {bit}: {name} is a {master}, not a {MASTERS[side][0]}")
            if status != "FIXED":
                faults.append(f"bit {bit}: {name} is {status}, not FIXED")
        high, low = pair["high"], pair["low"]
        width = round(macros[high[1]]["size"][0] * units)
        if (low[4] != high[4] or low[3] != high[3] + width or high[5] not in MIRROR or low[5] != MIRROR[high[5]]):
            faults.append(f"bit {bit}: {high[0]} {high[5]} at ({high[3]}, {high[4]}) and {low[0]} {low[5]} at "
                          f"({low[3]}, {low[4]}) are not side by side")
            continue

        # the net joined to one output, the other open
        joined = []
        for side in ("high", "low"):
            pin = output(pair, side)
            net = pin_nets.get(pin)
            if net is not None and (len(connections(layout.nets[net])) > 1 or
                                    re.search(r"\( PIN ", " ".join(layout.nets[net]))):
                joined.append((side, net))
            elif net is not None and wiring(layout.nets[net])[1]:
                faults.append(f"bit {bit}: the open output {pin} has wires on {net}")
        if len(joined) != 1:
            faults.append(f"bit {bit}: {len(joined)} outputs of the pair are joined")
            continue
        side, net = joined[0]
        other = "low" if side == "high" else "high"

        # drawn jumper: Via1 on the chosen pin, Metal2 across to the border and along it to the landing
        places, landing = places_of(pair, components, macros, units)

        head, wires = wiring(layout.nets[net])
        fixed = sorted(wire for kind, wire in wires if kind == "FIXED")
        routed = [wire for kind, wire in wires if kind != "FIXED"]
        if fixed != jumper(places, landing, side):
            faults.append(f"bit {bit}: the fixed wiring of {net} is not the jumper from {pair[side][0]}: {fixed}")
            continue
        pad = next(box for layer, box in geometry.shapes(jumper(places, landing, side)[0])[1] if layer == "Metal1")
        if not any(layer == "Metal1" and box[0] <= pad[0] and box[1] <= pad[1] and pad[2] <= box[2] and pad[3] <= box[3]
                   for layer, box in places[side][2]):
            faults.append(f"bit {bit}: the Via1 of the jumper lies off the pin of {pair[side][0]}")

        # the route comes down on the landing and touches the pair nowhere else
        arms = [box for wire in jumper(places, landing, side) + jumper(places, landing, other) for layer, box in geometry.shapes(wire)[1]
                if layer == "Metal2"]
        landed = 0
        for wire in routed:
            kind, shapes, _ = geometry.shapes(wire)
            if kind == "via" and re.match(r"Metal2 \( " + f"{landing[0]} {landing[1]}" + r" \) ", wire):
                landed += 1
                continue
            for layer, box in shapes:
                if layer in ("Metal2", "Via1") and any(touches(box, arm) for arm in arms):
                    faults.append(f"bit {bit}: the route of {net} meets the pair away from the landing: {wire}")
        if landed != 1:
            faults.append(f"bit {bit}: the route of {net} has {landed} vias on the landing ({landing[0]}, {landing[1]})")

        # nothing on the other pin
        other_pin = output(pair, other)
        for kind, wire in wires:
            for layer, box in geometry.shapes(wire)[1]:
                if layer == "Metal1" and any(touches(box, pin) for _, pin in places[other][2]):
                    faults.append(f"bit {bit}: {net} reaches the open output {other_pin}")

        spare = [(layer, box) for wire in jumper(places, landing, other) for layer, box in geometry.shapes(wire)[1] if layer in SPACING]
        results[bit] = {"side": side, "net": net, "landing": landing, "spare": spare}
        windows += [grow(box, 1000) for _, box in spare]

    # room for the other arm: no other net's Metal2 or Via1 within spacing of it
    foreign = []
    if windows:
        window = (min(b[0] for b in windows), min(b[1] for b in windows), max(b[2] for b in windows), max(b[3] for b in windows))
        foreign = special_shapes(layout, def_vias(layout), window)
        own = {result["net"] for result in results.values()}
        for net, entry in layout.nets.items():
            if net in own:
                continue
            text = " ".join(entry)
            if not re.search(r"\+ (ROUTED|FIXED|COVER) ", text):
                continue
            for _, wire in wiring(entry)[1]:
                numbers = re.match(r"\S+ \( (-?\d+) (-?\d+)", wire)
                if numbers and not (window[0] - 50000 < int(numbers.group(1)) < window[2] + 50000 and
                                    window[1] - 50000 < int(numbers.group(2)) < window[3] + 50000):
                    continue
                foreign += [(layer, box) for layer, box in geometry.shapes(wire)[1]
                            if layer in SPACING and overlaps(box, window)]
        for bit, result in results.items():
            near = [(layer, other) for layer, box in result["spare"] for other_layer, other in foreign
                    if other_layer == layer and overlaps(grow(box, round(SPACING[layer] * units)), other)]
            if near:
                faults.append(f"bit {bit}: no room for the other arm, {near[0][0]} {near[0][1]} is within spacing")

    value = sum(1 << bit for bit, result in results.items() if result["side"] == "high")
    for bit, result in sorted(results.items()):
        pair = cells[bit]
        print(f"jumper: bit {bit} {result['side']:4} {pair[result['side']][0]} at ({pair['high'][3] / units:.2f}, "
              f"{pair['high'][4] / units:.2f}) um, landing ({result['landing'][0] / units:.2f}, "
              f"{result['landing'][1] / units:.2f}) um")
    if args.expect is not None and len(results) == 8 and value != int(args.expect, 0):
        faults.append(f"the field reads 0x{value:02X}, expected {args.expect}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults or len(results) != 8:
        print(f"jumpers: FAIL, {len(faults)} faults, {len(results)} of 8 jumpers intact")
        sys.exit(1)
    print(f"jumpers: 8 pairs fixed side by side, 8 jumpers intact, room for the other arms among {len(foreign)} "
          f"Metal2 and Via1 shapes of other nets nearby, field 0x{value:02X}")
