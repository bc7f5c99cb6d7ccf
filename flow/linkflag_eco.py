#!/usr/bin/env python3
"""Functional change of a routed layout by rewiring its spare cells.

The changed RTL's netlist is compared with the layout's netlist by simulation, register by register. The cones
of what differs are cut where a net of the layout carries the same function, mapped onto the spare cells' types,
and placed on the nearest free spares. The result is an edit script for the layout database and a record of the
patch; routing the changed nets is the next stage.
"""

import argparse
import csv
import json
import random
import re
import subprocess
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
EXHAUSTIVE_LIMIT = 20
CANDIDATES = 32
FANOUT_LEFT = 5
# A register output that the cut must read may already have up to seven loads (the read data of ID bit 0 reads
# such registers); logic nets keep to five, since a far load on a small driver's net is slow.
FANOUT_LEFT_REGISTER = 7
FANOUT_LIMIT = 8
OUTPUT_PINS = {"Y", "X", "Q", "Q_N"}
SPARE_TYPES = {
    "sg13g2_inv_1": "inv", "sg13g2_buf_2": "buf", "sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2",
    "sg13g2_a21oi_1": "aoi21", "sg13g2_o21ai_1": "oai21", "sg13g2_a22oi_1": "aoi22", "sg13g2_mux2_1": "mux2",
    "sg13g2_xor2_1": "xor2", "sg13g2_xnor2_1": "xnor2",
}
SPARE_FLOP = "sg13g2_dfrbp_1"


# liberty functions

def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)


