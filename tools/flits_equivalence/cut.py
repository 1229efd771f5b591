import argparse
import importlib.util
import itertools
import json
import os
import re
import sys

# Netlist and Liberty readers of the register-point proof
_spec = importlib.util.spec_from_file_location(
    "points_cut", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "points", "cut.py"))
points_cut = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(points_cut)
Library = points_cut.Library
Module = points_cut.Module
bit_text = points_cut.bit_text
escaped = points_cut.escaped
evaluate = points_cut.evaluate
name_text = points_cut.name_text
register_of = points_cut.register_of
variables = points_cut.variables
verilog = points_cut.verilog
words_text = points_cut.words_text

CUT_PORT = "flits_cut"
POINT_PORT = "point"
SCAN_PORT = "point_scan_in"
SCAN_PINS = ("SI", "SCD", "TI")
SCAN_ONLY = ("spare_", "scan_lockup_")
CONSTANTS = ("0", "1", "x")
PHYSICAL = re.compile(r"^[ \t]*(?!module\b)\S+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)


def fail(message):
    sys.exit(f"cut: {message}")


def register_bits(spec):
    """'name[low:high]' or 'name' to a list of (name, index)."""
    match = re.fullmatch(r"(.+?)\[(\d+):(\d+)\]", spec)
    if not match:
        return [(spec, None)]
    low, high = sorted((int(match.group(2)), int(match.group(3))))
    return [(match.group(1), index) for index in range(low, high + 1)]


def register_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def declaration(kind, name, bounds):
    width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
    return f"  {kind} {width}{name_text(escaped(name))};"


def polarity(kind):
    """1 where the state of the flip-flop is the complement of D with scan off."""
    next_state = kind.state[2]
    if "D" not in variables(next_state):
        fail(f"{kind.name}: no pin D in the next state")
    others = sorted(variables(next_state) - {"D"})
    results = set()
    for values in itertools.product((0, 1), repeat=len(others) + 1):
        assignment = dict(zip(["D"] + others, values))
        if any(assignment[pin] for pin in others if pin in ("SE", "SCE", "TE")):
            continue
        results.add(evaluate(next_state, assignment) == assignment["D"])
    if len(results) != 1:
        fail(f"{kind.name}: the next state is neither D nor its complement with scan off")
    return 0 if results.pop() else 1


# NETLISTS
class Netlist:
    def __init__(self, role, path, top):
        self.role = role
        self.top = top
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"{role} netlist: {error}")

        # Fill, decap and tap cells have no connections and no Liberty view.
        self.physical = len(PHYSICAL.findall(text))
        self.module = Module(PHYSICAL.sub("", text), top)
        if self.module.assigns:
            fail(f"{role} netlist: assign statements are not read")
        self.cells = {cell.name: cell for cell in self.module.cells}

    def index(self, library):
        self.library = library
        self.driver = {}
        self.loads = {}
        for cell in self.module.cells:
            kind = library.cells[cell.type]
            for pin, words in cell.pins.items():
                bits = self.module.bits(words)
                if kind.directions.get(pin) == "output":
                    for bit in bits:
                        if bit in self.driver:
                            fail(f"{self.role} netlist: {bit_text(bit)} has two drivers")
                        self.driver[bit] = (cell.name, pin)
                else:
                    for bit in bits:
                        self.loads.setdefault(bit, []).append((cell.name, pin))
        for name in self.module.inputs:
            for bit in self.module.bit_list(name):
                self.driver[bit] = None
        self.outputs = {bit for name in self.module.outputs for bit in self.module.bit_list(name)}

        self.flops = {}
        self.stores = set()
        for cell in self.module.cells:
            kind = library.cells[cell.type]
            if kind.sequential or kind.gate:
                self.stores.add(cell.name)
            if kind.state:
                bit = register_of(cell.name)
                if bit in self.flops:
                    fail(f"{self.role} netlist: two flip-flops hold {register_name(bit)}")
                self.flops[bit] = cell

    def kind(self, cell):
        return self.library.cells[cell.type]

    def flop(self, bit):
        cell = self.flops.get(bit)
        if cell is None:
            fail(f"{self.role} netlist: no flip-flop holds {register_name(bit)}")
        if self.kind(cell).controls or "D" not in cell.pins:
            fail(f"{self.role} netlist: {cell.name} ({cell.type}) is not a flip-flop with D and no clear or preset")
        return cell

    def gate(self, name):
        cell = self.cells.get(name)
        if cell is None or not self.kind(cell).gate:
            fail(f"{self.role} netlist: no clock gate {name}")
        return cell

    def pin_bit(self, cell, pin):
        if pin not in cell.pins:
            fail(f"{self.role} netlist: {cell.name} has no connection on {pin}")
        bits = self.module.bits(cell.pins[pin])
        if len(bits) != 1:
            fail(f"{self.role} netlist: {cell.name}.{pin} is not one bit")
        return bits[0]

    def clock_source(self, cell):
        """Clock gate or input that clocks a cell, through buffers and inverters."""
        bit = self.pin_bit(cell, "CLK")
        inversions = 0
        while True:
            source = self.driver.get(bit, "undriven")
            if source == "undriven":
                fail(f"{self.role} netlist: the clock of {cell.name} has no driver")
            if source is None:
                return bit_text(bit), inversions % 2
            through = self.cells[source[0]]
            kind = self.kind(through)
            if kind.gate:
                return through.name, inversions % 2
            function = kind.functions.get(source[1])
            inputs = [pin for pin, direction in kind.directions.items() if direction == "input"]
            if function is None or len(inputs) != 1 or function not in (("var", inputs[0]), ("not", ("var", inputs[0]))):
                fail(f"{self.role} netlist: the clock of {cell.name} passes {through.name} ({through.type}), "
                     "which is no buffer")
            inversions += function[0] == "not"
            bit = self.pin_bit(through, inputs[0])


