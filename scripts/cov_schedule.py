#!/usr/bin/env python3
"""Covariance and sliding-sum schedules"""

import argparse
import itertools
import os
import sys
from collections import Counter

ENTRIES = 36
SUBARRAYS = 25
PRODUCTS = {1: [256], 2: [128, 128], 3: [86, 86, 84]}
QUEUE_DEPTH = 4          # depth of each lane's entry queue in hbf_slide
FIRST_WRITE = 25         # earliest frame cycle of a window's first converter write
SUMS_WORD = 22           # ring word of s_0 to s_2 within a slot
SUM_GROUPS = [[0, 1, 2], [3, 4, 5], [6, 7]]

# Pipeline offsets of the RTL, in cycles. A lane row is looked up in frame
# cycle c (its product index). A slide row takes effect in its act cycle,
# which is one after the cycle in which the row is looked up.
LANE_EMIT = 6            # lane output register holds the entry
SUM_EMIT = 4             # subarray-sum output register holds s_i
RING_DATA = 2            # ring read data after the request
SUM_DATA = 2             # running-sum read data after the request
CONVERT = 2              # integer to FP32
FP_OP = 2                # FP32 multiply or add


def offset(d):
    return 8 * d - d * (d - 1) // 2


def position(entry):
    """(i, j) of an entry."""
    for d in range(8):
        if offset(d) <= entry < offset(d) + 8 - d:
            i = entry - offset(d)
            return i, i + d
    raise ValueError(entry)


def frame_length(lanes):
    return (256 + lanes - 1) // lanes


# lane work

class Item:
    """A run of products on one diagonal."""

    def __init__(self, diagonal, low=0, high=SUBARRAYS, updates=True, park=False, merge=False):
        self.diagonal = diagonal
        self.low = low
        self.high = high
        self.updates = updates
        self.park = park
        self.merge = merge

    def name(self):
        if self.park or self.merge:
            kind = "park" if self.park else "merge"
            return f"d{self.diagonal}[{self.low}:{self.high}] {kind}"
        return f"d{self.diagonal}"

    def products(self):
        """Yield (channel_a, channel_b, first, subtract, entry or None)."""
        d = self.diagonal
        for l in range(self.low, self.high):
            done = l == self.high - 1 and not self.park
            yield l, l + d, l == self.low, False, offset(d) if done else None
        if self.updates:
            for i in range(1, 8 - d):
                yield i + 24, i + 24 + d, False, False, None
                yield i - 1, i - 1 + d, False, True, offset(d) + i


def lane_items(lanes):
    if lanes == 1:
        return [[Item(d) for d in range(8)]]
    if lanes == 2:
        return [[Item(d) for d in (0, 1, 6, 7)],
                [Item(d) for d in (2, 3, 4, 5)]]
    if lanes == 3:
        return [[Item(7, 0, 10, updates=False, park=True), Item(0), Item(1)],
                [Item(6, 0, 5, updates=False, park=True),
                 Item(7, 10, SUBARRAYS, updates=False, merge=True), Item(2), Item(4)],
                [Item(6, 5, SUBARRAYS, merge=True), Item(3), Item(5)]]
    raise ValueError(lanes)


class Step:
    """One row of a lane schedule."""

    def __init__(self, a, b, first, subtract, entry, park, merge):
        self.a = a
        self.b = b
        self.first = first
        self.subtract = subtract
        self.entry = entry
        self.park = park
        self.merge = merge


def lane_steps(items):
    steps = []
    for item in items:
        rows = list(item.products())
        for n, (a, b, first, subtract, entry) in enumerate(rows):
            park = item.park and n == len(rows) - 1
            merge = item.merge and entry is not None
            steps.append(Step(a, b, first, subtract, entry, park, merge))
    return steps


# one frame, in frame cycles

