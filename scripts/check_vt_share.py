"""Share of SLVT cells in a netlist."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(", re.MULTILINE)
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-pct", type=float, required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Count cells by threshold voltage
    counts = {"SL": 0, "L": 0, "R": 0}
    for master, flavour in CELL.findall(text):
        if not SKIPPED.match(master):
            counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt share: FAIL, no kit cells in {args.netlist}")
        return 1

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"vt share: SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']} of {total} cells, "
          f"SLVT {share:.1f}% (limit {args.max_pct:g}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
