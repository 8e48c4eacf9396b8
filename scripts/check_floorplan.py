#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import os
import re
import statistics
import sys

MACRO_COUNTS = {"fakeregfile_64x64": 2, "fakeram_256x64": 2, "fakeram7_128x64": 2, "fakeregfile_128x64": 4}
MACROS = tuple(MACRO_COUNTS)
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad")
TOP_SIGNAL_LAYER = "M7"
RESERVED_LAYER = "M7"
RESERVED_EVERY = 3
# half the M7 width and its spacing, in nm: the least distance from a reserved track's centre to
# the edge of a supply strap
RESERVED_CLEARANCE = 48
TARGET_UTILIZATION = 63.0
UTILIZATION_TOLERANCE = 2.0
CHAINS = 16
CHAIN_LIMIT = 1500
WEST_PREFIXES = ("in_", "scan_", "clk", "rst_n")
EAST_PREFIXES = ("out_",)
MIDDLE_PINS = ("clk", "rst_n")
MIDDLE_TOLERANCE = 0.1
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
FANOUT_LIMIT = 64
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def read_lef(paths):
    """Give each macro's size and, per pin, its direction and the x of its shapes."""
    cells = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "x": []}
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "USE":
                cells[name]["pins"][pin]["use"] = words[1]
            elif name and pin and words[0] == "RECT":
                cells[name]["pins"][pin]["x"] += [float(words[1]), float(words[3])]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def sections(text):
    """Split a DEF into its sections, each a list of statements."""
    found = {}
    for match in re.finditer(r"^(PINS|COMPONENTS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;(.*?)^END \1", text,
                             re.S | re.M):
        found[match.group(1)] = [part.strip() for part in match.group(2).split(";") if part.strip()]
    return found


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    rows = [(int(x), int(y), int(count), int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)",
                                                text, re.M)]
    design["rows"] = rows
    design["tracks"] = {}
    for direction, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"][(layer, direction)] = (int(start), int(count), int(step))
    parts = sections(text)

    components = {}
    for statement in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement,
                         re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
        else:
            name, master = statement.split()[1:3]
            components[name] = {"master": master, "x": None, "y": None, "orient": None}
    design["components"] = components

    pins = {}
    for statement in parts.get("PINS", []):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "x": int(place.group(2)) if place else None,
                      "y": int(place.group(3)) if place else None,
                      "net": net.group(1) if net else name,
                      "special": "+ SPECIAL" in statement}
    design["pins"] = pins

    nets = {}
    wire_layers = set()
    for statement in parts.get("NETS", []):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            wire_layers.add(layer)
    design["nets"] = nets
    design["wire_layers"] = wire_layers

    supply = []
    for statement in parts.get("SPECIALNETS", []):
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            supply.append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    design["supply"] = supply

    obstructions = []
    placement = []
    for statement in parts.get("BLOCKAGES", []):
        box = [int(value) for value in re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement).groups()]
        layer = re.search(r"- LAYER (\S+)", statement)
        if layer:
            obstructions.append((layer.group(1), box))
        elif "- PLACEMENT" in statement:
            placement.append(box)
    design["obstructions"] = obstructions
    design["placement_blockages"] = placement
    return design


def core_box(design):
    """The core as the hull of the rows."""
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[3] for row in rows)
    y1 = max(row[1] for row in rows) + height
    return x0, y0, x1, y1


