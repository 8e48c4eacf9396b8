#!/usr/bin/env python3
"""Solver program scheduler"""

import argparse
import os
import random
import sys
import types

# lane latencies in cycles
READ_LATENCY = 2
OPERAND_STAGE = 1
MUL_LATENCY = 2
ADD_LATENCY = 2
RSQRT_LATENCY = 10
RSQRT_LATENCY_LIMIT = 12

# lane resources
ENTRIES = 8
QUEUE_DEPTH = 16
CONVERTER_WORDS = 36

# program limits
PROGRAM_LIMIT = 240
COPY_CYCLES = 8
OPEN_CYCLES = 24
SEARCH_LIMIT = 600

# Ties in priority are broken by a fixed pseudo-random jitter. The seed gave the
# shortest program of the first 1000 tried with --search at T = 10.
PRIORITY_JITTER = 4.0
PRIORITY_SEED = 30

SIZE = 8
Y_BASE = 28
S_BASE = 36

# stage offsets from the cycle in which an operation enters the multipliers
OPERAND_READ = -(OPERAND_STAGE + READ_LATENCY)
OPERAND_LOAD = -OPERAND_STAGE
PRODUCT = MUL_LATENCY
ACCUMULATE = MUL_LATENCY + ADD_LATENCY
LEAD_LOAD = ACCUMULATE - 1
LEAD_READ = LEAD_LOAD - READ_LATENCY
RESULT = MUL_LATENCY + 2 * ADD_LATENCY

# control word, in field order from the most significant bit
FIELDS = [
    ("read_a_enable", 1),
    ("read_a_address", 6),
    ("read_b_enable", 1),
    ("read_b_address", 6),
    ("write_enable", 1),
    ("write_address", 6),
    ("operand_a_select", 2),
    ("operand_b_select", 2),
    ("square", 1),
    ("scale", 1),
    ("multiply_low", 1),
    ("multiply_high", 1),
    ("term_select", 3),
    ("term_entry", 3),
    ("factor_select", 1),
    ("factor_index", 3),
    ("bypass_square", 1),
    ("bypass_term", 1),
    ("bypass_factor", 1),
    ("product_real_subtract", 1),
    ("product_imag_subtract", 1),
    ("lead_select", 3),
    ("lead_entry", 3),
    ("lead_pivot", 3),
    ("chain", 1),
    ("accumulate_subtract", 1),
    ("entry_write", 1),
    ("entry_index", 3),
    ("root_start", 1),
    ("root_reciprocal", 1),
    ("root_pivot", 1),
    ("root_capture", 1),
    ("root_index", 3),
    ("reciprocal_capture", 1),
    ("copy_valid", 1),
    ("copy_index", 3),
    ("open", 1),
    ("last", 1),
]

# operand selects
PORT_A = 0
PORT_B = 1
SCALE_OUTPUT = 2

# term selects (scale operand t)
TERM_ENTRY = 0
TERM_RESULT = 1
TERM_PORT_A = 2
TERM_PORT_B = 3
TERM_SCALE = 4
TERM_ONE = 5

# lead selects (accumulator operand t)
LEAD_ENTRY = 0
LEAD_RESULT = 1
LEAD_PIVOT = 2
LEAD_ONE = 3
LEAD_ZERO = 4
LEAD_PORT_A = 5
LEAD_PORT_B = 6


# buffer layout

def offset(d):
    return 8 * d - d * (d - 1) // 2


def entry_address(j, i):
    return offset(i - j) + j - SIZE


# operation list

class Operation:
    def __init__(self, name, kind, **fields):
        self.name = name
        self.kind = kind          # "mac", "square" or "scale"
        self.mode = None          # "cmulc" or "cmul" for a mac
        self.a = None             # operand values
        self.b = None
        self.lead = None          # first term: ("memory", value), ("pivot", j), "one", "zero"
        self.chain = None         # previous operation of the same dot product
        self.subtract = True
        self.term = None          # scale operand: an operation, ("memory", value) or "one"
        self.factor = None        # scale factor: index j of rs_j
        self.value = None         # value that a scale writes
        self.address = None
        self.root = None          # ("rsqrt", j) or ("recip",) after the last term
        self.successors = []
        self.predecessors = []
        self.__dict__.update(fields)
        self.cycle = None
        self.plan = None
        self.height = 0


def build_operations():
    """The 192 complex operations of one window, each dot product in its order."""
    ops = []
    scale_of = {}

    def add(op):
        ops.append(op)
        return op

    def dot(name, kind, mode, lead, terms, subtract=True):
        previous = None
        for k, (a, b) in enumerate(terms):
            op = add(Operation("%s k%d" % (name, k), kind, mode=mode, a=a, b=b,
                               subtract=subtract))
            if previous is None:
                op.lead = lead
            else:
                op.chain = previous
            previous = op
        return previous

    for j in range(SIZE):
        # pivot
        last = dot("d%d" % j, "square", None, ("pivot", j),
                   [("U(%d,%d)" % (k, j), None) for k in range(j)])
        if last is not None:
            last.root = ("rsqrt", j)

        # row j of the factor
        for i in range(j + 1, SIZE):
            value = "U(%d,%d)" % (j, i)
            last = dot(value, "mac", "cmulc", ("memory", "R(%d,%d)" % (j, i)),
                       [("U(%d,%d)" % (k, i), "U(%d,%d)" % (k, j)) for k in range(j)])
            term = last if last is not None else ("memory", "R(%d,%d)" % (j, i))
            op = add(Operation("scale " + value, "scale", term=term, factor=j, value=value,
                               address=entry_address(j, i)))
            scale_of[value] = op

        # forward substitution
        value = "y%d" % j
        last = dot(value, "mac", "cmulc", "one",
                   [("y%d" % k, "U(%d,%d)" % (k, j)) for k in range(j)])
        op = add(Operation("scale " + value, "scale", term=last if last else "one", factor=j,
                           value=value, address=Y_BASE + j))
        scale_of[value] = op

    # back substitution in column order
    rows = {}
    op = add(Operation("scale w7", "scale", term=("memory", "y7"), factor=7, value="w7",
                       address=Y_BASE + 7))
    scale_of["w7"] = op
    for k in range(SIZE - 1, 0, -1):
        for i in range(k):
            term = add(Operation("w%d k%d" % (i, k), "mac", mode="cmul",
                                 a="U(%d,%d)" % (i, k), b="w%d" % k))
            if i in rows:
                term.chain = rows[i]
            else:
                term.lead = ("memory", "y%d" % i)
            rows[i] = term
        value = "w%d" % (k - 1)
        op = add(Operation("scale " + value, "scale", term=rows[k - 1], factor=k - 1,
                           value=value, address=Y_BASE + k - 1))
        scale_of[value] = op

    # denominator
    last = dot("den", "square", None, "zero", [("y%d" % k, None) for k in range(SIZE)],
               subtract=False)
    last.root = ("recip",)
    return ops, scale_of


