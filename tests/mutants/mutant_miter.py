# Mutant miter

import argparse
import fnmatch
import sys
from pathlib import Path

from pyosys import libyosys as ys


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="hbf_output_stage")
    parser.add_argument("--cell", action="append", default=[], help="kit cell model, read as a box")
    parser.add_argument("--clock-gate", default="ICGx1_ASAP7_75t_L")
    parser.add_argument("--reset", default="rst", help="reset port, asserted in the first cycle (none: no reset)")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port, held at 0")
    parser.add_argument("--signal", help="signal whose case logic holds the mutant")
    parser.add_argument("--subject", default="phase", help="case expression of that logic")
    parser.add_argument("--item", type=int, help="case item value")
    parser.add_argument("--bit", type=int, help="bit of the subject in the item's comparison")
    parser.add_argument("--text", help="operator whose one-bit result holds the mutant, as written")
    parser.add_argument("--at", help="source file and line of that operator (hbf_fp_add.sv:97)")
    parser.add_argument("--occurrence", type=int, default=1, help="which match of the text on the line")
    parser.add_argument("--value", type=int, choices=(0, 1), help="value the bit is stuck at")
    parser.add_argument("--differ", action="append", default=[],
                        help="registers allowed to differ between the copies (glob)")
    parser.add_argument("--output", required=True)
    parser.add_argument("sources", nargs="+")
    return parser.parse_args(sys.argv[1:])


def fail(message):
    print(f"miter: {message}", file=sys.stderr)
    sys.exit(1)


def new_name(module, base):
    name = f"\\{base}"
    count = 0
    while module.wire(ys.IdString(name)) is not None or module.cell(ys.IdString(name)) is not None:
        count += 1
        name = f"\\{base}_{count}"
    return ys.IdString(name)


