#!/usr/bin/env python3
"""Planted faults in the abstract view"""

import argparse
import os
import sys

# Each fault adds one obstruction: on reserved M7 track 500 (x = 0.016 + 0.192 * 500 um), on
# an implant layer, or on M4 in front of the clock pin at the west edge.
FAULTS = {
    "reserved_track": ("M7", "96.0 60.0 96.032 61.0"),
    "implant_layer": ("LVTN", "20.0 20.0 21.0 21.0"),
    "pin_access": ("M4", "0.0 66.9 0.05 67.05"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("handoff", nargs="?", default="build/helicon_bf/handoff")
    args = parser.parse_args()
    path = os.path.join(args.handoff, "helicon_bf.lef")
    layer, rect = FAULTS[args.fault]

    # Refuse a path through a link, so that a work tree whose build folder is a link never has
    # the build behind it damaged.
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"damage_abstract: {path} lies behind a link, left alone")

    # add the rectangle as the first obstruction
    added = False
    with open(path) as source, open(path + ".new", "w") as target:
        for line in source:
            target.write(line)
            if not added and line.split()[:1] == ["OBS"]:
                target.write(f"    LAYER {layer} ;\n      RECT {rect} ;\n")
                added = True
    if not added:
        os.remove(path + ".new")
        sys.exit(f"damage_abstract: no obstructions in {path}")
    os.replace(path + ".new", path)
    print(f"damage_abstract: added RECT {rect} on {layer} to {path}")


if __name__ == "__main__":
    main()