def inputs_of(op):
    """Values that an operation reads, with the way it reads them."""
    values = []
    if op.kind in ("mac", "square"):
        values.append(("a", op.a))
        if op.kind == "mac":
            values.append(("b", op.b))
        if op.lead is not None and op.lead[0] == "memory":
            values.append(("lead", op.lead[1]))
    elif isinstance(op.term, tuple) and op.term[0] == "memory":
        values.append(("term", op.term[1]))
    return values


def link(ops, scale_of):
    """Dependency edges with their least distance in cycles, for the lane and for the arithmetic."""
    final_square = {}
    for op in ops:
        if op.root and op.root[0] == "rsqrt":
            final_square[op.root[1]] = op

    edges = []
    for op in ops:
        for role, value in inputs_of(op):
            producer = scale_of.get(value)
            if producer is None:
                continue
            lane = {"a": 2 if op.kind == "square" else 3, "b": 3, "lead": 2, "term": 3}[role]
            edges.append((producer, op, lane, MUL_LATENCY))
        if op.chain is not None:
            edges.append((op.chain, op, ADD_LATENCY, ADD_LATENCY))
        if op.kind == "scale" and isinstance(op.term, Operation):
            edges.append((op.term, op, RESULT, ADD_LATENCY))
        if op.kind == "scale" and op.factor > 0:
            square = final_square[op.factor]
            edges.append((square, op, RESULT + RSQRT_LATENCY,
                          ADD_LATENCY + RSQRT_LATENCY))

    # readers of y_k must come before w'_k takes its place
    for op in ops:
        for role, value in inputs_of(op):
            if value.startswith("y"):
                writer = scale_of["w" + value[1:]]
                if writer is not op:
                    edges.append((op, writer, 0, None))

    unique = {}
    for producer, consumer, lane, arithmetic in edges:
        if producer is consumer:
            continue
        key = (id(producer), id(consumer))
        if key not in unique or unique[key][2] < lane:
            unique[key] = (producer, consumer, lane, arithmetic)
    for producer, consumer, lane, arithmetic in unique.values():
        producer.successors.append((consumer, lane, arithmetic))
        consumer.predecessors.append((producer, lane, arithmetic))


def arithmetic_path(ops, scale_of):
    """Longest chain of pure arithmetic latencies from the pivots to w' and r."""
    ready = {}
    root = {0: RSQRT_LATENCY}

    def value_ready(value):
        producer = scale_of.get(value)
        return 0 if producer is None else ready[id(producer)]

    for op in topological(ops):
        if op.kind == "scale":
            if isinstance(op.term, Operation):
                term = ready[id(op.term)]
            elif isinstance(op.term, tuple):
                term = value_ready(op.term[1])
            else:
                term = 0
            ready[id(op)] = max(term, root[op.factor]) + MUL_LATENCY
            continue
        operands = max(value_ready(v) for v in (op.a, op.b) if v is not None)
        if op.chain is not None:
            lead = ready[id(op.chain)]
        elif isinstance(op.lead, tuple) and op.lead[0] == "memory":
            lead = value_ready(op.lead[1])
        else:
            lead = 0
        ready[id(op)] = max(operands + MUL_LATENCY + ADD_LATENCY, lead) + ADD_LATENCY
        if op.root is not None:
            key = op.root[1] if op.root[0] == "rsqrt" else "recip"
            root[key] = ready[id(op)] + RSQRT_LATENCY
    return max(max(ready.values()), root["recip"])


def topological(ops):
    remaining = {id(op): len(op.predecessors) for op in ops}
    ready = [op for op in ops if remaining[id(op)] == 0]
    order = []
    while ready:
        op = ready.pop(0)
        order.append(op)
        for consumer, _, _ in op.successors:
            remaining[id(consumer)] -= 1
            if remaining[id(consumer)] == 0:
                ready.append(consumer)
    if len(order) != len(ops):
        raise RuntimeError("dependency loop")
    return order


def heights(ops):
    for op in reversed(topological(ops)):
        if op.kind == "scale":
            tail = PRODUCT
        elif op.root == ("recip",):
            tail = RESULT + RSQRT_LATENCY
        else:
            tail = 0
        for consumer, lane, _ in op.successors:
            tail = max(tail, lane + consumer.height)
        op.height = tail


# reservation of lane resources

class Lane:
    def __init__(self):
        self.units = {}
        self.controls = {}
        self.writes = set()
        self.roots = {}

    def unit_free(self, unit, cycle):
        return cycle >= 0 and (unit, cycle) not in self.units

    def control_free(self, cycle, field, value):
        return cycle >= 0 and self.controls.get((cycle, field), value) == value

    def write_free(self, cycle):
        return all(c not in self.writes for c in (cycle - 1, cycle, cycle + 1))

    def port_free(self, port, cycle):
        return self.unit_free("port " + port, cycle)


class Plan:
    def __init__(self):
        self.units = []
        self.controls = []
        self.write = None
        self.root = None
        self.stores = []
        self.notes = []

    def copy(self):
        other = Plan()
        other.units = list(self.units)
        other.controls = list(self.controls)
        other.write = self.write
        other.root = self.root
        other.stores = list(self.stores)
        other.notes = list(self.notes)
        return other


