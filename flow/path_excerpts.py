"""Short excerpts of the worst setup and hold paths of a sign-off run, as a reStructuredText record."""

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w*|dlyb\w*)_\d+")
ROW = re.compile(r"^(?P<numbers>[-\d.\s]*?)(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+(?:(?P<edge>[\^v])\s+)?(?P<text>[A-Za-z_\\].*)$")
ARRIVAL = re.compile(r"^\s+(-?\d+\.\d+)\s+data (arrival|required) time$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
MOST_ROWS = 14

parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("REVISION", "FOLDER", "OUT"),
                    help="a revision's name, the output folder of its sign-off run and the record to write")
parser.add_argument("--source", required=True, help="what the runs were, for the first line (release, commit)")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--slow", default="slow_1p08V_125C")
parser.add_argument("--fast", default="fast_1p32V_m40C")
args = parser.parse_args()


class Unparsed(Exception):
    pass


def paths_of(report):
    """Every path of a report_checks file as a dict of its header, rows and slack."""
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            if block.strip():
                raise Unparsed(f"{report}: text before the first path")
            continue
        header = {}
        for key in ("Startpoint", "Endpoint"):
            found = re.search(rf"^{key}: (\S+)(?: \((.*)\))?\n(?:\s+\((.*)\)\n)?", block, re.M)
            if not found:
                raise Unparsed(f"{report}: a path has no {key}")
            header[key] = found[1]
            header[key + " kind"] = found[2] or found[3] or ""
        for key in ("Path Group", "Path Type"):
            found = re.search(rf"^{key}: (.+)$", block, re.M)
            if not found:
                raise Unparsed(f"{report}: {header['Startpoint']} has no {key}")
            header[key] = found[1].strip()
        lines = block.splitlines()
        try:
            start = next(i for i, line in enumerate(lines) if line.startswith("-----")) + 1
        except StopIteration:
            raise Unparsed(f"{report}: {header['Startpoint']} has no table") from None
        launch, capture, arrival, required, slack = [], [], None, None, None
        for line in lines[start:]:
            if not line.strip() or line.startswith("-----"):
                continue
            if found := SLACK.match(line):
                slack = float(found[1])
                break
            if found := ARRIVAL.match(line):
                if found[2] == "arrival":
                    arrival = float(found[1]) if arrival is None else arrival
                elif required is None:
                    required = float(found[1])
                continue
            found = ROW.match(line)
            if not found:
                raise Unparsed(f"{report}: unread line in the path to {header['Endpoint']}: {line.strip()}")
            if required is not None:
                continue
            row = {"delay": float(found["delay"]), "time": float(found["time"]), "edge": found["edge"] or " ",
                   "text": found["text"].strip()}
            (capture if arrival is not None else launch).append(row)
        if None in (arrival, required, slack) or not launch:
            raise Unparsed(f"{report}: the path to {header['Endpoint']} is incomplete")
        paths.append(header | {"launch": launch, "capture": capture, "arrival": arrival, "required": required,
                               "slack": slack})
    if not paths:
        raise Unparsed(f"{report}: no path")
    return paths


def cell_of(row):
    found = re.search(r"\((\w+)\)$", row["text"])
    return found[1] if found and found[1] not in ("in", "out") else None


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def line(delay, time, edge, text):
    delay = "" if delay is None else f"{delay:8.4f}"
    return f"{delay:>8} {time:9.4f} {edge} {text}"


def clock_rows(rows, label):
    """A clock network, from its edge to the first pin that is not in the tree, as one row."""
    edge = rows[0]
    cells = [row for row in rows[1:] if cell_of(row)]
    pin = cells[-1]
    buffers = len(cells) - 1
    return [line(None, edge["time"], " ", edge["text"]),
            line(pin["time"] - edge["time"], pin["time"], pin["edge"],
                 f"{label} {pin['text'].split(' ')[0]} ({buffers} clock cells)")]


