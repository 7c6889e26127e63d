#!/usr/bin/env python3
"""Write measured clock-to-output arcs into a block's Liberty view.

Usage: block_view.py MODEL ARRIVALS SLACKS VIEW

MODEL is write_timing_model's view, ARRIVALS the arrivals and slews that
block_view.tcl measured at each clock transition and load index, SLACKS the
inputs' times (the negated sum of budget and worst slack) at each clock and
input transition, and VIEW the view to write. Each output's clock arc gets
the latest arrivals, and a second arc from the same clock pin gets the
earliest, as tables of the clock's transition and the load. Each input's
setup and hold constraints become tables of its own transition and the
clock's.
"""

import re
import sys

TABLE = re.compile(r'(cell_rise|rise_transition|cell_fall|fall_transition)\((\w+)\)\s*\{\s*'
                   r'index_1\("([^"]*)"\);\s*values\("([^"]*)"\);\s*\}')
COLUMNS = {'cell_rise': ('rise', 0), 'rise_transition': ('rise', 1),
           'cell_fall': ('fall', 0), 'fall_transition': ('fall', 1)}
CONSTRAINT = re.compile(r'(rise|fall)_constraint\(scalar\)\s*\{\s*values\("([^"]*)"\);\s*\}')
CONSTRAINT_TYPES = {'setup_rising': 'max', 'hold_rising': 'min', 'setup_falling': 'max', 'hold_falling': 'min'}
CONSTRAINT_TEMPLATE = 'block_view_constraint'
OUTPUT_TEMPLATE = 'block_view_output'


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


def read_header(lines, path, names):
    """The index lists that open a measurement file, as formatted numbers."""
    if len(lines) < len(names) + 1 or not lines[-1].startswith('end '):
        fail(f'{path} is empty or ends early')
    indices = []
    for line, name in zip(lines, names):
        if not line.startswith(name + ' '):
            fail(f'{path} has no {name} line')
        indices.append([f'{float(value):.5f}' for value in line.split()[1:]])
    return indices


