"""A stepping of the field, tried on copies of a routed layout and of the sources.

move: moves the jumper of one bit to the other cell of its pair in a copy of a routed DEF. Only the bit net's fixed
Metal2 and Via1 wiring and the joints of the two tie outputs change; the landing and the route from it to the
loads stay as they are.

layers: compares two GDS layouts of the block layer by layer, the top cell's shapes, its instances (each counted
on the layers that its cell draws) and every other cell. It prints the layers that differ and fails when a layer
outside --allow differs, or when nothing differs.

rtl: the wrapper's source with one bit joined to the other cell of its pair.

netlist: a copy of a routed netlist with its scan outputs held at zero, for a proof against the RTL."""

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path



def fail(text):
    sys.exit(f"stepping_change: {text}")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def move(args):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from check_jumpers import jumper_path, output, places_of, read_pairs, read_views
    from linkflag_wires import Layout, connections

    _, _, macros = read_views(args.lef)
    layout = Layout(args.def_path)
    pair = read_pairs(layout).get(args.bit)
    if pair is None or set(pair) != {"high", "low"}:
        fail(f"{args.def_path} has no pair for bit {args.bit}")
    side = "low" if args.to == "high" else "high"
    old_pin, new_pin = output(pair, side), output(pair, args.to)

    # the bit net, and the open net of the cell that takes the jumper
    nets = {}
    for name, entry in layout.nets.items():
        for pin in connections(entry):
            nets.setdefault(pin, name)
    net = nets.get(old_pin)
    if net is None or len(connections(layout.nets[net])) < 2:
        fail(f"bit {args.bit} is not joined to {old_pin}")
    if new_pin in nets and len(connections(layout.nets[nets[new_pin]])) > 1:
        fail(f"{new_pin} is already joined to {nets[new_pin]}")
    spare_net = nets.get(new_pin)

    places, landing = places_of(pair, layout.components(), macros, layout.units)
    old_path = jumper_path(places, landing, side)
    new_path = jumper_path(places, landing, args.to)

    def pin_text(pin):
        instance, name = pin.rsplit("/", 1)
        return f"( {escaped(instance)} {name} )"


    # bit net: the other cell's output, and the jumper from it
    entry = "\n".join(layout.nets[net])
    if entry.count(f"+ FIXED {old_path}") != 1 or pin_text(old_pin) not in entry:
        fail(f"{net} does not hold the jumper from {old_pin} as drawn: {old_path}")
    entry = entry.replace(pin_text(old_pin), pin_text(new_pin)).replace(f"+ FIXED {old_path}", f"+ FIXED {new_path}")
    layout.nets[net] = entry.split("\n")

    # The cell that gave up the jumper keeps its output open on the net that the other one left, or on none.
    if spare_net is not None:
        layout.nets[spare_net] = "\n".join(layout.nets[spare_net]).replace(pin_text(new_pin), pin_text(old_pin)).split("\n")

    lines = layout.lines[:layout.start + 1]
    for name in layout.nets:
        lines += layout.nets[name]
    lines += layout.lines[layout.end:]
    Path(args.out).write_text("\n".join(lines))
    print(f"stepping_change: bit {args.bit} of {net} moved from {old_pin} to {new_pin}")
    print(f"stepping_change: removed {old_path}")
    print(f"stepping_change: added {new_path}")


