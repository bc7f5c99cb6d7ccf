"""Outline, rows, tracks, blockages, signal pins and macros of a signed-off layout, written as Tcl for flow/frozen_floorplan.tcl."""

import argparse
import re
import sys
from pathlib import Path

ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def read_lefs(paths):
    masters = set()
    sites = {}
    for path in paths:
        name = site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name, site = words[1], None
            elif words[:1] == ["SITE"] and len(words) == 2 and name is None:
                site = words[1]
            elif words[:1] == ["SIZE"] and site:
                sites[site] = float(words[3])
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                masters.add(name)
    return masters, sites


def statements(path):
    """DEF statements up to the nets, each as one list of words."""
    words = []
    with open(path) as layout:
        for line in layout:
            if line.startswith(("SPECIALNETS", "NETS")):
                break
            if line.startswith("END "):
                yield line.split()
                continue
            for word in line.split():
                words.append(word)
                if word == ";":
                    yield words
                    words = []


def tcl_list(values):
    return "{" + " ".join(f"{{{value}}}" if isinstance(value, str) else str(value) for value in values) + "}"


def read_layout(path, masters):
    layout = {"rows": [], "tracks": {}, "macros": [], "pins": [], "blockages": []}
    section = None
    for words in statements(path):
        head = words[0]
        if head in ("COMPONENTS", "PINS", "BLOCKAGES") and len(words) == 3:
            section = head
            continue
        if head == "END":
            section = None
            continue
        if head == "UNITS":
            layout["dbu"] = int(words[3])
        elif head == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            layout["die"] = numbers
        elif head == "ROW":
            name, site, x, y, orient, _, count, _, _, _, step = words[1:12]
            layout["rows"].append((name, site, int(x), int(y), ORIENTATIONS[orient], int(count), int(step)))
        elif head == "TRACKS":
            axis, start, _, count, _, step, _, layer = words[1:9]
            layout["tracks"].setdefault(layer, {})[axis] = (int(start) % int(step), int(step))
        elif section == "COMPONENTS" and head == "-" and words[2] in masters:
            status = words.index("+") + 1
            if words[status] != "FIXED":
                sys.exit(f"frozen: macro {words[1]} is {words[status]}, not FIXED")
            x, y, orient = words[status + 2], words[status + 3], words[status + 5]
            layout["macros"].append((words[1], int(x), int(y), ORIENTATIONS[orient]))
        elif section == "PINS" and head == "-":
            if "SPECIAL" in words:
                continue
            name = words[1]
            shapes = [i for i, word in enumerate(words) if word == "LAYER"]
            places = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED")]
            if len(shapes) != 1 or len(places) != 1:
                sys.exit(f"frozen: pin {name} has {len(shapes)} shapes and {len(places)} places, not one each")
            at, place = shapes[0], places[0]
            layer = words[at + 1]
            x0, y0, x1, y1 = (int(words[i]) for i in (at + 3, at + 4, at + 7, at + 8))
            x, y, orient = int(words[place + 2]), int(words[place + 3]), words[place + 5]
            if orient != "N":
                sys.exit(f"frozen: pin {name} is turned {orient}")
            layout["pins"].append((name, layer, x + x0, y + y0, x + x1, y + y1))
        elif section == "BLOCKAGES" and head == "-":
            if words[1] != "PLACEMENT" or words[2] != "RECT":
                sys.exit(f"frozen: blockage {' '.join(words)} is not a placement rectangle")
            layout["blockages"].append(tuple(int(words[i]) for i in (4, 5, 8, 9)))
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    layout = read_layout(args.layout, masters)
    if not layout["rows"] or not layout["macros"] or not layout["pins"] or "die" not in layout:
        sys.exit(f"frozen: {args.layout} lacks rows, macros, pins or a die area")

    # the core is the extent of the rows, as the row cutting keeps the outer ones whole
    dbu = layout["dbu"]
    rows = layout["rows"]
    height = round(sites[rows[0][1]] * dbu)
    core = [min(row[2] for row in rows), min(row[3] for row in rows),
            max(row[2] + row[5] * row[6] for row in rows), max(row[3] for row in rows) + height]
    microns = lambda value: round(value / dbu, 4)

    lines = [
        f"# written by flow/frozen_floorplan.py from {args.layout}",
        f"set die_area {tcl_list(microns(value) for value in layout['die'])}",
        f"set core_area {tcl_list(microns(value) for value in core)}",
        "set tracks {",
        *(f"    {layer} {tcl_list(microns(value) for value in [*axes['X'], *axes['Y']])}"
          for layer, axes in layout["tracks"].items()),
        "}",
        "set rows {",
        *(f"    {tcl_list(row)}" for row in layout["rows"]),
        "}",
        "set macros {",
        *(f"    {tcl_list(macro)}" for macro in layout["macros"]),
        "}",
        "set pins {",
        *(f"    {tcl_list(pin)}" for pin in layout["pins"]),
        "}",
        "set blockages {",
        *(f"    {tcl_list(box)}" for box in layout["blockages"]),
        "}",
    ]
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"frozen: {len(layout['rows'])} rows, {len(layout['macros'])} macros, {len(layout['pins'])} pins, "
          f"{len(layout['blockages'])} blockages from {args.layout}")


if __name__ == "__main__":
    main()
