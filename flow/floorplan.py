import argparse
import json
import os
import re
from pathlib import Path

UTILIZATION = 0.50
TREE_AND_REPAIR = 1.15
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

# covariance columns and the strips and gap that open their channels
COVARIANCE_MACRO_WIDTH = 784.48
COLUMN_GAP = 80.0
LEAST_STRIP = 100.0
CORE_WIDTH = 1900.0
MAX_ASPECT = 1.5

# Outline fixed at RTL freeze from the base netlist (1,900.32 x 1,617.84 um core). Both revisions
# use it, so the derivation below only reports what the netlist alone would ask for.
FROZEN_CORE = (1900.32, 1617.84)

# The compact derivative keeps the width, which the macros set, and takes 365 rows (the specification, section
# Compact derivative).
COMPACT_CORE = (1900.32, 1379.70)

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_cells(path):
    cells = {}
    for match in re.finditer(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(", Path(path).read_text(), re.M):
        cells[match[1]] = cells.get(match[1], 0) + 1
    return cells


def snap(value, step):
    return round(-(-value // step) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells = netlist_cells(args.netlist)
    area = lambda name: sizes[name][0] * sizes[name][1]
    macro_area = sum(area(name) * count for name, count in cells.items() if name.startswith("RM_"))
    logic_area = sum(area(name) * count for name, count in cells.items() if not name.startswith("RM_"))
    scan_area = sum((area(SCAN_TWINS[name]) - area(name)) * count for name, count in cells.items() if name in SCAN_TWINS)
    flops = sum(count for name, count in cells.items() if name in SCAN_TWINS)

    # standard-cell area once scan, tree and repair are in
    placed_area = (logic_area + scan_area) * TREE_AND_REPAIR
    core_area = placed_area / UTILIZATION + macro_area

    least_width = 2 * COVARIANCE_MACRO_WIDTH + COLUMN_GAP + 2 * LEAST_STRIP
    derived_width = snap(max(CORE_WIDTH, least_width), SITE_WIDTH)
    derived_height = snap(max(core_area / derived_width, derived_width / MAX_ASPECT), ROW_HEIGHT)
    width, height = COMPACT_CORE if os.environ.get("OUTLINE") == "compact" else FROZEN_CORE

    die = (0.0, 0.0, round(width + 2 * MARGIN_X, 3), round(height + 2 * MARGIN_Y, 3))
    core = (MARGIN_X, MARGIN_Y, round(MARGIN_X + width, 3), round(MARGIN_Y + height, 3))
    if args.tcl:
        Path(args.tcl).write_text(
            f"set die_area {{{' '.join(map(str, die))}}}\n"
            f"set core_area {{{' '.join(map(str, core))}}}\n")
    buffers = sum(count for name, count in cells.items() if re.match(r"sg13g2_(buf|tie)", name))
    macros = sum(count for name, count in cells.items() if name.startswith("RM_"))
    figures = {
        "cells": sum(cells.values()), "logic_cells": sum(cells.values()) - buffers - macros, "flops": flops, "macros": macros,
        "logic_area_um2": round(logic_area), "scan_area_um2": round(scan_area), "placed_area_um2": round(placed_area),
        "macro_area_um2": round(macro_area), "core_area_um2": round(width * height),
        "core_width_um": width, "core_height_um": height, "aspect": round(width / height, 3),
        "planned_utilization": round(placed_area / (width * height - macro_area), 3),
        "derived_core_um": [derived_width, derived_height],
    }
    Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    print(json.dumps(figures))


if __name__ == "__main__":
    main()
