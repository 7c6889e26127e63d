#!/usr/bin/env python3
"""Print a Liberty view with one input's hold constraint lowered at its largest transition.

Usage: move_constraint.py VIEW PIN PS

The last row of the rise and fall tables of the pin's hold_rising group,
as flow/common/block_view.py writes them (the largest transition of the
pin, at every clock transition), is lowered by PS.
"""

import re
import sys


def main():
    view, pin, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(view) as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f'move_constraint: {view} has no pin {pin}')
    hold = text.find('timing_type : hold_rising;', start)
    stop = text.find('pin(', start + 1)
    if hold < 0 or (0 <= stop < hold):
        sys.exit(f'move_constraint: {pin} has no hold constraint')
    end = text.find('\n      }', hold)

    def move(match):
        rows = re.findall(r'"([^"]*)"', match.group(2))
        rows[-1] = ','.join(f'{float(value) - shift:.5f}' for value in rows[-1].split(','))
        return f'{match.group(1)}values({", ".join(chr(34) + row + chr(34) for row in rows)})'

    group, count = re.subn(r'((?:rise|fall)_constraint\(\w+\) \{\s*index_1\("[^"]*"\);\s*(?:index_2\("[^"]*"\);\s*)?)'
                           r'values\(([^)]*)\)', move, text[hold:end])
    if count != 2:
        sys.exit(f'move_constraint: {pin} has {count} hold tables, not 2')
    sys.stdout.write(text[:hold] + group + text[end:])


if __name__ == '__main__':
    main()
