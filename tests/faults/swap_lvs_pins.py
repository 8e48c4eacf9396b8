#!/usr/bin/env python3
"""Planted fault: two input pins of one cell swapped in the LVS netlist"""

import argparse
import os
import re
import sys

# the first two-input NAND or NOR whose inputs lie on different nets
CELL = re.compile(r"^ ((?:NAND2|NOR2)x\w+) (\S+) +\((.*?)\);$", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", nargs="?", default="build/helicon_bf/handoff")
    args = parser.parse_args()
    path = os.path.join(args.handoff, "helicon_bf_lvs.v")

    # Refuse a path through a link, so that a work tree whose build folder is a link never has
    # the build behind it damaged.
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"swap_lvs_pins: {path} lies behind a link, left alone")

    with open(path) as source:
        text = source.read()

    # find the instance
    for match in CELL.finditer(text):
        pins = dict(re.findall(r"\.(A|B)\(([^()]*)\)", match.group(3)))
        if len(pins) == 2 and pins["A"].strip() != pins["B"].strip():
            break
    else:
        sys.exit(f"swap_lvs_pins: no two-input NAND or NOR with its inputs on different nets in {path}")

    # swap the nets of A and B
    start, end = match.span(3)
    swapped = re.sub(r"\.(A|B)\(([^()]*)\)", lambda pin: f".{pin.group(1)}({pins['B' if pin.group(1) == 'A' else 'A']})",
                     text[start:end])
    with open(path + ".new", "w") as target:
        target.write(text[:start] + swapped + text[end:])
    os.replace(path + ".new", path)
    print(f"swap_lvs_pins: {match.group(2)} ({match.group(1)}) now has A on {pins['B'].strip()} "
          f"and B on {pins['A'].strip()} in {path}")


if __name__ == "__main__":
    main()
