#!/usr/bin/env python3
"""Power and leakage of configurations side by side, from the sign-off runs' reports

Reads build/signoff/NAME/report.json of each configuration named and prints an RST
list-table of the power figures that the sign-off power check recorded (total, internal,
switching, leakage, clock, and the macros' share) in mW. Fails if a report or a figure is
missing, since a blank would read as zero.
"""

import argparse
import json
import sys

FIGURES = [
    ("power_mw", "Total"),
    ("internal_power_mw", "Cells, internal"),
    ("switching_power_mw", "Cells, switching"),
    ("leakage_power_mw", "Cells, leakage"),
    ("clock_power_mw", "Clock tree"),
    ("macro_power_mw", "Macros (SRAMs; at the tile, also the clusters)"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("configs", nargs="+", help="configuration names, as build/signoff/NAME, or a run's folder")
    parser.add_argument("--folder", default="build/signoff")
    args = parser.parse_args()

    values = {}
    for config in args.configs:
        path = f"{config}/report.json" if "/" in config else f"{args.folder}/{config}/report.json"
        try:
            figures = json.load(open(path))["figures"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"power table: cannot read the figures of {path}: {error}")
        for key, _ in FIGURES:
            if key not in figures:
                sys.exit(f"power table: {path} has no figure {key}")
        values[config] = figures

    print(".. list-table:: Power from the sign-off power check, mW")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    for config in args.configs:
        print(f"     - ``{config.rstrip('/').split('/')[-1]}``")
    for key, label in FIGURES:
        print(f"   * - {label}")
        for config in args.configs:
            print(f"     - {values[config][key]:.3f}")


if __name__ == "__main__":
    main()
