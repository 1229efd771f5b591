#!/usr/bin/env python3
"""Static drop of each supply node class, from sign-off's drop map.

    drop_nodes.py IR_FOLDER SUPPLY_V LIMIT_PCT

The VC queue macros, the replay macros and the standard cells are read
apart, on VDD and VSS, and each class must stay within LIMIT_PCT of SUPPLY_V.
"""
import csv
import re
import sys

CLASSES = (
    ("VC queues", re.compile(r"^u_vc_queue\.g_slice\\?\[\d+\\?\]\.u_sram\.u_macro(_\d+)?$")),
    ("replay RAMs", re.compile(r"^u_replay\.u_sram_(hi|lo)\.u_ram(_\d+)?$")),
    ("cells", None),
)


def fail(message):
    print(f"Drop check: FAIL {message}")
    sys.exit(1)


def read_net(folder, net, supply):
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
        kind = next(label for label, pattern in CLASSES if pattern is None or pattern.match(name))
        count, top, where = worst.get(kind, (0, -1.0, ""))
        worst[kind] = (count + 1, max(top, drop), name if drop > top else where)
    return worst


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    folder, supply, limit = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    failures = []
    for net in ("VDD", "VSS"):
        worst = read_net(folder, net, supply)
        for label, _ in CLASSES:
            if label not in worst:
                fail(f"{net}: no node of the {label} in the map")
            count, drop, where = worst[label]
            share = 100.0 * drop / supply
            print(f"Drop check: {net} {label}: {1000 * drop:.3f} mV ({share:.3f}%) at {where}, {count} nodes")
            if share > limit:
                failures.append(f"{net} {label} {share:.3f}% over {limit}%")
    if failures:
        fail(", ".join(failures))
    print(f"Drop check: PASS every node class within {limit}% of {supply} V")


if __name__ == "__main__":
    main()
