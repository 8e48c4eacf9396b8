#!/usr/bin/env python3
"""Register clock gating check"""

import argparse
import collections
import gzip
import random
import re
import sys
import time

# narrowest bank that pays for its own clock gate (specification, Register banks)
MIN_WIDTH = 3

# bounds of the hold search
EXACT_LEAVES = 18
MAX_LEAVES = 14
MAX_LEVELS = 6
PAIR_DEPTH = 6
MAX_CUBE = 3
CONE_NETS = 50000
LOOP_DEPTH = 24
LOOP_NETS = 4000
REACH_CHUNK = 4096
SIMULATED = 6144
SEED = 1

CONST0, CONST1 = 0, 1

started = time.monotonic()


def say(text):
    print(f"check_gating: {text}", flush=True)


def elapsed():
    return f"{time.monotonic() - started:.1f} s"


# Liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}"]*?)\s*;')
LIBERTY_TABLE = re.compile(r"\b(?:values|index_\d)\s*\([^)]*\)\s*;")
LIBERTY_TIMING = re.compile(r"\b(?:timing|internal_power|leakage_power)\s*\(\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.attributes = {}
        self.ff = None
        self.latch = None
        self.statetable = False


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()

    # Drop comments, tables and timing and power groups before reading, for speed.
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = LIBERTY_TABLE.sub(" ", text)
    text = LIBERTY_TIMING.sub(" ", text)
    stack = []
    count = 0
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, close, key, value = match.groups()
        if group:
            name = name.strip().strip('"')
            stack.append([group, name, {}, Cell(name) if group == "cell" else None])
        elif close:
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            group, name, attributes, cell = stack.pop()
            parent = stack[-1] if stack else None
            owner = next((frame[3] for frame in reversed(stack) if frame[3] is not None), None)
            if group == "cell":
                cell.attributes = attributes
                cells[name] = cell
                count += 1
            elif group in ("pin", "bus") and parent and parent[0] == "cell":
                owner.pins[name] = attributes
            elif group in ("ff", "latch") and owner is not None:
                variables = [word.strip() for word in name.split(",")]
                setattr(owner, group, (variables, attributes))
            elif group == "statetable" and owner is not None:
                owner.statetable = True
        elif key and stack:
            stack[-1][2][key] = value.strip().strip('"')
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return count


# Boolean functions of the cells, compiled to bit-parallel Python

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def compile_function(text, pins):
    """A function of the pins' values as integers, and the pins it reads, in order."""
    tokens = []
    for match in EXPRESSION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    used = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "(":
            inner = either()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in {text!r}")
            result = inner
        elif kind == "op" and value == "!":
            return f"(m^{primary()})"
        elif kind == "const":
            result = "m" if value == "1" else "0"
        elif kind == "name":
            if value not in pins:
                raise ValueError(f"{value} in {text!r} is not a pin")
            if value not in used:
                used.append(value)
            result = f"v[{used.index(value)}]"
        else:
            raise ValueError(f"cannot read {text!r}")
        while peek() == ("op", "'"):
            take()
            result = f"(m^{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == ("op", "^"):
            take()
            result = f"({result}^{primary()})"
        return result

    def conjunction():
        result = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "(!")):
                return result
            result = f"({result}&{exclusive()})"

    def either():
        result = conjunction()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            result = f"({result}|{conjunction()})"
        return result

    code = either()
    if position != len(tokens):
        raise ValueError(f"cannot read {text!r}")
    return eval(f"lambda v, m: {code}"), used


