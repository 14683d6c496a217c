#!/usr/bin/env python3
"""Pin order of a routed level: each signal pin's edge, layer and position, from its DEF"""

import argparse
import re
import sys

EDGE_ORDER = {"south": 0, "east": 1, "north": 2, "west": 3}


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"pin order: {path} lacks UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and layer and place):
            sys.exit(f"pin order: pin {name.group(1)} has no direction, layer or place")
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        along = x if edge in ("south", "north") else y
        pins.append((EDGE_ORDER[edge], along, name.group(1).replace("\\", ""), direction.group(1).lower(),
                     edge, layer.group(1), x / scale, y / scale))
    if not pins:
        sys.exit(f"pin order: no signal pins in {path}")
    return sorted(pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    pins = read_pins(args.def_file)
    with open(args.output, "w") as handle:
        handle.write(f"# Pin order of {args.def_file}, written by scripts/pin_order.py\n")
        handle.write("pin,direction,edge,layer,x_um,y_um\n")
        for _, _, name, direction, edge, layer, x, y in pins:
            handle.write(f"{name},{direction},{edge},{layer},{x:.3f},{y:.3f}\n")
    print(f"pin order: {len(pins)} pins of {args.def_file} in {args.output}")


if __name__ == "__main__":
    main()
