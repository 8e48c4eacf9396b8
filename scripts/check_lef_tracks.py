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


def read_layer_types(path):
    """Type of every layer in a technology LEF (ROUTING, CUT, IMPLANT, MASTERSLICE ...)."""
    types = {}
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                current = words[1]
            elif current and words[:1] == ["TYPE"] and len(words) > 1:
                types.setdefault(current, words[1].rstrip(";"))
            elif current and words[:2] == ["END", current]:
                current = None
    if not types:
        fail(f"{path} gives no layer types")
    return types


def read_shapes(path, macro):
    """Size of the macro and every shape in its PIN and OBS sections.

    Each shape is (line, section, pin, use, layer, box), with section PIN or OBS and pin and use
    empty in OBS. The file is read a line at a time, because an abstract of a large block can
    hold millions of rectangles. Polygons count with their bounding box.
    """
    size = None
    shapes = []
    name = None
    ended = False
    section = None
    pin = ""
    use = ""
    current = None
    statement = []
    lines = 0
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            lines = number
            if number % 1000000 == 0:
                say(f"{number} lines read, {len(shapes)} shapes so far")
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
            elif words[0] == "PIN" and len(words) > 1:
                section, pin, use, current = "PIN", words[1], "SIGNAL", None
            elif words[0] == "OBS":
                section, pin, use, current = "OBS", "", "", None
            elif words[0] == "USE" and section == "PIN" and len(words) > 1:
                use = words[1].rstrip(";")
            elif words[0] == "LAYER" and section:
                current = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                ended = True
                break
            elif words[0] == "END" and section == "PIN" and words[1:2] == [pin]:
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "OBS":
                section = None
            elif words[0] == "VIA" and section:
                fail(f"line {number}: a VIA statement, whose layers the check does not look up")
            elif words[0] in ("RECT", "POLYGON", "PATH") and section:
                if current is None:
                    fail(f"line {number}: a shape before any LAYER statement")
                statement = words
            if statement and statement[-1].endswith(";"):
                shapes.append((number, section, pin, use, current, shape_box(statement, number)))
                statement = []
    if name is None:
        fail(f"{path} holds no MACRO {macro or ''}".rstrip())
    if not ended:
        fail(f"{path} ends inside MACRO {name}")
    if size is None:
        fail(f"MACRO {name} in {path} has no SIZE")
    say(f"read {lines} lines of MACRO {name}, {float(size[0])} x {float(size[1])} um, {len(shapes)} shapes")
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
        fail(f"line {number}: cannot check a {kind} statement")
    try:
        points = [Fraction(value) for value in values]
    except ValueError:
        fail(f"line {number}: cannot read the coordinates of '{' '.join(words)}'")
    if len(points) < 4 or len(points) % 2:
        fail(f"line {number}: cannot read the coordinates of '{' '.join(words)}'")
    xs = points[0::2]
    ys = points[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def check_layers(shapes, types):
    """Layers of the abstract that are neither routing nor cut layers."""
    foreign = {}
    for number, _, _, _, layer, _ in shapes:
        if types.get(layer) not in ("ROUTING", "CUT"):
            foreign.setdefault(layer, []).append(number)
    for layer, numbers in sorted(foreign.items()):
        say(f"layer {layer} ({types.get(layer, 'not in the technology LEF')}) carries "
            f"{len(numbers)} shapes, the first on line {numbers[0]}")
    return foreign


def check_tracks(shapes, layer, offset, pitch, every, width, spacing, die_width):
    """Reserved tracks covered by a shape, and those with a shape closer than the spacing."""
    step = pitch * every
    half = width / 2
    boxes = [(number, box) for number, _, _, _, name, box in shapes if name == layer]
    say(f"{len(boxes)} {layer} shapes in the PIN and OBS sections")
    if not boxes:
        fail(f"no {layer} shape in the abstract, so it was not read as it should be")

    # reserved tracks whose wire fits inside the die
    tracks = math.floor((die_width - half - offset) / pitch) + 1
    expected = math.ceil(tracks / every)
    reserved = []
    x = offset
    while x + half <= die_width:
        reserved.append(x)
        x += step
    say(f"die width {float(die_width)} um holds {tracks} {layer} tracks, {expected} of them reserved; "
        f"{len(reserved)} reserved tracks checked")
    if len(reserved) != expected or not reserved:
        fail(f"{len(reserved)} reserved tracks checked where the die width gives {expected}")

    # Each shape blocks the reserved tracks whose wire it overlaps, over the whole height.
    # Shapes closer than the layer's spacing to a reserved wire crowd it.
    blocked = {}
    crowded = {}
    nearest = None
    for number, (x0, y0, x1, y1) in boxes:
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
            f"{len(crowded)} reserved wires closer than the {layer} spacing of "
            f"{float(spacing)} um, the nearest {float(nearest)} um away (first on line "
            f"{min(min(numbers) for numbers in crowded.values())})")
    return reserved, blocked, crowded