class Model:
    """What the check needs of one cell: its kind, functions and special pins."""

    def __init__(self, cell):
        self.name = cell.name
        self.outputs = {}
        self.clock_pins = []
        self.data_pins = []
        self.state_outputs = {}
        self.gate_pins = {}
        pins = set(cell.pins)
        if "clock_gating_integrated_cell" in cell.attributes:
            self.kind = "gate"
            for pin, attributes in cell.pins.items():
                for role in ("clock", "enable", "test", "out"):
                    if attributes.get(f"clock_gate_{role}_pin") == "true":
                        self.gate_pins[role] = pin
            missing = {"clock", "enable", "out"} - set(self.gate_pins)
            if missing:
                raise ValueError(f"{cell.name}: no clock gate {', '.join(sorted(missing))} pin")
        elif cell.ff:
            self.kind = "flop"
            variables, attributes = cell.ff
            if "clocked_on" not in attributes or "next_state" not in attributes:
                raise ValueError(f"{cell.name}: ff group without clocked_on or next_state")
            self.next_state, self.data_pins = compile_function(attributes["next_state"], pins)
            self.clock_pins = re.findall(r"[A-Za-z_]\w*", attributes["clocked_on"])
            for pin, pin_attributes in cell.pins.items():
                function = pin_attributes.get("function", "").replace(" ", "")
                if pin_attributes.get("direction") != "output" or not function:
                    continue
                if function == variables[0]:
                    self.state_outputs[pin] = 0
                elif function in (f"!{variables[0]}", f"{variables[0]}'", variables[1]):
                    self.state_outputs[pin] = 1
            # the register's value as written is its next-state input; note how each output shows it
            self.written = {}
            if len(self.data_pins) == 1:
                inverted = 1 if self.next_state((1,), 1) == 0 else 0
                self.written = {pin: polarity ^ inverted for pin, polarity in self.state_outputs.items()}
        elif cell.latch or cell.statetable:
            self.kind = "latch"
        else:
            functions = {pin: attributes.get("function") for pin, attributes in cell.pins.items()
                         if attributes.get("direction") == "output"}
            if functions and all(functions.values()):
                self.kind = "comb"
                for pin, function in functions.items():
                    self.outputs[pin] = compile_function(function, pins)
            else:
                self.kind = "macro"
        self.output_pins = {pin for pin, attributes in cell.pins.items() if attributes.get("direction") == "output"}

    def is_repeater(self):
        """Buffer (0) or inverter (1), or None."""
        if self.kind != "comb" or len(self.outputs) != 1:
            return None
        function, used = next(iter(self.outputs.values()))
        if len(used) != 1:
            return None
        low, high = function((0,), 1), function((1,), 1)
        if (low, high) == (0, 1):
            return 0
        if (low, high) == (1, 0):
            return 1
        return None


# Netlist

ASSIGN = "assign"


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


CONNECTION = re.compile(r"\.\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(?:wire|reg|logic)?\s*\[(\d+):(\d+)\]\s*(.*)$", re.S)


def split_connections(text, where):
    """Pin name and connected text of every .PIN(...) in an instance's port list."""
    connections = {}
    position = 0
    length = len(text)
    while position < length:
        while position < length and text[position] in " \t\r\n,":
            position += 1
        if position >= length:
            break
        match = CONNECTION.match(text, position)
        if not match:
            raise ValueError(f"{where}: cannot read the connection at {text[position:position + 40]!r}")
        pin = unescape(match.group(1))
        position = match.end()
        depth = 1
        start = position
        while position < length and depth:
            character = text[position]
            if character == "\\":
                while position < length and not text[position].isspace():
                    position += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            position += 1
        if depth:
            raise ValueError(f"{where}: unbalanced parentheses")
        connections[pin] = text[start:position - 1].strip()
    return connections


class Netlist:
    def __init__(self):
        self.net_index = {"1'b0": CONST0, "1'b1": CONST1}
        self.net_names = ["1'b0", "1'b1"]
        self.inputs = set()
        self.outputs = set()
        self.instances = []

    def net(self, text):
        text = unescape(text)
        text = {"1'h0": "1'b0", "1'h1": "1'b1"}.get(text, text)
        if text.startswith("{"):
            raise ValueError(f"concatenation {text[:40]!r} on a single-bit pin")
        index = self.net_index.get(text)
        if index is None:
            index = self.net_index[text] = len(self.net_names)
            self.net_names.append(text)
        return index


def expand_declaration(text):
    """Names of a port declaration, one per bit."""
    match = DECLARATION.match(text)
    if not match:
        return [unescape(name) for name in text.split(",") if name.strip()]
    high, low = int(match.group(1)), int(match.group(2))
    bits = range(min(high, low), max(high, low) + 1)
    return [f"{unescape(name)}[{bit}]" for name in match.group(3).split(",") if name.strip() for bit in bits]


