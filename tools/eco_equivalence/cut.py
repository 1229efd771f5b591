import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "points"))
from cut import Library, Module, bit_text, escaped, name_text, register_of  # noqa: E402

CUT_PORT = "cut_counter_data"
POINT_PORT = "counter_data"
PHYSICAL = re.compile(r"^[ \t]*(?!module\b)\S+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)


def fail(message):
    sys.exit(f"cut: {message}")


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
        self.text = PHYSICAL.sub("", text)
        self.module = Module(self.text, top)
        if self.module.assigns:
            fail(f"{role} netlist: assign statements are not read")
        self.cells = {cell.name: cell for cell in self.module.cells}

    def index(self, library, counters, width):
        self.library = library
        self.driver = {}
        for cell in self.module.cells:
            for pin in self.library.cells[cell.type].outputs():
                if pin not in cell.pins:
                    continue
                bits = self.module.bits(cell.pins[pin])
                for position, bit in enumerate(bits):
                    if bit in self.driver:
                        fail(f"{self.role} netlist: {bit_text(bit)} has two drivers")
                    self.driver[bit] = (cell.name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]")
        for name in self.module.inputs:
            for bit in self.module.bit_list(name):
                self.driver[bit] = None

        # Counter flip-flops
        self.flops = {}
        for cell in self.module.cells:
            name, index = register_of(cell.name)
            if name in counters and index is not None:
                if not 0 <= index < width:
                    fail(f"{self.role} netlist: {cell.name} lies outside {name}[{width - 1}:0]")
                key = f"{name}[{index}]"
                if key in self.flops:
                    fail(f"{self.role} netlist: two flip-flops hold {key}, {self.flops[key].name} and {cell.name}")
                if not self.library.cells[cell.type].state or "D" not in cell.pins:
                    fail(f"{self.role} netlist: {cell.name} ({cell.type}) is not a flip-flop with a D pin")
                self.flops[key] = cell
        for name in counters:
            for index in range(width):
                if f"{name}[{index}]" not in self.flops:
                    fail(f"{self.role} netlist: no flip-flop holds {name}[{index}]")

    def data_bit(self, register):
        bits = self.module.bits(self.flops[register].pins["D"])
        if len(bits) != 1:
            fail(f"{self.role} netlist: the D pin of {self.flops[register].name} is not one bit")
        return bits[0]

    def cone(self, register):
        """Logic cells before the D pin, cut at flip-flops, boxes and inputs."""
        names = {}
        leaves = set()
        body = []
        included = set()
        stack = [self.data_bit(register)]
        while stack:
            bit = stack.pop()
            if bit in names or bit in ("0", "1", "x"):
                continue
            source = self.driver.get(bit, "undriven")
            if source == "undriven":
                fail(f"{self.role} netlist: {bit_text(bit)} has no driver")
            if source is None:
                name, index = bit
                names[bit] = name_text(escaped(name if index is None else f"{name}[{index}]"))
                leaves.add(names[bit])
                continue
            cell = self.cells[source[0]]
            kind = self.library.cells[cell.type]
            if kind.sequential or kind.gate or kind.box:
                names[bit] = name_text(escaped(f"{cell.name}/{source[1]}"))
                leaves.add(names[bit])
                continue
            names[bit] = f"cone_{len(names) + 1}"
            if cell.name in included:
                continue
            included.add(cell.name)
            pending = [bit]
            for pin, words in cell.pins.items():
                pin_bits = self.module.bits(words)
                if len(pin_bits) != 1:
                    fail(f"{self.role} netlist: {cell.name}.{pin} is not one bit")
                if kind.directions.get(pin) == "output":
                    if pin_bits[0] not in names:
                        names[pin_bits[0]] = f"cone_{len(names) + 1}"
                else:
                    pending.append(pin_bits[0])
            body.append(cell)
            stack.extend(pending)

        def net(bit):
            return f"1'b{bit}" if bit in ("0", "1", "x") else names[bit]

        lines = []
        for cell in body:
            connections = ", ".join(f".{pin}({net(self.module.bits(words)[0])})" for pin, words in cell.pins.items())
            lines.append(f"  {cell.type} {name_text(escaped(cell.name))} ({connections});")
        wires = sorted(set(names.values()) - leaves, key=lambda name: int(name[5:]))
        if any(leaf.startswith("cone_") for leaf in leaves):
            fail(f"{self.role} netlist: an input of the cone of {register} is named like its nets")
        return leaves, wires, lines, net(self.data_bit(register))

    def cut_copy(self, registers):
        """The whole netlist with the D pin of each counter flip-flop on a new input."""
        edits = []
        for index, register in enumerate(registers):
            cell = self.flops[register]
            starts = [match for match in re.finditer(re.escape(name_text(escaped(cell.name))) + r"\s*\(", self.text)
                      if re.fullmatch(r"[ \t]*\S+[ \t]+", self.text[self.text.rfind("\n", 0, match.start()) + 1:match.start()])]
            if len(starts) != 1:
                fail(f"{self.role} netlist: {len(starts)} statements of {cell.name}")
            start = starts[0].start()
            end = self.text.index(";", start)
            statement, count = re.subn(r"\.D\s*\((?:[^()]|\([^()]*\))*\)", f".D({CUT_PORT}[{index}])",
                                       self.text[start:end])
            if count != 1:
                fail(f"{self.role} netlist: {cell.name} has {count} D connections")
            edits.append((start, end, statement))
        header = re.search(rf"\bmodule\s+{re.escape(name_text(escaped(self.top)))}\s*\(", self.text)
        close = self.text.index(");", header.end())
        edits.append((header.end(), header.end(), f"{CUT_PORT},\n    "))
        edits.append((close + 2, close + 2, f"\n input [{len(registers) - 1}:0] {CUT_PORT};"))
        parts = []
        position = 0
        for start, end, replacement in sorted(edits):
            parts += [self.text[position:start], replacement]
            position = end
        return "".join(parts + [self.text[position:]])


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--counter", action="append", required=True)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    netlists = [Netlist(role, path, args.top) for role, path in (("base", args.base), ("eco", args.eco))]
    library = Library(args.lib, {cell.type for netlist in netlists for cell in netlist.module.cells})
    for netlist in netlists:
        netlist.index(library, args.counter, args.width)
    registers = [f"{name}[{index}]" for name in args.counter for index in range(args.width)]
    base, eco = netlists
    for register in registers:
        if base.flops[register].name != eco.flops[register].name:
            fail(f"{register} is held by {base.flops[register].name} in the base "
                 f"and by {eco.flops[register].name} in the ECO")

    # Whole designs without the counter D pins
    for netlist in netlists:
        text = netlist.cut_copy(registers)
        cut = Module(text, args.top)
        cells = {cell.name: cell for cell in cut.cells}
        for index, register in enumerate(registers):
            if cut.bits(cells[netlist.flops[register].name].pins["D"]) != [(CUT_PORT, index)]:
                fail(f"{netlist.role} netlist: the D pin of {register} was not cut")
        write(os.path.join(args.output, "proof", "in", f"{netlist.role}.v"), text)

    # One D cone for each counter bit
    bits = []
    for register in registers:
        folder = os.path.join("bits", register.replace("[", ".").replace("]", ""))
        cones = {netlist.role: netlist.cone(register) for netlist in netlists}
        leaves = sorted(set().union(*(cone[0] for cone in cones.values())))
        for role, (_, wires, lines, point) in cones.items():
            header = ", ".join(leaves + [POINT_PORT])
            text = [f"module {name_text(escaped(args.top))}({header});"]
            text += [f"  input {leaf};" for leaf in leaves]
            text.append(f"  output {POINT_PORT};")
            text += [f"  wire {wire};" for wire in wires]
            text += lines
            text.append(f"  assign {POINT_PORT} = {point};")
            text.append("endmodule")
            write(os.path.join(args.output, folder, "in", f"{role}.v"), "\n".join(text) + "\n")
        bits.append({"register": register, "instance": base.flops[register].name, "folder": folder,
                     "cells": {role: len(cone[2]) for role, cone in cones.items()}, "leaves": len(leaves)})

    manifest = {
        "top": args.top,
        "counters": args.counter,
        "width": args.width,
        "cut_port": CUT_PORT,
        "point_port": POINT_PORT,
        "physical_cells": {netlist.role: netlist.physical for netlist in netlists},
        "cells": {netlist.role: len(netlist.module.cells) for netlist in netlists},
        "bits": bits,
    }
    write(os.path.join(args.output, "manifest.json"), json.dumps(manifest, indent=1) + "\n")
    print(f"cut: {len(registers)} counter D pins cut in both netlists, "
          f"{manifest['cells']['base']} and {manifest['cells']['eco']} cells "
          f"({manifest['physical_cells']['base']} and {manifest['physical_cells']['eco']} physical cells dropped), "
          f"cones of {min(bit['cells']['eco'] for bit in bits)} to {max(bit['cells']['eco'] for bit in bits)} cells")


if __name__ == "__main__":
    main()
