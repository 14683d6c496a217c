#!/usr/bin/env python3
"""Drop-in check of a speed grade: its LEF abstract and pin order equal the base's

The LEF must have the same size and the same pins, each with the same direction, use,
layers and shapes; the pin order files (scripts/pin_order.py) must list the same pins on
the same edges, layers and places. Prints one verdict line, "drop-in NAME: PASS" or
"drop-in NAME: FAIL" with the first differences, and exits 1 on a difference or on a
file that cannot be read.
"""

import argparse
import re
import sys


def fail(name, text):
    print(f"drop-in {name}: FAIL {text}")
    sys.exit(1)


def read_lef(name, path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(name, f"cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(name, f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[match.group(1)] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
    if not pins:
        fail(name, f"{path} has no pins")
    return (size.group(1), size.group(2)), pins


def read_pin_order(name, path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(name, f"cannot read {path}: {error}")
    rows = [line for line in lines if line and not line.startswith("#")]
    if not rows or rows[0] != "pin,direction,edge,layer,x_um,y_um":
        fail(name, f"{path} is not a pin order file")
    if len(rows) < 2:
        fail(name, f"{path} lists no pins")
    return rows[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="the level, for the verdict line")
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--base-pins", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    differences = []
    base_size, base_pins = read_lef(args.name, args.base_lef)
    size, pins = read_lef(args.name, args.lef)
    if size != base_size:
        differences.append(f"size {size[0]} x {size[1]}, base {base_size[0]} x {base_size[1]}")
    for pin in sorted(set(base_pins) | set(pins)):
        if pin not in pins:
            differences.append(f"LEF pin {pin} missing")
        elif pin not in base_pins:
            differences.append(f"LEF pin {pin} not in the base")
        elif pins[pin] != base_pins[pin]:
            differences.append(f"LEF pin {pin} differs")

    base_order = read_pin_order(args.name, args.base_pins)
    order = read_pin_order(args.name, args.pins)
    if len(order) != len(base_order):
        differences.append(f"{len(order)} pins in the pin order, base {len(base_order)}")
    for row, base_row in zip(order, base_order):
        if row != base_row:
            differences.append(f"pin order '{row}', base '{base_row}'")

    if differences:
        fail(args.name, f"{len(differences)} differences: " + "; ".join(differences[:5]))
    print(f"drop-in {args.name}: PASS size {size[0]} x {size[1]} um, {len(pins)} LEF pins "
          f"and {len(order)} pin order rows equal the base's")


if __name__ == "__main__":
    main()
