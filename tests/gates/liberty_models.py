#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(', re.M)
LIBERTY_TOKEN = re.compile(r'\s*([A-Za-z_]\w*|[()!*+^&|]|[01])')

CELL_ATTRIBUTES = {'clock_gating_integrated_cell'}
PIN_ATTRIBUTES = {'direction', 'function', 'state_function', 'clock_gate_clock_pin',
                  'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'}
STATE_ATTRIBUTES = {'clocked_on', 'next_state', 'enable', 'data_in', 'clear', 'preset'}


def open_liberty(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        with open_liberty(path) as liberty:
            depth = 0
            cell = None
            cell_depth = 0
            group = None
            skip_depth = None
            for line in liberty:
                opened = line.count('{')
                closed = line.count('}')

                # SKIP UNWANTED CELLS
                if skip_depth is not None:
                    depth += opened - closed
                    if depth <= skip_depth:
                        skip_depth = None
                    continue

                header = GROUP.match(line)
                if header and header.group(1) == 'cell':
                    name = header.group(2).strip().strip('"')
                    if name in wanted and name not in cells:
                        cell = {'pins': {}, 'states': []}
                        cells[name] = cell
                        cell_depth = depth + 1
                    else:
                        skip_depth = depth
                    depth += opened - closed
                    continue

                if cell is not None:
                    if header and depth == cell_depth:
                        kind, arguments = header.group(1), header.group(2)
                        if kind == 'pin':
                            group = cell['pins'].setdefault(arguments.strip().strip('"'), {})
                        elif kind in ('ff', 'latch'):
                            names = [name.strip().strip('"') for name in arguments.split(',')]
                            group = {'kind': kind, 'names': names}
                            cell['states'].append(group)
                        else:
                            group = {}
                    else:
                        attribute = ATTRIBUTE.match(line)
                        if attribute:
                            key, value = attribute.group(1), attribute.group(2).strip()
                            if depth == cell_depth and key in CELL_ATTRIBUTES:
                                cell[key] = value
                            elif depth == cell_depth + 1 and group is not None and (
                                    key in PIN_ATTRIBUTES or key in STATE_ATTRIBUTES):
                                group[key] = value
                depth += opened - closed
                if cell is not None and depth < cell_depth:
                    cell = None
    return cells


def verilog_expression(function):
    tokens = LIBERTY_TOKEN.findall(function)
    if ''.join(tokens) != re.sub(r'\s', '', function):
        raise ValueError(f'unexpected function text: {function}')
    mapping = {'!': '~', '*': '&', '+': '|', '0': "1'b0", '1': "1'b1"}
    return ' '.join(mapping.get(token, token) for token in tokens)


def signal_pins(cell, direction):
    return sorted(name for name, pin in cell['pins'].items() if pin.get('direction') == direction)


def write_cell(name, cell, delay):
    inputs = signal_pins(cell, 'input')
    outputs = signal_pins(cell, 'output')
    lines = [f'module {name} (' + ', '.join(inputs + outputs) + ');']
    lines += [f'  input {pin};' for pin in inputs]
    lines += [f'  output {pin};' for pin in outputs]

    # CLOCK GATE
    # Liberty describes the gate's latch as a state table, so the model is written
    # from the roles of its pins instead.
    gate = cell.get('clock_gating_integrated_cell')
    if gate:
        if gate != 'latch_posedge_precontrol':
            raise ValueError(f'{name}: clock gate type {gate}')
        role = {key: pin for pin, attributes in cell['pins'].items()
                for key in attributes if key.startswith('clock_gate_')}
        clock = role['clock_gate_clock_pin']
        enables = [role['clock_gate_enable_pin']] + (
            [role['clock_gate_test_pin']] if 'clock_gate_test_pin' in role else [])
        lines += ['  reg enable_latch;',
                  f'  always @(*) if (!{clock}) enable_latch = ' + ' | '.join(enables) + ';',
                  f'  assign {role["clock_gate_out_pin"]} = {clock} & enable_latch;',
                  'endmodule', '']
        return lines

    # STATE ELEMENTS
    # Flops switch a little after their clock edge, so that clock buffers and
    # gates, which switch in zero time, have settled before any flop output moves.
    for state in cell['states']:
        if 'clear' in state or 'preset' in state:
            raise ValueError(f'{name}: asynchronous clear or preset is not modelled')
        stored, inverted = state['names']
        lines.append(f'  reg {stored};')
        if any(inverted in re.findall(r'\w+', pin.get('function', '')) for pin in cell['pins'].values()):
            lines.append(f'  wire {inverted} = ~{stored};')
        if state['kind'] == 'ff':
            clock = state['clocked_on'].replace(' ', '')
            edge = f'negedge {clock[1:]}' if clock.startswith('!') else f'posedge {clock}'
            lines.append(f'  always @({edge}) {stored} <= #{delay} {verilog_expression(state["next_state"])};')
        else:
            enable = verilog_expression(state['enable'])
            lines.append(f'  always @(*) if ({enable}) {stored} = {verilog_expression(state["data_in"])};')

    # OUTPUTS
    for pin in outputs:
        function = cell['pins'][pin].get('function') or cell['pins'][pin].get('state_function')
        if function is None:
            raise ValueError(f'{name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {verilog_expression(function)};')
    lines += ['endmodule', '']
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--exclude', nargs='*', default=[], help='cells modelled elsewhere')
    parser.add_argument('--delay', type=int, default=1, help='clock to output of the flops in ps')
    parser.add_argument('--verilog', required=True)
    parser.add_argument('--json', required=True)
    parser.add_argument('liberty', nargs='+')
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    used = {match.group(1) for match in INSTANCE.finditer(text)}
    used -= {'module', 'input', 'output', 'wire', 'assign', 'endmodule', 'inout', 'reg'}
    used -= set(args.exclude)

    cells = read_cells(args.liberty, used)
    missing = sorted(used - set(cells))

    out = ['`timescale 1ps/1ps', '']
    for name in sorted(cells):
        out += write_cell(name, cells[name], args.delay)

    # PHYSICAL CELLS
    # Fillers, taps and decaps have no Liberty view and no signal pins.
    bad = []
    for name in missing:
        connected = re.search(rf'^\s*{name}\s+\S+\s*\(\s*\.', text, re.M)
        if connected:
            bad.append(name)
        else:
            out += [f'module {name} ();', 'endmodule', '']
    if bad:
        sys.exit('no Liberty function for: ' + ' '.join(bad))

    with open(args.verilog, 'w') as verilog:
        verilog.write('\n'.join(out))
    with open(args.json, 'w') as description:
        json.dump(cells, description, indent=1, sort_keys=True)
    print(f'{len(cells)} cell models, {len(missing)} physical cells')


if __name__ == '__main__':
    main()
