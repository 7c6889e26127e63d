# Peppercorn-ROP

Peppercorn-ROP is the foveated coverage and resolve unit of one render
backend. It merges the shader export stream into the tile memory at the rate
that each tile's 8 by 8 density map gives (4x, 2x, 1x or one sample per
quad), then resolves every tile to RGBA8 pixels for the write-back
compressor. It is built on ASAP7 for 1.06 GHz as sixteen hardened lanes
(`rop_lane`) inside a control top (`rop_top`).

![Routed top: M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 brown](doc/images/top5_routed.png)

The routed top (run top-5), drawn from its GDS with the sixteen lanes
merged in: two rows of eight lanes, the control stripe between them, and
the top's own north-south wiring on M7. doc/images/lane9_routed.png shows
one routed lane (lane-9, M2 to M6), and doc/images/lane9_cells.png its cells,
with the resolve slice registers in red.

## Targets and results

This block is not signed off. The lane is: lane-9, built from an empty
build folder on this flow, gives SIGNOFF PASS (lane-sign-9, 28 checks),
with every own check of the lane passing on its final netlist
(lane9-checks). The top is not: top-13, built in the same session from an
empty build folder, is routed to 0 violations, and its timing ECO rounds
were still running when the session's runs stopped, so it has no final
database and no sign-off of this flow. The last complete sign-off of a top
is top-sign-5d (SIGNOFF FAIL), on a top built before the second and third
RTL changes; the table's top figures are from that run unless a row names
another. The RTL is frozen (runs/rtl-freeze.rst, with three changes since,
each for a reason from a report or a review).

Since top-sign-5d the flow balances the top's clock leaves at the tree and
again once routed (runs/top-clock-balance.rst), starts each top scan chain
on a head register of the RTL beside its scan input (runs/top-scan.rst),
holds a fanout limit of 32 in the lane's flow constraints (runs/slew.rst,
which closed the lane's slew), holds the output FIFO's beat counter beside `pix_ready`
(runs/top-placement.rst), and runs each ECO round from copies of its
scripts, keeping the untouched nets' wires, repairing slew and hold on
the extracted values but no setup, and swapping the top's setup paths to
SLVT in place (runs/timing-eco.rst). The lane's ECO round ran from `make`
to its end and routed to 0 violations. The top's balance round stopped on
a pin without an access point (DRT-1231) under both the abutting-cell and
the 3 um neighbour rule, so the top's ECO rounds have not run to their end;
the script now fails a round on that stop or on any routing violation left.
On top-13's routed database, before its ECO, the worst setup miss is the
west lanes' pixel outputs into the collect registers (-112.3 ps at SS),
whose repeater chain is weaker than the budget's wire; the repair round's
SLVT swaps took the balanced top to +8.1 ps by its own figure
(runs/lane-to-top.rst, runs/timing-eco.rst).