class Scheduler:
    def __init__(self, ops, scale_of):
        self.ops = ops
        self.scale_of = scale_of
        self.lane = Lane()
        self.root_done = {}
        self.reads = {}

    # sources of one input at a given cycle

    def value_ready(self, value):
        producer = self.scale_of.get(value)
        if producer is None:
            return -1
        return producer.cycle + PRODUCT

    def memory_options(self, value, read_cycle, ports, claimed):
        """Ports that can read a value in a cycle."""
        if read_cycle < 0 or read_cycle <= self.value_ready(value):
            return []
        return [p for p in ports if self.lane.port_free(p, read_cycle)
                and ("port " + p, read_cycle) not in claimed]

    def feasible(self, op, m):
        plans = [Plan()]

        def extend(options):
            nonlocal plans
            grown = []
            for plan in plans:
                for option in options(plan):
                    grown.append(option)
            plans = grown

        if op.kind in ("mac", "square"):
            self.plan_multiply(op, m, extend)
        else:
            self.plan_scale(op, m, extend)
        for plan in plans:
            if self.consistent(plan):
                return plan
        return None

    def consistent(self, plan):
        seen = {}
        for unit, cycle in plan.units:
            if not self.lane.unit_free(unit, cycle) or (unit, cycle) in seen:
                return False
            seen[(unit, cycle)] = True
        values = {}
        for cycle, field, value in plan.controls:
            if not self.lane.control_free(cycle, field, value):
                return False
            if values.setdefault((cycle, field), value) != value:
                return False
        if plan.write is not None and not self.lane.write_free(plan.write[0]):
            return False
        if plan.root is not None and plan.root[0] in self.lane.roots:
            return False
        return True

    def operand_options(self, plan, value, m, select_field, bypass_allowed):
        """Ways to bring a scale-written operand to the multipliers at cycle m."""
        options = []
        producer = self.scale_of.get(value)
        if producer is not None:
            distance = m - producer.cycle
            if bypass_allowed and distance == PRODUCT:
                option = plan.copy()
                option.controls.append((m, "bypass_square", 1))
                option.notes.append("bypass")
                options.append(option)
            if distance == PRODUCT + OPERAND_STAGE:
                option = plan.copy()
                option.controls.append((m + OPERAND_LOAD, select_field, SCALE_OUTPUT))
                options.append(option)
        read_cycle = m + OPERAND_READ
        claimed = set(plan.units)
        for port in self.memory_options(value, read_cycle, ("a", "b"), claimed):
            option = plan.copy()
            option.units.append(("port " + port, read_cycle))
            option.controls.append((read_cycle, "read_%s_enable" % port, 1))
            option.controls.append((read_cycle, "read_%s_address" % port, self.address(value)))
            option.controls.append((m + OPERAND_LOAD, select_field,
                                    PORT_A if port == "a" else PORT_B))
            option.notes.append(("read", value, read_cycle))
            options.append(option)
        return options

    def address(self, value):
        if value.startswith("U(") or value.startswith("R("):
            j, i = [int(x) for x in value[2:-1].split(",")]
            return entry_address(j, i)
        if value.startswith("y") or value.startswith("w"):
            return Y_BASE + int(value[1:])
        raise KeyError(value)

    def plan_multiply(self, op, m, extend):
        base = Plan()
        base.units += [("mul low", m), ("add real", m + PRODUCT), ("accumulate", m + ACCUMULATE)]
        base.controls.append((m + OPERAND_LOAD, "multiply_low", 1))
        if op.kind == "mac":
            base.units += [("mul high", m), ("add imag", m + PRODUCT)]
            base.controls.append((m + OPERAND_LOAD, "multiply_high", 1))
            base.controls.append((m + PRODUCT, "product_real_subtract", int(op.mode == "cmul")))
            base.controls.append((m + PRODUCT, "product_imag_subtract", int(op.mode == "cmulc")))
        else:
            base.controls.append((m + OPERAND_LOAD, "square", 1))
            base.controls.append((m + PRODUCT, "product_real_subtract", 0))
        base.controls.append((m + ACCUMULATE, "accumulate_subtract", int(op.subtract)))
        extend(lambda plan: [base])

        # operands
        extend(lambda plan: self.operand_options(plan, op.a, m, "operand_a_select",
                                                 op.kind == "square"))
        if op.kind == "mac":
            extend(lambda plan: self.operand_options(plan, op.b, m, "operand_b_select", False))

        # first term or previous partial sum
        def lead(plan):
            options = []
            if op.chain is not None:
                distance = m - op.chain.cycle
                if distance == ADD_LATENCY:
                    option = plan.copy()
                    option.controls.append((m + ACCUMULATE, "chain", 1))
                    options.append(option)
                elif distance == ADD_LATENCY + 1:
                    option = plan.copy()
                    option.controls.append((m + LEAD_LOAD, "lead_select", LEAD_RESULT))
                    options.append(option)
                elif distance > ADD_LATENCY + 1:
                    option = plan.copy()
                    option.controls.append((m + LEAD_LOAD, "lead_select", LEAD_ENTRY))
                    option.stores.append((op.chain, m + LEAD_LOAD, "lead_entry"))
                    options.append(option)
                return options
            kind = op.lead if isinstance(op.lead, str) else op.lead[0]
            if kind == "one":
                option = plan.copy()
                option.controls.append((m + LEAD_LOAD, "lead_select", LEAD_ONE))
                return [option]
            if kind == "zero":
                option = plan.copy()
                option.controls.append((m + LEAD_LOAD, "lead_select", LEAD_ZERO))
                return [option]
            if kind == "pivot":
                option = plan.copy()
                option.controls.append((m + LEAD_LOAD, "lead_select", LEAD_PIVOT))
                option.controls.append((m + LEAD_LOAD, "lead_pivot", op.lead[1]))
                return [option]
            value = op.lead[1]
            read_cycle = m + LEAD_READ
            for port in self.memory_options(value, read_cycle, ("a", "b"), set(plan.units)):
                option = plan.copy()
                option.units.append(("port " + port, read_cycle))
                option.controls.append((read_cycle, "read_%s_enable" % port, 1))
                option.controls.append((read_cycle, "read_%s_address" % port, self.address(value)))
                option.controls.append((m + LEAD_LOAD, "lead_select",
                                        LEAD_PORT_A if port == "a" else LEAD_PORT_B))
                option.notes.append(("read", value, read_cycle))
                options.append(option)
            return options
        extend(lead)

        # root after the last term
        if op.root is not None:
            start = m + RESULT

            def root(plan):
                option = plan.copy()
                option.root = (start, op.root)
                option.controls.append((start, "root_start", 1))
                option.controls.append((start, "root_reciprocal", int(op.root[0] == "recip")))
                option.controls.append((start, "root_pivot", 0))
                done = start + RSQRT_LATENCY
                if op.root[0] == "recip":
                    option.controls.append((done, "reciprocal_capture", 1))
                else:
                    option.controls.append((done, "root_capture", 1))
                    option.controls.append((done, "root_index", op.root[1]))
                return [option]
            extend(root)

    def plan_scale(self, op, m, extend):
        base = Plan()
        base.units += [("mul high", m)]
        base.controls.append((m + OPERAND_LOAD, "scale", 1))
        base.controls.append((m + OPERAND_LOAD, "multiply_high", 1))
        base.write = (m + PRODUCT, op.address)
        base.controls.append((m + PRODUCT, "write_enable", 1))
        base.controls.append((m + PRODUCT, "write_address", op.address))
        extend(lambda plan: [base])

        # factor rs_j
        def factor(plan):
            done = self.root_done.get(op.factor)
            if done is None or m < done:
                return []
            option = plan.copy()
            if m == done:
                option.controls.append((m, "bypass_factor", 1))
            elif m == done + 1:
                option.controls.append((m + OPERAND_LOAD, "factor_select", 1))
            else:
                option.controls.append((m + OPERAND_LOAD, "factor_select", 0))
                option.controls.append((m + OPERAND_LOAD, "factor_index", op.factor))
            return [option]
        extend(factor)

        # term t
        def term(plan):
            options = []
            if op.term == "one":
                option = plan.copy()
                option.controls.append((m + OPERAND_LOAD, "term_select", TERM_ONE))
                return [option]
            if isinstance(op.term, Operation):
                distance = m - op.term.cycle
                option = plan.copy()
                if distance == RESULT:
                    option.controls.append((m, "bypass_term", 1))
                elif distance == RESULT + 1:
                    option.controls.append((m + OPERAND_LOAD, "term_select", TERM_RESULT))
                elif distance > RESULT + 1:
                    option.controls.append((m + OPERAND_LOAD, "term_select", TERM_ENTRY))
                    option.stores.append((op.term, m + OPERAND_LOAD, "term_entry"))
                else:
                    return []
                return [option]
            value = op.term[1]
            producer = self.scale_of.get(value)
            if producer is not None and m - producer.cycle == PRODUCT + OPERAND_STAGE:
                option = plan.copy()
                option.controls.append((m + OPERAND_LOAD, "term_select", TERM_SCALE))
                options.append(option)
            read_cycle = m + OPERAND_READ
            for port in self.memory_options(value, read_cycle, ("a", "b"), set(plan.units)):
                option = plan.copy()
                option.units.append(("port " + port, read_cycle))
                option.controls.append((read_cycle, "read_%s_enable" % port, 1))
                option.controls.append((read_cycle, "read_%s_address" % port, self.address(value)))
                option.controls.append((m + OPERAND_LOAD, "term_select",
                                        TERM_PORT_A if port == "a" else TERM_PORT_B))
                option.notes.append(("read", value, read_cycle))
                options.append(option)
            return options
        extend(term)

        # reads of the old word must all come before this write
        def war(plan):
            old = "y" + op.value[1:] if op.value.startswith("w") else None
            if old is None:
                return [plan]
            latest = max(self.reads.get(old, []) + [-1])
            return [plan] if latest < m + PRODUCT else []
        extend(war)

    def lower_bound(self, op):
        bound = 0
        for producer, lane, _ in op.predecessors:
            if lane > 0:
                bound = max(bound, producer.cycle + lane)
        return bound

    def commit(self, op, m, plan):
        op.cycle = m
        op.plan = plan
        for unit, cycle in plan.units:
            self.lane.units[(unit, cycle)] = op
        for cycle, field, value in plan.controls:
            self.lane.controls[(cycle, field)] = value
        if plan.write is not None:
            self.lane.writes.add(plan.write[0])
        if plan.root is not None:
            start, kind = plan.root
            self.lane.roots[start] = kind
            key = kind[1] if kind[0] == "rsqrt" else "recip"
            self.root_done[key] = start + RSQRT_LATENCY
        for note in plan.notes:
            if isinstance(note, tuple) and note[0] == "read":
                self.reads.setdefault(note[1], []).append(note[2])

    def run(self, seed):
        jitter = {}
        generator = random.Random(seed)
        for op in self.ops:
            jitter[id(op)] = generator.random() * PRIORITY_JITTER if seed is not None else 0.0

        # first root straight from the pivot register
        self.lane.roots[0] = ("rsqrt", 0)
        self.lane.controls[(0, "root_start")] = 1
        self.lane.controls[(0, "root_reciprocal")] = 0
        self.lane.controls[(0, "root_pivot")] = 1
        self.lane.controls[(RSQRT_LATENCY, "root_capture")] = 1
        self.lane.controls[(RSQRT_LATENCY, "root_index")] = 0
        self.root_done[0] = RSQRT_LATENCY

        # place operations by priority, each at its earliest free cycle
        remaining = {id(op): len(op.predecessors) for op in self.ops}
        ready = [op for op in self.ops if remaining[id(op)] == 0]
        sequence = {id(op): n for n, op in enumerate(self.ops)}
        while ready:
            ready.sort(key=lambda op: (-(op.height + jitter[id(op)]), sequence[id(op)]))
            op = ready.pop(0)
            m = self.lower_bound(op)
            while True:
                if m > SEARCH_LIMIT:
                    raise RuntimeError("no cycle found for " + op.name)
                plan = self.feasible(op, m)
                if plan is not None:
                    break
                m += 1
            self.commit(op, m, plan)
            for consumer, _, _ in op.successors:
                remaining[id(consumer)] -= 1
                if remaining[id(consumer)] == 0:
                    ready.append(consumer)


