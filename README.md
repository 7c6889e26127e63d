# Peppercorn-ROP

Peppercorn-ROP is the foveated coverage and resolve unit of one render
backend. It merges the shader export stream into the tile memory at the rate
that each tile's 8 by 8 density map gives (4x, 2x, 1x or one sample per
quad), then resolves every tile to RGBA8 pixels for the write-back
compressor. It is built on ASAP7 for 1.06 GHz as sixteen hardened lanes
(`rop_lane`) inside a control top (`rop_top`).

![Cells of the routed top (top-26): lanes light blue, logic grey, registers blue, pins orange](doc/images/top26_cells.png)

The cells of top-26's final database (make top-pictures): two rows of eight
lanes and the control stripe between them. doc/images/top22_congestion_grt.png
is the global-route congestion of top-22, whose database top-26's ECO
rounds started from. Its worst grid cell reads 189%, and global routing had
no overflow. doc/images/top5_routed.png shows an earlier
top's wiring from its GDS, doc/images/lane9_routed.png one routed lane (M2
to M6) and doc/images/lane9_cells.png its cells, with the resolve slice
registers in red. The pictures of cells of lane-13 and lane-14 equal
lane9_cells.png byte for byte. lane-16's sign-off figures equal lane-15's,
and its picture was not compared.

## Targets and results

Main is not a release. Since release 1.0 it takes after a core reset only
a settings group that the register file sent after the reset ended
(runs/reset-settings.rst), times chain 0's hop from `clk` to `hclk` in
shift mode, and writes the hand-off views with measured output arcs and
with input constraints as tables. One `make signoff` of commit 3805907,
in a fresh clone with an empty build folder, built lane-17 and top-27 to
GDS with every ECO round (runs/signoff-run-2.rst). The lane passes
sign-off with the figures of lane-sign-15 (lane-sign-16), and every own
check on the routed levels passes (checks-27, idle-27). The top fails
sign-off at FF on two items under one net of its clock tree (top-sign-27):
four leaf buffer inputs read up to 331.6 ps against the 320 ps slew limit,
and one scan input clocked from them misses hold by 1.1 ps. The balance
round now buffers such tree inputs. On top-27's database that mends both
misses (top-28: hold +6.3 ps at FF, slew 264.8 ps at FF), but one data
driver then reads 330 ps at SS, which no round after the repair round's
route can mend. No build from an empty folder has been made with the
change yet, so flat timing and the top's views of a make-built main are
still to come. top-26 gives SIGNOFF PASS
with 29 checks on main's RTL (top-sign-26), but it is top-22's database
with the ECO rounds run again, which `make` does not rebuild. The table
gives the figures of lane-16 and top-26.

The hand-off views were found to be optimistic at the lanes
(runs/views-writer.rst). The lane's views were written with a 0 ps clock
edge where the top's lane gate gives 48 ps at SS, held the SDC's 10 fF at
every smaller output load, and carried no on-chip variation on their
setup and hold constraints, which no tool derates. On top-22 the top's
worst setup at SS moves from +12.9 ps on the earlier lane views to -2.2 ps
on the new ones, on the path that flat timing missed. Commit a3117e1
writes the views at clock transitions of 0 to 80 ps, reads the SPEF again
after each load and carries the block's variation in the constraints, and
lane-16's new views agree with its netlist within 0.45 ps at every corner.
top-26's ECO rounds and its sign-off read the new views, while its
placement, clock tree and first routes are top-22's, built on the earlier
clock-tree views.

Release 1.0 is commit c4b2b4589d9c5c80abe2fa8e84ec2dc3ce9daaf6 (c4b2b45), and it is signed off. One
`make -j2 signoff` with `SIGNOFF_ARGS=--release`, from an empty build
folder in a fresh clone of c4b2b45, built both levels from the RTL to GDS
with every ECO round, gave SIGNOFF PASS under the release bars at both
levels and passed every own check, in 4 h 58 min on the earlier build machine (runs/release-1.0.rst,
which records its figures). Its first tile after a core reset can run on
settings older than the register file at the reset's end, and its views'
input constraints are single values at an input transition of 0.

