#!/usr/bin/env python3
"""Routing demand of the global route over the replay RAMs and their pin
bands, from its guides.

    guide_density.py GUIDE_FILE DEF_FILE MACRO_LEF HALO_UM BAND_UM

The RAMs are the DEF's instances of the LEF's macro. Every guide rectangle of
a net takes one track of its layer in each gcell it covers, and a net counts
once a gcell and layer. The tracks of a gcell come from the DEF's track grid,
less those that the supply straps of the layer cover. For each RAM, its pin
band (BAND_UM wide, west of its halo) and each layer from M4 to M7 the
report gives the mean and the highest demand against the tracks, and the
gcells over 100%. M2 and M3 are left out, because every pin's guide stacks
them in its gcell whether a wire runs there or not. Over a RAM, M4 is its own
obstruction, so that line counts only the guides at its pin edge.
"""
import collections
import re
import sys

LAYERS = ("M4", "M5", "M6", "M7")


def fail(message):
    print(f"Guide density: FAIL {message}")
    sys.exit(1)


def read_guides(path):
    guides = []
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    net = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words == ["("]:
            continue
        if words == [")"]:
            net = None
            continue
        if len(words) == 1:
            net = words[0]
            continue
        if len(words) != 5 or net is None:
            fail(f"{path} line {number}: unreadable guide '{line}'")
        x0, y0, x1, y1 = (int(word) for word in words[:4])
        guides.append((net, words[4], x0, y0, x1, y1))
    if not guides:
        fail(f"{path}: no guides")
    return guides


def read_def(path):
    units = None
    tracks = {}
    straps = collections.defaultdict(list)
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("TRACKS"):
                words = line.split()
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                # A layer's own direction: Y tracks are horizontal wires.
                tracks.setdefault(layer, {})[axis] = (start, count, step)
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                for match in re.finditer(r"(M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line):
                    layer, width = match.group(1), int(match.group(2))
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    straps[layer].append((x0, y0, x1, y1, width))
    if units is None:
        fail(f"{path}: no UNITS")
    return units, tracks, straps


def read_macro(path):
    name = size = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
            elif words[:1] == ["SIZE"] and name and size is None:
                size = (float(words[1]), float(words[3]))
    if name is None or size is None:
        fail(f"{path}: no macro with a size")
    return name, size


def read_places(path, master, units):
    places = []
    pattern = re.compile(r"^\s*- (\S+) " + re.escape(master) + r" .*\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                if match.group(4) not in ("N", "FN", "S", "FS"):
                    fail(f"{match.group(1)} is turned ({match.group(4)})")
                places.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if not places:
        fail(f"{path}: no instance of {master}")
    return places


def main():
    if len(sys.argv) != 6:
        print(__doc__)
        sys.exit(2)
    guides = read_guides(sys.argv[1])
    units, tracks, straps = read_def(sys.argv[2])
    master, (width, height) = read_macro(sys.argv[3])
    halo, band = round(float(sys.argv[4]) * units), round(float(sys.argv[5]) * units)
    areas = []
    for name, x, y in read_places(sys.argv[2], master, units):
        x1, y1 = x + round(width * units), y + round(height * units)
        areas.append((f"{name} pin band", [x - halo - band, y, x - halo, y1]))
        areas.append((f"{name}", [x, y, x1, y1]))

    # The gcell grid, from the smallest guide.
    size = min(min(x1 - x0, y1 - y0) for _, _, x0, y0, x1, y1 in guides if x1 > x0 and y1 > y0)
    origin_x = min(guide[2] for guide in guides) % size
    origin_y = min(guide[3] for guide in guides) % size

    demand = collections.defaultdict(set)
    for net, layer, x0, y0, x1, y1 in guides:
        if layer not in LAYERS:
            continue
        for column in range((x0 - origin_x) // size, (x1 - origin_x - 1) // size + 1):
            for row in range((y0 - origin_y) // size, (y1 - origin_y - 1) // size + 1):
                demand[(layer, column, row)].add(net)

    def capacity(layer, column, row):
        grid = tracks.get(layer, {})
        horizontal = "Y" in grid and ("X" not in grid or layer in ("M2", "M4", "M6"))
        start, count, step = grid["Y"] if horizontal else grid["X"]
        low = origin_y + row * size if horizontal else origin_x + column * size
        first = max(0, -(-(low - start) // step))
        last = min(count - 1, (low + size - 1 - start) // step)
        free = 0
        for index in range(first, last + 1):
            position = start + index * step
            taken = False
            for sx0, sy0, sx1, sy1, width in straps.get(layer, ()):
                if horizontal and sy0 == sy1 and abs(position - sy0) <= width // 2 + step // 2:
                    cx0, cx1 = origin_x + column * size, origin_x + (column + 1) * size
                    taken = sx0 < cx1 and sx1 > cx0
                elif not horizontal and sx0 == sx1 and abs(position - sx0) <= width // 2 + step // 2:
                    cy0, cy1 = origin_y + row * size, origin_y + (row + 1) * size
                    taken = sy0 < cy1 and sy1 > cy0
                if taken:
                    break
            free += not taken
        return free

    print(f"Guide density: {len(guides)} guides, gcell {size / units:g} um")
    for name, (x0, y0, x1, y1) in areas:
        columns = range((x0 - origin_x) // size, (x1 - origin_x - 1) // size + 1)
        rows = range((y0 - origin_y) // size, (y1 - origin_y - 1) // size + 1)
        for layer in LAYERS:
            used = tracks_total = 0
            peak = 0.0
            over = cells = 0
            for column in columns:
                for row in rows:
                    nets = len(demand.get((layer, column, row), ()))
                    free = capacity(layer, column, row)
                    used += nets
                    tracks_total += free
                    cells += 1
                    share = nets / free if free else (float("inf") if nets else 0.0)
                    peak = max(peak, share)
                    over += share > 1.0
            mean = 100.0 * used / tracks_total if tracks_total else 0.0
            print(f"Guide density: {name} {layer}: mean {mean:.1f}%, highest {100 * peak:.0f}%,"
                  f" {over} of {cells} gcells over 100%")


if __name__ == "__main__":
    main()
