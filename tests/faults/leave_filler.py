#!/usr/bin/env python3
"""Planted fault: a filler cell left in the timing netlist"""

import argparse
import os
import re
import sys

# one filler of the final layout, as the netlist would hold it without its supply pins
FILLER = " FILLER_ASAP7_75t_L FILLER_0_1612 ();\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", nargs="?", default="build/helicon_bf/handoff")
    args = parser.parse_args()
    path = os.path.join(args.handoff, "helicon_bf.v")

    # Refuse a path through a link, so that a work tree whose build folder is a link never has
    # the build behind it damaged.
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"leave_filler: {path} lies behind a link, left alone")

    with open(path) as source:
        text = source.read()
    instance = FILLER.split()[1]
    if re.search(rf"\s{instance}\s", text):
        sys.exit(f"leave_filler: {path} already holds an instance {instance}")

    # add the filler in front of the end of the block's module
    match = re.search(r"^module helicon_bf\b.*?^endmodule\b", text, re.DOTALL | re.MULTILINE)
    if not match:
        sys.exit(f"leave_filler: no module helicon_bf in {path}")
    end = match.end() - len("endmodule")
    with open(path + ".new", "w") as target:
        target.write(text[:end] + FILLER + text[end:])
    os.replace(path + ".new", path)
    print(f"leave_filler: added '{FILLER.strip()}' to {path}")


if __name__ == "__main__":
    main()
