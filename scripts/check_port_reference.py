#!/usr/bin/env python3
# Port reference of the hand-off constraints

import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^\s*set_(input|output)_delay\b")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^{}]+)\}\]")


def fail(message):
    print(f"check_port_reference: FAIL {message}")
    sys.exit(1)


def delivered_reference(path):
    """Give the one register clock pin that every port budget in a constraint file counts from."""
    if not path.is_file():
        fail(f"no constraint file {path}")
    pins = {}
    budgets = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not DELAY.match(line):
            continue
        budgets += 1
        found = REFERENCE.findall(line)
        if len(found) != 1 or line.count("-reference_pin") != 1:
            fail(f"{path}:{number}: a port budget without one readable reference pin: {line.strip()}")
        pins.setdefault(found[0], 0)
        pins[found[0]] += 1
    if not budgets:
        fail(f"{path} sets no port budget")
    if len(pins) != 1:
        fail(f"{path} counts its {budgets} port budgets from {len(pins)} pins: {', '.join(sorted(pins))}")
    return next(iter(pins)), budgets


def signoff_pick(path, clock):
    """Give the register that sign-off's timer found nearest the mean arrival, and the pin its
    constraints counted from, from the facts of one mode and corner."""
    if not path.is_file():
        fail(f"no sign-off timing facts {path}; run the sign-off timing first")
    nearest = []
    reference = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "nearest":
            if len(fields) != 2 or "," not in fields[1]:
                fail(f"{path}:{number}: cannot read '{line}'")
            name, pin = fields[1].split(",", 1)
            if name == clock:
                nearest.append(pin)
        elif fields[0] == "reference":
            if len(fields) != 4:
                fail(f"{path}:{number}: cannot read '{line}'")
            if fields[1] == clock:
                reference.append((fields[2], float(fields[3])))
    if len(nearest) != 1 or len(reference) != 1:
        fail(f"{path} names {len(nearest)} nearest registers and {len(reference)} references of {clock}, not one each")
    return nearest[0], reference[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path, help="folder of the hand-off views")
    parser.add_argument("timing", type=Path, help="timing folder of a sign-off run")
    parser.add_argument("--design", default="helicon_bf")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    mismatches = 0
    for mode in args.modes:
        sdc = args.handoff / f"{args.design}_{mode}.sdc"
        delivered, budgets = delivered_reference(sdc)
        nearest, (reference, mean) = signoff_pick(args.timing / mode / args.corner / "sta.tsv", args.clock)
        print(f"check_port_reference: {mode}: {sdc.name} counts {budgets} port budgets from {delivered}")
        print(f"check_port_reference: {mode}: sign-off at {args.corner} picks {nearest} "
              f"(mean arrival {mean * 1000:.2f} ps, its constraints count from {reference})")
        if delivered != nearest:
            print(f"check_port_reference: {mode}: MISMATCH the hand-off names {delivered}, sign-off picks {nearest}")
            mismatches += 1
    if mismatches:
        fail(f"{mismatches} of {len(args.modes)} hand-off constraint files name another register than sign-off at {args.corner}")
    print(f"check_port_reference: PASS {len(args.modes)} hand-off constraint files name sign-off's register at {args.corner}")


if __name__ == "__main__":
    main()