def check_pin_access(shapes, tech, size):
    """Signal pins that touch no die edge, or whose way in from the edge an obstruction blocks.

    A pin is reached along its own layer from the edge that it touches. The way in is the pin
    drawn out to that edge and widened on its other sides by the layer's spacing, and no
    obstruction on the layer may overlap it.
    """
    width, height = size
    obstructions = {}
    for number, section, _, _, layer, box in shapes:
        if section == "OBS":
            obstructions.setdefault(layer, []).append((number, box))
    spacings = {}
    pins = set()
    faults = {}
    for number, section, pin, use, layer, (x0, y0, x1, y1) in shapes:
        if section != "PIN" or use in ("POWER", "GROUND"):
            continue
        pins.add(pin)
        if layer not in spacings:
            spacings[layer] = read_layer(tech, layer)[3]
        gap = spacings[layer]
        if x0 == 0:
            way = (x0, y0 - gap, x1 + gap, y1 + gap)
        elif x1 == width:
            way = (x0 - gap, y0 - gap, x1, y1 + gap)
        elif y0 == 0:
            way = (x0 - gap, y0, x1 + gap, y1 + gap)
        elif y1 == height:
            way = (x0 - gap, y0 - gap, x1 + gap, y1)
        else:
            faults.setdefault(pin, f"its {layer} shape on line {number} touches no die edge")
            continue
        for other, (ox0, oy0, ox1, oy1) in obstructions.get(layer, []):
            if ox0 < way[2] and ox1 > way[0] and oy0 < way[3] and oy1 > way[1]:
                faults.setdefault(pin, f"the {layer} obstruction on line {other} lies within "
                                  f"{float(gap)} um of its way in from the edge (shape on line {number})")
                break
    say(f"{len(pins)} signal pins checked for a way in from the die edge")
    for pin in sorted(faults)[:10]:
        say(f"pin {pin}: {faults[pin]}")
    return pins, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--tech", required=True, help="technology LEF that gives the layers' types, pitch, width and spacing")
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
    say(f"{args.layer} pitch {float(pitch)} um, width {float(width)} um; reserved every {args.every} "
        f"tracks from x = {float(offset)} um, a step of {float(pitch * args.every)} um")

    # shapes of the abstract
    size_mb = os.path.getsize(args.lef) / 1e6
    say(f"reading {args.lef} ({size_mb:.1f} MB)")
    name, size, shapes = read_shapes(args.lef, args.macro)
    types = read_layer_types(args.tech)

    failures = []
    foreign = check_layers(shapes, types)
    if foreign:
        failures.append(f"{len(foreign)} layers that an abstract does not carry ({', '.join(sorted(foreign))})")
    else:
        say(f"every layer of {name} is a routing or cut layer")

    reserved, blocked, crowded = check_tracks(shapes, args.layer, offset, pitch, args.every, width,
                                              spacing, size[0])
    if blocked or crowded:
        failures.append(f"{len(blocked)} of {len(reserved)} reserved {args.layer} tracks are covered by a "
                        f"shape of the abstract, and {len(crowded)} have a shape closer than the spacing")
    else:
        say(f"all {len(reserved)} reserved {args.layer} tracks are free over the height of {name}, "
            f"with the layer's spacing to every shape")

    pins, faults = check_pin_access(shapes, args.tech, size)
    if not pins:
        failures.append("no signal pin, so the abstract was not read as it should be")
    elif faults:
        failures.append(f"{len(faults)} of {len(pins)} pins without free access from the die edge")
    else:
        say(f"all {len(pins)} signal pins touch the die edge with a free way in on their layer")

    if failures:
        fail("; ".join(failures))
    say(f"PASS {name}: routing and cut layers only, {len(reserved)} reserved {args.layer} tracks free, "
        f"{len(pins)} pins reachable from the edge")


if __name__ == "__main__":
    main()