def bit_key(bit):
    if bit.wire is None:
        return ("", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class Nets:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.join(bit_key(a), bit_key(b))
        self.driver = {}
        for cell in module.cells_.values():
            for port, signal in cell.connections_.items():
                if cell.output(port):
                    for index, bit in enumerate(signal.bits()):
                        self.driver[self.root(bit_key(bit))] = (cell, port.str(), index)

    def root(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a == b:
            return
        # keep constants as representatives
        if a[0] == "":
            a, b = b, a
        self.parent[a] = b

    def roots(self, signal):
        return [self.root(bit_key(bit)) for bit in signal.bits()]


def port(cell, name):
    return cell.getPort(ys.IdString(name))


def elaborate(design, args):
    for cell in args.cell:
        ys.run_pass(f"read_verilog -sv -lib {cell}", design)
    ys.run_pass(f"read_slang --top {args.top} -j 1 --single-unit --ignore-timing --ignore-assertions "
                + " ".join(args.sources), design)
    ys.run_pass("proc", design)
    ys.run_pass("flatten", design)
    ys.run_pass("opt_expr -mux_undef -mux_bool", design)
    ys.run_pass("opt_clean", design)


def clock_gates_to_enables(module, cell_type):
    # A latch-based gate passes an edge when ENA or SE was high just before it,
    # which is a clock enable on the ungated clock in a cycle-based model.
    nets = Nets(module)
    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() != "\\" + cell_type:
            continue
        enable = module.Or(new_name(module, f"{cell.name.str()[1:]}.enable"),
                           port(cell, "\\ENA"), port(cell, "\\SE"))
        gates[nets.roots(port(cell, "\\GCLK"))[0]] = (port(cell, "\\CLK"), enable)
        module.remove(cell)

    converted = 0
    for cell in list(module.cells_.values()):
        if cell.type.str() != "$dff":
            continue
        clock = nets.roots(port(cell, "\\CLK"))[0]
        if clock not in gates:
            continue
        name = cell.name
        d, q = port(cell, "\\D"), port(cell, "\\Q")
        polarity = cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool()
        module.remove(cell)
        module.addDffe(name, gates[clock][0], gates[clock][1], d, q, polarity, True)
        converted += 1
    print(f"miter: {len(gates)} clock gates, {converted} registers now take a clock enable")


def check_single_clock(module, clock):
    nets = Nets(module)
    clock_root = nets.roots(ys.SigSpec(module.wire(ys.IdString("\\" + clock))))[0]
    for cell in module.cells_.values():
        kind = cell.type.str()
        if kind in ("$dff", "$dffe"):
            if nets.roots(port(cell, "\\CLK"))[0] != clock_root:
                fail(f"register {cell.name.str()} is not clocked by {clock}")
        elif cell.is_builtin_ff() or kind.startswith("$mem") or not kind.startswith("$"):
            fail(f"{kind} {cell.name.str()} is not modelled by the miter")


def compares_in_logic(module, signal, subject, item):
    nets = Nets(module)
    subject_roots = nets.roots(ys.SigSpec(module.wire(ys.IdString("\\" + subject))))
    pending = nets.roots(ys.SigSpec(module.wire(ys.IdString("\\" + signal))))
    seen = set()
    found = {}
    while pending:
        key = pending.pop()
        if key in seen or key not in nets.driver:
            continue
        seen.add(key)
        cell = nets.driver[key][0]
        if cell.type.str() not in ("$mux", "$pmux"):
            continue
        pending += nets.roots(port(cell, "\\A")) + nets.roots(port(cell, "\\B"))
        for select in nets.roots(port(cell, "\\S")):
            compare = nets.driver.get(select, (None,))[0]
            if compare is None:
                continue
            kind = compare.type.str()
            if kind == "$logic_not" and item == 0:
                match = nets.roots(port(compare, "\\A")) == subject_roots
            elif kind == "$eq":
                a, b = port(compare, "\\A"), port(compare, "\\B")
                match = (nets.roots(a) == subject_roots and b.is_fully_const() and b.as_int() == item) \
                    or (nets.roots(b) == subject_roots and a.is_fully_const() and a.as_int() == item)
            else:
                match = False
            if match:
                found[compare.name.str()] = compare
    return list(found.values())


def mutate(module, args):
    compares = compares_in_logic(module, args.signal, args.subject, args.item)
    if len(compares) != 1:
        fail(f"expected one comparison of {args.subject} with {args.item} in the logic of "
             f"{args.signal}, found {len(compares)}")
    compare = compares[0]
    pin = "\\A"
    if compare.type.str() == "$eq" and not port(compare, "\\B").is_fully_const():
        pin = "\\B"
    bits = list(port(compare, pin).bits())
    if args.bit >= len(bits):
        fail(f"{args.subject} has no bit {args.bit}")
    bits[args.bit] = ys.SigBit(ys.State.S1 if args.value else ys.State.S0)
    mutated = ys.SigSpec()
    for bit in bits:
        mutated.append(ys.SigSpec(bit, 1))
    compare.setPort(ys.IdString(pin), mutated)
    source = compare.get_src_attribute().split("|")[0]
    print(f"miter: mutant {args.subject}[{args.bit}] stuck at {args.value} in {compare.type.str()} "
          f"{compare.name.str()} ({source.split('rtl/')[-1]}), in the logic of {args.signal}")
    free_when_two_match(module, compare)


def source_span(cell):
    # read_slang writes FILE:LINE.COLUMN-LINE.COLUMN, the end column exclusive
    for place in cell.get_src_attribute().split("|"):
        path, _, span = place.rpartition(":")
        try:
            start, end = span.split("-")
            line, column = (int(number) for number in start.split("."))
            end_line, end_column = (int(number) for number in end.split("."))
        except ValueError:
            continue
        if line == end_line:
            yield path, line, column, end_column


def mutate_operator(module, args):
    name, _, line_text = args.at.rpartition(":")
    line_number = int(line_text)
    paths = [source for source in args.sources if Path(source).name == name]
    if len(paths) != 1:
        fail(f"no single source named {name}")
    line = Path(paths[0]).read_text().splitlines()[line_number - 1]

    found = []
    for cell in module.cells_.values():
        for path, number, column, end_column in source_span(cell):
            if Path(path).name == name and number == line_number and line[column - 1:end_column - 1] == args.text:
                found.append((column, cell.name.str(), cell))
    found.sort(key=lambda match: match[:2])
    if len(found) < args.occurrence:
        fail(f"found {len(found)} cells for '{args.text}' on {args.at}, not {args.occurrence}")
    column, _, cell = found[args.occurrence - 1]
    if port(cell, "\\Y").size() != 1:
        fail(f"{cell.type.str()} {cell.name.str()} has more than one output bit")

    # cut the result off its loads and drive them with the stuck value
    loads = port(cell, "\\Y")
    cell.setPort(ys.IdString("\\Y"), ys.SigSpec(module.addWire(new_name(module, "mutant_result"), 1)))
    module.connect(loads, ys.SigSpec(ys.State.S1 if args.value else ys.State.S0, 1))
    print(f"miter: mutant '{args.text}' stuck at {args.value} in {cell.type.str()} {cell.name.str()} "
          f"({name}:{line_number}.{column})")


def free_when_two_match(module, compare):
    # The mutated item can match together with another one. Which of the two
    # wins depends on how the case was mapped, so let the selection take any
    # value in that cycle.
    nets = Nets(module)
    select = nets.roots(port(compare, "\\Y"))[0]
    for cell in list(module.cells_.values()):
        if cell.type.str() != "$pmux" or select not in nets.roots(port(cell, "\\S")):
            continue
        s = port(cell, "\\S")
        y = port(cell, "\\Y")
        width = y.size()
        label = cell.name.str()[1:]
        lower = module.Sub(new_name(module, f"{label}.lower"), s, ys.SigSpec(ys.Const(1, s.size())))
        overlap = module.And(new_name(module, f"{label}.overlap"), s, lower)
        several = module.ReduceBool(new_name(module, f"{label}.several"), overlap)
        anything = module.Anyseq(new_name(module, f"{label}.anything"), width)
        chosen = ys.SigSpec(module.addWire(new_name(module, f"{label}.chosen"), width))
        cell.setPort(ys.IdString("\\Y"), chosen)
        module.addMux(new_name(module, f"{label}.resolved"), chosen, anything, several, y)
        print(f"miter: {label} takes any value when two of its items match")


def registers(module):
    gold, gate = {}, {}
    for cell in module.cells_.values():
        if cell.type.str() not in ("$dff", "$dffe"):
            continue
        q = port(cell, "\\Q")
        if not q.is_wire():
            fail(f"register {cell.name.str()} drives a part of a wire")
        name = q.as_wire().name.str()
        for prefix, copies in (("\\gold.", gold), ("\\gate.", gate)):
            if name.startswith(prefix):
                copies[name[len(prefix):]] = cell
    if sorted(gold) != sorted(gate) or not gold:
        fail("the two copies do not have the same registers")
    return [(name, gold[name], gate[name]) for name in sorted(gold)]


def next_state(module, cell, q, label):
    if cell.type.str() == "$dff":
        return port(cell, "\\D")
    return module.Mux(new_name(module, label), q, port(cell, "\\D"), port(cell, "\\EN"))


def input_wire(module, name):
    wire = module.wire(ys.IdString(f"\\in_{name}"))
    if wire is None:
        fail(f"the miter has no input {name}")
    return wire


def constrain(module, args):
    initial = module.Initstate(new_name(module, "initial"))
    after_reset = module.LogicNot(new_name(module, "after_reset"), initial)
    one = ys.SigSpec(ys.State.S1, 1)

    # reset in the first cycle and scan shifting off
    checked = one
    if args.reset != "none":
        reset = ys.SigSpec(input_wire(module, args.reset))
        module.addAssume(new_name(module, "reset_first"), reset, initial)
        checked = after_reset
    scan = module.LogicNot(new_name(module, "scan_off"), ys.SigSpec(input_wire(module, args.scan_enable)))
    module.addAssume(new_name(module, "scan_held_off"), scan, one)

    # Keep one register for both copies wherever the two must agree, and assert
    # that both copies compute the same next value for it. By induction over the
    # cycles the two full copies then hold equal registers and give equal outputs.
    shared = 0
    pairs = registers(module)
    for name, gold, gate in pairs:
        label = name.replace(".", "_").replace("[", "_").replace("]", "")
        gold_q, gate_q = port(gold, "\\Q"), port(gate, "\\Q")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.differ):
            equal = module.Eq(new_name(module, f"equal_{label}"), gold_q, gate_q)
            module.addAssume(new_name(module, f"start_{label}"), equal, initial)
            continue
        gold_next = next_state(module, gold, gold_q, f"gold_next_{label}")
        gate_next = next_state(module, gate, gold_q, f"gate_next_{label}")
        module.remove(gate)
        module.connect(gate_q, gold_q)
        equal = module.Eq(new_name(module, f"next_{label}"), gold_next, gate_next)
        module.addAssert(new_name(module, f"holds_{label}"), equal, checked)
        shared += 1
    print(f"miter: {shared} of {len(pairs)} registers shared, the rest start equal in both copies")


def main():
    args = parse_arguments()
    design = ys.Design()

    # read the module and model its clock gates
    elaborate(design, args)
    top = design.module(ys.IdString("\\" + args.top))
    clock_gates_to_enables(top, args.clock_gate)
    check_single_clock(top, "clk")

    # put the mutant into a copy
    ys.run_pass(f"rename {args.top} gold", design)
    ys.run_pass("copy gold gate", design)
    if args.signal:
        mutate(design.module(ys.IdString("\\gate")), args)
    elif args.text:
        mutate_operator(design.module(ys.IdString("\\gate")), args)

    # join both copies on their inputs
    ys.run_pass("miter -equiv -flatten -make_assert gold gate miter", design)
    ys.run_pass("hierarchy -top miter", design)
    constrain(design.module(ys.IdString("\\miter")), args)

    # merge the logic that the shared registers make equal
    ys.run_pass("opt_clean", design)
    ys.run_pass("opt_merge", design)
    ys.run_pass("opt_clean", design)
    ys.run_pass("stat", design)
    ys.run_pass(f"write_rtlil {args.output}", design)
    print(f"miter: wrote {args.output}")


main()
