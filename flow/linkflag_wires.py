"""Wiring of a metal-only change, read from DEF.

trim: the edited layout keeps the start layout's wires. Each changed net loses the wires that no longer serve one of
its remaining pins on the lower layers (Metal1 to Metal3, Via1 and Via2), and every wire that touches a pin which left
the net. Wires from Via3 up stay as they are, as stubs where they no longer serve. The pins that the route must join
are written to route_pins.txt: every new pin, and one pin of each part of the kept wiring.

masks: the masks that a stepping changes, with wire length and vias added and removed per layer and the nets
touched, from the start and the final DEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import networkx

LOWER = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")


def fail(text):
    sys.exit(f"linkflag_wires: {text}")


# technology and cells

def read_lef(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        lines = Path(path).read_text().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and len(words) == 2:
                name = words[1]
                layer = {"type": None, "width": None}
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["TYPE"]:
                        layer["type"] = inner[1]
                    elif inner[:1] == ["WIDTH"] and len(inner) == 2 and layer["width"] is None:
                        layer["width"] = float(inner[1])
                    elif inner[:1] == ["AREA"] and len(inner) == 2:
                        layer["area"] = float(inner[1])
                    elif inner[:1] == ["DIRECTION"]:
                        layer["direction"] = inner[1]
                    index += 1
                layers[name] = layer
            elif keyword == "VIA" and len(words) >= 2:
                name = words[1]
                boxes = []
                layer = None
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"]:
                        boxes.append((layer, tuple(float(value) for value in inner[1:5])))
                    index += 1
                vias[name] = boxes
            elif keyword == "MACRO" and len(words) == 2:
                name = words[1]
                macro = {"size": None, "pins": {}}
                pin = layer = None
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["SIZE"]:
                        macro["size"] = (float(inner[1]), float(inner[3]))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                        macro["pins"][pin] = []
                    elif inner[:1] == ["END"] and len(inner) == 2 and inner[1] == pin:
                        pin = None
                    elif inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"] and pin is not None:
                        macro["pins"][pin].append((layer, tuple(float(value) for value in inner[1:5])))
                    index += 1
                macros[name] = macro
    return layers, vias, macros


# layout

class Layout:
    def __init__(self, path):
        self.path = path
        self.lines = Path(path).read_text().split("\n")
        units = next((line for line in self.lines if line.startswith("UNITS DISTANCE MICRONS")), None)
        if units is None:
            fail(f"{path}: no UNITS line")
        self.units = int(units.split()[3])
        self.start, self.end = self.section("NETS")
        self.nets = {}
        name = None
        for line in self.lines[self.start + 1:self.end]:
            match = re.match(r"    - (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in self.nets:
                    fail(f"{path}: net {name} appears twice")
                self.nets[name] = []
            elif name is None:
                fail(f"{path}: unparsed line in NETS: {line[:80]}")
            self.nets[name].append(line)
        for name, entry in self.nets.items():
            if not entry[-1].rstrip().endswith(";"):
                fail(f"{path}: net {name} has no closing semicolon")

    def section(self, keyword):
        try:
            start = next(i for i, line in enumerate(self.lines) if re.match(rf"{keyword} \d+ ;$", line))
            end = self.lines.index(f"END {keyword}")
        except (StopIteration, ValueError):
            fail(f"{self.path}: no {keyword} section")
        return start, end

    def components(self):
        start, end = self.section("COMPONENTS")
        found = {}
        for line in self.lines[start + 1:end]:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                found[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)),
                                                          int(match.group(4)), match.group(5))
        return found

    def ports(self):
        start, end = self.section("PINS")
        found = {}
        text = " ".join(self.lines[start + 1:end])
        for entry in text.split(" ;"):
            name = re.search(r"- (\S+) \+ NET", entry)
            if not name:
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            if place.group(3) != "N":
                fail(f"{self.path}: port {name.group(1)} placed {place.group(3)}, only N is read")
            found[name.group(1).replace("\\", "")] = [
                (layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))) for layer, x1, y1, x2, y2 in shapes]
        return found


def connections(entry):
    text = " ".join(entry)
    text = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    pins = re.findall(r"\( (\S+) (\S+) \)", text)
    return {f"{inst.replace(chr(92), '')}/{pin}" for inst, pin in pins}


def header_and_wiring(entry):
    """The lines of an entry before its wiring, and one line for each wire (a segment, a via or a patch)."""
    for index, line in enumerate(entry):
        if re.match(r"\s+\+ ROUTED ", line):
            head = entry[:index]
            wiring = entry[index:]
            break
    else:
        return entry, []
    wires = []
    for line in wiring:
        text = line.strip().rstrip(";").strip()
        text = re.sub(r"^\+ ROUTED |^NEW ", "", text)
        if not re.match(r"\S+ (TAPER )?\( ", text) or " NEW " in text or "+ ROUTED" in text:
            fail(f"unparsed wiring line: {line.strip()[:80]}")
        wires.append(text)
    return head, wires


def wiring_lines(wires):
    lines = []
    for index, wire in enumerate(wires):
        lead = "      + ROUTED " if index == 0 else "      NEW "
        lines.append(lead + wire + (" ;" if index == len(wires) - 1 else ""))
    return lines


class Geometry:
    def __init__(self, layers, vias, units):
        self.layers = layers
        self.vias = vias
        self.units = units

    def shapes(self, wire):
        """Layer and box of each shape of one wire line, in database units."""
        match = re.match(r"(\S+) (?:TAPER )?\( (-?\d+) (-?\d+)(?: -?\d+)? \)(.*)$", wire)
        if not match:
            fail(f"unparsed wire: {wire[:80]}")
        layer, x, y, rest = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4).strip()
        if layer not in self.layers:
            fail(f"unknown layer {layer}")
        if rest.startswith("RECT"):
            values = [int(value) for value in re.findall(r"-?\d+", rest)]
            if len(values) != 4:
                fail(f"unparsed patch: {wire[:80]}")
            return "patch", [(layer, (x + values[0], y + values[1], x + values[2], y + values[3]))], 0
        second = re.match(r"\( (\S+) (\S+)(?: -?\d+)? \)$", rest)
        if second:
            x2 = x if second.group(1) == "*" else int(second.group(1))
            y2 = y if second.group(2) == "*" else int(second.group(2))
            if x2 != x and y2 != y:
                fail(f"diagonal wire: {wire[:80]}")
            half = round(self.layers[layer]["width"] * self.units / 2)
            box = (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)
            return "segment", [(layer, box)], abs(x2 - x) + abs(y2 - y)
        if re.match(r"\S+$", rest):
            if rest not in self.vias:
                fail(f"via {rest} is not in the technology LEF")
            boxes = [(name, (x + round(a * self.units), y + round(b * self.units),
                             x + round(c * self.units), y + round(d * self.units)))
                     for name, (a, b, c, d) in self.vias[rest]]
            return "via", boxes, 0
        fail(f"unparsed wire: {wire[:80]}")


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def is_lower(geometry, wire):
    kind, boxes, _ = geometry.shapes(wire)
    return all(layer in LOWER for layer, _ in boxes)


def pin_shapes(name, components, macros, ports, units):
    instance, pin = name.rsplit("/", 1)
    if instance == "PIN":
        if pin not in ports:
            fail(f"port {pin} has no shapes")
        return ports[pin]
    if instance not in components:
        fail(f"no component {instance}")
    master, x, y, orient = components[instance]
    if master not in macros or pin not in macros[master]["pins"]:
        fail(f"no pin {pin} on {master}")
    width, height = (round(value * units) for value in macros[master]["size"])
    shapes = []
    for layer, (a, b, c, d) in macros[master]["pins"][pin]:
        a, b, c, d = (round(value * units) for value in (a, b, c, d))
        if orient == "N":
            box = (a, b, c, d)
        elif orient == "S":
            box = (width - c, height - d, width - a, height - b)
        elif orient == "FN":
            box = (width - c, b, width - a, d)
        elif orient == "FS":
            box = (a, height - d, c, height - b)
        else:
            fail(f"{instance} placed {orient}, only N, S, FN and FS are read")
        shapes.append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
    return shapes


def graph_of(geometry, wires, pins):
    """Shapes as nodes, joined where they touch on one metal layer. A via is two nodes, its lower and its upper
    metal, joined through the cut, so that a via whose one side leads nowhere shows as a dead end."""
    graph = networkx.Graph()
    items = []
    for index, wire in enumerate(wires):
        kind, boxes, _ = geometry.shapes(wire)
        metal = [(layer, box) for layer, box in boxes if geometry.layers[layer]["type"] == "ROUTING"]
        if kind == "via":
            for side, (layer, box) in enumerate(metal):
                items.append((("wire", index, side), [(layer, box)]))
            graph.add_edge(("wire", index, 0), ("wire", index, 1))
        else:
            items.append((("wire", index, 0), metal))
            graph.add_node(("wire", index, 0))
    for name, shapes in pins.items():
        graph.add_node(("pin", name))
        items.append((("pin", name), shapes))
    buckets = defaultdict(list)
    step = 10000
    for node, shapes in items:
        for layer, box in shapes:
            for column in range(box[0] // step, box[2] // step + 1):
                for row in range(box[1] // step, box[3] // step + 1):
                    buckets[layer, column, row].append((node, box))
    for found in buckets.values():
        for first in range(len(found)):
            for second in range(first + 1, len(found)):
                if found[first][0] != found[second][0] and touches(found[first][1], found[second][1]):
                    graph.add_edge(found[first][0], found[second][0])
    return graph


def ends(geometry, wire):
    """The places where a wire must meet another shape: both ends of a segment, each metal of a via."""
    kind, boxes, _ = geometry.shapes(wire)
    if kind == "segment":
        layer, (x1, y1, x2, y2) = boxes[0]
        width = min(x2 - x1, y2 - y1)
        if x2 - x1 > y2 - y1:
            return [(layer, (x1, y1, x1 + width, y2)), (layer, (x2 - width, y1, x2, y2))]
        return [(layer, (x1, y1, x2, y1 + width)), (layer, (x1, y2 - width, x2, y2))]
    if kind == "via":
        return [(layer, box) for layer, box in boxes if geometry.layers[layer]["type"] == "ROUTING"]
    return boxes


def prune(graph, geometry, wires, pins, forced):
    """Takes out the lower-layer wires that lead neither to a remaining pin nor to a wire from Via3 up, which
    stays as it is: a part with at most one of those goes whole, then every dead end, until none is left. A lower
    wire that touches an upper one stays with it, so that no upper via is left alone on its Metal3 pad."""
    upper = {node for node in graph if node[0] == "wire" and not is_lower(geometry, wires[node[1]])}
    protected = {node for node in graph if node[0] == "pin"} | upper
    protected |= {node for node in graph if node[0] == "wire" and any(other in upper for other in graph[node])}
    removed = set(forced)
    for component in list(networkx.connected_components(graph)):
        if len(protected & component) <= 1:
            removed |= {node[1] for node in component if node[0] == "wire" and node not in upper}
    kept = {index for index in range(len(wires)) if index not in removed}
    shapes = {index: geometry.shapes(wires[index])[1] for index in kept}
    shapes.update({("pin", name): boxes for name, boxes in pins.items()})
    free = {index for index in kept if is_lower(geometry, wires[index])} - \
        {node[1] for node in protected if node[0] == "wire"}
    # a patch fills a corner or a via's pad, and leads nowhere
    patches = {index for index in kept if geometry.shapes(wires[index])[0] == "patch"}
    while True:
        dead = set()
        for index in free:
            segment = geometry.shapes(wires[index])[0] == "segment"
            for layer, box in ends(geometry, wires[index]):
                # A segment's end must lie on another shape: a tail that passes a via by less than the via's pad
                # touches the pad and still ends in the open.
                if segment:
                    middle_x, middle_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
                    box = (middle_x, middle_y, middle_x, middle_y)
                if not any(other != index and other not in patches and
                           any(a == layer and touches(box, b) for a, b in boxes)
                           for other, boxes in shapes.items()):
                    dead.add(index)
                    break
        if not dead:
            break
        for index in dead:
            del shapes[index]
        free -= dead
        removed |= dead
    graph.remove_nodes_from([node for node in list(graph) if node[0] == "wire" and node[1] in removed])
    return removed


def dead_wires(geometry, kept, pins):
    """The wires that lead to no pin, found by taking dead ends off until none is left: the stubs."""
    live = list(kept)
    dead = []
    while True:
        found = [wire for wire in live if geometry.shapes(wire)[0] != "patch" and any(
            not any(other is not wire and geometry.shapes(other)[0] != "patch" and
                    any(a == layer and touches(box, b) for a, b in geometry.shapes(other)[1]) for other in live) and
            not any(a == layer and touches(box, b) for shapes in pins.values() for a, b in shapes)
            for layer, box in ends(geometry, wire))]
        if not found:
            return dead
        dead += found
        live = [wire for wire in live if wire not in found]


def pads(geometry, kept, wires):
    """Patches that bring a via's Metal2 or Metal3 pad to the layer's minimum area where the trim took off every
    wire and patch on it, along the layer's direction."""
    added = {}
    for wire in kept:
        kind, boxes, _ = geometry.shapes(wire)
        if kind != "via":
            continue
        x, y = (int(value) for value in re.match(r"\S+ \( (-?\d+) (-?\d+)", wire).groups())
        for layer, pad in boxes:
            if layer not in ("Metal2", "Metal3") or (layer, x, y) in added:
                continue
            def covered(among):
                return any(geometry.shapes(other)[0] != "via" and
                           any(a == layer and touches(pad, b) for a, b in geometry.shapes(other)[1]) for other in among)

            if covered(kept) or not covered(wires):
                continue
            need = round(geometry.layers[layer].get("area", 0) * geometry.units ** 2 * 1.05)
            x1, y1, x2, y2 = (pad[0] - x, pad[1] - y, pad[2] - x, pad[3] - y)
            if geometry.layers[layer].get("direction") == "VERTICAL":
                half = max(int(-(-need // (x2 - x1) // 20) * 10), y2)
                added[layer, x, y] = f"{layer} ( {x} {y} ) RECT ( {x1} {-half} {x2} {half} )"
            else:
                half = max(int(-(-need // (y2 - y1) // 20) * 10), x2)
                added[layer, x, y] = f"{layer} ( {x} {y} ) RECT ( {-half} {y1} {half} {y2} )"
    return list(added.values())


def trim(args):
    layers, vias, macros = read_lef(args.lef)
    start = Layout(args.start)
    edited = Layout(args.edited)
    geometry = Geometry(layers, vias, edited.units)
    components = edited.components()
    ports = edited.ports()
    names = [line.strip() for line in Path(args.nets).read_text().split("\n") if line.strip()]
    if not names:
        fail(f"{args.nets} names no net")

    jobs = []
    stubs = []
    for name in names:
        if name not in edited.nets:
            if name in start.nets:
                fail(f"net {name} left the layout, so its wires would leave every mask")
            continue
        entry = edited.nets[name]
        now = connections(entry)
        head, wires = header_and_wiring(entry)
        if name not in start.nets:
            if wires:
                fail(f"new net {name} has wires")
            if len(now) > 1:
                jobs.append((name, sorted(now)))
            print(f"trim: {name}: new net, {len(now)} pins to join")
            continue
        before = connections(start.nets[name])
        joined = now - before
        departed = before - now
        remaining = now & before
        if not joined and not departed:
            continue

        pins = {pin: pin_shapes(pin, components, macros, ports, edited.units) for pin in remaining}
        graph = graph_of(geometry, wires, pins)

        # A shape left on a departed pin would short it to its new net, and Metal2 or a wire that holds up an upper
        # stub above the pin would block the new net's way up. A part that this cuts off is joined again by the
        # route.
        upper = [index for index, wire in enumerate(wires) if not is_lower(geometry, wire)]
        forced = set()
        for pin in departed:
            shapes = pin_shapes(pin, components, macros, ports, edited.units)
            area = (min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
                    max(box[2] for _, box in shapes), max(box[3] for _, box in shapes))
            for index, wire in enumerate(wires):
                kind, boxes, _ = geometry.shapes(wire)
                on_pin = any(a == layer and overlaps(box, other) for layer, box in shapes for a, other in boxes)
                above = any(overlaps(area, other) for _, other in boxes)
                holds = any(touches(box, other) for first in upper for a, box in geometry.shapes(wires[first])[1]
                            for b, other in boxes if a == b and first != index)
                low = any(layer in ("Metal1", "Metal2") and overlaps(area, other) for layer, other in boxes)
                if on_pin or low or (above and holds):
                    if not is_lower(geometry, wire):
                        if on_pin:
                            fail(f"net {name}: {wire} on the departed pin {pin} lies above Metal3")
                        continue
                    forced.add(index)
        graph.remove_nodes_from([node for node in list(graph) if node[0] == "wire" and node[1] in forced])
        removed = prune(graph, geometry, wires, pins, forced)

        kept = [wire for index, wire in enumerate(wires) if index not in removed]
        kept += pads(geometry, kept, wires)
        edited.nets[name] = head + wiring_lines(kept) if kept else head[:-1] + [head[-1].rstrip() + " ;"]
        stubs += [f"{name} {layer} {box[0]} {box[1]} {box[2]} {box[3]}"
                  for wire in dead_wires(geometry, kept, pins) for layer, box in geometry.shapes(wire)[1]]

        # the parts of the kept wiring that the route joins to each other and to the new pins
        parts = [part for part in networkx.connected_components(graph) if any(node[0] == "pin" for node in part)]
        targets = [pin_shapes(pin, components, macros, ports, edited.units)[0][1] for pin in joined]
        if targets:
            middle = (sum(box[0] + box[2] for box in targets) / (2 * len(targets)),
                      sum(box[1] + box[3] for box in targets) / (2 * len(targets)))
        else:
            middle = (0, 0)

        def distance(pin):
            box = pins[pin][0][1]
            return abs((box[0] + box[2]) / 2 - middle[0]) + abs((box[1] + box[3]) / 2 - middle[1])

        # Each part is joined at its Metal2 or Metal3 wire nearest to the new pins, written as a box that the
        # scratch session makes a pin of the net; a part without such a wire is joined at its pin.
        anchors = []
        for part in parts:
            boxes = []
            for node in part:
                if node[0] == "wire":
                    kind, shapes, _ = geometry.shapes(wires[node[1]])
                    if kind == "segment" and shapes[0][0] in ("Metal2", "Metal3"):
                        boxes.append(shapes[0])
            if boxes:
                layer, box = min(boxes, key=lambda shape: (max(shape[1][0] - middle[0], 0, middle[0] - shape[1][2]) +
                                                           max(shape[1][1] - middle[1], 0, middle[1] - shape[1][3]),
                                                           shape))
                anchors.append(f"@{layer}:{box[0]},{box[1]},{box[2]},{box[3]}")
            else:
                anchors.append(min(sorted(node[1] for node in part if node[0] == "pin"), key=distance))
        lost = Counter(geometry.shapes(wires[index])[0] for index in removed)
        lost = ", ".join(f"{count} {kind}{'es' if kind == 'patch' else 's'}" for kind, count in sorted(lost.items()))
        print(f"trim: {name}: {len(joined)} pins joined, {len(departed)} left, {len(wires) - len(removed)} of "
              f"{len(wires)} wires kept ({lost or 'none'} taken out), {len(parts)} parts")
        if (joined or len(parts) > 1) and len(joined) + len(anchors) > 1:
            jobs.append((name, sorted(joined) + sorted(anchors)))

    body = [line for entry in edited.nets.values() for line in entry]
    lines = edited.lines[:edited.start + 1] + body + edited.lines[edited.end:]
    Path(args.out).write_text("\n".join(lines))
    with open(args.pins, "w") as file:
        for name, pins in jobs:
            file.write(" ".join([name] + pins) + "\n")
    with open(args.stubs, "w") as file:
        file.write("".join(line + "\n" for line in stubs))
    print(f"trim: {len(jobs)} nets to route, written to {args.pins}; {len(stubs)} shapes of stubs kept")


# mask record

def masks(args):
    layers, vias, _ = read_lef(args.lef)
    start = Layout(args.start)
    final = Layout(args.final)
    if start.units != final.units:
        fail("the two layouts have different units")
    geometry = Geometry(layers, vias, start.units)
    for label, first, second in (("before NETS", start.lines[:start.start], final.lines[:final.start]),
                                 ("after NETS", start.lines[start.end:], final.lines[final.end:])):
        strip = lambda lines: [line for line in lines if not line.startswith("#")]
        if strip(first) != strip(second):
            fail(f"the layouts differ {label}, which this record does not cover")

    added = defaultdict(float)
    removed = defaultdict(float)
    vias_added = Counter()
    vias_removed = Counter()
    changed = set()
    touched = []
    for name in sorted(set(start.nets) | set(final.nets)):
        first = Counter(header_and_wiring(start.nets[name])[1]) if name in start.nets else Counter()
        second = Counter(header_and_wiring(final.nets[name])[1]) if name in final.nets else Counter()
        if name not in start.nets or name not in final.nets or \
                connections(start.nets[name]) != connections(final.nets[name]) or first != second:
            touched.append(name)
        for wires, lengths, count in ((second - first, added, vias_added), (first - second, removed, vias_removed)):
            for wire, number in wires.items():
                kind, boxes, length = geometry.shapes(wire)
                changed |= {layer for layer, _ in boxes}
                if kind == "segment":
                    lengths[boxes[0][0]] += number * length / start.units
                elif kind == "via":
                    cut = [layer for layer, _ in boxes if layers[layer]["type"] == "CUT"]
                    count[cut[0]] += number
    order = [name for name in layers if name in changed]
    print(f"masks: {len(order)} masks changed: {', '.join(order) or 'none'}")
    print(f"masks: {len(touched)} nets touched")
    for name in [name for name in layers if layers[name]["type"] == "ROUTING" and (name in added or name in removed)]:
        print(f"masks: wire {name} added {added[name]:.2f} um removed {removed[name]:.2f} um")
    for name in [name for name in layers if name in vias_added or name in vias_removed]:
        print(f"masks: vias {name} added {vias_added[name]} removed {vias_removed[name]}")
    if args.frozen:
        held = [layer for layer in args.frozen if layer in changed]
        if held:
            print(f"masks: FAIL, frozen layers changed: {', '.join(held)}")
            sys.exit(1)
        print(f"masks: PASS, {', '.join(args.frozen)} as in the start layout")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("trim")
    step.add_argument("--start", required=True, help="the start layout's DEF")
    step.add_argument("--edited", required=True, help="the start layout with the changed connections and all its wires")
    step.add_argument("--nets", required=True, help="changed_nets.txt")
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--pins", required=True, help="pins that the route joins, a net a line")
    step.add_argument("--stubs", required=True, help="shapes of the wires that lead to no pin, a line each")
    step = steps.add_parser("masks")
    step.add_argument("--start", required=True)
    step.add_argument("--final", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--frozen", nargs="*", help="layers that must be as in the start layout")
    args = parser.parse_args()
    trim(args) if args.step == "trim" else masks(args)
