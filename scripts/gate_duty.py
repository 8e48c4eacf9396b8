#!/usr/bin/env python3
"""Register clock gate duty by bank"""

import argparse
import re
import sys

FRAME = 128
LINE = re.compile(r"^GATE_DUTY (\S+) width (\d+) cycles (\d+) enabled (\d+) changed (\d+)\s*$")
INDEX = re.compile(r"\[\d+\]")


def say(text):
    print(f"gate_duty: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def bank_name(path):
    """The instance path of a bank with its generate indices starred."""
    path = path.removeprefix("helicon_bf_tb.dut.").removesuffix(".u_gate_duty")
    return INDEX.sub("[*]", path)


def read(path):
    """One entry a bank instance from the lines after the bench verdict of a run log.

    The counters print from final blocks, after the verdict and before the simulator's own
    report lines, which begin with a dash. Every other line there must be a counter line.
    """
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "BENCH PASS" not in lines:
        fail(f"{path} has no BENCH PASS line, so its counts are not taken")
    start = len(lines) - lines[::-1].index("BENCH PASS")
    instances = []
    for number, line in enumerate(lines[start:], start + 1):
        if not line.strip() or line.startswith("- "):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse '{line}'")
        width, cycles, enabled, changed = (int(value) for value in match.groups()[1:])
        if cycles == 0 or width == 0 or enabled > cycles or changed > enabled:
            fail(f"{path}:{number}: counts out of order in '{line}'")
        instances.append((match.group(1), width, cycles, enabled, changed))
    if not instances:
        fail(f"{path} has no GATE_DUTY lines after BENCH PASS")
    return instances


def group(instances):
    """Flops, flop-weighted duties and wasted flop-cycles a frame of each bank."""
    banks = {}
    for path, width, cycles, enabled, changed in instances:
        bank = banks.setdefault(bank_name(path), {"copies": 0, "flops": 0, "enabled": 0.0, "changed": 0.0})
        bank["copies"] += 1
        bank["flops"] += width
        bank["enabled"] += width * enabled / cycles
        bank["changed"] += width * changed / cycles
    for bank in banks.values():
        bank["wasted"] = (bank["enabled"] - bank["changed"]) * FRAME
    return banks


def table(rows, header):
    """A simple reStructuredText table."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="testbench log with one GATE_DUTY line a bank instance")
    parser.add_argument("--output", help="write the table here as well")
    parser.add_argument("--register-mw", type=float, help="register power of the power report")
    parser.add_argument("--registers", type=int, help="registers in the netlist")
    args = parser.parse_args()

    say(f"reading {args.log}")
    instances = read(args.log)
    banks = group(instances)
    say(f"{len(instances)} gated bank instances in {len(banks)} banks, "
        f"{min(item[2] for item in instances)} to {max(item[2] for item in instances)} cycles after reset")

    # sort by wasted flop-cycles, then by name
    order = sorted(banks.items(), key=lambda item: (-item[1]["wasted"], item[0]))
    rows = [[name, bank["copies"], bank["flops"], f"{bank['enabled'] / bank['flops']:.4f}",
             f"{bank['changed'] / bank['flops']:.4f}", f"{bank['wasted']:.1f}"] for name, bank in order]
    lines = table(rows, ["bank", "copies", "flops", "enable duty", "change duty", "wasted a frame"])

    # totals weighted by flops
    flops = sum(bank["flops"] for bank in banks.values())
    enabled = sum(bank["enabled"] for bank in banks.values())
    changed = sum(bank["changed"] for bank in banks.values())
    wasted = sum(bank["wasted"] for bank in banks.values())
    lines += ["",
              f"flops behind gates          {flops:,}",
              f"enable duty, by flops       {enabled / flops:.4f}",
              f"change duty, by flops       {changed / flops:.4f}",
              f"wasted flop-cycles a frame  {wasted:,.1f} of {enabled * FRAME:,.1f} clocked"]

    # share of the register power, with every flop outside the gates clocked at every edge
    if args.register_mw is not None and args.registers is not None:
        if args.registers < flops:
            fail(f"{args.registers} registers are fewer than the {flops} flops behind gates")
        clocked = args.registers - flops + enabled
        saving = args.register_mw * (enabled - changed) / clocked
        lines += [f"clocked flops an edge       {clocked:,.1f} of {args.registers:,}",
                  f"saving at most              {saving:.3f} mW of {args.register_mw} mW"]

    print("\n".join(lines), flush=True)
    if args.output:
        with open(args.output, "w") as out:
            out.write("\n".join(lines) + "\n")
        say(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
