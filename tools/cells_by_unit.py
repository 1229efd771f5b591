"""Count the cells of a flat netlist by the unit instance that their names begin with."""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".")[0] if "." in name else "(top)"


def main(path):
    cells = collections.Counter()
    flops = collections.Counter()
    gates = collections.Counter()
    macros = collections.Counter()
    for line in open(path):
        found = INSTANCE.match(line)
        if not found or found[1] in KEYWORDS:
            continue
        master, unit = found[1], unit_of(found[2])
        if master.startswith(("fakeram", "fakeregfile")):
            macros[unit] += 1
            continue
        cells[unit] += 1
        flops[unit] += master.startswith(("DFF", "SDF"))
        gates[unit] += master.startswith("ICG")

    print(f"{'unit':<24} {'cells':>8} {'flops':>8} {'gates':>6} {'macros':>6}")
    for unit in sorted(cells.keys() | macros.keys()):
        print(f"{unit:<24} {cells[unit]:>8} {flops[unit]:>8} {gates[unit]:>6} {macros[unit]:>6}")
    print(f"{'total':<24} {sum(cells.values()):>8} {sum(flops.values()):>8} {sum(gates.values()):>6} {sum(macros.values()):>6}")


if __name__ == "__main__":
    main(sys.argv[1])