# accumulator entries

def allocate_entries(ops, lane):
    """Give every partial sum that is read back from the register file an entry."""
    intervals = []
    for op in ops:
        for producer, read_cycle, field in op.plan.stores:
            intervals.append((producer.cycle + RESULT, read_cycle, producer, field))
    intervals.sort(key=lambda item: (item[0], item[1]))
    free_from = [None] * ENTRIES
    used = 0
    assignment = {}
    for write_cycle, read_cycle, producer, field in intervals:
        key = id(producer)
        if key in assignment:
            entry = assignment[key]
        else:
            entry = None
            for index in range(ENTRIES):
                if free_from[index] is None or free_from[index] <= write_cycle:
                    entry = index
                    break
            if entry is None:
                raise RuntimeError("accumulator register file too small at cycle %d" % write_cycle)
            assignment[key] = entry
            used = max(used, entry + 1)
            lane.controls[(write_cycle, "entry_write")] = 1
            lane.controls[(write_cycle, "entry_index")] = entry
        free_from[entry] = max(free_from[entry] or 0, read_cycle)
        lane.controls[(read_cycle, field)] = entry
    return used


# program length and the copy

def finish_program(ops, scheduler):
    lane = scheduler.lane
    writes = {op.value: op.cycle + PRODUCT for op in ops if op.kind == "scale"}
    # the copy of w'_k is read at length - 10 + k, after the word is written
    length = max(writes["w%d" % k] + 1 + COPY_CYCLES + READ_LATENCY - k for k in range(SIZE))
    length = max(length, scheduler.root_done["recip"] + 1 + COPY_CYCLES)
    busy = max(cycle for (cycle, _) in lane.controls)
    while True:
        reads = [length - COPY_CYCLES - READ_LATENCY + k for k in range(SIZE)]
        clash = any(not lane.port_free(p, c) for c in reads for p in ("a", "b"))
        if not clash and busy < length:
            break
        length += 1

    for k in range(SIZE):
        read_cycle = length - COPY_CYCLES - READ_LATENCY + k
        lane.units[("port a", read_cycle)] = "copy"
        lane.units[("port b", read_cycle)] = "copy"
        lane.controls[(read_cycle, "read_a_enable")] = 1
        lane.controls[(read_cycle, "read_a_address")] = Y_BASE + k
        lane.controls[(read_cycle, "read_b_enable")] = 1
        lane.controls[(read_cycle, "read_b_address")] = S_BASE + k
        lane.controls[(read_cycle + READ_LATENCY, "copy_valid")] = 1
        lane.controls[(read_cycle + READ_LATENCY, "copy_index")] = k
    for cycle in range(max(0, length - OPEN_CYCLES), length):
        lane.controls[(cycle, "open")] = 1
    lane.controls[(length - 1, "last")] = 1
    return length


