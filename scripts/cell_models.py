#!/usr/bin/env python3
"""ASAP7 cell models for every threshold voltage"""

import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\b")


def split_file(text):
    """Return the file's primitives and its cell modules as text blocks."""
    primitives = []
    modules = []
    block = []
    kind = None
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if kind is None:
            if stripped.startswith("primitive"):
                kind = "primitive"
                block = [line]
            elif MODULE.match(line):
                kind = "module"
                block = [line]
            continue
        block.append(line)
        if kind == "primitive" and stripped.startswith("endprimitive"):
            primitives.append("".join(block))
            kind = None
        elif kind == "module" and stripped.startswith("endmodule"):
            modules.append("".join(block))
            kind = None
    return primitives, modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's stdcell model folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--vt", default="R L SL", help="cell name suffixes to write")
    parser.add_argument("--clock-to-q", type=float, default=0.01,
                        help="output delay of flops and latches, ns")
    args = parser.parse_args()

    # Read the RVT models. The kit has none for LVT and SLVT, whose cells
    # have the same function, so those become renamed copies. Each file
    # repeats the sequential primitives, which are kept once.
    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        sys.exit(f"cell models: no RVT models in {args.kit}")
    primitives = {}
    modules = []
    for path in sources:
        with open(path) as handle:
            found_primitives, found_modules = split_file(handle.read())
        for text in found_primitives:
            primitives.setdefault(text.split()[1].split("(")[0], text)
        modules += found_modules
    print(f"cell models: {len(modules)} cells and {len(primitives)} primitives "
          f"from {len(sources)} files")

    # Delay the sequential outputs, so that a flop whose edge arrives some
    # delta cycles late behind clock buffers or a gate still samples the old
    # value of its neighbour. Without it a shifted chain can lose bits.
    delayed = []
    pattern = re.compile(r"^(\s*)buf\s*\((Q|QN),\s*(int_fwire_IQN?)\);", re.M)
    for text in modules:
        if "altos_dff" in text or "altos_latch" in text:
            text = pattern.sub(rf"\1buf #({args.clock_to_q}) (\2, \3);", text)
        delayed.append(text)

    # Write one copy of every cell for each threshold voltage
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            out.write(text + "\n")
        count = 0
        for suffix in args.vt.split():
            for text in delayed:
                out.write("`celldefine\n")
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text, count=1))
                out.write("`endcelldefine\n\n")
                count += 1
    print(f"cell models: wrote {count} cells to {args.output}")


if __name__ == "__main__":
    main()
