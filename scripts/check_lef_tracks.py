#!/usr/bin/env python3
"""Reserved track check of the abstract"""

import argparse
import math
import os
import sys
from fractions import Fraction


def say(text):
    print(f"check_lef_tracks: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_layer(path, layer):
    """Direction, pitch, width and spacing of a routing layer in a technology LEF, in um."""
    found = {}
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["LAYER", layer]:
                inside = True
            elif inside and words[:2] == ["END", layer]:
                break
            elif inside and words and words[0] in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
                found.setdefault(words[0], words[1])
    if "PITCH" not in found or "WIDTH" not in found or "SPACING" not in found:
        fail(f"{path} gives no PITCH, WIDTH or SPACING for LAYER {layer}")
    return (found.get("DIRECTION"), Fraction(found["PITCH"]), Fraction(found["WIDTH"]),
            Fraction(found["SPACING"]))


def read_shapes(path, layer, macro):
    """Size of the macro and every shape on the layer in its PIN and OBS sections.

    The file is read a line at a time, because an abstract of a large block holds millions of
    rectangles. Polygons count with their bounding box.
    """
    size = None
    shapes = []
    name = None
    ended = False
    section = None
    current = None
    statement = []
    lines = 0
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            lines = number
            if number % 1000000 == 0:
                say(f"{number} lines read, {len(shapes)} {layer} shapes so far")
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if name is None:
                if words[0] == "MACRO" and len(words) > 1 and (macro is None or words[1] == macro):
                    name = words[1]
                continue
            if statement:
                statement += words
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"line {number}: cannot read '{line.strip()}'")
                size = (Fraction(words[1]), Fraction(words[3]))
            elif words[0] in ("PIN", "OBS"):
                section = words[0]
                current = None
            elif words[0] == "LAYER" and section:
                current = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                ended = True
                break
            elif words[0] == "END" and len(words) == 1 and section == "OBS":
                section = None
            elif words[0] == "VIA" and section:
                fail(f"line {number}: a VIA statement, whose layers the check does not look up")
            elif words[0] in ("RECT", "POLYGON", "PATH") and section and current == layer:
                statement = words
            if statement and statement[-1].endswith(";"):
                shapes.append((number, shape_box(statement, number)))
                statement = []
    if name is None:
        fail(f"{path} holds no MACRO {macro or ''}".rstrip())
    if not ended:
        fail(f"{path} ends inside MACRO {name}")
    if size is None:
        fail(f"MACRO {name} in {path} has no SIZE")
    say(f"read {lines} lines of MACRO {name}, {float(size[0])} x {float(size[1])} um")
    return name, size, shapes


def shape_box(words, number):
    """Bounding box of a RECT or POLYGON statement as (x0, y0, x1, y1)."""
    kind = words[0]
    values = [word for word in words[1:] if word != ";"]
    if values and values[-1].endswith(";"):
        values[-1] = values[-1][:-1]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if kind == "PATH" or values[:1] == ["ITERATE"]:
        fail(f"line {number}: cannot check a {kind} statement on the reserved layer")
    try:
        points = [Fraction(value) for value in values]
    except ValueError:
        fail(f"line {number}: cannot read the coordinates of '{' '.join(words)}'")
    if len(points) < 4 or len(points) % 2:
        fail(f"line {number}: cannot read the coordinates of '{' '.join(words)}'")
    xs = points[0::2]
    ys = points[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--tech", required=True, help="technology LEF that gives the layer's pitch, width and spacing")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--offset", default="0.016", help="first track in the block's coordinates, in um")
    parser.add_argument("--every", type=int, default=3, help="every how many tracks the chip reserves one")
    parser.add_argument("--macro", help="macro to check; default the first in the file")
    args = parser.parse_args()

    for path in (args.lef, args.tech):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    if args.every < 1:
        fail(f"--every {args.every} reserves no track")

    # track pattern
    direction, pitch, width, spacing = read_layer(args.tech, args.layer)
    if direction != "VERTICAL":
        fail(f"{args.layer} runs {direction or 'in no given direction'}, and the check expects vertical tracks")
    offset = Fraction(args.offset)
    step = pitch * args.every
    half = width / 2
    say(f"{args.layer} pitch {float(pitch)} um, width {float(width)} um; reserved every {args.every} "
        f"tracks from x = {float(offset)} um, a step of {float(step)} um")

    # shapes of the abstract
    size_mb = os.path.getsize(args.lef) / 1e6
    say(f"reading {args.lef} ({size_mb:.0f} MB)")
    name, (die_width, _), shapes = read_shapes(args.lef, args.layer, args.macro)
    say(f"{len(shapes)} {args.layer} shapes read from the PIN and OBS sections of {name}")
    if not shapes:
        fail(f"no {args.layer} shape in {name}, so the abstract was not read as it should be")

    # reserved tracks whose wire fits inside the die
    tracks = math.floor((die_width - half - offset) / pitch) + 1
    expected = math.ceil(tracks / args.every)
    reserved = []
    x = offset
    while x + half <= die_width:
        reserved.append(x)
        x += step
    say(f"die width {float(die_width)} um holds {tracks} {args.layer} tracks, {expected} of them reserved; "
        f"{len(reserved)} reserved tracks checked")
    if len(reserved) != expected or not reserved:
        fail(f"{len(reserved)} reserved tracks checked where the die width gives {expected}")

    # Each shape blocks the reserved tracks whose wire it overlaps, over the whole height.
    # Shapes closer than the layer's spacing to a reserved wire crowd it.
    blocked = {}
    crowded = {}
    nearest = None
    for number, (x0, y0, x1, y1) in shapes:
        first = max(0, math.floor((x0 - half - spacing - offset) / step) + 1)
        last = min(len(reserved) - 1, math.ceil((x1 + half + spacing - offset) / step) - 1)
        for index in range(first, last + 1):
            gap = max(x0 - reserved[index] - half, reserved[index] - half - x1)
            if gap < 0:
                blocked.setdefault(index, []).append((number, x0, y0, x1, y1))
            else:
                crowded.setdefault(index, []).append(number)
                nearest = gap if nearest is None else min(nearest, gap)

    for index in sorted(blocked)[:10]:
        number, x0, y0, x1, y1 = blocked[index][0]
        say(f"track x = {float(reserved[index])} um is covered by the shape on line {number}: "
            f"box {float(x0)} {float(y0)} {float(x1)} {float(y1)}")
    # A bus wire on a reserved track must keep the layer's spacing to the block's shapes too.
    if crowded:
        say(f"{sum(len(numbers) for numbers in crowded.values())} shapes stand beside "
            f"{len(crowded)} reserved wires closer than the {args.layer} spacing of "
            f"{float(spacing)} um, the nearest {float(nearest)} um away (first on line "
            f"{min(min(numbers) for numbers in crowded.values())})")
    if blocked or crowded:
        fail(f"{len(blocked)} of {len(reserved)} reserved {args.layer} tracks are covered by a shape "
             f"of the abstract, and {len(crowded)} have a shape closer than the spacing")
    say(f"PASS all {len(reserved)} reserved {args.layer} tracks are free over the height of {name}, "
        f"with the layer's spacing to every shape")


if __name__ == "__main__":
    main()
