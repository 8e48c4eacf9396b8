#!/usr/bin/env python3
"""LVS netlist against the layout"""

import argparse
import collections
import re
import sys
import time

STARTED = time.monotonic()
PORT = ""
SUPPLY_USES = ("POWER", "GROUND")
MISSING = "instance missing from the netlist"
EXTRA = "instance not in the layout"
CELL = "cell differs"
MOVED = "pin on a different net"
OPEN_NETLIST = "pin unconnected in the netlist"
OPEN_LAYOUT = "pin unconnected in the layout"
NO_PIN = "pin not on the cell"
SHORTED = "pin on two nets"
SUPPLY_OPEN = "supply pin open on both sides"
KINDS = (MISSING, EXTRA, CELL, MOVED, OPEN_NETLIST, OPEN_LAYOUT, NO_PIN, SHORTED, SUPPLY_OPEN)


class ParseError(Exception):
    pass


def say(text):
    print(f"check_lvs_netlist: {text}", flush=True)


def progress(text):
    say(f"{text} ({time.monotonic() - STARTED:.1f} s)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def terminal_name(terminal):
    instance, pin = terminal
    return f"port {pin}" if instance == PORT else f"{instance}/{pin}"


# LEF views

def read_lefs(paths):
    """Pins of every MACRO with their USE, SIGNAL where the LEF gives none."""
    cells = {}
    for path in paths:
        macro = pin = skip = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if skip:
                    if words[:2] == ["END", skip]:
                        skip = None
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    skip = "PROPERTYDEFINITIONS"
                elif macro is None and words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    if macro in cells:
                        raise ParseError(f"{path}:{number}: MACRO {macro} is defined twice")
                    cells[macro] = {}
                elif macro and pin is None and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    cells[macro][pin] = "SIGNAL"
                elif pin and words[0] == "USE" and len(words) > 1:
                    cells[macro][pin] = words[1].rstrip(";")
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif macro and pin is None and words[:2] == ["END", macro]:
                    macro = None
        if macro or pin:
            raise ParseError(f"{path}: MACRO {macro} or PIN {pin} has no END")
    return cells


def bus_pins(pins):
    """Bus pins of a cell, each as its bit indices from the most significant down."""
    buses = collections.defaultdict(list)
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
    return {base: sorted(bits, reverse=True) for base, bits in buses.items()}


# layout

class Layout:
    def __init__(self):
        self.design = None
        self.components = {}
        self.net_of = {}
        self.nets = {}
        self.special = set()
        self.pin_nets = {}
        self.wildcards = []
        self.supply_pins = 0
        self.conflicts = []
        self.unknown_pins = []

    def connect(self, terminal, net):
        other = self.net_of.get(terminal)
        if other is None:
            self.net_of[terminal] = net
            self.nets[net].append(terminal)
        elif other != net:
            self.conflicts.append((terminal, other, net))


def read_def(path, cells):
    """Components, ports and the pins of every net and supply net of a DEF."""
    layout = Layout()
    declared = {}
    counted = collections.Counter()
    section = None
    statement = []
    net = None
    state = None
    options = False
    terminal = []

    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue

            # skip wiring and properties once a net's connections have been read
            if state == "skip":
                if ";" not in words:
                    continue
                words = words[words.index(";") + 1:]
                state = None
                if not words:
                    continue

            if section is None or (state is None and not statement and words[0] == "END"):
                if words[0] == "DESIGN" and len(words) > 1 and section is None:
                    layout.design = unescape(words[1])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                continue

            if section in ("COMPONENTS", "PINS"):
                statement += words
                while ";" in statement:
                    end = statement.index(";")
                    body, statement = statement[:end], statement[end + 1:]
                    if not body:
                        continue
                    if body[0] != "-" or len(body) < 3:
                        raise ParseError(f"{path}:{number}: cannot read {section} statement {' '.join(body[:4])}")
                    counted[section] += 1
                    name = unescape(body[1])
                    if section == "COMPONENTS":
                        if name in layout.components:
                            raise ParseError(f"{path}:{number}: component {name} is listed twice")
                        layout.components[name] = unescape(body[2])
                    else:
                        for index in range(2, len(body) - 2):
                            if body[index] == "+" and body[index + 1] == "NET":
                                layout.pin_nets[name] = unescape(body[index + 2])
                continue

            # connections of a net or supply net, up to the first option or the end
            for word in words:
                if state is None:
                    if word != "-":
                        raise ParseError(f"{path}:{number}: expected a net, found '{word}'")
                    state = "name"
                elif state == "name":
                    net = unescape(word)
                    if net in layout.nets:
                        raise ParseError(f"{path}:{number}: net {net} is listed twice")
                    layout.nets[net] = []
                    if section == "SPECIALNETS":
                        layout.special.add(net)
                    counted[section] += 1
                    state = "connections"
                elif state == "connections":
                    if word == "(":
                        state = "terminal"
                        options = False
                        terminal = []
                    elif word == "+":
                        state = "skip"
                    elif word == ";":
                        state = None
                    elif word == "MUSTJOIN":
                        raise ParseError(f"{path}:{number}: MUSTJOIN in net {net} is not supported")
                    else:
                        raise ParseError(f"{path}:{number}: unexpected '{word}' in the connections of {net}")
                elif state == "terminal":
                    if word == ")":
                        if len(terminal) < 2:
                            raise ParseError(f"{path}:{number}: incomplete connection in net {net}")
                        add_connection(layout, net, unescape(terminal[0]), unescape(terminal[1]))
                        state = "connections"
                    elif word == "+" or options:
                        options = True
                    else:
                        terminal.append(word)
                elif state == "skip":
                    if word == ";":
                        state = None

    if section or statement or state:
        raise ParseError(f"{path}: ends inside {section or 'a statement'}")
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in declared:
            raise ParseError(f"{path}: no {name} section")
    for name, count in declared.items():
        if counted[name] != count:
            raise ParseError(f"{path}: {name} declares {count} but lists {counted[name]}")

    # supply connections such as ( * VDD ), by the pins of each component's cell
    unknown = sorted({master for master in layout.components.values() if master not in cells})
    if unknown:
        raise ParseError(f"no LEF view of {len(unknown)} layout cells: {', '.join(unknown[:5])}")
    by_master = collections.defaultdict(list)
    for name, master in layout.components.items():
        by_master[master].append(name)
    for net, pin in layout.wildcards:
        for master, names in by_master.items():
            if pin in cells[master]:
                for name in names:
                    layout.connect((name, pin), net)
                if cells[master][pin] in SUPPLY_USES:
                    layout.supply_pins += len(names)

    # ports, from the nets and from PINS
    for pin, net in layout.pin_nets.items():
        if net not in layout.nets:
            raise ParseError(f"{path}: pin {pin} names net {net}, which no NETS or SPECIALNETS lists")
        layout.connect((PORT, pin), net)

    for terminal in list(layout.net_of):
        instance, pin = terminal
        if instance != PORT and pin not in cells[layout.components[instance]]:
            layout.unknown_pins.append((terminal, layout.components[instance], "layout"))
    return layout


def add_connection(layout, net, instance, pin):
    if instance == "*":
        layout.wildcards.append((net, pin))
    elif instance == "PIN":
        layout.connect((PORT, pin), net)
    elif instance not in layout.components:
        raise ParseError(f"net {net} connects {instance}/{pin}, and no component is named {instance}")
    else:
        layout.connect((instance, pin), net)


# netlist

TOKEN = re.compile(r"""(?:\s+|//[^\n]*|/\*.*?\*/)*(
    \\\S+
  | [A-Za-z_][A-Za-z0-9_$]*
  | \d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+
  | \d+
  | [()\[\]{},;.:=\#]
  | \S)""", re.X | re.S)
END, ESCAPED, NAME, NUMBER, SYMBOL, OTHER = range(6)
KIND = {"\\": ESCAPED, "_": NAME, "'": NUMBER}
KIND.update((char, NAME) for char in "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ")
KIND.update((char, NUMBER) for char in "0123456789")
KIND.update((char, SYMBOL) for char in "()[]{},;.:=#")
CHUNK = 1 << 22
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
UNSUPPORTED = {"reg", "tri", "tri0", "tri1", "wand", "wor", "supply0", "supply1", "parameter",
               "localparam", "defparam", "always", "initial", "specify", "generate", "function",
               "task", "integer", "real", "primitive", "macromodule", "buf", "not", "and", "or", "signed"}
CONSTANT = "constant "


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.scalars = set()
        self.implicit = set()
        self.assigns = []
        self.instances = {}


class NetlistParser:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.text = source.read()
        self.chunks = self.split()
        self.bounds = (0, 0)
        self.tokens = []
        self.index = 0
        self.advance()

    def split(self):
        """Stretches of the text that end at a line end outside a block comment."""
        start = 0
        size = len(self.text)
        while start < size:
            end = self.text.find("\n", start + CHUNK)
            end = size if end < 0 else end + 1
            while end < size and self.text.rfind("/*", start, end) > self.text.rfind("*/", start, end):
                close = self.text.find("*/", end)
                end = self.text.find("\n", close) if close >= 0 else -1
                end = size if end < 0 else end + 1
            yield start, end
            start = end

    def advance(self):
        self.index += 1
        while self.index >= len(self.tokens):
            bounds = next(self.chunks, None)
            if bounds is None:
                self.kind, self.value = END, ""
                return
            self.bounds = bounds
            self.tokens = TOKEN.findall(self.text, *bounds)
            self.index = 0
        self.value = self.tokens[self.index]
        self.kind = KIND.get(self.value[0], OTHER)

    def mark(self):
        return self.bounds, self.index

    def fail(self, text, mark=None):
        bounds, index = mark or self.mark()
        offset = bounds[1]
        for number, match in enumerate(TOKEN.finditer(self.text, *bounds)):
            if number == index:
                offset = match.start(1)
                break
        line = self.text.count("\n", 0, offset) + 1
        raise ParseError(f"{self.path}:{line}: {text}")

    def take(self, symbol=None):
        value = self.value
        if self.kind == END:
            self.fail("unexpected end of file")
        if self.kind == OTHER:
            self.fail(f"cannot read '{value}'")
        if symbol is not None and value != symbol:
            self.fail(f"expected '{symbol}', found '{value}'")
        self.advance()
        return value

    def identifier(self):
        if self.kind == ESCAPED:
            return self.take()[1:]
        if self.kind == NAME and self.value not in KEYWORDS:
            return self.take()
        self.fail(f"expected a name, found '{self.value}'")

    def integer(self):
        if self.kind != NUMBER or not self.value.isdigit():
            self.fail(f"expected an integer, found '{self.value}'")
        return int(self.take())

    def modules(self):
        found = {}
        while self.kind != END:
            if self.value != "module":
                self.fail(f"expected 'module', found '{self.value}'")
            module = self.module()
            if module.name in found:
                self.fail(f"module {module.name} is defined twice")
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.value == "#":
            self.fail("module parameters are not supported")
        if self.value == "(":
            self.take("(")
            while self.value != ")":
                if self.value in ("input", "output", "inout"):
                    self.fail("ANSI port declarations are not supported")
                module.ports.append(self.identifier())
                if self.value != ")":
                    self.take(",")
            self.take(")")
        self.take(";")

        while self.value != "endmodule":
            if self.kind == END:
                self.fail(f"module {module.name} has no endmodule")
            word = self.value
            if self.kind == NAME and word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif self.kind == NAME and word == "assign":
                self.assign(module)
            elif self.kind == NAME and word in UNSUPPORTED:
                self.fail(f"'{word}' is not supported in a structural netlist")
            elif self.kind in (NAME, ESCAPED):
                self.instances(module)
            else:
                self.fail(f"cannot read '{word}' in module {module.name}")
        self.take("endmodule")

        for port in module.ports:
            if port not in module.directions:
                self.fail(f"port {port} of module {module.name} has no direction")
        scalars = module.scalars | module.implicit
        for name, (high, low) in module.ranges.items():
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                if f"{name}[{index}]" in scalars:
                    self.fail(f"{name}[{index}] names both a bit of bus {name} and a net of its own")
        return module

    def declaration(self, module):
        direction = self.take()
        if direction != "wire" and self.value == "wire":
            self.take()
        if self.kind == NAME and self.value in UNSUPPORTED:
            self.fail(f"'{self.value}' is not supported in a structural netlist")
        span = self.span() if self.value == "[" else None
        while True:
            name = self.identifier()
            known = module.ranges.get(name, "scalar" if name in module.scalars else None)
            if known is not None and known != (span or "scalar"):
                self.fail(f"{name} is declared again with another width")
            if span:
                module.ranges[name] = span
            else:
                module.scalars.add(name)
            if direction != "wire":
                if name in module.directions:
                    self.fail(f"port {name} has two directions")
                if name not in module.ports:
                    self.fail(f"{name} has a direction but is not a port of module {module.name}")
                module.directions[name] = direction
            if self.value == "=":
                self.fail("net declaration assignments are not supported")
            if self.value == ";":
                break
            self.take(",")
        self.take(";")

    def span(self):
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def assign(self, module):
        self.take("assign")
        while True:
            start = self.mark()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.fail(f"assign of {len(right)} bits to {len(left)} bits", start)
            if any(bit.startswith(CONSTANT) for bit in left):
                self.fail("assign to a constant", start)
            module.assigns += zip(left, right)
            if self.value == ";":
                break
            self.take(",")
        self.take(";")

    def instances(self, module):
        cell = self.identifier()
        if self.value == "#":
            self.fail(f"parameters on an instance of {cell} are not supported")
        while True:
            position = self.mark()
            name = self.identifier()
            if self.value == "[":
                self.fail(f"instance array {name} is not supported")
            if name in module.instances:
                self.fail(f"instance {name} is defined twice")
            self.take("(")
            pins = []
            while self.value != ")":
                if self.value != ".":
                    self.fail(f"connections by position on {name} are not supported")
                self.take(".")
                pin = self.identifier()
                self.take("(")
                bits = [] if self.value == ")" else self.expression(module)
                self.take(")")
                pins.append((pin, bits))
                if self.value != ")":
                    self.take(",")
            self.take(")")
            module.instances[name] = (cell, pins, position)
            if self.value == ";":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        """Bits of an expression, the most significant first."""
        if self.value == "{":
            self.take("{")
            if self.kind == NUMBER and self.value.isdigit():
                count = self.integer()
                self.take("{")
                bits = self.concatenation(module)
                self.take("}")
                return bits * count
            return self.concatenation(module)
        if self.kind == NUMBER:
            return self.constant(self.take())
        name = self.identifier()
        if self.value == "[":
            if name not in module.ranges:
                self.fail(f"bit select of {name}, which is not a declared bus")
            high, low = module.ranges[name]
            self.take("[")
            first = last = self.integer()
            if self.value == ":":
                self.take(":")
                last = self.integer()
            self.take("]")
            for index in (first, last):
                if not min(high, low) <= index <= max(high, low):
                    self.fail(f"bit {index} lies outside {name}[{high}:{low}]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name not in module.scalars:
            module.implicit.add(name)
        return [name]

    def concatenation(self, module):
        bits = self.expression(module)
        while self.value == ",":
            self.take(",")
            bits += self.expression(module)
        self.take("}")
        return bits

    def constant(self, text):
        match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
        if not match or not match.group(1):
            self.fail(f"unsized constant {text} has no definite width")
        width = int(match.group(1))
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower().replace("?", "z")
        if base == "d":
            if not digits.isdigit():
                self.fail(f"cannot read constant {text}")
            bits = bin(int(digits))[2:]
        else:
            size = {"b": 1, "o": 3, "h": 4}[base]
            bits = ""
            for digit in digits:
                if digit in "xz":
                    bits += digit * size
                elif int(digit, 16) >= 1 << size:
                    self.fail(f"cannot read constant {text}")
                else:
                    bits += format(int(digit, 16), f"0{size}b")
        pad = bits[0] if bits[0] in "xz" else "0"
        bits = bits.rjust(width, pad)[-width:]
        return [CONSTANT + bit for bit in bits]


class Netlist:
    def __init__(self):
        self.instances = {}
        self.net_of = {}
        self.nets = collections.defaultdict(list)
        self.names = {}
        self.ports = 0
        self.implicit = set()
        self.conflicts = []
        self.unknown_pins = []

    def connect(self, terminal, net):
        other = self.net_of.get(terminal)
        if other is None:
            self.net_of[terminal] = net
            self.nets[net].append(terminal)
        elif other != net:
            self.conflicts.append((terminal, other, net))


def read_netlist(path, top, cells):
    parser = NetlistParser(path)
    modules = parser.modules()
    if top not in modules:
        raise ParseError(f"{path}: no module {top}")
    if len(modules) > 1:
        others = sorted(set(modules) - {top})
        raise ParseError(f"{path}: modules other than {top} ({', '.join(others[:3])}); the netlist must be flat")
    module = modules[top]

    # nets joined by assigns, each named by one of its names
    parent = {}

    def find(name):
        root = name
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(name, name) != root:
            parent[name], name = root, parent[name]
        return root

    for left, right in module.assigns:
        left, right = find(left), find(right)
        if left != right:
            if right.startswith(CONSTANT) and left.startswith(CONSTANT):
                raise ParseError(f"{path}: an assign joins constants {left} and {right}")
            if left.startswith(CONSTANT):
                left, right = right, left
            parent[left] = right

    netlist = Netlist()
    netlist.implicit = module.implicit
    for name in list(parent):
        netlist.names.setdefault(find(name), set()).add(name)

    # ports
    for port in module.ports:
        if port in module.ranges:
            high, low = module.ranges[port]
            step = -1 if high >= low else 1
            bits = [f"{port}[{index}]" for index in range(high, low + step, step)]
        else:
            bits = [port]
        for bit in bits:
            netlist.connect((PORT, bit), find(bit))
            netlist.ports += 1

    # instance pins, bus pins bit by bit in the order of the cell's LEF
    unknown = collections.defaultdict(list)
    buses = {}
    for name, (cell, pins, position) in module.instances.items():
        netlist.instances[name] = cell
        if cell not in cells:
            unknown[cell].append(name)
            continue
        if cell not in buses:
            buses[cell] = bus_pins(cells[cell])
        seen = set()
        for pin, bits in pins:
            if pin in seen:
                parser.fail(f"pin {pin} of {name} is connected twice", position)
            seen.add(pin)
            if not bits:
                continue
            if pin in cells[cell]:
                names = [pin]
            elif pin in buses[cell]:
                names = [f"{pin}[{index}]" for index in buses[cell][pin]]
            else:
                netlist.unknown_pins.append(((name, pin), cell, "netlist"))
                continue
            if len(names) != len(bits):
                parser.fail(f"pin {pin} of {name} ({cell}) is {len(names)} bits wide, its connection {len(bits)}",
                            position)
            for bit_pin, bit in zip(names, bits):
                netlist.connect((name, bit_pin), find(bit))
    if unknown:
        cell = sorted(unknown)[0]
        raise ParseError(f"no LEF view of {len(unknown)} netlist cells, such as {cell} ({unknown[cell][0]})")
    return netlist


# comparison

def pair_nets(layout, netlist):
    """Pair each layout net with at most one netlist net: same pins first, then same name, then
    the most pins in common. Constants pair with nothing."""
    pairs = {}
    taken = set()
    by_pins = {}
    for net, terminals in netlist.nets.items():
        if terminals and not net.startswith(CONSTANT):
            by_pins[frozenset(terminals)] = net
    renamed = []
    for net, terminals in layout.nets.items():
        if not terminals:
            continue
        match = by_pins.get(frozenset(terminals))
        if match is not None:
            pairs[net] = match
            taken.add(match)
            if net != match and net not in netlist.names.get(match, ()):
                renamed.append((net, match))
    exact = len(pairs)

    # a net by name, or as a name that an assign joins to another
    aliases = {}
    for root, names in netlist.names.items():
        for name in names:
            aliases[name] = root
    for net, terminals in layout.nets.items():
        if net in pairs or not terminals:
            continue
        match = aliases.get(net, net)
        if match in netlist.nets and match not in taken and not match.startswith(CONSTANT):
            pairs[net] = match
            taken.add(match)
    by_name = len(pairs) - exact

    # the rest by the pins they have in common, largest share first
    candidates = []
    for net, terminals in layout.nets.items():
        if net in pairs or not terminals:
            continue
        shared = collections.Counter(netlist.net_of.get(terminal) for terminal in terminals)
        for match, count in shared.items():
            if match is not None and match not in taken and not match.startswith(CONSTANT):
                candidates.append((-count, net, match))
    for _, net, match in sorted(candidates):
        if net not in pairs and match not in taken:
            pairs[net] = match
            taken.add(match)
    return pairs, exact, by_name, len(pairs) - exact - by_name, renamed


def compare(layout, netlist, cells):
    differences = collections.defaultdict(list)

    # instances and cells
    for name in sorted(set(layout.components) - set(netlist.instances)):
        differences[MISSING].append(f"{name} ({layout.components[name]})")
    for name in sorted(set(netlist.instances) - set(layout.components)):
        differences[EXTRA].append(f"{name} ({netlist.instances[name]})")
    common = set(layout.components) & set(netlist.instances)
    for name in sorted(common):
        if layout.components[name] != netlist.instances[name]:
            differences[CELL].append(
                f"{name}: {layout.components[name]} in the layout, {netlist.instances[name]} in the netlist")
    progress(f"instances: {len(common)} in both, {len(differences[MISSING])} in the layout alone, "
             f"{len(differences[EXTRA])} in the netlist alone, {len(differences[CELL])} of another cell")

    for terminal, cell, side in layout.unknown_pins + netlist.unknown_pins:
        differences[NO_PIN].append(f"{terminal_name(terminal)} in the {side}: {cell} has no pin {terminal[1]}")
    for side, conflicts in (("layout", layout.conflicts), ("netlist", netlist.conflicts)):
        for terminal, first, second in conflicts:
            differences[SHORTED].append(f"{terminal_name(terminal)} in the {side}: {first} and {second}")

    # nets
    pairs, exact, by_name, by_overlap, renamed = pair_nets(layout, netlist)
    layout_nets = sum(1 for terminals in layout.nets.values() if terminals)
    netlist_nets = sum(1 for net, terminals in netlist.nets.items() if terminals)
    progress(f"nets: {layout_nets} in the layout, {netlist_nets} in the netlist; {exact} join the same pins "
             f"({len(renamed)} of them under another name), {by_name} more paired by name, "
             f"{by_overlap} by most pins in common")
    for net, match in sorted(renamed)[:5]:
        say(f"  renamed: {net} in the layout is {match} in the netlist")

    # every instance pin and port
    compared = 0
    skipped = 0
    for terminal, layout_net in layout.net_of.items():
        if terminal[0] != PORT and terminal[0] not in common:
            skipped += 1
            continue
        netlist_net = netlist.net_of.get(terminal)
        if netlist_net is None:
            differences[OPEN_NETLIST].append(f"{terminal_name(terminal)} is on {layout_net} in the layout")
            continue
        compared += 1
        if pairs.get(layout_net) != netlist_net:
            shown = f"constant 1'b{netlist_net[len(CONSTANT):]}" if netlist_net.startswith(CONSTANT) else netlist_net
            differences[MOVED].append(f"{terminal_name(terminal)}: {layout_net} in the layout, {shown} in the netlist")
    for terminal, netlist_net in netlist.net_of.items():
        if terminal not in layout.net_of:
            if terminal[0] != PORT and terminal[0] not in common:
                skipped += 1
                continue
            shown = f"constant 1'b{netlist_net[len(CONSTANT):]}" if netlist_net.startswith(CONSTANT) else netlist_net
            differences[OPEN_LAYOUT].append(f"{terminal_name(terminal)} is on {shown} in the netlist")

    # supply pins that neither side connects
    for name in sorted(common):
        master = layout.components[name]
        for pin, use in cells[master].items():
            if use in SUPPLY_USES and (name, pin) not in layout.net_of and (name, pin) not in netlist.net_of:
                differences[SUPPLY_OPEN].append(f"{name}/{pin} ({master})")
    progress(f"pins: {compared} on a net in both, {skipped} of instances on one side only left out")
    for found in differences.values():
        found.sort()
    return differences, compared, len(common), layout_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("netlist", help="LVS netlist, with every cell and its supply pins")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, for the pins of each cell")
    parser.add_argument("--top", help="module of the block; default the DEF's design")
    parser.add_argument("--limit", type=int, default=100, help="differences listed of each kind, 0 for all")
    args = parser.parse_args()

    try:
        cells = read_lefs(args.lef)
        supplies = sum(1 for pins in cells.values() for use in pins.values() if use in SUPPLY_USES)
        progress(f"LEF views: {len(cells)} cells with {supplies} supply pins from {len(args.lef)} files")
        layout = read_def(args.layout, cells)
        progress(f"layout {args.layout}: design {layout.design}, {len(layout.components)} instances, "
                 f"{len(layout.nets)} nets of which {len(layout.special)} supply nets, {len(layout.net_of)} pins and ports, "
                 f"{layout.supply_pins} of them supply pins joined by name")
        top = args.top or layout.design
        netlist = read_netlist(args.netlist, top, cells)
        progress(f"netlist {args.netlist}: module {top}, {len(netlist.instances)} instances, {netlist.ports} port bits, "
                 f"{len(netlist.net_of)} pins and ports")
        if netlist.implicit:
            say(f"  {len(netlist.implicit)} undeclared nets taken as implicit wires, such as {sorted(netlist.implicit)[0]}")
    except (OSError, ParseError, UnicodeDecodeError) as error:
        say(f"FAIL cannot read the inputs: {error}")
        return 1

    differences, pins, instances, nets = compare(layout, netlist, cells)

    total = 0
    for kind in KINDS:
        found = differences.get(kind, [])
        total += len(found)
        shown = found if args.limit <= 0 else found[:args.limit]
        for text in shown:
            say(f"  {kind}: {text}")
        if len(found) > len(shown):
            say(f"  {kind}: {len(found) - len(shown)} more not listed (--limit 0 lists them)")
    say("differences by kind:")
    for kind in KINDS:
        say(f"  {kind:34} {len(differences.get(kind, [])):8d}")

    if total:
        counts = ", ".join(f"{kind} {len(differences[kind])}" for kind in KINDS if differences.get(kind))
        say(f"FAIL {total} {'difference' if total == 1 else 'differences'} between the netlist and the layout: {counts}")
        return 1
    say(f"PASS {instances} instances, {pins} pins and ports and {nets} nets agree with the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