class Frame:
    """Every event of one frame."""

    def __init__(self, lanes, orders):
        self.lanes = lanes
        self.length = frame_length(lanes)
        self.items = orders
        self.steps = [lane_steps(items) for items in orders]
        self.errors = []
        self.emissions = []
        self.sum_times = {}
        self.parks = {}
        self.merges = {}
        for lane, steps in enumerate(self.steps):
            for c, step in enumerate(steps):
                if step.entry is not None:
                    self.emissions.append((c + LANE_EMIT, lane, step.entry))
                    if lane == 0 and step.entry < 8:
                        self.sum_times[step.entry] = c + SUM_EMIT
                if step.park:
                    self.parks[lane] = c
                if step.merge:
                    self.merges.setdefault(lane, []).append(c)
        self.emissions.sort()
        self.place_entries()
        self.place_ring()
        self.place_converter()
        self.start = min(self.acts()) - 1
        self.rows = max(self.acts()) - self.start
        self.verify()

    def check(self, condition, message):
        if not condition:
            self.errors.append(message)

    # Each entry reads its running sum on an even cycle and writes it three
    # cycles later, so reads and writes of the single port never meet.
    def place_entries(self):
        self.order = []
        cycle = None
        for emitted, lane, entry in self.emissions:
            read = emitted + (emitted & 1)
            if cycle is not None:
                read = max(read, cycle + 2)
            cycle = read
            self.order.append((cycle, lane, entry))
        self.read_cycle = [cycle for cycle, _, _ in self.order]

        # pack components three to a ring word in processing order
        self.components = []
        for k, (_, _, entry) in enumerate(self.order):
            self.components.append((k, 0))
            if entry >= 8:
                self.components.append((k, 1))
        self.word_entries = {}
        for c, (k, _) in enumerate(self.components):
            self.word_entries.setdefault(c // 3, []).append(k)
        self.entry_words = len(self.word_entries)

    def word_span(self, word):
        ks = self.word_entries.get(word)
        if ks is None:
            return None, None
        return self.read_cycle[ks[0]], self.read_cycle[ks[-1]]

    # Old terms, new terms and subarray sums share the ring's single port.
    # Each request has a window set by the two-word buffers on either side,
    # and the earliest deadline goes first.
    def place_ring(self):
        never = 10 ** 6
        requests = []
        for w in range(self.entry_words):
            first, last = self.word_span(w)
            _, before = self.word_span(w - 2)
            after, _ = self.word_span(w + 2)
            late = first - 2
            requests.append(("old", w, before - 1 if before is not None else late - 3, late))
            requests.append(("new", w, last + 3, after + 2 if after is not None else never))
        for j, group in enumerate(SUM_GROUPS):
            late = never
            if j + 2 < len(SUM_GROUPS):
                late = min(self.sum_times[i] for i in SUM_GROUPS[j + 2]) + 1
            requests.append(("sums", j, max(self.sum_times[i] for i in group) + 2, late))

        self.ring = {}
        pending = list(requests)
        cycle = min(r[2] for r in requests)
        while pending:
            ready = [r for r in pending if r[2] <= cycle]
            if ready:
                request = min(ready, key=lambda r: r[3])
                pending.remove(request)
                self.ring[cycle] = request[:2]
            cycle += 1
        self.ring_time = {request: c for c, request in self.ring.items()}

        # Centre sums follow the write of their own word, so that K = 0 reads
        # this sample. Pairs go out on even cycles, which puts their converter
        # writes between those of the entries.
        self.pair_send = {}
        previous = None
        for j, group in enumerate(SUM_GROUPS):
            cycle = self.ring_time[("sums", j)] + 1
            if previous is not None:
                cycle = max(cycle, previous - 3)
            while cycle in self.ring:
                cycle += 1
            self.ring[cycle] = ("centre", j)
            self.ring_time[("centre", j)] = cycle
            send = cycle + RING_DATA + 2
            send += send & 1
            for i in group:
                self.pair_send[i] = send
                previous = send
                send += 2

    def place_converter(self):
        self.writes = {}
        diagonal_reads = []
        for cycle, _, entry in self.order:
            if entry >= 8:
                self.writes[cycle + SUM_DATA + 1 + CONVERT + 1] = ("entry", entry)
            else:
                diagonal_reads.append(cycle)
        for i, send in self.pair_send.items():
            self.writes[send + CONVERT + 1] = ("sum", i)
        self.first_diagonal = min(diagonal_reads)
        self.trace_cycle = max(diagonal_reads) + SUM_DATA + 2
        self.delta_cycle = self.trace_cycle + CONVERT + 2 * FP_OP + 1
        self.pivots = [self.delta_cycle + j + FP_OP + 1 for j in range(8)]
        self.done = max(max(self.writes), max(self.pivots)) + 1

    def acts(self):
        return self.read_cycle + list(self.ring) + list(self.pair_send.values())

    def queue_depths(self):
        depths = []
        for lane in range(self.lanes):
            events = [(c, 1) for c, l, _ in self.emissions if l == lane]
            events += [(c + 1, -1) for c, l, _ in self.order if l == lane]
            level = 0
            worst = 0
            for _, change in sorted(events, key=lambda e: (e[0], -e[1])):
                level += change
                worst = max(worst, level)
            depths.append(worst)
        return depths

    # each emitted entry must hold exactly the 25 products of its definition
    def verify_products(self):
        parked = {}
        for lane, steps in enumerate(self.steps):
            terms = Counter()
            sums = Counter()
            for step in steps:
                self.check(0 <= step.a < 32 and 0 <= step.b < 32, f"lane {lane} channel range")
                if step.first:
                    terms = Counter()
                    sums = Counter()
                sign = -1 if step.subtract else 1
                terms[(step.a, step.b)] += sign
                sums[step.a] += sign
                if step.park:
                    parked[lane] = Counter(terms)
                if step.entry is None:
                    continue
                value = Counter(terms)
                if step.merge:
                    value.update(parked.get(lane - 1, Counter()))
                i, j = position(step.entry)
                want = Counter({(l + i, l + j): 1 for l in range(SUBARRAYS)})
                got = Counter({key: n for key, n in value.items() if n})
                self.check(got == want, f"lane {lane} entry {step.entry} sums the wrong products")
                if lane == 0 and step.entry < 8:
                    got = Counter({key: n for key, n in sums.items() if n})
                    want = Counter({l + step.entry: 1 for l in range(SUBARRAYS)})
                    self.check(got == want, f"subarray sum {step.entry} is wrong")

    def verify(self):
        F = self.length
        counts = [len(steps) for steps in self.steps]
        self.check(counts == PRODUCTS[self.lanes], f"lane products {counts}")
        self.check(max(counts) <= F, f"lane products {counts} exceed the frame of {F}")
        entries = sorted(entry for _, _, entry in self.emissions)
        self.check(entries == list(range(ENTRIES)), "entries missing or repeated")
        self.check(sorted(self.sum_times) == list(range(8)), "subarray sums missing")
        self.verify_products()
        for lane, uses in self.merges.items():
            for c in uses:
                self.check(self.parks.get(lane - 1, c) < c,
                           f"lane {lane} merges before lane {lane - 1} parks")

        # running-sum port
        reads = self.read_cycle
        self.check(all(c % 2 == 0 for c in reads), "running-sum read on an odd cycle")
        self.check(len(set(reads)) == len(reads), "two running-sum reads in one cycle")
        for (cycle, _, entry), (emitted, _, _) in zip(self.order, self.emissions):
            self.check(emitted <= cycle, f"entry {entry} read before it is queued")
        self.check(max(self.queue_depths()) <= QUEUE_DEPTH, "entry queue overflows")

        # ring buffers
        for w in range(self.entry_words):
            first, last = self.word_span(w)
            _, before = self.word_span(w - 2)
            after, _ = self.word_span(w + 2)
            q = self.ring_time[("old", w)]
            self.check(q + RING_DATA + 1 <= first + 1, f"old word {w} late")
            if before is not None:
                self.check(q + RING_DATA >= before + 1, f"old word {w} overwrites word {w - 2}")
            q = self.ring_time[("new", w)]
            self.check(q - 1 >= last + 2, f"new word {w} written before it is complete")
            if after is not None:
                self.check(q - 1 <= after + 1, f"new word {w} overwritten before its write")
        for j, group in enumerate(SUM_GROUPS):
            q = self.ring_time[("sums", j)]
            self.check(q - 1 >= max(self.sum_times[i] for i in group) + 1,
                       f"subarray word {j} written early")
            if j + 2 < len(SUM_GROUPS):
                self.check(q - 1 <= min(self.sum_times[i] for i in SUM_GROUPS[j + 2]),
                           f"subarray word {j} overwritten before its write")
            centre = self.ring_time[("centre", j)]
            self.check(centre > q, f"centre word {j} read before this sample's write")
            for i in group:
                self.check(self.pair_send[i] >= centre + RING_DATA + 2, f"pair {i} sent early")
            if j + 1 < len(SUM_GROUPS):
                following = self.ring_time[("centre", j + 1)]
                self.check(following + RING_DATA >= self.pair_send[group[-1]] - 1,
                           f"centre word {j + 1} overwrites word {j}")
        requests = list(self.ring.values())
        self.check(len(requests) == len(set(requests)), "ring request repeated")

        # converter
        cycles = list(self.writes)
        self.check(len(cycles) == 28 + 8, "converter writes missing or in one cycle")
        for cycle, (kind, _) in self.writes.items():
            self.check(cycle % 2 == (0 if kind == "entry" else 1), f"{kind} write parity")
        self.check(min(cycles) >= FIRST_WRITE, f"first converter write at cycle {min(cycles)}")
        self.check(self.trace_cycle % 2 == 0, "trace conversion meets an entry")

        # Frames can follow each other F cycles apart: every resource of one
        # frame must be free again before the next frame's slide starts.
        self.check(self.start >= 2, f"slide start {self.start} before the frame word")
        self.check(self.rows <= F, "slide steps longer than a frame")
        self.check(self.done <= self.start + F - 2,
                   f"frame activity {self.start}..{self.done} longer than {F}")
        self.check(F + self.first_diagonal + SUM_DATA + 1 > self.delta_cycle + 7,
                   "pivots still in use when the next trace starts")
        self.check(F + min(self.sum_times.values()) >= max(self.ring) - 1,
                   "subarray sums of the next frame arrive too early")

    def score(self):
        return (len(self.errors) > 0, self.done - self.start, max(self.queue_depths()),
                self.done - self.emissions[-1][0])


def build(lanes):
    """The best diagonal order of every lane."""
    base = lane_items(lanes)
    if lanes == 1:
        return Frame(lanes, base)
    best = None
    for orders in itertools.product(*[itertools.permutations(items) for items in base]):
        frame = Frame(lanes, [list(items) for items in orders])
        if best is None or frame.score() < best.score():
            best = frame
    return best


def report(frame):
    F = frame.length
    print(f"LANES = {frame.lanes}, frame of {F} cycles")
    for lane, steps in enumerate(frame.steps):
        last = max(c for c, l, _ in frame.emissions if l == lane)
        order = ", ".join(item.name() for item in frame.items[lane])
        print(f"  lane {lane}: {len(steps)} products ({order}), last entry at cycle {last}")
    span = frame.done - frame.start + 2
    print(f"  queue depths {frame.queue_depths()}, slide rows at cycles "
          f"{frame.start + 1} to {frame.start + frame.rows}")
    print(f"  first converter write at cycle {min(frame.writes)}, window done at cycle "
          f"{frame.done}, {frame.done - frame.emissions[-1][0]} cycles after the last entry")
    print(f"  frame activity spans {span} of {F} cycles: {'fits' if span <= F else 'DOES NOT FIT'}")
    for error in frame.errors:
        print(f"  ERROR: {error}")


# SystemVerilog

RING_OPS = {"old": 1, "centre": 2, "new": 3, "sums": 4}
HEADER = "// Generated by scripts/cov_schedule.py; do not edit.\n"

LANE_MODULE = """module hbf_cov_schedule #(
  parameter int LANES = 2
) (
  input  logic [7:0]             frame_cycle,
  output logic [LANES-1:0][4:0]  channel_a,
  output logic [LANES-1:0][4:0]  channel_b,
  output logic [LANES-1:0]       first,
  output logic [LANES-1:0]       subtract,
  output logic [LANES-1:0]       emit,
  output logic [LANES-1:0][5:0]  entry,
  output logic [LANES-1:0]       park,
  output logic [LANES-1:0]       merge,
  output logic                   sum_emit,
  output logic                   slide_start
);

  typedef struct packed {
    logic [4:0] channel_a;
    logic [4:0] channel_b;
    logic       first;
    logic       subtract;
    logic       emit;
    logic [5:0] entry;
    logic       park;
    logic       merge;
    logic       sum_emit;
  } step_t;

  step_t step [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      channel_a[lane] = step[lane].channel_a;
      channel_b[lane] = step[lane].channel_b;
      first[lane]     = step[lane].first;
      subtract[lane]  = step[lane].subtract;
      emit[lane]      = step[lane].emit;
      entry[lane]     = step[lane].entry;
      park[lane]      = step[lane].park;
      merge[lane]     = step[lane].merge;
    end
    sum_emit = step[0].sum_emit;
  end
"""

SLIDE_MODULE = """module hbf_slide_schedule #(
  parameter int LANES = 2
) (
  input  logic [7:0] step,
  output logic       sum_read,
  output logic [5:0] sum_entry,
  output logic [1:0] pop_lane,
  output logic [2:0] re_select,
  output logic [2:0] im_select,
  output logic [2:0] ring_op,
  output logic [4:0] ring_word,
  output logic       pair_load,
  output logic [2:0] pair_index,
  output logic [1:0] pair_slot,
  output logic       last
);

  typedef struct packed {
    logic       sum_read;
    logic [5:0] sum_entry;
    logic [1:0] pop_lane;
    logic [2:0] re_select;
    logic [2:0] im_select;
    logic [2:0] ring_op;
    logic [4:0] ring_word;
    logic       pair_load;
    logic [2:0] pair_index;
    logic [1:0] pair_slot;
    logic       last;
  } row_t;

  row_t row;

  assign sum_read   = row.sum_read;
  assign sum_entry  = row.sum_entry;
  assign pop_lane   = row.pop_lane;
  assign re_select  = row.re_select;
  assign im_select  = row.im_select;
  assign ring_op    = row.ring_op;
  assign ring_word  = row.ring_word;
  assign pair_load  = row.pair_load;
  assign pair_index = row.pair_index;
  assign pair_slot  = row.pair_slot;
  assign last       = row.last;
"""


def lane_row(step, lane):
    entry = step.entry if step.entry is not None else 0
    sums = lane == 0 and step.entry is not None and step.entry < 8
    return (f"'{{5'd{step.a}, 5'd{step.b}, 1'b{int(step.first)}, 1'b{int(step.subtract)}, "
            f"1'b{int(step.entry is not None)}, 6'd{entry}, 1'b{int(step.park)}, "
            f"1'b{int(step.merge)}, 1'b{int(sums)}}}")


def lane_schedule(frames):
    out = [HEADER, "// Covariance lane schedules\n\n", LANE_MODULE]
    keyword = "if"
    for frame in frames:
        out.append(f"\n  {keyword} (LANES == {frame.lanes}) begin : g_lanes{frame.lanes}\n\n")
        out.append(f"    assign slide_start = frame_cycle == 8'd{frame.start - 2};\n\n")
        out.append("    always_comb begin\n")
        for lane, steps in enumerate(frame.steps):
            order = ", ".join(item.name() for item in frame.items[lane])
            out.append(f"\n      // lane {lane}: {order}\n")
            out.append(f"      step[{lane}] = '0;\n")
            out.append("      case (frame_cycle)\n")
            for c, step in enumerate(steps):
                out.append(f"        8'd{c}: step[{lane}] = {lane_row(step, lane)};\n")
            out.append("        default: ;\n")
            out.append("      endcase\n")
        out.append("    end\n\n  end")
        keyword = "else if"
    out.append("\n\nendmodule\n")
    return "".join(out)


def slide_rows(frame):
    rows = {}

    def row(cycle):
        return rows.setdefault(cycle - frame.start - 1, {})

    # term buffer slot of each component: word parity, then place in the word
    slots = {}
    for c, component in enumerate(frame.components):
        slots[component] = ((c // 3) & 1) * 3 + c % 3
    for k, (cycle, lane, entry) in enumerate(frame.order):
        row(cycle)["sum"] = (entry, lane, slots[(k, 0)], slots.get((k, 1), 0))
    for cycle, (kind, word) in frame.ring.items():
        if kind in ("sums", "centre"):
            word += SUMS_WORD
        row(cycle)["ring"] = (RING_OPS[kind], word)
    for i, send in frame.pair_send.items():
        row(send)["pair"] = (i, i % 3)
    return rows


def slide_row(fields, last):
    entry, lane, re_select, im_select = fields.get("sum", (0, 0, 0, 0))
    op, word = fields.get("ring", (0, 0))
    index, slot = fields.get("pair", (0, 0))
    return (f"'{{1'b{int('sum' in fields)}, 6'd{entry}, 2'd{lane}, 3'd{re_select}, "
            f"3'd{im_select}, 3'd{op}, 5'd{word}, 1'b{int('pair' in fields)}, 3'd{index}, "
            f"2'd{slot}, 1'b{int(last)}}}")


def slide_schedule(frames):
    out = [HEADER, "// Sliding-sum steps\n\n", SLIDE_MODULE]
    keyword = "if"
    for frame in frames:
        rows = slide_rows(frame)
        last = frame.rows - 1
        out.append(f"\n  {keyword} (LANES == {frame.lanes}) begin : g_lanes{frame.lanes}\n")
        out.append("    always_comb begin\n")
        out.append("      row = '0;\n")
        out.append("      case (step)\n")
        for index in range(frame.rows):
            fields = rows.get(index, {})
            if fields or index == last:
                out.append(f"        8'd{index}: row = {slide_row(fields, index == last)};\n")
        out.append("        default: ;\n")
        out.append("      endcase\n")
        out.append("    end\n  end")
        keyword = "else if"
    out.append("\n\nendmodule\n")
    return "".join(out)


def main():
    root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    parser = argparse.ArgumentParser(description="Write the covariance and sliding-sum schedules.")
    parser.add_argument("--output", default=os.path.join(root, "rtl"),
                        help="folder of hbf_cov_schedule.sv and hbf_slide_schedule.sv")
    parser.add_argument("--check", action="store_true",
                        help="write nothing, and fail if the files differ from the schedules")
    args = parser.parse_args()

    frames = []
    for lanes in (1, 2, 3):
        frame = build(lanes)
        report(frame)
        frames.append(frame)
    if any(frame.errors for frame in frames):
        print("schedule check failed")
        return 1

    stale = 0
    for name, text in (("hbf_cov_schedule.sv", lane_schedule(frames)),
                       ("hbf_slide_schedule.sv", slide_schedule(frames))):
        path = os.path.join(args.output, name)
        if args.check:
            current = open(path).read() if os.path.exists(path) else None
            if current != text:
                print(f"{path} is out of date; run scripts/cov_schedule.py")
                stale += 1
            else:
                print(f"{path} is up to date")
            continue
        with open(path, "w") as handle:
            handle.write(text)
        print(f"wrote {path}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
