#!/usr/bin/env python3
"""Cells of a routed level by kind, from its DEF

Each component is counted once, by its master and then by the name that the flow gave it:
blocks and SRAMs, taps, fill and decap, clock tree cells, hold buffers, port buffers, the
repairs' buffers and rebuilt cells, engineering-change cells, spare cells, and the rest,
which keep their synthesis names. Prints a table and, with --csv, writes it too. Fails on a DEF
without components.
"""

import argparse
import re
import sys

# Kinds in the order they are tried; the first that matches takes the cell
KINDS = [
    ("blocks and SRAMs", lambda name, master: master == "cluster" or master.startswith("fakeram")),
    ("taps", lambda name, master: master.startswith("TAPCELL")),
    ("fill and decap", lambda name, master: master.startswith(("FILLER", "DECAP"))),
    ("clock tree", lambda name, master: re.match(r"(clkbuf_|clknet_|clkload|clock_|sram_clock_|sram_launch_delay_)", name)),
    ("hold buffers", lambda name, master: re.match(r"hold\d+$", name)),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d+$", name)),
    ("slew, load and length buffers", lambda name, master: re.match(r"(load_slew|max_cap|max_length|wire|split)\d+$", name)),
    ("setup repair: buffers and rebuilt cells", lambda name, master: re.match(r"(rebuffer|remap|clone|gate_clone|sizeup|vt)\w*\d+$", name)),
    ("engineering change", lambda name, master: name.startswith(("eco1", "eco2", "eco_"))),
    ("spare cells", lambda name, master: name.startswith("spare_")),
    ("synthesized", lambda name, master: True),
]


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"cell kinds: {path} has no COMPONENTS")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)
    if not components:
        sys.exit(f"cell kinds: {path} lists no component")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--csv", help="write the table here too")
    args = parser.parse_args()

    counts = {kind: 0 for kind, _ in KINDS}
    for name, master in read_components(args.def_file):
        plain = name.replace("\\", "")
        for kind, test in KINDS:
            if test(plain, master):
                counts[kind] += 1
                break
    placed = sum(count for kind, count in counts.items() if kind not in ("fill and decap", "taps"))
    rows = list(counts.items()) + [("cells but taps, fill and decap", placed)]
    for kind, count in rows:
        print(f"cell kinds: {kind}: {count}")
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write(f"# Cells of {args.def_file} by kind, written by scripts/cell_kinds.py\n")
            handle.write("kind,cells\n")
            for kind, count in rows:
                handle.write(f"{kind},{count}\n")


if __name__ == "__main__":
    main()