def words(lane, length):
    table = []
    for cycle in range(length):
        word = {}
        for field, _ in FIELDS:
            word[field] = lane.controls.get((cycle, field), 0)
        table.append(word)
    return table


def pack(word):
    value = 0
    for field, width in FIELDS:
        if word[field] >> width:
            raise ValueError("%s does not fit %d bits" % (field, width))
        value = (value << width) | word[field]
    return value


# symbolic model of the lane datapath

class Expressions:
    """Interned expression trees, so that equal expressions get equal numbers."""

    def __init__(self):
        self.table = {}
        self.nodes = []
        self.unknown = self.leaf("x")
        self.one = self.leaf("1.0")
        self.zero = self.leaf("+0")

    def node(self, key):
        if key not in self.table:
            self.table[key] = len(self.nodes)
            self.nodes.append(key)
        return self.table[key]

    def leaf(self, name):
        return self.node(("leaf", name))

    def apply(self, operator, *operands):
        if any(x == self.unknown for x in operands):
            return self.unknown
        # fmul and fadd are commutative in IEEE 754, fsub is not
        if operator in ("mul", "add"):
            operands = tuple(sorted(operands))
        return self.node((operator, ) + tuple(operands))

    def mul(self, a, b):
        return self.apply("mul", a, b)

    def add(self, a, b, subtract):
        return self.apply("sub" if subtract else "add", a, b)

    def text(self, index, depth=3):
        key = self.nodes[index]
        if key[0] == "leaf":
            return key[1]
        if depth == 0:
            return "..."
        return "%s(%s)" % (key[0], ", ".join(self.text(x, depth - 1) for x in key[1:]))


def reference(ex):
    """The spec's solver on symbols: w'_k and r."""
    def cmul(a, b):
        return (ex.add(ex.mul(a[0], b[0]), ex.mul(a[1], b[1]), True),
                ex.add(ex.mul(a[0], b[1]), ex.mul(a[1], b[0]), False))

    def cmulc(a, b):
        return (ex.add(ex.mul(a[0], b[0]), ex.mul(a[1], b[1]), False),
                ex.add(ex.mul(a[1], b[0]), ex.mul(a[0], b[1]), True))

    def csub(t, p):
        return (ex.add(t[0], p[0], True), ex.add(t[1], p[1], True))

    def cscale(a, s):
        return (ex.mul(a[0], s), ex.mul(a[1], s))

    def abs2(a):
        return ex.add(ex.mul(a[0], a[0]), ex.mul(a[1], a[1]), False)

    R = {}
    for j in range(SIZE):
        for i in range(j + 1, SIZE):
            R[(j, i)] = (ex.leaf("R(%d,%d).re" % (j, i)), ex.leaf("R(%d,%d).im" % (j, i)))
    U = {}
    rs = []
    y = []
    for j in range(SIZE):
        d = ex.leaf("P%d" % j)
        for k in range(j):
            d = ex.add(d, abs2(U[(k, j)]), True)
        rs.append(ex.apply("rsqrt", ex.apply("clamp", d)))
        for i in range(j + 1, SIZE):
            t = R[(j, i)]
            for k in range(j):
                t = csub(t, cmulc(U[(k, i)], U[(k, j)]))
            U[(j, i)] = cscale(t, rs[j])
        t = (ex.one, ex.zero)
        for k in range(j):
            t = csub(t, cmulc(y[k], U[(k, j)]))
        y.append(cscale(t, rs[j]))
    w = [None] * SIZE
    partial = list(y)
    w[7] = cscale(y[7], rs[7])
    for k in range(SIZE - 1, 0, -1):
        for i in range(k):
            partial[i] = csub(partial[i], cmul(U[(i, k)], w[k]))
        w[k - 1] = cscale(partial[k - 1], rs[k - 1])
    den = ex.zero
    for k in range(SIZE):
        den = ex.add(den, abs2(y[k]), False)
    r = ex.apply("recip", den)
    return w, r


