import argparse
import re
import sys
from pathlib import Path

from openroad import Design, Tech

UTILIZATION = (0.40, 0.58)
COMPACT_UTILIZATION = (0.55, 0.68)
COMPACT = False
HALO = 10.0
STRIP = 100.0
COLUMN_GAP = (110.0, 130.0)
CHANNEL = (90.0, 100.0)
CORNER_PINS = 100.0
CHAINS = 8
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
FILLER = re.compile(r"sg13g2_(fill|decap)_\d+")
SCAN_FLOPS = re.compile(r"sg13g2_sdfrbpq?_\d")
PLAIN_FLOPS = re.compile(r"sg13g2_dfrbpq?_\d")
COVARIANCE = "RM_IHPSG13_1P_64x64_c2_bm_bist"
WORKING = "RM_IHPSG13_2P_256x32_c2_bm_bist"

faults = []


def fault(text):
    faults.append(text)


def box_um(box, dbu):
    return tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pinless_strips(box, orientation):
    # pins lie on the bottom edge in R0 and on the top edge in MX
    x0, y0, x1, y1 = box
    strips = [(x0 - HALO, y0, x0, y1), (x1, y0, x1 + HALO, y1)]
    if orientation == "R0":
        strips.append((x0, y1, x1, y1 + HALO))
    else:
        strips.append((x0, y0 - HALO, x1, y0))
    return strips


def check_macros(macros, core):
    covariance = [m for m in macros if m["master"] == COVARIANCE]
    working = [m for m in macros if m["master"] == WORKING]
    for macro in macros:
        if macro["orientation"] not in ("R0", "MX"):
            fault(f"{macro['name']} is turned {macro['orientation']}")
    if len(covariance) != 13 or len(working) != 2:
        fault(f"expected 13 single-port and 2 two-port macros, found {len(covariance)} and {len(working)}")
        return

    # two columns of six, a SINR store on top of the east one
    columns = sorted({round(m["box"][0], 3) for m in covariance})
    if len(columns) != 2:
        fault(f"single-port macros stand in {len(columns)} columns, not 2")
        return
    west = sorted((m for m in covariance if round(m["box"][0], 3) == columns[0]), key=lambda m: m["box"][1])
    east = sorted((m for m in covariance if round(m["box"][0], 3) == columns[1]), key=lambda m: m["box"][1])
    if (len(west), len(east)) != (6, 7):
        fault(f"columns hold {len(west)} and {len(east)} macros, not 6 and 7")
        return
    if west[0]["box"][2] > east[0]["box"][0]:
        fault("the covariance columns overlap")
    gap = east[0]["box"][0] - west[0]["box"][2]
    if not COLUMN_GAP[0] <= gap <= COLUMN_GAP[1]:
        fault(f"gap between the columns is {gap:.1f} um")
    if west[0]["box"][0] - core[0] < STRIP or core[2] - east[0]["box"][2] < STRIP:
        fault("west or east strip is narrower than 100 um")
    for column in (west, east[:6]):
        for lower, upper in zip(column[0::2], column[1::2]):
            if (lower["orientation"], upper["orientation"]) != ("MX", "R0"):
                fault(f"pair {lower['name']} / {upper['name']} does not face itself (MX below R0)")
            channel = upper["box"][1] - lower["box"][3]
            if not CHANNEL[0] <= channel <= CHANNEL[1]:
                fault(f"channel of {lower['name']} is {channel:.1f} um")
    if column_top := east[6]:
        if column_top["orientation"] != "MX":
            fault("the SINR store does not face north")
    if max(m["box"][3] for m in covariance) > core[1] + (core[3] - core[1]) * 0.6:
        fault("the covariance band reaches beyond the south of the block")

    # working stores at the north corners, pins down; side by side at the middle in the compact outline
    for store in working:
        if store["orientation"] != "R0":
            fault(f"{store['name']} does not face south")
        if core[3] - store["box"][3] > 1.0:
            fault(f"{store['name']} is not at the north edge")
    if COMPACT:
        west, east = sorted(working, key=lambda store: store["box"][0])
        channel = east["box"][0] - west["box"][2]
        middle = (west["box"][2] + east["box"][0]) / 2
        if not 2 * HALO <= channel <= 60.0:
            fault(f"channel between the working stores is {channel:.1f} um")
        if abs(middle - (core[0] + core[2]) / 2) > 1.0:
            fault(f"working stores stand {middle - (core[0] + core[2]) / 2:.1f} um off the middle")
    elif sorted(round(abs(s["box"][0] - core[0]) * abs(s["box"][2] - core[2])) for s in working)[0] != 0:
        fault("working stores are not at the north corners")


def check_keepouts(cells, macros):
    strips = [strip for macro in macros for strip in pinless_strips(macro["box"], macro["orientation"])]
    for cell in cells:
        for macro in macros:
            if overlaps(cell["box"], macro["box"]):
                fault(f"{cell['name']} lies on {macro['name']}")
        for strip in strips:
            if overlaps(cell["box"], strip):
                fault(f"{cell['name']} lies within {HALO:g} um of a macro's pinless edge")
                break


