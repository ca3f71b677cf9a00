#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_changes.py : change list of release 1.1 on the frozen top
# ---------------------------------------------------------------------------
"""Write the metal-only change list of release 1.1 from the frozen top.

usage: eco_changes.py NETLIST DEF LIBERTY OUTPUT [--diode NET ...]

The nets that the new logic taps are found by their function, not by name:
every net in a register's input cone is evaluated on random register and
port values and compared with the specification's equation. Spare gates
and flops come from the nearest cluster that still has them.
"""

import random
import re
import sys

SAMPLES = 512
MASK = (1 << SAMPLES) - 1
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
REPEATERS = ("sg13g2_buf_", "sg13g2_dlygate")


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------
def read_liberty(path):
    functions = {}
    sequential = set()
    cell = None
    pin = None
    max_fanout = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                functions[cell] = {}
                continue
            found = re.match(r"\s*default_max_fanout\s*:\s*([0-9.]+)", line)
            if found:
                max_fanout = float(found.group(1))
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch)\s*\(", line):
                sequential.add(cell)
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and pin:
                functions[cell][pin] = found.group(1)
    if max_fanout is None:
        sys.exit(f"eco_changes: no default_max_fanout in {path}")
    return functions, sequential, int(max_fanout)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|lk_lane)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in pins.items()})
    if not cells:
        sys.exit(f"eco_changes: no cell read from {path}")
    return cells


def read_positions(path):
    positions = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    name = found.group(1).replace("\\", "")
                    positions[name] = (int(found.group(2)), int(found.group(3)))
    if not positions:
        sys.exit(f"eco_changes: no placed component in {path}")
    return positions


# ---------------------------------------------------------------------------
# Netlist graph and evaluation
# ---------------------------------------------------------------------------
class Design:
    def __init__(self, cells, functions, sequential, positions):
        self.cells = cells
        self.functions = functions
        self.sequential = sequential
        self.positions = positions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin in functions.get(cell, {}):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # A register that resets to 1 is kept in a flop that resets to 0,
        # whose Q then holds the register's complement.
        self.register_of = {}
        for name, (cell, pins) in cells.items():
            if cell in sequential and "Q" in pins:
                complement = bool(re.search(r"\$_DFFE?_[PN][PN]1", name))
                self.register_of[pins["Q"]] = (register_name(name), complement)

    def fanout(self, net):
        return len(self.loads.get(net, []))

    def cone(self, net, limit=4000):
        """Combinational nets behind a net, nearest first."""
        order = [net]
        seen = {net}
        index = 0
        while index < len(order) and len(order) < limit:
            current = order[index]
            index += 1
            driver = self.driver.get(current)
            if not driver:
                continue
            cell, pins = self.cells[driver[0]]
            if cell in self.sequential:
                continue
            for pin, source in pins.items():
                if pin in OUTPUT_PINS or source in seen:
                    continue
                seen.add(source)
                order.append(source)
        return order

    def evaluate(self, net, values, memo, forced=None):
        if forced and net in forced:
            return forced[net]
        if net in memo:
            return memo[net]
        register = self.register_of.get(net)
        driver = self.driver.get(net)
        if register is not None:
            value = values.setdefault(register[0], random.getrandbits(SAMPLES))
            if register[1]:
                value ^= MASK
        elif driver is None:
            value = values.setdefault("port:" + net, random.getrandbits(SAMPLES))
        else:
            name, pin = driver
            cell, pins = self.cells[name]
            if cell.startswith("sg13g2_tielo"):
                value = 0
            elif cell.startswith("sg13g2_tiehi"):
                value = MASK
            else:
                expression = self.functions[cell].get(pin)
                if expression is None:
                    value = values.setdefault("open:" + net, random.getrandbits(SAMPLES))
                else:
                    inputs = {}
                    for term in set(re.findall(r"[A-Za-z_]\w*", expression)):
                        source = pins.get(term)
                        if source is None:
                            sys.exit(f"eco_changes: {name} pin {term} is open")
                        inputs[term] = self.evaluate(source, values, memo, forced)
                    value = evaluate_expression(expression, inputs)
        memo[net] = value
        return value


def register_name(instance):
    return instance.split("$")[0]


