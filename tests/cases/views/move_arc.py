#!/usr/bin/env python3
"""Print a Liberty view with one output's earliest clock arc moved later.

Usage: move_arc.py VIEW PIN PS

The earliest arc is the clock arc that carries a 'when' condition, as
flow/common/block_view.py writes it. Every value of its cell_rise and
cell_fall tables, at every clock transition and load, is raised
by PS.
"""

import re
import sys


def main():
    view, pin, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(view) as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f'move_arc: {view} has no pin {pin}')
    early = text.find('when :', start)
    stop = text.find('pin(', start + 1)
    if early < 0 or (0 <= stop < early):
        sys.exit(f'move_arc: {pin} has no earliest arc')
    end = text.find('\n      }', early)

    def move(match):
        rows = ', '.join('"' + ','.join(f'{float(value) + shift:.5f}' for value in row.split(',')) + '"'
                         for row in re.findall(r'"([^"]*)"', match.group(2)))
        return f'{match.group(1)}values({rows})'

    group, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*(?:index_2\("[^"]*"\);\s*)?)'
                           r'values\(([^)]*)\)', move, text[early:end])
    if count != 2:
        sys.exit(f'move_arc: {pin} has {count} delay tables in its earliest arc, not 2')
    sys.stdout.write(text[:early] + group + text[end:])


if __name__ == '__main__':
    main()
