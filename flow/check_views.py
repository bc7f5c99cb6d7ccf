#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

TIMER_TIMEOUT_S = 900


def read_def_pins(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";\n"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        shapes = pins.setdefault(name, [])
        # each + PORT (or the pin itself) holds shapes and one placement
        for port in re.split(r"\+ PORT", entry):
            boxes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not boxes:
                continue
            if len(places) != 1:
                raise ValueError(f"DEF pin {name}: shapes without exactly one placement")
            x, y, orient = int(places[0][0]), int(places[0][1]), places[0][2]
            for layer, *box in boxes:
                x0, y0, x1, y1 = (int(v) for v in box)
                corners = [turn(orient, px, py) for px, py in ((x0, y0), (x1, y1))]
                xs = sorted(c[0] for c in corners)
                ys = sorted(c[1] for c in corners)
                shapes.append((layer, tuple(round(v / units, 3) for v in (x + xs[0], y + ys[0], x + xs[1], y + ys[1]))))
    size = (round((die[2] - die[0]) / units, 3), round((die[3] - die[1]) / units, 3))
    return pins, size


def turn(orient, x, y):
    table = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orient not in table:
        raise ValueError(f"unknown orientation {orient}")
    return table[orient]


def read_lef_pins(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", text, re.M | re.S)
    if not macro:
        raise ValueError(f"LEF has no macro {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 3:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    raise ValueError(f"LEF pin {name}: unparsed line '{line.strip()}'")
                shapes.append((layer, tuple(round(float(v), 3) for v in words[1:5])))
        pins[name] = shapes
    return pins, (float(size.group(1)), float(size.group(2)))


def check_lef(lef, def_file, top):
    faults = []
    lef_pins, lef_size = read_lef_pins(lef, top)
    def_pins, def_size = read_def_pins(def_file)
    if lef_size != def_size:
        faults.append(f"LEF size {lef_size} differs from the die {def_size}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} is in the DEF but not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is in the LEF but not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        if sorted(set(def_pins[name])) != sorted(set(lef_pins[name])):
            missing = sorted(set(def_pins[name]) - set(lef_pins[name]))[:2]
            extra = sorted(set(lef_pins[name]) - set(def_pins[name]))[:2]
            faults.append(f"pin {name}: DEF shapes {missing} are not in the LEF, LEF shapes {extra} are not in the DEF")
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", open(lef).read(), re.M | re.S).group(1)
    if re.search(r"^\s*LAYER TopMetal2\b", macro, re.M):
        faults.append("the LEF holds TopMetal2 shapes, which the modem owns over the block")
    shapes = sum(len(v) for v in def_pins.values())
    print(f"views: LEF against DEF, {len(def_pins)} pins with {shapes} shapes, {len(faults)} differences")
    return faults


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("Liberty group without its closing brace")


def liberty_groups(text):
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
        body = text[match.end():group_end(text, match.end() - 1)]
        arcs = []
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = body[timing.end():group_end(body, timing.end() - 1)]
            arc = {}
            for key in ("related_pin", "timing_type", "sdf_cond"):
                found = re.search(rf"{key}\s*:\s*\"?([^\";]*)\"?\s*;", group)
                if found:
                    arc[key] = found.group(1)
            # the first entry of each table: no slew on clock or data, no load beyond the block's own
            for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                found = re.search(rf"{table}\s*\([^)]*\)\s*\{{\s*values\s*\(\s*\"\s*([-+\d.eE]+)", group)
                if found:
                    arc[table] = float(found.group(1))
            arcs.append(arc)
        pins[match.group(1)] = arcs
    return pins


def liberty_ports(path):
    pins = liberty_groups(open(path).read())
    figures = {}
    for name, arcs in pins.items():
        for arc in arcs:
            kind = arc.get("timing_type")
            if arc.get("related_pin") != "clk":
                continue
            if kind in ("setup_rising", "hold_rising"):
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
                label = "setup" if kind == "setup_rising" else "hold"
            elif kind == "rising_edge":
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                label = "early" if "sdf_cond" in arc else "late"
            else:
                continue
            if not any(table in arc for table in tables.values()):
                raise ValueError(f"Liberty pin {name}: {kind} arc without a table")
            pick = min if label == "early" else max
            for edge, table in tables.items():
                if table in arc:
                    key = (name, f"{label} {edge}")
                    figures[key] = pick(arc[table], figures[key]) if key in figures else arc[table]
    return figures


def timer_ports(args, corner, mode, sdc, libs):
    label = f"{mode}_{corner}"
    out = os.path.join(args.dir, f"ports_{label}.tsv")
    if os.path.exists(out):
        os.remove(out)
    view = os.path.join(args.dir, f"{args.top}_{label}.sdc")
    env = dict(os.environ, CHECK_CORNER=corner, CHECK_MODE=mode, CHECK_LIBS=" ".join(libs), CHECK_NETLIST=args.netlist,
               CHECK_SDC=sdc, CHECK_DIR=args.dir, CHECK_SPEF=os.path.join(args.dir, f"{args.top}_{corner}.spef"),
               CHECK_OUT=out, TOP=args.top, CHECK_SDC_VIEWS=view)
    log = os.path.join(args.dir, "logs", f"check_views_{label}.log")
    with open(log, "w") as handle:
        result = subprocess.run(args.timer + ["-no_splash", "-exit", args.script], env=env, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=TIMER_TIMEOUT_S)
    if result.returncode != 0 or not os.path.exists(out):
        raise RuntimeError(f"the timer stopped at {mode} {corner} (exit {result.returncode}), see {log}")
    state = "not read"
    for line in open(log):
        match = re.match(r"check_views: sdc (\S+) (clean|faulty: .*)$", line)
        if match and match.group(1) == view:
            state = match.group(2)
    faults = []
    if state != "clean":
        faults.append(f"{mode} {corner}: {os.path.basename(view)} is not self-contained: {state}")
    figures = {}
    for line in open(out):
        name, label, value = line.split("\t")
        figures[(name, label)] = float(value)
    return figures, faults


def check_liberty(args, corner, mode, result):
    timed, faults = result
    constraints = f"{args.top}_{mode}_{corner}.sdc"
    print(f"views: {constraints} " + ("stands alone in the timer" if not faults else "does not stand alone in the timer"))
    before = len(faults)
    model = liberty_ports(os.path.join(args.dir, f"{args.top}_{mode}_{corner}.lib"))
    if not model or not timed:
        raise ValueError(f"{mode} {corner}: {len(model)} arcs in the Liberty model, {len(timed)} port figures from the timer")
    worst = 0.0
    for key in sorted(set(model) | set(timed)):
        name, label = key
        if key not in model:
            faults.append(f"{mode} {corner}: {name} {label} {timed[key]:.3f} ns in the timer has no arc in the Liberty model")
            continue
        if key not in timed:
            faults.append(f"{mode} {corner}: {name} {label} {model[key]:.3f} ns in the Liberty model has no path in the timer")
            continue
        difference = model[key] - timed[key]
        worst = max(worst, abs(difference))
        if abs(difference) > args.tolerance:
            faults.append(f"{mode} {corner}: {name} {label} {model[key]:.3f} ns in the Liberty model, "
                          f"{timed[key]:.3f} ns in the timer ({difference:+.3f})")
    print(f"views: Liberty {mode} {corner} against the timer, {len(model)} arcs, largest difference {worst:.3f} ns "
          f"(tolerance {args.tolerance:.3f}), {len(faults) - before} outside")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--mode", nargs=2, action="append", default=[], metavar=("NAME", "SDC"))
    parser.add_argument("--corner", nargs="+", action="append", default=[], metavar=("NAME", "LIB"))
    args = parser.parse_args()
    args.timer = args.timer.split()
    os.makedirs(os.path.join(args.dir, "logs"), exist_ok=True)

    faults = []
    try:
        faults += check_lef(os.path.join(args.dir, f"{args.top}.lef"), args.def_file, args.top)
        if not args.corner or not args.mode:
            raise ValueError("no corner or no mode given")
        # one timer a corner and mode, a corner's worth side by side
        jobs = [(corner, libs, mode, sdc) for corner, *libs in args.corner for mode, sdc in args.mode]
        with concurrent.futures.ThreadPoolExecutor(len(args.corner)) as pool:
            timed = [pool.submit(timer_ports, args, corner, mode, sdc, libs) for corner, libs, mode, sdc in jobs]
            for (corner, libs, mode, sdc), result in zip(jobs, timed):
                faults += check_liberty(args, corner, mode, result.result())
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired, AttributeError) as error:
        faults.append(f"check could not run: {error}")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print("views: check " + ("failed" if faults else "passed"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
