#!/usr/bin/env python3
import argparse
import os
import re
import sys

STRAP_PITCH = 10.8                           # um, the encoder core's M8 and M9 grid
STRAP_CENTRES = {"VDD": 2.7, "VSS": 8.1}     # um past each multiple of the pitch
STRAP_LAYERS = ("M8", "M9")
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
EPSILON = 0.0005                             # um, half the LEF grid


# ABSTRACT READER
def read_lef(text):
    macro = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    section = None
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].append((layer, box))
            else:
                raise ValueError(f"line {number}: RECT outside a pin or obstruction")
        elif keyword in ("POLYGON", "VIA") and section in ("pin", "obs"):
            raise ValueError(f"line {number}: {keyword} is not read by this check")
        elif keyword == "END" and len(words) == 2 and section == "pin" and words[1] in macro["pins"]:
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
    if macro["size"] is None:
        raise ValueError("no SIZE")
    return macro


def netlist_ports(text):
    module = re.search(r"\bmodule\s+rdoq\s*\((.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError("no module rdoq")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    return ports


def mutate(path, target, change):
    name, offset = change.split(":")
    offset = float(offset)
    lines = open(path).read().splitlines()
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif words[:2] == ["END", name]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            lines[index] = f"        RECT  {x0 + offset:.3f} {y0:.3f} {x1 + offset:.3f} {y1:.3f} ;"
            moved += 1
    if not moved:
        raise ValueError(f"mutate: no shapes of {name} in {path}")
    with open(target, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"check_stack: {target} is {path} with {name} moved {offset:+.3f} um in x")


# GEOMETRY
def near(a, b):
    return abs(a - b) <= EPSILON


def uncovered(boxes, width, height):
    """The first point of the die that no box covers, or None."""
    edges = sorted({0.0, width} | {min(max(x, 0.0), width) for box in boxes for x in (box[0], box[2])})
    for left, right in zip(edges, edges[1:]):
        if right - left <= EPSILON:
            continue
        middle = (left + right) / 2
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= middle <= box[2])
        reach = 0.0
        for bottom, top in spans:
            if bottom > reach + EPSILON:
                break
            reach = max(reach, top)
        if reach < height - EPSILON:
            return (middle, reach)
    return None


def edge_of(box, width, height):
    if near(box[0], 0.0):
        return "west"
    if near(box[2], width):
        return "east"
    if near(box[1], 0.0):
        return "south"
    if near(box[3], height):
        return "north"
    return None


def on_grid(centre, net):
    return near((centre - STRAP_CENTRES[net]) % STRAP_PITCH, 0.0) or \
        near((centre - STRAP_CENTRES[net]) % STRAP_PITCH, STRAP_PITCH)


