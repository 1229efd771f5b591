#!/usr/bin/env python3
import re
import sys

import klayout.db as kdb

CHECK = "Abstract check (LEF against GDS)"
TOP = "kaimai_txs"


def read_layer_map(path):
    """Layer names of the LEF/DEF reader (M4, M4.PIN, M4.LABEL, DIEAREA) to GDS layers."""
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not block:
        raise ValueError(f"{path} has no LEF/DEF layer map")
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", block.group(1))}
    if "DIEAREA" not in layers:
        raise ValueError(f"{path} maps no DIEAREA layer")
    return layers


def read_facts(path):
    """The abstract as the router's reader saw it, in LEF database units."""
    facts = {"pins": {}, "uses": {}, "obstructions": {}}
    number = r"(-?\d+)"
    patterns = {
        "units": re.compile(rf"units {number}$"),
        "size": re.compile(rf"size {number} {number}$"),
        "pin": re.compile(rf"pin (\S+) (\w+) (\w+) {number} {number} {number} {number}$"),
        "obs": re.compile(rf"obs (\w+) {number} {number} {number} {number}$"),
    }
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            line = line.strip()
            kind = line.split(" ", 1)[0]
            match = patterns[kind].match(line) if kind in patterns else None
            if not match:
                raise ValueError(f"{path}, line {count}: cannot read '{line}'")
            values = match.groups()
            if kind == "units":
                facts["units"] = int(values[0])
            elif kind == "size":
                facts["size"] = (int(values[0]), int(values[1]))
            elif kind == "pin":
                name, use, layer = values[:3]
                facts["pins"].setdefault(name, []).append((layer, tuple(map(int, values[3:]))))
                facts["uses"][name] = use
            else:
                facts["obstructions"].setdefault(values[0], []).append(tuple(map(int, values[1:])))
    for key in ("units", "size"):
        if key not in facts:
            raise ValueError(f"{path} gives no {key}")
    if not facts["pins"]:
        raise ValueError(f"{path} lists no pin")
    return facts


def main(facts_path, gds_path, layer_map_path):
    failures = []
    notes = []
    layers = read_layer_map(layer_map_path)
    facts = read_facts(facts_path)

    layout = kdb.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise ValueError(f"{gds_path} has top cells {tops}, not {TOP} alone")
    top = layout.top_cell()
    scale = 1.0 / (facts["units"] * layout.dbu)

    def box(values):
        x1, y1, x2, y2 = (round(value * scale) for value in values)
        return kdb.Box(x1, y1, x2, y2)

    def microns(item):
        return item.to_dtype(layout.dbu).to_s()

    def index(name):
        if name not in layers:
            raise ValueError(f"{layer_map_path} maps no layer {name}")
        found = layout.find_layer(*layers[name])
        return found

    def flat(name):
        found = index(name)
        return kdb.Region() if found is None else kdb.Region(top.begin_shapes_rec(found))

    def own_shapes(name):
        found = index(name)
        return [] if found is None else list(top.shapes(found).each())

    # OUTLINE
    width, height = facts["size"]
    outline = box((0, 0, width, height))
    die = flat("DIEAREA")
    if die.count() != 1 or die.bbox() != outline:
        failures.append(f"the GDS die area is {microns(die.bbox())}, the abstract {microns(outline)}")
    notes.append(f"outline {width / facts['units']:.3f} x {height / facts['units']:.3f} um, as the GDS die area")

    # PIN SHAPES AND LABELS
    gds_pins = {}
    labels = {}
    for layer in sorted({layer for shapes in facts["pins"].values() for layer, _ in shapes}):
        for shape in own_shapes(f"{layer}.PIN"):
            gds_pins.setdefault(layer, set()).add(shape.bbox())
        for shape in own_shapes(f"{layer}.LABEL"):
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, kdb.Point(shape.text.x, shape.text.y)))

    signal_names = {name for name, use in facts["uses"].items() if use not in ("POWER", "GROUND")}
    for name in sorted(facts["pins"]):
        for layer, values in facts["pins"][name]:
            shape = box(values)
            if shape not in gds_pins.get(layer, set()):
                failures.append(f"pin {name}: the abstract's {layer} shape {microns(shape)} is no pin shape in the GDS")
        found = [(layer, position) for layer, position in labels.get(name, [])
                 if any(box(values).contains(position) for pin_layer, values in facts["pins"][name]
                        if pin_layer == layer)]
        if not found:
            failures.append(f"pin {name}: no GDS label of that name lies on the abstract's shapes")
    for name in sorted(set(labels) - set(facts["pins"])):
        layer, position = labels[name][0]
        failures.append(f"pin {name} of the GDS ({layer} label at {microns(position)}) is missing from the abstract")
    notes.append(f"signal pins {len(signal_names & set(labels))} of {len(signal_names)} labelled in the GDS on their shapes")

    # SUPPLY STRAPS
    # M9 of the GDS must be exactly the supply pins of the abstract.
    supply = kdb.Region()
    for name, use in facts["uses"].items():
        if use in ("POWER", "GROUND"):
            for layer, values in facts["pins"][name]:
                if layer != "M9":
                    failures.append(f"supply pin {name} has a shape on {layer}")
                supply.insert(box(values))
    metal = flat("M9").merged()
    difference = metal ^ supply.merged()
    if not difference.is_empty():
        failures.append(f"M9 of the GDS and the abstract's supply pins differ over {difference.count()} areas,"
                        f" such as {microns(difference.bbox())}")
    notes.append(f"M9 holds {metal.count()} straps, as the supply pins")

    # OBSTRUCTIONS
    # Every shape of a metal layer, the cells' own included, must lie under an
    # obstruction or a pin of the abstract on that layer.
    used = []
    for layer in sorted(name for name in layers if re.fullmatch(r"M\d+", name)):
        shapes = flat(layer)
        if shapes.is_empty():
            continue
        used.append(layer)
        cover = kdb.Region()
        for values in facts["obstructions"].get(layer, []):
            cover.insert(box(values))
        for name, shapes_of_pin in facts["pins"].items():
            for pin_layer, values in shapes_of_pin:
                if pin_layer == layer:
                    cover.insert(box(values))
        outside = shapes - cover
        if not outside.is_empty():
            failures.append(f"{layer}: {outside.count()} areas of the GDS lie outside the abstract's obstructions,"
                            f" such as {microns(next(iter(outside.each())).bbox())}")
    notes.append(f"GDS metal on {' '.join(used)}")

    for line in notes:
        print(f"{CHECK}: {line}")
    for failure in failures[:20]:
        print(f"{CHECK}: FAIL {failure}")
    if len(failures) > 20:
        print(f"{CHECK}: FAIL and {len(failures) - 20} more")
    if failures:
        print(f"{CHECK}: FAIL ({len(failures)})")
        return 1
    print(f"{CHECK}: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(f"{CHECK}: FAIL usage: check_abstract_gds.py FACTS GDS LAYER_MAP")
        sys.exit(1)
    try:
        sys.exit(main(*sys.argv[1:]))
    except Exception as problem:
        print(f"{CHECK}: FAIL cannot finish: {problem}")
        sys.exit(1)