def simulate(table):
    """Run the control words through a model of the lane, cycle by cycle, on symbols.

    A pipeline register behind a clock gate is loaded only in the cycles in which its stage
    valid bit is set, and is unknown in every other cycle, so that a read of a held value
    shows up as an unknown in the comparison.
    """
    assert MUL_LATENCY == 2 and ADD_LATENCY == 2, "the model has two stages a unit"
    ex = Expressions()
    x = ex.unknown
    memory = [(x, x)] * 64
    for j in range(SIZE):
        for i in range(j + 1, SIZE):
            memory[entry_address(j, i)] = (ex.leaf("R(%d,%d).re" % (j, i)),
                                           ex.leaf("R(%d,%d).im" % (j, i)))
    for k in range(SIZE):
        memory[S_BASE + k] = (ex.leaf("s%d.re" % k), ex.leaf("s%d.im" % k))
    pivot = [ex.leaf("P%d" % j) for j in range(SIZE)]
    faults = []

    # registers, each as its value in the current cycle
    port_a = [(x, x)] * (READ_LATENCY + 1)
    port_b = [(x, x)] * (READ_LATENCY + 1)
    operand = {name: x for name in ("x0a", "x0b", "x1a", "x1b", "x2a", "x2b", "x3a", "x3b")}
    products = [[x] * 4 for _ in range(MUL_LATENCY)]
    sums = [[x, x] for _ in range(ADD_LATENCY)]
    accumulated = [[x, x] for _ in range(ADD_LATENCY)]
    lead = (x, x)
    entries = [(x, x)] * ENTRIES
    stage_valid = dict.fromkeys(("low_x", "high_x", "low_s1", "high_s1", "low_y", "high_y",
                                 "real_s1", "imag_s1", "real_y", "imag_y", "acc_s1"), 0)
    root_pipe = [None] * RSQRT_LATENCY
    factors = [x] * SIZE
    reciprocal = x
    copies = {}

    idle = {field: 0 for field, _ in FIELDS}
    cycles = len(table) + RESULT + RSQRT_LATENCY
    for cycle in range(cycles):
        word = table[cycle] if cycle < len(table) else idle
        data_a = port_a[-1]
        data_b = port_b[-1]
        scale_output = (products[-1][2], products[-1][3])
        result = tuple(accumulated[-1])
        root_output = root_pipe[-1] if root_pipe[-1] is not None else x

        # multiplier inputs
        m0 = (operand["x0a"], operand["x0b"])
        m1 = (operand["x1a"], operand["x1b"])
        if word["bypass_square"]:
            m0 = (scale_output[0], scale_output[0])
            m1 = (scale_output[1], scale_output[1])
        m2a = result[0] if word["bypass_term"] else operand["x2a"]
        m3a = result[1] if word["bypass_term"] else operand["x3a"]
        m2b = root_output if word["bypass_factor"] else operand["x2b"]
        m3b = root_output if word["bypass_factor"] else operand["x3b"]
        new_products = [ex.mul(*m0), ex.mul(*m1), ex.mul(m2a, m2b), ex.mul(m3a, m3b)]

        # product adders, then the accumulating adders
        p = products[-1]
        new_sums = [ex.add(p[0], p[1], word["product_real_subtract"]),
                    ex.add(p[2], p[3], word["product_imag_subtract"])]
        s = sums[-1]
        if word["chain"]:
            t = result
        else:
            t = lead
        new_accumulated = [ex.add(t[0], s[0], word["accumulate_subtract"]),
                           ex.add(t[1], s[1], word["accumulate_subtract"])]

        # reciprocal square root unit
        new_root = None
        if word["root_start"]:
            argument = pivot[0] if word["root_pivot"] else result[0]
            if word["root_reciprocal"]:
                new_root = ex.apply("recip", argument)
            else:
                new_root = ex.apply("rsqrt", ex.apply("clamp", argument))
        if word["root_capture"]:
            if root_pipe[-1] is None:
                faults.append("cycle %d: root captured with no result" % cycle)
            factors[word["root_index"]] = root_output
        if word["reciprocal_capture"]:
            if root_pipe[-1] is None:
                faults.append("cycle %d: reciprocal captured with no result" % cycle)
            reciprocal = root_output

        # operand registers
        choice = {PORT_A: data_a, PORT_B: data_b, SCALE_OUTPUT: scale_output}
        op_a = choice.get(word["operand_a_select"], (x, x))
        op_b = choice.get(word["operand_b_select"], (x, x))
        term_choice = {TERM_ENTRY: entries[word["term_entry"]], TERM_RESULT: result,
                       TERM_PORT_A: data_a, TERM_PORT_B: data_b, TERM_SCALE: scale_output,
                       TERM_ONE: (ex.one, ex.zero)}
        term = term_choice.get(word["term_select"], (x, x))
        factor = root_output if word["factor_select"] else factors[word["factor_index"]]
        new_operand = {
            "x0a": op_a[0],
            "x0b": op_a[0] if word["square"] else op_b[0],
            "x1a": op_a[1],
            "x1b": op_a[1] if word["square"] else op_b[1],
            "x2a": term[0] if word["scale"] else op_a[1],
            "x2b": factor if word["scale"] else op_b[0],
            "x3a": term[1] if word["scale"] else op_a[0],
            "x3b": factor if word["scale"] else op_b[1],
        }

        # first-term register
        lead_choice = {LEAD_ENTRY: entries[word["lead_entry"]], LEAD_RESULT: result,
                       LEAD_PIVOT: (pivot[word["lead_pivot"]], ex.zero),
                       LEAD_ONE: (ex.one, ex.zero), LEAD_ZERO: (ex.zero, ex.zero),
                       LEAD_PORT_A: data_a, LEAD_PORT_B: data_b}
        new_lead = lead_choice.get(word["lead_select"], (x, x))

        # copy to the output stage
        if word["copy_valid"]:
            copies[word["copy_index"]] = (data_a, data_b, reciprocal)

        # memory ports: reads see the old word
        read_a = memory[word["read_a_address"]] if word["read_a_enable"] else (x, x)
        read_b = memory[word["read_b_address"]] if word["read_b_enable"] else (x, x)
        if word["read_a_enable"] and x in read_a:
            faults.append("cycle %d: port a reads an unwritten word" % cycle)
        if word["read_b_enable"] and x in read_b:
            faults.append("cycle %d: port b reads an unwritten word" % cycle)
        if word["write_enable"]:
            if x in scale_output:
                faults.append("cycle %d: writes an unknown word" % cycle)
            memory[word["write_address"]] = scale_output
        if word["entry_write"]:
            entries[word["entry_index"]] = result

        # clock edge
        port_a = [read_a] + port_a[:-1]
        port_b = [read_b] + port_b[:-1]
        port_a = port_a[:READ_LATENCY]
        port_b = port_b[:READ_LATENCY]
        valid = stage_valid
        low = word["multiply_low"]
        high = word["multiply_high"]
        operand = {name: value if (low if name[1] in "01" else high) else x
                   for name, value in new_operand.items()}
        products = [[value if valid["low_x" if unit < 2 else "high_x"] else x
                     for unit, value in enumerate(new_products)],
                    [value if valid["low_s1" if unit < 2 else "high_s1"] else x
                     for unit, value in enumerate(products[0])]]
        sums = [[new_sums[0] if valid["low_y"] else x, new_sums[1] if valid["high_y"] else x],
                [sums[0][0] if valid["real_s1"] else x, sums[0][1] if valid["imag_s1"] else x]]
        accumulated = [[value if valid["real_y"] else x for value in new_accumulated],
                       [value if valid["acc_s1"] else x for value in accumulated[0]]]
        lead = new_lead if valid["real_s1"] else (x, x)
        stage_valid = {"low_x": low, "high_x": high,
                       "low_s1": valid["low_x"], "high_s1": valid["high_x"],
                       "low_y": valid["low_s1"], "high_y": valid["high_s1"],
                       "real_s1": valid["low_y"], "imag_s1": valid["high_y"],
                       "real_y": valid["real_s1"], "imag_y": valid["imag_s1"],
                       "acc_s1": valid["real_y"]}
        root_pipe = [new_root] + root_pipe[:-1]

    # compare with the spec's expressions
    w, r = reference(ex)
    for k in range(SIZE):
        if k not in copies:
            faults.append("copy of index %d missing" % k)
            continue
        got_w, got_s, got_r = copies[k]
        if tuple(got_w) != tuple(w[k]):
            faults.append("w'%d differs: %s" % (k, ex.text(got_w[0])))
        if tuple(got_s) != (ex.leaf("s%d.re" % k), ex.leaf("s%d.im" % k)):
            faults.append("s%d differs" % k)
        if got_r != r:
            faults.append("r differs at copy %d: %s" % (k, ex.text(got_r)))
    return faults


