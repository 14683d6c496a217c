#!/usr/bin/env python3
"""Give unchanged source files back the dates that the build folder last saw.

make redoes a step when a prerequisite is newer than its output. A fresh
checkout dates every file at the time of the checkout, so a build folder kept
from an earlier checkout would be rebuilt whole. This script keeps, in the
build folder, the content hash and the date of each tracked file as first seen
with that content. A file whose content matches the record gets the recorded
date back; a new or changed file keeps its own date, and the record takes it.
A step is therefore redone when the content of its inputs changes, not their
dates. The Makefile runs this script as it starts.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def tracked_files(root):
    """The files git tracks under root; without git, every file but the build."""
    try:
        out = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True,
                             capture_output=True).stdout
        return [name for name in out.decode().split("\0") if name]
    except (OSError, subprocess.CalledProcessError):
        names = []
        for folder, dirs, files in os.walk(root):
            dirs[:] = [d for d in dirs if d not in (".git", "build")]
            names += [os.path.relpath(os.path.join(folder, f), root) for f in files]
        return names


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".")
    parser.add_argument("--record", required=True, help="the record, in the build folder")
    args = parser.parse_args()

    try:
        with open(args.record) as handle:
            record = json.load(handle)
    except FileNotFoundError:
        record = {}

    restored = 0
    for name in tracked_files(args.root):
        path = os.path.join(args.root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        digest = content_hash(path)
        seen = record.get(name)
        if seen and seen["sha256"] == digest:
            if os.stat(path).st_mtime_ns != seen["mtime_ns"]:
                os.utime(path, ns=(seen["mtime_ns"], seen["mtime_ns"]))
                restored += 1
        else:
            record[name] = {"sha256": digest, "mtime_ns": os.stat(path).st_mtime_ns}

    os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
    temporary = f"{args.record}.{os.getpid()}.new"
    with open(temporary, "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(temporary, args.record)
    print(f"source dates: {restored} restored")


if __name__ == "__main__":
    sys.exit(main())