def check_pins(pins, die, covariance_columns):
    x0, y0, x1, y1 = die
    sides = {}
    for name, (layer, x, y) in pins.items():
        side = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        sides[name] = (side, x)
        if layer not in SIGNAL_LAYERS:
            fault(f"pin {name} is on {layer}")
    rules = [
        (r"est_", lambda side, x: side == "west"),
        (r"dec_", lambda side, x: side == "east"),
        (r"s_axi_", lambda side, x: side == "north"),
        (r"(scan_|bist_|test_mode)", lambda side, x: side == "south" and covariance_columns[0] <= x <= covariance_columns[1]),
        (r"(clk|rst_n|axi_phase)$", lambda side, x: side == "south" and x - x0 <= CORNER_PINS),
    ]
    for name, (side, x) in sorted(sides.items()):
        for pattern, rule in rules:
            if re.match(pattern, name):
                if not rule(side, x):
                    fault(f"pin {name} is on the {side} side at x = {x:.1f}")
                break
        else:
            fault(f"pin {name} has no side in the plan")


def buffer_sources(block):
    """Each net behind buffers and inverter pairs, mapped to the net at the head of the tree."""
    source = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        for prefix, output, flip in (("sg13g2_buf_", "X", False), ("sg13g2_dlygate", "X", False), ("sg13g2_inv_", "Y", True)):
            if master.startswith(prefix):
                driven, given = inst.findITerm(output).getNet(), inst.findITerm("A").getNet()
                if driven is not None and given is not None:
                    source[driven.getName()] = (given.getName(), flip)

    def head(name):
        inverted = False
        for _ in range(64):
            if name not in source:
                break
            name, flip = source[name]
            inverted ^= flip
        return name if not inverted else f"~{name}"
    return head


def check_scan(block):
    head = buffer_sources(block)
    flops = stitched = 0
    following = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        # spare flops stay plain, off the chains
        if PLAIN_FLOPS.fullmatch(master) and not inst.getName().startswith("spare_"):
            fault(f"{inst.getName()} is a plain flop")
        if not SCAN_FLOPS.fullmatch(master):
            continue
        flops += 1
        enable, data, output = (inst.findITerm(pin).getNet() for pin in ("SCE", "SCD", "Q"))
        if enable is None or head(enable.getName()) != "scan_en":
            fault(f"{inst.getName()} shifts without scan_en")
        if data is not None and output is not None and head(data.getName()) != output.getName():
            stitched += 1
            following[head(data.getName())] = inst
    if stitched == 0:
        print(f"scan: {flops} scan flops, chains not stitched yet")
        return
    lengths = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        length = 0
        while net in following:
            length += 1
            net = following.pop(net).findITerm("Q").getNet().getName()
        lengths.append(length)
    print(f"scan: {flops} scan flops on {CHAINS} chains of {min(lengths)} to {max(lengths)}")
    if following:
        fault(f"{len(following)} stitched flops are on no chain from scan_in")
    if sum(lengths) != flops or max(lengths) - min(lengths) > 1:
        fault(f"chain lengths {lengths} do not cover {flops} flops evenly")


def check_settings(flow):
    place = (flow / "place.tcl").read_text()
    found = re.search(r"set_routing_layers -signal (\S+)-(\S+)", place)
    if not found or found[2] not in SIGNAL_LAYERS:
        fault("the flow routes signals above Metal5")
    if "TopMetal2" in (flow / "pdn.tcl").read_text():
        fault("the power grid uses TopMetal2")


def check_grid(block):
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() == "TopMetal2":
                    fault(f"supply {net.getName()} has a wire on TopMetal2")
                    return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--outline", choices=("first", "compact"), default="first")
    args = parser.parse_args()
    global COMPACT, UTILIZATION
    COMPACT = args.outline == "compact"
    if COMPACT:
        UTILIZATION = COMPACT_UTILIZATION

    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.layout)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    die = box_um(block.getDieArea(), dbu)

    macros, cells = [], []
    for inst in block.getInsts():
        entry = {"name": inst.getName(), "master": inst.getMaster().getName(), "box": box_um(inst.getBBox(), dbu),
                 "orientation": inst.getOrient(), "placed": inst.isPlaced()}
        (macros if inst.getMaster().isBlock() else cells).append(entry)
        if not inst.isPlaced():
            fault(f"{inst.getName()} is not placed")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    cell_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in cells if not FILLER.fullmatch(c["master"]))
    utilization = cell_area / (core_area - macro_area)
    print(f"utilization: {utilization:.3f} of the core less the macros ({cell_area:.0f} um2 in {core_area - macro_area:.0f} um2)")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fault(f"utilization {utilization:.3f} lies outside {UTILIZATION}")
    aspect = max(core[2] - core[0], core[3] - core[1]) / min(core[2] - core[0], core[3] - core[1])
    if aspect > 1.5:
        fault(f"aspect ratio {aspect:.3f}")

    check_macros(macros, core)
    check_keepouts(cells, macros)
    covariance = sorted(m["box"] for m in macros if m["master"] == COVARIANCE)
    between = (min(b[2] for b in covariance if b[0] < (core[0] + core[2]) / 2),
               max(b[0] for b in covariance if b[0] > (core[0] + core[2]) / 2)) if covariance else (0, 0)
    pins = {}
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                pins[bterm.getName()] = (shape.getTechLayer().getName(), (shape.xMin() + shape.xMax()) / 2 / dbu,
                                         (shape.yMin() + shape.yMax()) / 2 / dbu)
    signal_pins = {name: where for name, where in pins.items()
                   if block.findBTerm(name).getSigType() not in ("POWER", "GROUND")}
    check_pins(signal_pins, die, between)
    check_scan(block)
    check_grid(block)
    check_settings(Path(args.flow))

    for text in faults[:40]:
        print(f"FAULT {text}")
    if len(faults) > 40:
        print(f"FAULT and {len(faults) - 40} more")
    print(f"floorplan check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


main()
