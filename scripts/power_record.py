#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_record.py : power of one level by part, unit and clock
# ---------------------------------------------------------------------------
"""Split a level's sign-off power table by part, unit, enable group and
clock tree depth, from the final netlist and the workload's activity.

usage: power_record.py --table instances.tsv --netlist final.v
                       --activity activity.tcl [--def final.def]
                       [--liberty typ.lib] [--report report.json]
                       [--child CELL=summary.json ...] [--arrivals sta.tsv]
                       [--summary out.json] [--groups out.tsv] [--top N]
"""

import argparse
import itertools
import json
import math
import os
import random
import re
import statistics
import sys

LIBERTY = ("/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/"
           "sg13g2_stdcell_typ_1p20V_25C.lib")
GATE_CELL = "sg13g2_slgcp_1"
HOLD_DEPTH = 8
HOLD_VARIABLES = 16
SAMPLES = 2048
SAMPLED_TERMS = 12
HOLD_TERMS = 3
TOLERANCE = 0.001
THRESHOLDS = (1, 2, 4, 8)
BUCKETS = ((1, 1, "1"), (2, 3, "2-3"), (4, 7, "4-7"), (8, 15, "8-15"),
           (16, None, "16+"))
PARTS = (
    ("enable", "Registers with a load enable, free-running clock"),
    ("enable_mux", "Hold multiplexers of those registers"),
    ("every", "Registers loading every cycle, free-running clock"),
    ("gated", "Registers behind a clock gate"),
    ("gated_mux", "Hold multiplexers of gated registers"),
    ("gate", "Clock gates"),
    ("tree", "Clock tree buffers"),
    ("macro", "SRAMs and lane macros"),
    ("logic", "Logic and other buffers"),
)
REGISTER_PARTS = {"enable", "every", "gated"}


class RecordError(Exception):
    pass


def fail(message):
    raise RecordError(message)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} not found: {path}")
    return path


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def read_liberty(path):
    text = open(need_file(path, "Liberty"), encoding="utf-8").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s{}():;,"\\]+|[{}():;,]', text)
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "}":
                return group
            if token in (";", ","):
                continue
            follow = tokens[position] if position < len(tokens) else ""
            if follow == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                group.attributes[token] = " ".join(value)
            elif follow == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.children.append(parse_group(token, values))
                else:
                    group.attributes.setdefault(token, values)
            else:
                fail(f"{path}: unexpected Liberty token {token!r}")
        return group

    root = parse_group("root", [])
    libraries = root.find("library")
    if not libraries:
        fail(f"{path}: no library group")
    return libraries[0]