def read_netlist(path, models):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    statements = text.split(";")
    netlist = Netlist()
    modules = 0
    unknown = collections.Counter()
    for number, statement in enumerate(statements):
        body = statement.strip()
        if not body:
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        words = body.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise ValueError("more than one module, a flat netlist has one")
            continue
        if keyword in ("input", "output", "inout"):
            for name in expand_declaration(words[1] if len(words) > 1 else ""):
                (netlist.inputs if keyword == "input" else netlist.outputs).add(netlist.net(name))
            continue
        if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", body, re.S)
            if not match:
                raise ValueError(f"cannot read {body[:60]!r}")
            netlist.instances.append((ASSIGN, f"assign {match.group(1)}",
                                      {"Y": netlist.net(match.group(1)), "A": netlist.net(match.group(2))}))
            continue
        match = INSTANCE.match(body)
        if not match:
            raise ValueError(f"cannot read statement {number}: {body[:80]!r}")
        cell_name = unescape(match.group(1))
        instance_name = unescape(match.group(2))
        model = models.get(cell_name)
        if model is None:
            unknown[cell_name] += 1
            continue
        # A memory's buses are left unread: its outputs are boundaries of the logic either way.
        pins = {}
        if model.kind != "macro":
            for pin, connected in split_connections(match.group(3), instance_name).items():
                if connected:
                    pins[pin] = netlist.net(connected)
        netlist.instances.append((cell_name, instance_name, pins))
    if unknown:
        raise ValueError("cells with no Liberty model: " + ", ".join(f"{name} ({count})" for name, count in
                                                                      unknown.most_common()))
    if modules != 1:
        raise ValueError("no module")
    return netlist


# Design graph

class Design:
    """Drivers and loads of every net. A driver is a tuple of kind, instance, model, function (or the
    pin of a register, gate or memory), input nets and output net."""

    def __init__(self, netlist, models):
        self.netlist = netlist
        self.names = netlist.net_names
        self.driver = [None] * len(netlist.net_names)
        self.fanout = collections.defaultdict(list)
        self.constant = {CONST0: 0, CONST1: 1}
        self.gates = {}
        self.registers = []
        self.latches = []
        for cell_name, instance_name, pins in netlist.instances:
            if cell_name == ASSIGN:
                self.add_logic(("comb", instance_name, None, lambda v, m: v[0], [pins["A"]], pins["Y"]))
                continue
            model = models[cell_name]
            if model.kind == "comb":
                for pin, (function, used) in model.outputs.items():
                    if pin not in pins:
                        continue
                    missing = [name for name in used if name not in pins]
                    if missing:
                        raise ValueError(f"{instance_name}: inputs {', '.join(missing)} not connected")
                    self.add_logic(("comb", instance_name, model, function, [pins[name] for name in used],
                                    pins[pin]))
            elif model.kind == "flop":
                missing = [name for name in model.clock_pins + model.data_pins if name not in pins]
                state = [(pins[pin], polarity) for pin, polarity in model.state_outputs.items() if pin in pins]
                self.registers.append({"name": instance_name, "model": model, "missing": missing,
                                       "clock": pins.get(model.clock_pins[0]),
                                       "data": [pins.get(name) for name in model.data_pins], "state": state})
                for pin in model.output_pins & set(pins):
                    self.set_driver(pins[pin], ("flop", instance_name, model, pin, [], pins[pin]))
            elif model.kind == "gate":
                gate = {role: pins.get(pin) for role, pin in model.gate_pins.items()}
                self.gates[instance_name] = gate
                if gate["out"] is not None:
                    self.set_driver(gate["out"], ("gate", instance_name, model, "out", [], gate["out"]))
            else:
                if model.kind == "latch":
                    self.latches.append(instance_name)
                for pin in model.output_pins & set(pins):
                    self.set_driver(pins[pin], (model.kind, instance_name, model, pin, [], pins[pin]))

    def add_logic(self, node):
        self.set_driver(node[5], node)
        if not node[4]:
            self.constant[node[5]] = node[3]((), 1)
        for net in node[4]:
            self.fanout[net].append(node)

    def set_driver(self, net, node):
        if net in (CONST0, CONST1):
            raise ValueError(f"{node[1]} drives a constant")
        if self.driver[net] is not None:
            raise ValueError(f"net {self.names[net]} has two drivers, {self.driver[net][1]} and {node[1]}")
        self.driver[net] = node

    def is_comb(self, net):
        node = self.driver[net]
        return node is not None and node[0] == "comb"

    def is_repeater(self, net):
        """Buffer (0) or inverter (1) driving the net, or None."""
        node = self.driver[net]
        if node is None or node[0] != "comb":
            return None
        return 0 if node[2] is None else node[2].is_repeater()

    def order_logic(self):
        """Nets driven by logic, each after the nets it reads."""
        pending = {}
        ready = []
        for net, node in enumerate(self.driver):
            if node is not None and node[0] == "comb":
                pending[net] = sum(1 for source in node[4] if self.is_comb(source))
                if not pending[net]:
                    ready.append(net)
        order = []
        while ready:
            net = ready.pop()
            order.append(net)
            for node in self.fanout[net]:
                pending[node[5]] -= 1
                if not pending[node[5]]:
                    ready.append(node[5])
        if len(order) != len(pending):
            looped = [self.names[net] for net, count in pending.items() if count > 0][:5]
            raise ValueError(f"combinational loop through {', '.join(looped)}")
        self.order = order
        self.rank = {net: position for position, net in enumerate(order)}
        self.repeated = {net for net in order if self.is_repeater(net) is not None}


