#!/usr/bin/env python3
"""Pin order of the block from its DEF, checked against the floorplan's sides."""

import argparse
import fnmatch
import re
import sys

SIDES = ("west", "south", "east", "north")


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and pins):
        raise SystemExit(f"pin_order: {path} has no units, die area or pins")
    scale = int(units.group(1))
    die = [int(value) for value in die.groups()]
    ports = []
    for entry in re.split(r"^\s*- ", pins.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        # One entry may hold several ports, each a layer, a rectangle and a place
        for layer, x0, y0, x1, y1, x, y, orient in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry):
            if orient not in ("N", "FS", "S", "FN"):
                raise SystemExit(f"pin_order: pin {name} is turned {orient}, which this script does not read")
            sign = -1 if orient in ("S", "FS") else 1
            xs = sorted((int(x) + int(x0) * (1 if orient in ("N", "FS") else -1),
                         int(x) + int(x1) * (1 if orient in ("N", "FS") else -1)))
            ys = sorted((int(y) + sign * int(y0), int(y) + sign * int(y1)))
            shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        ports.append({
            "name": name,
            "direction": direction.group(1) if direction else "?",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    return scale, die, ports


def edge_of(shape, die):
    layer, x0, y0, x1, y1 = shape
    touching = []
    if x0 == die[0]:
        touching.append("west")
    if y0 == die[1]:
        touching.append("south")
    if x1 == die[2]:
        touching.append("east")
    if y1 == die[3]:
        touching.append("north")
    return touching[0] if len(touching) == 1 else None


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def layer_level(layer):
    found = re.fullmatch(r"met(\d)", layer)
    return int(found.group(1)) if found else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", help="pin order file to write")
    parser.add_argument("--west", nargs="+", required=True, help="patterns of the west edge")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock pins, also on the west edge")
    parser.add_argument("--clock-span", type=float, required=True, help="um around the west edge's middle")
    parser.add_argument("--south", nargs="+", required=True, help="patterns of the south edge")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--top-layer", required=True, help="highest layer of a signal pin")
    parser.add_argument("--lef", help="abstract whose size and pins must match the DEF")
    args = parser.parse_args()

    scale, die, ports = read_def(args.def_file)
    faults = []
    rows = []
    middle = (die[1] + die[3]) / 2

    for port in ports:
        name = port["name"]
        if not port["shapes"]:
            faults.append(f"pin {name} has no placed shape")
            continue
        supply = port["use"] in ("POWER", "GROUND")
        for shape in port["shapes"]:
            layer, x0, y0, x1, y1 = shape
            edge = edge_of(shape, die)
            x = (x0 + x1) / 2
            y = (y0 + y1) / 2
            if edge is None:
                faults.append(f"pin {name} at {x / scale:.3f} {y / scale:.3f} um lies on no single edge of the die")
                continue
            rows.append((edge, name, port["direction"], layer, x, y))
            if supply:
                if layer != args.supply_layer:
                    faults.append(f"supply pin {name} is on {layer}, not {args.supply_layer}")
                if edge not in ("west", "east"):
                    faults.append(f"supply pin {name} is on the {edge} edge")
                continue
            if layer_level(layer) > layer_level(args.top_layer):
                faults.append(f"pin {name} is on {layer}, above {args.top_layer}")
            if matches(name, args.west + args.clocks):
                if edge != "west":
                    faults.append(f"pin {name} is on the {edge} edge, not the west")
                elif matches(name, args.clocks) and abs(y - middle) > args.clock_span / 2 * scale:
                    faults.append(f"clock pin {name} is {abs(y - middle) / scale:.2f} um from the middle of the west edge")
            elif matches(name, args.south):
                if edge != "south":
                    faults.append(f"pin {name} is on the {edge} edge, not the south")
            else:
                faults.append(f"pin {name} has no side in the floorplan")

    # Signal pins along each edge, supply pins after them
    supplies = {port["name"] for port in ports if port["use"] in ("POWER", "GROUND")}

    def order(row):
        edge, name, direction, layer, x, y = row
        along = y if edge in ("west", "east") else x
        return (SIDES.index(edge), name in supplies, along, name)

    rows.sort(key=order)
    lines = [f"# pins of {args.def_file}: die {die[2] / scale:.3f} x {die[3] / scale:.3f} um",
             "# west and east edges from south to north, south and north edges from west to east",
             "# edge order pin direction layer x_um y_um"]
    count = {}
    for edge, name, direction, layer, x, y in rows:
        count[edge] = count.get(edge, 0) + 1
        lines.append(f"{edge} {count[edge]} {name} {direction.lower()} {layer} {x / scale:.3f} {y / scale:.3f}")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    if args.lef:
        faults += check_lef(args.lef, die, scale, ports)

    for edge in SIDES:
        if edge in count:
            print(f"pin_order: {edge} edge, {count[edge]} pin shapes")
    for fault in faults:
        print(f"pin_order: FAULT {fault}")
    if faults:
        print(f"pin_order: {len(faults)} faults in {args.def_file}")
        return 1
    print(f"pin_order: {len(ports)} pins on their sides in {args.def_file}")
    return 0


def check_lef(path, die, scale, ports):
    with open(path) as stream:
        text = stream.read()
    faults = []
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    if not size:
        return [f"{path} has no SIZE"]
    if abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
        faults.append(f"{path} is {size.group(1)} x {size.group(2)} um, the DEF's die {width:.3f} x {height:.3f} um")
    lef_pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        rects = []
        for layer, block in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", body, re.S):
            for numbers in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", block):
                rects.append((layer,) + tuple(round(float(value) * scale) for value in numbers))
        lef_pins[name] = sorted(rects)
    def_pins = {port["name"]: sorted(port["shapes"]) for port in ports}
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} of the DEF is missing from {path}")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} of {path} is not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        if def_pins[name] != lef_pins[name]:
            faults.append(f"pin {name} has other shapes in {path} than in the DEF")
    if not faults:
        print(f"pin_order: {path} is {width:.3f} x {height:.3f} um with the DEF's {len(def_pins)} pins and shapes")
    return faults


if __name__ == "__main__":
    sys.exit(main())
