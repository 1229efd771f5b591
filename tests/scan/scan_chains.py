#!/usr/bin/env python3
import argparse
import json
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;', re.M)
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule'}


def evaluate(function, values):
    python = re.sub(r'[A-Za-z_]\w*', lambda match: f'values["{match.group(0)}"]', function)
    python = python.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ').replace('^', ' != ')
    return bool(eval(python, {}, {'values': values}))


def variables(function):
    return sorted(set(re.findall(r'[A-Za-z_]\w*', function)))


class Netlist:
    def __init__(self, text, cells):
        self.cells = cells
        self.inputs = set()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f'{name}[{bit}]' for bit in range(int(low), int(high) + 1)]
            self.ports[name] = int(high) + 1 if high else 1
            if direction == 'input':
                self.inputs.update(bits)
        self.assigns = {left.strip(): right.strip() for left, right in ASSIGN.findall(text)}
        self.instances = {}
        self.driver = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in KEYWORDS:
                continue
            name = name.strip()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if cell in cells and cells[cell]['pins'].get(pin, {}).get('direction') == 'output':
                    self.driver[net] = (name, pin)

    def source(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def clock_root(self, net):
        # Back through buffers, inverters and clock gates to a port.
        for _ in range(1000):
            net = self.source(net)
            if net in self.inputs or net not in self.driver:
                return net
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            description = self.cells[cell]
            if description.get('clock_gating_integrated_cell'):
                clock = next(p for p, a in description['pins'].items() if 'clock_gate_clock_pin' in a)
                net = pins[clock]
                continue
            function = description['pins'][pin].get('function', '')
            inputs = variables(function)
            if description['states'] or len(inputs) != 1:
                return f'{cell} {name}'
            net = pins[inputs[0]]
        return net


def step_back(netlist, name, output_pin):
    """Return (kind, input net, inverts) for one element on a chain."""
    cell, pins = netlist.instances[name]
    description = netlist.cells.get(cell)
    if description is None:
        raise ValueError(f'{name} ({cell}) is not a standard cell')
    function = description['pins'][output_pin].get('function', '')

    # SCAN FLOP
    # Polarity comes from the Liberty functions: next state with SE high, then the output.
    flops = [state for state in description['states'] if state['kind'] == 'ff']
    if flops and 'SI' in pins and 'SE' in pins:
        state = flops[0]
        stored, inverted = state['names']
        levels = []
        for scan_in in (False, True):
            values = {pin: False for pin in description['pins']}
            values.update(SE=True, SI=scan_in)
            held = evaluate(state['next_state'], values)
            levels.append(evaluate(function, {stored: held, inverted: not held}))
        if levels[0] == levels[1]:
            raise ValueError(f'{name} ({cell}) does not pass SI to {output_pin}')
        return 'flop', pins['SI'], levels[0], pins[state['clocked_on'].strip()]

    # LOCKUP LATCH
    latches = [state for state in description['states'] if state['kind'] == 'latch']
    if latches:
        state = latches[0]
        stored, inverted = state['names']
        data = state['data_in'].strip()
        inverts = evaluate(function, {stored: False, inverted: True})
        enable = variables(state['enable'])
        if len(enable) != 1 or not evaluate(state['enable'], {enable[0]: False}):
            raise ValueError(f'{name} ({cell}) is no lockup latch: it must be open while its clock is low')
        return 'latch', pins[data], inverts, pins[enable[0]]

    # BUFFER OR INVERTER
    inputs = variables(function)
    if len(inputs) == 1 and not description['states']:
        inverts = evaluate(function, {inputs[0]: False})
        return 'gate', pins[inputs[0]], inverts, None
    raise ValueError(f'{name} ({cell}) is not a scan element')


def trace(netlist, chain):
    net = netlist.source(f'scan_out[{chain}]')
    reader = f'scan_out[{chain}]'
    elements = []
    inverts = False
    seen = set()
    while net != f'scan_in[{chain}]':
        if net in netlist.inputs:
            raise ValueError(f'chain {chain} is broken: it starts at {net}, not at scan_in[{chain}]')
        if net not in netlist.driver:
            raise ValueError(f'chain {chain} is broken: {net} at {reader} has no driver')
        name, pin = netlist.driver[net]
        if name in seen:
            raise ValueError(f'chain {chain} loops through {name}')
        seen.add(name)
        kind, net, flips, clock = step_back(netlist, name, pin)
        inverts ^= flips
        if kind != 'gate':
            elements.append((kind, name, netlist.clock_root(clock) if clock else None))
        net = netlist.source(net)
        reader = name
    elements.reverse()
    return elements, inverts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--cells', required=True, help='JSON written with the cell models')
    parser.add_argument('--include', required=True, help='SystemVerilog include for the testbench')
    parser.add_argument('--order', required=True, help='chain order, one element a line')
    args = parser.parse_args()

    with open(args.netlist) as netlist_file:
        text = netlist_file.read()
    with open(args.cells) as cells_file:
        cells = json.load(cells_file)
    netlist = Netlist(text, cells)
    chains = netlist.ports.get('scan_in', 0)
    if not chains or netlist.ports.get('scan_out') != chains:
        sys.exit('scan chains: scan_in and scan_out ports missing or of different widths')

    lengths, inverted, rows, order, errors = [], [], [], [], []
    for chain in range(chains):
        try:
            elements, inverts = trace(netlist, chain)
        except ValueError as error:
            message = str(error)
            errors.append(message if message.startswith('chain') else f'chain {chain}: {message}')
            continue

        # Every change of clock tree between two flops needs a lockup latch, which
        # runs on the tree of the flop before it.
        flops = [element for element in elements if element[0] == 'flop']
        previous = None
        for kind, name, clock in elements:
            if kind == 'latch':
                if previous is not None and clock != previous:
                    errors.append(f'chain {chain}: lockup {name} on {clock} follows a flop on {previous}')
                previous = None
            elif previous is not None and clock != previous:
                errors.append(f'chain {chain}: {name} on {clock} follows a flop on {previous} '
                              'without a lockup latch')
            if kind == 'flop':
                previous = clock
        trees = []
        for kind, name, clock in flops:
            if not trees or trees[-1][0] != clock:
                trees.append([clock, 0])
            trees[-1][1] += 1
        lengths.append(len(flops))
        inverted.append(int(inverts))
        rows.append((chain, len(flops), len(elements) - len(flops), 'yes' if inverts else 'no',
                     ', '.join(f'{clock} {count}' for clock, count in trees)))
        order += [f'{chain} {kind} {name} {clock or ""}'.rstrip() for kind, name, clock in elements]

    if errors:
        for error in errors:
            print(f'scan chains: {error}')
        sys.exit(1)

    with open(args.include, 'w') as include:
        include.write(f'localparam int CHAINS = {chains};\n')
        include.write('localparam int CHAIN_LENGTH [CHAINS] = \'{' + ', '.join(map(str, lengths)) + '};\n')
        include.write('localparam bit CHAIN_INVERTS [CHAINS] = \'{' + ', '.join(map(str, inverted)) + '};\n')
    with open(args.order, 'w') as order_file:
        order_file.write('\n'.join(order) + '\n')

    print(f'{"chain":>5} {"flops":>5} {"lockups":>7} {"inverts":>7}  clock trees in order')
    for row in rows:
        print(f'{row[0]:>5} {row[1]:>5} {row[2]:>7} {row[3]:>7}  {row[4]}')
    print(f'scan chains: {chains} chains, {sum(lengths)} flops')


if __name__ == '__main__':
    main()