# Clock tracing

def trace_clock(design, net):
    """The nearest clock gate behind a register's clock pin, the clock's root net, and what stops the trace.

    A gate whose enable is tied high passes the clock as a buffer does.
    """
    gate = None
    seen = set()
    while net not in seen:
        seen.add(net)
        node = design.driver[net]
        if node is None:
            return gate, net, None
        if node[0] == "gate":
            enable = design.gates[node[1]]["enable"]
            if gate is None and design.constant.get(enable) != 1:
                gate = node[1]
            net = design.gates[node[1]]["clock"]
            if net is None:
                return gate, None, f"clock gate {node[1]} has no clock"
            continue
        if design.is_repeater(net) is not None:
            net = node[4][0]
            continue
        return gate, None, f"clock through {node[2].name if node[2] else node[0]} {node[1]}"
    return gate, None, "clock loop"


def enable_root(design, net):
    """A net traced back through buffers and inverters to its source, with the inversion."""
    inverted = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        polarity = design.is_repeater(net)
        if polarity is None:
            break
        inverted ^= polarity
        net = design.driver[net][4][0]
    return net, inverted


# Own-state reach

def own_state_reach(design):
    """For each register, whether its own state reaches its next-state inputs through logic."""
    registers = design.registers
    feedback = [False] * len(registers)
    for first in range(0, len(registers), REACH_CHUNK):
        chunk = registers[first:first + REACH_CHUNK]
        reach = collections.defaultdict(int)
        for offset, register in enumerate(chunk):
            for net, _ in register["state"]:
                reach[net] |= 1 << offset
        for net in design.order:
            value = 0
            for source in design.driver[net][4]:
                value |= reach.get(source, 0)
            if value:
                reach[net] = value
        for offset, register in enumerate(chunk):
            bit = 1 << offset
            if any(net is not None and reach.get(net, 0) & bit for net in register["data"]):
                feedback[first + offset] = True
    return feedback


# Hold conditions

def truth_patterns(count):
    """Each of count variables over all their assignments, and the mask of one function."""
    size = 1 << count
    patterns = []
    for position in range(count):
        block = 1 << position
        pattern = ((1 << block) - 1) << block
        period = block * 2
        while period < size:
            pattern |= pattern << period
            period *= 2
        patterns.append(pattern)
    return patterns, (1 << size) - 1


def fanin_cone(design, roots):
    """Logic nets behind the roots in evaluation order, each net's depth, and the boundary nets."""
    depth = {net: 0 for net in roots}
    queue = collections.deque(roots)
    logic = []
    boundary = []
    while queue:
        net = queue.popleft()
        if net in design.constant:
            continue
        if not design.is_comb(net):
            boundary.append(net)
            continue
        logic.append(net)
        if len(logic) > CONE_NETS:
            return None, depth, boundary
        for source in design.driver[net][4]:
            if source not in depth:
                depth[source] = depth[net] + 1
                queue.append(source)
    logic.sort(key=design.rank.__getitem__)
    return logic, depth, boundary


def evaluate(design, logic, leaves):
    """Truth tables of the logic nets over the leaves."""
    patterns, mask = truth_patterns(len(leaves))
    values = dict(zip(leaves, patterns))
    for net in logic:
        node = design.driver[net]
        inputs = []
        for source in node[4]:
            value = values.get(source)
            if value is None:
                value = mask if design.constant[source] else 0
            inputs.append(value)
        values[net] = node[3](inputs, mask) & mask
    return values, mask


def hold_set(register, values, mask):
    """Where the next state equals the present state, and the present state."""
    state_net, polarity = register["state"][0]
    present = values[state_net] ^ (mask if polarity else 0)
    after = register["model"].next_state([values[net] for net in register["data"]], mask) & mask
    return mask & ~(after ^ present), present


def forces(condition, change, present, mask):
    """A condition forces a hold when the register never changes under it. It must leave the present
    value free, or it only restates a value that the register holds (the next state itself, say)."""
    return not (condition & change) and condition & present and condition & ~present & mask


def forcing_literals(nets, values, mask, hold, present, skip):
    """Net values under which the next state always equals the present state."""
    change = mask & ~hold
    found = []
    for net in nets:
        if net in skip or net not in values:
            continue
        pattern = values[net]
        if forces(pattern, change, present, mask):
            found.append((net, 1))
        if forces(~pattern & mask, change, present, mask):
            found.append((net, 0))
    return found


