#!/usr/bin/env python3
"""Planted fault: one spare cluster taken out of the final layout"""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", default="build/helicon_bf/final/helicon_bf.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    # Refuse a path through a link, so that a work tree whose build folder is a link never has
    # the build behind it damaged.
    if os.path.realpath(args.layout) != os.path.abspath(args.layout):
        sys.exit(f"remove_spare_cluster: {args.layout} lies behind a link, left alone")
    prefix = check_spares.read_plan(args.settings)[0]
    components, _ = check_spares.read_def(args.layout)

    # take the cluster whose loss leaves some logic cell farthest from a spare
    clusters = {}
    logic = []
    for name, (master, x, y) in components.items():
        match = re.match(rf"{re.escape(prefix)}c\d+_r\d+", name)
        if match:
            clusters.setdefault(match.group(0), (x, y))
        elif master not in check_spares.MACROS and not check_spares.PHYSICAL.match(master):
            logic.append((x, y))
    if len(clusters) < 2:
        sys.exit(f"remove_spare_cluster: {len(clusters)} clusters in {args.layout}")
    names = sorted(clusters)
    points = numpy.array([clusters[name] for name in names])
    cells = numpy.array(logic)
    distance = numpy.abs(cells[:, None, :] - points[None, :, :]).sum(axis=2)
    order = numpy.argsort(distance, axis=1)
    rows = numpy.arange(len(cells))
    first = distance[rows, order[:, 0]]
    second = distance[rows, order[:, 1]]
    worst = [max(first[order[:, 0] != index].max(initial=0), second[order[:, 0] == index].max(initial=0))
             for index in range(len(names))]
    chosen = names[int(numpy.argmax(worst))]

    # drop its components and their pins from the nets
    with open(args.layout) as source:
        text = source.read()
    removed = [name for name in components if name.startswith(chosen + "_")]
    body = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    statements = [statement for statement in body.group(2).split(";")
                  if not (len(statement.split()) > 1 and statement.split()[1] in removed)]
    kept = len(components) - len(removed)
    text = (text[:body.start()] + f"COMPONENTS {kept} ;" + ";".join(statements) + text[body.end(2):])
    for name in removed:
        text = re.sub(rf"\(\s*{re.escape(name)}\s+\S+\s*\)", "", text)
    with open(args.layout + ".new", "w") as target:
        target.write(text)
    os.replace(args.layout + ".new", args.layout)
    print(f"remove_spare_cluster: took {len(removed)} cells of {chosen} out of {args.layout}, "
          f"which leaves a logic cell {max(worst):.1f} um from the nearest cluster")


if __name__ == "__main__":
    main()
