#!/usr/bin/env python3
"""Patch list of a functional ECO: the cells of the target netlist to copy
into the routed start database, and the start pins to reconnect.

The copy holds every register, clock gate and latch of the target that the
start lacks, and the combinational fan-in cones of their data and enable pins
and of the changed points. A cone ends at a register, clock gate, macro or
port; a register or macro of the start is then reached by its instance and
pin in the database, so gate and net names of the two netlists need not
match.
"""
import argparse
import re
import sys
from collections import defaultdict

STORAGE = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram|fakeregfile)")
INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(((?:\\\S+\s)?[^()]*)\)")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign"}
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")

# Pins of the new flops and gates that the database joins by its own rules.
DATABASE_PINS = {"SE", "SI"}


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    cells = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = PORT.match(statement + ";")
        if match:
            direction, high, low, name = match.groups()
            name = bare(name)
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip()
            if net:
                pins[pin] = bare(net)
        cells[bare(match.group(2))] = (match.group(1), pins)
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--points", required=True, help="changed points: INSTANCE PIN per line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    target, target_ports = read_netlist(args.target)
    start, _ = read_netlist(args.start)

    def output_pin(master, pin):
        direction = directions.get((master, pin))
        if direction is None:
            sys.exit(f"cones: FAIL no direction for {master}/{pin}")
        return direction == "OUTPUT"

    # Macros have bus pins, joined by concatenations. A cone that reaches one
    # finds no driver and stops the script.
    drivers = {}
    for name, (master, pins) in target.items():
        if master.startswith("fake"):
            continue
        for pin, net in pins.items():
            if output_pin(master, pin):
                drivers[net] = (name, pin)

    # NEW STORAGE
    new_storage = sorted(name for name, (master, _) in target.items()
                         if STORAGE.match(master) and name not in start)
    missing = sorted(name for name, (master, _) in start.items()
                     if STORAGE.match(master) and not master.startswith("DLL") and not name.startswith("spare_")
                     and name not in target)
    if missing:
        sys.exit(f"cones: FAIL {len(missing)} registers of the start are not in the target, such as {missing[0]}")

    # POINTS
    points = []
    with open(args.points) as listing:
        for line in listing:
            line = line.split("#")[0].strip()
            if not line:
                continue
            instance, pin = line.rsplit(None, 1)
            if instance not in target or instance not in start:
                sys.exit(f"cones: FAIL point {instance} is not in both netlists")
            if pin not in target[instance][1]:
                sys.exit(f"cones: FAIL point {instance}/{pin} has no net in the target")
            points.append((instance, pin))

    # CONES
    copied = set(new_storage)
    references = {}
    pending = []
    for name in new_storage:
        master, pins = target[name]
        for pin, net in pins.items():
            if not output_pin(master, pin) and pin not in DATABASE_PINS:
                pending.append(net)
    for instance, pin in points:
        pending.append(target[instance][1][pin])

    while pending:
        net = pending.pop()
        if net in references:
            continue
        if net in ("1'b0", "1'b1"):
            sys.exit(f"cones: FAIL constant {net} in a cone; the target should tie it with a cell")
        driver = drivers.get(net)
        if driver is None:
            if net not in target_ports:
                sys.exit(f"cones: FAIL net {net} has no driver in the target")
            references[net] = ("clock" if net.endswith("clk") else "port", net)
            continue
        name, pin = driver
        master = target[name][0]
        if name in copied:
            references[net] = ("new", net)
        elif STORAGE.match(master):
            if name not in start:
                sys.exit(f"cones: FAIL storage {name} is neither new nor in the start")
            references[net] = ("inst", name, pin)
        else:
            copied.add(name)
            references[net] = ("new", net)
            for input_pin, input_net in target[name][1].items():
                if not output_pin(master, input_pin):
                    pending.append(input_net)

    # Outputs of copied cells are new nets even where nothing copied reads them.
    for name in copied:
        master, pins = target[name]
        for pin, net in pins.items():
            if output_pin(master, pin) and net not in references:
                references[net] = ("new", net)

    def reference(net):
        kind = references[net]
        return " ".join(kind)

    with open(args.output, "w") as patch:
        for name in sorted(copied):
            master, pins = target[name]
            patch.write(f"cell {{{name}}} {master}\n")
            for pin, net in sorted(pins.items()):
                if net in references:
                    patch.write(f"pin {{{name}}} {pin} {{{reference(net)}}}\n")
        for instance, pin in points:
            patch.write(f"point {{{instance}}} {pin} {{{reference(target[instance][1][pin])}}}\n")

    counts = defaultdict(int)
    for name in copied:
        master = target[name][0]
        kind = "flops" if master.startswith("DFF") else "clock gates" if master.startswith("ICG") else "gates"
        counts[kind] += 1
    print("Cones: {} cells to copy ({}), {} points reconnected, {} start pins read".format(
        len(copied), ", ".join(f"{counts[k]} {k}" for k in sorted(counts)), len(points),
        sum(1 for kind in references.values() if kind[0] == "inst")))


if __name__ == "__main__":
    main()