def forcing_pairs(nets, values, mask, hold, present, skip):
    """Pairs of net values that force a hold, as an enable beside a synchronous reset does.

    A pair whose complement also forces a hold is the equality of two nets, as at an adder bit whose
    operand and carry are equal, and is left out.
    """
    change = mask & ~hold
    candidates = [net for net in nets if net not in skip and net in values]
    forcing = set()
    for first, net_a in enumerate(candidates):
        for value_a in (0, 1):
            side = values[net_a] if value_a else ~values[net_a] & mask
            if not (side & change):
                continue
            for net_b in candidates[first + 1:]:
                for value_b in (0, 1):
                    pattern = values[net_b] if value_b else ~values[net_b] & mask
                    if forces(side & pattern, change, present, mask):
                        forcing.add(((net_a, value_a), (net_b, value_b)))
    return [((net_a, value_a), (net_b, value_b)) for (net_a, value_a), (net_b, value_b) in sorted(forcing)
            if ((net_a, 1 - value_a), (net_b, 1 - value_b)) not in forcing]


def loop_nets(design, state_nets):
    """Nets that the register's state reaches through logic, within a bound."""
    reached = set()
    frontier = list(state_nets)
    for _ in range(LOOP_DEPTH):
        following = []
        for net in frontier:
            for node in design.fanout.get(net, ()):
                if node[5] not in reached:
                    reached.add(node[5])
                    following.append(node[5])
        frontier = following
        if not frontier or len(reached) > LOOP_NETS:
            break
    return reached


def cut_leaves(design, roots, inside):
    """Logic and leaves of the cut that holds the inside nets, with buffers and inverters always inside,
    so that a signal and its complement are one leaf."""
    logic, leaves = [], []
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen or net in design.constant:
            continue
        seen.add(net)
        if design.is_comb(net) and (net in inside or net in design.repeated):
            logic.append(net)
            stack.extend(design.driver[net][4])
        else:
            leaves.append(net)
    logic.sort(key=design.rank.__getitem__)
    return logic, leaves


def cut_search(design, register, logic_cone, depth):
    """Forcing literals and pairs over cuts near the next state, found by two ways of growing a cut: all
    logic to a depth, and the paths from the state widened level by level."""
    state_nets = {net for net, _ in register["state"]}
    roots = [net for net in register["data"] if net is not None]
    found = {}
    pairs = []

    def search(inside):
        logic, leaves = cut_leaves(design, roots, inside)
        if len(leaves) > MAX_LEAVES:
            return None
        if not state_nets & set(leaves):
            return leaves
        values, mask = evaluate(design, logic, leaves)
        hold, present = hold_set(register, values, mask)
        for literal in forcing_literals(leaves, values, mask, hold, present, state_nets):
            found.setdefault(literal, depth.get(literal[0], 0))
        for pair in forcing_pairs(leaves, values, mask, hold, present, state_nets):
            if pair not in pairs:
                pairs.append(pair)
        return leaves

    # all logic to a depth
    for level in range(MAX_LEVELS + 1):
        if search({net for net in logic_cone if depth[net] <= level}) is None:
            break

    # the paths from the state, then one more level of logic at a time
    reached = loop_nets(design, state_nets)
    inside = set()
    stack = [net for net in roots if net in reached]
    while stack:
        net = stack.pop()
        if net in inside or not design.is_comb(net):
            continue
        inside.add(net)
        stack.extend(source for source in design.driver[net][4] if source in reached)
    for level in range(MAX_LEVELS + 1):
        leaves = search(inside)
        if leaves is None:
            break
        grown = set(inside)
        count = len(leaves)
        known = set(leaves)
        for net in sorted(leaves, key=lambda net: depth.get(net, 0)):
            if not design.is_comb(net) or net in state_nets:
                continue
            added = {source for source in design.driver[net][4]
                     if source not in design.constant and source not in known}
            if count - 1 + len(added) <= MAX_LEAVES:
                grown.add(net)
                known.update(added)
                count += len(added) - 1
        if grown == inside:
            break
        inside = grown
    return found, pairs