def layers(args):
    import klayout.db as db

    names = {}
    with open(args.map) as file:
        for line in file:
            words = line.split()
            if len(words) == 4 and not line.startswith("#") and re.fullmatch(r"\d+", words[2]) and words[0] != "NAME":
                names.setdefault((int(words[2]), int(words[3])), words[0])

    def load(path):
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"stepping_change: {path} has {len(tops)} top cells")
        return layout, tops[0]

    # a layer by its kit name, with the datatype where it is not the drawing one
    def layer_name(info):
        name = names.get((info.layer, info.datatype), str(info.layer))
        return name if info.datatype == 0 else f"{name}.{info.datatype}"

    def shapes(layout, cell, index):
        return Counter(str(shape) for shape in cell.shapes(index).each())

    def digest(layout, cell):
        text = hashlib.sha256()
        for index in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
            text.update(str(layout.get_info(index)).encode())
            for item in sorted(shapes(layout, cell, index).elements()):
                text.update(item.encode())
        for instance in sorted(f"{inst.cell.name} {inst.trans} {inst.size()}" for inst in cell.each_inst()):
            text.update(instance.encode())
        return text.hexdigest()

    def drawn(layout, cell):
        return {layer_name(layout.get_info(index)) for index in layout.layer_indexes() if not cell.bbox(index).empty()}

    first, first_top = load(args.first)
    second, second_top = load(args.second)
    if first_top.name != second_top.name:
        sys.exit(f"stepping_change: top cells {first_top.name} and {second_top.name}")
    indexes = {}
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            indexes[(info.layer, info.datatype)] = info
    changed = {}
    notes = []

    # every cell below the top, by name: a cell that differs changes each layer it draws
    first_cells = {cell.name: cell for cell in first.each_cell() if cell.cell_index() != first_top.cell_index()}
    second_cells = {cell.name: cell for cell in second.each_cell() if cell.cell_index() != second_top.cell_index()}
    for name in sorted(set(first_cells) & set(second_cells)):
        if digest(first, first_cells[name]) != digest(second, second_cells[name]):
            for layer in drawn(first, first_cells[name]) | drawn(second, second_cells[name]):
                changed[layer] = "a cell differs"
            notes.append(f"cell {name} differs")

    # places where the top cell's shapes or instances differ
    windows = db.Region()
    for key, info in sorted(indexes.items()):
        first_shapes = shapes(first, first_top, first.layer(info))
        second_shapes = shapes(second, second_top, second.layer(info))
        for layout, top, difference in ((second, second_top, second_shapes - first_shapes),
                                        (first, first_top, first_shapes - second_shapes)):
            if difference:
                notes.append(f"{layer_name(info)}: {sum(difference.values())} records only in {layout is first and args.first or args.second}")
            for shape in top.shapes(layout.layer(info)).each():
                if str(shape) in difference:
                    windows.insert(shape.bbox())

    def instances(layout, top):
        return Counter(f"{inst.cell.name} {inst.trans}" for inst in top.each_inst())

    first_instances = instances(first, first_top)
    second_instances = instances(second, second_top)
    for layout, top, difference in ((second, second_top, second_instances - first_instances),
                                    (first, first_top, first_instances - second_instances)):
        by_cell = Counter(item.split()[0] for item in difference.elements())
        for name, count in sorted(by_cell.items()):
            notes.append(f"{count} instances of {name} only in {layout is first and args.first or args.second}")
        for inst in top.each_inst():
            if f"{inst.cell.name} {inst.trans}" in difference:
                windows.insert(inst.bbox())

    # drawn shapes of every layer, merged, compared where the records differ
    windows = windows.sized(1000).merged()
    for key, info in sorted(indexes.items()):
        regions = []
        for layout, top in ((first, first_top), (second, second_top)):
            region = db.Region()
            for window in windows.each():
                region.insert(db.Region(top.begin_shapes_rec_touching(layout.layer(info), window.bbox())) & db.Region(window))
            regions.append(region.merged())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            area = difference.area() / first.dbu ** -2
            changed.setdefault(layer_name(info), f"{area:.4f} um2 drawn differently")

    for note in notes:
        print(f"layers: {note}")
    for layer, reason in sorted(changed.items()):
        print(f"layers: {layer} differs, {reason}")
    outside = sorted(layer for layer in changed if layer not in args.allow)
    print(f"layers: {len(changed)} layers differ: {', '.join(sorted(changed)) or 'none'}")
    if not changed:
        print("layers: FAIL, the two layouts are the same")
        sys.exit(1)
    if outside:
        print(f"layers: FAIL, layers outside {' '.join(args.allow) or 'none'} differ: {', '.join(outside)}")
        sys.exit(1)
    print(f"layers: PASS, only {', '.join(sorted(changed))} differ")


