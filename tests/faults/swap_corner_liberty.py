#!/usr/bin/env python3
"""Planted fault: the slow timing model in place of the fast one"""

import argparse
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", nargs="?", default="build/helicon_bf/handoff")
    args = parser.parse_args()
    slow = os.path.join(args.handoff, "helicon_bf_SS.lib")
    fast = os.path.join(args.handoff, "helicon_bf_FF.lib")

    # Refuse a path through a link, so that a work tree whose build folder is a link never has
    # the build behind it damaged.
    if os.path.realpath(fast) != os.path.abspath(fast):
        sys.exit(f"swap_corner_liberty: {fast} lies behind a link, left alone")

    shutil.copyfile(slow, fast)
    print(f"swap_corner_liberty: copied {slow} over {fast}")


if __name__ == "__main__":
    main()