# START AGAINST ECO
def cut_netlists(start, eco, changed, changed_gates, new, new_gates):
    """Changed pins on a new input in both netlists, and the new registers and gates taken out of the ECO."""
    def changed_pins(netlist):
        pins = [(register_name(bit), netlist.flop(bit), "D") for bit in changed]
        for name in changed_gates:
            gate = netlist.gate(name)
            pins.append((name, gate, netlist.kind(gate).gate_pins["enable"]))
        return pins

    new_cells = set()
    for bit in new:
        new_cells.add(eco.flop(bit).name)
        if bit in start.flops:
            fail(f"the start netlist holds {register_name(bit)} already")
    for name in new_gates:
        new_cells.add(eco.gate(name).name)
        if name in start.cells:
            fail(f"the start netlist has the clock gate {name} already")

    # Registers and gates that come or go. Spare flip-flops and scan lock-up
    # latches may be used or restitched by the ECO, so those on one side only
    # are taken out, once their outputs are seen to reach no more than scan inputs.
    loose = {netlist.role: sorted(name for name in netlist.stores - other.stores - new_cells if name.startswith(SCAN_ONLY))
             for netlist, other in ((start, eco), (eco, start))}
    gone = sorted(start.stores - eco.stores - set(loose["start"]))
    added = sorted(eco.stores - start.stores - new_cells - set(loose["ECO"]))
    if gone:
        fail(f"{len(gone)} registers or clock gates of the start are not in the ECO, such as {', '.join(gone[:4])}")
    if added:
        fail(f"{len(added)} registers or clock gates of the ECO are neither in the start nor new, "
             f"such as {', '.join(added[:4])}")

    texts = {}
    summary = {}
    for netlist, removed in ((start, set(loose["start"])), (eco, set(new_cells) | set(loose["ECO"]))):
        replaced = {}
        detached = []
        pins = changed_pins(netlist)
        for index, (label, cell, pin) in enumerate(pins):
            detached.append(netlist.pin_bit(cell, pin))
            replaced[(cell.name, pin)] = [CUT_PORT, "[", str(index), "]"]

        # What the new cells drive must go nowhere else. Scan inputs of old
        # flip-flops are tied off, as scan_en is held at 0 in the proof.
        tied = []
        pending = sorted(removed)
        while pending:
            cell = netlist.cells[pending.pop()]
            for pin in netlist.kind(cell).outputs():
                if pin not in cell.pins:
                    continue
                bit = netlist.pin_bit(cell, pin)
                if bit in netlist.outputs:
                    fail(f"{netlist.role} netlist: {cell.name} drives the output {bit_text(bit)}")
                for load, load_pin in netlist.loads.get(bit, []):
                    target = netlist.cells[load]
                    kind = netlist.kind(target)
                    if load in removed or (load, load_pin) in replaced:
                        continue
                    if kind.state and load_pin in SCAN_PINS:
                        replaced[(load, load_pin)] = ["1'b0"]
                        tied.append(f"{load}.{load_pin}")
                    elif not (kind.sequential or kind.gate or kind.box):
                        removed.add(load)
                        pending.append(load)
                    else:
                        fail(f"{netlist.role} netlist: {cell.name} reaches {load}.{load_pin}, "
                             f"which is no point of the change")

        # Logic left with no load
        def live(bit):
            return bit in netlist.outputs or any(load not in removed and (load, pin) not in replaced
                                                 for load, pin in netlist.loads.get(bit, []))

        pending = list(detached)
        for name in removed:
            cell = netlist.cells[name]
            kind = netlist.kind(cell)
            pending += [netlist.pin_bit(cell, pin) for pin in cell.pins if kind.directions.get(pin) != "output"]
        swept = 0
        while pending:
            bit = pending.pop()
            source = netlist.driver.get(bit)
            if bit in CONSTANTS or not source or source[0] in removed:
                continue
            cell = netlist.cells[source[0]]
            kind = netlist.kind(cell)
            if kind.sequential or kind.gate or kind.box:
                continue
            if any(live(netlist.pin_bit(cell, pin)) for pin in kind.outputs() if pin in cell.pins):
                continue
            removed.add(cell.name)
            swept += 1
            pending += [netlist.pin_bit(cell, pin) for pin in cell.pins if kind.directions.get(pin) != "output"]

        texts[netlist.role] = write_netlist(netlist, removed, replaced, [(CUT_PORT, (len(pins) - 1, 0))])
        summary[netlist.role] = {"cells": len(netlist.module.cells), "physical": netlist.physical, "loose": loose[netlist.role],
                                 "removed": len(removed), "swept": swept, "tied": tied,
                                 "stores": len(netlist.stores - removed)}
    summary["cut"] = [label for label, _, _ in pins]
    summary["new"] = sorted(new_cells)
    return texts, summary


