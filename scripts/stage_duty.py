#!/usr/bin/env python3
"""Pipeline stage duty and the register clock power of gating"""

import argparse
import fnmatch
import re
import sys

# Clock energy a cycle at TT (0.7 V), 40 ps clock slew, from the kit's Liberty as the
# specification gives it (Register banks): both edges of the internal tables and C V^2 at CLK.
# SDFHx1 holding its data takes 1.291 fJ inside and 0.492 fF, ICGx1 0.473 fJ inside when
# closed and 0.937 + 0.714 fJ when open, with 2.274 fF at CLK.
CLOCK_GHZ = 1.12
VOLTS = 0.7
FLOP_FJ = 1.291 + 0.492 * VOLTS ** 2
GATE_CLOSED_FJ = 0.473 + 2.274 * VOLTS ** 2
GATE_OPEN_FJ = 0.937 + 0.714 + 2.274 * VOLTS ** 2

GATE_LINE = re.compile(r"^CLOCK_GATE (\S+) cycles (\d+) open (\d+)\s*$")
STAGE_LINE = re.compile(r"^STAGE_DUTY (\S+) group (.+?) registers (.+?) cycles (\d+) used (\d+)\s*$")
INDEX = re.compile(r"\[\d+\]")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
GATE_DETAIL = re.compile(r"behind the clock gate (\S+)")
MEMORY_GATE = re.compile(r"(^|\.)u_(fifo|ring|sum_re|sum_im|copy_a|copy_b)\.u_(write_|read_)?gate$")
TOP = "helicon_bf_tb.dut"


