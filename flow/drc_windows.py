import argparse
import glob
import os
import re
import sys

import klayout.db as db

# Sign-off's DRC deck judges the die in a grid of 17 by 11 windows of about
# 10 um, a draw at a time. A window's file holds the layers clipped to it and
# a little around; some long shapes come whole, so the smallest of its layer
# boxes places it.
COLUMNS = 17
ROWS = 11


def die_size(def_path):
    text = open(def_path).read()
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match or not units:
        sys.exit("DRC windows: FAIL no die area in %s" % def_path)
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    return text, int(units.group(1)), (x1 - x0), (y1 - y0)


def window_of(x, y, width, height):
    column = min(COLUMNS - 1, max(0, int(x * COLUMNS // width)))
    row = min(ROWS - 1, max(0, int(y * ROWS // height)))
    return column, row


def touched_windows(text, units, width, height, nets):
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.S | re.M).group(1)
    windows = {}
    found = set()
    for block in re.split(r"^    - ", section, flags=re.M)[1:]:
        name = block.split(None, 1)[0]
        if name not in nets:
            continue
        found.add(name)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            points = []
            for point in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", statement.split("RECT")[0]):
                x = points[-1][0] if point[0] == "*" else int(point[0])
                y = points[-1][1] if point[1] == "*" else int(point[1])
                points.append((x, y))
            for start, end in zip(points, points[1:] or points):
                steps = max(abs(end[0] - start[0]), abs(end[1] - start[1])) // (units * 2) + 1
                for step in range(steps + 1):
                    x = start[0] + (end[0] - start[0]) * step // steps
                    y = start[1] + (end[1] - start[1]) * step // steps
                    windows.setdefault(window_of(x, y, width, height), set()).add(name)
    missing = set(nets) - found
    if missing:
        sys.exit("DRC windows: FAIL nets not in the DEF: %s" % ", ".join(sorted(missing)))
    return windows


def judged_windows(folder, units, width, height):
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        sys.exit("DRC windows: FAIL no window files in %s" % folder)
    judged = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        best = None
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty() or box.area() < 25:
                continue
            if best is None or box.area() < best.area():
                best = box
        if best is None:
            sys.exit("DRC windows: FAIL %s holds no layer" % path)
        centre = best.center()
        judged.add(window_of(centre.x * units, centre.y * units, width, height))
    return judged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("nets")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()

    text, units, width, height = die_size(args.def_path)
    nets = set(open(args.nets).read().split())
    windows = touched_windows(text, units, width, height, nets)
    draws = []
    for folder in args.runs:
        draws.append((os.path.basename(folder.rstrip("/")), judged_windows(folder, units, width, height)))

    column_width = width / COLUMNS / units
    row_height = height / ROWS / units
    print("window (column, row)  box (um)                        nets  judged by")
    unreached = []
    for window in sorted(windows):
        column, row = window
        by = [name for name, judged in draws if window in judged]
        if not by:
            unreached.append(window)
        print("(%2d, %2d)  %6.1f %6.1f %6.1f %6.1f  %4d  %s" % (
            column, row, column * column_width, row * row_height, (column + 1) * column_width,
            (row + 1) * row_height, len(windows[window]), " ".join(by) or "none"))
    for name, judged in draws:
        print("draw %s: %d windows, %d of them with rerouted wires" % (
            name, len(judged), len(judged & set(windows))))
    print("DRC windows: %d windows hold rerouted wires, %d judged by the draws, %d not reached" % (
        len(windows), len(windows) - len(unreached), len(unreached)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
