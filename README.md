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
with the resolve slice registers in red. doc/images/top15_cells.png shows
the cells of top-15's final database (make top-pictures), and
doc/images/top13_congestion_grt.png the global-route congestion of the
route step that top-14 and top-15 started from. Its worst grid cell reads
187%, in the channel between the two west lanes of the south row, and the
east ends of the two rows come next.

## Targets and results

This block is not signed off. The lane is: lane-10, on the current ECO
script, gives SIGNOFF PASS (lane-sign-10, 28 checks, the same figures as
lane-sign-9), and every own check of the lane passes on its final netlist
(top14-checks). The top is not. top-14, which is top-13's routed database
taken through both ECO rounds of this flow, gives SIGNOFF FAIL
(top-sign-14) with 24 checks passing, drc over 410 windows, lvs, routing,
the static drop, gatesim and mutants among them. What fails is small: setup
-6.1 ps at SS on one lane output into the collect register, hold -2.8 ps at
FF on six scan hops in the output FIFO, one pin 1.5 ps over the slew limit,
19 clock pins over 60 ps at TT (worst 75.5 ps), and the RTL comparison and
equivalence on the lanes' `scan_in[0]` pins, which the layout wired to a
head flop that the RTL did not have. The table's top figures are from
top-sign-14 unless a row names another run. The RTL is frozen
(runs/rtl-freeze.rst, with four changes since, each for a reason from a
report or a review). The fourth, the scan head register, came after
top-14, so the top has to be built again from synthesis.

Since top-sign-5d the flow balances the top's clock leaves at the tree and
again once routed (runs/top-clock-balance.rst), starts each top scan chain
on a head register of the RTL beside its scan input (runs/top-scan.rst),
holds a fanout limit of 32 in the lane's flow constraints (runs/slew.rst),
holds the output FIFO's beat counter beside `pix_ready`
(runs/top-placement.rst), and runs each ECO round from copies of its
scripts (runs/timing-eco.rst). At the lane a round keeps the untouched
nets' wires. At the top every wire is destroyed and every net is routed
again from its guides, because kept wires stopped the router on pins
without an access point (DRT-1231). Both of top-14's rounds ran from
`make` and routed to 0 violations, in 43 and 37 minutes. The repair round
swaps setup paths to SLVT in place and repairs slew and hold. After
top-sign-14 it swaps to a 12 ps margin, repairs the top's hold to 10 ps
and upsizes any driver still over the slew limit. top-15 ran that repair
round on top-14's balanced database. Sign-off's timing checks alone then
found no pin over the slew limit and hold 2.1 ps short on three endpoints,
but setup 20.7 ps short on the same lane output, whose four BUFx3
repeaters the swaps keep weak (top15-timing). The round now also takes
buffers on setup paths within 12 ps to BUFx12f, which gave +19.5 ps on
top-15's final database, and the balance round buffers clock pins over
55 ps at SS. Neither has run in a round yet.