The top's flow balances its clock leaves at the tree and again once routed
(runs/top-clock-balance.rst), starts each top scan chain on a head register
of the RTL beside its scan input (runs/top-scan.rst), holds a fanout limit
of 32 in the lane's flow constraints (runs/slew.rst), and holds the output
FIFO's beat counter beside `pix_ready` (runs/top-placement.rst). Its timing
ECO runs four rounds from copies of their scripts (runs/timing-eco.rst).
The balance round balances the routed clock tree and buffers each group of
sinks within 12 um of a clock pin over 50 ps at SS. The repair round swaps setup paths to SLVT, repairs slew
and hold (to 15 ps, and 30 ps more at the core inputs, since flat timing
counts their budgets from a mean 21 ps earlier, runs/lane-to-top.rst), and
routes every net again from its guides. The swap round then takes the
last setup and slew misses to SLVT in place and routes nothing. The trim
round takes a hold buffer off each path that still misses setup where the
hold through it keeps 15 ps at FF without it, and then routes every net
again (runs/top-25.rst).

Main's figures, from lane-16 and top-26 (runs/top-25.rst; runs/runs.rst
describes each run):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs against the model | every run passes | top: all ten runs, reset_settings among them, on the RTL and the netlists (gatesim 20 of 20 items); lane: bench and gatesim pass | function-21, top-sign-26, lane-sign-15 |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 27 of 30 and 19 of 20; lane 28 of 30 and 20 of 20 | top-sign-26, lane-sign-15 |
| Coverage | 90% of lines and branches | 100% of both at both levels | top-sign-26, lane-sign-15 |
| Lane timing, 0.943 ns | setup and hold slack at least 0 at sign-off | setup +4.1 ps at SS, hold +6.8 ps at FF, as lane-sign-14 | lane-sign-15 |
| Top timing, 0.943 ns | setup and hold slack at least 0 at sign-off, every corner | setup +12.6 ps at SS, +112.7 ps at TT, +161.5 ps at FF; hold +25.7 ps at SS, +20.8 ps at TT, +2.1 ps at FF; shift setup at least +737.1 ps, hold +2.1 ps at FF, all on the lane's new views | top-sign-26 |
| Top clock | port registers within 47.15 ps of the mean; clock-pin slew at most 60 ps at TT | port registers within 44.9 ps (FF); clock-pin slew 49.6 ps at TT, 0 of 10,076 pins over | top-sign-26 |
| Chain 0's hop in shift | timed with `hclk` rising with `clk` | 4,155 ps of setup and 5,596 ps of hold at SS before the ECO rounds of top-22, so `hclk` within 4 ns of `clk`; flush passes at +4 and -4 ns | top-22, checks-26 |
| Top cells, own | 36,000 locked, netlist 1.5 times | 67,616 instances in the final netlist (lanes counted once each), 18,404 of them hold delay cells; sign-off's size check passes (35,770 cells, buffers and ties aside) | top-26, top-sign-26 |
| SLVT share | at most 25% at each level | lane 6.35%, top 8.24% | checks-26 |
| Scan chains | 4 a lane, 16 at the top, all flushed | lane 4, top 16 (4,809 flops in chain 0), also with `hclk` 4 ns after and before `clk` | checks-26 |
| No unknown control output after reset | none | lane 0 of 3, top 0 of 53 | checks-26 |
| Lane utilization, channels, slices | 58%, at most 12 um, within 2 um | 57.04%, 6.048 um, 0.000 um in all 16 lanes | checks-26 |
| Idle power | at most 15% of full load | 11.12% (16.264 of 146.231 mW) | idle-26 |
| Flat timing across both levels | met | met in all four sessions: func setup +4.9 ps at SS (top to lane, `bank_rd_data` into lane 15), hold +2.1 ps at FF in both modes; the lanes' part of each boundary net is left out | flat-26 |
| Hand-off views against the netlists | within 3 ps or 1%, none optimistic for hold by more than 1 ps | lane (new writer): every arc at SS, TT and FF; top (new writer): not met at SS, TT and FF at the bank ports, where the netlist side loses the lanes' wire, and on up to 14 other earliest arcs by up to 2.1 ps | views-writer, views-23 |