def evaluate_expression(expression, inputs):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(python, {"__builtins__": {}}, dict(inputs)) & MASK


def bits(values, name, width):
    return [values.setdefault(f"{name}[{index}]", random.getrandbits(SAMPLES)) for index in range(width)]


def sample(vector, position):
    return (vector >> position) & 1


def from_samples(function):
    vector = 0
    for position in range(SAMPLES):
        if function(position):
            vector |= 1 << position
    return vector


# ---------------------------------------------------------------------------
# Release 1.0 read mux, as the specification's register map gives it
# ---------------------------------------------------------------------------
BLOCK_ID_1_0 = 0x4C4B5401
REGISTERS = [
    (0x002, "u_regs.iter_limit_reg", 4), (0x003, "u_regs.stop_thr_reg", 8),
    (0x004, "u_regs.min_det_reg", 32), (0x005, "u_regs.lim_h_reg", 16),
    (0x006, "u_regs.lim_v_reg", 10), (0x007, "u_regs.lim_v2_reg", 7),
    (0x008, "u_regs.feat_count", 32), (0x009, "u_regs.result_count", 32),
    (0x00A, "u_regs.lost_count", 32), (0x00B, "u_regs.win_lat_reg", 8),
    (0x00C, "u_regs.row_lat_reg", 8),
]


def index_values(values):
    """read_index mostly on the map's words, so that every word is sampled."""
    words = [random.randrange(16) if random.random() < 0.9 else random.getrandbits(10)
             for _ in range(SAMPLES)]
    for bit in range(10):
        values[f"u_regs.read_index[{bit}]"] = from_samples(lambda position: (words[position] >> bit) & 1)
    return words


def read_value(values, words, bit):
    status = bits(values, "u_regs.status_reg", 3)
    fields = {index: bits(values, name, width) for index, name, width in REGISTERS}

    def value(position):
        word = words[position]
        if word == 0x000:
            return (BLOCK_ID_1_0 >> bit) & 1
        if word == 0x001:
            return sample(status[bit], position) if bit < 3 else 0
        if word in fields:
            field = fields[word]
            return sample(field[bit], position) if bit < len(field) else 0
        return 0
    return from_samples(value)


# ---------------------------------------------------------------------------
# Finding nets by function
# ---------------------------------------------------------------------------
def find(design, start, reference_of, label, rounds=3):
    """Nets of the cone behind 'start' that equal the reference or its
    complement in every sample of every round, nearest first."""
    candidates = None
    for _ in range(rounds):
        values = {}
        reference = reference_of(values)
        memo = {}
        matches = []
        for net in design.cone(start):
            vector = design.evaluate(net, values, memo)
            if vector == reference:
                matches.append((net, False))
            elif vector == reference ^ MASK:
                matches.append((net, True))
        candidates = matches if candidates is None else [match for match in matches if match in candidates]
    if not candidates:
        sys.exit(f"eco_changes: no net computes {label}")
    return candidates


def first_positive(design, candidates, label):
    for net, inverted in candidates:
        if not inverted and design.driver.get(net) and design.fanout(net) < MAX_FANOUT:
            return net
    sys.exit(f"eco_changes: {label} is found only inverted or at its fanout limit")


def with_room(design, candidates, label):
    for net, inverted in candidates:
        if design.driver.get(net) and design.fanout(net) < MAX_FANOUT:
            return net, inverted
    sys.exit(f"eco_changes: every net that computes {label} is at its fanout limit")


def flop(design, register):
    for name, (cell, pins) in design.cells.items():
        if cell in design.sequential and register_name(name) == register:
            return name
    sys.exit(f"eco_changes: no register {register}")


def d_net(design, register):
    return design.cells[flop(design, register)][1]["D"]


def path_load(design, start, target):
    """The pin on the path from 'target' to the net 'start' that reads 'target'."""
    path = {start: None}
    order = [start]
    index = 0
    while index < len(order):
        current = order[index]
        index += 1
        driver = design.driver.get(current)
        if not driver:
            continue
        cell, pins = design.cells[driver[0]]
        if cell in design.sequential:
            continue
        for pin, source in pins.items():
            if pin in OUTPUT_PINS or source in path:
                continue
            path[source] = (driver[0], pin)
            if source == target:
                return path[source]
            order.append(source)
    sys.exit(f"eco_changes: {target} is not behind {start}")


# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
def spare_tie_net(design, net):
    driver = design.driver.get(net)
    if not driver or not driver[0].startswith("spare_"):
        return False
    return design.cells[driver[0]][0].startswith(("sg13g2_tielo", "sg13g2_tiehi"))


def spare_is_free(design, name):
    """A spare is free while every input is open or on a spare tie net and
    no output has a load, whatever its name says."""
    cell, pins = design.cells[name]
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            if net and design.fanout(net):
                return False
        elif net and not spare_tie_net(design, net):
            return False
    return True


class Spares:
    def __init__(self, design):
        self.design = design
        self.free = {}
        self.used = []
        for name in design.cells:
            found = re.match(r"spare_(\d+)_(\w+?)_\d+$", name)
            if not found or found.group(2) == "tie":
                continue
            if spare_is_free(design, name):
                self.free.setdefault(found.group(2), []).append(name)
            else:
                self.used.append(name)

    def take(self, kind, near):
        choices = self.free.get(kind, [])
        if not choices:
            sys.exit(f"eco_changes: no spare {kind} left")
        best = min(choices, key=lambda name: distance(self.design.positions[name], near))
        choices.remove(best)
        return best

    def tie_net(self, near, design, used):
        """A spare tie net with room for one more load, nearest first."""
        nets = sorted({pins["L_LO"] for name, (cell, pins) in design.cells.items()
                       if name.startswith("spare_") and cell == "sg13g2_tielo"},
                      key=lambda net: distance(design.positions[design.driver[net][0]], near))
        for net in nets:
            if design.fanout(net) + used.get(net, 0) < MAX_FANOUT:
                used[net] = used.get(net, 0) + 1
                return net
        sys.exit("eco_changes: no spare tie net has room")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(design, names):
    points = [design.positions[name] for name in names]
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


# ---------------------------------------------------------------------------
# Change list
# ---------------------------------------------------------------------------
class Changes:
    def __init__(self, design):
        self.design = design
        self.lines = []
        self.added = {}

    def comment(self, text):
        self.lines.append("")
        self.lines.append(f"# {text}")

    def net(self, name):
        self.lines.append(f"net     {name}")

    def connect(self, instance, pin, net):
        if net in self.design.loads or net in self.design.driver:
            if pin not in OUTPUT_PINS and self.design.fanout(net) + self.added.get(net, 0) >= MAX_FANOUT:
                sys.exit(f"eco_changes: {net} has no room for {instance}/{pin}")
        if pin not in OUTPUT_PINS:
            self.added[net] = self.added.get(net, 0) + 1
        # A pin that leaves a live net names it, and the ECO stage holds the
        # database to that
        old = self.design.cells[instance][1].get(pin, "")
        leaves = f" {old}" if old and not spare_tie_net(self.design, old) else ""
        self.lines.append(f"connect {instance:<28} {pin:<8} {net}{leaves}")


def choose_net(design, nets, near, added, label):
    """The first net if it has room for one more load, else the nearest
    that has."""
    first = nets[0]
    if design.driver.get(first) and design.fanout(first) + added.get(first, 0) < MAX_FANOUT:
        return first
    usable = []
    for net in set(nets):
        driver = design.driver.get(net)
        if driver is None or design.fanout(net) + added.get(net, 0) >= MAX_FANOUT:
            continue
        usable.append((distance(design.positions.get(driver[0], near), near), net))
    if not usable:
        sys.exit(f"eco_changes: every {label} net is at its fanout limit")
    return min(usable)[1]


REPEATER_REACH = 1000 * 1000