# CHECKS
def check(macro, ports):
    items = []
    notes = []

    def item(ok, name, detail):
        items.append((ok, name, detail))

    width, height = macro["size"]
    pins = macro["pins"]
    item(near(height / STRAP_PITCH, round(height / STRAP_PITCH)), "height",
         f"{width:g} x {height:g} um, height {height / STRAP_PITCH:.3f} strap pitches")

    # PINS AGAINST THE NETLIST
    signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(signals) - set(ports))
    wrong = sorted(name for name in signals if name in ports and signals[name]["direction"] != ports[name])
    item(not missing and not extra and not wrong, "pins",
         f"{len(signals)} signal pins against {len(ports)} netlist ports, missing {missing[:5]}, "
         f"extra {extra[:5]}, direction differs {wrong[:5]}")

    edges = {}
    for name, pin in sorted(signals.items()):
        layers = {layer for layer, box in pin["shapes"]}
        sides = {edge_of(box, width, height) for layer, box in pin["shapes"]}
        if len(layers) != 1 or len(sides) != 1 or None in sides:
            item(False, "pin shape", f"{name} on layers {sorted(layers)}, edges {sorted(map(str, sides))}")
            continue
        key = (sides.pop(), layers.pop())
        edges[key] = edges.get(key, 0) + 1
    notes.append("pin edges: " + ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(edges.items())))

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        layers = sorted({layer for layer, box in supplies.get(net, {"shapes": []})["shapes"]})
        ok = net in supplies and supplies[net]["use"] == use and all(layer in layers for layer in STRAP_LAYERS)
        item(ok, f"{net} pin", f"use {supplies.get(net, {}).get('use')}, layers {layers}")

    # OUTLINE AND OBSTRUCTIONS
    outside = [(name, layer, box) for name, pin in pins.items() for layer, box in pin["shapes"]
               if box[0] < -EPSILON or box[1] < -EPSILON or box[2] > width + EPSILON or box[3] > height + EPSILON]
    outside += [("obstruction", layer, box) for layer, box in macro["obstructions"]
                if box[0] < -EPSILON or box[1] < -EPSILON or box[2] > width + EPSILON or box[3] > height + EPSILON]
    item(not outside, "outline", f"{len(outside)} shapes past the outline {outside[:3]}")
    for layer in BLOCKED_LAYERS:
        boxes = [box for name, box in macro["obstructions"] if name == layer]
        gap = uncovered(boxes, width, height)
        item(gap is None, f"{layer} obstruction",
             f"{len(boxes)} rectangles, " + ("cover the die" if gap is None else f"open at x {gap[0]:.3f} y {gap[1]:.3f}"))

    # REPORT CHAIN ACROSS THE SEAM
    # The upper copy stands one die height north of the lower one.
    pairs = 0
    for name in sorted(pins):
        if not name.startswith("report_out_"):
            continue
        partner = "report_in_" + name[len("report_out_"):]
        lower = [(layer, box) for layer, box in pins[name]["shapes"] if near(box[3], height)]
        upper = [(layer, box) for layer, box in pins.get(partner, {"shapes": []})["shapes"] if near(box[1], 0.0)]
        directions = (pins[name]["direction"], pins.get(partner, {}).get("direction"))
        matched = len(lower) == 1 and len(upper) == 1 and lower[0][0] == upper[0][0] and \
            near(lower[0][1][0], upper[0][1][0]) and near(lower[0][1][2], upper[0][1][2]) and \
            sorted(directions) == ["INPUT", "OUTPUT"]
        if matched:
            pairs += 1
        else:
            item(False, "report pair", f"{name} north {lower} {directions[0]} against {partner} south {upper} {directions[1]}")
    outs = sum(1 for name in pins if name.startswith("report_out_"))
    ins = sum(1 for name in pins if name.startswith("report_in_"))
    item(pairs == outs == ins and pairs > 0, "report chain", f"{pairs} of {outs} report_out pins meet their report_in pin, {ins} report_in pins")

    north = [(name, layer, box) for name, pin in pins.items() for layer, box in pin["shapes"] if near(box[3], height)]
    south = [(name, layer, box) for name, pin in pins.items() for layer, box in pin["shapes"] if near(box[1], 0.0)]
    contacts = set()
    for name, layer, box in north:
        for other, other_layer, other_box in south:
            if layer == other_layer and box[0] <= other_box[2] + EPSILON and other_box[0] <= box[2] + EPSILON:
                contacts.add((name, other))
    shorts = sorted((a, b) for a, b in contacts
                    if not (a == b and a in supplies) and b != "report_in_" + a[len("report_out_"):])
    item(not shorts, "seam contacts", f"{len(contacts)} pin contacts across the seam, {len(shorts)} between different nets {shorts[:5]}")

    # SUPPLY STRAPS
    for layer in STRAP_LAYERS:
        straps = {"VDD": [], "VSS": []}
        for net in straps:
            for shape_layer, box in supplies.get(net, {"shapes": []})["shapes"]:
                if shape_layer != layer:
                    continue
                if near(box[1], 0.0) and near(box[3], height) and box[2] - box[0] < height:
                    straps[net].append(("vertical", box))
                elif near(box[0], 0.0) and near(box[2], width) and box[3] - box[1] < width:
                    straps[net].append(("horizontal", box))
        # A strap crosses the seam when it runs the whole height, since the
        # upper copy has the same strap at the same x and width.
        for net, found in straps.items():
            across = [box for direction, box in found if direction == "vertical"]
            along = [box for direction, box in found if direction == "horizontal"]
            off_grid = [box for box in across if not on_grid((box[0] + box[2]) / 2, net)]
            # The upper copy's straps sit one die height further north.
            off_grid += [box for box in along for offset in (0.0, height) if not on_grid((box[1] + box[3]) / 2 + offset, net)]
            if across:
                expected = [STRAP_CENTRES[net] + STRAP_PITCH * step for step in range(int(width // STRAP_PITCH) + 1)]
                half = (across[0][2] - across[0][0]) / 2
                expected = [centre for centre in expected if centre + half <= width + EPSILON]
                present = [centre for centre in expected if any(near((box[0] + box[2]) / 2, centre) for box in across)]
            else:
                expected, present = [], []
            if along:
                rows = [STRAP_CENTRES[net] + STRAP_PITCH * step for step in range(int(height // STRAP_PITCH) + 1)]
                half = (along[0][3] - along[0][1]) / 2
                rows = [centre for centre in rows if centre + half <= height + EPSILON]
                rows_present = [centre for centre in rows if any(near((box[1] + box[3]) / 2, centre) for box in along)]
            else:
                rows, rows_present = [], []
            ok = bool(found) and not off_grid and len(present) == len(expected) and len(rows_present) == len(rows)
            detail = []
            if across or not along:
                detail.append(f"{len(across)} full-height straps cross the seam on {len(present)} of {len(expected)} grid places")
            if along or not across:
                detail.append(f"{len(along)} full-width straps on {len(rows_present)} of {len(rows)} grid rows in both copies")
            item(ok, f"{net} {layer}", ", ".join(detail) + f", {len(off_grid)} off the grid")
    return items, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutate", help="pin:dx_um, checks a copy of the abstract with that pin moved")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    lef = arguments.lef
    if arguments.mutate:
        lef = os.path.join(arguments.out, "rdoq_mutated.lef")
        mutate(arguments.lef, lef, arguments.mutate)

    try:
        macro = read_lef(open(lef).read())
        ports = netlist_ports(open(arguments.netlist).read())
        items, notes = check(macro, ports)
    except (OSError, ValueError, IndexError) as error:
        items, notes = [(False, "input", str(error))], []

    lines = [f"two copies of {lef} stacked north to south, ports from {arguments.netlist}"]
    lines += [f"{'PASS' if ok else 'FAIL'}  {name:<18} {detail}" for ok, name, detail in items]
    lines += [f"  {note}" for note in notes]
    failures = sum(1 for ok, name, detail in items if not ok)
    lines.append(f"STACK CHECK FAILED: {failures} items" if failures else "STACK CHECK PASSED")
    report = "\n".join(lines)
    print(report)
    with open(os.path.join(arguments.out, "check_stack.rpt"), "w") as output:
        output.write(report + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
