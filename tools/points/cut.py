import argparse
import gzip
import itertools
import json
import re
import sys


def fail(message):
    sys.exit(f"cut: {message}")


# VERILOG TEXT
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")
NESTING = {"(": 1, "{": 1, "[": 1, ")": -1, "}": -1, "]": -1}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if "(*" in text:
        fail("attributes are not read")
    return TOKEN.findall(text)


def name_text(name):
    return name + " " if name.startswith("\\") else name


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name


class Module:
    def __init__(self, text, top):
        words = tokens(text)
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.cells = []
        position = 0
        found = False
        while position < len(words):
            if words[position] == "module" and plain(words[position + 1]) == top:
                found = True
                break
            position += 1
        if not found:
            fail(f"module {top} not found")
        end = words.index(";", position)
        self.header = [word for word in words[position + 3:end - 1] if word != ","]
        position = end + 1
        while words[position] != "endmodule":
            end = position
            depth = 0
            while depth or words[end] != ";":
                depth += NESTING.get(words[end], 0)
                end += 1
            self.statement(words[position:end])
            position = end + 1

    def statement(self, words):
        kind = words[0]
        if kind in ("input", "output", "wire"):
            rest = words[1:]
            bounds = None
            if rest[0] == "[":
                close = rest.index("]")
                msb, lsb = rest[1], rest[3]
                bounds = (int(msb), int(lsb))
                rest = rest[close + 1:]
            for name in (word for word in rest if word != ","):
                name = plain(name)
                if bounds or name not in self.ranges:
                    self.ranges[name] = bounds
                if kind == "input":
                    self.inputs.append(name)
                elif kind == "output":
                    self.outputs.append(name)
        elif kind == "assign":
            equal = words.index("=")
            self.assigns.append((words[1:equal], words[equal + 1:]))
        elif kind in ("reg", "always", "initial", "function", "task", "generate", "parameter", "localparam", "supply0", "supply1"):
            fail(f"a '{kind}' statement is not read")
        else:
            self.cells.append(Cell(words))

    def bit_list(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [(name, None)]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def bits(self, words):
        """Bits of an expression, most significant first: (name, index) or '0', '1', 'x'."""
        result, rest = self.expression(list(words))
        if rest:
            fail(f"cannot read {' '.join(words)}")
        return result

    def expression(self, words):
        if words[0] == "{":
            if len(words) > 2 and words[1].isdigit() and words[2] == "{":
                count = int(words[1])
                inner, rest = self.expression(words[2:])
                if rest[0] != "}":
                    fail("cannot read a replication")
                return inner * count, rest[1:]
            result = []
            rest = words[1:]
            while True:
                part, rest = self.expression(rest)
                result += part
                if rest[0] == "}":
                    return result, rest[1:]
                if rest[0] != ",":
                    fail("cannot read a concatenation")
                rest = rest[1:]
        match = CONSTANT.fullmatch(words[0])
        if match:
            return constant_bits(match), words[1:]
        if words[0].isdigit():
            return [str((int(words[0]) >> index) & 1) for index in reversed(range(32))], words[1:]
        name = plain(words[0])
        if name not in self.ranges:
            fail(f"undeclared net {name}")
        if len(words) > 1 and words[1] == "[":
            if words[3] == "]":
                return [(name, int(words[2]))], words[4:]
            if words[3] == ":" and words[5] == "]":
                high, low = int(words[2]), int(words[4])
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)], words[6:]
            fail(f"cannot read a select of {name}")
        return self.bit_list(name), words[1:]


def constant_bits(match):
    size, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    if base in "dD":
        if not digits.isdigit():
            fail(f"cannot read {match.group(0)}")
        value = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base.lower()]
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += "x" * per_digit
            else:
                value += bin(int(digit, 16))[2:].zfill(per_digit)
    size = int(size) if size else max(len(value), 32)
    value = value[-size:].rjust(size, "0" if value[0] in "01" else value[0])
    return list(value)