def parse_expression(text):
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(items):
        raise SystemExit(f"eco: cannot parse the function '{text}'")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)
        if match and cell is None:
            cell = {"inputs": [], "outputs": {}, "sequential": None, "next": None, "clear": None}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)
            if match and pin is None:
                pin = {"name": match.group(1)}
                pin_depth = depth
            elif re.match(r"(ff|latch)\s*\(", text):
                cell["sequential"] = text.split("(")[0].strip()
            elif re.match(r"statetable\s*\(", text) or "clock_gating_integrated_cell" in text:
                cell["sequential"] = "gate"
            match = re.match(r"(direction|function|next_state|clear|state_function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if match:
                key, value = match.groups()
                if pin is not None and key in ("direction", "function", "state_function"):
                    pin[key] = value.strip()
                elif key == "next_state" and cell["next"] is None:
                    cell["next"] = parse_expression(value)
                elif key == "clear" and cell["clear"] is None:
                    cell["clear"] = parse_expression(value)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            if pin.get("direction") == "input":
                cell["inputs"].append(pin["name"])
            elif pin.get("direction") == "output":
                function = pin.get("function")
                cell["outputs"][pin["name"]] = parse_expression(function) if function else None
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


# structural netlists

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


class Netlist:
    def __init__(self, path, library):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        self.library = library
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = []
        for match in re.finditer(r"\boutput\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", text):
            for name in match.group(4).split(","):
                name = net_name(name)
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    self.outputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    self.outputs.append(name)
        for match in re.finditer(r"\bassign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", text):
            target, source = net_name(match.group(1)), net_name(match.group(2))
            name = f"assign:{target}"
            self.instances[name] = {"master": "assign", "pins": {"A": source, "X": target}}
            self.driver[target] = (name, "X")
            self.loads[source].append((name, "A"))
        instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*?)\);",
                              re.S | re.M)
        for match in instance.finditer(text):
            master = match.group(1)
            if master in ("module", "input", "output", "wire", "inout", "assign", "endmodule", "reg"):
                continue
            name = net_name(match.group(2))
            pins = {}
            for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
                if net.startswith("{"):
                    bits = re.findall(r"\\\S+\s|[^\s,{}]+", net)
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net_name(bit)
                elif net:
                    pins[pin] = net_name(net)
            self.instances[name] = {"master": master, "pins": pins}
            cell = library.get(master)
            for pin, net in pins.items():
                if cell is not None and pin in cell["outputs"] or cell is None and self.is_macro_output(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def is_macro_output(pin):
        return "DOUT" in pin

    def cell(self, name):
        return self.library.get(self.instances[name]["master"])

    def is_sequential(self, name):
        cell = self.cell(name)
        return cell is None and self.instances[name]["master"] != "assign" or cell is not None and cell["sequential"]

    def source_key(self, net):
        """Free variable that a net's driver stands for, or None for a combinational driver."""
        if net in CONSTANTS:
            return None
        if net not in self.driver:
            return f"port:{net}"
        name, pin = self.driver[net]
        if self.instances[name]["master"] == "assign":
            return None
        if self.is_sequential(name):
            return f"state:{name}/{pin}"
        return None


# simulation

class BiasedValues(dict):
    """Random values in blocks of 64 patterns, each block with its own probability of a one per variable."""

    def __missing__(self, key):
        value = 0
        for block in range(WIDTH // 64):
            chance = random.choice((0.03, 0.2, 0.5, 0.8, 0.97))
            bits = sum(1 << bit for bit in range(64) if random.random() < chance)
            value |= bits << (64 * block)
        self[key] = value
        return value


class BusValues(BiasedValues):
    """Uniform random values in which each input bus is all 0 in about a quarter of the patterns.

    A register read decodes a whole address bus, which uniform patterns almost never set to 0x000.
    """

    def __init__(self, held):
        super().__init__(held)
        self.zero = {}

    def __missing__(self, key):
        value = random.getrandbits(WIDTH)
        match = re.match(r"port:(.*)\[\d+\]$", key)
        if match:
            bus = match.group(1)
            if bus not in self.zero:
                self.zero[bus] = sum(1 << bit for bit in range(WIDTH) if random.random() < 0.25)
            value &= ~self.zero[bus] & MASK
        self[key] = value
        return value


class Simulator:
    def __init__(self, netlist, values, mask):
        self.netlist = netlist
        self.values = values
        self.mask = mask
        self.cache = {}

    def free(self, key):
        base = key.rsplit("/", 1)
        if key.startswith("state:") and base[1] in ("Q_N", "QN"):
            return ~self.free_value(base[0] + "/Q") & self.mask
        return self.free_value(key)

    def free_value(self, key):
        if isinstance(self.values, BiasedValues):
            return self.values[key]
        if key not in self.values:
            self.values[key] = random.getrandbits(WIDTH) & self.mask
        return self.values[key]

    def net(self, net):
        if net in CONSTANTS:
            return self.mask if CONSTANTS[net] else 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            key = self.netlist.source_key(current)
            if key is not None:
                self.cache[current] = self.free(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            instance = self.netlist.instances[name]
            missing = [source for input_pin, source in instance["pins"].items()
                       if input_pin != pin and source not in self.cache and source not in CONSTANTS
                       and (instance["master"] == "assign" or input_pin in self.netlist.cell(name)["inputs"])]
            if missing:
                stack.extend(missing)
                continue
            self.cache[current] = self.gate(name, pin)
            stack.pop()
        return self.cache[net]

    def pin_values(self, name):
        instance = self.netlist.instances[name]
        values = {}
        for pin, source in instance["pins"].items():
            if source in CONSTANTS:
                values[pin] = self.mask if CONSTANTS[source] else 0
            elif source in self.cache:
                values[pin] = self.cache[source]
        return values

    def gate(self, name, pin):
        instance = self.netlist.instances[name]
        if instance["master"] == "assign":
            source = instance["pins"]["A"]
            return self.mask if CONSTANTS.get(source) else 0 if source in CONSTANTS else self.cache[source]
        cell = self.netlist.cell(name)
        values = self.pin_values(name)
        for input_pin in cell["inputs"]:
            values.setdefault(input_pin, 0)
        return evaluate(cell["outputs"][pin], values, self.mask)

    def next_state(self, name):
        """Next state of a register (with its clear), from the values at its pins."""
        cell = self.netlist.cell(name)
        for source in self.netlist.instances[name]["pins"].values():
            if source not in CONSTANTS:
                self.net(source)
        values = self.pin_values(name)
        for input_pin in cell["inputs"]:
            values.setdefault(input_pin, 0)
        state = evaluate(cell["next"], values, self.mask)
        if cell["clear"] is not None:
            state &= ~evaluate(cell["clear"], values, self.mask) & self.mask
        return state


def support(netlist, net, limit, memo):
    """Free variables of a net's cone, or None when there are more than limit."""
    if net in memo:
        return memo[net]
    result = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current in CONSTANTS:
            continue
        seen.add(current)
        key = netlist.source_key(current)
        if key is not None:
            result.add(key.replace("/Q_N", "/Q"))
            if len(result) > limit:
                memo[net] = None
                return None
            continue
        name, pin = netlist.driver[current]
        instance = netlist.instances[name]
        for input_pin, source in instance["pins"].items():
            if input_pin != pin and (instance["master"] == "assign" or input_pin in netlist.cell(name)["inputs"]):
                stack.append(source)
    memo[net] = result
    return result


def exhaustive_equal(first, first_net, second, second_net, keys, inverted):
    """Both cones over every value of their joint support."""
    keys = sorted(keys)
    size = 1 << len(keys)
    mask = (1 << size) - 1
    values = {}
    for index, key in enumerate(keys):
        period = 1 << index
        pattern = ((1 << period) - 1) << period
        length = 2 * period
        while length < size:
            pattern |= pattern << length
            length *= 2
        values[key] = pattern & mask
    left = Simulator(first, dict(values), mask).net(first_net)
    right = Simulator(second, dict(values), mask).net(second_net)
    return left == (~right & mask if inverted else right)


def cone_text(netlist, net, prefix, inputs):
    """Assignments of a net's cone down to its free variables, with the variables' names taken from inputs."""
    lines = []
    seen = set()
    stack = [net]
    local = lambda name: inputs.setdefault(netlist.source_key(name).replace("/Q_N", "/Q"), f"v{len(inputs)}") \
        if netlist.source_key(name) is not None else f"{prefix}{abs(hash(name))}"
    def value(name):
        if name in CONSTANTS:
            return f"1'b{CONSTANTS[name]}"
        key = netlist.source_key(name)
        if key is not None and key.endswith(("/Q_N", "/QN")):
            return f"~{local(name)}"
        return local(name)
    while stack:
        current = stack.pop()
        if current in seen or current in CONSTANTS or netlist.source_key(current) is not None:
            continue
        seen.add(current)
        name, pin = netlist.driver[current]
        instance = netlist.instances[name]
        if instance["master"] == "assign":
            lines.append(f"  assign {local(current)} = {value(instance['pins']['A'])};")
            stack.append(instance["pins"]["A"])
            continue
        cell = netlist.cell(name)
        pins = {input_pin: value(source) for input_pin, source in instance["pins"].items() if input_pin in cell["inputs"]}
        for input_pin in cell["inputs"]:
            pins.setdefault(input_pin, "1'b0")
        lines.append(f"  assign {local(current)} = {expression(cell['outputs'][pin], pins)};")
        stack += [source for input_pin, source in instance["pins"].items() if input_pin in cell["inputs"]]
    return lines, value(net)


def prove_equal(first, first_net, second, second_net, inverted, folder):
    """A net of each netlist proved equal (or complementary) by SAT over their cones."""
    inputs = {}
    left, left_out = cone_text(first, first_net, "a", inputs)
    right, right_out = cone_text(second, second_net, "b", inputs)
    names = sorted(set(inputs.values()))
    wires = sorted({line.split()[1] for line in left + right})
    text = [f"module miter({', '.join(names + ['differ'])});"] + [f"  input {name};" for name in names]
    text += ["  output differ;"] + [f"  wire {wire};" for wire in wires] + left + right
    text.append(f"  assign differ = {left_out} ^ {'~' if inverted else ''}{right_out};")
    text.append("endmodule")
    path = Path(folder) / "miter.v"
    path.write_text("\n".join(text) + "\n")
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {path}; hierarchy -top miter; proc; opt_clean; "
                             "sat -prove differ 0 -verify"], capture_output=True, text=True)
    return result.returncode == 0


def read_positions(def_path):
    positions = {}
    units = 1000
    in_components = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                positions[name] = (int(match.group(4)) / units, int(match.group(5)) / units)
    return positions


class Comparison:
    """The layout's netlist against the changed netlist, on shared random values at every free variable."""

    def __init__(self, layout, changed, held, positions):
        self.layout = layout
        self.positions = positions
        self.near = (0.0, 0.0)
        self.changed = changed
        values = {f"port:{port}": 0 for port in held}
        self.old = Simulator(layout, values, MASK)
        self.new = Simulator(changed, values, MASK)
        skewed = BiasedValues({f"port:{port}": 0 for port in held})
        self.old_skewed = Simulator(layout, skewed, MASK)
        self.new_skewed = Simulator(changed, skewed, MASK)
        buses = BusValues({f"port:{port}": 0 for port in held})
        self.old_buses = Simulator(layout, buses, MASK)
        self.new_buses = Simulator(changed, buses, MASK)
        self.tainted = set()
        self.folder = "."
        self.old_support = {}
        self.new_support = {}
        self.signatures = defaultdict(list)

    def registers(self, netlist):
        return {name for name, instance in netlist.instances.items()
                if netlist.cell(name) is not None and netlist.cell(name)["sequential"] == "ff"}

    def differences(self):
        """New registers, and registers and outputs of the changed netlist whose function differs."""
        old_registers = self.registers(self.layout)
        new_registers = self.registers(self.changed)
        added = sorted(new_registers - old_registers)
        removed = sorted(old_registers - new_registers)
        changed = [name for name in sorted(new_registers & old_registers)
                   if self.new.next_state(name) != self.old.next_state(name)
                   or self.new_buses.next_state(name) != self.old_buses.next_state(name)]
        outputs = [port for port in self.changed.outputs if self.new.net(port) != self.old.net(port)]
        tainted = self.reached_from(added)
        changed += [name for name in sorted(tainted & old_registers) if name not in changed]
        return added, removed, changed, outputs

    def reached_from(self, registers):
        """Registers whose next state reads one of the given registers through logic; keeps the nets passed."""
        found = set()
        stack = [net for name in registers for pin, net in self.changed.instances[name]["pins"].items()
                 if pin in self.changed.cell(name)["outputs"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.changed.loads.get(net, []):
                instance = self.changed.instances[name]
                cell = self.changed.cell(name)
                if instance["master"] == "assign":
                    stack.append(instance["pins"]["X"])
                elif cell is None:
                    continue
                elif cell["sequential"]:
                    if cell["sequential"] == "ff" and pin not in ("CLK",):
                        found.add(name)
                else:
                    stack += [instance["pins"][output] for output in cell["outputs"] if output in instance["pins"]]
        self.tainted = seen
        return found

    def index_layout(self, excluded):
        for net in list(self.layout.driver):
            if net in excluded:
                continue
            name, _ = self.layout.driver[net]
            if name.startswith(("spare_", "clkbuf", "clkload", "clock_")) or net.startswith(("clknet", "scan_")):
                continue
            master = self.layout.instances[name]["master"]
            if master in ("sg13g2_tiehi", "sg13g2_tielo") or "dlygate" in master:
                continue
            self.signatures[self.old.net(net)].append(net)

    def distance_to_patch(self, net):
        driver = self.positions.get(self.layout.driver[net][0])
        return distance(driver, self.near) if driver is not None else float("inf")

    def match(self, net):
        """A layout net with the function of the changed netlist's net, or its complement."""
        if net in self.tainted:
            return None
        signature = self.new.net(net)
        ones = bin(signature).count("1")
        key = self.changed.source_key(net)
        left = FANOUT_LEFT_REGISTER if key is not None and key.startswith("state:") else FANOUT_LEFT
        for inverted, wanted in ((False, signature), (True, ~signature & MASK)):
            nearest = sorted((candidate for candidate in self.signatures.get(wanted, [])
                              if len(self.layout.loads.get(candidate, [])) <= left), key=self.distance_to_patch)
            for candidate in nearest[:CANDIDATES]:
                keys_new = support(self.changed, net, EXHAUSTIVE_LIMIT, self.new_support)
                keys_old = support(self.layout, candidate, EXHAUSTIVE_LIMIT, self.old_support)
                if keys_new is not None and keys_old is not None and len(keys_new | keys_old) <= EXHAUSTIVE_LIMIT:
                    if exhaustive_equal(self.changed, net, self.layout, candidate, keys_new | keys_old, inverted):
                        return candidate, inverted, "exhaustive"
                elif WIDTH // 16 < ones < WIDTH - WIDTH // 16 or self.new_buses.net(net) not in (0, MASK):
                    skewed = self.new_skewed.net(net)
                    buses = self.new_buses.net(net)
                    if self.old_skewed.net(candidate) == (~skewed & MASK if inverted else skewed) \
                            and self.old_buses.net(candidate) == (~buses & MASK if inverted else buses) \
                            and prove_equal(self.changed, net, self.layout, candidate, inverted, self.folder):
                        return candidate, inverted, "proved"
        return None

    def extract(self, points, added):
        """Gates of the changed netlist between the points and the nets that the layout already has."""
        gates = []
        leaves = {}
        done = set()
        stack = list(points)
        while stack:
            net = stack.pop()
            if net in done:
                continue
            done.add(net)
            if net in CONSTANTS:
                leaves[net] = ("const", CONSTANTS[net], False)
                continue
            key = self.changed.source_key(net)
            if key is not None and key.startswith("state:") and key[6:].rsplit("/", 1)[0] in added:
                name, pin = key[6:].rsplit("/", 1)
                leaves[net] = ("new", name, pin in ("Q_N", "QN"))
                continue
            signature = self.new.net(net)
            if signature in (0, MASK) and support(self.changed, net, EXHAUSTIVE_LIMIT, self.new_support) == set():
                leaves[net] = ("const", int(signature == MASK), False)
                continue
            found = self.match(net)
            if found is not None:
                leaves[net] = ("net",) + found[:2]
                continue
            if key is not None:
                raise SystemExit(f"eco: no net of the layout carries {key} of the changed netlist")
            name, pin = self.changed.driver[net]
            gates.append(name)
            instance = self.changed.instances[name]
            cell = self.changed.cell(name) if instance["master"] != "assign" else None
            stack += [source for input_pin, source in instance["pins"].items()
                      if input_pin != pin and (cell is None or input_pin in cell["inputs"])]
        return gates, leaves


def expression(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~({expression(tree[1], pins)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression(tree[1], pins)} {operator} {expression(tree[2], pins)})"


def write_patch(path, changed, gates, leaves, outputs):
    """The cut cones as a module of their own: the layout's nets and the new registers in, changed points out."""
    ports = {}
    for net, leaf in leaves.items():
        if leaf[0] == "net":
            ports[net] = (f"old:{leaf[1]}", leaf[2])
        elif leaf[0] == "new":
            ports[net] = (f"new:{leaf[1]}", leaf[2])
    inputs = sorted({port for port, _ in ports.values()})
    names = {port: f"in{index}" for index, port in enumerate(inputs)}
    names.update({net: f"out{index}" for index, net in enumerate(outputs)})
    local = {}

    def name(net):
        if net in names:
            return names[net]
        if net in leaves and leaves[net][0] == "const":
            return f"1'b{leaves[net][1]}"
        if net in CONSTANTS:
            return f"1'b{CONSTANTS[net]}"
        return local.setdefault(net, f"n{len(local)}")

    body = []
    for net, (port, inverted) in ports.items():
        body.append(f"  assign {name(net)} = {'~' if inverted else ''}{names[port]};")
    for gate in gates:
        instance = changed.instances[gate]
        if instance["master"] == "assign":
            body.append(f"  assign {name(instance['pins']['X'])} = {name(instance['pins']['A'])};")
            continue
        cell = changed.cell(gate)
        pins = {pin: name(net) for pin, net in instance["pins"].items()}
        for pin in cell["inputs"]:
            pins.setdefault(pin, "1'b0")
        for output, tree in cell["outputs"].items():
            if output in instance["pins"]:
                body.append(f"  assign {name(instance['pins'][output])} = {expression(tree, pins)};")
    lines = [f"module linkflag_patch ({', '.join([names[port] for port in inputs] + [names[net] for net in outputs])});"]
    lines += [f"  input {names[port]};" for port in inputs]
    lines += [f"  output {names[net]};" for net in outputs]
    lines += [f"  wire {wire};" for net, wire in local.items() if net not in names]
    lines += body
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return {names[port]: port for port in inputs}, {names[net]: net for net in outputs}


def map_patch(patch, liberty, library, folder):
    """Technology mapping of the patch onto the spare cells' types."""
    barred = " ".join(f"-dont_use {name}" for name in sorted(library) if name not in SPARE_TYPES)
    script = Path(folder) / "map.ys"
    script.write_text("\n".join([
        f"read_verilog {patch}",
        "hierarchy -top linkflag_patch",
        "proc; opt -full; techmap; opt -full",
        f"abc -liberty {liberty} {barred}",
        "opt_clean -purge",
        "stat",
        f"write_json {Path(folder) / 'mapped.json'}",
        f"write_verilog -noattr {Path(folder) / 'mapped.v'}",
    ]) + "\n")
    log = Path(folder) / "map.log"
    with open(log, "w") as output:
        result = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"eco: mapping failed, see {log}")
    return json.loads((Path(folder) / "mapped.json").read_text())["modules"]["linkflag_patch"]


# spare cells

def free_spares(layout, positions):
    free = {}
    for name, instance in layout.instances.items():
        master = instance["master"]
        if not name.startswith("spare_") or master not in SPARE_TYPES and master != SPARE_FLOP:
            continue
        cell = layout.cell(name)
        loaded = any(layout.loads.get(instance["pins"][pin]) for pin in cell["outputs"] if pin in instance["pins"])
        if not loaded:
            free[name] = (master, positions[name])
    return free


def tie_nets(layout, positions):
    """Nets of the spare clusters' tie cells by value, with their drivers' places."""
    ties = {0: [], 1: []}
    for net, (name, _) in layout.driver.items():
        master = layout.instances[name]["master"]
        if name.startswith("spare_") and master in ("sg13g2_tielo", "sg13g2_tiehi"):
            ties[int(master == "sg13g2_tiehi")].append((net, positions[name]))
    return ties


def clock_leaves(layout, root_net):
    """Nets of a clock tree that clock registers, with their load counts."""
    leaves = {}
    stack = [root_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        clocked = 0
        for name, pin in layout.loads.get(net, []):
            cell = layout.cell(name)
            if cell is None:
                continue
            if cell["sequential"] == "ff" and pin == "CLK":
                clocked += 1
            elif not cell["sequential"] and len(cell["outputs"]) == 1:
                stack += [net for pin, net in layout.instances[name]["pins"].items() if pin in cell["outputs"]]
        if clocked:
            leaves[net] = len(layout.loads[net])
    return leaves


def distance(first, second):
    return ((first[0] - second[0]) ** 2 + (first[1] - second[1]) ** 2) ** 0.5


def place(items, fixed, links, free, rounds=40):
    """Each item on the nearest free spare of its type, the items with most fixed neighbours first."""
    chosen = {}
    remaining = set(items)
    centre = tuple(sum(point[axis] for point in fixed.values()) / len(fixed) for axis in (0, 1))
    while remaining:
        where = {item: centre for item in remaining}
        for _ in range(rounds):
            for item in remaining:
                points = [fixed[other] if other in fixed else chosen.get(other, (None, where.get(other)))[1]
                          for other in links[item]]
                points = [point for point in points if point is not None]
                if points:
                    where[item] = tuple(sum(point[axis] for point in points) / len(points) for axis in (0, 1))
        item = max(sorted(remaining), key=lambda item: sum(other in fixed or other in chosen for other in links[item]))
        master = items[item]
        options = [(distance(position, where[item]), spare) for spare, (kind, position) in free.items()
                   if kind == master and spare not in {name for name, _ in chosen.values()}]
        if not options:
            raise SystemExit(f"eco: no free spare {master} is left for {item}: the change cannot be built")
        _, spare = min(options)
        chosen[item] = (spare, free[spare][1])
        remaining.remove(item)
    return {item: spare for item, (spare, _) in chosen.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the start layout")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--held", nargs="*", default=["scan_en", "test_mode"], help="inputs at 0 in functional mode")
    parser.add_argument("--inserted", nargs="*", default=["scan_out"], help="outputs that the layout adds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--avoid", help="spare cells whose pins the router could not reach, one a line")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    library = read_liberty(args.liberty)
    layout = Netlist(args.layout, library)
    changed = Netlist(args.changed, library)
    positions = read_positions(args.def_path)
    comparison = Comparison(layout, changed, args.held, positions)
    comparison.folder = folder

    # what differs
    added, removed, differing, outputs = comparison.differences()
    removed = [name for name in removed if not name.startswith("spare_")]
    outputs = [port for port in outputs if not port.startswith(tuple(args.inserted))]
    print(f"eco: {len(added)} new registers, {len(differing)} changed registers, {len(outputs)} changed outputs")
    for name in added:
        print(f"eco: new register {name}")
    for name in differing:
        print(f"eco: changed register {name}")
    if removed or outputs:
        raise SystemExit(f"eco: removed registers {removed} or changed outputs {outputs} are not built from spares")
    if not added and not differing:
        raise SystemExit("eco: the changed netlist does not differ from the layout")

    # cones cut at the layout's nets
    points = [changed.instances[name]["pins"]["D"] for name in added + differing]
    for name in added:
        reset = changed.instances[name]["pins"].get("RESET_B", "1'b1")
        if comparison.new.net(reset) != MASK:
            raise SystemExit(f"eco: new register {name} has an asynchronous reset, which the spare flops hold at 1")
    excluded = {layout.instances[name]["pins"]["D"] for name in differing}
    anchors = [positions[name] for name in differing] or [positions[name] for name in layout.instances
                                                           if name.split(".")[0] in {a.split(".")[0] for a in added}]
    comparison.near = tuple(sum(point[axis] for point in anchors) / len(anchors) for axis in (0, 1))
    # A net that the patch reads more often than its fanout allows is left out of the cut, and the cones are cut
    # again without it.
    crowded = set()
    for attempt in range(1, 7):
        comparison.signatures = defaultdict(list)
        comparison.index_layout(excluded | crowded)
        gates, leaves = comparison.extract(points, set(added))
        inputs, outputs = write_patch(folder / "patch.v", changed, gates, leaves, points)
        kinds = defaultdict(int)
        for leaf in leaves.values():
            kinds[leaf[0]] += 1
        print(f"eco: cones of {len(gates)} gates, cut at {kinds['net']} nets of the layout, {kinds['new']} new registers "
              f"and {kinds['const']} constants")
        mapped = map_patch(folder / "patch.v", args.liberty, library, folder)

        # nets of the mapped patch
        bit_net = {}
        for port, data in mapped["ports"].items():
            target = inputs.get(port) or outputs.get(port)
            for bit in data["bits"]:
                bit_net[bit] = target
        point_names = {}
        for name in added:
            point_names[changed.instances[name]["pins"]["D"]] = f"linkflag_{name.split('$')[0]}_d"
        for name in differing:
            point_names[changed.instances[name]["pins"]["D"]] = f"linkflag_{name.split('$')[0]}_d"

        def net_of(bit):
            if bit in ("0", "1"):
                return ("const", int(bit))
            target = bit_net.get(bit)
            if target is None:
                return ("net", f"linkflag_n{bit}")
            if target.startswith("old:"):
                return ("net", target[4:])
            if target.startswith("new:"):
                return ("net", changed.instances[target[4:]]["pins"]["Q"])
            return ("net", point_names[target])

        cells = {name: cell for name, cell in mapped["cells"].items()}
        reads = defaultdict(int)
        for cell in cells.values():
            for pin, bits in cell["connections"].items():
                kind, net = net_of(bits[0])
                if pin not in OUTPUT_PINS and kind == "net" and net in layout.loads:
                    reads[net] += 1
        over = sorted(net for net, count in reads.items() if len(layout.loads[net]) + count > FANOUT_LIMIT)
        if not over:
            break
        print(f"eco: attempt {attempt}: {', '.join(over)} would drive more than {FANOUT_LIMIT} loads, cut again without")
        crowded |= set(over)
    else:
        raise SystemExit(f"eco: no cut keeps every net within {FANOUT_LIMIT} loads")
    for name, cell in cells.items():
        if cell["type"] not in SPARE_TYPES:
            raise SystemExit(f"eco: mapping left {cell['type']}, which no spare has")

    # places: the registers and the changed points are fixed, the patch's cells and new registers go on spares
    free = free_spares(layout, positions)
    if args.avoid and Path(args.avoid).exists():
        for name in Path(args.avoid).read_text().split():
            free.pop(name, None)
            print(f"eco: {name} left out, the last route could not reach or wire its pins cleanly")
    items = {f"cell:{name}": cell["type"] for name, cell in cells.items()}
    items.update({f"register:{name}": SPARE_FLOP for name in added})
    drivers = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                drivers.setdefault(net_of(bit), set()).add(f"cell:{name}")
    fixed = {}
    links = defaultdict(set)
    for name in added:
        pins = changed.instances[name]["pins"]
        for net in (("net", point_names[pins["D"]]), ("net", pins["Q"])):
            for item in drivers.get(net, ()):
                links[item].add(f"register:{name}")
                links[f"register:{name}"].add(item)
    for (kind, net), members in drivers.items():
        if kind != "net":
            continue
        anchor = None
        if net in layout.driver:
            anchor = positions.get(layout.driver[net][0])
        for name in differing:
            if point_names[changed.instances[name]["pins"]["D"]] == net:
                anchor = positions[name]
        if anchor is not None:
            fixed[f"fixed:{net}"] = anchor
            for item in members:
                links[item].add(f"fixed:{net}")
        for item in members:
            links[item] |= members - {item}
    spares = place(items, fixed, links, free)

    # edits of the layout
    ties = tie_nets(layout, positions)
    edits = []
    created = set()

    def connect(instance, pin, net):
        if net not in layout.driver and net not in layout.loads and net not in created:
            created.add(net)
            edits.append(f"net {net}")
        edits.append(f"connect {instance} {pin} {net}")

    for name, cell in sorted(cells.items()):
        spare = spares[f"cell:{name}"]
        current = layout.instances[spare]["pins"]
        for pin, bits in sorted(cell["connections"].items()):
            kind, value = net_of(bits[0])
            if kind == "const":
                tied = current.get(pin)
                if tied is not None and comparison.old.net(tied) == (MASK if value else 0):
                    continue
                value = min(ties[value], key=lambda tie: distance(tie[1], positions[spare]))[0]
            connect(spare, pin, value)
    clock = {}
    for name in added:
        spare = spares[f"register:{name}"]
        pins = changed.instances[name]["pins"]
        connect(spare, "D", point_names[pins["D"]])
        connect(spare, "Q", pins["Q"])
        key = changed.source_key(pins["CLK"])
        if key is None or not key.startswith("state:"):
            raise SystemExit(f"eco: the clock of {name} does not come from a clock gate")
        gate = key[6:].rsplit("/", 1)[0]
        root = layout.instances[gate]["pins"]["GCLK"]
        leaves_nets = clock_leaves(layout, root)
        options = [(distance(positions[layout.driver[net][0]], positions[spare]), net)
                   for net, count in leaves_nets.items() if count + sum(c == net for c in clock.values()) < 8]
        clock[name] = min(options)[1]
        connect(spare, "CLK", clock[name])
    for name in differing:
        connect(name, "D", point_names[changed.instances[name]["pins"]["D"]])

    # loads that the patch adds to nets of the layout, against the fanout limit
    added_loads = defaultdict(int)
    for edit in edits:
        words = edit.split()
        if words[0] == "connect" and words[3] in layout.loads and words[2] not in OUTPUT_PINS:
            added_loads[words[3]] += 1
    for net, count in sorted(added_loads.items()):
        if len(layout.loads[net]) + count > FANOUT_LIMIT:
            raise SystemExit(f"eco: {net} would drive {len(layout.loads[net]) + count} loads, over {FANOUT_LIMIT}")

    (folder / "eco_edits.txt").write_text("\n".join(edits) + "\n")
    used = defaultdict(int)
    for spare in spares.values():
        used[layout.instances[spare]["master"]] += 1
    record = {
        "new_registers": {name: spares[f"register:{name}"] for name in added},
        "changed_registers": differing,
        "clock_leaves": clock,
        "cells": {spares[f"cell:{name}"]: {"type": cell["type"], "pins": {pin: net_of(bits[0])[1]
                  for pin, bits in cell["connections"].items()}} for name, cell in sorted(cells.items())},
        "spares_by_type": dict(sorted(used.items())),
        "layout_nets_read": sorted({target[4:] for target in inputs.values() if target.startswith("old:")}),
    }
    (folder / "eco_record.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"eco: {len(spares)} spares used: " + ", ".join(f"{count} {master}" for master, count in sorted(used.items())))
    print(f"eco: {len(edits)} edits in {folder / 'eco_edits.txt'}")


if __name__ == "__main__":
    main()
