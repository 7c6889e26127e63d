"""Four-state reset check in Icarus: no control output unknown after reset.

Usage: reset_unknowns.py top [--replace FILE=OTHER] | reset_unknowns.py lane NETLIST
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import asap7_cells  # noqa: E402
from netlist import netlist_of  # noqa: E402

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent.parent


def sources_top(replacements):
    design = json.loads((PROJECT / "designs/rop_top.json").read_text())
    files = [str(PROJECT / name) for name in design["files"]]
    for replacement in replacements:
        original, other = replacement.split("=", 1)
        original = str(PROJECT / original)
        if original not in files:
            raise SystemExit(f"{original} is not a file of the top")
        files[files.index(original)] = str(Path(other).resolve())
    return [str(HERE / "reset_top_tb.sv")] + files, "reset_top_tb"


def sources_lane(design, work):
    netlist = netlist_of(design, work, "lane")
    models = asap7_cells.write_wrappers(asap7_cells.used_cells(netlist), work / "cells.v")
    return [str(PROJECT / "rtl/rop_pkg.sv"), str(HERE / "reset_lane_tb.sv"), str(netlist)] + models, "reset_lane_tb"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("top", "lane"))
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of the design file FILE")
    parser.add_argument("--work", default="build/checks/reset")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if arguments.level == "top":
        sources, bench = sources_top(arguments.replace)
        print("Four-state reset check of the rop_top RTL")
    else:
        if not arguments.netlist:
            raise SystemExit("the lane check needs a netlist")
        sources, bench = sources_lane(arguments.netlist, work)
        print(f"Four-state reset check of {arguments.netlist}")

    simulation = work / f"{bench}.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(simulation), "-s", bench] + sources,
                            capture_output=True, text=True)
    # Icarus warns about the $error of an assertion too, so warnings are no errors
    errors = [line for line in result.stderr.splitlines()
              if re.search(r"\berror\b", line, re.I) and not re.search(r"\bwarning\b", line, re.I)]
    if result.returncode != 0 or errors:
        print("\n".join(errors[:20] or result.stderr.splitlines()[-20:]))
        raise SystemExit("RESET CHECK FAIL: the simulation does not compile")

    run = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True)
    (work / f"{bench}.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if "$finish called" not in line]
    print("\n".join(f"  {line}" if not line.startswith("FIGURE") else line for line in lines[-60:]))
    figure = re.search(r"^FIGURE reset_unknown_outputs (\d+)$", run.stdout, re.M)
    if run.returncode != 0 or figure is None:
        raise SystemExit("RESET CHECK FAIL: the simulation did not finish")
    if int(figure.group(1)):
        raise SystemExit(f"RESET CHECK FAIL: {figure.group(1)} control output bits unknown after reset")
    print("RESET CHECK PASS")


if __name__ == "__main__":
    main()