def repeat(design, spares, changes, net, start, end, prefix):
    """Spare buffers from start towards end, each within REPEATER_REACH
    (Manhattan, database units) of the last, the first beside the driver.
    Returns the net that reaches the end."""
    here = start
    count = 0
    while True:
        choices = [(distance(design.positions[name], end), name) for name in spares.free.get("buf_2", [])
                   if distance(design.positions[name], here) <= REPEATER_REACH
                   and distance(design.positions[name], end) < distance(here, end)]
        if count and distance(here, end) <= REPEATER_REACH:
            return net
        if count == 0:
            choices = [(distance(design.positions[name], start), name) for name in spares.free.get("buf_2", [])]
        if not choices:
            sys.exit(f"eco_changes: no spare buffer on the way for {net}")
        buffer = min(choices)[1]
        spares.free["buf_2"].remove(buffer)
        count += 1
        out = f"{prefix}_{count}"
        changes.net(out)
        changes.connect(buffer, "A", net)
        changes.connect(buffer, "X", out)
        net = out
        here = design.positions[buffer]


def scan_neighbour(design, leaf, near, added):
    """A flop on the leaf whose scan input comes straight from a flop's Q."""
    best = None
    for name, (cell, pins) in design.cells.items():
        if cell not in design.sequential or pins.get("CLK") != leaf or name.startswith("spare_"):
            continue
        source = design.driver.get(pins.get("SCD"))
        if not source or design.cells[source[0]][0] not in design.sequential:
            continue
        if design.fanout(pins["SCE"]) + added.get(pins["SCE"], 0) >= MAX_FANOUT:
            continue
        candidate = (distance(design.positions[name], near), name)
        best = candidate if best is None else min(best, candidate)
    if best is None:
        sys.exit(f"eco_changes: no scan neighbour on {leaf}")
    return best[1]


