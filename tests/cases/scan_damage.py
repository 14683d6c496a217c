#!/usr/bin/env python3
"""Scan netlist with a damaged chain"""

import argparse
import json
import re
import sys


def find_instance(text, name):
    """Start and end of the statement that instantiates a flop."""
    for spelled in (f"\\{name} ", f" {name} "):
        start = text.find(spelled)
        if start >= 0:
            return start, text.index(";", start)
    sys.exit(f"scan damage: no instance {name}")


def scan_input(text, name):
    start, end = find_instance(text, name)
    match = re.search(r"\.SI\s*\(\s*((?:\\\S+\s*|[^()])*?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"scan damage: {name} has no SI connection")
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trace", required=True, help="trace of the intact netlist")
    parser.add_argument("--mode", choices=("swap", "cut"), required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.trace) as handle:
        chains = [[stage["name"] for stage in chain["stages"]]
                  for chain in json.load(handle)["chains"]]
    with open(args.netlist) as handle:
        text = handle.read()

    # Exchange the scan inputs of a flop early in chain 0 and one late in chain 1
    if args.mode == "swap":
        first = chains[0][len(chains[0]) // 8]
        second = chains[1][len(chains[1]) * 7 // 8]
        edits = sorted([scan_input(text, first), scan_input(text, second)])
        (a_start, a_end, a_net), (b_start, b_end, b_net) = edits
        text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
        print(f"scan damage: swapped the SI nets of {first} and {second}")

    # Tie the scan input of a flop in the middle of chain 2 low
    else:
        victim = chains[2][len(chains[2]) // 2]
        start, end, net = scan_input(text, victim)
        text = text[:start] + "1'b0" + text[end:]
        print(f"scan damage: cut chain 2 before {victim} (was {net.strip()})")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
