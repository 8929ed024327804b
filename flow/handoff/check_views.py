"""Fails when a hand-off view is missing, empty or not of its kind."""

import os
import sys

directory, top, *views = sys.argv[1:]

# What each kind of view holds near its start
markers = {
    ".lef": f"MACRO {top}",
    ".lib": "library (",
    ".v": f"module {top}",
    ".spef": "*SPEF",
    ".sdc": "create_clock",
    ".rst": "Pad list",
}

problems = {}
for view in views:
    path = os.path.join(directory, view)
    kind = os.path.splitext(view)[1]
    if not os.path.isfile(path):
        problems[view] = "missing"
        continue
    size = os.path.getsize(path)
    print(f"{size:>14,}  {view}")
    if size == 0:
        problems[view] = "empty"
        continue
    with open(path, "rb") as file:
        head = file.read(1 << 16)

    # A GDSII stream opens with its HEADER record
    if kind == ".gds":
        if head[2:4] != b"\x00\x02":
            problems[view] = "without a GDSII header"
    elif kind not in markers:
        problems[view] = "of no known kind"
    elif markers[kind].encode() not in head:
        problems[view] = f"without '{markers[kind]}' near its start"

sources = os.path.join(directory, "sources.txt")
if os.path.isfile(sources):
    with open(sources) as file:
        for line in file:
            print(f"SPEF at {line.strip()}")

for view, problem in problems.items():
    print(f"hand-off view {view} FAILED: {problem}")
print(f"hand-off views: {len(views) - len(problems)} of {len(views)} passed")
sys.exit(1 if problems else 0)
