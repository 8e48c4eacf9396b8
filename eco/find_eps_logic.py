#!/usr/bin/env python3
"""Shadow eps logic finder"""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys
from collections import defaultdict

EPS_RESET = 0x3C800000
EPS_BITS = 31
# shadow bank layout: {eps[30:0], k[2:0], n[15:0]}
EPS_OFFSET = 19

SIGN_BIT = 31
EXPONENT_BITS = range(23, 31)

SHADOW_PATTERN = r"u_input\.u_shadow\.q\[(\d+)\]"
BEAT_PATTERN = r"u_input\.u_fifo\.u_read_data\.q\[(\d+)\]"
RESET_PATTERN = r"u_reset_sync\."


# cell pin directions from the kit and macro LEFs

def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def bus_pins(directions, master, name):
    """Bit pins of a bus pin, most significant first, as a concatenation lists them."""
    bits = []
    for pin in directions.get(master, {}):
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
        if match:
            bits.append((int(match.group(1)), pin))
    return [pin for _, pin in sorted(bits, reverse=True)]


# netlists

class Design:
    def __init__(self):
        self.master = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.location = {}
        self.units = 1

    def connect(self, instance, pin, net, directions):
        self.pins[instance][pin] = net
        direction = directions.get(self.master[instance], {}).get(pin)
        if direction == "OUTPUT":
            self.driver[net] = (instance, pin)
        elif direction == "INPUT":
            self.loads[net].append((instance, pin))


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [unescape(part) for part in text[1:-1].split(",")]
    return [unescape(text)]


def read_verilog(path, directions):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    statement = re.compile(r"\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for chunk in body.split(";\n"):
        match = statement.match(chunk + ";")
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        master, instance, ports = match.group(1), unescape(match.group(2)), match.group(3)
        design.master[instance] = master
        for pin, net_text in connection.findall(ports):
            nets = split_concatenation(net_text)
            if len(nets) == 1 and pin in directions.get(master, {}):
                design.connect(instance, pin, nets[0], directions)
                continue
            for bit_pin, net in zip(bus_pins(directions, master, pin), nets):
                design.connect(instance, bit_pin, net, directions)
    return design


def read_def(path, directions):
    design = Design()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = int(words[3])
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if section == "COMPONENTS":
                design.master[unescape(fields[1])] = fields[2]
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(fields))
                if place:
                    design.location[unescape(fields[1])] = (int(place.group(1)), int(place.group(2)))
            else:
                net = unescape(fields[1])
                connections = " ".join(fields[2:]).split(" + ")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    if instance == "PIN" or unescape(instance) not in design.master:
                        continue
                    design.connect(unescape(instance), unescape(pin), net, directions)
    return design



# cell functions from the kit's Liberty

def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", " not ").replace("*", " and ")
                    expression = expression.replace("+", " or ").replace("^", " != ")
                    functions[(cell, pin)] = compile(expression.strip(), cell, "eval")
    return functions


# queries

def is_register(master):
    return re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC)", master) is not None


def output_pins(design, instance):
    return [(pin, net) for pin, net in design.pins[instance].items()
            if design.driver.get(net) == (instance, pin)]


def input_pins(design, instance):
    return [(pin, net) for pin, net in design.pins[instance].items()
            if (instance, pin) in design.loads[net]]


def trace_cone(design, net, stop):
    """Cells between a net and the registers, macros or ports that feed it."""
    cells = []
    sources = set()
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in design.driver:
            sources.add(("port", net))
            continue
        instance, pin = design.driver[net]
        if stop(instance, design.master[instance]):
            sources.add((instance, pin))
            continue
        cells.append(instance)
        pending.extend(net for _, net in input_pins(design, instance))
    return cells, sources


class Evaluator:
    """Values of nets from the states of the registers that feed them."""

    def __init__(self, design, functions, variables):
        self.design = design
        self.functions = functions
        self.variables = variables

    def value(self, net, states, memo):
        if net in memo:
            return memo[net]
        instance, pin = self.design.driver[net]
        if instance in self.variables:
            state = states[self.variables[instance]]
            result = (not state) if pin == "QN" else state
        else:
            master = self.design.master[instance]
            if (master, pin) not in self.functions:
                raise KeyError("no Liberty function for %s/%s" % (master, pin))
            inputs = {name: self.value(source, states, memo)
                      for name, source in input_pins(self.design, instance)}
            result = bool(eval(self.functions[(master, pin)], {}, inputs))
        memo[net] = result
        return result


def reference_table(names, function):
    return tuple(bool(function(dict(zip(names, values))))
                 for values in itertools.product((False, True), repeat=len(names)))


