"""Compares the lane's Liberty view with its netlist at every output.

python3 scripts/lane_view_arcs.py VIEW.log NETLIST.log

Each log is what scripts/lane_view_arcs.tcl printed for one source at one
corner. Prints, for max and for min, how much later the view's arrival is
than the netlist's: the least, the mean and the most, with the ports.
This is a diagnostic report, not a check; it stops on a log that ends
early, lacks a port of the other, or holds a line it can't read.
"""

import re
import statistics
import sys

ARC = re.compile(r"ARC (max|min) (\S+) (-?\d+\.\d+)$")
END = re.compile(r"lane_view_arcs: (view|netlist) (slow|fast), (\d+) arrivals$")


def read(path):
    arrivals = {}
    ended = None
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = ARC.match(line)
            if match:
                arrivals[(match.group(1), match.group(2))] = float(match.group(3))
                continue
            match = END.match(line)
            if match:
                ended = match
            elif line.startswith("ARC") or line.startswith("lane_view_arcs"):
                sys.exit(f"{path}: can't read: {line}")
    if ended is None:
        sys.exit(f"{path}: no closing line; the session ended early")
    if int(ended.group(3)) != len(arrivals):
        sys.exit(f"{path}: {len(arrivals)} arrivals read, the session printed {ended.group(3)}")
    return ended.group(1), ended.group(2), arrivals


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    view_source, view_corner, view = read(sys.argv[1])
    net_source, net_corner, netlist = read(sys.argv[2])
    if (view_source, net_source) != ("view", "netlist") or view_corner != net_corner:
        sys.exit(f"expected a view log and a netlist log of one corner, got {view_source} {view_corner} and {net_source} {net_corner}")
    if view.keys() != netlist.keys():
        missing = sorted(set(view) ^ set(netlist))[:5]
        sys.exit(f"the two logs hold different ports, such as {missing}")
    for side in ("max", "min"):
        later = sorted((view[key] - netlist[key], key[1]) for key in view if key[0] == side)
        values = [value for value, _ in later]
        print(f"{view_corner} {side}: {len(values)} outputs, view later than netlist by "
              f"{later[0][0]:.1f} ps ({later[0][1]}) to {later[-1][0]:.1f} ps ({later[-1][1]}), "
              f"mean {statistics.mean(values):.1f} ps")


if __name__ == "__main__":
    main()