On this machine the top's detailed route ended 2 h after the first step
from an empty build folder, its two ECO rounds took 47 and 42 minutes, its
final stage 7 minutes and its sign-off 62 minutes at -j 8
(runs/wall-times.rst). A full `make signoff` from an empty build folder
has still not run to its end, and release 1.0 has not been made.
signoff/pending lists each miss with its figure and cause, and the table
gives the specification's targets against what has been measured, with
the run that measured it (runs/runs.rst describes each run).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample throughput | at least 16 pixels per cycle | 16.0 | lane-sign-10, top-sign-14 |
| Resolve throughput | at least 16 pixels per cycle | 16.0 | lane-sign-10, top-sign-14 |
| Resolve latency | at most 10 cycles | 7 | lane-sign-10, top-sign-14 |
| Bench runs against the model | every run passes | lane 11 of 11 items, 16 of 16 gate-level runs; top 13 of 13 items, 18 of 18 gate-level runs | lane-sign-10, top-sign-14 |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 27 of 30 and 19 of 20; lane 28 of 30 and 20 of 20; no survivor of mutants-3 could change a port of the top (runs/mutants-3.rst) | top-sign-14, lane-sign-10 |
| Coverage | 90% of lines and branches | top 100% of lines and branches, lane 100% of both | top-sign-14, lane-sign-10 |
| Lane timing, 0.943 ns | setup and hold slack at least 0 at sign-off, every corner | setup +4.1 ps at SS (TT +80.7 ps, FF +122.0 ps), hold +6.8 ps at FF (SS +29.7 ps, TT +16.9 ps) | lane-sign-9, lane-sign-10 |
| Lane clock | port registers near the mean arrival | latency 284 ps at SS, skew 54 ps, port registers within 34.6 ps, clock slew 45.5 ps; sign-off's clocks check passes | lane-sign-9 |
| Lane slew | at most 320 ps | 0 pins over at every corner, worst 279.5 ps at SS | lane-sign-9 |
| Top timing, 0.943 ns | setup and hold slack at least 0 at sign-off, every corner | setup -6.1 ps at SS (1 endpoint, lane 8's `px_data[2]` into the collect register), +127.3 ps at TT, +176.3 ps at FF; hold +0.3 ps at SS, +10.3 ps at TT, -2.8 ps at FF (6 scan hops in the output FIFO); shift mode the same for hold (open) | top-sign-14 |
| Top slew | at most 320 ps | 1 pin over at SS (place16248/Y, 321.5 ps), none at TT and FF (open) | top-sign-14 |
| Top clock | port registers within 47 ps (5% of the period) of the mean arrival; clock-pin slew at most 60 ps at TT | port registers within 46.9 ps (passes); latency 764 ps, skew 271 ps; 19 of 10,057 clock pins over the slew limit at TT, worst 75.5 ps (open) | top-sign-14 |
| Routing and GDS | clean | lane 0 detailed-route violations, drc, lvs and routing pass; top 0 violations after each ECO round, drc (410 windows), lvs and routing pass | lane-sign-10, top-14, top-sign-14 |
| Lane cells | 28,918 planned (the first synthesis, doc/plan.rst), 42,000 locked | 28,918 at synthesis; 33,074 placed and routed, of which 3,272 are hold delay cells (instances named hold*, counted on lane-9's final database) | lane-sign-9, lane-9 |
| Top cells, own | 38,991 planned (the first synthesis, doc/plan.rst), 36,000 locked with the netlist allowed 1.5 times | 38,693 at synthesis; 61,043 placed and routed, of which 12,042 are hold delay cells (instances named hold*) and 345 clock balance buffers, counted on top-14's final netlist; sign-off's size check passes | top-sign-14, top-14 |
| Lane utilization | 58% | 57.04% routed | lane-sign-9, lane9-checks |
| Channels between lanes | at most 12 um | 6.048 um | top14-checks |
| SLVT share | at most 25% at each level | lane 6.35% routed; top 6.45% routed | top14-checks |
| Scan chains | 4 a lane, 16 at the top, all flushed | lane 4 routed (933 to 934 flops each); top 16 on the routed top with the routed lanes (4,808, 4,334 and 4,333 flops) | top14-checks |
| No unknown control output after reset | none | lane 0 of 3 on the routed netlist; top 0 of 53 (RTL) | top14-checks |
| Bit-slice placement | within 2 um of slot after routing | 488 of 488 registers at 0.000 um in every one of the 16 lane instances | top14-checks |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.34% (2.4 mV); top 1.06% (7.45 mV) | lane-sign-10, top-sign-14 |
| Lane power, full-load window | none | 7.03 mW at TT | lane-sign-9 |
| Idle power | at most 15% of full load | 11.01% (16.04 of 145.73 mW; lanes 8.19% of 116.00 mW, top 21.99% of 29.73 mW) on top-14's and lane-10's final netlists with the flow's SPEF, every pin annotated | idle-14 |
| Flat timing across both levels | met | func SS setup -7.5 ps (TNS -19.1 ps; a slice column's `lane_rst_n` into a clock gate inside lane 15); hold -18.7 ps at FF in both modes (`ex_data` into the export ingress registers); shift setup +716.7 ps; lane to top hold +2.1 ps at FF (open) | flat-14 |

What is open: the top. top-sign-14 misses setup by 6.1 ps, hold by 2.8 ps
and slew by 1.5 ps, each on one path or a few, and 19 clock pins exceed the
clock slew limit at TT. top15-timing closed the slew and left setup
-20.7 ps and hold -2.1 ps. The flow's ECO was changed for each of these
(runs/timing-eco.rst), but no top has been routed with all the changes.
The RTL comparison and equivalence fail on the lanes' scan inputs, which
the RTL's new head register fixes only in a top built again from
synthesis, and the top's next build is that one. Flat timing misses by
7.5 ps in setup and 18.7 ps in hold where each level's sign-off meets
(flat-14). The top is built on the lane's clock-tree
views and signed off with the routed lane's (runs/top-rebuild.rst).
flow/common/vt_swap.tcl repeats the swap procedures of the lane's
threshold-voltage ECO script, which is to source it once the lane is built
again. The lane's ECO ran the script of 27b6fa4 (lane-10). The later edits
reach the lane's round only through the lookup of cells to pad, which finds
the cells that get_cells found there (its round logged no lookup warning),
and the step for drivers still over the slew limit, which had none to take
in lane-10's round. The lane has not run them. `make views` has run once, on top-15 and lane-10, and
every view read back (views-15). The top's views will change with the
next top build.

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