def exponent(states):
    return [states["bd%d" % bit] for bit in EXPONENT_BITS]


def damaged(states):
    return states["bd%d" % SIGN_BIT] or all(exponent(states))


def usable(states):
    return not states["bd%d" % SIGN_BIT] and any(exponent(states)) and not all(exponent(states))


def old_d(bit, states):
    if states["rst"]:
        return (EPS_RESET >> bit) & 1
    return usable(states) and states["bd%d" % bit]


def new_d(bit, states):
    if states["rst"] or damaged(states):
        return (EPS_RESET >> bit) & 1
    return usable(states) and states["bd%d" % bit]


def distance(design, a, b):
    if a not in design.location or b not in design.location:
        return 0
    (ax, ay), (bx, by) = design.location[a], design.location[b]
    return abs(ax - bx) + abs(ay - by)


SPARE_PATTERN = r"^(spare_c\d+_r\d+)_(\w+?)_(\d+)$"


def free_spares(design, master, directions):
    """Spares of a master whose inputs all sit on their cluster's tie net and whose outputs are open."""
    spares = []
    for instance, name in design.master.items():
        match = re.match(SPARE_PATTERN, instance)
        if name != master or not match:
            continue
        tie_net = match.group(1) + "_tie_net"
        pins = directions.get(master, {})
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        connected = design.pins.get(instance, {})
        if all(connected.get(pin) == tie_net for pin in inputs) and \
                not any(pin in connected for pin in outputs):
            spares.append(instance)
    return spares


def nearest_spare(design, spares, targets):
    """The spare with the least sum of distances to the target cells."""
    placed = [spare for spare in spares if spare in design.location]
    if not placed:
        return None
    return min(placed, key=lambda spare: (sum(distance(design, spare, t) for t in targets), spare))


