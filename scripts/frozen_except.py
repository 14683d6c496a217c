#!/usr/bin/env python3
"""Renew a configuration's frozen exceptions from a change report.

A change that sweeps base cells lists them in its report as "removed NAME". The
cells' names follow the base's build, so the configuration's [frozen] except list
is written again from the report whenever the base is rebuilt.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="the configuration whose except list is renewed")
    parser.add_argument("--report", required=True, help="the change's report (eco.txt)")
    parser.add_argument("--check", action="store_true", help="only compare, and fail on a difference")
    args = parser.parse_args()

    with open(args.report) as handle:
        removed = [line.split()[1] for line in handle if line.startswith("removed ")]
    with open(args.config) as handle:
        text = handle.read()
    match = re.search(r"^except = \[\n(.*?)^\]\n", text, re.M | re.S)
    if not match:
        sys.exit(f"frozen except: no except list in {args.config}")
    listed = re.findall(r'"([^"]+)"', match.group(1))
    if sorted(listed) == sorted(removed):
        print(f"frozen except: {args.config} lists the {len(removed)} cells that {args.report} removes")
        return
    if args.check:
        sys.exit(f"frozen except: {args.config} lists {len(listed)} cells, {args.report} removes "
                 f"{len(removed)}; missing {sorted(set(removed) - set(listed))}, "
                 f"extra {sorted(set(listed) - set(removed))}")
    lines = []
    for start in range(0, len(removed), 8):
        lines.append("  " + ", ".join(f'"{name}"' for name in removed[start:start + 8]) + ",\n")
    text = text[:match.start(1)] + "".join(lines) + text[match.end(1):]
    text = re.sub(r"# The \d+ base cells that change 1 removes", f"# The {len(removed)} base cells that change 1 removes", text)
    with open(args.config, "w") as handle:
        handle.write(text)
    print(f"frozen except: {args.config} now lists the {len(removed)} cells that {args.report} removes")


if __name__ == "__main__":
    main()
