"""Scan shift flush through every chain of a netlist or database.

Usage: scan_flush.py DESIGN [--lane LANE] [--work DIR] [--hclk-offset-ns T]

With --hclk-offset-ns, hclk rises T ns after clk (before it, for a negative
T) instead of with it. Each chain's output is strobed on the falling edge of
the clock of its last flop, as a tester strobes a port of that domain.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import asap7_cells  # noqa: E402
from netlist import Netlist, netlist_of  # noqa: E402

PERIOD_NS = 10.0
CLOCKS = ("clk", "hclk")
HIGH_INPUTS = ("scan_en", "scan_mode", "rst_n", "hresetn")
BUFFER = re.compile(r"^(BUF|HB|INV)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")

# Stream into every chain: 0011 four times, then a single one among zeros.
# Each bit passes every flop of the chain, and the single one fixes the
# length exactly, which 0011 alone fixes only modulo four.
STREAM = 24
ONE_AT = 20


class Chains:
    """Chains of one netlist, each as its length in flops and its inversions."""

    def __init__(self, netlist, blocks=None):
        self.netlist = netlist
        self.blocks = blocks or {}
        self.ports = {netlist.net(bit): bit for bit in netlist.port_bits("output") if bit.startswith("scan_out[")}
        self.chains = []
        self.clocks = []
        self.broken = []
        self.visited = set()
        self.block_chains = set()
        count = len([bit for bit in netlist.ports if bit.startswith("scan_in[")])
        for chain in range(count):
            self._trace(chain)

    def _stops(self, net):
        """Scan inputs that a net reaches through buffers and inverters."""
        stops = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            net, parity = todo.pop()
            net = self.netlist.net(net)
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports:
                stops.append(("port", self.ports[net], None, parity))
            for instance, pin in self.netlist.loads(net):
                cell, pins = self.netlist.instances[instance]
                if not asap7_cells.is_cell(cell):
                    if pin.startswith("scan_in["):
                        stops.append(("block", instance, pin, parity))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", instance, pin, parity))
                elif LATCH.match(cell) and pin == "D":
                    stops.append(("latch", instance, pin, parity))
                elif BUFFER.match(cell) and pin == "A" and "Y" in pins:
                    todo.append((pins["Y"], parity ^ bool(INVERTER.match(cell))))
        return stops

    def _trace(self, chain):
        netlist = self.netlist
        end = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        length = 0
        parity = 0
        latches = 0
        last_flop = None
        while True:
            stops = self._stops(net)
            if len(stops) != 1:
                where = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops[:4]) or "nothing"
                self.broken.append(f"chain {chain} after {length} flops reaches {len(stops)} scan inputs: {where}")
                return
            kind, name, pin, stage_parity = stops[0]
            parity ^= stage_parity
            if kind == "port":
                if name != end:
                    self.broken.append(f"chain {chain} ends on {name}")
                    return
                if length == 0:
                    self.broken.append(f"chain {chain} has no flops")
                    return
                break
            if kind == "flop":
                if name in self.visited:
                    self.broken.append(f"chain {chain} meets {name} twice")
                    return
                self.visited.add(name)
                last_flop = name
                length += 1
                parity ^= 1
                net = netlist.instances[name][1].get("QN")
            elif kind == "latch":
                latches += 1
                net = netlist.instances[name][1].get("Q")
            else:
                cell = netlist.instances[name][0]
                if cell not in self.blocks:
                    self.broken.append(f"chain {chain} enters {name} ({cell}), whose chains are not known")
                    return
                index = int(pin[len("scan_in["):-1])
                if (name, index) in self.block_chains:
                    self.broken.append(f"chain {chain} enters {name} {pin} twice")
                    return
                self.block_chains.add((name, index))
                block_length, block_parity = self.blocks[cell].chains[index]
                length += block_length
                parity ^= block_parity
                net = netlist.instances[name][1].get(f"scan_out[{index}]")
            if net is None:
                self.broken.append(f"chain {chain} stops at {name}, whose output is open")
                return
            if latches > 1:
                self.broken.append(f"chain {chain} has more than one lockup latch")
                return
        self.chains.append((length, parity))
        self.clocks.append(self.clock_of(last_flop) if last_flop else CLOCKS[0])

    def clock_of(self, flop):
        """The clock port that reaches a flop's clock pin through buffers and clock gates."""
        drivers = {}
        for name, (cell, pins) in self.netlist.instances.items():
            for pin in ("Y", "GCLK"):
                if pin in pins:
                    drivers[self.netlist.net(pins[pin])] = (cell, pins)
        net = self.netlist.net(self.netlist.instances[flop][1]["CLK"])
        for _ in range(200):
            for clock in CLOCKS:
                if clock in self.netlist.directions and net == self.netlist.net(clock):
                    return clock
            cell, pins = drivers.get(net, (None, {}))
            source = pins.get("CLK") if cell and cell.startswith("ICG") else pins.get("A")
            if source is None:
                break
            net = self.netlist.net(source)
        raise SystemExit(f"SCAN FLUSH FAIL: the clock of {flop} reaches no clock port")

    def flops(self):
        return [name for name, (cell, _) in self.netlist.instances.items() if SCAN_FLOP.match(cell)]


