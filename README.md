# Peppercorn-ROP

Peppercorn-ROP is the foveated coverage and resolve unit of one render
backend. It merges the shader export stream into the tile memory at the rate
that each tile's 8 by 8 density map gives (4x, 2x, 1x or one sample per
quad), then resolves every tile to RGBA8 pixels for the write-back
compressor. It is built on ASAP7 for 1.06 GHz as sixteen hardened lanes
(`rop_lane`) inside a control top (`rop_top`).

![Routed lane: M1 grey, M2 blue, M3 red, M4 green, M5 orange, M6 purple](doc/images/lane_routed.png)

The routed lane (run lane-2), drawn from its GDS: the M6 supply straps run
east-west, and the resolve datapath's wiring fills the middle on M5.

## Targets and results

This block is not signed off. The RTL is frozen (runs/rtl-freeze.rst). The
lane is routed and has a complete sign-off run that fails two timing checks;
the top is routed globally, and its detailed routing was stopped after the
first pass. The table gives the specification's targets
against what has been measured, and the run that measured it
(runs/runs.rst describes each run).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample throughput | at least 16 pixels per cycle | 16.0 | lane-sign-2 |
| Resolve throughput | at least 16 pixels per cycle | 16.0 | lane-sign-2 |
| Resolve latency | at most 10 cycles | 7 | lane-sign-2 |
| Bench runs against the model | every run passes | 11 of 11 items, and 16 of 16 gate-level runs | lane-sign-2 |
| Mutants caught | 26 of 30, and 14 of 20 in control | lane 2 of 2 items; top 28 of 30, 18 of 20 | lane-sign-2, mutants-2 |
| Coverage | 90% of lines and branches | 100% of lines, 99.55% of branches | coverage-3 |
| Lane timing, 0.943 ns | setup and hold slack at least 0 at sign-off, every corner | setup -45.6 ps at SS (35 endpoints; TT +74.4 ps, FF +122.8 ps), output setup -6.8 ps, hold +4.3 ps at FF (open) | lane-sign-2 |
| Lane clock | port registers near the mean arrival | latency 278 ps, skew 64 ps, port registers within 19.9 ps; sign-off's clocks check passes | lane-sign-2 |
| Lane slew | at most 320 ps | 53 pins over at SS, 84 at FF, worst 351 ps (open) | lane-sign-2 |
| Top timing, SS, 0.943 ns | setup and hold slack at least 0 at sign-off | setup -58.7 ps, hold -3.9 ps at global route, placement parasitics (open) | top-3 |
| Lane routing and GDS | clean | 0 detailed-route violations; sign-off drc, lvs and routing pass | lane-2, lane-sign-2 |
| Lane cells | about 21,000 planned, 42,000 locked | 28,918 at synthesis, 32,013 routed | lane-2 |
| Top cells, own | about 18,000 planned, 36,000 locked | 38,975 at synthesis, 56,391 after the clock tree | top-1, top-3 |
| Lane utilization | 58% | 56.17% routed | lane-2 |
| Channels between lanes | at most 12 um | 6.048 um | top-3 |
| SLVT share | at most 25% at each level | lane 6.47% (routed), top 5.44% (global route) | lane-2, top-3 |
| Scan chains | 4 a lane, 16 at the top, all flushed | lane 4 routed (933 to 934 flops); top 16 at global route with the routed lanes (4,334 to 4,808 flops a chain) | lane-2, top-3 |
| No unknown control output after reset | none | lane 0 of 3 on the routed netlist; top 0 of 53 (RTL) | lane-2, checks-2 |
| Bit-slice placement | within 2 um of slot after routing | 488 of 488 at 0.000 um in the routed lane | lane-2 |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.29% (2.0 mV); top not measured | lane-sign-2 |
| Lane power, full-load window | none | 6.92 mW at TT | lane-sign-2 |
| Idle power | at most 15% of full load | 9.80% (13.7 of 139.9 mW; lanes 7.68%, top 18.77%) on lane-2's routed netlist and top-3's global-route netlist with placement parasitics; not yet on the top's final netlist | idle-trial-2 |
| Flat timing across both levels | met | trial on lane-2 routed and top-3 at global route: setup -125.7 ps at SS, hold -91.0 ps at FF across the lane outputs; lane-to-lane exchange met (open) | flat-trial-2 |

What is open: the lane's setup and slew misses on one long decode net
(runs/lane-routing.rst), the top's detailed routing (23,084 violations
after its first pass, run top-3), GDS and sign-off run,
the top's clock-gate enable paths and register spread
(runs/top-clock-tree.rst), and the own checks that need both routed
levels (flat timing, idle power on the final netlists, slices in every
lane instance). signoff/pending lists every miss measured so far.

## Tools

The project needs these installed tools: the machine's `signoff` command,
which is the project's sign-off (only SIGNOFF PASS is signed off);
OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform; Yosys with
`read_slang`; OpenROAD; Verilator; Icarus Verilog; KLayout; Python 3; and
`rumur` (Debian package) for `make model`.

One fault of the installed tools stays open in signoff/pending under a row
whose reason starts with 'tool:'. The sign-off command's mutants check
gives Yosys an empty black-box file when the design has no black box, and
Yosys takes an empty file's first three bytes from uninitialised memory when
it looks for a gzip header, so that check can fail at random with "gzip file
... uses unsupported compression type" before any mutant runs. The bench
item of the same run stands in for it, and runs/runs.rst keeps the last
complete mutant score.

## Use

    make test                 # function checks: lock, design, bench, coverage, mutants (the test command)
    make vectors              # regenerate tests/cases from the reference model
    make model                # Murphi models of the merge pipeline, scoreboard and settings transfer
    make lane-place           # lane: synthesis, floorplan, placement (lane-synth, lane-floorplan, ...)
    make lane-cts lane-route lane-final lane-abstract   # lane: clock tree to GDS and its views
    make top-placed top-cts top-grt top-route top-final # top: to GDS, merged with the lane's
    make top-timing top-pictures
    make signoff              # both levels to GDS, sign-off of the lane then the top, and every own check
    make views                # hand-off views of both levels in build/views
    make checks               # own checks: reset, scan flush, Vt mix, utilization, channels
    make check-flat-timing check-slices-instances check-idle-power   # own checks on both routed levels
    make lane-check-floorplan lane-check-slices lane-early top-early-ci

`build/` holds every result; a later run restarts from the stage whose
inputs changed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/`, `tests/cases/` | self-checking testbench and its vectors, written by `model/generate.py` |
| `model/` | bit-exact reference model; `model/murphi/` protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts of each level |
| `signoff/` | sign-off configurations, the locked limits, and the open items in `pending` |
| `tests/checks/` | the project's own checks |
| `doc/` | plan, interface, review table, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
