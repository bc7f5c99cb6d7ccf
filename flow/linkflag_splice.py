"""Adds the wires of the scratch route to the changed nets of the patched DEF (splice), and compares a metal-only
layout with its start (compare): outside the NETS section every line must be the same, and so must every net that
changed_nets.txt does not name."""

import argparse
import re
import sys

from linkflag_wires import header_and_wiring, wiring_lines


def read_def(path):
    """The lines before NETS, the net entries by name in file order, and the lines after END NETS."""
    with open(path) as file:
        lines = file.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;$", line))
        end = lines.index("END NETS")
    except (StopIteration, ValueError):
        sys.exit(f"{path}: no NETS section")
    nets = {}
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"    - (\S+)", line)
        if match:
            # names as the database gives them, without the DEF's escapes
            name = match.group(1).replace("\\", "")
            if name in nets:
                sys.exit(f"{path}: net {name} appears twice")
            nets[name] = []
        elif name is None:
            sys.exit(f"{path}: unparsed line in NETS: {line[:80]}")
        nets[name].append(line)
    for name, entry in nets.items():
        if not entry[-1].rstrip().endswith(";"):
            sys.exit(f"{path}: net {name} has no closing semicolon")
    # comment lines, such as the writer's own first line, are not part of the layout
    head = [line for line in lines[:start] if not line.startswith("#")]
    return head, lines[start], nets, lines[end:]


def read_names(path):
    with open(path) as file:
        names = [line.strip() for line in file if line.strip()]
    if not names:
        sys.exit(f"{path} names no net")
    return set(names)


def connections(entry):
    """The text of an entry up to its wiring, with spacing and the closing semicolon taken out."""
    text = " ".join(entry)
    text = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return " ".join(text.replace(";", " ").split())


def splice(args):
    head, count, nets, tail = read_def(args.patched)
    routed_head, _, routed, _ = read_def(args.routed)
    names = read_names(args.nets)

    # The router may use only the vias that the patched layout already defines.
    def vias(lines):
        inside = False
        found = []
        for line in lines:
            if line.startswith("VIAS "):
                inside = True
            elif line == "END VIAS":
                inside = False
            elif inside:
                found.append(line)
        return found

    if vias(head) != vias(routed_head):
        sys.exit("splice: the scratch route defines vias that the patched layout lacks")

    # A routed net has only its pins to join in the scratch session, and its new wires are added to those that it
    # kept.
    joins = {}
    with open(args.pins) as file:
        for line in file:
            if line.split():
                joins[line.split()[0]] = set(line.split()[1:])
    for name in sorted(joins):
        if name not in names:
            sys.exit(f"splice: {name} is routed but is not a changed net")
        if name not in nets or name not in routed:
            sys.exit(f"splice: changed net {name} is missing from the patched or the routed layout")
        pins = {" ".join(pin.rsplit("/", 1)) for pin in joins[name] if not pin.startswith("@")}
        found = set(re.findall(r"\( (\S+ \S+) \)", connections(routed[name])))
        if {pin.replace("\\", "") for pin in found} != pins:
            sys.exit(f"splice: net {name} connects other pins in the scratch route than those to join")
        if not set(connections(routed[name]).split()) <= set(connections(nets[name]).split()):
            sys.exit(f"splice: net {name} connects differently in the scratch route")
        lines, kept = header_and_wiring(nets[name])
        _, added = header_and_wiring(routed[name])
        if not added:
            sys.exit(f"splice: net {name} has no new wires in the scratch route")
        if not kept:
            lines = lines[:-1] + [lines[-1].rstrip().rstrip(";").rstrip()]
        nets[name] = lines + wiring_lines(kept + added)

    with open(args.patched) as file:
        comments = [line for line in file.read().split("\n") if line.startswith("#")]
    with open(args.out, "w") as file:
        file.write("\n".join(comments + head + [count] + [line for entry in nets.values() for line in entry] + tail))
    print(f"splice: new wires of {len(joins)} of the {len(names)} changed nets added in {args.out}")


def compare(args):
    start_head, _, start_nets, start_tail = read_def(args.start)
    final_head, _, final_nets, final_tail = read_def(args.final)
    names = read_names(args.nets)
    faults = []

    # everything outside the nets: cells and their places, fill, pins, supply wiring, vias, rows and tracks
    for label, start, final in (("before NETS", start_head, final_head), ("after NETS", start_tail, final_tail)):
        if start != final:
            line = next((i for i, (a, b) in enumerate(zip(start, final)) if a != b), min(len(start), len(final)))
            text = start[line].strip()[:80] if line < len(start) else "the end"
            faults.append(f"{label}: the layout differs from the start at '{text}'")

    held = 0
    for name, entry in start_nets.items():
        if name in names:
            continue
        if name not in final_nets:
            faults.append(f"net {name} is missing")
        elif final_nets[name] != entry:
            faults.append(f"net {name} changed")
        else:
            held += 1
    added = sorted(set(final_nets) - set(start_nets) - names)
    faults += [f"net {name} is new but not a changed net" for name in added]
    removed = sorted(names & set(start_nets) - set(final_nets))
    faults += [f"changed net {name} is in neither layout" for name in sorted(names - set(start_nets) - set(final_nets))]

    print(f"compare: {held} of {len(start_nets)} start nets unchanged, {len(names)} changed nets, "
          f"{len(set(final_nets) - set(start_nets))} new, {len(removed)} removed")
    for fault in faults[:20]:
        print(f"compare: {fault}")
    if faults:
        print(f"compare: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("compare: PASS, every other net and every section outside the nets as in the start layout")


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("splice")
step.add_argument("--patched", required=True, help="the start layout with the changed connections")
step.add_argument("--routed", required=True, help="the scratch route of the changed nets")
step.add_argument("--nets", required=True, help="changed_nets.txt")
step.add_argument("--pins", required=True, help="route_pins.txt, the pins that the scratch route joins")
step.add_argument("--out", required=True)
step = steps.add_parser("compare")
step.add_argument("--start", required=True, help="the start layout's DEF")
step.add_argument("--final", required=True)
step.add_argument("--nets", required=True, help="changed_nets.txt")
args = parser.parse_args()
splice(args) if args.step == "splice" else compare(args)
