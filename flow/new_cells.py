#!/usr/bin/env python3
"""Logic cells of a DEF that another DEF lacks, one name a line: the cells
that an ECO added, for the layout picture."""
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    names = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line) if inside else None
        if match:
            names[match.group(1)] = match.group(2)
    if not names:
        sys.exit(f"new cells: FAIL no components read from {path}")
    return names


start = components(sys.argv[1])
final = components(sys.argv[2])
added = sorted(name for name, master in final.items() if name not in start and not FILL.match(master))
print("\n".join(added))
print(f"new cells: {len(added)} logic cells added", file=sys.stderr)