def write_netlist(netlist, removed, replaced, extra_inputs):
    module = netlist.module
    names = [name for name in module.header] + [name for name, _ in extra_inputs]
    lines = [f"module {name_text(escaped(netlist.top))}({', '.join(name_text(escaped(name)) for name in names)});"]
    ports = set(module.inputs) | set(module.outputs)
    for name in module.header:
        lines.append(declaration("input" if name in module.inputs else "output", name, module.ranges.get(name)))
    for name, bounds in extra_inputs:
        lines.append(declaration("input", name, bounds))
    for name, bounds in module.ranges.items():
        if name not in ports:
            lines.append(declaration("wire", name, bounds))
    for cell in module.cells:
        if cell.name in removed:
            continue
        connections = ", ".join(f".{pin}({words_text(replaced.get((cell.name, pin), words))})"
                                for pin, words in cell.pins.items())
        lines.append(f"  {cell.type} {name_text(escaped(cell.name))} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ECO AGAINST RTL
def cut_reference(module, top, library, registers, gates):
    """The reference cut at every register and box, with the points on one output."""
    removed, kept = [], []
    for cell in module.cells:
        if cell.type == "$dff":
            removed.append(cell)
        elif cell.type.startswith("$"):
            if re.search(r"dff|latch|^\$(sr|ff|fsm|mem.*|_.*)$", cell.type):
                fail(f"reference: {cell.name}: the cell {cell.type} is not cut")
            kept.append(cell)
        elif library.cells[cell.type].sequential or library.cells[cell.type].gate or library.cells[cell.type].box:
            removed.append(cell)
        else:
            kept.append(cell)

    driven = {}
    for cell in removed:
        outputs = ["Q"] if cell.type == "$dff" else library.cells[cell.type].outputs()
        for pin in outputs:
            for bit in module.bits(cell.pins[pin]) if pin in cell.pins else []:
                if bit in CONSTANTS or bit in driven:
                    fail(f"reference: {cell.name}.{pin} drives a constant or a net that is driven twice")
                driven[bit] = (cell.name, pin)
    cut = sorted({bit[0] for bit in driven})
    for name in cut:
        if any(bit not in driven for bit in module.bit_list(name)):
            fail(f"reference: {name} is only partly driven by registers and boxes")
        if name in module.inputs or name in module.outputs:
            fail(f"reference: {name} is a port and is driven by a register")

    aliases = {}
    for left, right in module.assigns:
        for target, source in zip(module.bits(left), module.bits(right)):
            aliases[target] = source
    stores = {}
    for cell in removed:
        if cell.type == "$dff":
            for offset, bit in enumerate(module.bits(cell.pins["Q"])):
                stores[bit] = (cell, offset)
    cells = {cell.name: cell for cell in removed}

    points = []
    for bit in registers:
        if bit not in stores:
            fail(f"reference: no register holds {register_name(bit)}")
        cell, offset = stores[bit]
        clock = module.bits(cell.pins["CLK"])[0]
        while clock in aliases:
            clock = aliases[clock]
        source = driven.get(clock)
        if source:
            if not library.cells.get(cells[source[0]].type) or not library.cells[cells[source[0]].type].gate:
                fail(f"reference: the clock of {register_name(bit)} comes from {source[0]}, which is no clock gate")
            clock_source = source[0]
        else:
            clock_source = bit_text(clock)
        points.append({"point": register_name(bit), "kind": "next state", "register": list(bit),
                       "clock": clock_source, "bit": module.bits(cell.pins["D"])[offset]})
    for name in gates:
        cell = cells.get(name)
        if cell is None or cell.type == "$dff" or not library.cells[cell.type].gate:
            fail(f"reference: no clock gate {name}")
        for role, pin in sorted(library.cells[cell.type].gate_pins.items()):
            if pin in cell.pins:
                points.append({"point": name, "kind": f"{role} pin", "gate": name, "role": role,
                               "bit": module.bits(cell.pins[pin])[0]})

    inputs = [name for name in module.header if name in module.inputs] + cut
    scan_width = len(registers)
    header = inputs + [SCAN_PORT, POINT_PORT]
    lines = [f"module {name_text(escaped(top))}({', '.join(name_text(escaped(name)) for name in header)});"]
    lines += [declaration("input", name, module.ranges.get(name)) for name in inputs]
    lines.append(declaration("input", SCAN_PORT, (scan_width - 1, 0)))
    lines.append(declaration("output", POINT_PORT, (len(points) - 1, 0)))
    lines += [declaration("wire", name, bounds) for name, bounds in module.ranges.items() if name not in inputs]
    lines += [f"  assign {words_text(left)} = {words_text(right)};" for left, right in module.assigns]
    for cell in kept:
        parameters = f" #{words_text(cell.parameters)}" if cell.parameters else ""
        connections = ", ".join(f".{pin}({words_text(words)})" for pin, words in cell.pins.items())
        lines.append(f"  {name_text(escaped(cell.type))}{parameters} {name_text(escaped(cell.name))} ({connections});")
    for index, point in enumerate(points):
        lines.append(f"  assign {POINT_PORT}[{index}] = {bit_text(point.pop('bit'))};")
    lines.append("endmodule")
    ports = [[name, module.ranges.get(name)] for name in inputs]
    return "\n".join(lines) + "\n", points, ports, cut


def cut_eco(netlist, points, ports, cut):
    """The cones of the points in the ECO netlist, cut at its flip-flops and boxes."""
    bounds_of = {name: bounds for name, bounds in ports}
    cut = set(cut)
    nets, declared, body, included, leaves = {}, [], [], set(), set()

    def net(bit):
        if bit in CONSTANTS:
            return f"1'b{bit}"
        if bit in nets:
            return nets[bit]
        source = netlist.driver.get(bit, "undriven")
        if source == "undriven":
            fail(f"ECO netlist: {bit_text(bit)} has no driver")
        if source is None:
            name, index = bit
            bounds = bounds_of.get(name, "absent")
            if bounds == "absent" or (bounds is None) != (index is None):
                fail(f"ECO netlist: input {bit_text(bit)} is not an input of the reference")
            nets[bit] = bit_text(bit)
            return nets[bit]
        wire = f"n{len(nets) + 1}"
        nets[bit] = wire
        declared.append(wire)
        cell = netlist.cells[source[0]]
        kind = netlist.kind(cell)
        if kind.state:
            name, index = register_of(cell.name)
            if name not in cut:
                fail(f"ECO netlist: flip-flop {cell.name} holds {name}, which the reference does not cut")
            bounds = bounds_of[name]
            if (bounds is None) != (index is None) or (bounds and not min(bounds) <= index <= max(bounds)):
                fail(f"ECO netlist: flip-flop {cell.name} does not fit {name} of the reference")
            state, complement, _ = kind.state
            value = bit_text((name, index))
            inverted = polarity(kind)
            values = {state: f"(~{value})" if inverted else value, complement: value if inverted else f"(~{value})"}
            function = kind.functions.get(source[1])
            if function is None or not variables(function) <= set(values):
                fail(f"ECO netlist: {cell.type}.{source[1]} is not read from the state alone")
            body.append(f"  assign {wire} = {verilog(function, values)};")
            leaves.add(cell.name)
            return wire
        if kind.sequential or kind.gate or kind.box:
            fail(f"ECO netlist: {bit_text(bit)} comes from {cell.name} ({cell.type}), which is neither logic nor a flip-flop")
        if cell.name not in included:
            included.add(cell.name)
            connections = []
            for pin in cell.pins:
                if kind.directions.get(pin) != "output":
                    connections.append(f".{pin}({net(netlist.pin_bit(cell, pin))})")
            for pin in kind.outputs():
                if pin in cell.pins:
                    out = netlist.pin_bit(cell, pin)
                    if out not in nets:
                        nets[out] = f"n{len(nets) + 1}"
                        declared.append(nets[out])
                    connections.append(f".{pin}({nets[out]})")
            body.append(f"  {cell.type} {name_text(escaped(cell.name))} ({', '.join(connections)});")
        return wire

    sys.setrecursionlimit(100000)
    assigns = []
    scan_index = 0
    for index, point in enumerate(points):
        if point["kind"] == "next state":
            bit = tuple(point["register"])
            cell = netlist.flop(bit)
            kind = netlist.kind(cell)
            names = {}
            for pin in variables(kind.state[2]):
                names[pin] = f"{SCAN_PORT}[{scan_index}]" if pin in SCAN_PINS else net(netlist.pin_bit(cell, pin))
            scan_index += 1
            value = verilog(kind.state[2], names)
            assigns.append(f"  assign {POINT_PORT}[{index}] = {f'~({value})' if polarity(kind) else value};")
            source, inverted = netlist.clock_source(cell)
            if inverted or source != point["clock"]:
                fail(f"ECO netlist: {cell.name} is clocked from {source}{' inverted' if inverted else ''}, "
                     f"in the reference from {point['clock']}")
            point["instance"] = cell.name
        else:
            cell = netlist.gate(point["gate"])
            roles = netlist.kind(cell).gate_pins
            if point["role"] not in roles:
                fail(f"ECO netlist: {cell.name} ({cell.type}) has no {point['role']} pin")
            assigns.append(f"  assign {POINT_PORT}[{index}] = {net(netlist.pin_bit(cell, roles[point['role']]))};")
            point["instance"] = cell.name

    header = [name for name, _ in ports] + [SCAN_PORT, POINT_PORT]
    lines = [f"module {name_text(escaped(netlist.top))}({', '.join(name_text(escaped(name)) for name in header)});"]
    lines += [declaration("input", name, bounds) for name, bounds in ports]
    lines.append(declaration("input", SCAN_PORT, (scan_index - 1, 0)))
    lines.append(declaration("output", POINT_PORT, (len(points) - 1, 0)))
    lines += [f"  wire {wire};" for wire in declared]
    lines += body + assigns
    lines.append("endmodule")
    return "\n".join(lines) + "\n", {"cells": len(included), "registers": len(leaves)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--changed", action="append", default=[], help="register whose next state changes")
    parser.add_argument("--changed-gate", action="append", default=[], help="clock gate whose enable changes")
    parser.add_argument("--new", action="append", default=[], help="new register")
    parser.add_argument("--new-gate", action="append", default=[], help="new clock gate")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    changed = [bit for spec in args.changed for bit in register_bits(spec)]
    new = [bit for spec in args.new for bit in register_bits(spec)]
    start = Netlist("start", args.start, args.top)
    eco = Netlist("ECO", args.eco, args.top)
    with open(args.reference) as handle:
        reference = Module(handle.read(), args.top)
    library = Library(args.lib, {cell.type for design in (start.module, eco.module, reference) for cell in design.cells
                                 if not cell.type.startswith("$")})
    start.index(library)
    eco.index(library)

    # Start against ECO
    texts, summary = cut_netlists(start, eco, changed, args.changed_gate, new, args.new_gate)
    for role, name in (("start", "start.v"), ("ECO", "eco.v")):
        write(os.path.join(args.output, "unchanged", "in", name), texts[role])

    # ECO against RTL
    text, points, ports, cut = cut_reference(reference, args.top, library, changed + new, args.changed_gate + args.new_gate)
    write(os.path.join(args.output, "changed", "in", "ref.v"), text)
    text, cone = cut_eco(eco, points, ports, cut)
    write(os.path.join(args.output, "changed", "in", "eco.v"), text)

    manifest = {"top": args.top, "unchanged": summary, "changed": {"points": points, "cone": cone},
                "changed_registers": [register_name(bit) for bit in changed], "changed_gates": args.changed_gate,
                "new_registers": [register_name(bit) for bit in new], "new_gates": args.new_gate}
    write(os.path.join(args.output, "manifest.json"), json.dumps(manifest, indent=1) + "\n")
    print(f"cut: {len(summary['cut'])} changed pins on {CUT_PORT}, {len(summary['new'])} new registers and clock gates; "
          + "; ".join(f"{role} netlist {summary[role]['removed']} cells taken out, {len(summary[role]['tied'])} scan inputs tied"
                      for role in ("start", "ECO"))
          + f"; {len(points)} points of the ECO against the RTL in cones of {cone['cells']} cells")


if __name__ == "__main__":
    main()
