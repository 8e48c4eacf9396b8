#!/usr/bin/env python3
"""Planted fault: an M7 obstruction over a reserved track"""

import argparse
import os
import sys

# reserved track 500, at x = 0.016 + 0.192 * 500 um
RECT = "     RECT  96.0 60.0 96.032 61.0 ;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", nargs="?", default="build/helicon_bf/handoff")
    args = parser.parse_args()
    path = os.path.join(args.handoff, "helicon_bf.lef")

    # Refuse a path through a link, so that a work tree whose build folder is a link never has
    # the build behind it damaged.
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"cover_reserved_track: {path} lies behind a link, left alone")

    # add the rectangle under the first M7 layer of the obstructions
    added = False
    inside = False
    with open(path) as source, open(path + ".new", "w") as target:
        for line in source:
            target.write(line)
            words = line.split()
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and not added and words[:2] == ["LAYER", "M7"]:
                target.write(RECT)
                added = True
    if not added:
        os.remove(path + ".new")
        sys.exit(f"cover_reserved_track: no M7 obstruction in {path}")
    os.replace(path + ".new", path)
    print(f"cover_reserved_track: added '{RECT.strip()}' on M7 to {path}")


if __name__ == "__main__":
    main()