Release 1.0's figures follow. In its release run the top took 3 h 56 min
from its first synthesis step to its GDS, and its sign-off 48 min at -j 11
(runs/release-1.0.rst). Every run in this table is the release run's, of
commit c4b2b45, but for mutants-3 and the first synthesis that the plan
quotes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample throughput | at least 16 pixels per cycle | 16.0 | lane-sign-13, top-sign-19 |
| Resolve throughput | at least 16 pixels per cycle | 16.0 | lane-sign-13, top-sign-19 |
| Resolve latency | at most 10 cycles | 7 | lane-sign-13, top-sign-19 |
| Bench runs against the model | every run passes | lane 11 of 11 items, 16 of 16 gate-level runs; top 13 of 13 items, 18 of 18 gate-level runs | lane-sign-13, top-sign-19 |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 27 of 30 and 19 of 20; lane 28 of 30 and 20 of 20; no survivor of mutants-3 could change a port of the top (runs/mutants-3.rst) | top-sign-19, lane-sign-13 |
| Coverage | 90% of lines and branches | top 100% of lines and branches, lane 100% of both | top-sign-19, lane-sign-13 |
| Lane timing, 0.943 ns | setup and hold slack at least 0 at sign-off, every corner | setup +4.1 ps at SS (TT +80.7 ps, FF +122.0 ps), hold +6.8 ps at FF (SS +29.7 ps, TT +16.9 ps) | lane-sign-13 |
| Lane clock | port registers near the mean arrival | latency 284 ps at SS, skew 54 ps, port registers within 34.6 ps, clock slew 45.5 ps; sign-off's clocks check passes | lane-sign-13 |
| Lane slew | at most 320 ps | 0 pins over at every corner, worst 279.5 ps at SS | lane-sign-13 |
| Top timing, 0.943 ns | setup and hold slack at least 0 at sign-off, every corner | setup +16.5 ps at SS, +151.7 ps at TT, +202.6 ps at FF; hold +8.2 ps at SS, +10.6 ps at TT, +6.2 ps at FF; shift mode setup at least +730.9 ps, hold the same | top-sign-19 |
| Top slew | at most 320 ps | 0 pins over at every corner, worst 304.8 ps at SS | top-sign-19 |
| Top clock | port registers within 47 ps (5% of the period) of the mean arrival; clock-pin slew at most 60 ps at TT | port registers within 23.9 ps; clock pins at most 53.9 ps at TT; mean register arrival 657 ps at SS, 516 ps at TT, 436 ps at FF; skew 277 ps | top-sign-19 |
| Routing and GDS | clean | lane 0 detailed-route violations, drc, lvs and routing pass; top 0 violations after each route, drc (410 windows), lvs and routing pass | lane-sign-13, top-19, top-sign-19 |
| Lane cells | 28,918 planned (the first synthesis, doc/plan.rst), 42,000 locked | 28,918 at synthesis; 33,074 placed and routed, of which 3,271 are hold delay cells (instances named hold and a number, counted on lane-14's final netlist) | lane-sign-13, lane-14 |
| Top cells, own | 38,991 planned (the first synthesis, doc/plan.rst), 36,000 locked with the netlist allowed 1.5 times | 38,839 at synthesis; 65,980 placed and routed, of which 16,822 are hold delay cells (instances named hold and a number) and 292 clock balance buffers, counted on top-19's final netlist; sign-off's size check passes | top-sign-19, top-19 |
| Lane utilization | 58% | 57.04% routed | checks-19 |
| Channels between lanes | at most 12 um | 6.048 um | checks-19 |
| SLVT share | at most 25% at each level | lane 6.35% routed; top 5.06% routed | checks-19 |
| Scan chains | 4 a lane, 16 at the top, all flushed | lane 4 routed (933 to 934 flops each); top 16 on the routed top with the routed lanes (4,809, 4,335 and 4,334 flops) | checks-19 |
| No unknown control output after reset | none | lane 0 of 3 on the routed netlist; top 0 of 53 (RTL) | checks-19 |
| Bit-slice placement | within 2 um of slot after routing | 488 of 488 registers at 0.000 um in every one of the 16 lane instances | checks-19 |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.34% (2.4 mV); top 0.97% (6.81 mV) | lane-sign-13, top-sign-19 |
| Lane power, full-load window | none | 7.03 mW at TT | lane-sign-13 |
| Idle power | at most 15% of full load | 11.01% (16.08 of 146.04 mW; lanes 8.19% of 116.04 mW, top 21.93% of 29.99 mW) on top-19's and lane-14's final netlists with the flow's SPEF, every pin annotated | idle-19 |
| Flat timing across both levels | met | met in all four sessions: func setup +6.9 ps at SS, hold +6.2 ps at FF in both modes; lane to top +42.6 ps setup and +27.1 ps hold, top to lane +6.9 ps and +37.5 ps | flat-19 |

What is open, and what weakens the result (signoff/pending): top-27's
slew and hold misses at FF, in both modes, with their figures; flat timing
keeps only the top's part of each net that crosses a lane's edge, since
OpenSTA joins no parasitics across the hierarchy, so its figures at the
lane boundary are not exact; the top's views disagree with its netlist at
the bank ports for the same reason, the resets appear in them as setup
against the clocks, and 14 earliest arcs of `pix_data` and `scan_out` are
up to 2.1 ps late (views-23, on top-23, since neither top-26's nor
top-27's views were written). The writer's faults stay listed under
`view-writer`. The two 'tool:' rows, on the mutants check's empty
black-box file, stay open, and nothing failed under them in top-sign-27.
Release 1.0 stays the signed-off release. The lane is deterministic at a
pinned thread count: lane-17 repeated lane-16's netlist and views byte
for byte and every sign-off figure of lane-15.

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
complete mutant score. In the release run both mutants checks
ran to the end with the empty file in place, and valgrind's memcheck shows
Yosys reading it uninitialised (runs/release-1.0.rst).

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
    make views-check          # read every view back, and time it against its netlist in OpenSTA (never builds)
    make checks               # own checks: reset, scan flush, Vt mix, utilization, channels
    make check-flat-timing check-slices-instances check-idle-power   # own checks on both routed levels
    make lane-check-floorplan lane-check-slices lane-early top-early-ci

`build/` holds every result; a later run restarts from the stage whose
inputs changed. The top's flow needs only the lane's clock tree and its
views (`lane-abstract-early`), so the lane's route and the top's flow run
side by side under `make -j2`. The full run is made at these pinned
thread counts, which fill the 15 cores of the build machine:

    make -j2 signoff LANE_CORES=7 TOP_CORES=8 TOP_LATE_CORES=14 SIGNOFF_LANE_CORES=3 SIGNOFF_TOP_CORES=11

The top's ECO rounds and final stage take TOP_LATE_CORES, since the lane's
flow has ended by then.
Release 1.0 is rebuilt from `git checkout c4b2b4589d9c5c80abe2fa8e84ec2dc3ce9daaf6`
(the tag `v1.0` is local to the build machine's repository and a clone
does not hold it) with an empty build folder and this line with `SIGNOFF_ARGS=--release` added; then
`make views views-check` writes the hand-off views into `build/views`
and reads them back.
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