def stand_in(lane, path):
    """The lane as one shift register a chain, for the top's simulation.

    The top's netlist holds the hardened lane as a black box, and sixteen
    lane netlists would take Icarus hours, so each lane shifts as its traced
    chains do. The top's run then checks its own flops, the lane clock gates
    and every join, and the lane's own run checks the inside of the lane.
    LANE must be the lane that DESIGN holds.
    """
    netlist = lane.netlist
    lines = ["`timescale 1ps/1ps", "", f"module {netlist.name} ({', '.join(netlist.port_order)});"]
    for name in netlist.port_order:
        width = netlist.widths[name]
        bits = "" if width is None else f" [{width[0]}:{width[1]}]"
        lines.append(f"  {netlist.directions[name]}{bits} {name};")
    for name in netlist.port_order:
        if netlist.directions[name] == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    for index, (length, parity) in enumerate(lane.chains):
        lines.append(f"  reg [{length}:0] chain_{index};")
        lines.append("  always @(posedge clk)")
        lines.append(f"    chain_{index} <= #{asap7_cells.OUTPUT_DELAY_PS} {{chain_{index}[{length - 1}:0], scan_in[{index}]}};")
        lines.append(f"  assign scan_out[{index}] = chain_{index}[{length - 1}] ^ 1'b{parity};")
    lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