# port and queue checks

def port_faults(ops, table):
    """Reads per port and cycle counted from the operations, and the spacing of writes."""
    faults = []
    claims = {}
    for op in ops:
        for unit, cycle in op.plan.units:
            if unit.startswith("port"):
                claims.setdefault((unit, cycle), []).append(op.name)
    length = len(table)
    for k in range(SIZE):
        cycle = length - COPY_CYCLES - READ_LATENCY + k
        claims.setdefault(("port a", cycle), []).append("copy")
        claims.setdefault(("port b", cycle), []).append("copy")
    for (unit, cycle), names in sorted(claims.items()):
        if len(names) > 1:
            faults.append("cycle %d: %s read by %s" % (cycle, unit, ", ".join(names)))
        if not table[cycle]["read_%s_enable" % unit[-1]]:
            faults.append("cycle %d: %s claimed but not enabled" % (cycle, unit))
    enabled = sum(word["read_a_enable"] + word["read_b_enable"] for word in table)
    if enabled != len(claims):
        faults.append("%d reads enabled, %d claimed" % (enabled, len(claims)))

    previous = 0
    for cycle, word in enumerate(table):
        if word["write_enable"] and previous:
            faults.append("cycle %d: program writes in two cycles in a row" % cycle)
        previous = word["write_enable"]
    return faults


def queue_occupancy(table):
    """Worst queue fill for a burst of converter words, one a cycle, at every offset."""
    length = len(table)
    program_writes = [word["write_enable"] for word in table]
    worst = 0
    for start in range(-CONVERTER_WORDS, length):
        fill = 0
        arrived = 0
        cycle = start
        while arrived < CONVERTER_WORDS or fill:
            busy = 0 <= cycle < length and program_writes[cycle]
            if fill and not busy:
                fill -= 1
            if arrived < CONVERTER_WORDS:
                fill += 1
                arrived += 1
            worst = max(worst, fill)
            cycle += 1
    return worst


# output

def critical_path(ops):
    """Longest dependency chain with the lane's own latencies, from the first root."""
    finish = {}
    path = {}
    for op in topological(ops):
        start = 0
        via = None
        for producer, lane, _ in op.predecessors:
            if lane > 0 and finish[id(producer)] + lane > start:
                start = finish[id(producer)] + lane
                via = producer
        if op.kind == "scale" and op.factor == 0:
            if RSQRT_LATENCY > start:
                start = RSQRT_LATENCY
                via = None
        finish[id(op)] = start
        path[id(op)] = via
    last = max(ops, key=lambda op: finish[id(op)] + (PRODUCT if op.kind == "scale" else 0))
    chain = []
    op = last
    while op is not None:
        chain.append(op)
        op = path[id(op)]
    return finish[id(last)] + PRODUCT, list(reversed(chain))