class Cell:
    def __init__(self, words):
        self.type = plain(words[0])
        position = 1
        self.parameters = []
        if words[1] == "#":
            depth = 0
            position = 2
            while True:
                depth += NESTING.get(words[position], 0)
                position += 1
                if not depth:
                    break
            self.parameters = words[2:position]
        self.name = plain(words[position])
        self.pins = {}
        body = words[position + 2:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != ".":
                fail(f"cell {self.name}: connections by position are not read")
            pin = body[index + 1]
            depth = 0
            start = index + 3
            end = start
            while depth or body[end] != ")":
                depth += NESTING.get(body[end], 0)
                end += 1
            if end > start:
                self.pins[pin] = body[start:end]
            index = end + 1


def bit_text(bit):
    if bit in ("0", "1", "x"):
        return f"1'b{bit}"
    name, index = bit
    return name_text(escaped(name)) if index is None else f"{name_text(escaped(name))}[{index}]"


def words_text(words):
    return " ".join(name_text(word) if word.startswith("\\") else word for word in words)


# LIBERTY
class Library:
    def __init__(self, paths, wanted):
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)]
            for number, (start, name) in enumerate(starts):
                if name in wanted and name not in self.cells:
                    end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
                    self.cells[name] = LibertyCell(name, text[start:end])
        missing = sorted(set(wanted) - set(self.cells))
        if missing:
            fail(f"no library has {', '.join(missing[:5])}")