def say(text):
    print(f"stage_duty: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def microwatts(femtojoules):
    return femtojoules * CLOCK_GHZ


def instance(path, suffix):
    """The design instance that a counter was bound into, without the bench's top."""
    path = path.removesuffix(suffix)
    parts = path.split(".")
    parts = parts[:-1]
    joined = ".".join(parts)
    if not joined.startswith(TOP):
        fail(f"counter {path} lies outside {TOP}")
    return joined[len(TOP) + 1:]


def read_log(path):
    """Gate and stage lines after the bench verdict of a run log."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "BENCH PASS" not in lines:
        fail(f"{path} has no BENCH PASS line, so its counts are not taken")
    start = len(lines) - lines[::-1].index("BENCH PASS")
    gates = []
    stages = []
    for number, line in enumerate(lines[start:], start + 1):
        if not line.strip() or line.startswith("- "):
            continue
        match = GATE_LINE.match(line)
        if match:
            cycles, opened = int(match.group(2)), int(match.group(3))
            if cycles == 0 or opened > cycles:
                fail(f"{path}:{number}: counts out of order in '{line}'")
            gates.append((instance(match.group(1), ""), cycles, opened))
            continue
        match = STAGE_LINE.match(line)
        if match:
            cycles, used = int(match.group(4)), int(match.group(5))
            if cycles == 0 or used > cycles:
                fail(f"{path}:{number}: counts out of order in '{line}'")
            stages.append((instance(match.group(1), ""), match.group(2), match.group(3).split(),
                           cycles, used))
            continue
        fail(f"{path}:{number}: cannot parse '{line}'")
    if not gates or not stages:
        fail(f"{path} lacks CLOCK_GATE or STAGE_DUTY lines after BENCH PASS")
    return gates, stages


def read_registers(path):
    """Kept registers of synthesis's record: name without bit indices, and its clock gate."""
    registers = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: expected 6 columns, found {len(fields)}")
        if fields[1] != "kept":
            continue
        gate = GATE_DETAIL.search(fields[5])
        registers.append((TRAILING_INDEX.sub("", fields[0]), gate.group(1) if gate else None))
    if not registers:
        fail(f"{path} lists no kept register")
    return registers


def table(rows, header):
    """A simple reStructuredText table."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="testbench log with the CLOCK_GATE and STAGE_DUTY lines")
    parser.add_argument("registers", help="synthesis's register record (registers.tsv)")
    parser.add_argument("--output", help="write the tables here as well")
    args = parser.parse_args()

    say(f"reading {args.log} and {args.registers}")
    gates, stages = read_log(args.log)
    registers = read_registers(args.registers)
    behind = {}
    for name, gate in registers:
        if gate is not None:
            behind[gate] = behind.get(gate, 0) + 1
    say(f"{len(gates)} clock gates, {len(stages)} ungated groups, {len(registers)} registers")

    # gated groups: registers behind each gate, by gate name with generate indices starred
    groups = {}
    memory_gates = 0
    for path, cycles, opened in gates:
        if MEMORY_GATE.search(path):
            memory_gates += 1
            continue
        count = behind.get(f"{path}.u_cell", 0)
        group = groups.setdefault(INDEX.sub("[*]", path), {"gates": 0, "registers": 0, "used": 0.0,
                                                            "open": 0.0})
        group["gates"] += 1
        group["registers"] += count
        group["used"] += count * opened / cycles
        group["open"] += opened / cycles
    empty = sorted(name for name, group in groups.items() if group["registers"] == 0)
    counted = {f"{path}.u_cell" for path, _, _ in gates}
    missing = sorted(gate for gate in behind if gate not in counted)
    if missing:
        fail(f"{len(missing)} clock gates of the record have no CLOCK_GATE line, such as {missing[0]}")

    rows = []
    gated_saving = 0.0
    gated_registers = 0
    for name, group in sorted(groups.items()):
        if group["registers"] == 0:
            continue
        share = group["used"] / group["registers"]
        saving = (microwatts(FLOP_FJ) * (group["registers"] - group["used"])
                  - microwatts(GATE_CLOSED_FJ) * group["gates"]
                  - microwatts(GATE_OPEN_FJ - GATE_CLOSED_FJ) * group["open"])
        gated_saving += saving
        gated_registers += group["registers"]
        rows.append([name, group["gates"], group["registers"], f"{share:.3f}", f"{saving:.1f}"])
    lines = ["Clock gates on the workload", ""]
    lines += table(rows, ["gate", "copies", "registers", "share open", "saving, uW"])

    # ungated groups: what one gate a copy would save
    candidates = {}
    for path, label, patterns, cycles, used in stages:
        prefix = f"{path}." if path else ""
        count = sum(1 for name, gate in registers if gate is None and name.startswith(prefix)
                    and any(fnmatch.fnmatchcase(name[len(prefix):], pattern) for pattern in patterns))
        if count == 0:
            fail(f"no ungated register of {prefix}{{{' '.join(patterns)}}} in {args.registers}")
        key = (INDEX.sub("[*]", path) or "(top)", label)
        group = candidates.setdefault(key, {"copies": 0, "registers": 0, "used": 0.0, "open": 0.0})
        group["copies"] += 1
        group["registers"] += count
        group["used"] += count * used / cycles
        group["open"] += used / cycles
    rows = []
    for (path, label), group in sorted(candidates.items()):
        share = group["used"] / group["registers"]
        saving = (microwatts(FLOP_FJ) * (group["registers"] - group["used"])
                  - microwatts(GATE_CLOSED_FJ) * group["copies"]
                  - microwatts(GATE_OPEN_FJ - GATE_CLOSED_FJ) * group["open"])
        rows.append([f"{path} {label}", group["copies"], group["registers"], f"{share:.3f}",
                     f"{saving:.1f}"])
    lines += ["", "Ungated pipeline groups on the workload, with one gate a copy", ""]
    lines += table(rows, ["group", "copies", "registers", "share used", "saving, uW"])

    ungated = sum(1 for _, gate in registers if gate is None)
    lines += ["",
              f"clock energy a cycle         flop {FLOP_FJ:.3f} fJ, gate {GATE_CLOSED_FJ:.3f} fJ closed "
              f"and {GATE_OPEN_FJ:.3f} fJ open",
              f"register clock gates         {sum(g['gates'] for g in groups.values()):,}, "
              f"and {memory_gates} memory port gates left out",
              f"registers behind the gates   {gated_registers:,} of {len(registers):,} "
              f"({ungated:,} ungated)",
              f"saving of the gates listed   {gated_saving / 1000:.3f} mW"]
    if empty:
        lines += [f"gates with no register       {len(empty)}: {', '.join(empty)}"]

    print("\n".join(lines), flush=True)
    if args.output:
        with open(args.output, "w") as out:
            out.write("\n".join(lines) + "\n")
        say(f"wrote {args.output}")
    if empty:
        fail(f"{len(empty)} clock gates have no register behind them in {args.registers}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
