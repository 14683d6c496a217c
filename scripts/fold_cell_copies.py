"""Fold the renamed copies of library cells that a merged block brings into a GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)

    # Pair each copy (NAME$N) with its original, and fail on one whose layout differs
    pairs = {}
    for cell in layout.each_cell():
        match = re.fullmatch(r"(.+)\$\d+", cell.name)
        if not match:
            continue
        original = layout.cell(match.group(1))
        if original is None:
            continue
        if original.bbox() != cell.bbox():
            print(f"fold_cell_copies: {cell.name} differs from {original.name}", file=sys.stderr)
            return 1
        pairs[cell.cell_index()] = original.cell_index()

    # Point every instance of a copy at its original, then drop the copies
    moved = 0
    for parent in layout.each_cell():
        for instance in parent.each_inst():
            if instance.cell_index in pairs:
                instance.cell_index = pairs[instance.cell_index]
                moved += 1
    for index in pairs:
        layout.delete_cell(index)
    print(f"fold_cell_copies: {len(pairs)} copies folded, {moved} instances moved")

    layout.write(args.output)
    print(f"fold_cell_copies: wrote {args.output} with {len(list(layout.each_cell()))} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