class LibertyCell:
    def __init__(self, name, text):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.gate_pins = {}
        self.state = None
        self.controls = False
        self.sequential = bool(re.search(r"\b(latch|statetable|ff_bank|latch_bank)\s*\(", text))
        self.gate = bool(re.search(r"\bclock_gating_integrated_cell\s*:", text))
        pins = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text))
        for number, match in enumerate(pins):
            chunk = text[match.end():pins[number + 1].start() if number + 1 < len(pins) else len(text)]
            chunk = re.split(r"\b(ff|latch|statetable)\s*\(", chunk)[0]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', chunk)
            if not direction or direction.group(1) == "internal":
                continue
            pin = match.group(2)
            self.directions[pin] = direction.group(1)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
            if function:
                self.functions[pin] = parse_function(function.group(1))
            for role in ("clock", "enable", "test"):
                if re.search(rf"\bclock_gate_{role}_pin\s*:\s*true", chunk):
                    self.gate_pins[role] = pin
        flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text)
        if flop:
            self.sequential = True
            group = flop.group(3)
            self.controls = bool(re.search(r"\b(clear|preset)\s*:", group))
            next_state = re.search(r'\bnext_state\s*:\s*"([^"]*)"', group)
            self.state = (flop.group(1), flop.group(2), parse_function(next_state.group(1)))
        self.box = not self.sequential and not self.gate and not self.functions or "three_state" in text

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def parse_function(text):
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|\S", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    # Inversion binds first, then XOR, then AND, then OR.
    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!") or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            node = ("not", unary())
        elif peek() == "(":
            take()
            node = either()
            if take() != ")":
                fail(f"cannot read the function {text}")
        elif peek() in ("0", "1"):
            node = ("const", int(take()))
        elif peek() is not None and re.match(r"\w", peek()):
            node = ("var", take())
        else:
            fail(f"cannot read the function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = either()
    if peek() is not None:
        fail(f"cannot read the function {text}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(part) for part in node[1:]))


def verilog(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"(~{verilog(node[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1], names)} {operator} {verilog(node[2], names)})"


def register_of(instance):
    """RTL register bit that a flip-flop of the netlist holds, from its name."""
    match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?(\$[^$]*)?", instance)
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def parse_bits(text):
    low, high = (int(part) for part in text.split(":"))
    return min(low, high), max(low, high)


# REFERENCE
def cut_reference(args):
    with open(args.reference) as handle:
        module = Module(handle.read(), args.top)
    library_types = {cell.type for cell in module.cells if not cell.type.startswith("$")}
    library = Library(args.lib, library_types)
    low, high = parse_bits(args.bits)

    removed = []
    kept = []
    for cell in module.cells:
        if cell.type == "$dff":
            removed.append(cell)
        elif cell.type.startswith("$"):
            if re.search(r"dff|latch|^\$(sr|ff|fsm|mem.*|_.*)$", cell.type):
                fail(f"{cell.name}: the cell {cell.type} is not cut")
            kept.append(cell)
        elif library.cells[cell.type].sequential or library.cells[cell.type].gate or library.cells[cell.type].box:
            removed.append(cell)
        else:
            kept.append(cell)

    # Nets driven by removed cells become inputs, whole wires only.
    driven = {}
    for cell in removed:
        outputs = ["Q"] if cell.type == "$dff" else library.cells[cell.type].outputs()
        for pin in outputs:
            if pin not in cell.pins:
                continue
            for bit in module.bits(cell.pins[pin]):
                if bit in ("0", "1", "x") or bit in driven:
                    fail(f"{cell.name}.{pin} drives a constant or a net that is driven twice")
                driven[bit] = (cell.name, pin)
    cut = sorted({bit[0] for bit in driven})
    for name in cut:
        loose = [bit for bit in module.bit_list(name) if bit not in driven]
        if loose:
            fail(f"{name} is only partly driven by registers and boxes, such as {bit_text(loose[0])}")
        if name in module.inputs or name in module.outputs:
            fail(f"{name} is a port and is driven by a register")

    # The point register and its clock gate
    aliases = {}
    for left, right in module.assigns:
        for target, source in zip(module.bits(left), module.bits(right)):
            aliases[target] = source
    registers = {}
    for cell in removed:
        if cell.type == "$dff":
            for offset, bit in enumerate(module.bits(cell.pins["Q"])):
                registers[bit] = (cell, offset)
    next_state = {}
    clocks = set()
    for index in range(low, high + 1):
        bit = (args.register, index) if module.ranges.get(args.register) else (args.register, None)
        if bit not in registers:
            fail(f"no register holds {bit_text(bit)}")
        cell, offset = registers[bit]
        next_state[index] = module.bits(cell.pins["D"])[offset]
        clocks.add(tuple(module.bits(cell.pins["CLK"])))
    if len(clocks) != 1:
        fail(f"the bits of {args.register} have several clocks")
    clock = clocks.pop()[0]
    while clock in aliases:
        clock = aliases[clock]
    gate = None
    gate_pins = {}
    if clock in driven:
        gate, _ = driven[clock]
        gate_cell = next(cell for cell in removed if cell.name == gate)
        if gate_cell.type == "$dff" or not library.cells[gate_cell.type].gate:
            fail(f"the clock of {args.register} comes from {gate}, which is not a clock gate")
        roles = library.cells[gate_cell.type].gate_pins
        for role in ("enable", "test", "clock"):
            if role in roles and roles[role] in gate_cell.pins:
                gate_pins[role] = module.bits(gate_cell.pins[roles[role]])[0]

    # WRITE
    inputs = [name for name in module.header if name in module.inputs] + cut
    outputs = ["next_state"] + [f"gate_{role}" for role in gate_pins]
    header = inputs + ["next_state_scan_in"] + outputs
    lines = [f"module {name_text(escaped(args.top))}({', '.join(name_text(escaped(name)) for name in header)});"]
    for name in inputs:
        bounds = module.ranges.get(name)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        lines.append(f"  input {width}{name_text(escaped(name))};")
    lines.append(f"  input [{high}:{low}] next_state_scan_in;")
    lines.append(f"  output [{high}:{low}] next_state;")
    for role in gate_pins:
        lines.append(f"  output gate_{role};")
    for name, bounds in module.ranges.items():
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        lines.append(f"  wire {width}{name_text(escaped(name))};")
    for left, right in module.assigns:
        lines.append(f"  assign {words_text(left)} = {words_text(right)};")
    for cell in kept:
        parameters = f" #{words_text(cell.parameters)}" if cell.parameters else ""
        connections = ", ".join(f".{pin}({words_text(words)})" for pin, words in cell.pins.items())
        lines.append(f"  {name_text(escaped(cell.type))}{parameters} {name_text(escaped(cell.name))} ({connections});")
    for index in range(low, high + 1):
        lines.append(f"  assign next_state[{index}] = {bit_text(next_state[index])};")
    for role, bit in gate_pins.items():
        lines.append(f"  assign gate_{role} = {bit_text(bit)};")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    manifest = {
        "top": args.top,
        "register": args.register,
        "bits": [low, high],
        "gate": gate,
        "gate_roles": list(gate_pins),
        "inputs": [[name, module.ranges.get(name)] for name in inputs],
        "cut": cut,
    }
    with open(args.manifest, "w") as handle:
        json.dump(manifest, handle, indent=1)
    print(f"reference: {len(removed)} registers and boxes cut, {len(cut)} nets made inputs, "
          f"points {args.register}[{low}..{high}], clock gate {gate or 'none'}")


# NETLIST
def cut_netlist(args):
    with open(args.manifest) as handle:
        manifest = json.load(handle)
    with open(args.netlist) as handle:
        module = Module(handle.read(), manifest["top"])
    library = Library(args.lib, {cell.type for cell in module.cells})
    low, high = manifest["bits"]
    register = manifest["register"]
    ports = {name: bounds for name, bounds in manifest["inputs"]}
    cut = set(manifest["cut"])
    if module.assigns:
        fail("assign statements in the netlist are not read")

    cells = {cell.name: cell for cell in module.cells}
    driver = {}
    for cell in module.cells:
        kind = library.cells[cell.type]
        for pin in kind.outputs():
            if pin in cell.pins:
                for bit in module.bits(cell.pins[pin]):
                    if bit in driver:
                        fail(f"{bit_text(bit)} has two drivers")
                    driver[bit] = (cell.name, pin)
    for name in module.inputs:
        for bit in module.bit_list(name):
            driver[bit] = None

    # Flip-flops of the points
    flops = {}
    for cell in module.cells:
        name, index = register_of(cell.name)
        if name == register and index is not None and low <= index <= high:
            if index in flops:
                fail(f"two flip-flops hold {register}[{index}]: {flops[index].name}, {cell.name}")
            flops[index] = cell
    missing = [index for index in range(low, high + 1) if index not in flops]
    if missing:
        fail(f"no flip-flop holds {register}[{missing[0]}]")

    def polarity(kind):
        """1 where the state of the cell is the complement of the register bit."""
        next_state = kind.state[2]
        data = "D"
        if data not in variables(next_state):
            fail(f"{kind.name}: no pin D in the next state")
        others = sorted(variables(next_state) - {data})
        scan = [pin for pin in others if pin in ("SE", "SCE", "TE")]
        results = set()
        for values in itertools.product((0, 1), repeat=len(others) + 1):
            assignment = dict(zip([data] + others, values))
            if any(assignment[pin] for pin in scan):
                continue
            result = evaluate(next_state, assignment)
            results.add(result == assignment[data])
        if len(results) != 1:
            fail(f"{kind.name}: the next state is neither D nor its complement with scan off")
        return 0 if results.pop() else 1

    # CONE
    nets = {}
    declared = []
    body = []
    leaves = {}
    inputs_reached = set()
    included = set()

    def net(bit):
        if bit in ("0", "1", "x"):
            return f"1'b{bit}"
        if bit in nets:
            return nets[bit]
        source = driver.get(bit, "undriven")
        if source == "undriven":
            fail(f"{bit_text(bit)} has no driver")
        if source is None:
            name, index = bit
            bounds = ports.get(name, "absent")
            if bounds == "absent" or (bounds is None) != (index is None):
                fail(f"input {bit_text(bit)} is not an input of the reference")
            nets[bit] = bit_text(bit)
            inputs_reached.add(name)
            return nets[bit]
        wire = f"n{len(nets) + 1}"
        nets[bit] = wire
        declared.append(wire)
        cell = cells[source[0]]
        kind = library.cells[cell.type]
        if kind.state:
            name, index = register_of(cell.name)
            if name not in cut:
                fail(f"flip-flop {cell.name} holds {name}, which the reference does not cut")
            bounds = ports[name]
            if (bounds is None) != (index is None):
                fail(f"flip-flop {cell.name} does not fit the width of {name}")
            if bounds and not min(bounds) <= index <= max(bounds):
                fail(f"flip-flop {cell.name} lies outside {name}")
            state, complement, _ = kind.state
            value = bit_text((name, index))
            inverted = polarity(kind)
            values = {state: f"(~{value})" if inverted else value, complement: value if inverted else f"(~{value})"}
            function = kind.functions.get(source[1])
            if function is None or not variables(function) <= set(values):
                fail(f"{cell.type}.{source[1]} is not read from the state alone")
            body.append(f"  assign {wire} = {verilog(function, values)};")
            leaves[f"{name}[{index}]" if index is not None else name] = cell.name
            return wire
        if kind.sequential or kind.gate or kind.box:
            fail(f"{bit_text(bit)} comes from {cell.name} ({cell.type}), which is neither logic nor a flip-flop")
        if cell.name not in included:
            included.add(cell.name)
            connections = []
            for pin, words in cell.pins.items():
                bits = module.bits(words)
                if len(bits) != 1:
                    fail(f"{cell.name}.{pin} is not one bit")
                if kind.directions.get(pin) == "output":
                    continue
                connections.append(f".{pin}({net(bits[0])})")
            for pin in kind.outputs():
                if pin in cell.pins:
                    out = module.bits(cell.pins[pin])[0]
                    if out not in nets:
                        nets[out] = f"n{len(nets) + 1}"
                        declared.append(nets[out])
                    connections.append(f".{pin}({nets[out]})")
            body.append(f"  {cell.type} {name_text(escaped(cell.name))} ({', '.join(connections)});")
        return wire

    def pin_bit(cell, pin):
        if pin not in cell.pins:
            fail(f"{cell.name} has no connection on {pin}")
        return module.bits(cell.pins[pin])[0]

    sys.setrecursionlimit(100000)
    points = []
    gates = set()
    for index in range(low, high + 1):
        cell = flops[index]
        kind = library.cells[cell.type]
        if not kind.state or kind.controls:
            fail(f"{cell.name} ({cell.type}) is not a flip-flop without clear and preset")
        next_state = kind.state[2]
        names = {}
        for pin in variables(next_state):
            names[pin] = f"next_state_scan_in[{index}]" if pin in ("SI", "SCD", "TI") else net(pin_bit(cell, pin))
        value = verilog(next_state, names)
        points.append(f"  assign next_state[{index}] = {f'~({value})' if polarity(kind) else value};")

        # The clock runs through buffers and an even count of inverters from the gate.
        bit = pin_bit(cell, "CLK")
        inversions = 0
        while True:
            source = driver.get(bit, "undriven")
            if source == "undriven":
                fail(f"the clock of {cell.name} has no driver")
            if source is None:
                gates.add((None, inversions % 2))
                break
            through = cells[source[0]]
            through_kind = library.cells[through.type]
            if through_kind.gate:
                gates.add((through.name, inversions % 2))
                break
            function = through_kind.functions.get(source[1])
            inputs = [pin for pin, direction in through_kind.directions.items() if direction == "input"]
            if function is None or len(inputs) != 1 or function not in (("var", inputs[0]), ("not", ("var", inputs[0]))):
                fail(f"the clock of {cell.name} passes {through.name} ({through.type}), which is no buffer")
            inversions += function[0] == "not"
            bit = pin_bit(through, inputs[0])
    if len(gates) != 1:
        fail(f"the clocks of {register}[{low}..{high}] come from several places: {sorted(map(str, gates))}")
    gate, odd = gates.pop()
    if odd:
        fail(f"the clock of {register} is inverted on its way from {gate}")
    if gate != manifest["gate"]:
        fail(f"the clock of {register} comes from {gate}, in the reference from {manifest['gate']}")
    if gate:
        gate_cell = cells[gate]
        roles = library.cells[gate_cell.type].gate_pins
        for role in manifest["gate_roles"]:
            if role not in roles:
                fail(f"{gate} ({gate_cell.type}) has no {role} pin")
            points.append(f"  assign gate_{role} = {net(pin_bit(gate_cell, roles[role]))};")

    # WRITE
    inputs = [name for name, _ in manifest["inputs"]]
    outputs = ["next_state"] + [f"gate_{role}" for role in manifest["gate_roles"]]
    header = inputs + ["next_state_scan_in"] + outputs
    lines = [f"module {name_text(escaped(manifest['top']))}({', '.join(name_text(escaped(name)) for name in header)});"]
    for name, bounds in manifest["inputs"]:
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        lines.append(f"  input {width}{name_text(escaped(name))};")
    lines.append(f"  input [{high}:{low}] next_state_scan_in;")
    lines.append(f"  output [{high}:{low}] next_state;")
    for role in manifest["gate_roles"]:
        lines.append(f"  output gate_{role};")
    lines += [f"  wire {wire};" for wire in declared]
    lines += body + points
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.leaves, "w") as handle:
        for name in sorted(leaves):
            handle.write(f"{name}\t{leaves[name]}\n")
        for name in sorted(inputs_reached):
            handle.write(f"{name}\tinput\n")
    print(f"netlist: {len(included)} cells in the cones of {register}[{low}..{high}] and of the gate {gate or 'none'}, "
          f"{len(leaves)} register bits and {len(inputs_reached)} inputs at their leaves")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    reference = commands.add_parser("reference")
    reference.add_argument("reference")
    reference.add_argument("--top", required=True)
    reference.add_argument("--register", required=True)
    reference.add_argument("--bits", required=True)
    reference.add_argument("--lib", action="append", default=[])
    reference.add_argument("--output", required=True)
    reference.add_argument("--manifest", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("netlist")
    netlist.add_argument("--manifest", required=True)
    netlist.add_argument("--lib", action="append", default=[])
    netlist.add_argument("--output", required=True)
    netlist.add_argument("--leaves", required=True)
    args = parser.parse_args()
    cut_reference(args) if args.command == "reference" else cut_netlist(args)


if __name__ == "__main__":
    main()
