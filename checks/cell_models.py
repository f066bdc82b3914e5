#!/usr/bin/env python3
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_data import INSTANCE, open_text  # noqa: E402

KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule', 'supply0', 'supply1'}


def used_cells(netlists):
    cells = set()
    for netlist in netlists:
        with open(netlist) as text:
            for line in text:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    cells.add(match.group(1))
    return cells


def read_liberty(paths, wanted):
    """Cell name -> {'pins': {name: {attribute: value}}, 'ff': {...}, 'gate': kind} for the wanted cells."""
    cells = {}
    for path in paths:
        with open_text(path) as text:
            depth = 0
            cell = None
            group = None
            group_depth = 0
            for line in text:
                stripped = line.strip()
                header = re.match(r'(cell|pin|ff|latch|statetable|bus)\s*\(([^)]*)\)\s*\{', stripped)
                if header:
                    kind, name = header.group(1), header.group(2).strip().strip('"')
                    if kind == 'cell':
                        cell = None
                        if name in wanted:
                            cell = cells.setdefault(name, {'pins': {}, 'ff': None, 'latch': False, 'gate': None,
                                                           'macro': False})
                    elif cell is not None and group is None:
                        if kind == 'pin':
                            group = cell['pins'].setdefault(name, {})
                        elif kind == 'ff':
                            cell['ff'] = group = {'states': name}
                        elif kind == 'latch':
                            cell['latch'] = True
                            group = {}
                        elif kind == 'bus':
                            cell['macro'] = True
                            group = {}
                        else:
                            group = {}
                        group_depth = depth + 1
                elif cell is not None:
                    attribute = re.match(r'([a-z_]+)\s*:\s*"?([^";]*)"?\s*;', stripped)
                    if attribute and group is not None and depth == group_depth:
                        group[attribute.group(1)] = attribute.group(2).strip()
                    elif attribute and group is None and attribute.group(1) == 'clock_gating_integrated_cell':
                        cell['gate'] = attribute.group(2).strip()
                depth += line.count('{') - line.count('}')
                if group is not None and depth < group_depth:
                    group = None
                if depth <= 1:
                    cell = None
    return cells


def expression(function):
    if function in ('0', '1'):
        return "1'b" + function
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    if re.search(r"[^A-Za-z0-9_~&|^() ]", text):
        raise ValueError('function %r' % function)
    return text


def module(name, cell):
    pins = cell['pins']
    inputs = [pin for pin, attributes in pins.items() if attributes.get('direction') == 'input']
    outputs = [pin for pin, attributes in pins.items() if attributes.get('direction') == 'output']
    lines = ['module %s (%s);' % (name, ', '.join(outputs + inputs))]
    lines += ['  input %s;' % pin for pin in inputs]
    lines += ['  output %s;' % pin for pin in outputs]
    if cell['gate'] == 'latch_posedge_precontrol':
        clock = [pin for pin in inputs if pins[pin].get('clock_gate_clock_pin') == 'true']
        enables = [pin for pin in inputs if pins[pin].get('clock_gate_enable_pin') == 'true'
                   or pins[pin].get('clock_gate_test_pin') == 'true']
        gated = [pin for pin in outputs if pins[pin].get('clock_gate_out_pin') == 'true']
        if len(clock) != 1 or not enables or len(gated) != 1:
            raise ValueError('clock gate pins')
        lines += ['  reg enable;',
                  '  always @(%s or %s)' % (clock[0], ' or '.join(enables)),
                  '    if (!%s) enable = %s;' % (clock[0], ' | '.join(enables)),
                  '  assign %s = %s & enable;' % (gated[0], clock[0])]
    elif cell['gate'] or cell['latch']:
        raise ValueError('latch or clock gate of kind %s' % cell['gate'])
    else:
        states = []
        if cell['ff']:
            states = [state.strip() for state in cell['ff']['states'].split(',')]
            clocked_on = cell['ff'].get('clocked_on', '')
            extra = set(cell['ff']) - {'states', 'clocked_on', 'next_state', 'power_down_function'}
            if not re.fullmatch(r'[A-Za-z0-9_]+', clocked_on) or extra:
                raise ValueError('flop with %s' % ', '.join(sorted(cell['ff'])))
            lines += ['  reg %s;' % states[0],
                      '  wire %s = ~%s;' % (states[1], states[0]) if len(states) > 1 else '',
                      '  always @(posedge %s) %s <= %s;' % (clocked_on, states[0],
                                                           expression(cell['ff']['next_state']))]
        for pin in outputs:
            function = pins[pin].get('function')
            if function is None:
                raise ValueError('output %s without a function' % pin)
            lines.append('  assign %s = %s;' % (pin, function if function in states else expression(function)))
    lines.append('endmodule')
    return '\n'.join(line for line in lines if line) + '\n'


def main():
    if '--' not in sys.argv or sys.argv.index('--') < 3:
        print('usage: cell_models.py OUTPUT.v NETLIST... -- LIBERTY...', file=sys.stderr)
        return 2
    split = sys.argv.index('--')
    output, netlists, liberties = sys.argv[1], sys.argv[2:split], sys.argv[split + 1:]
    # Macros, found by their buses, are left to their own models, as are cells that no Liberty file holds.
    wanted = used_cells(netlists)
    cells = {name: cell for name, cell in read_liberty(liberties, wanted).items() if not cell['macro']}
    # Tap, fill and decap cells have no function; a netlist that lists them gets empty modules.
    physical = sorted(cell for cell in wanted - set(cells) if re.match(r'(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_', cell))
    failed = 0
    with open(output, 'w') as models:
        models.write('`timescale 1ns/1ps\n')
        for name in physical:
            models.write('module %s;\nendmodule\n' % name)
        for name in sorted(cells):
            try:
                models.write(module(name, cells[name]))
            except ValueError as problem:
                print('no model for %s: %s' % (name, problem), file=sys.stderr)
                failed += 1
    print('%d cell models written to %s, %d used cells left to other models' %
          (len(cells) - failed + len(physical), output, len(wanted - set(cells)) - len(physical)))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