def main():
    parser = argparse.ArgumentParser(description="Find the shadow eps registers and the nets "
                                     "that the damaged loading factor change reuses.")
    parser.add_argument("layout", help="routed netlist (.v) or DEF (.def)")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"),
        help="kit platform folder with lef/ and lib/NLDM/")
    parser.add_argument("--shadow", default=SHADOW_PATTERN,
                        help="shadow bank registers, bank bit in group 1")
    parser.add_argument("--beat", default=BEAT_PATTERN,
                        help="FIFO read data registers, beat bit in group 1")
    parser.add_argument("--reset", default=RESET_PATTERN, help="reset synchronizer registers")
    parser.add_argument("--changes", help="write the change to this file as a list of pin "
                        "connections, with the nearest free spare cells of a DEF")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
    libs = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "*_TT_nldm_*.lib*")))
    libs = [lib for lib in libs if "SRAM" not in lib]
    print("reading %d LEF and %d Liberty files" % (len(lefs), len(libs)), flush=True)
    directions = read_lef_directions(lefs)
    functions = read_liberty_functions(libs)

    print("reading %s" % args.layout, flush=True)
    if args.layout.endswith(".def"):
        design = read_def(args.layout, directions)
    else:
        design = read_verilog(args.layout, directions)
    print("%d instances, %d driven nets" % (len(design.master), len(design.driver)), flush=True)

    # find the shadow eps registers and the registers that feed their D pins
    registers = {}
    for instance, master in design.master.items():
        match = re.search(args.shadow, instance)
        if match and is_register(master):
            bit = int(match.group(1)) - EPS_OFFSET
            if 0 <= bit < EPS_BITS:
                registers[bit] = instance
    missing = [bit for bit in range(EPS_BITS) if bit not in registers]
    if missing:
        print("ERROR: no shadow eps register for bits %s" % missing)
        return 1

    def stop(instance, master):
        return is_register(master) or master.startswith(("TIE", "fake"))

    variables = {}
    cones = {}
    for bit in range(EPS_BITS):
        cells, sources = trace_cone(design, design.pins[registers[bit]]["D"], stop)
        cones[bit] = cells
        for instance, pin in sources:
            beat = re.search(args.beat, instance)
            if beat:
                variables[instance] = "bd%d" % int(beat.group(1))
            elif re.search(args.reset, instance):
                variables[instance] = "rst"
            else:
                print("ERROR: eps[%d] is fed by %s/%s, which is neither beat data nor reset"
                      % (bit, instance, pin))
                return 1
    if sorted(variables.values()).count("rst") != 1:
        print("ERROR: expected one reset register in the cones, found %s"
              % [i for i, v in variables.items() if v == "rst"])
        return 1
    evaluator = Evaluator(design, functions, variables)
    reset_register = [i for i, v in variables.items() if v == "rst"][0]

    # the reset register may hold either polarity: take the one that matches the RTL
    common = ["bd%d" % bit for bit in list(EXPONENT_BITS) + [SIGN_BIT]] + ["rst"]
    evaluator.variables = dict(variables)
    evaluator.variables[reset_register] = "reset_state"
    inverted = None
    for polarity in (False, True):
        def states_of(states, polarity=polarity):
            return dict(states, reset_state=states["rst"] != polarity)

        def table(net, names, states_of=states_of):
            return tuple(evaluator.value(net, states_of(dict(zip(names, values))), {})
                         for values in itertools.product((False, True), repeat=len(names)))

        if all(table(design.pins[registers[bit]]["D"], sorted(set(common) | {"bd%d" % bit}))
               == reference_table(sorted(set(common) | {"bd%d" % bit}),
                                  lambda states, bit=bit: old_d(bit, states))
               for bit in range(EPS_BITS)):
            inverted = polarity
            break
    if inverted is None:
        print("ERROR: the D logic of the shadow eps registers does not match the released rule")
        return 1

    print("reset register %s (%s polarity); every eps D matches the released rule"
          % (reset_register, "inverted" if inverted else "true"))

    print()
    print("shadow eps registers")
    print("%-7s %-5s %-34s %-11s %s" % ("bit", "reset", "register", "D net", "D driver"))
    for bit in range(EPS_BITS):
        d_net = design.pins[registers[bit]]["D"]
        driver = design.driver[d_net][0]
        print("eps[%2d] %-5d %-34s %-11s %s %s" % (bit, (EPS_RESET >> bit) & 1, registers[bit],
                                                   d_net, design.master[driver], driver))

    # nets of the cones and of the reset tree, by function
    candidates = set()
    for cells in cones.values():
        for cell in cells:
            candidates.update(net for _, net in output_pins(design, cell))
            candidates.update(net for _, net in input_pins(design, cell))
    tree = [design.pins[reset_register][pin] for pin in ("Q", "QN") if pin in design.pins[reset_register]]
    pending = list(tree)
    while pending:
        net = pending.pop()
        candidates.add(net)
        for instance, _ in design.loads[net]:
            if design.master[instance].startswith(("BUF", "INV", "HB")):
                pending.extend(n for _, n in output_pins(design, instance))
    names = common
    targets = {
        "sign": reference_table(names, lambda st: st["bd%d" % SIGN_BIT]),
        "exponent all ones": reference_table(names, lambda st: all(exponent(st))),
        "damaged": reference_table(names, damaged),
        "usable": reference_table(names, usable),
        "not usable": reference_table(names, lambda st: not usable(st)),
        "reset": reference_table(names, lambda st: st["rst"]),
        "not reset": reference_table(names, lambda st: not st["rst"]),
        "reset or damaged": reference_table(names, lambda st: st["rst"] or damaged(st)),
    }
    found = defaultdict(list)
    for net in sorted(candidates):
        if net not in design.driver:
            continue
        _, sources = trace_cone(design, net, stop)
        if not all(variables.get(source[0]) in names for source in sources):
            continue
        function = table(net, names)
        for name, target in targets.items():
            if function == target:
                found[name].append(net)
    shadow_cells = set(cell for cells in cones.values() for cell in cells)

    def near_shadow(net):
        loads = [i for i, _ in design.loads[net] if i in shadow_cells]
        gap = min([distance(design, design.driver[net][0], registers[b]) for b in registers] or [0])
        return (-len(loads), gap, len(design.loads[net]))

    print()
    print("nets by function (over beat data bits 23 to 31 and the reset)")
    for name in targets:
        nets = sorted(found.get(name, []), key=near_shadow)
        print("%-18s %s" % (name, ", ".join("%s (%s %s, %d loads)" % (
            net, design.master[design.driver[net][0]], design.driver[net][0],
            len(design.loads[net])) for net in nets) or "none"))
    for name in ("sign", "exponent all ones", "not reset"):
        if not found.get(name):
            print("ERROR: no net for %s" % name)
            return 1
    sign_net = sorted(found["sign"], key=near_shadow)[0]
    ones_net = sorted(found["exponent all ones"], key=near_shadow)[0]
    reset_n_net = sorted(found["not reset"], key=near_shadow)[0]

    # pins of the reset-one bits' D drivers that carry the reset alone
    reconnect = []
    for bit in range(EPS_BITS):
        if not (EPS_RESET >> bit) & 1:
            continue
        driver = design.driver[design.pins[registers[bit]]["D"]][0]
        pins = [pin for pin, net in input_pins(design, driver) if net in found.get("reset", [])]
        if len(pins) != 1:
            print("ERROR: eps[%d] driver %s has no single reset pin; plan this bit by hand"
                  % (bit, driver))
            return 1
        reconnect.append((bit, driver, pins[0], design.pins[driver][pins[0]]))

    # Prove the patched D of every bit against the patched rule over its whole cone, with the
    # spare gates evaluated from their Liberty functions.
    nor_master = "NOR2x1_ASAP7_75t_L"
    nand_master = "NAND2x1_ASAP7_75t_L"
    for master in (nor_master, nand_master):
        if (master, "Y") not in functions:
            print("ERROR: no Liberty function for %s/Y" % master)
            return 1
    new_net = "eco_eps_reset"
    intact_net = "eco_eps_intact"
    failures = 0
    for bit in range(EPS_BITS):
        names = sorted(set(common) | {"bd%d" % bit})
        d_net = design.pins[registers[bit]]["D"]
        moved = [r for r in reconnect if r[0] == bit]
        rows = []
        for values in itertools.product((False, True), repeat=len(names)):
            states = dict(zip(names, values))
            memo = {}
            if moved:
                _, driver, pin, _ = moved[0]
                intact = bool(eval(functions[(nor_master, "Y")], {}, {
                    "A": evaluator.value(sign_net, states_of(states), memo),
                    "B": evaluator.value(ones_net, states_of(states), memo)}))
                patched = bool(eval(functions[(nand_master, "Y")], {}, {
                    "A": intact, "B": evaluator.value(reset_n_net, states_of(states), memo)}))
                inputs = {name: (patched if name == pin else evaluator.value(net, states_of(states), memo))
                          for name, net in input_pins(design, driver)}
                out_pin = output_pins(design, driver)[0][0]
                value = bool(eval(functions[(design.master[driver], out_pin)], {}, inputs))
            else:
                value = evaluator.value(d_net, states_of(states), memo)
            rows.append(value)
        if tuple(rows) != reference_table(names, lambda st, bit=bit: new_d(bit, st)):
            print("ERROR: eps[%d] does not meet the patched rule after the change" % bit)
            failures += 1
    if failures:
        return 1

    print()
    print("change (spare cells, ASAP7 LVT)")
    print("  NOR2x1_ASAP7_75t_L  eco_eps_intact_cell (.A(%s), .B(%s), .Y(eco_eps_intact));"
          % (sign_net, ones_net))
    print("  NAND2x1_ASAP7_75t_L eco_eps_reset_cell  (.A(eco_eps_intact), .B(%s), .Y(%s));"
          % (reset_n_net, new_net))
    print("reconnected pins")
    for bit, driver, pin, net in reconnect:
        where = design.location.get(driver)
        print("  eps[%d]  %s/%s  %s -> %s%s" % (bit, driver, pin, net, new_net,
                                                "  at (%.2f, %.2f) um" % (
                                                    where[0] / design.units, where[1] / design.units)
                                                if where else ""))
    print("spare cells: NOR2x1 1, NAND2x1 1; pins reconnected: %d; "
          "every eps D proved against the patched rule over its cone" % len(reconnect))
    if not args.changes:
        return 0

    # nearest free spares to the reconnected cells
    targets = [driver for _, driver, _, _ in reconnect]
    chosen = {}
    for master in (nor_master, nand_master):
        spares = free_spares(design, master, directions)
        spare = nearest_spare(design, spares, targets)
        if spare is None:
            print("ERROR: no free placed %s spare in %s" % (master, args.layout))
            return 1
        chosen[master] = spare
        x, y = design.location[spare]
        gap = max(distance(design, spare, t) for t in targets) / design.units
        print("spare %-19s %s at (%.2f, %.2f) um, %d free, at most %.1f um from the five cells"
              % (master, spare, x / design.units, y / design.units, len(spares), gap))
    nor_cell = chosen[nor_master]
    nand_cell = chosen[nand_master]

    # one line a pin: instance, pin, net now, net after (- for none)
    rows = [
        (nor_cell, "A", design.pins[nor_cell]["A"], sign_net),
        (nor_cell, "B", design.pins[nor_cell]["B"], ones_net),
        (nor_cell, "Y", "-", intact_net),
        (nand_cell, "A", design.pins[nand_cell]["A"], intact_net),
        (nand_cell, "B", design.pins[nand_cell]["B"], reset_n_net),
        (nand_cell, "Y", "-", new_net),
    ]
    rows += [(driver, pin, net, new_net) for _, driver, pin, net in reconnect]
    with open(args.changes, "w") as handle:
        handle.write("# eps ECO on %s, written by eco/find_eps_logic.py\n" % args.layout)
        handle.write("# instance pin from to\n")
        for row in rows:
            handle.write("%s %s %s %s\n" % row)
    print("wrote %d connections to %s" % (len(rows), args.changes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