def main():
    global MAX_FANOUT
    arguments = sys.argv[1:]
    diodes = []
    if "--diode" in arguments:
        position = arguments.index("--diode")
        diodes = arguments[position + 1:]
        arguments = arguments[:position]
    if len(arguments) != 4:
        sys.exit(__doc__)
    netlist, def_file, liberty, output = arguments
    random.seed(1)

    functions, sequential, MAX_FANOUT = read_liberty(liberty)
    design = Design(read_netlist(netlist), functions, sequential, read_positions(def_file))
    spares = Spares(design)
    changes = Changes(design)

    # -----------------------------------------------------------------------
    # Nets the change taps
    # -----------------------------------------------------------------------
    rdata = {bit: d_net(design, f"u_regs.s_axil_rdata[{bit}]") for bit in (0, 1, 3)}

    def word_decode(word):
        def reference(values):
            words = index_values(values)
            return from_samples(lambda position: words[position] == word)
        return reference

    def read_bit(bit):
        def reference(values):
            words = index_values(values)
            return read_value(values, words, bit)
        return reference

    # Release 1.0 reads ID bit 0 and STATUS bit 0, so both decodes stand in
    # bit 0's cone.
    decode_id = first_positive(design, find(design, rdata[0], word_decode(0x000), "the ID decode"),
                               "the ID decode")
    decode_status = first_positive(design, find(design, rdata[0], word_decode(0x001), "the STATUS decode"),
                                   "the STATUS decode")
    value_1, value_1_inverted = find(design, rdata[1], read_bit(1), "read_value[1]")[0]
    value_3, value_3_inverted = find(design, rdata[3], read_bit(3), "read_value[3]")[0]

    def fire(values):
        return values.setdefault("u_reorder.m_res_tvalid", random.getrandbits(SAMPLES)) & \
               values.setdefault("port:m_res_tready", random.getrandbits(SAMPLES))
    lost_d = d_net(design, "u_reorder.lost_event")
    fire_net, fire_inverted = with_room(design, find(design, lost_d, fire, "the result handshake"),
                                        "the result handshake")

    def status_bit(bit):
        def reference(values):
            return values.setdefault(f"u_reorder.out_data[{bit}]", random.getrandbits(SAMPLES))
        return reference
    status_34, status_34_inverted = with_room(design, find(design, lost_d, status_bit(34), "out_data[34]"),
                                              "out_data[34]")
    status_35, status_35_inverted = with_room(design, find(design, lost_d, status_bit(35), "out_data[35]"),
                                              "out_data[35]")

    def clear_event(values):
        primed = values.setdefault("u_regs.events_primed", random.getrandbits(SAMPLES))
        running = values.setdefault("u_regs.lite_running", random.getrandbits(SAMPLES))
        toggle = values.setdefault("u_regs.clear_toggle", random.getrandbits(SAMPLES))
        seen = values.setdefault("u_regs.clear_seen", random.getrandbits(SAMPLES))
        return primed & running & (toggle ^ seen)
    # The clear is taken nearest to lat_clear's input, behind the hold
    # buffers of that lite_clk path, on the first copy with room for a load.
    clear_d = d_net(design, "u_regs.lat_clear")
    clear_net, clear_inverted = with_room(design, find(design, clear_d, clear_event, "the clear event"),
                                          "the clear event")

    # -----------------------------------------------------------------------
    # Places
    # -----------------------------------------------------------------------
    lost_flop = flop(design, "u_reorder.lost_event")
    counters = [name for name, (cell, pins) in design.cells.items()
                if cell in sequential and re.match(r"u_regs\.(lost|feat|result)_count\[", register_name(name))]
    read_flops = [flop(design, f"u_regs.s_axil_rdata[{bit}]") for bit in (0, 1, 3)]
    at_reorder = design.positions[lost_flop]
    at_counters = centre(design, [flop(design, "u_regs.lat_clear"), flop(design, "u_regs.lost_count[0]")])
    at_read = centre(design, read_flops)

    header = [
        "# " + "-" * 75,
        "# lk_tracker.changes : metal-only change list of release 1.1",
        "# " + "-" * 75,
        "# Generated by scripts/eco_changes.py from the frozen top's final netlist",
        "# and DEF. 'net' makes a net, and 'connect' moves a pin onto a net, off",
        "# the net that it was on, which the line names unless it is a spare tie",
        "# net.",
    ]

    # -----------------------------------------------------------------------
    # Rejected event, beside lost_event
    # -----------------------------------------------------------------------
    changes.comment("reject_event <= fire & (out_data[35:34] == 3), in lost_event's stage")
    reject_flop = spares.take("sdfrbpq_1", at_reorder)
    if status_34_inverted != status_35_inverted:
        sys.exit("eco_changes: out_data[34] and [35] are found in unlike polarities")
    both = "eco_reject_status"
    changes.net(both)
    changes.net("eco_reject_d")
    if fire_inverted:
        # reject = ~(~(d34 & d35) | ~fire)
        kind, pin = ("or2_1", "X") if status_34_inverted else ("nand2_1", "Y")
        gate = spares.take(kind, at_reorder)
        changes.connect(gate, "A", status_34)
        changes.connect(gate, "B", status_35)
        changes.connect(gate, pin, both)
        gate = spares.take("nor2_1", at_reorder)
        changes.connect(gate, "A", both)
        changes.connect(gate, "B", fire_net)
        changes.connect(gate, "Y", "eco_reject_d")
    else:
        kind, pin = ("nor2_1", "Y") if status_34_inverted else ("and2_1", "X")
        gate = spares.take(kind, at_reorder)
        changes.connect(gate, "A", status_34)
        changes.connect(gate, "B", status_35)
        changes.connect(gate, pin, both)
        gate = spares.take("and2_1", at_reorder)
        changes.connect(gate, "A", both)
        changes.connect(gate, "B", fire_net)
        changes.connect(gate, "X", "eco_reject_d")

    lost_pins = design.cells[lost_flop][1]
    reorder_flops = [name for name, (cell, pins) in design.cells.items()
                     if cell in sequential and name.startswith("u_reorder.")]
    reject_leaf = choose_net(design, [lost_pins["CLK"]] + [design.cells[name][1]["CLK"] for name in reorder_flops],
                             design.positions[reject_flop], changes.added, "reorder clock leaf")
    reject_reset = choose_net(design, [lost_pins["RESET_B"]] +
                              [design.cells[name][1]["RESET_B"] for name in reorder_flops],
                              design.positions[reject_flop], changes.added, "reorder reset")
    changes.net("eco_reject_q")
    changes.connect(reject_flop, "D", "eco_reject_d")
    changes.connect(reject_flop, "CLK", reject_leaf)
    changes.connect(reject_flop, "RESET_B", reject_reset)
    changes.connect(reject_flop, "Q", "eco_reject_q")

    # The event runs from the reorder buffer to the counters, about 2 mm,
    # which the flop alone cannot drive within its capacitance limit, so
    # spare buffers repeat it at clusters on the way.
    changes.comment("reject_event repeated from the reorder buffer to the counters")
    reject_far = repeat(design, spares, changes, "eco_reject_q", design.positions[reject_flop],
                        at_counters, "eco_reject_rep")

    # -----------------------------------------------------------------------
    # Rejected seen, on the counters' leaf and reset
    # -----------------------------------------------------------------------
    changes.comment("rejected_seen <= clear ? reject_event : rejected_seen | reject_event")
    flag_flop = spares.take("sdfrbpq_1", at_counters)
    hold_gate = spares.take("or2_1", at_counters)
    select_gate = spares.take("mux2_1", at_counters)
    changes.net("eco_flag_q")
    changes.net("eco_flag_hold")
    changes.net("eco_flag_d")
    changes.connect(hold_gate, "A", "eco_flag_q")
    changes.connect(hold_gate, "B", reject_far)
    changes.connect(hold_gate, "X", "eco_flag_hold")
    hold_pin, clear_pin = ("A1", "A0") if clear_inverted else ("A0", "A1")
    changes.connect(select_gate, hold_pin, "eco_flag_hold")
    changes.connect(select_gate, clear_pin, reject_far)
    changes.connect(select_gate, "S", clear_net)
    changes.connect(select_gate, "X", "eco_flag_d")
    flag_leaf = choose_net(design, [design.cells[name][1]["CLK"] for name in counters],
                           design.positions[flag_flop], changes.added, "counter clock leaf")
    flag_reset = choose_net(design, [design.cells[name][1]["RESET_B"] for name in counters],
                            design.positions[flag_flop], changes.added, "counter reset")
    changes.connect(flag_flop, "D", "eco_flag_d")
    changes.connect(flag_flop, "CLK", flag_leaf)
    changes.connect(flag_flop, "RESET_B", flag_reset)
    changes.connect(flag_flop, "Q", "eco_flag_q")

    # -----------------------------------------------------------------------
    # Read mux
    # -----------------------------------------------------------------------
    changes.comment("STATUS[3] reads rejected_seen")
    load_3 = path_load(design, rdata[3], value_3)
    if not value_3_inverted:
        gate = spares.take("a21oi_1", at_read)
        inverter = spares.take("inv_1", at_read)
        changes.net("eco_read_3_n")
        changes.net("eco_read_3")
        changes.connect(gate, "A1", decode_status)
        changes.connect(gate, "A2", "eco_flag_q")
        changes.connect(gate, "B1", value_3)
        changes.connect(gate, "Y", "eco_read_3_n")
        changes.connect(inverter, "A", "eco_read_3_n")
        changes.connect(inverter, "Y", "eco_read_3")
        changes.connect(load_3[0], load_3[1], "eco_read_3")
    else:
        gate = spares.take("nand2_1", at_read)
        joiner = spares.take("and2_1", at_read)
        changes.net("eco_status_flag_n")
        changes.net("eco_read_3_n")
        changes.connect(gate, "A", decode_status)
        changes.connect(gate, "B", "eco_flag_q")
        changes.connect(gate, "Y", "eco_status_flag_n")
        changes.connect(joiner, "A", value_3)
        changes.connect(joiner, "B", "eco_status_flag_n")
        changes.connect(joiner, "X", "eco_read_3_n")
        changes.connect(load_3[0], load_3[1], "eco_read_3_n")

    changes.comment("ID bit 1 becomes 1")
    load_1 = path_load(design, rdata[1], value_1)
    changes.net("eco_read_1")
    if not value_1_inverted:
        gate = spares.take("or2_1", at_read)
        changes.connect(gate, "A", value_1)
        changes.connect(gate, "B", decode_id)
        changes.connect(gate, "X", "eco_read_1")
    else:
        inverter = spares.take("inv_1", at_read)
        gate = spares.take("and2_1", at_read)
        changes.net("eco_decode_id_n")
        changes.connect(inverter, "A", decode_id)
        changes.connect(inverter, "Y", "eco_decode_id_n")
        changes.connect(gate, "A", value_1)
        changes.connect(gate, "B", "eco_decode_id_n")
        changes.connect(gate, "X", "eco_read_1")
    changes.connect(load_1[0], load_1[1], "eco_read_1")

    # ID bit 0: the term of the ID decode in bit 0's mux is held at 0, if one
    # pin of the cone does exactly that; otherwise a gate masks the bit.
    changes.comment("ID bit 0 becomes 0")
    value_0, value_0_inverted = find(design, rdata[0], read_bit(0), "read_value[0]")[0]
    forced_pin = find_term(design, value_0, value_0_inverted)
    if forced_pin:
        instance, pin = forced_pin
        tie = spares.tie_net(design.positions[instance], design, changes.added)
        changes.connect(instance, pin, tie)
    else:
        if value_0_inverted:
            sys.exit("eco_changes: read_value[0] is found only inverted")
        load_0 = path_load(design, rdata[0], value_0)
        inverter = spares.take("inv_1", at_read)
        gate = spares.take("and2_1", at_read)
        changes.net("eco_decode_id_n0")
        changes.net("eco_read_0")
        changes.connect(inverter, "A", decode_id)
        changes.connect(inverter, "Y", "eco_decode_id_n0")
        changes.connect(gate, "A", value_0)
        changes.connect(gate, "B", "eco_decode_id_n0")
        changes.connect(gate, "X", "eco_read_0")
        changes.connect(load_0[0], load_0[1], "eco_read_0")

    # -----------------------------------------------------------------------
    # Scan: each new flop joins a clk chain between neighbours on its leaf
    # -----------------------------------------------------------------------
    for new_flop, leaf, q_net in ((reject_flop, reject_leaf, "eco_reject_q"), (flag_flop, flag_leaf, "eco_flag_q")):
        changes.comment(f"{new_flop} joins the chain through its leaf {leaf}")
        after = scan_neighbour(design, leaf, design.positions[new_flop], changes.added)
        after_pins = design.cells[after][1]
        # The new flop takes the scan input that its neighbour gives up
        changes.added[after_pins["SCD"]] = changes.added.get(after_pins["SCD"], 0) - 1
        changes.connect(new_flop, "SCD", after_pins["SCD"])
        changes.connect(new_flop, "SCE", after_pins["SCE"])
        changes.connect(after, "SCD", q_net)

    # -----------------------------------------------------------------------
    # Diodes that the ECO's antenna check asked for
    # -----------------------------------------------------------------------
    for net in diodes:
        driver = design.driver.get(net)
        near = design.positions[driver[0]] if driver and driver[0] in design.positions else at_read
        diode = spares.take("antennanp", near)
        changes.comment(f"diode on {net}")
        changes.connect(diode, "A", net)

    with open(output, "w") as handle:
        handle.write("\n".join(header + changes.lines) + "\n")