def data_rows(rows):
    """Data stages with runs of repeaters folded into one row, and a long middle folded as well."""
    groups = []
    for row in rows:
        repeater = bool(REPEATER.fullmatch(cell_of(row) or ""))
        if repeater and groups and groups[-1]["repeater"]:
            groups[-1]["rows"].append(row)
        else:
            groups.append({"repeater": repeater, "rows": [row]})
    out = []
    for group in groups:
        first, last = group["rows"][0], group["rows"][-1]
        if len(group["rows"]) == 1:
            out.append((first["delay"], last["time"], last["edge"], first["text"]))
            continue
        kinds = sorted({REPEATER.fullmatch(cell_of(row))[1] for row in group["rows"]})
        delay = sum(row["delay"] for row in group["rows"])
        out.append((delay, last["time"], last["edge"], f"{len(group['rows'])} repeaters ({', '.join(kinds)})"))
    if len(out) > MOST_ROWS:
        head, tail = out[:5], out[-(MOST_ROWS - 6):]
        middle = out[5:len(out) - len(tail)]
        delay = sum(row[0] for row in middle)
        out = head + [(delay, middle[-1][1], " ", f"... {len(middle)} rows folded ...")] + tail
    return [line(*row) for row in out]


def excerpt(path, report, check):
    """The path as a short text block: header, launch clock, data stages, capture clock, slack."""
    launch, start = path["launch"], path["Startpoint"]
    try:
        if "input port" in path["Startpoint kind"]:
            begin = next(i for i, row in enumerate(launch) if row["text"] == f"{start} (in)")
            external = next((row for row in launch[:begin] if row["text"] == "input external delay"), None)
            head = [line(None, external["time"], " ", "input external delay")] if external else []
            stages = launch[begin:]
        else:
            begin = next(i for i, row in enumerate(launch) if row["text"].startswith(f"{start}/"))
            head = clock_rows(launch[:begin + 1], "clock at")
            stages = launch[begin + 1:]
    except (StopIteration, IndexError, TypeError):
        raise Unparsed(f"{report}: the launch of {start} is not found") from None
    if not stages or not stages[-1]["text"].startswith(path["Endpoint"] + "/"):
        raise Unparsed(f"{report}: the path does not end at {path['Endpoint']}")

    capture, tail = path["capture"], []
    clocked = [i for i, row in enumerate(capture) if row["text"].startswith(path["Endpoint"] + "/")]
    if clocked:
        tail += clock_rows(capture[:clocked[0] + 1], "clock at")
        rest = capture[clocked[0] + 1:]
    else:
        rest = capture
    tail += [line(row["delay"], row["time"], " ", row["text"]) for row in rest]

    cells = [cell_of(row) for row in stages[:-1] if cell_of(row)]
    repeaters = sum(1 for cell in cells if REPEATER.fullmatch(cell))
    first = stages[0]["time"] - stages[0]["delay"]
    logic = len(cells) - repeaters - (0 if "input port" in path["Startpoint kind"] else 1)
    lines = [f"Startpoint: {start} ({path['Startpoint kind']})",
             f"Endpoint:   {path['Endpoint']} ({path['Endpoint kind']})",
             f"Check:      {check}, path group {path['Path Group']}",
             f"Data path:  {path['arrival'] - first:.4f} ns, {count(logic, 'logic cell')} and {count(repeaters, 'repeater')}",
             "",
             "   Delay      Time   Description",
             *head, *data_rows(stages),
             line(None, path["arrival"], " ", "data arrival time"),
             *tail,
             line(None, path["required"], " ", "data required time"),
             line(None, path["slack"], " ", "slack (MET)" if path["slack"] >= 0 else "slack (VIOLATED)")]
    return lines


def check_of(path):
    """The check that ends the path: a library check of the endpoint, an output delay or a bare bound."""
    texts = [row["text"] for row in path["capture"]]
    found = [match[1] for text in texts if (match := re.fullmatch(r"library (\w+) time", text))]
    bound = [text for text in texts if text in ("max_delay", "min_delay")]
    if len(found) != sum(text.startswith("library") for text in texts) or len(found) > 1:
        raise Unparsed(f"the path to {path['Endpoint']} has {len(found)} library check times")
    if found:
        return found[0] + (f" under set_{bound[0]}" if bound else "")
    if "output external delay" in texts:
        return f"output delay under set_{bound[0]}" if bound else "output delay"
    if bound:
        return f"set_{bound[0]}"
    raise Unparsed(f"the path to {path['Endpoint']} ends in no check")


