#!/usr/bin/env python3
"""Write measured clock-to-output arcs into a block's Liberty view.

Usage: block_view.py MODEL ARRIVALS VIEW

MODEL is write_timing_model's view, ARRIVALS the arrivals and slews that
block_view.tcl measured at each load index, and VIEW the view to write.
Each output's clock arc gets the latest arrivals, and a second arc from the
same clock pin gets the earliest.
"""

import re
import sys

TABLE = re.compile(r'(cell_rise|rise_transition|cell_fall|fall_transition)\((\w+)\)\s*\{\s*'
                   r'index_1\("([^"]*)"\);\s*values\("([^"]*)"\);\s*\}')
COLUMNS = {'cell_rise': ('rise', 0), 'rise_transition': ('rise', 1),
           'cell_fall': ('fall', 0), 'fall_transition': ('fall', 1)}


def fail(message):
    sys.exit(f'block_view: {message}')


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    fail('unbalanced braces in the model')


def read_arrivals(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith('loads '):
        fail(f'{path} does not begin with its loads')
    if not lines[-1].startswith('end '):
        fail(f'{path} ends early')
    loads = [f'{float(value):.5f}' for value in lines[0].split()[1:]]
    arrivals = {}
    for line in lines[1:-1]:
        fields = line.split()
        if len(fields) != 6:
            fail(f'unreadable line in {path}: {line}')
        port, rise_fall, min_max, load = fields[0], fields[1], fields[2], f'{float(fields[3]):.5f}'
        arrivals.setdefault((port, rise_fall, min_max), {})[load] = (float(fields[4]), float(fields[5]))
    return loads, arrivals


def timing_group(group, port, min_max, loads, arrivals):
    """The clock arc group with the measured values of one analysis."""
    def replace(match):
        name, template, index, _ = match.groups()
        rise_fall, column = COLUMNS[name]
        measured = arrivals.get((port, rise_fall, min_max), {})
        writer_points = [float(value) for value in index.split(',')]
        points = [load for load in loads if writer_points[0] - 1e-4 <= float(load) <= writer_points[-1] + 1e-4]
        missing = [load for load in points if load not in measured]
        if missing:
            fail(f'no {min_max} {rise_fall} arrival for {port} at {missing[0]} fF')
        values = ','.join(f'{measured[load][column]:.5f}' for load in points)
        return (f'{name}({template}) {{\n          index_1("{", ".join(points)}");\n'
                f'          values("{values}");\n        }}')

    rewritten, count = TABLE.subn(replace, group)
    if count != 4:
        fail(f'{port} has {count} clock arc tables, not 4')
    return rewritten


def main():
    if len(sys.argv) != 4:
        fail('usage: block_view.py MODEL ARRIVALS VIEW')
    model_path, arrivals_path, view_path = sys.argv[1:]
    with open(model_path) as handle:
        text = handle.read()
    loads, arrivals = read_arrivals(arrivals_path)

    pieces = []
    position = 0
    outputs = 0
    kept = []
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if match.start() < position:
            continue
        port = match.group(1)
        end = block_end(text, match.start())
        pin = text[match.start():end]
        if not re.search(r'direction\s*:\s*output\s*;', pin):
            continue
        groups = [(group.start(), block_end(pin, group.start())) for group in re.finditer(r'timing\(\)\s*\{', pin)]
        if not groups:
            continue
        clocked = [(start, stop) for start, stop in groups
                   if re.search(r'timing_type\s*:\s*rising_edge\s*;', pin[start:stop])]
        # The arrivals can't be told apart by clock, so an output with arcs
        # from two clocks keeps the writer's tables
        if len(clocked) != 1:
            if clocked:
                kept.append(port)
            continue
        start, stop = clocked[0]
        late = timing_group(pin[start:stop], port, 'max', loads, arrivals)
        early = timing_group(pin[start:stop], port, 'min', loads, arrivals)
        # OpenSTA reads only the first of two arcs with the same pins, role and
        # condition, so the earliest arc is conditioned on its clock pin. A clock
        # pin is never constant, so the arc is live in every mode.
        related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', early).group(1)
        early = re.sub(r'(timing_type\s*:\s*rising_edge\s*;)', rf'\1\n        when : "{related}";', early, count=1)
        indent = pin[pin.rfind('\n', 0, start) + 1:start]
        # The writer gives an output the capacitance of its own net, which the
        # top would add to its load once more: the measured arrivals hold it.
        head, count = re.subn(r'(?<![\w])capacitance\s*:\s*[-0-9.eE+]+\s*;', 'capacitance : 0.0000;', pin[:start], count=1)
        if count != 1:
            fail(f'{port} has no capacitance')
        pieces.append(text[position:match.start()])
        pieces.append(head + late + '\n' + indent + early + pin[stop:])
        position = end
        outputs += 1
    pieces.append(text[position:])

    measured = {port for port, _, _ in arrivals}
    if outputs + len(kept) != len(measured):
        fail(f'the model has {outputs + len(kept)} clocked outputs and {len(measured)} were measured')
    if kept:
        print(f'block_view: {len(kept)} outputs with arcs from two clocks keep the writer\'s tables: '
              + ' '.join(kept[:10]))
    with open(view_path, 'w') as handle:
        handle.write(''.join(pieces))
    print(f'block_view: {view_path}: {outputs} outputs with latest and earliest arcs at {len(loads)} loads')


if __name__ == '__main__':
    main()