def hold_condition(design, register, simulation):
    """The verdict on one register with a path from its state to its next state."""
    state_nets = {net for net, _ in register["state"]}
    roots = [net for net in register["data"] if net is not None]
    logic, depth, boundary = fanin_cone(design, roots)
    if logic is None:
        return {"verdict": "undecided", "reason": f"its next state has more than {CONE_NETS} nets of logic"}
    candidates = [net for net in logic + boundary if net not in state_nets]
    near = [net for net in candidates if depth[net] <= PAIR_DEPTH]

    # exact, over the boundary of the whole cone
    if len(boundary) <= EXACT_LEAVES:
        values, mask = evaluate(design, logic, boundary)
        hold, present = hold_set(register, values, mask)
        if not hold:
            return {"verdict": "loads", "reason": "never holds its value"}
        literals = forcing_literals(candidates, values, mask, hold, present, state_nets)
        if literals:
            return {"verdict": "enabled", "literals": {literal: depth[literal[0]] for literal in literals}}
        pairs = forcing_pairs(near, values, mask, hold, present, state_nets)
        if pairs:
            return {"verdict": "enabled", "pairs": pairs}
        return {"verdict": "loads", "reason": "no net or pair of nets forces a hold (exact)"}

    # sound but partial: cuts near the next state
    found, pairs = cut_search(design, register, logic, depth)
    if found:
        return {"verdict": "enabled", "literals": found}
    if pairs:
        return {"verdict": "enabled", "pairs": pairs}

    # no enable found: refute every net of the cone by simulated patterns
    values, mask = simulation
    hold, present = hold_set(register, values, mask)
    if hold == mask:
        return {"verdict": "undecided", "reason": "held its value in every simulated pattern"}
    survivors = forcing_literals(candidates, values, mask, hold, present, state_nets)
    if survivors:
        net, value = min(survivors, key=lambda literal: depth[literal[0]])
        return {"verdict": "undecided", "reason": "no net forces a hold within the cut, and simulation leaves "
                                                  "some nets unrefuted", "example": f"{design.names[net]}={value}"}
    return {"verdict": "loads", "reason": "no net forces a hold (refuted by simulation), nor a pair within the cut"}


def simulate(design, seed):
    """Random patterns at every register, memory and input, through all the logic."""
    generator = random.Random(seed)
    width = SIMULATED
    mask = (1 << width) - 1
    values = [0] * len(design.names)
    for net in range(len(values)):
        if net in design.constant:
            values[net] = mask if design.constant[net] else 0
        elif not design.is_comb(net):
            # one third each at a 1 probability of 1/2, 1/4 and 3/4, for rare decodes
            third = width // 3
            even = generator.getrandbits(third)
            low = generator.getrandbits(third) & generator.getrandbits(third)
            high = generator.getrandbits(width - 2 * third) | generator.getrandbits(width - 2 * third)
            values[net] = even | low << third | high << 2 * third
    for net in design.order:
        node = design.driver[net]
        values[net] = node[3]([values[source] for source in node[4]], mask) & mask
    return dict(enumerate(values)), mask


# Banks

def expand_literal(design, net, value, memo={}):
    """Input values that a cell's output value stands for, when they form a cube."""
    key = (net, value)
    if key in memo:
        return memo[key]
    memo[key] = None
    node = design.driver[net]
    if node is None or node[0] != "comb" or not node[4] or len(node[4]) > 6:
        return None
    patterns, mask = truth_patterns(len(node[4]))
    function = node[3](patterns, mask) & mask
    onset = function if value else ~function & mask
    if not onset:
        return None
    fixed = []
    for source, pattern in zip(node[4], patterns):
        if not (onset & ~pattern):
            fixed.append((source, 1))
        elif not (onset & pattern):
            fixed.append((source, 0))
    if not fixed or bin(onset).count("1") != 1 << (len(node[4]) - len(fixed)):
        return None
    memo[key] = fixed
    return fixed


def cube_of(design, literals):
    """A hold condition as a cube over the nets behind buffers, inverters and AND-like cells."""
    cube = {}
    pending = list(literals)
    while pending:
        net, value = pending.pop()
        root, inverted = enable_root(design, net)
        value ^= inverted
        expanded = expand_literal(design, root, value)
        if expanded and len(cube) + len(pending) + len(expanded) <= MAX_CUBE:
            pending.extend(expanded)
            continue
        if cube.get(root, value) != value:
            return None
        cube[root] = value
    return tuple(sorted(cube.items(), key=lambda item: design.names[item[0]]))


def net_label(design, net):
    """A net by the register that drives it, as written in the RTL, and whether the net is its complement."""
    node = design.driver[net]
    if node is not None and node[0] == "flop" and node[3] in node[2].written:
        return re.sub(r"\$[^.\[\]]*$", "", node[1]), node[2].written[node[3]]
    return design.names[net], 0


def load_condition(design, cube):
    """When a bank with this hold cube loads: any of its literals false."""
    terms = []
    for net, value in cube:
        label, inverted = net_label(design, net)
        terms.append(f"{'!' if value ^ inverted else ''}{label}")
    return " | ".join(terms)


