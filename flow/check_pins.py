#!/usr/bin/env python3
"""Hold a block abstract to the abstract of an earlier release, pin by pin.

    check_pins.py REFERENCE.lef NEW.lef
    check_pins.py --derivative REFERENCE.lef NEW.lef

The macro's size, and each pin's direction, use, layers and shapes, must be
equal, and neither file may have a pin that the other lacks. The order of the
pins along each edge follows from their shapes and is printed for the record.

A derivative of another width keeps the height, and each pin its edge,
direction, use, layers and shape sizes. West pins keep their shapes, east
pins keep them moved with the east edge, north and south pins keep the order
along their edge, and core_clk stays in the west tenth of the north edge.
"""
import re
import sys


def fail(message):
    print(f"Pin check: FAIL {message}")
    sys.exit(1)


def read_abstract(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "SIZE":
            match = re.fullmatch(r"\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", line)
            if not match:
                fail(f"{path} line {number}: unreadable size '{line.strip()}'")
            size = (float(match.group(1)), float(match.group(2)))
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in pins:
                fail(f"{path} line {number}: pin {pin} appears twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is None:
            continue
        elif words[0] == "END" and words[1:] == [pin]:
            pin = None
            layer = None
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "USE":
            pins[pin]["use"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = re.fullmatch(r"\s*RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", line)
            if not match or layer is None:
                fail(f"{path} line {number}: unreadable shape '{line.strip()}'")
            pins[pin]["shapes"].append((layer,) + tuple(round(float(value), 4) for value in match.groups()))
        elif words[0] in ("PORT", "END", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                          "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
            continue
        else:
            fail(f"{path} line {number}: unexpected line in pin {pin}: '{line.strip()}'")
    if size is None:
        fail(f"{path}: no SIZE")
    if not pins:
        fail(f"{path}: no PIN")
    for name, pin in pins.items():
        if not pin["shapes"]:
            fail(f"{path}: pin {name} has no shape")
        pin["shapes"].sort()
    return size, pins


def edge_order(size, pins):
    """Signal pins on each edge, in order along it, from their first shape."""
    width, height = size
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, left, bottom, right, top = pin["shapes"][0]
        if left <= 0.0:
            edges["west"].append((bottom, name))
        elif right >= width:
            edges["east"].append((bottom, name))
        elif bottom <= 0.0:
            edges["south"].append((left, name))
        elif top >= height:
            edges["north"].append((left, name))
        else:
            fail(f"signal pin {name} does not touch the outline")
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def edge_of(size, pin):
    width, height = size
    layer, left, bottom, right, top = pin["shapes"][0]
    if left <= 0.0:
        return "west"
    if right >= width:
        return "east"
    if bottom <= 0.0:
        return "south"
    if top >= height:
        return "north"
    return "inside"


def check_derivative(reference_size, reference, new_size, new):
    if new_size[1] != reference_size[1]:
        fail(f"height {new_size[1]:g} um, the reference has {reference_size[1]:g} um")
    missing = sorted(set(reference) - set(new))
    extra = sorted(set(new) - set(reference))
    if missing or extra:
        fail(f"pins missing {missing[:5]} ({len(missing)}), pins added {extra[:5]} ({len(extra)})")
    shift = round(new_size[0] - reference_size[0], 4)
    moved = 0
    for name in sorted(reference):
        old_pin, new_pin = reference[name], new[name]
        for item in ("direction", "use"):
            if new_pin[item] != old_pin[item]:
                fail(f"pin {name}: {item} {new_pin[item]}, the reference has {old_pin[item]}")
        if old_pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(reference_size, old_pin)
        if edge_of(new_size, new_pin) != edge:
            fail(f"pin {name} lies on the {edge_of(new_size, new_pin)} edge, the reference has it {edge}")
        if len(new_pin["shapes"]) != len(old_pin["shapes"]):
            fail(f"pin {name} has {len(new_pin['shapes'])} shapes, the reference {len(old_pin['shapes'])}")
        for (layer, x0, y0, x1, y1), (old_layer, ox0, oy0, ox1, oy1) in zip(new_pin["shapes"], old_pin["shapes"]):
            if layer != old_layer or round(x1 - x0, 4) != round(ox1 - ox0, 4) or round(y1 - y0, 4) != round(oy1 - oy0, 4):
                fail(f"pin {name} changed layer or size: {(layer, x0, y0, x1, y1)}, the reference has"
                     f" {(old_layer, ox0, oy0, ox1, oy1)}")
            expected = None
            if edge == "west":
                expected = (ox0, oy0, ox1, oy1)
            elif edge == "east":
                expected = (round(ox0 + shift, 4), oy0, round(ox1 + shift, 4), oy1)
            elif (y0, y1) != (oy0, oy1):
                fail(f"pin {name} left the {edge} edge's line: y {y0:g} to {y1:g}, the reference has {oy0:g} to {oy1:g}")
            if expected is not None and (x0, y0, x1, y1) != expected:
                fail(f"pin {name} moved on the {edge} edge: {(layer, x0, y0, x1, y1)}, expected {(layer,) + expected}")
            if edge in ("north", "south") and (x0, x1) != (ox0, ox1):
                moved += 1
    old_order = edge_order(reference_size, reference)
    new_order = edge_order(new_size, new)
    for edge in ("north", "south"):
        if new_order[edge] != old_order[edge]:
            first = next(index for index, pair in enumerate(zip(new_order[edge], old_order[edge])) if pair[0] != pair[1])
            fail(f"the order along the {edge} edge differs from place {first + 1}:"
                 f" {new_order[edge][first]} where the reference has {old_order[edge][first]}")
    clock = new.get("core_clk")
    if clock is None or edge_of(new_size, clock) != "north" or clock["shapes"][0][3] > new_size[0] / 10:
        fail("core_clk is not in the west tenth of the north edge")
    print(f"Pin check: PASS derivative {new_size[0]:g} x {new_size[1]:g} um against {reference_size[0]:g} x"
          f" {reference_size[1]:g} um, {len(new)} pins: west pins in place, east pins moved {shift:g} um with the edge,"
          f" {moved} north and south shapes moved along their edge in the reference order")


def main():
    arguments = sys.argv[1:]
    derivative = arguments[:1] == ["--derivative"]
    if derivative:
        arguments = arguments[1:]
    if len(arguments) != 2:
        print(__doc__)
        sys.exit(2)
    reference_path, new_path = arguments
    reference_size, reference = read_abstract(reference_path)
    new_size, new = read_abstract(new_path)
    if derivative:
        check_derivative(reference_size, reference, new_size, new)
        return

    if new_size != reference_size:
        fail(f"size {new_size[0]:g} x {new_size[1]:g} um, the reference is {reference_size[0]:g} x {reference_size[1]:g} um")
    missing = sorted(set(reference) - set(new))
    extra = sorted(set(new) - set(reference))
    if missing or extra:
        fail(f"pins missing {missing[:5]} ({len(missing)}), pins added {extra[:5]} ({len(extra)})")
    for name in sorted(reference):
        for item in ("direction", "use"):
            if new[name][item] != reference[name][item]:
                fail(f"pin {name}: {item} {new[name][item]}, the reference has {reference[name][item]}")
        if new[name]["shapes"] != reference[name]["shapes"]:
            first = next((pair for pair in zip(new[name]["shapes"], reference[name]["shapes"]) if pair[0] != pair[1]),
                         (new[name]["shapes"][len(reference[name]["shapes"]):] or ["none"],
                          reference[name]["shapes"][len(new[name]["shapes"]):] or ["none"]))
            fail(f"pin {name} moved: {first[0]}, the reference has {first[1]}"
                 f" ({len(new[name]['shapes'])} shapes against {len(reference[name]['shapes'])})")

    if edge_order(new_size, new) != edge_order(reference_size, reference):
        fail("the order of the pins along an edge differs")
    order = edge_order(new_size, new)
    shapes = sum(len(pin["shapes"]) for pin in new.values())
    print(f"Pin check: PASS size {new_size[0]:g} x {new_size[1]:g} um, {len(new)} pins and {shapes} shapes"
          f" equal to the reference, edges: " + ", ".join(f"{edge} {len(names)}" for edge, names in order.items()))


if __name__ == "__main__":
    main()
