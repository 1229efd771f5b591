#!/usr/bin/env python3
"""List the decap cells that sit over routed M1 of a signal net.

    decap_conflicts.py LAYOUT.def CELLS.lef [CELLS.lef ...] > decaps.txt

Decaps are fill, placed after the route, and the router may have used M1 in
an empty site that a decap later covers, where it meets the decap's own M1.
A decap is listed when an M1 wire or an M1 via landing of a signal net
reaches inside its outline, away from the two supply rails.
"""
import re
import sys

RAIL = 9  # half the M1 rail width, in DEF units at 1000 per um


def decap_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and macro.startswith("DECAP") and words[:1] == ["SIZE"]:
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    if not sizes:
        sys.exit("decap_conflicts: no DECAP cell in the LEF files")
    return sizes


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    sizes = decap_sizes(sys.argv[2:])
    decaps = []
    shapes = []
    section = None
    net_is_signal = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) >= 2:
                section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
                match = re.search(r"PLACED \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    sys.exit(f"decap_conflicts: unreadable placement of {words[1]}")
                x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                width, height = sizes[words[2]]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                decaps.append((words[1], x, y, x + width, y + height))
            elif section == "NETS":
                if words[0] == "-":
                    net_is_signal = True
                if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                    net_is_signal = False
                if not net_is_signal:
                    continue
                match = re.search(r"(?:ROUTED|NEW) M1 \( (-?\d+) (-?\d+)(?: \S+)? \)(?: \( (\S+) (\S+)(?: \S+)? \))?", line)
                if match:
                    x0, y0 = int(match.group(1)), int(match.group(2))
                    x1 = x0 if match.group(3) in (None, "*") else int(match.group(3))
                    y1 = y0 if match.group(4) in (None, "*") else int(match.group(4))
                    shapes.append((min(x0, x1) - RAIL, min(y0, y1) - RAIL, max(x0, x1) + RAIL, max(y0, y1) + RAIL))
    if not decaps:
        sys.exit("decap_conflicts: no decap placed in the layout")
    if not shapes:
        sys.exit("decap_conflicts: no M1 wiring read from the layout")

    # Row by row, so that each shape meets only the decaps of its rows.
    by_row = {}
    for decap in decaps:
        by_row.setdefault(decap[2], []).append(decap)
    row_height = decaps[0][4] - decaps[0][2]
    listed = set()
    for left, bottom, right, top in shapes:
        first_row = (bottom // row_height - 1) * row_height
        for row in range(first_row, top + row_height, row_height):
            for name, x0, y0, x1, y1 in by_row.get(row, []):
                if left < x1 and right > x0 and bottom < y1 - 2 * RAIL and top > y0 + 2 * RAIL:
                    listed.add(name)
    for name in sorted(listed):
        print(name)
    print(f"Decaps: {len(listed)} of {len(decaps)} over signal M1, from {len(shapes)} M1 shapes",
          file=sys.stderr)


if __name__ == "__main__":
    main()