def rtl(args):
    """the wrapper's source with the bit joined to the other cell of its pair"""
    text = Path(args.source).read_text()
    pattern = re.compile(rf"(sg13g2_tie(?:hi|lo) bit_{args.bit}_(high|low) \(\.L_(?:HI|LO)\()([^)]*)(\)\);)")
    found = {match.group(2): match for match in pattern.finditer(text)}
    if set(found) != {"high", "low"}:
        fail(f"{args.source} has no pair for bit {args.bit}")
    joined = [side for side, match in found.items() if match.group(3).strip()]
    if len(joined) != 1:
        fail(f"bit {args.bit} is joined to {len(joined)} cells in {args.source}")
    net = found[joined[0]].group(3)
    ends = {"high": net if args.to == "high" else "", "low": net if args.to == "low" else ""}
    text = pattern.sub(lambda match: match.group(1) + ends[match.group(2)] + match.group(4), text)
    Path(args.out).write_text(text)
    print(f"stepping_change: bit {args.bit} ({net}) joined to bit_{args.bit}_{args.to} in {args.out}")


def netlist(args):
    """A copy of the routed netlist with its scan outputs at zero, as the RTL drives them: the chains end on a
    wire of their own, so that a proof in the functional mode compares the functional ports."""
    text = Path(args.netlist).read_text()
    ends, count = re.subn(r"\(scan_out\[(\d+)\]\)", r"(scan_chain_end[\1])", text)
    if count == 0:
        fail(f"{args.netlist} drives no scan output")
    module = re.search(r"\n output \[(\d+):0\] scan_out;\n", ends)
    if not module:
        fail(f"{args.netlist} declares no scan_out port")
    width = int(module.group(1)) + 1
    ends = ends.replace(module.group(0), module.group(0) + f" wire [{width - 1}:0] scan_chain_end;\n"
                        f" assign scan_out = {width}'d0;\n", 1)
    Path(args.out).write_text(ends)
    print(f"stepping_change: {count} scan outputs of {args.netlist} held at zero in {args.out}")


def verdicts(args):
    """Both proofs of the trial: the changed RTL must be proven, the unchanged one must fail at the bit."""
    trial = Path(args.trial)
    results = {}
    for proof in ("changed", "first"):
        status = trial / proof / "status"
        report = trial / proof / "equiv" / "report.json"
        if not status.exists() or not report.exists():
            fail(f"the proof {proof} left no status or report in {trial / proof}")
        results[proof] = (int(status.read_text().strip()), report.read_text())
    print(f"trial: proof against the RTL with bit {args.bit} changed: exit {results['changed'][0]}")
    print(f"trial: proof against the unchanged RTL: exit {results['first'][0]}")
    if results["changed"][0] != 0:
        fail("the changed layout is not proven equal to the RTL with the bit changed")
    if results["first"][0] == 0:
        fail("the changed layout is proven equal to the unchanged RTL")
    named = sorted({int(index) for index in re.findall(r"s_axi_rdata\[(\d+)\]", results["first"][1])})
    if named != [args.bit]:
        fail(f"the failing proof names the read data bits {named}, not bit {args.bit} alone")
    if re.findall(r"s_axi_rdata\[(\d+)\]", results["changed"][1]):
        fail("the passing proof names a read data bit")
    print(f"trial: PASS, the changed layout reads the new bit {args.bit} and differs from the unchanged RTL there")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("move")
    step.add_argument("--def", dest="def_path", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--bit", type=int, required=True)
    step.add_argument("--to", choices=("high", "low"), required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("layers")
    step.add_argument("first")
    step.add_argument("second")
    step.add_argument("--map", required=True, help="the kit's layer map, for the layer names")
    step.add_argument("--allow", nargs="*", default=[], help="layers that may differ, such as Metal2 Via1")
    step = steps.add_parser("rtl")
    step.add_argument("--source", required=True, help="the wrapper of the stepping field")
    step.add_argument("--bit", type=int, required=True)
    step.add_argument("--to", choices=("high", "low"), required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("netlist")
    step.add_argument("--netlist", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("verdicts")
    step.add_argument("--trial", required=True)
    step.add_argument("--bit", type=int, required=True)
    args = parser.parse_args()
    {"move": move, "layers": layers, "rtl": rtl, "netlist": netlist, "verdicts": verdicts}[args.step](args)