def report(path, result):
    ops = result.ops
    table = result.table
    length = result.length
    reads_a = sum(word["read_a_enable"] for word in table)
    reads_b = sum(word["read_b_enable"] for word in table)
    writes = sum(word["write_enable"] for word in table)
    both = sum(word["read_a_enable"] and word["read_b_enable"] for word in table)
    window = max(sum(word["write_enable"] for word in table[c:c + CONVERTER_WORDS])
                 for c in range(length))
    last_write = max(op.cycle + PRODUCT for op in ops if op.kind == "scale")
    lines = [
        "solver program",
        "",
        "rsqrt latency T               %d (limit %d)" % (RSQRT_LATENCY, RSQRT_LATENCY_LIMIT),
        "program length P              %d (limit %d, last %d cycles for the copy)"
        % (length, PROGRAM_LIMIT, COPY_CYCLES),
        "arithmetic chain              %d cycles (8T+116 = %d)"
        % (result.arithmetic, 8 * RSQRT_LATENCY + 116),
        "critical path, lane latencies %d cycles to the write of w'0" % result.lane_path,
        "last program write            cycle %d" % last_write,
        "operations                    %d: %d mac, %d square, %d scale"
        % (len(ops), sum(op.kind == "mac" for op in ops),
           sum(op.kind == "square" for op in ops), sum(op.kind == "scale" for op in ops)),
        "cycles that issue             %d of %d" % (len(set(op.cycle for op in ops)), length),
        "",
        "port use per window, each macro",
        "  reads on port a (copy a)    %d, of them %d for the copy" % (reads_a, SIZE),
        "  reads on port b (copy b)    %d, of them %d for the copy" % (reads_b, SIZE),
        "  cycles reading both         %d" % both,
        "  program writes              %d, never two cycles in a row" % writes,
        "  program writes in %d cycles  %d at most" % (CONVERTER_WORDS, window),
        "  converter writes            %d through the queue" % CONVERTER_WORDS,
        "",
        "accumulator entries           %d of %d" % (result.entries, ENTRIES),
        "queue fill, worst burst       %d of %d (%d words one a cycle, any offset)"
        % (result.queue, QUEUE_DEPTH, CONVERTER_WORDS),
        "",
        "critical path (cycle the operation enters the multipliers, as scheduled)",
    ]
    for op in result.chain:
        lines.append("  %4d  %s" % (op.cycle, op.name))
    lines += ["", "schedule"]
    by_cycle = {}
    for op in ops:
        by_cycle.setdefault(op.cycle, []).append(op.name)
    for cycle in sorted(by_cycle):
        lines.append("  %4d  %s" % (cycle, ", ".join(by_cycle[cycle])))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def program_text(table, length, ops):
    width = sum(w for _, w in FIELDS)
    notes = {}
    for op in ops:
        notes.setdefault(op.cycle, []).append(op.name)
    lines = [
        "// Generated by scripts/schedule.py; do not edit.",
        "// %d cycles for a reciprocal square root latency of %d" % (length, RSQRT_LATENCY),
        "",
        "module hbf_solver_program (",
        "  input  logic        clk,",
        "  input  logic        rst,",
        "  input  logic        scan_en,",
        "  input  logic        start,",
        "  output logic        running,",
    ]
    for n, (field, w) in enumerate(FIELDS):
        end = "," if n + 1 < len(FIELDS) else ""
        kind = "logic" if w == 1 else "logic [%d:0]" % (w - 1)
        lines.append("  output %-12s %s%s" % (kind, field, end))
    lines += [
        ");",
        "",
        "  logic [7:0] pointer;",
        "  logic [%d:0] rom;" % (width - 1),
        "  logic [%d:0] word;" % (width - 1),
        "",
        "  // program counter, one cycle ahead of the word",
        "  // A start comes only while the program is idle, at pointer 0.",
        "  hbf_en_reg #(.WIDTH(%d)) u_counter (" % (width + 9),
        "    .clk     (clk),",
        "    .scan_en (scan_en),",
        "    .enable  (rst || start || running),",
        "    .d       (rst || running && last ? '0 : {running ? pointer + 8'd1 : 8'd1, 1'b1, rom}),",
        "    .q       ({pointer, running, word})",
        "  );",
        "",
        "  // control words",
        "  always_comb begin",
        "    case (pointer)",
    ]
    digits = (width + 3) // 4
    for cycle, word in enumerate(table):
        note = ", ".join(notes.get(cycle, []))
        comment = "  // " + note if note else ""
        lines.append("      8'd%d: rom = %d'h%0*x;%s" % (cycle, width, digits, pack(word), comment))
    lines += [
        "      default: rom = '0;",
        "    endcase",
        "  end",
        "",
        "  assign {",
    ]
    for n, (field, _) in enumerate(FIELDS):
        end = "," if n + 1 < len(FIELDS) else ""
        lines.append("    %s%s" % (field, end))
    lines += [
        "  } = word;",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def schedule(seed):
    """Build, schedule and check one program."""
    result = types.SimpleNamespace()
    result.faults = []
    ops, scale_of = build_operations()
    link(ops, scale_of)
    heights(ops)
    result.ops = ops
    result.arithmetic = arithmetic_path(ops, scale_of)
    scheduler = Scheduler(ops, scale_of)
    try:
        scheduler.run(seed)
        result.entries = allocate_entries(ops, scheduler.lane)
    except RuntimeError as error:
        result.faults.append(str(error))
        result.length = None
        return result
    result.scheduler = scheduler
    result.length = finish_program(ops, scheduler)
    result.table = words(scheduler.lane, result.length)
    result.lane_path, result.chain = critical_path(ops)
    result.queue = queue_occupancy(result.table)
    if result.length > PROGRAM_LIMIT:
        result.faults.append("program length %d over %d" % (result.length, PROGRAM_LIMIT))
    if result.queue > QUEUE_DEPTH:
        result.faults.append("converter queue needs %d entries, has %d"
                             % (result.queue, QUEUE_DEPTH))
    result.faults += port_faults(ops, result.table)
    return result


def search(count):
    best = None
    for seed in range(count):
        result = schedule(seed)
        if result.length is None or result.faults:
            continue
        score = (result.length, result.queue)
        if best is None or score < best[0]:
            best = (score, seed)
            print("search: seed %d gives P = %d, queue %d" % (seed, result.length, result.queue))
    if best is None:
        print("search: no seed gives a program")
        return 1
    print("search: best seed %d" % best[1])
    return 0


def main():
    global RSQRT_LATENCY
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Schedule the solver program of one window.")
    parser.add_argument("--rsqrt-latency", type=int, default=RSQRT_LATENCY, metavar="T")
    parser.add_argument("--output", default=os.path.join(root, "rtl", "hbf_solver_program.sv"))
    parser.add_argument("--report",
                        default=os.path.join(root, "build", "unit", "solver", "schedule.rpt"))
    parser.add_argument("--check", action="store_true",
                        help="verify the schedule and compare it with the generated file")
    parser.add_argument("--search", type=int, metavar="SEEDS",
                        help="try so many priority seeds and print the best")
    args = parser.parse_args()
    RSQRT_LATENCY = args.rsqrt_latency

    print("schedule: rsqrt latency %d" % RSQRT_LATENCY)
    if RSQRT_LATENCY > RSQRT_LATENCY_LIMIT:
        print("FAIL: rsqrt latency %d over %d" % (RSQRT_LATENCY, RSQRT_LATENCY_LIMIT))
        return 1
    if args.search:
        return search(args.search)

    # schedule with the fixed seed
    result = schedule(PRIORITY_SEED)
    ops = result.ops
    faults = list(result.faults)
    print("schedule: %d complex operations, %d of them scales"
          % (len(ops), sum(op.kind == "scale" for op in ops)))
    if len(ops) != 192:
        faults.append("expected 192 operations, found %d" % len(ops))
    expected = 8 * RSQRT_LATENCY + 116
    print("schedule: arithmetic chain %d cycles, 8T+116 = %d" % (result.arithmetic, expected))
    if result.arithmetic != expected:
        faults.append("arithmetic chain %d differs from 8T+116 = %d"
                      % (result.arithmetic, expected))
    if result.length is None:
        for fault in faults:
            print("FAIL: " + fault)
        return 1
    print("schedule: program length P = %d, critical path %d cycles"
          % (result.length, result.lane_path))
    print("schedule: %d accumulator entries of %d, converter queue holds at most %d of %d"
          % (result.entries, ENTRIES, result.queue, QUEUE_DEPTH))

    # the program on symbols against the spec's expressions
    print("schedule: simulating the program on symbols")
    faults += simulate(result.table)

    report(args.report, result)
    print("schedule: report in %s" % args.report)
    program = program_text(result.table, result.length, ops)
    if args.check:
        try:
            with open(args.output) as handle:
                current = handle.read()
        except OSError:
            current = None
        if current != program:
            faults.append("%s is not up to date" % os.path.relpath(args.output, root))
    elif not faults:
        with open(args.output, "w") as handle:
            handle.write(program)
        print("schedule: wrote %s" % os.path.relpath(args.output, root))

    for fault in faults:
        print("FAIL: " + fault)
    if faults:
        return 1
    print("schedule: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
