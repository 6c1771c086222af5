#!/usr/bin/env python3
"""Check that a patched copy of the sources carries the same bench as another copy.

Compares every file under tb/ and tests/ of the two copies byte for byte, and the bench part of
their design descriptions (top, files, includes, data, time scale and run list) with each copy's
own folder taken off the file names.
"""

import json
import os
import sys


def files_under(root, folder):
    found = set()
    for path, _, names in os.walk(os.path.join(root, folder)):
        for name in names:
            found.add(os.path.relpath(os.path.join(path, name), root))
    return found


def bench_of(root):
    design = json.load(open(os.path.join(root, "design.json")))
    bench = dict(design["bench"])
    prefix = root.rstrip("/") + "/"
    bench["files"] = [name[len(prefix):] if name.startswith(prefix) else name for name in bench["files"]]
    return bench


if len(sys.argv) != 3:
    print("same_bench: FAIL, usage: same_bench.py REFERENCE_COPY COPY")
    sys.exit(2)
reference, copy = sys.argv[1:]
faults = []

for folder in ("tb", "tests"):
    ours = files_under(copy, folder)
    theirs = files_under(reference, folder)
    if not theirs:
        faults.append(f"{reference} has no {folder}/")
    for name in sorted(theirs - ours):
        faults.append(f"{name} missing")
    for name in sorted(ours - theirs):
        faults.append(f"{name} added")
    for name in sorted(ours & theirs):
        if open(os.path.join(copy, name), "rb").read() != open(os.path.join(reference, name), "rb").read():
            faults.append(f"{name} differs")

mine, other = bench_of(copy), bench_of(reference)
for key in sorted(set(mine) | set(other)):
    if mine.get(key) != other.get(key):
        what = "run list" if key == "plusargs" else f"bench {key}"
        faults.append(f"{what} differs: {mine.get(key)} against {other.get(key)}")

compared = len(files_under(reference, "tb")) + len(files_under(reference, "tests"))
for fault in faults:
    print(f"same_bench: {fault}")
if faults:
    print(f"same_bench: FAIL, {len(faults)} differences")
    sys.exit(1)
print(f"same_bench: PASS, {compared} files and {len(other['plusargs'])} runs equal")
