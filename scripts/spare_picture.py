#!/usr/bin/env python3
"""Draw a routed level's spare cells over its floorplan, as a PNG.

Macros are drawn grey, standard cells as a light density map, spare cells red and
the spares that a metal-only change uses (those whose connections differ from a
start layout) green.
"""

import argparse
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        sys.exit(f"spare picture: no DIEAREA in {path}")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("END COMPONENTS", start)]
    cells = [(m.group(1).replace("\\", ""), m.group(2), int(m.group(3)), int(m.group(4)))
             for m in COMPONENT.finditer(components)]
    nets = {}
    start = text.find("\nNETS")
    if start >= 0:
        for entry in re.split(r"\n\s*- ", text[start:text.index("END NETS", start)])[1:]:
            name = entry.split(None, 1)[0]
            head = re.split(r"\+ |;", entry, 1)[0]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                nets[(inst.replace("\\", ""), pin)] = name
    return [int(v) for v in die.groups()], units, cells, nets


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give macro sizes")
    parser.add_argument("--start", help="the start layout of a metal-only change")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        with open(path) as handle:
            for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", handle.read(), re.M | re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                block = re.search(r"CLASS (BLOCK|RING|PAD)", body)
                if size:
                    sizes[name] = (float(size.group(1)), float(size.group(2)), bool(block))

    (x0, y0, x1, y1), units, cells, nets = read_def(args.def_file)
    used = set()
    if args.start:
        start_nets = read_def(args.start)[3]
        for (inst, pin), net in nets.items():
            if inst.startswith("spare_") and start_nets.get((inst, pin)) != net:
                used.add(inst)

    scale = args.width / (x1 - x0)
    width = args.width
    height = int((y1 - y0) * scale) + 1
    density = [0] * (width * height)
    pixels = bytearray([255, 255, 255] * (width * height))

    def box(left, bottom, right, top, colour):
        for y in range(max(0, int(bottom)), min(height, int(top) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(left)), min(width, int(right) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    spares = []
    for name, master, x, y in cells:
        if master not in sizes:
            continue
        cell_width, cell_height, block = sizes[master]
        px = (x - x0) * scale
        py = (y - y0) * scale
        if block:
            box(px, py, px + cell_width * units * scale, py + cell_height * units * scale, (150, 150, 150))
        elif name.startswith("spare_"):
            spares.append((name, px, py))
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            index = int(height - 1 - py) * width + int(px)
            if 0 <= index < len(density):
                density[index] += 1
    # Shade the cell density in bins of 4 x 4 pixels
    bin_size = 4
    for top in range(0, height, bin_size):
        for left in range(0, width, bin_size):
            count = sum(density[row * width + column]
                        for row in range(top, min(height, top + bin_size))
                        for column in range(left, min(width, left + bin_size)))
            if not count:
                continue
            shade = max(70, 225 - 6 * count)
            for row in range(top, min(height, top + bin_size)):
                for column in range(left, min(width, left + bin_size)):
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes((shade, shade + 20, 255))
    # Unused spares first, so that the used ones stand on top
    for name, px, py in sorted(spares, key=lambda spare: spare[0] in used):
        colour = (0, 150, 0) if name in used else (220, 20, 20)
        box(px - 2, py - 2, px + 3, py + 3, colour)

    write_png(args.output, width, height, pixels)
    print(f"spare picture: {len(spares)} spares, {len(used)} used, wrote {args.output}")


if __name__ == "__main__":
    main()
