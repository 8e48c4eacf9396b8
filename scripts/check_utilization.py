#!/usr/bin/env python3
"""Utilization check"""

import argparse
import os
import re
import sys

TARGET = 63.0
TOLERANCE = 2.0
MACROS = ("fakeregfile_64x64", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64")
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
TAPS = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def say(text):
    print(f"check_utilization: {text}", flush=True)


def read_sizes(paths):
    """Width and height in um of every MACRO in the LEFs."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not rows or not section:
        raise ValueError("no UNITS, ROW or COMPONENTS in the DEF")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER)\b", statement) is not None
        components.append((words[1], words[2], placed))
    if len(components) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} but lists {len(components)}")
    return int(units.group(1)), rows, components


def core_area(units, rows, site_height):
    """The core as the hull of the rows, in um2."""
    x0 = min(int(x) for x, _, _, _, _, _ in rows)
    y0 = min(int(y) for _, y, _, _, _, _ in rows)
    x1 = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows)
    y1 = max(int(y) for _, y, _, _, _, _ in rows) + round(site_height * units)
    return (x1 - x0) * (y1 - y0) / units / units


def count_area(components, sizes, scan_sized):
    """Areas in um2 of standard cells, taps and macros; flops are taken at their scan twin's size if asked."""
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unplaced = []
    for name, master, placed in components:
        if FILL.match(master):
            continue
        if not placed:
            unplaced.append(name)
        if scan_sized:
            match = re.match(r"^(DFFHQNx\d)(_ASAP7_75t_\w+)$", master)
            if match:
                master = SCAN_TWINS[match.group(1)] + match.group(2)
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        kind = "macros" if master in MACROS else "taps" if TAPS.match(master) else "cells"
        areas[kind] += width * height
    return areas, unplaced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or final DEF")
    parser.add_argument("floorplan", help="DEF of the floorplan or scan stage")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    lef = os.path.join(args.platform, "lef")
    try:
        sizes = read_sizes([os.path.join(lef, name) for name in CELL_LEFS] +
                           [os.path.join(lef, macro + ".lef") for macro in MACROS])
    except OSError as error:
        say(f"FAIL cannot read the LEFs: {error}")
        return 1
    site_height = sizes["TAPCELL_ASAP7_75t_L"][1]

    failed = 0
    for label, path, scan_sized in (("floorplan", args.floorplan, True), ("layout", args.layout, False)):
        say(f"reading {path}")
        try:
            units, rows, components = read_def(path)
            areas, unplaced = count_area(components, sizes, scan_sized)
        except (OSError, ValueError) as error:
            say(f"FAIL cannot count {label} area: {error}")
            failed += 1
            continue
        core = core_area(units, rows, site_height)

        # The plan counts cells after synthesis and scan plus macros, so taps stay out at the floorplan.
        if scan_sized:
            used = areas["cells"] + areas["macros"]
            share = 100 * used / core
            ok = abs(share - TARGET) <= TOLERANCE
            say(f"floorplan: cells {areas['cells']:.0f} um2 at scan size, macros {areas['macros']:.0f} um2, "
                f"core {core:.0f} um2")
            say(f"{'pass' if ok else 'FAIL'} floorplan utilization {share:.1f}%, "
                f"planned {TARGET:.0f}% within {TOLERANCE:.0f} points")
        else:
            used = areas["cells"] + areas["taps"] + areas["macros"]
            share = 100 * used / core
            ok = not unplaced
            say(f"layout: cells {areas['cells']:.0f} um2, taps {areas['taps']:.0f} um2, "
                f"macros {areas['macros']:.0f} um2, core {core:.0f} um2, fill left out")
            if unplaced:
                say(f"FAIL {len(unplaced)} instances unplaced, such as {', '.join(unplaced[:4])}")
            say(f"{'pass' if ok else 'FAIL'} layout utilization {share:.1f}%")
        failed += 0 if ok else 1

    say(f"{failed} failed" if failed else "all passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