def worst_path(folder, mode, corner, side):
    name = "setup" if side == "max" else "hold"
    report = folder / "timing" / mode / corner / f"{name}.rpt"
    table = folder / "timing" / mode / corner / "sta.tsv"
    for needed in (report, table):
        if not needed.is_file():
            raise Unparsed(f"{needed} is missing")
    paths = [path for path in paths_of(report) if path["Path Type"] == side]
    if not paths:
        raise Unparsed(f"{report}: no {side} path")
    for path in paths:
        check_of(path)
    worst = min(paths, key=lambda path: path["slack"])
    stated = [line.split("\t") for line in table.read_text().splitlines() if line.startswith(f"worst\t{side}\t")]
    if len(stated) != 1:
        raise Unparsed(f"{table}: no single worst {side} slack")
    if abs(float(stated[0][2]) - worst["slack"]) > 0.00051:
        raise Unparsed(f"{report}: its worst {side} path ({worst['slack']:.4f} ns) is not the run's worst "
                       f"({float(stated[0][2]):.4f} ns)")
    return worst, report


def data_setup_note(folder, mode, corner, worst):
    """Sign-off's own worst setup check of data pins, where the worst max path is a reset check."""
    report = json.loads((folder / "report.json").read_text())
    items = {item["name"]: item["text"] for item in report["checks"].get("slack", {}).get("items", [])}
    text = items.get(f"setup/{mode}/{corner}")
    if text is None:
        raise Unparsed(f"{folder / 'report.json'}: no slack item setup/{mode}/{corner}")
    found = re.fullmatch(r"(-?[\d.e+-]+) ns \(at least [^)]*\), (\S+) to (\S+)", text)
    if not found:
        raise Unparsed(f"{folder / 'report.json'}: unread slack item {text}")
    if abs(float(found[1]) - worst["slack"]) < 0.00051:
        return []
    return [f"The worst setup check of a data pin in this mode is {float(found[1]):.4f} ns, from {found[2]} to "
            f"{found[3]}, which the report does not print in full."]


def record(revision, folder):
    if not (folder / "report.json").is_file():
        raise Unparsed(f"{folder / 'report.json'} is missing")
    title = f"Worst paths of the {revision} revision"
    out = [f".. generated by flow/path_excerpts.py from {folder} ({args.source}), do not edit",
           "", title, "=" * len(title), "",
           *textwrap.wrap(f"The worst setup paths at {args.slow} and the worst hold paths at {args.fast} of each "
                          f"mode, from the timing reports of the sign-off run in ``{folder}`` ({args.source}). "
                          "Runs of buffers, inverters and delay cells are folded into one row, and so are the "
                          "clock networks. Times are in ns.", 100), ""]
    for side, corner, name in (("max", args.slow, "setup"), ("min", args.fast, "hold")):
        for mode in args.modes:
            path, report = worst_path(folder, mode, corner, side)
            check = check_of(path)
            heading = f"{name.capitalize()}, {mode} mode, {corner}"
            out += [heading, "-" * len(heading), ""]
            if side == "max" and check != "setup":
                out += [*textwrap.wrap(" ".join(data_setup_note(folder, mode, corner, path)), 100), ""]
            out += [".. code-block:: text", ""]
            out += ["   " + text if text else "" for text in excerpt(path, report, check)]
            out += [""]
    return "\n".join(out).rstrip() + "\n"


def main():
    records = [(out, record(revision, Path(folder))) for revision, folder, out in args.run]
    for out, text in records:
        Path(out).write_text(text)
        print(f"path excerpts: {out}")


try:
    main()
except (Unparsed, OSError, ValueError, KeyError) as error:
    sys.exit(f"path excerpts: {error}")