def table_value(group, slew, load=None):
    axis1 = [float(v) for v in group.get("index_1", ["0"])[0].split(",")]
    rows = [[float(v) for v in row.split(",")]
            for row in group.get("values", ["0"])]

    def spot(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        weight = (value - axis[index]) / (axis[index + 1] - axis[index])
        return index, index + 1, min(max(weight, 0.0), 1.0)

    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    if len(rows) == 1:
        low, high, weight = spot(axis1, slew)
        return rows[0][low] * (1 - weight) + rows[0][high] * weight
    axis2 = [float(v) for v in group.get("index_2")[0].split(",")]
    low1, high1, weight1 = spot(axis1, slew)
    low2, high2, weight2 = spot(axis2, load)

    def along(row):
        return row[low2] * (1 - weight2) + row[high2] * weight2

    return along(rows[low1]) * (1 - weight1) + along(rows[high1]) * weight1


def pin_energy(cell, pin_name, related, slew, load=None):
    for pin in cell.find("pin"):
        if pin.args[0] != pin_name:
            continue
        energies = []
        for power in pin.find("internal_power"):
            if power.get("related_pin", "") != related or power.get("when"):
                continue
            rise = power.find("rise_power")
            fall = power.find("fall_power")
            if rise and fall:
                energies.append((table_value(rise[0], slew, load)
                                 + table_value(fall[0], slew, load)) / 2)
        if energies:
            return energies[0]
    fail(f"no internal power on {cell.args[0]}/{pin_name}"
         f" related to {related!r}")


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.group = group
        self.inputs = []
        self.outputs = {}
        self.register = bool(group.find("ff")) or bool(group.find("latch"))
        self.clock_gate = bool(group.get("clock_gating_integrated_cell"))
        self.clock_pin = None
        self.gate_out = None
        self.gate_enable = None
        for pin in group.find("pin"):
            name = pin.args[0]
            direction = pin.get("direction")
            if direction == "input":
                self.inputs.append(name)
                if pin.get("clock") == "true":
                    self.clock_pin = name
                if pin.get("clock_gate_enable_pin") == "true":
                    self.gate_enable = name
            elif direction == "output":
                self.outputs[name] = pin.get("function")
                if pin.get("clock_gate_out_pin") == "true":
                    self.gate_out = name
        self.logic = (not self.register and not self.clock_gate
                      and bool(self.outputs)
                      and all(self.outputs.values()))
        self.function = None
        self.repeater = None
        if self.logic and len(self.outputs) == 1:
            output, text = next(iter(self.outputs.items()))
            self.function = compile_function(text, self.name)
            if len(self.inputs) == 1:
                compact = text.replace(" ", "").replace("(", "").replace(")", "")
                if compact == self.inputs[0]:
                    self.repeater = False
                elif compact == "!" + self.inputs[0]:
                    self.repeater = True


def compile_function(text, cell):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                fail(f"{cell}: bad function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            fail(f"{cell}: bad function {text!r}")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        fail(f"{cell}: bad function {text!r}")

    def evaluate(node, values, mask):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return ~evaluate(node[1], values, mask) & mask
        left = evaluate(node[1], values, mask)
        right = evaluate(node[2], values, mask)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda values, mask: evaluate(tree, values, mask)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_table(path):
    rows = {}
    order = []
    with open(need_file(path, "power table"), encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w",
                      "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 fields, got {len(fields)}")
            try:
                values = [float(v) for v in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed value in {line.strip()!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: components do not add up to total_w")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
            order.append(fields[0])
    if not rows:
        fail(f"{path}: no rows")
    return rows


ACTIVITY_LINE = re.compile(
    r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
APPLIER_START = "foreach {objects setter}"


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    activity = {}
    with open(need_file(path, "activity file"), encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    applier = None
    for number, line in enumerate(lines, 1):
        if line.startswith(APPLIER_START):
            applier = number
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line {line[:80]!r}")
        try:
            toggles = float(match.group(2))
            probability = float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: unparsed numbers {line[:80]!r}")
        if not 0.0 <= probability <= 1.0 or toggles < 0:
            fail(f"{path}:{number}: activity out of range {line[:80]!r}")
        activity[tcl_unescape(match.group(1))] = (toggles, probability)

    # The file ends with the loop that applies the array; nothing may follow it.
    if applier is not None:
        tail = lines[applier - 1:]
        if "set_power_pin_activity" not in tail[0] or tail[-1].strip() != "}" \
                or len(tail) > 8:
            fail(f"{path}:{applier}: unexpected Tcl after the activity lines")
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    text = open(need_file(path, "netlist"), encoding="utf-8").read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    ports = {}
    instances = {}
    body = text[text.index(";") + 1:]
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule")):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.+)$",
                             statement, flags=re.S)
            names = [plain(n) for n in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head == "assign":
            fail(f"{path}: assign statements are not supported")
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$",
                         statement, flags=re.S)
        if not match:
            fail(f"{path}: unparsed statement {statement[:80]!r}")
        instances[plain(match.group(2))] = (match.group(1),
                                            parse_pins(match.group(3), path))
    return modules[0], ports, instances


def split_statements(body):
    statement = []
    index = 0
    length = len(body)
    start = 0
    while index < length:
        char = body[index]
        if char == "\\":
            end = index
            while end < length and not body[end].isspace():
                end += 1
            index = end
            continue
        if char == ";":
            statement.append(body[start:index])
            start = index + 1
        index += 1
    return statement


def parse_pins(text, path):
    pins = {}
    index = 0
    length = len(text)
    while index < length:
        dot = text.find(".", index)
        if dot < 0:
            break
        open_paren = text.find("(", dot)
        pin = text[dot + 1:open_paren].strip()
        depth = 0
        position = open_paren
        while position < length:
            char = text[position]
            if char == "\\":
                while position < length and not text[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        value = text[open_paren + 1:position].strip()
        if value.startswith("{"):
            pins[pin] = [plain(n) for n in
                         re.findall(r"\\\S+\s|[^\s{},]+", value[1:-1])]
        elif value:
            pins[pin] = plain(value)
        index = position + 1
    return pins


def read_def(path):
    text = open(need_file(path, "DEF"), encoding="utf-8").read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if not units or start < 0 or end < 0:
        fail(f"{path}: no COMPONENTS section")
    scale = float(units.group(1))
    places = {}
    for record in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          record, flags=re.S)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            places[name] = (int(match.group(3)) / scale,
                            int(match.group(4)) / scale)
    if not places:
        fail(f"{path}: no placed components")
    return places


def read_arrivals(path):
    arrivals = {}
    with open(need_file(path, "timing table"), encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("sink\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                arrivals.setdefault(fields[1], {})[fields[2].rsplit("/", 1)[0]] = \
                    float(fields[3])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed sink line")
    if not arrivals:
        fail(f"{path}: no sink lines")
    return arrivals


# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, direction in ports.items():
            if direction == "input":
                self.driver[name] = (None, name)
        for name, (cell_name, pins) in instances.items():
            cell = cells.get(cell_name)
            for pin, net in pins.items():
                nets = net if isinstance(net, list) else [net]
                for each in nets:
                    if cell and pin in cell.outputs:
                        self.driver[each] = (name, pin)
                    else:
                        self.loads.setdefault(each, []).append((name, pin))

    def cell(self, instance):
        return self.cells.get(self.instances[instance][0])

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def logic_driver(self, net):
        source = self.driver.get(net)
        if not source or source[0] is None:
            return None
        cell = self.cell(source[0])
        if cell and cell.logic and cell.function:
            return source[0]
        return None

    def tied(self, net):
        source = self.driver.get(net)
        if not source or source[0] is None:
            return False
        cell = self.cell(source[0])
        return bool(cell) and cell.outputs.get(source[1]) in ("0", "1")

    def root(self, net):
        inverted = False
        for _ in range(32):
            instance = self.logic_driver(net)
            if instance is None or self.cell(instance).repeater is None:
                break
            inverted ^= self.cell(instance).repeater
            net = self.net(instance, self.cell(instance).inputs[0])
        return net, inverted


# ---------------------------------------------------------------------------
# Hold detection
# ---------------------------------------------------------------------------
def find_hold(design, register, probability):
    cell = design.cell(register)
    pins = design.instances[register][1]
    data = pins.get("D")
    own = {pins[p] for p in cell.outputs if p in pins}
    if data is None or not own:
        return None

    # Nets on a path from own Q to D, within the depth bound
    behind = {data}
    frontier = [data]
    for _ in range(HOLD_DEPTH):
        following = []
        for net in frontier:
            instance = design.logic_driver(net)
            if instance is None:
                continue
            for pin in design.cell(instance).inputs:
                source = design.net(instance, pin)
                if source not in behind and source not in own:
                    behind.add(source)
                    following.append(source)
        frontier = following
    reaches = {}
    frontier = list(own)
    while frontier:
        following = []
        for net in frontier:
            for load, _ in design.loads.get(net, []):
                cell = design.cell(load)
                if not cell or not cell.function:
                    continue
                output = design.net(load, next(iter(cell.outputs)))
                if output in behind and output not in reaches:
                    reaches[output] = True
                    following.append(output)
        frontier = following
    if data not in reaches and data not in own:
        return {"feedback": False}
    if data in own:
        return {"feedback": True, "path": [], "hold": True,
                "candidates": [()]}
    path = list(reaches)

    # Variables: own Q, and side inputs after buffers and inverters
    variables = {}
    side = {}
    for net in path:
        instance = design.logic_driver(net)
        for pin in design.cell(instance).inputs:
            source = design.net(instance, pin)
            if source in own or source in reaches:
                continue
            root, inverted = design.root(source)
            side[source] = (root, inverted)
            variables.setdefault(root, len(variables))
    def evaluate(q_value, patterns, mask):
        values = {}
        for net in own:
            inverted = pins.get("Q_N") == net
            values[net] = (~q_value & mask) if inverted else q_value

        def value(net):
            if net in values:
                return values[net]
            if net in side:
                root, inverted = side[net]
                result = patterns[root]
                values[net] = (~result & mask) if inverted else result
                return values[net]
            instance = design.logic_driver(net)
            gate = design.cell(instance)
            inputs = {p: value(design.net(instance, p)) for p in gate.inputs}
            values[net] = gate.function(inputs, mask)
            return values[net]

        return value(data)

    def holding(patterns, mask):
        return ~evaluate(0, patterns, mask) & evaluate(mask, patterns, mask) \
            & mask

    if len(variables) > HOLD_VARIABLES:
        return sampled_hold(variables, path, holding, side, design, data,
                            probability)

    width = 1 << len(variables)
    mask = (1 << width) - 1
    patterns = {}
    for root, index in variables.items():
        block = 1 << index
        pattern = 0
        for start in range(0, width, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        patterns[root] = pattern

    hold = holding(patterns, mask)
    result = {"feedback": True, "path": path, "hold": hold != 0}
    if not hold:
        return result

    # Smallest cube of side inputs under which D returns Q
    depends = [(root, pattern) for root, pattern in sorted(patterns.items())
               if hold_depends(hold, pattern, mask)]
    literals = []
    for root, pattern in depends:
        literals.append(((root, True), ~pattern & mask))
        literals.append(((root, False), pattern))
    result["candidates"] = []
    for size in range(1, HOLD_TERMS + 1):
        for combination in itertools.combinations(literals, size):
            if len({literal[0][0] for literal in combination}) < size:
                continue
            cube = mask
            for _, pattern in combination:
                cube &= pattern
            if cube and cube & ~hold == 0:
                result["candidates"].append(
                    tuple(literal[0] for literal in combination))
        if result["candidates"]:
            break
    if not result["candidates"]:
        result["complex"] = tuple(root for root, _ in depends)
        result["load_fraction"] = weighted_load(variables, holding,
                                                probability)
    return result


def weighted_load(variables, holding, probability):
    # Samples drawn at each side input's own static probability, so the
    # inputs are taken as independent.
    generator = random.Random(len(variables))
    mask = (1 << SAMPLES) - 1
    patterns = {}
    for root in variables:
        chance = probability(root)
        if chance is None:
            return None
        bits = 0
        for index in range(SAMPLES):
            if generator.random() < chance:
                bits |= 1 << index
        patterns[root] = bits
    return 1 - bin(holding(patterns, mask)).count("1") / SAMPLES


def sampled_hold(variables, path, holding, side, design, data, probability):
    # Too many side inputs for a truth table: random samples, then force
    # the side inputs nearest to D one and two at a time.
    generator = random.Random(len(path) * 7919 + len(variables))
    mask = (1 << SAMPLES) - 1
    patterns = {root: generator.getrandbits(SAMPLES) for root in variables}
    hold = holding(patterns, mask)
    result = {"feedback": True, "path": path, "hold": hold != 0,
              "sampled": True, "candidates": []}
    if not hold:
        return result
    distance = {}
    frontier = [(data, 0)]
    seen = {data}
    while frontier:
        net, level = frontier.pop(0)
        if net in side:
            distance.setdefault(side[net][0], level)
            continue
        instance = design.logic_driver(net)
        if instance is None:
            continue
        for pin in design.cell(instance).inputs:
            source = design.net(instance, pin)
            if source not in seen:
                seen.add(source)
                frontier.append((source, level + 1))
    nearest = sorted(distance, key=lambda root: (distance[root], root))
    nearest = nearest[:SAMPLED_TERMS]
    for size in (1, 2):
        for roots in itertools.combinations(nearest, size):
            for values in itertools.product((True, False), repeat=size):
                forced = dict(patterns)
                for root, loads_high in zip(roots, values):
                    forced[root] = 0 if loads_high else mask
                if holding(forced, mask) == mask:
                    result["candidates"].append(tuple(zip(roots, values)))
        if result["candidates"]:
            break
    if not result["candidates"]:
        result["complex"] = tuple(nearest)
        result["load_fraction"] = weighted_load(variables, holding,
                                                probability)
    return result


def hold_depends(hold, pattern, mask):
    block = (pattern & -pattern).bit_length() - 1
    return (hold & pattern) >> block != hold & ~pattern & mask


def exclusive_cells(design, register, path):
    data = design.net(register, "D")
    inside = set()
    candidates = {design.logic_driver(net): net for net in path}
    changed = True
    while changed:
        changed = False
        for instance, net in candidates.items():
            if instance in inside:
                continue
            loads = design.loads.get(net, [])
            if net not in design.ports and loads and all(
                    load in inside or (load == register and pin == "D")
                    for load, pin in loads):
                if net == data or any(
                        design.net(load, "D") == data or load in inside
                        for load, _ in loads):
                    inside.add(instance)
                    changed = True
    return inside


# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
def trace_clocks(design):
    roots = set()
    for name in design.instances:
        cell = design.cell(name)
        if cell and (cell.register or cell.clock_gate) and cell.clock_pin:
            net = design.net(name, cell.clock_pin)
            for _ in range(256):
                source = design.driver.get(net)
                if source is None:
                    break
                if source[0] is None:
                    roots.add(net)
                    break
                driver = design.cell(source[0])
                if driver and driver.repeater is not None:
                    net = design.net(source[0], driver.inputs[0])
                elif driver and driver.clock_gate:
                    net = design.net(source[0], driver.clock_pin)
                else:
                    break
    tree = {}
    gates = {}
    sinks = {}
    for root in sorted(roots):
        stack = [(root, 0, None, root)]
        while stack:
            net, depth, gate, parent = stack.pop()
            for load, pin in design.loads.get(net, []):
                cell = design.cell(load)
                if cell and cell.repeater is not None:
                    if load in tree:
                        continue
                    tree[load] = {"depth": depth + 1, "gate": gate,
                                  "root": root, "parent": parent, "sinks": []}
                    output = design.net(load, next(iter(cell.outputs)))
                    stack.append((output, depth + 1, gate, load))
                elif cell and cell.clock_gate and pin == cell.clock_pin:
                    gates[load] = {"depth": depth + 1, "root": root,
                                   "parent": parent, "sinks": [],
                                   "gate": gate}
                    output = design.net(load, cell.gate_out)
                    stack.append((output, depth + 1, load, load))
                else:
                    sinks[(load, pin)] = {"root": root, "gate": gate,
                                          "parent": parent, "depth": depth}
    for (load, pin), info in sinks.items():
        parent = info["parent"]
        if parent in tree:
            tree[parent]["sinks"].append(load)
        elif parent in gates:
            gates[parent]["sinks"].append(load)
    for gate, info in gates.items():
        parent = info["parent"]
        if parent in tree:
            tree[parent]["sinks"].append(gate)
    return roots, tree, gates, sinks


# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------
def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    return None


def milliwatt(watts):
    return watts * 1e3


def print_table(title, header, rows, out):
    widths = [len(h) for h in header]
    text_rows = [[str(v) for v in row] for row in rows]
    for row in text_rows:
        for index, value in enumerate(row):
            widths[index] = max(widths[index], len(value))
    rule = "  ".join("-" * w for w in widths)
    print(title, file=out)
    print(rule, file=out)
    print("  ".join(h.ljust(w) if i == 0 else h.rjust(w)
                    for i, (h, w) in enumerate(zip(header, widths))), file=out)
    print(rule, file=out)
    for row in text_rows:
        print("  ".join(v.ljust(w) if i == 0 else v.rjust(w)
                        for i, (v, w) in enumerate(zip(row, widths))), file=out)
    print(rule, file=out)
    print(file=out)


def main():
    parser = argparse.ArgumentParser(description="Power of one level by "
                                     "part, unit, enable group and clock.")
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--report")
    parser.add_argument("--child", action="append", default=[])
    parser.add_argument("--arrivals")
    parser.add_argument("--summary")
    parser.add_argument("--groups")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--gate-slew", type=float, default=0.15)
    options = parser.parse_args()
    out = sys.stdout

    table = read_table(options.table)
    activity = read_activity(options.activity)
    library = read_liberty(options.liberty)
    cells = {group.args[0]: Cell(group) for group in library.find("cell")}
    module, ports, instances = read_netlist(options.netlist)
    design = Design(ports, instances, cells)
    design.module = module
    places = read_def(options.def_path) if options.def_path else None
    arrivals = read_arrivals(options.arrivals) if options.arrivals else None
    children = {}
    for item in options.child:
        if "=" not in item:
            fail(f"--child needs CELL=summary.json, got {item!r}")
        name, path = item.split("=", 1)
        children[name] = json.load(open(need_file(path, "child summary")))

    # Table against netlist
    missing = [name for name in table if name not in instances]
    if missing:
        fail(f"{len(missing)} table instances are not in the netlist,"
             f" first {missing[0]}")
    unlisted = [name for name in instances if name not in table]
    if unlisted:
        fail(f"{len(unlisted)} netlist instances are not in the table,"
             f" first {unlisted[0]}")
    if places is not None:
        absent = [name for name in instances if name not in places]
        if absent:
            fail(f"{len(absent)} netlist instances are not placed in the DEF,"
                 f" first {absent[0]}")

    clock_rate = None
    roots, tree, gates, sinks = trace_clocks(design)
    if not roots:
        fail("no clock port drives a register clock pin")
    for root in roots:
        if root not in activity:
            fail(f"clock port {root} has no activity")
    clock_rate = max(activity[root][0] for root in roots)
    root_rate = {root: activity[root][0] for root in roots}

    def net_activity(net):
        if net in ports:
            return activity.get(net)
        source = design.driver.get(net)
        if source is not None and f"{source[0]}.{source[1]}" in activity:
            return activity[f"{source[0]}.{source[1]}"]

        # A macro output has no driver entry, so read a pin that it loads.
        for load, pin in design.loads.get(net, []):
            if f"{load}.{pin}" in activity:
                return activity[f"{load}.{pin}"]
        return None

    def probability(net):
        value = net_activity(net)
        return None if value is None else value[1]

    def register_root(name):
        return sinks[(name, design.cell(name).clock_pin)]["root"]

    # Registers
    registers = [name for name in instances
                 if design.cell(name) and design.cell(name).register]
    part = {}
    spare_registers = []
    holds = {}
    for name in registers:
        cell = design.cell(name)
        clock_net = design.net(name, cell.clock_pin)
        sink = sinks.get((name, cell.clock_pin))
        if sink is None and design.tied(clock_net):
            spare_registers.append(name)
            continue
        if sink is None:
            fail(f"register {name} clock pin is not reached from a clock port"
                 f" (net {clock_net})")
        hold = find_hold(design, name, probability)
        holds[name] = hold
        if sink["gate"] is not None:
            part[name] = "gated"
        elif hold and hold.get("hold"):
            part[name] = "enable"
        else:
            part[name] = "every"

    registers = [name for name in registers if name in part]

    # Enable choice, widest shared candidate
    votes = {}
    for name, hold in holds.items():
        for candidate in (hold or {}).get("candidates", []):
            votes[candidate] = votes.get(candidate, 0) + 1
    enable = {}
    for name, hold in holds.items():
        if not hold or not hold.get("hold"):
            continue
        candidates = hold.get("candidates")
        if candidates:
            enable[name] = max(candidates,
                               key=lambda c: (votes[c], -len(c), c))
        else:
            enable[name] = tuple((root, None) for root in hold["complex"])

    mux_owner = {}
    for name, hold in holds.items():
        if hold and hold.get("hold"):
            for instance in exclusive_cells(design, name, hold["path"]):
                mux_owner[instance] = name

    for name in instances:
        if name in part:
            continue
        cell = design.cell(name)
        if name in mux_owner:
            owner = part[mux_owner[name]]
            part[name] = "gated_mux" if owner == "gated" else "enable_mux"
        elif name in tree:
            part[name] = "tree"
        elif name in gates:
            part[name] = "gate"
        elif cell is None:
            part[name] = "macro"
        else:
            part[name] = "logic"

    # Units
    unit = {}
    for name in instances:
        unit[name] = unit_of(name)
        if unit[name] is None and design.cell(name) is None:
            unit[name] = name
    for name, owner in mux_owner.items():
        unit[name] = unit[owner] or "(level)"
    for name in registers:
        if unit[name] is None:
            unit[name] = "(level)"

    below = {}
    children_of = {}
    for instance, info in list(tree.items()) + list(gates.items()):
        children_of.setdefault(info["parent"], []).append(instance)
    order = sorted(list(tree) + list(gates),
                   key=lambda i: -(tree.get(i) or gates.get(i))["depth"])
    for instance in order:
        counts = {}
        info = tree.get(instance) or gates.get(instance)
        for sink in info["sinks"]:
            if sink in gates:
                continue
            key = unit[sink] or "(level)"
            counts[key] = counts.get(key, 0) + 1
        for child in children_of.get(instance, []):
            for key, value in below[child].items():
                counts[key] = counts.get(key, 0) + value
        below[instance] = counts
        if unit[instance] is None:
            total = sum(counts.values())
            best = max(counts, key=counts.get) if counts else None
            unit[instance] = best if best and counts[best] * 2 > total \
                else "(shared)"

    # Logic without hierarchy takes the unit of the registers it feeds.
    feeds = {}
    for name in instances:
        if unit[name] is not None:
            feeds[name] = {unit[name]}
    pending = [name for name in instances if unit[name] is None]
    for start in pending:
        if start in feeds:
            continue
        stack = [(start, False)]
        while stack:
            instance, done = stack.pop()
            if instance in feeds and not done:
                continue
            cell = design.cell(instance)
            outputs = [design.net(instance, p) for p in cell.outputs] \
                if cell else []
            loads = [load for net in outputs if net
                     for load, _ in design.loads.get(net, [])]
            if done:
                result = set()
                for load in loads:
                    result |= feeds.get(load, set())
                feeds[instance] = result
                continue
            feeds[instance] = set()
            stack.append((instance, True))
            for load in loads:
                if load not in feeds:
                    stack.append((load, False))
    for name in pending:
        found = feeds.get(name, set())
        if name.startswith("spare_"):
            unit[name] = "(spares)"
        elif len(found) == 1:
            unit[name] = next(iter(found))
        elif found:
            unit[name] = "(shared)"
        else:
            unit[name] = "(unconnected)"

    # Totals by part
    def power(name):
        return table[name][4]

    child_power = {}
    for name in instances:
        cell_name = instances[name][0]
        if cell_name in children:
            child_power[name] = children[cell_name]["level_w"]
    parts = {key: [0, 0.0] for key, _ in PARTS}
    for name in instances:
        parts[part[name]][0] += 1
        parts[part[name]][1] += power(name) + child_power.get(name, 0.0)
    table_total = sum(row[4] for row in table.values())
    level_total = table_total + sum(child_power.values())
    parts_total = sum(value[1] for value in parts.values())
    if abs(parts_total - level_total) > TOLERANCE * level_total:
        fail(f"parts add up to {milliwatt(parts_total):.3f} mW against the"
             f" level's {milliwatt(level_total):.3f} mW")
    if options.report:
        report = json.load(open(need_file(options.report, "report")))
        recorded = report["figures"]["power_mw"] * 1e-3
        if abs(recorded - level_total) > TOLERANCE * recorded:
            fail(f"table and children give {milliwatt(level_total):.3f} mW,"
                 f" the report {milliwatt(recorded):.3f} mW")

    print(f"Level {design.module}:"
          f" {len(table)} instances, own cells {milliwatt(table_total):.3f} mW,"
          f" with children {milliwatt(level_total):.3f} mW", file=out)
    print(f"Clock ports: {', '.join(sorted(roots))},"
          f" clock toggles {clock_rate:.4g}/s", file=out)
    print(file=out)

    rows = []
    for key, label in PARTS:
        count, watts = parts[key]
        each = f"{watts / count * 1e6:.2f}" if key in REGISTER_PARTS and count \
            else ""
        rows.append([label, count, f"{milliwatt(watts):.3f}",
                     f"{100 * watts / level_total:.1f}", each])
    rows.append(["Total", len(instances), f"{milliwatt(parts_total):.3f}",
                 "100.0", ""])
    print_table("Power by part", ["Part", "Cells", "mW", "%", "uW/register"],
                rows, out)

    if child_power:
        rows = [[name, instances[name][0],
                 f"{milliwatt(watts):.3f}"] for name, watts in
                sorted(child_power.items())]
        print_table("Children at their own power", ["Instance", "Cell", "mW"],
                    rows, out)

    # Totals by unit
    by_unit = {}
    for name in instances:
        entry = by_unit.setdefault(unit[name], {key: [0, 0.0] for key, _ in PARTS})
        entry[part[name]][0] += 1
        entry[part[name]][1] += power(name) + child_power.get(name, 0.0)
    short = {"enable": "enable", "enable_mux": "hold mux", "every": "every",
             "gated": "gated", "gated_mux": "gated mux", "gate": "gates",
             "tree": "tree", "macro": "macro", "logic": "logic"}
    rows = []
    for name, entry in sorted(by_unit.items(),
                              key=lambda item: -sum(v[1] for v in item[1].values())):
        total = sum(v[1] for v in entry.values())
        row = [name]
        for key, _ in PARTS:
            count, watts = entry[key]
            row.append(f"{count}/{milliwatt(watts):.3f}" if count else "")
        row.append(f"{milliwatt(total):.3f}")
        rows.append(row)
    print_table("Power by unit (cells/mW)",
                ["Unit"] + [short[key] for key, _ in PARTS] + ["mW"], rows, out)

    # Structural classes against the enable flag in synthesis's cell names
    crosstab = {}
    for name in registers:
        match = re.search(r"\$_(\w*?DFF\w*?)_", name)
        flag = "no name" if not match else (
            "enable" if match.group(1).endswith("E") else "plain")
        crosstab.setdefault(part[name], {}).setdefault(flag, 0)
        crosstab[part[name]][flag] += 1
    flags = ("enable", "plain", "no name")
    rows = [[key] + [crosstab.get(key, {}).get(flag, 0) for flag in flags]
            for key in ("enable", "every", "gated")]
    rows.append(["spare (tied clock)", 0, 0, len(spare_registers)])
    print_table("Register classes against the synthesized cell name",
                ["Class", "$_*DFF*E_", "$_*DFF_", "other"], rows, out)

    # Clock-pin power of a register
    quiet = {}
    for name in registers:
        if part[name] == "gated" or root_rate[register_root(name)] != clock_rate:
            continue
        pins = instances[name][1]
        active = False
        for pin in ("D", "Q", "Q_N", "SCD"):
            if pin in pins:
                value = activity.get(f"{name}.{pin}")
                if value and value[0] > 0:
                    active = True
        if not active:
            quiet.setdefault(instances[name][0], []).append(table[name][1])
    clock_pin = {}
    for cell_name in {instances[name][0] for name in registers}:
        if quiet.get(cell_name):
            clock_pin[cell_name] = statistics.median(quiet[cell_name])
    fallback = [cell for cell in {instances[n][0] for n in registers}
                if cell not in clock_pin]
    for cell_name in fallback:
        loads = [table[n][1] for n in registers
                 if instances[n][0] == cell_name and part[n] != "gated"
                 and root_rate[register_root(n)] == clock_rate]
        clock_pin[cell_name] = min(loads) if loads else 0.0
    def register_clock(name):
        return clock_pin[instances[name][0]] * \
            root_rate[register_root(name)] / clock_rate

    rows = [[cell_name, len(quiet.get(cell_name, [])),
             f"{clock_pin[cell_name] * 1e6:.3f}",
             "median of quiet registers" if quiet.get(cell_name)
             else "least of its registers"]
            for cell_name in sorted(clock_pin)]
    print_table("Register clock-pin power at the clock's rate",
                ["Cell", "Quiet", "uW", "Source"], rows, out)

    # Gate cost from the Liberty
    gate_cell = cells.get(GATE_CELL)
    if gate_cell is None:
        fail(f"{GATE_CELL} is not in {options.liberty}")
    slew = options.gate_slew
    energy_clock = pin_energy(gate_cell.group, gate_cell.clock_pin, "", slew)
    register_cap = 0.003
    energy_out_small = pin_energy(gate_cell.group, gate_cell.gate_out,
                                  gate_cell.clock_pin, slew, 0.01)
    energy_enable = pin_energy(gate_cell.group, gate_cell.gate_enable, "", slew)

    def gate_cost(fraction, enable_toggles, width, rate=None):
        rate = rate or clock_rate
        load = min(0.3, width * 2 * register_cap)
        energy_out = pin_energy(gate_cell.group, gate_cell.gate_out,
                                gate_cell.clock_pin, slew, load)
        return (energy_clock * rate + energy_out * fraction * rate
                + energy_enable * enable_toggles) * 1e-12

    existing = [name for name in gates if instances[name][0] == GATE_CELL]
    if existing:
        measured = statistics.mean(table[name][1] for name in existing)
        modelled = []
        for name in existing:
            out_rate = activity.get(f"{name}.{gate_cell.gate_out}", (0, 0))[0]
            enable_rate = activity.get(f"{name}.{gate_cell.gate_enable}",
                                       (0, 0))[0]
            modelled.append(gate_cost(out_rate / clock_rate, enable_rate,
                                      len(gates[name]["sinks"])))
        print(f"Gate cost from {GATE_CELL} at {slew} ns: clock pin"
              f" {energy_clock * 1e3:.2f} fJ a transition"
              f" ({energy_clock * clock_rate * 1e-6:.3f} uW free-running),"
              f" GCLK {energy_out_small * 1e3:.2f} fJ, GATE"
              f" {energy_enable * 1e3:.2f} fJ", file=out)
        print(f"Existing gates: {len(existing)}, table internal"
              f" {measured * 1e6:.3f} uW each, Liberty model"
              f" {statistics.mean(modelled) * 1e6:.3f} uW each", file=out)
        print(file=out)

    # Enable groups
    groups = {}
    for name, key in enable.items():
        if part[name] != "enable":
            continue
        groups.setdefault(key, []).append(name)
    mux_power = {}
    for instance, owner in mux_owner.items():
        mux_power[owner] = mux_power.get(owner, 0.0) + power(instance)
    group_rows = []
    for key, members in groups.items():
        fraction = None
        toggles = 0.0
        if all(active_high is None for _, active_high in key):
            fractions = [holds[name].get("load_fraction") for name in members]
            if None not in fractions:
                fraction = statistics.mean(fractions)
            for root, _ in key:
                value = net_activity(root)
                toggles += value[0] if value else 0.0
            toggles = min(toggles, clock_rate)
        elif all(active_high is not None for _, active_high in key):
            idle = 1.0
            for root, active_high in key:
                value = net_activity(root)
                if value is None:
                    fail(f"enable net {root} has no activity")
                toggles += value[0]
                idle *= (1 - value[1]) if active_high else value[1]
            fraction = 1 - idle
        units = {}
        for name in members:
            units[unit[name]] = units.get(unit[name], 0) + 1
        register_w = sum(power(name) for name in members)
        clock_w = sum(register_clock(name) for name in members)
        rate = statistics.mean(root_rate[sinks[(name, design.cell(name).clock_pin)]
                                         ["root"]] for name in members)
        mux_w = sum(mux_power.get(name, 0.0) for name in members)
        owner_unit = max(units, key=units.get)
        if len(units) > 1:
            owner_unit += "+"
        cost = saving = 0.0
        if fraction is not None:
            cost = gate_cost(fraction, toggles, len(members), rate)
            saving = (1 - fraction) * (clock_w + mux_w) - cost
        if key and key[0][1] is None:
            loads = "complex"
        elif len(key) > 1:
            loads = "any"
        else:
            loads = "high" if key[0][1] else "low"
        text = " | ".join(root if active_high or active_high is None
                          else "~" + root for root, active_high in key)
        group_rows.append({
            "enable": text, "loads_when": loads, "terms": len(key),
            "width": len(members), "unit": owner_unit,
            "fraction": fraction, "register_w": register_w,
            "clock_w": clock_w, "mux_w": mux_w, "cost_w": cost,
            "saving_w": saving, "members": sorted(members)})
    group_rows.sort(key=lambda g: -g["saving_w"])
    compound = sum(1 for g in group_rows if g["terms"] > 1)
    complex_groups = [g for g in group_rows if g["loads_when"] == "complex"]

    def bucket_of(width):
        for low, high, label in BUCKETS:
            if width >= low and (high is None or width <= high):
                return label

    def summarise(key_function, title, label):
        summary = {}
        for group in group_rows:
            entry = summary.setdefault(key_function(group),
                                       [0, 0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += group["width"]
            entry[2] += group["register_w"] + group["mux_w"]
            entry[3] += group["saving_w"]
            entry[4] += (group["fraction"] or 0) * group["width"]
            entry[5] += 1 if group["saving_w"] < 0 else 0
        rows = []
        keys = sorted(summary, key=lambda k: -summary[k][3]) \
            if label == "Unit" else [b[2] for b in BUCKETS if b[2] in summary]
        for key in keys:
            entry = summary[key]
            rows.append([key, entry[0], entry[1], f"{milliwatt(entry[2]):.3f}",
                         f"{entry[4] / entry[1]:.3f}",
                         f"{milliwatt(entry[3]):.3f}", int(entry[5])])
        print_table(title, [label, "Groups", "Registers", "mW now",
                            "Loads (mean)", "Saving mW", "Losing"], rows, out)

    print(f"Enable groups: {len(group_rows)}, {compound} of them on more than"
          " one enable term (load fraction taken with the terms independent),"
          f" {len(complex_groups)} with a hold condition of more than"
          f" {HOLD_TERMS} terms"
          f" ({sum(g['width'] for g in complex_groups)} registers, load fraction"
          " from samples at the inputs' own probabilities)",
          file=out)
    print(file=out)
    summarise(lambda g: g["unit"], "Enable groups by unit", "Unit")
    summarise(lambda g: bucket_of(g["width"]), "Enable groups by width",
              "Width")

    rows = []
    for group in group_rows[:options.top]:
        example = re.sub(r"\$_\w+$", "", group["members"][0])
        rows.append([group["enable"], group["loads_when"], group["width"],
                     example, f"{group['fraction']:.4f}",
                     f"{(group['register_w'] + group['mux_w']) * 1e3:.3f}",
                     f"{group['cost_w'] * 1e6:.2f}",
                     f"{group['saving_w'] * 1e3:.3f}"])
    print_table(f"Top {options.top} enable groups by saving",
                ["Enable net", "Loads", "Width", "First register", "Fraction",
                 "mW now", "Gate uW", "Saving mW"], rows, out)

    busy = [g for g in group_rows if g["fraction"] is not None
            and g["fraction"] >= 0.9]
    busy_units = {}
    for group in busy:
        busy_units[group["unit"]] = busy_units.get(group["unit"], 0) + group["width"]
    print(f"Groups loading in at least 90% of cycles: {len(busy)},"
          f" {sum(g['width'] for g in busy)} registers ("
          + ", ".join(f"{k} {v}" for k, v in sorted(busy_units.items(),
                                                     key=lambda i: -i[1]))
          + ")", file=out)
    unnamed = [name for group in group_rows for name in group["members"]
               if not re.search(r"\$_\w*?DFF\w*?E_", name)]
    print(f"Enable registers without the enable flag in their synthesized"
          f" name: {len(unnamed)}, {milliwatt(sum(power(n) for n in unnamed)):.3f}"
          " mW", file=out)
    print(file=out)

    # Clock tree by depth
    leaf = {name: info for name, info in tree.items()
            if any(s not in tree for s in info["sinks"])}
    depths = sorted({(info["root"], info["depth"]) for info in tree.values()})
    rows = []
    tree_internal = tree_switching = tree_total = 0.0
    for root, depth in depths:
        members = [n for n, info in tree.items()
                   if info["depth"] == depth and info["root"] == root]
        types = {}
        for name in members:
            types[instances[name][0]] = types.get(instances[name][0], 0) + 1
        leaves = [n for n in members if n in leaf]
        fanout = [sum(1 for s in tree[n]["sinks"] if s not in tree)
                  for n in leaves]
        internal = sum(table[n][1] for n in members)
        switching = sum(table[n][2] for n in members)
        tree_internal += internal
        tree_switching += switching
        tree_total += sum(table[n][4] for n in members)
        gated = sum(1 for n in members if tree[n]["gate"] is not None)
        type_text = " ".join(f"{k.replace('sg13g2_', '')}x{v}"
                             for k, v in sorted(types.items(),
                                                key=lambda item: -item[1]))
        span = ""
        if places is not None and leaves:
            spans = []
            for name in leaves:
                points = [places[name]] + [places[s] for s in tree[name]["sinks"]
                                            if s in places]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                spans.append(max(xs) - min(xs) + max(ys) - min(ys))
            span = f"{statistics.mean(spans):.0f}"
        rows.append([root, depth, len(members), gated, type_text, len(leaves),
                     f"{statistics.mean(fanout):.1f}" if fanout else "",
                     min(fanout) if fanout else "", max(fanout) if fanout else "",
                     span, f"{milliwatt(internal):.3f}",
                     f"{milliwatt(switching):.3f}"])
    rows.append(["all", "", len(tree), sum(1 for i in tree.values() if i["gate"]),
                 "", len(leaf), "", "", "", "", f"{milliwatt(tree_internal):.3f}",
                 f"{milliwatt(tree_switching):.3f}"])
    print_table("Clock tree by depth (buffers and inverters from the clock port)",
                ["Clock", "Depth", "Buffers", "Gated", "Cells", "Leaves",
                 "Sinks/leaf",
                 "Min", "Max", "Span um", "Internal mW", "Wire mW"], rows, out)
    if abs(tree_total - parts["tree"][1]) > TOLERANCE * max(parts["tree"][1], 1e-9):
        fail("clock tree by depth does not add up to the part table")
    if gates:
        below_gates = sum(1 for info in sinks.values() if info["gate"])
        print(f"Clock gates: {len(gates)}, {below_gates} sinks below them,"
              f" at depths {sorted({i['depth'] for i in gates.values()})}",
              file=out)
    kinds = {}
    for (load, pin), info in sinks.items():
        kind = part.get(load, "other")
        if kind not in REGISTER_PARTS:
            cell = design.cell(load)
            kind = "macro" if cell is None else (
                "diode" if not cell.outputs else "other")
        kinds[kind] = kinds.get(kind, 0) + 1
    print("Clock sinks: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())),
          file=out)
    root_net_switch = sum(table[n][2] for n in tree
                          if tree[n]["parent"] in roots)
    print(file=out)

    # Release 2.0 estimate
    free_tree = [n for n, info in tree.items() if info["gate"] is None]
    free_tree_w = sum(power(n) for n in free_tree)
    free_sinks = sum(1 for info in sinks.values() if info["gate"] is None) + \
        sum(1 for info in gates.values() if info["gate"] is None)
    leaf_free = [n for n in leaf if tree[n]["gate"] is None]
    leaf_sinks = sum(len(tree[n]["sinks"]) for n in leaf_free)
    per_sink = free_tree_w / free_sinks
    per_leaf_net = sum(table[n][2] for n in leaf_free) / max(leaf_sinks, 1)
    estimates = []
    for threshold in THRESHOLDS:
        chosen = [g for g in group_rows
                  if g["width"] >= threshold and g["fraction"] is not None]
        width = sum(g["width"] for g in chosen)
        register_saving = sum(g["saving_w"] for g in chosen)
        tree_after = per_sink * (free_sinks - width + len(chosen)) + \
            sum(g["fraction"] * g["width"] for g in chosen) * per_leaf_net
        tree_saving = free_tree_w - tree_after
        level_after = level_total - register_saving - tree_saving
        children_after = 0.0
        for name in child_power:
            summary = children[instances[name][0]]
            children_after += summary["estimate_w"][str(threshold)] - \
                summary["level_w"]
        estimates.append({
            "threshold": threshold, "groups": len(chosen), "registers": width,
            "register_saving_w": register_saving, "tree_saving_w": tree_saving,
            "level_w": level_after, "with_children_w": level_after + children_after})
    rows = [[f">= {e['threshold']}", e["groups"], e["registers"],
             f"{milliwatt(e['register_saving_w']):.3f}",
             f"{milliwatt(e['tree_saving_w']):.3f}",
             f"{milliwatt(e['level_w'] - sum(child_power.values())):.3f}",
             f"{milliwatt(e['with_children_w']):.3f}"] for e in estimates]
    print(f"Free-running tree: {len(free_tree)} buffers,"
          f" {milliwatt(free_tree_w):.3f} mW for {free_sinks} sinks"
          f" ({per_sink * 1e6:.3f} uW a sink), leaf net"
          f" {per_leaf_net * 1e6:.3f} uW a sink", file=out)
    print(file=out)
    print_table("Estimate with every enable group of width >= N gated"
                " (children at their own estimate)",
                ["Width", "Groups", "Registers", "Registers and mux mW",
                 "Tree mW", "Own cells mW", "With children mW"], rows, out)

    # Clock arrivals
    if arrivals is not None:
        rows = []
        for clock, values in sorted(arrivals.items()):
            by_part = {}
            for instance, arrival in values.items():
                key = part.get(instance, "other")
                if key not in REGISTER_PARTS:
                    key = "macro" if instance in instances and \
                        design.cell(instance) is None else "other"
                by_part.setdefault(key, []).append(arrival)
            for key, numbers in sorted(by_part.items()):
                rows.append([clock, key, len(numbers), f"{min(numbers):.3f}",
                             f"{statistics.mean(numbers):.3f}",
                             f"{max(numbers):.3f}"])
        print_table("Clock arrival at the sinks (ns)",
                    ["Clock", "Sinks", "Count", "Min", "Mean", "Max"], rows, out)

    if options.groups:
        with open(options.groups, "w", encoding="utf-8") as handle:
            handle.write("enable\tloads_when\twidth\tunit\tfraction\t"
                         "register_w\tclock_w\tmux_w\tgate_w\tsaving_w\n")
            for group in group_rows:
                handle.write("\t".join(str(v) for v in (
                    group["enable"], group["loads_when"], group["width"],
                    group["unit"], group["fraction"], group["register_w"],
                    group["clock_w"], group["mux_w"], group["cost_w"],
                    group["saving_w"])) + "\n")
    if options.summary:
        with open(options.summary, "w", encoding="utf-8") as handle:
            json.dump({"level_w": level_total, "table_w": table_total,
                       "parts": {k: v for k, v in parts.items()},
                       "estimate_w": {str(e["threshold"]): e["with_children_w"]
                                      for e in estimates},
                       "estimates": estimates,
                       "free_tree_w": free_tree_w, "free_sinks": free_sinks},
                      handle, indent=1)


if __name__ == "__main__":
    try:
        main()
    except RecordError as error:
        print(f"power_record: {error}", file=sys.stderr)
        sys.exit(1)
