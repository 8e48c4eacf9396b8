#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import collections
import re
import sys

import numpy

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("fakeregfile_64x64", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64")
CLOCKS = {"CLK"}


def say(text):
    print(f"check_spares: {text}", flush=True)


def tcl_setting(text, name):
    match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", text, re.M)
    if not match:
        raise ValueError(f"no setting {name}")
    return match.group(1).strip("{}")


def read_plan(path):
    """Prefix, mix, tie cell and reach of the spare plan in the layout settings."""
    text = open(path).read()
    words = tcl_setting(text, "spare_mix").split()
    if not words or len(words) % 2:
        raise ValueError("spare_mix is not a list of kinds and counts")
    mix = {kind: int(count) for kind, count in zip(words[::2], words[1::2])}
    return tcl_setting(text, "spare_prefix"), mix, tcl_setting(text, "spare_tie"), \
        float(tcl_setting(text, "spare_reach"))


def read_pins(paths):
    """Input and output signal pins of every MACRO in the LEFs."""
    pins = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                pins[name] = {"INPUT": set(), "OUTPUT": set()}
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] in pins[name]:
                if pin not in ("VDD", "VSS"):
                    pins[name][words[1]].add(pin)
            elif name and words[:2] == ["END", name]:
                name = pin = None
    return pins


def read_def(path):
    """Units, placed components and the pins of every net of a DEF."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets_section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not section or not nets_section:
        raise ValueError("no UNITS, COMPONENTS or NETS section")
    scale = int(units.group(1))
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if not placed:
            raise ValueError(f"component {words[1]} is not placed")
        components[words[1]] = (words[2], int(placed.group(1)) / scale, int(placed.group(2)) / scale)
    if len(components) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} but lists {len(components)}")
    pins = {}
    for statement in nets_section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        body = match.group(2).split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            pins[(inst, pin)] = match.group(1)
    return components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("settings", help="layout settings that hold the spare plan")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the pins of the spares")
    args = parser.parse_args()

    try:
        prefix, mix, tie, reach = read_plan(args.settings)
        say(f"plan: {sum(mix.values())} spares a cluster, nearest of each kind within {reach:.1f} um")
        say(f"reading {args.layout}")
        components, pins = read_def(args.layout)
        directions = read_pins(args.lef)
    except (OSError, ValueError) as error:
        say(f"FAIL cannot read the plan or the layout: {error}")
        return 1

    # split the cells into spares, by cluster and kind, and logic
    clusters = collections.defaultdict(collections.Counter)
    free = collections.defaultdict(list)
    used = []
    ties = {}
    logic = []
    for name, (master, x, y) in components.items():
        kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if name.startswith(prefix):
            cluster = re.match(rf"{re.escape(prefix)}c\d+_r\d+", name)
            if not cluster:
                say(f"FAIL spare {name} names no cluster")
                return 1
            if master not in directions:
                say(f"FAIL no LEF gives the pins of {master}")
                return 1
            if kind == tie:
                ties[cluster.group(0)] = pins.get((name, "L")) or pins.get((name, "H"))
                continue
            clusters[cluster.group(0)][kind] += 1
            free[kind].append((name, cluster.group(0), x, y, master))
        elif master not in MACROS and not PHYSICAL.match(master):
            logic.append((x, y))
    if not clusters:
        say(f"FAIL no spare cells named {prefix}* in the layout")
        return 1

    # A spare is free while its inputs hang on its cluster's tie net, its clock on another net,
    # and its outputs are open. An input on no net floats, which fails.
    connections = collections.defaultdict(dict)
    for (inst, pin), net in pins.items():
        if inst.startswith(prefix):
            connections[inst][pin] = net
    floating = []
    for kind in list(free):
        kept = []
        for name, cluster, x, y, master in free[kind]:
            tie_net = ties.get(cluster)
            inputs = directions[master]["INPUT"]
            floating += [f"{name}/{pin}" for pin in sorted(inputs - set(connections[name]))]
            wrong = [pin for pin, net in connections[name].items()
                     if pin not in inputs or (pin in CLOCKS) == (net == tie_net)]
            if wrong or tie_net is None:
                used.append((name, wrong))
            else:
                kept.append((x, y))
        free[kind] = kept

    # every cluster holds the whole mix
    incomplete = [cluster for cluster, counts in sorted(clusters.items())
                  if any(counts[kind] != count for kind, count in mix.items())
                  or set(counts) - set(mix)]
    failed = False
    say(f"{len(clusters)} clusters, {len(logic)} logic cells, {len(used)} spares connected to logic")
    for name, pins_used in used:
        say(f"  in use: {name} ({', '.join(pins_used) or 'no tie net'})")
    if floating:
        say(f"FAIL {len(floating)} spare inputs on no net, such as {', '.join(floating[:3])}")
        failed = True
    if incomplete:
        say(f"FAIL {len(incomplete)} clusters do not hold the planned mix, such as {incomplete[0]}: "
            f"{dict(clusters[incomplete[0]])}")
        failed = True

    # largest distance from a logic cell to the nearest free spare of each kind
    far = False
    cells = numpy.array(logic)
    say(f"{'kind':10} {'free':>5} {'largest distance':>17}  at")
    for kind in mix:
        spares = numpy.array(free.get(kind, []))
        if not len(spares):
            say(f"{kind:10} {0:5d} {'none':>17}")
            far = True
            continue
        nearest = numpy.full(len(cells), numpy.inf)
        for start in range(0, len(cells), 20000):
            chunk = cells[start:start + 20000]
            distance = numpy.abs(chunk[:, None, :] - spares[None, :, :]).sum(axis=2)
            nearest[start:start + 20000] = distance.min(axis=1)
        worst = int(nearest.argmax())
        flag = "" if nearest[worst] <= reach else "  over the bound"
        far = far or nearest[worst] > reach
        say(f"{kind:10} {len(spares):5d} {nearest[worst]:14.1f} um  ({cells[worst][0]:.1f}, "
            f"{cells[worst][1]:.1f}){flag}")
    if far:
        say(f"FAIL a kind of spare is missing or farther than {reach:.1f} um from some logic")
    if failed or far:
        say("FAIL the spare cells do not meet the plan")
        return 1
    say(f"pass every kind within {reach:.1f} um of every logic cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