def bench(netlist, chains, clocks, path, hclk_offset_ns=0.0):
    """Testbench: clocks, inputs held, one stream into each chain, checked at its output."""
    count = len(chains)
    total = max(length for length, _ in chains) + STREAM + 2
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    connections = []
    for name in netlist.port_order:
        width = netlist.widths[name]
        bits = "" if width is None else f"[{width[0]}:{width[1]}] "
        value = "1" if name in HIGH_INPUTS else "0"
        if netlist.directions[name] == "input":
            lines.append(f"  reg {bits}{name} = {value};")
        else:
            lines.append(f"  wire {bits}{name};")
        connections.append(f".{name}({name})")
    parities = "".join(str(parity) for _, parity in reversed(chains))
    lines += [
        "",
        f"  {netlist.name} dut ({', '.join(connections)});",
        "",
        f"  localparam integer CHAINS = {count};",
        f"  localparam integer TOTAL = {total};",
        f"  integer length [0:CHAINS-1];",
        f"  reg [CHAINS-1:0] parity = {count}'b{parities};",
        "  integer errors [0:CHAINS-1];",
        "  integer first [0:CHAINS-1];",
        "  integer chain;",
        "  integer cycle;",
        "",
        "  function automatic stimulus(input integer at);",
        "    if (at < 16)",
        "      stimulus = (at % 4) >= 2;",
        "    else",
        f"      stimulus = at == {ONE_AT};",
        "  endfunction",
        "",
    ]
    # clk's first rising edge at half a period; hclk's moved by the offset
    delays = {"clk": PERIOD_NS / 2, "hclk": PERIOD_NS / 2 + hclk_offset_ns}
    for clock in CLOCKS:
        if clock in netlist.directions:
            lines.append(f"  initial begin #{delays[clock]:.3f}; forever begin {clock} = ~{clock}; #{PERIOD_NS / 2}; end end")
    # one strobe a clock, on its falling edge
    for clock in CLOCKS:
        members = [index for index, chain_clock in enumerate(clocks) if chain_clock == clock]
        if not members:
            continue
        lines += [
            "",
            f"  integer {clock}_cycle = 0;",
            f"  always @(negedge {clock}) begin",
            f"    {clock}_cycle = {clock}_cycle + 1;",
        ]
        for index in members:
            lines += [
                f"    if ({clock}_cycle >= length[{index}] && {clock}_cycle < TOTAL) begin",
                f"      if (scan_out[{index}] !== (stimulus({clock}_cycle - length[{index}]) ^ parity[{index}])) begin",
                f"        errors[{index}] = errors[{index}] + 1;",
                f"        if (first[{index}] < 0)",
                f"          first[{index}] = {clock}_cycle;",
                "      end",
                "    end",
            ]
        lines.append("  end")
    lines += [
        "",
        "  initial begin",
    ]
    for index, (length, _) in enumerate(chains):
        lines.append(f"    length[{index}] = {length};")
    lines += [
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      errors[chain] = 0;",
        "      first[chain] = -1;",
        "      scan_in[chain] = stimulus(0);",
        "    end",
        "",
        "    for (cycle = 1; cycle < TOTAL; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "        scan_in[chain] = stimulus(cycle);",
        "    end",
        f"    #{PERIOD_NS:g};",
        "",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1)",
        '      $display("CHAIN %0d length %0d mismatches %0d first %0d", chain, length[chain], errors[chain], first[chain]);',
        '    $display("FLUSH DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--lane", help="database or netlist of the hardened lane inside DESIGN")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--hclk-offset-ns", type=float, default=0.0,
                        help="hclk's rising edge this long after clk's (negative: before)")
    arguments = parser.parse_args()
    if not -PERIOD_NS / 2 < arguments.hclk_offset_ns < PERIOD_NS:
        raise SystemExit(f"--hclk-offset-ns must lie above -{PERIOD_NS / 2:g} and below {PERIOD_NS:g}")

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"Scan flush of {arguments.design}")

    blocks = {}
    sources = []
    if arguments.lane:
        lane = Chains(Netlist(netlist_of(arguments.lane, work, "lane")))
        if lane.broken or not lane.chains:
            for line in lane.broken:
                print(f"  lane: {line}")
            print("FIGURE scan_chains_flushed 0")
            raise SystemExit(f"the lane's chains in {arguments.lane} don't trace")
        blocks[lane.netlist.name] = lane
        stand_in(lane, work / "lane_chains.v")
        sources.append(str(work / "lane_chains.v"))
        print(f"  lane chains from {arguments.lane}: {[length for length, _ in lane.chains]} flops")

    netlist = Netlist(netlist_of(arguments.design, work, "design"))
    chains = Chains(netlist, blocks)
    flops = chains.flops()
    off_chain = len(flops) - len(chains.visited)
    print(f"  {len(flops)} scan flops, {off_chain} on no chain")
    for line in chains.broken:
        print(f"  {line}")
    missing = [f"{name} scan_in[{index}]" for name, (cell, _) in netlist.instances.items()
               if cell in blocks for index in range(len(blocks[cell].chains))
               if (name, index) not in chains.block_chains]
    for line in missing[:8]:
        print(f"  lane chain on no chain: {line}")

    if chains.broken or not chains.chains:
        print("FIGURE scan_chains_flushed 0")
        raise SystemExit("SCAN FLUSH FAIL: chains don't trace")

    sources += asap7_cells.write_wrappers(asap7_cells.used_cells(netlist.path), work / "cells.v")
    total = bench(netlist, chains.chains, chains.clocks, work / "scan_flush_tb.v", arguments.hclk_offset_ns)
    simulation = work / "scan_flush.vvp"
    compile_result = subprocess.run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_flush_tb",
                                     str(work / "scan_flush_tb.v"), str(netlist.path)] + sources,
                                    capture_output=True, text=True)
    errors = [line for line in compile_result.stderr.splitlines() if re.search(r"\berror\b", line, re.I)]
    if compile_result.returncode != 0 or errors:
        print("\n".join(errors[:20] or compile_result.stderr.splitlines()[-20:]))
        print("FIGURE scan_chains_flushed 0")
        raise SystemExit("SCAN FLUSH FAIL: the simulation does not compile")
    run = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True)
    (work / "scan_flush.log").write_text(run.stdout + run.stderr)

    flushed = 0
    results = re.findall(r"CHAIN (\d+) length (\d+) mismatches (\d+) first (-?\d+)", run.stdout)
    for chain, length, mismatches, first in results:
        inversions = chains.chains[int(chain)][1]
        verdict = "flushed" if mismatches == "0" else f"{mismatches} wrong bits, first at cycle {first}"
        print(f"  chain {chain}: {length} flops, output {'inverted' if inversions else 'true'} "
              f"on {chains.clocks[int(chain)]}, {verdict}")
        flushed += mismatches == "0"
    if "FLUSH DONE" not in run.stdout:
        print(run.stdout[-2000:], run.stderr[-2000:])
        flushed = 0
    print(f"  {total} shift cycles at {PERIOD_NS:g} ns, hclk rising {arguments.hclk_offset_ns:+g} ns from clk")
    print(f"FIGURE scan_chains_flushed {flushed}")
    expected = len(chains.chains) + len(chains.broken)
    if flushed != expected or off_chain or missing:
        raise SystemExit(f"SCAN FLUSH FAIL: {flushed} of {expected} chains flushed")
    print("SCAN FLUSH PASS")


if __name__ == "__main__":
    main()
