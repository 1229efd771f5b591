#!/usr/bin/env python3
"""Static drop of each supply node class, from sign-off's drop map.

    drop_nodes.py IR_FOLDER INSTANCES_TSV SUPPLY_V LIMIT_PCT QUEUE_MASTER:COUNT REPLAY_MASTER:COUNT

The VC queue macros, the replay macros and the standard cells are read
apart, on VDD and VSS, and each class must stay within LIMIT_PCT of SUPPLY_V.
Macros are told by their master in the power report's instance list, and
each macro class must have exactly COUNT instances in the map.
"""
import csv
import sys

CELLS = "cells"


def fail(message):
    print(f"Drop check: FAIL {message}")
    sys.exit(1)


def read_masters(path):
    masters = {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0][:2] != ["instance", "cell"]:
        fail(f"{path}: no header with instance and cell")
    for number, row in enumerate(rows[1:], 2):
        if len(row) < 2:
            fail(f"{path} line {number}: unreadable row {row}")
        masters[row[0].replace("\\", "")] = row[1]
    return masters


def read_net(folder, net, supply, classes, masters):
    path = f"{folder}/{net}.voltage.csv"
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0][:1] != ["Instance"] or "Voltage" not in rows[0]:
        fail(f"{path}: no header with Instance and Voltage")
    column = rows[0].index("Voltage")
    worst = {}
    for number, row in enumerate(rows[1:], 2):
        try:
            voltage = float(row[column])
        except (IndexError, ValueError):
            fail(f"{path} line {number}: unreadable row {row}")
        drop = supply - voltage if net == "VDD" else voltage
        name = row[0]
        # The map escapes the brackets of bus names, and the instance list does not.
        master = masters.get(name.replace("\\", ""))
        if master is None:
            fail(f"{path} line {number}: instance {name} is not in the power report")
        kind = classes.get(master, CELLS)
        count, top, where, instances = worst.get(kind, (0, -1.0, "", set()))
        instances.add(name)
        worst[kind] = (count + 1, max(top, drop), name if drop > top else where, instances)
    return worst


def main():
    if len(sys.argv) != 7:
        print(__doc__)
        sys.exit(2)
    folder, instances = sys.argv[1], sys.argv[2]
    supply, limit = float(sys.argv[3]), float(sys.argv[4])
    labels = {}
    expected = {}
    for label, argument in (("VC queues", sys.argv[5]), ("replay RAMs", sys.argv[6])):
        master, _, count = argument.partition(":")
        if not master or not count.isdigit():
            fail(f"macro class {argument!r} is not MASTER:COUNT")
        labels[master] = label
        expected[label] = int(count)
    masters = read_masters(instances)
    failures = []
    for net in ("VDD", "VSS"):
        worst = read_net(folder, net, supply, labels, masters)
        for label in list(expected) + [CELLS]:
            if label not in worst:
                fail(f"{net}: no node of the {label} in the map")
            count, drop, where, names = worst[label]
            if label in expected and len(names) != expected[label]:
                fail(f"{net}: {len(names)} instances of the {label} in the map, not {expected[label]}")
            share = 100.0 * drop / supply
            print(f"Drop check: {net} {label}: {1000 * drop:.3f} mV ({share:.3f}%) at {where}, {count} nodes")
            if share > limit:
                failures.append(f"{net} {label} {share:.3f}% over {limit}%")
    if failures:
        fail(", ".join(failures))
    print(f"Drop check: PASS every node class within {limit}% of {supply} V")


if __name__ == "__main__":
    main()