def read_arrivals(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    loads, clock_slews = read_header(lines, path, ['loads', 'clock_slews'])
    arrivals = {}
    for line in lines[2:-1]:
        fields = line.split()
        if len(fields) != 7:
            fail(f'unreadable line in {path}: {line}')
        port, rise_fall, min_max = fields[:3]
        clock_slew, load = f'{float(fields[3]):.5f}', f'{float(fields[4]):.5f}'
        arrivals.setdefault((port, rise_fall, min_max), {})[(clock_slew, load)] = (float(fields[5]), float(fields[6]))
    return loads, clock_slews, arrivals


def read_slacks(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    slews, clock_slews = read_header(lines, path, ['slews', 'clock_slews'])
    slacks = {}
    for line in lines[2:-1]:
        fields = line.split()
        if len(fields) != 6:
            fail(f'unreadable line in {path}: {line}')
        port, rise_fall, min_max = fields[:3]
        point = 'reference' if fields[3] == 'reference' else (f'{float(fields[3]):.5f}', f'{float(fields[4]):.5f}')
        try:
            value = float(fields[5])
        except ValueError:
            fail(f'unreadable time in {path}: {line}')
        slacks.setdefault((port, rise_fall, min_max), {})[point] = value
    return slews, clock_slews, slacks


def constraint_groups(pin, port, slews, clock_slews, slacks):
    """The pin's setup and hold groups as tables of its and the clock's transition, or None to keep the writer's."""
    groups = [(group.start(), block_end(pin, group.start())) for group in re.finditer(r'timing\(\)\s*\{', pin)]
    checks = []
    for start, stop in groups:
        kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', pin[start:stop])
        if kind and kind.group(1) in CONSTRAINT_TYPES:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', pin[start:stop])
            checks.append((start, stop, CONSTRAINT_TYPES[kind.group(1)], related.group(1) if related else None))
    if not checks:
        return None
    # The slacks can't be told apart by clock
    if len({related for _, _, _, related in checks}) != 1:
        return 'two clocks'

    # Each point is the writer's value, which has no variation and a clock
    # edge of 0, moved by the change in the measured time from the reference
    def table(match, min_max):
        rise_fall, value = match.group(1), float(match.group(2))
        measured = slacks.get((port, rise_fall, min_max), {})
        points = [(clock_slew, slew) for slew in slews for clock_slew in clock_slews]
        if 'reference' not in measured or any(point not in measured for point in points):
            raise LookupError
        base = measured['reference']
        rows = ', '.join('"' + ','.join(f'{value + measured[(clock_slew, slew)] - base:.5f}'
                                        for clock_slew in clock_slews) + '"' for slew in slews)
        return (f'{rise_fall}_constraint({CONSTRAINT_TEMPLATE}) {{\n'
                f'          index_1("{", ".join(slews)}");\n'
                f'          index_2("{", ".join(clock_slews)}");\n'
                f'          values({rows});\n        }}')

    pieces = []
    position = 0
    for start, stop, min_max, _ in checks:
        try:
            group, count = CONSTRAINT.subn(lambda match: table(match, min_max), pin[start:stop])
        except LookupError:
            return None
        if count == 0:
            return None
        pieces.append(pin[position:start])
        pieces.append(group)
        position = stop
    pieces.append(pin[position:])
    return ''.join(pieces)


def timing_group(group, port, min_max, loads, clock_slews, arrivals):
    """The clock arc group with the measured values of one analysis."""
    def replace(match):
        name, _, index, _ = match.groups()
        rise_fall, column = COLUMNS[name]
        measured = arrivals.get((port, rise_fall, min_max), {})
        writer_points = [float(value) for value in index.split(',')]
        points = [load for load in loads if writer_points[0] - 1e-4 <= float(load) <= writer_points[-1] + 1e-4]
        missing = [(clock_slew, load) for clock_slew in clock_slews for load in points
                   if (clock_slew, load) not in measured]
        if missing:
            fail(f'no {min_max} {rise_fall} arrival for {port} at {missing[0][0]} ps and {missing[0][1]} fF')
        rows = ', '.join('"' + ','.join(f'{measured[(clock_slew, load)][column]:.5f}' for load in points) + '"'
                         for clock_slew in clock_slews)
        return (f'{name}({OUTPUT_TEMPLATE}) {{\n'
                f'          index_1("{", ".join(clock_slews)}");\n'
                f'          index_2("{", ".join(points)}");\n'
                f'          values({rows});\n        }}')

    rewritten, count = TABLE.subn(replace, group)
    if count != 4:
        fail(f'{port} has {count} clock arc tables, not 4')
    return rewritten


def main():
    if len(sys.argv) != 5:
        fail('usage: block_view.py MODEL ARRIVALS SLACKS VIEW')
    model_path, arrivals_path, slacks_path, view_path = sys.argv[1:]
    with open(model_path) as handle:
        text = handle.read()
    loads, clock_slews, arrivals = read_arrivals(arrivals_path)
    slews, slack_clock_slews, slacks = read_slacks(slacks_path)
    if not slews or not clock_slews or slack_clock_slews != clock_slews:
        fail(f'{arrivals_path} and {slacks_path} need the same clock transitions and at least one input transition')

    pieces = []
    position = 0
    outputs = 0
    inputs = 0
    kept = []
    kept_inputs = []
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if match.start() < position:
            continue
        port = match.group(1)
        end = block_end(text, match.start())
        pin = text[match.start():end]
        if re.search(r'direction\s*:\s*input\s*;', pin):
            rewritten = constraint_groups(pin, port, slews, clock_slews, slacks)
            if rewritten == 'two clocks' or (rewritten is None and re.search(r'_constraint\(scalar\)', pin)):
                kept_inputs.append(port)
            elif rewritten is not None:
                pieces.append(text[position:match.start()])
                pieces.append(rewritten)
                position = end
                inputs += 1
            continue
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
        late = timing_group(pin[start:stop], port, 'max', loads, clock_slews, arrivals)
        early = timing_group(pin[start:stop], port, 'min', loads, clock_slews, arrivals)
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
    text = ''.join(pieces)

    # The two templates go after the writer's own
    templates = list(re.finditer(r'lu_table_template\(', text))
    if not templates:
        fail('the model has no table template')
    after = block_end(text, templates[-1].start())
    indent = text[text.rfind('\n', 0, templates[-1].start()) + 1:templates[-1].start()]
    added = (f'\n{indent}lu_table_template({CONSTRAINT_TEMPLATE}) {{\n'
             f'{indent}  variable_1 : constrained_pin_transition;\n'
             f'{indent}  variable_2 : related_pin_transition;\n'
             f'{indent}  index_1("{", ".join(slews)}");\n'
             f'{indent}  index_2("{", ".join(clock_slews)}");\n{indent}}}'
             f'\n{indent}lu_table_template({OUTPUT_TEMPLATE}) {{\n'
             f'{indent}  variable_1 : input_net_transition;\n'
             f'{indent}  variable_2 : total_output_net_capacitance;\n'
             f'{indent}  index_1("{", ".join(clock_slews)}");\n'
             f'{indent}  index_2("{", ".join(loads)}");\n{indent}}}')
    text = text[:after] + added + text[after:]

    measured = {port for port, _, _ in arrivals}
    if outputs + len(kept) != len(measured):
        fail(f'the model has {outputs + len(kept)} clocked outputs and {len(measured)} were measured')
    if kept:
        print(f'block_view: {len(kept)} outputs with arcs from two clocks keep the writer\'s tables: '
              + ' '.join(kept[:10]))
    if kept_inputs:
        print(f'block_view: {len(kept_inputs)} inputs keep the writer\'s single constraints: '
              + ' '.join(kept_inputs[:10]))
    with open(view_path, 'w') as handle:
        handle.write(text)
    print(f'block_view: {view_path}: {outputs} outputs with latest and earliest arcs at {len(clock_slews)} clock '
          f'transitions and {len(loads)} loads, {inputs} inputs with constraints at {len(slews)} transitions '
          f'and {len(clock_slews)} clock transitions')


if __name__ == '__main__':
    main()