def macro_boxes(design, cells):
    """Each macro's box in DEF units and the side its pins face."""
    units = design["units"]
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] not in MACROS:
            continue
        width, height = (round(value * units) for value in cells[component["master"]]["size"])
        x, y = component["x"], component["y"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        signal_x = [value for pin in cells[component["master"]]["pins"].values()
                    if pin["use"] == "SIGNAL" for value in pin["x"]]
        west_in_lef = statistics.mean(signal_x) < cells[component["master"]]["size"][0] / 2
        mirrored = component["orient"] in ("FN", "S")
        boxes[name] = {"box": (x, y, x + width, y + height),
                       "pins": "west" if west_in_lef != mirrored else "east",
                       "master": component["master"], "orient": component["orient"]}
    return boxes


def area_of(design, cells, scan_sized):
    units = design["units"]
    total = 0.0
    for component in design["components"].values():
        master = component["master"]
        if scan_sized:
            match = re.match(r"^(DFFHQNx\d)(_ASAP7_75t_\w+)$", master)
            if match and match.group(1) in SCAN_TWINS:
                master = SCAN_TWINS[match.group(1)] + match.group(2)
        if master.startswith("TAPCELL") and scan_sized:
            continue
        width, height = cells[master]["size"]
        total += width * height
    return total * units * units


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"check_floorplan: {'pass' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def check_utilization(report, floorplan, placed, cells):
    x0, y0, x1, y1 = core_box(floorplan)
    core = (x1 - x0) * (y1 - y0)
    planned = 100 * area_of(floorplan, cells, True) / core
    report.check("utilization at the floorplan", abs(planned - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{planned:.1f}% of the core by cells with scan and macros, target {TARGET_UTILIZATION:.0f}%")
    x0, y0, x1, y1 = core_box(placed)
    now = 100 * area_of(placed, cells, False) / ((x1 - x0) * (y1 - y0))
    print(f"check_floorplan: note placed utilization {now:.1f}% with taps and buffers")


def check_macros(report, design, cells):
    core = core_box(design)
    boxes = macro_boxes(design, cells)
    counts = {master: sum(1 for macro in boxes.values() if macro["master"] == master) for master in MACROS}
    report.check("macro count", counts == MACRO_COUNTS,
                 ", ".join(f"{count} {master}" for master, count in counts.items()))
    units = design["units"]
    macro_nets = {}
    for pins in design["nets"].values():
        if len(pins) > FANOUT_LIMIT:
            continue
        for inst, pin in pins:
            if inst in boxes and "clk" not in pin:
                macro_nets.setdefault(inst, []).append(pins)
    for name, macro in sorted(boxes.items()):
        x0, y0, x1, y1 = macro["box"]
        inside = core[0] <= x0 and core[1] <= y0 and x1 <= core[2] and y1 <= core[3]
        edges = [edge for edge, flush in (("south", y0 == core[1]), ("north", y1 == core[3]),
                                          ("west", x0 == core[0]), ("east", x1 == core[2])) if flush]
        report.check(f"{name} flush", inside and bool(edges),
                     f"{macro['orient']} at ({x0 / units:.3f}, {y0 / units:.3f}), flush with {edges or 'no edge'}")

        # the pin edge faces into the core, and most cells on the macro's nets lie on its side
        pin_x = x1 if macro["pins"] == "east" else x0
        on_edge = pin_x in (core[0], core[2])
        readers = [design["components"][inst]["x"] for pins in macro_nets.get(name, []) for inst, _ in pins
                   if inst != name and inst in design["components"]
                   and design["components"][inst]["master"] not in MACROS
                   and design["components"][inst]["x"] is not None]
        centre = (x0 + x1) / 2
        if readers:
            middle = statistics.median(readers)
            toward = middle >= centre if macro["pins"] == "east" else middle <= centre
        else:
            middle, toward = None, False
        detail = (f"pins face {macro['pins']}, median of {len(readers)} connected cells at "
                  f"{middle / units:.3f}" if middle is not None else "no connected cells")
        report.check(f"{name} faces its logic", toward and not on_edge, detail)

        # a placement blockage fills the channel in front of the pin edge and passes its mouth
        covering = []
        for bx0, by0, bx1, by1 in design["placement_blockages"]:
            if macro["pins"] == "east":
                in_front = bx0 <= pin_x + units and bx1 > pin_x
            else:
                in_front = bx1 >= pin_x - units and bx0 < pin_x
            if in_front and by0 <= y0 and by1 >= y1:
                covering.append((by0, by1))
        mouth = any((by1 > y1 if y0 == core[1] else by0 < y0) for by0, by1 in covering)
        report.check(f"{name} keep-out", bool(covering) and mouth,
                     f"{len(covering)} blockage(s) over the channel" + (", past its mouth" if mouth else ""))


def check_pins(report, design):
    die = design["die"]
    height = die[3] - die[1]
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = "west" if pin["x"] - die[0] < die[2] - pin["x"] else "east"
        wanted = "east" if name.startswith(EAST_PREFIXES) else "west" if name.startswith(WEST_PREFIXES) else None
        if wanted != side:
            misplaced.append(f"{name} on the {side} edge")
        if name in MIDDLE_PINS and abs(pin["y"] - (die[1] + height / 2)) > MIDDLE_TOLERANCE * height:
            misplaced.append(f"{name} off the middle")
    count = sum(1 for pin in design["pins"].values() if not pin["special"])
    report.check("pins on their sides", not misplaced,
                 f"{count} pins" + (", " + ", ".join(misplaced[:8]) if misplaced else ""))


def check_reservation(report, design):
    key = (RESERVED_LAYER, "X")
    if key not in design["tracks"]:
        report.check(f"{RESERVED_LAYER} reservation", False, "no tracks")
        return
    start, count, step = design["tracks"][key]
    die = design["die"]
    covered = set()
    for layer, (x0, y0, x1, y1) in design["obstructions"]:
        if layer != RESERVED_LAYER or y0 > die[1] or y1 < die[3]:
            continue
        first = -(-(x0 - start) // step)
        for index in range(max(first, 0), count):
            if start + index * step > x1:
                break
            covered.add(index)
    phases = {index % RESERVED_EVERY for index in covered}
    phase = min(phases) if phases else 0
    wanted = {index for index in range(count) if index % RESERVED_EVERY == phase}
    report.check(f"{RESERVED_LAYER} reservation", bool(covered) and covered == wanted,
                 f"{len(covered)} of {count} tracks blocked over the die, {len(wanted)} wanted")
    clashes = 0
    for layer, width, x0, _, x1, _ in design["supply"]:
        if layer != RESERVED_LAYER or x0 != x1:
            continue
        for index in wanted:
            track = start + index * step
            if abs(track - x0) < width / 2 + RESERVED_CLEARANCE:
                clashes += 1
                break
    report.check(f"{RESERVED_LAYER} supply off reserved tracks", clashes == 0,
                 f"{clashes} supply straps on or closer than the spacing to reserved tracks")


def check_layers(report, design):
    top = LAYERS.index(TOP_SIGNAL_LAYER)
    high = sorted({pin["layer"] for pin in design["pins"].values() if not pin["special"] and pin["layer"]
                   and LAYERS.index(pin["layer"]) > top} |
                  {layer for layer in design["wire_layers"] if layer in LAYERS and LAYERS.index(layer) > top})
    report.check(f"no signal above {TOP_SIGNAL_LAYER}", not high,
                 f"signal pins and wires on {', '.join(high) if high else 'M7 and below'}")


def check_chains(report, design, cells, chain_file):
    chains = {}
    for line in open(chain_file):
        words = line.rstrip("\n").split("\t")
        if words[0] == "chain":
            continue
        chain, position, instance, cell, inversions = words
        chains.setdefault(int(chain), []).append((int(position), instance, cell, int(inversions)))
    sizes = {chain: sum(1 for entry in entries if entry[2] != "port") for chain, entries in chains.items()}
    report.check("scan chain count", len(chains) == CHAINS and sorted(chains) == list(range(CHAINS)),
                 f"{len(chains)} chains, {CHAINS} wanted")
    report.check("scan chain length", bool(sizes) and max(sizes.values()) <= CHAIN_LIMIT,
                 f"{min(sizes.values()) if sizes else 0} to {max(sizes.values()) if sizes else 0} flops, "
                 f"at most {CHAIN_LIMIT}")

    # every scan flop is in exactly one chain
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    listed = [entry[1] for entries in chains.values() for entry in entries if entry[2] != "port"]
    report.check("scan chain cover", set(listed) == flops and len(listed) == len(set(listed)),
                 f"{len(set(listed))} listed, {len(flops)} scan flops in the layout")

    # each scan input is driven, through buffers alone, by the previous flop or the chain's port
    drivers = {}
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                net_of[("PIN", pin)] = net
                continue
            net_of[(inst, pin)] = net
            master = design["components"].get(inst, {}).get("master")
            if master and cells[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, master)
    port_nets = {pin["net"]: name for name, pin in design["pins"].items()}

    def source(net):
        """The flop or port behind a net, through buffers and inverters, and the inverters passed."""
        inverted = 0
        for _ in range(64):
            if net in port_nets and net not in drivers:
                return "PIN", port_nets[net], inverted
            inst, master = drivers.get(net, (None, None))
            if inst is None:
                return None, None, inverted
            if INVERTERS.match(master):
                inverted += 1
            elif not BUFFERS.match(master):
                return inst, master, inverted
            net = net_of.get((inst, "A"))
        return None, None, inverted

    broken = []
    for chain, entries in chains.items():
        previous = ("PIN", f"scan_in[{chain}]")
        for position, instance, cell, _ in sorted(entries):
            if cell == "port":
                net = design["pins"].get(instance, {}).get("net")
                found = source(net) if net else (None, None, 0)
            else:
                found = source(net_of.get((instance, "SI")))
            wrong_source = found[0] != previous[0] or (found[0] == "PIN" and found[1] != previous[1])
            if wrong_source or found[2] % 2:
                broken.append(f"{instance} in chain {chain}")
            previous = (instance, cell)
    report.check("scan chain wiring", not broken,
                 f"{len(broken)} breaks" + (", first " + ", ".join(broken[:4]) if broken else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("chains", help="scan chain file of the scan stage")
    parser.add_argument("--floorplan", help="floorplan DEF; by default the one beside the placed stage")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    lef = os.path.join(args.platform, "lef")
    cells = read_lef([os.path.join(lef, name) for name in
                      ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")] +
                     [os.path.join(lef, macro + ".lef") for macro in MACROS])
    floorplan_path = args.floorplan or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.placed))),
                                                    "floorplan", os.path.basename(args.placed))
    print(f"check_floorplan: reading {args.placed}")
    placed = read_def(args.placed)
    print(f"check_floorplan: reading {floorplan_path}")
    floorplan = read_def(floorplan_path)

    report = Report()
    check_utilization(report, floorplan, placed, cells)
    check_macros(report, placed, cells)
    check_pins(report, placed)
    check_reservation(report, placed)
    check_layers(report, placed)
    check_chains(report, placed, cells, args.chains)
    print(f"check_floorplan: {report.failed} failed" if report.failed else "check_floorplan: all passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