On this machine the lane took 1 h 2 min of detailed route at 10 threads
and the top 1 h 3 min at 8, and the top's detailed route ended 2 h after
the first step from an empty build folder (runs/wall-times.rst). A full `make signoff` from an empty build folder
has still not run to its end, and release 1.0 has not been made.
signoff/pending lists each miss with its figure and cause, and the table
gives the specification's targets against what has been measured, with
the run that measured it (runs/runs.rst describes each run).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample throughput | at least 16 pixels per cycle | 16.0 | lane-sign-5, top-sign-5 |
| Resolve throughput | at least 16 pixels per cycle | 16.0 | lane-sign-5, top-sign-5 |
| Resolve latency | at most 10 cycles | 7 | lane-sign-5, top-sign-5 |
| Bench runs against the model | every run passes | lane 11 of 11 items, 16 of 16 gate-level runs; top 13 of 13 items, 18 of 18 gate-level runs | lane-sign-9, top-sign-5 |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 27 of 30 (3 proved equivalent) and 18 of 20; lane 28 of 30 and 20 of 20; no survivor can change a port of the top (runs/mutants-3.rst) | mutants-3 |
| Coverage | 90% of lines and branches | top 100% of lines and branches, lane 100% of both | mutants-3 |
| Lane timing, 0.943 ns | setup and hold slack at least 0 at sign-off, every corner | setup +4.1 ps at SS (TT +80.7 ps, FF +122.0 ps), hold +6.8 ps at FF (SS +29.7 ps, TT +16.9 ps) | lane-sign-9 |
| Lane clock | port registers near the mean arrival | latency 284 ps at SS, skew 54 ps, port registers within 34.6 ps, clock slew 45.5 ps; sign-off's clocks check passes | lane-sign-9 |
| Lane slew | at most 320 ps | 0 pins over at every corner, worst 279.5 ps at SS | lane-sign-9 |
| Top timing, 0.943 ns | setup and hold slack at least 0 at sign-off, every corner | setup -122.8 ps at SS (14 endpoints, scan hops and the far lanes' scan inputs), -6.2 ps at TT (1); hold -12.3 ps at SS (4), -18.4 ps at TT (16), -24.6 ps at FF (118 scan hops between slice columns) (open) | top-sign-5, top-sign-5d |
| Top slew | at most 320 ps | 61 pins over at SS, 22 at TT, 26 at FF, worst 389 ps (open) | top-sign-5, top-sign-5d |
| Top clock | port registers within 47 ps (5% of the period) of the mean arrival; clock-pin slew at most 60 ps at TT | 440 of 1,906 port registers over at SS (worst 131 ps), 43 at TT, 6 at FF; 5 clock pins over the slew limit at TT, worst 118.7 ps (open) | top-sign-5d |
| Routing and GDS | clean | lane 0 detailed-route violations, drc, lvs and routing pass; top-13 routed to 0 violations before its ECO; top-5 0 violations with drc, lvs and routing passing (its drc over all 410 windows) | lane-9, lane-sign-9, top-13, top-5, top-sign-5d |
| Lane cells | 28,918 planned (the first synthesis, doc/plan.rst), 42,000 locked | 28,918 at synthesis; 33,074 placed and routed, of which 3,272 are hold delay cells (instances named hold*, counted on lane-9's final database) | lane-sign-9, lane-9 |
| Top cells, own | 38,991 planned (the first synthesis, doc/plan.rst), 36,000 locked with the netlist allowed 1.5 times | 38,709 at synthesis; 60,372 at global route, of which 11,813 are hold delay cells and 94 clock balance buffers (top-5: 63,074 with 12,360 hold delay cells; sign-off's size check passed) | top-10, top-5, top-sign-5 |
| Lane utilization | 58% | 57.04% routed | lane-sign-9, lane9-checks |
| Channels between lanes | at most 12 um | 6.048 um | top5-checks |
| SLVT share | at most 25% at each level | lane 6.35% routed; top 5.44% routed | lane9-checks, top5-checks |
| Scan chains | 4 a lane, 16 at the top, all flushed | lane 4 routed (933 to 934 flops each); top 16 on the routed top with the routed lanes | lane9-checks, top5-checks |
| No unknown control output after reset | none | lane 0 of 3 on the routed netlist; top 0 of 53 (RTL) | lane9-checks, top5-checks |
| Bit-slice placement | within 2 um of slot after routing | 488 of 488 registers at 0.000 um in every one of the 16 lane instances | top5-checks |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.34% (2.4 mV); top VDD and VSS within limit | lane-sign-9, top-sign-5 |
| Lane power, full-load window | none | 7.03 mW at TT | lane-sign-9 |
| Idle power | at most 15% of full load | 10.00% (14.30 of 143.03 mW; lanes 7.54% of 114.81 mW, top 20.01% of 28.22 mW) on the final netlists with the flow's SPEF, every pin annotated | idle-5 |
| Flat timing across both levels | met | func SS setup -197.8 ps (TNS -1,672 ps; scan_in[15] into lane 15), lane to top -49.4 ps; hold -12.3 ps at SS and -24.6 ps at FF (the top's scan hops); every boundary meets hold (top to lane +14.0 ps, lane to top +23.4 ps, lane to lane +31.7 ps at FF) (open) | flat-5 |

What is open: the top. As sign-off last measured it on top-5, the top
missed setup on scan inputs and one lane output into the collect register,
hold on scan hops between slice columns, the port registers' spread about
the mean arrival and 5 slow clock pins, slew, and the RTL comparison. Each
has a cause in a run record and a change in the flow or the RTL since (the
clock balance, the scan heads, the RTL's packed arrays), which only a
sign-off run on a top of the new build can close. Top-13's routed database
adds the west lanes' pixel paths into the collect registers (-112.3 ps at
SS before the ECO, runs/lane-to-top.rst) and hold at the lanes' operation
inputs (-37.3 ps at FF), for the ECO's repair round and the repeater sizing
still to be done, and the access-point stop (DRT-1231) that keeps the
top's ECO rounds from their end. The top is built on the lane's clock-tree views and
signed off with the routed lane's (runs/top-rebuild.rst). The ECO stage has
run to its end from `make` at the lane only. flow/common/vt_swap.tcl repeats the
swap procedures of the lane's threshold-voltage ECO script, which is to
source it once the lane is built again. The top's hand-off views have
been written only as a trial on copies of top-5's final database and
lane-5's views (views-top5), not from `make views`.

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
    make lane-cts lane-route lane-final lane-abstract   # lane: clock tree, route, timing ECO, GDS and views
    make top-placed top-cts top-grt top-route top-final # top: on the lane's clock-tree views; route, timing ECO, GDS merged with the lane's
    make top-timing top-pictures
    make signoff              # both levels to GDS, sign-off of the lane then the top, and every own check
    make views                # hand-off views of both levels in build/views
    make views-check          # read every view back in OpenROAD and KLayout (never builds)
    make checks               # own checks: reset, scan flush, Vt mix, utilization, channels
    make check-flat-timing check-slices-instances check-idle-power   # own checks on both routed levels
    make lane-check-floorplan lane-check-slices lane-early top-early-ci

`build/` holds every result; a later run restarts from the stage whose
inputs changed. The top's flow needs only the lane's clock tree and its
views (`lane-abstract-early`), so the lane's route and the top's flow can
run side by side, as lane-5 and top-5 did in separate make calls.
TOP_LANE_VIEWS=placeholder builds the top on a placeholder lane instead,
as CI does.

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