def base_name(name):
    name = re.sub(r"\$[^.\[\]]*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def bank_name(names):
    """The registers' common name: their shared prefix and the distinct rest."""
    bases = collections.Counter(base_name(name) for name in names)
    common = [base for base, _ in bases.most_common()]
    if len(common) == 1:
        return common[0]
    parts = [base.split(".") for base in common]
    prefix = []
    for words in zip(*parts):
        if len(set(words)) != 1:
            break
        prefix.append(words[0])
    rest = [".".join(words[len(prefix):]) for words in parts]
    shown = ",".join(rest[:3]) + (f",+{len(rest) - 3}" if len(rest) > 3 else "")
    return ".".join(prefix + [f"{{{shown}}}"])


def classify(design):
    """Gate and verdict of every register."""
    registers = design.registers
    for register in registers:
        register["gate"], register["clock_problem"] = None, None
        if register["missing"]:
            register["clock_problem"] = "pins " + ", ".join(register["missing"]) + " open"
            continue
        gate, root, problem = trace_clock(design, register["clock"])
        if problem is None and root not in design.netlist.inputs:
            problem = f"clock from the undriven net {design.names[root]}"
        register["gate"], register["clock_problem"] = gate, problem
    gated = sum(1 for register in registers if register["gate"])
    say(f"clocks traced: {gated} registers behind a clock gate, {len(registers) - gated} on the clock port "
        f"({elapsed()})")

    feedback = own_state_reach(design)
    looped = sum(feedback)
    say(f"{looped} registers read their own state, {len(registers) - looped} do not ({elapsed()})")

    simulation = simulate(design, SEED)
    say(f"simulated {SIMULATED} random patterns through the logic ({elapsed()})")
    searched = 0
    for register, loops in zip(registers, feedback):
        if register["missing"] or not register["state"]:
            register["verdict"] = {"verdict": "undecided", "reason": "pins of the register are open"}
        elif not loops:
            constant = all(net in design.constant for net in register["data"])
            register["verdict"] = {"verdict": "loads", "reason": "constant next state" if constant
                                   else "next state does not read its own state"}
        else:
            register["verdict"] = hold_condition(design, register, simulation)
            searched += 1
            if searched % 200 == 0:
                say(f"hold conditions: {searched} of {looped} ({elapsed()})")
    say(f"hold conditions: {searched} searched ({elapsed()})")


def group(design):
    """Banks of registers: one for each clock gate, and one for each hold condition of ungated registers.

    Each hold condition becomes a cube over the nets behind buffers, inverters and AND-like cells, and a
    register joins the bank of its cube that the most registers share.
    """
    shares = collections.Counter()
    for register in design.registers:
        verdict = register["verdict"]
        conditions = [((literal,), level) for literal, level in verdict.get("literals", {}).items()]
        conditions += [(pair, MAX_LEVELS + 1) for pair in verdict.get("pairs", [])]
        candidates = {}
        for literals, level in conditions:
            cube = cube_of(design, literals)
            if cube is not None:
                candidates[cube] = min(level, candidates.get(cube, level))
        verdict["candidates"] = candidates
        shares.update(candidates)

    banks = collections.defaultdict(list)
    for register in design.registers:
        verdict = register["verdict"]
        if register["gate"]:
            banks[("gate", register["gate"])].append(register)
        elif verdict["candidates"]:
            cube = max(verdict["candidates"].items(),
                       key=lambda item: (shares[item[0]], -item[1], -len(item[0]),
                                         [design.names[net] for net, _ in item[0]]))[0]
            verdict["enable"] = cube
            banks[("hold", cube)].append(register)
        elif verdict["verdict"] == "enabled":
            verdict["verdict"] = "undecided"
            verdict["reason"] = "every hold condition found contradicts itself"

    rows = []
    for (kind, key), members in banks.items():
        names = [register["name"] for register in members]
        if kind == "gate":
            enable = design.gates[key]["enable"]
            condition = load_condition(design, ((enable, 0),)) if enable is not None else "(open)"
            gate = re.sub(r"\.u_cell$", "", key)
        else:
            condition, gate = load_condition(design, key), "none"
        rows.append({"bank": bank_name(names), "width": len(members), "enable": condition, "gate": gate,
                     "members": names})
    rows.sort(key=lambda row: (row["gate"] != "none", -row["width"], row["bank"]))
    return rows


def table(rows):
    lines = [f"{'bank':56}  {'width':>5}  {'enable (loads when)':48}  gate"]
    for row in rows:
        lines.append(f"{row['bank']:56}  {row['width']:5d}  {row['enable']:48}  {row['gate']}")
    return lines


def write_report(path, netlist_path, min_width, summary, rows, design):
    registers = design.registers
    with open(path, "w") as report:
        report.write(f"Register clock gating\n\nnetlist {netlist_path}\nnarrowest bank to gate {min_width}\n\n")
        report.write("\n".join(summary) + "\n")
        report.write("\nEnabled banks\n\n" + "\n".join(table(rows)) + "\n")
        report.write("\nRegisters of the banks without a clock gate\n\n")
        for row in rows:
            if row["gate"] == "none":
                report.write(f"{row['bank']} ({row['width']}, {row['enable']}): {' '.join(row['members'])}\n")
        report.write("\nRegisters on the clock port\n\n")
        for register in registers:
            if register["gate"]:
                continue
            verdict = register["verdict"]
            if "enable" in verdict:
                detail = "loads when " + load_condition(design, verdict["enable"])
            else:
                detail = verdict["reason"] + (f" ({verdict['example']})" if "example" in verdict else "")
            report.write(f"{register['name']}: {verdict['verdict']}, {detail}\n")
        report.write("\nClock problems\n\n")
        for register in registers:
            if register["clock_problem"]:
                report.write(f"{register['name']}: {register['clock_problem']}\n")
        report.write("\nLatches, not checked\n\n")
        for name in design.latches:
            report.write(name + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist, before scan")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that synthesis reads")
    parser.add_argument("--min-width", type=int, default=MIN_WIDTH, help="narrowest bank that must be gated")
    parser.add_argument("--report", required=True, help="full report")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            count = read_liberty(path, cells)
            say(f"read {count} cells from {path.rsplit('/', 1)[-1]} ({elapsed()})")
        models = {name: Model(cell) for name, cell in cells.items()}
        kinds = collections.Counter(model.kind for model in models.values())
        say("cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

        netlist = read_netlist(args.netlist, models)
        say(f"read {len(netlist.instances)} instances and {len(netlist.net_names)} nets ({elapsed()})")
        design = Design(netlist, models)
        design.order_logic()
        say(f"{len(design.registers)} registers, {len(design.gates)} clock gates, {len(design.order)} logic "
            f"nets, {len(design.latches)} latches ({elapsed()})")

        classify(design)
        rows = group(design)
    except (OSError, ValueError) as error:
        say(f"FAIL cannot check: {error}")
        sys.exit(1)

    # summary
    registers = design.registers
    failing = [row for row in rows if row["width"] >= args.min_width and row["gate"] == "none"]
    narrow = [row for row in rows if row["width"] < args.min_width]
    undecided = [register for register in registers if register["verdict"]["verdict"] == "undecided"]
    clock_problems = [register for register in registers if register["clock_problem"]]
    summary = [f"{len(rows)} enabled banks: {sum(1 for row in rows if row['gate'] != 'none')} behind a clock gate, "
               f"{sum(1 for row in rows if row['gate'] == 'none')} without",
               f"enabled banks of {args.min_width} or more registers without a clock gate: {len(failing)}"]
    if failing:
        summary += table(failing)
    summary.append(f"narrower enabled registers (banks under {args.min_width}): "
                   f"{sum(row['width'] for row in narrow)} in {len(narrow)} banks, "
                   f"{sum(row['width'] for row in narrow if row['gate'] == 'none')} of them without a gate")
    loads = collections.Counter(register["verdict"]["reason"] for register in registers
                                if register["verdict"]["verdict"] == "loads" and not register["gate"])
    for reason, count in sorted(loads.items()):
        summary.append(f"registers on the clock port with no enable: {count} ({reason})")
    summary.append(f"undecided registers: {len(undecided)}")
    for reason, count in collections.Counter(register["verdict"]["reason"] for register in undecided).most_common():
        summary.append(f"  {count}: {reason}")
    summary.append(f"registers whose clock is neither the clock port nor a clock gate: {len(clock_problems)}")
    summary.append(f"latches, not checked: {len(design.latches)}")
    for line in summary:
        say(line)
    write_report(args.report, args.netlist, args.min_width, summary, rows, design)
    say(f"report written to {args.report} ({elapsed()})")

    # verdict
    if failing:
        for row in failing:
            say(f"FAIL {row['bank']}: {row['width']} registers load when {row['enable']}, with no clock gate")
        sys.exit(1)
    say(f"PASS every enabled bank of {args.min_width} or more registers has a clock gate "
        f"({len(undecided)} undecided registers listed in the report)")


if __name__ == "__main__":
    main()
