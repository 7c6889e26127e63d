#!/usr/bin/env python3
"""Compare a level's view listing with its netlist listing from view_arcs.tcl.

Usage: view_arcs.py VIEW_LISTING NETLIST_LISTING

Every arc must agree within 3 ps or 1% of the netlist's value, whichever is
larger, and no view may be optimistic for hold by more than 1 ps: an
earliest output arrival later than the netlist's, or a hold constraint
smaller. A port or arc in one listing only, or a listing that ends early,
fails.
"""

import re
import sys

TOLERANCE_PS = 3.0
TOLERANCE_SHARE = 0.01
HOLD_OPTIMISM_PS = 1.0
END = re.compile(r'^view_arcs: (\S+) (\S+) (view|netlist), (\d+) arcs$')


def read_listing(path):
    arcs = {}
    end = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip('\n')
            if line.startswith('ARC '):
                fields = line.split()
                if len(fields) != 4 or end:
                    sys.exit(f'view_arcs: unreadable line in {path}: {line}')
                arcs[(fields[1], fields[2])] = float(fields[3])
            elif END.match(line):
                end = END.match(line)
    if end is None:
        sys.exit(f'view_arcs: {path} ends early, without its closing line')
    if int(end.group(4)) != len(arcs):
        sys.exit(f'view_arcs: {path} says {end.group(4)} arcs and holds {len(arcs)}')
    return end.group(1), end.group(2), end.group(3), arcs


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: view_arcs.py VIEW_LISTING NETLIST_LISTING')
    view_level, view_corner, view_source, view = read_listing(sys.argv[1])
    level, corner, netlist_source, netlist = read_listing(sys.argv[2])
    if (view_source, netlist_source) != ('view', 'netlist'):
        sys.exit('view_arcs: the listings are not a view and a netlist')
    if (view_level, view_corner) != (level, corner):
        sys.exit(f'view_arcs: a listing of {view_level} {view_corner} against one of {level} {corner}')

    failures = []
    for key in sorted(set(view) ^ set(netlist)):
        failures.append(f'{key[0]} {key[1]} only in the {"view" if key in view else "netlist"}')

    worst = {}
    for key in sorted(set(view) & set(netlist)):
        kind, port = key
        difference = view[key] - netlist[key]
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(netlist[key]))
        if abs(difference) > allowed:
            failures.append(f'{kind} {port}: view {view[key]:.2f}, netlist {netlist[key]:.2f} ps')
        elif kind.startswith('min_') and difference > HOLD_OPTIMISM_PS:
            failures.append(f'{kind} {port}: the view is {difference:.2f} ps later than the netlist')
        elif kind.startswith('hold') and -difference > HOLD_OPTIMISM_PS:
            failures.append(f'{kind} {port}: the view is {-difference:.2f} ps smaller than the netlist')
        low, high = worst.get(kind, ((difference, port), (difference, port)))
        worst[kind] = (min(low, (difference, port)), max(high, (difference, port)))

    for kind, ((low, low_port), (high, high_port)) in sorted(worst.items()):
        count = sum(1 for arc_kind, _ in netlist if arc_kind == kind)
        print(f'{level} {corner} {kind:8} {count:5} arcs, view minus netlist '
              f'{low:+.2f} ps ({low_port}) to {high:+.2f} ps ({high_port})')
    for failure in failures[:20]:
        print(f'  {failure}')
    if failures:
        print(f'VIEW ARCS FAIL: {level} {corner}, {len(failures)} of {len(netlist)} arcs')
        sys.exit(1)
    print(f'VIEW ARCS PASS: {level} {corner}, {len(netlist)} arcs within {TOLERANCE_PS:g} ps or '
          f'{TOLERANCE_SHARE:.0%}, none optimistic for hold by more than {HOLD_OPTIMISM_PS:g} ps')


if __name__ == '__main__':
    main()