def find_term(design, value, inverted):
    """A pin in the cone of read_value[0] that, held at 0, takes the ID
    decode's term out of the bit and changes nothing else: its gate's
    output reaches the bit through nets of one load each."""
    values = {}
    words = index_values(values)
    memo = {}
    before = design.evaluate(value, values, memo)
    if inverted:
        before ^= MASK
    is_id = from_samples(lambda position: words[position] == 0)
    if not before & is_id:
        return None
    for net in design.cone(value):
        for instance, pin in design.loads.get(net, []):
            cell, pins = design.cells[instance]
            if cell in design.sequential:
                continue
            output = next((pins[name] for name in pins if name in OUTPUT_PINS), None)
            if output is None or output not in memo or not reaches_alone(design, output, value):
                continue
            probe_net = f"__probe_{instance}_{pin}"
            design.cells[instance] = (cell, {**pins, pin: probe_net})
            after = design.evaluate(value, values, {}, {probe_net: 0})
            design.cells[instance] = (cell, pins)
            if inverted:
                after ^= MASK
            if after == before & ~is_id & MASK:
                return instance, pin
    return None


def reaches_alone(design, net, target):
    for _ in range(64):
        if net == target:
            return True
        loads = design.loads.get(net, [])
        if len(loads) != 1:
            return False
        cell, pins = design.cells[loads[0][0]]
        net = next((pins[name] for name in pins if name in OUTPUT_PINS), None)
        if net is None:
            return False
    return False


if __name__ == "__main__":
    main()
