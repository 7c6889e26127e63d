Release 1.0
===========

Release 1.0 is commit c4b2b45 (``c4b2b4589d9c5c80abe2fa8e84ec2dc3ce9daaf6``). A tag ``v1.0``
was set on it in the build machine's repository only, so a clone holds
no tag and the release is named by its commit. Its flow, constraints,
RTL, benches and sign-off configurations are those of the signed-off run
(runs/signoff-run.rst, commit c254ec3); the commits between them changed
only documents, run records and the reason text of signoff/pending.

The run
-------

A fresh clone of c4b2b45, whose ``build/`` was a new empty folder, ran
the README's full build with the release bars::

    make -j2 signoff LANE_CORES=7 TOP_CORES=8 TOP_LATE_CORES=14 \
        SIGNOFF_LANE_CORES=3 SIGNOFF_TOP_CORES=11 SIGNOFF_ARGS=--release

The make built both levels from the RTL to GDS with every ECO round
(lane-14 and top-19), ran ``signoff run --release`` on the lane and then
on the top (lane-sign-13 and top-sign-19), and every own check on the
final netlists (checks-19, idle-19 and flat-19). It started at 17:35:19
UTC and exited 0 after 4 h 58 min 8 s (``/usr/bin/time``), with a peak
of 28.2 GB (28,223,384 kB) for one process.

The verdicts and the checks' own last lines, in the order they came::

    SIGNOFF PASS rop_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    RESET CHECK PASS
    RESET CHECK PASS
    SCAN FLUSH PASS
    SCAN FLUSH PASS
    VT MIX PASS: at most 25 %
    VT MIX PASS: at most 25 %
    LANE UTILIZATION PASS: within 2 points of the target 58 %
    TOP CHANNELS PASS: at most 12 um
    SLICES PASS: every slice register within 2.0 um of its slot in every lane
    IDLE POWER PASS
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLAT TIMING PASS: func mode, fast corner
    FLAT TIMING PASS: func mode, slow corner
    FLAT TIMING PASS: shift mode, fast corner
    FLAT TIMING PASS: shift mode, slow corner
    Elapsed (wall clock) time (h:mm:ss or m:ss): 4:58:08
    exit 0

``--release`` holds every bar of the release and lets nothing stay open.
Its record check compared each level's figures with runs/signoff.csv,
which the signed-off run wrote (24 of 24 items at each level), and no
figure moved beyond the file's six significant digits. Both mutants
checks ran to the end (top 27 of 30 and 19 of 20, lane 28 of 30 and 20 of
20) and noted that nothing failed under their 'tool:' rows of
signoff/pending::

    note: nothing fails under the pending row rop_lane:mutants:run in signoff 1.6d: remove the row if its fault is mended
    note: nothing fails under the pending row rop_top:mutants:run in signoff 1.6d: remove the row if its fault is mended

The command still hands Yosys an empty black-box file (``mutants/boxes.v``
is 0 bytes in both runs' folders), and Yosys 0.69 still reads that file's
first bytes uninitialised: valgrind's memcheck on
``yosys.bin -q -p "read_verilog boxes.v"`` with an empty file reports one
error, "Conditional jump or move depends on uninitialised value(s) at
Yosys::uncompressed", while 100 plain runs of the same command all passed.
The fault can still be reached, so both rows stay.

Sign-off figures
----------------

Every figure equals the signed-off run's (top-sign-18 and lane-sign-12)
to the digits that its records hold: runs/signoff.csv to six significant
digits, runs/runs.rst and the README to the digits shown.

===============================  ========================  ========================
Figure                           top-sign-19               lane-sign-13
===============================  ========================  ========================
Checks passed                    30 (4 not applicable)     28 (6 not applicable)
Setup slack, func                +16.5 ps SS, +151.7 TT,   +4.1 ps SS, +80.7 TT,
                                 +202.6 FF                 +122.0 FF
Hold slack, func                 +8.2 ps SS, +10.6 TT,     +29.7 ps SS, +16.9 TT,
                                 +6.2 FF                   +6.8 FF
Setup slack, shift, SS           +730.9 ps                 +6,342.6 ps
Worst slew, SS (limit 320)       304.8 ps, 0 pins over     279.5 ps, 0 pins over
Clock-pin slew, TT               53.9 ps                   45.5 ps
Mean register arrival, SS        657 ps                    284 ps
Clock skew                       277 ps                    54 ps
Port registers from the mean     23.9 ps                   34.6 ps
Static drop                      0.97% (6.81 mV)           0.34% (2.38 mV)
Power, workload at TT            142.4 mW                  7.03 mW
Cells placed                     65,980                    33,074
Cell area                        9,275 um2                 4,470 um2
Utilization (sign-off)           68.7%                     57.0%
Wire length                      1.092 m                   0.195 m
Detailed-route violations        0                         0
DRC windows                      410 of 2,048              36 of 84
Mutants                          27 of 30, 19 of 20        28 of 30, 20 of 20
Lines and branches covered       100%, 100%                100%, 100%
Sample, resolve, latency         16.0, 16.0, 7 cycles      16.0, 16.0, 7 cycles
===============================  ========================  ========================

The lane's sign-off took 22 min at -j 3 (its mutants check the longest
item, 1,318 s), and the top's 48 min 4 s at -j 11 (its clocks, sdc and
constraint audits the longest, about 44 min).

Own checks
----------

===============================  ===============================================
Check                            Figure (checks-19, idle-19, flat-19)
===============================  ===============================================
Reset, four-state                top 0 of 53 control output bits unknown (RTL,
                                 released at core cycle 39); lane 0 of 3 on
                                 the routed netlist (released at cycle 15)
Scan flush                       lane 4 chains of 933, 934, 934 and 934 flops,
                                 3,735 scan flops; top 16 chains (4,809, 13 of
                                 4,335 and 2 of 4,334 flops), 10,072 scan flops
                                 of its own, 0 on no chain at either level
Vt mix                           SLVT 6.35% of 33,074 lane cells, 5.06% of
                                 65,980 top cells
Lane utilization                 57.04% (4,470.0 um2 of cells in a 7,903.5 um2
                                 core)
Channels between lanes           6.048 um
Slice placement                  488 registers in each of the 16 lanes, worst
                                 0.000 um
Idle power                       11.01% of full load (16.079 of 146.035 mW);
                                 lanes 8.19% of 116.044 mW, top 21.93% of
                                 29.991 mW; 2,013,408 of 2,013,408 pins
                                 annotated
Flat timing                      func setup +6.9 ps at SS (TNS 0), hold +6.2 ps
                                 at FF and +8.2 ps at SS; shift setup +730.9
                                 ps at SS, hold as in func; boundaries at SS:
                                 lane to top +42.6 ps setup, top to lane +6.9
                                 ps, lane to lane +254.5 ps; hold at FF: lane
                                 to top +27.1 ps, top to lane +37.5 ps, lane
                                 to lane +54.6 ps; 0 drivers unannotated in
                                 each of the four sessions
===============================  ===============================================

Hold delay cells, counted on the final databases: 16,822 at the top
(instances named ``hold`` and a number) and 3,271 in the lane. The lane's
earlier count of 3,272 took in the register ``hold_q``, which carries the
lane's ``hold`` input.

Stage times
-----------

From the flow's logs and their dates:

============================  ==========================  ==========================
Stage                         lane-14 (7 threads)         top-19 (8 threads, 14
                                                          from the ECO rounds on)
============================  ==========================  ==========================
Synthesis                     1 min 18 s                  1 min 13 s
Floorplan                     32 s                        50 s
Placement with repair         2 min 6 s                   4 min 52 s
Clock tree with repair        43 s                        8 min 49 s
Global route with repair      2 min 59 s                  40 min 46 s
Detailed route                1 h 19 min 45 s             1 h 8 min 30 s
Threshold-voltage ECO         33 s                        -
Timing ECO                    32 min 45 s                 balance round 46 min 46 s;
                                                          repair round 56 min 14 s;
                                                          swap round 1 min 33 s
Final                         1 min 20 s                  5 min 47 s
Sign-off                      22 min at -j 3              48 min 4 s at -j 11
============================  ==========================  ==========================

The run took 52 min longer than the signed-off run's 4 h 5 min 51 s,
on a new machine of the same kind. On the top's path, which sets the
run's length, the time went to global route (40 min 46 s against 30 min
4 s), detailed route (+14 min), the balance and repair rounds (+6 min 30 s
and +12 min 17 s) and sign-off (48 min 4 s against 39 min 32 s). Why
these stages ran slower was not measured. The stages gave the same
results: the lane's detailed route passed through 8,866,
1,376, 1,158, 63, 8, 4, 4 and 0 violations and its ECO route through 584,
532, 532 and 0, the top's detailed route through 19,094, 2,935, 1,882,
61, 5, 1, 1 and 0 and its two ECO routes to 0 after 7 and 8 passes, as
top-18's did, every sign-off figure repeated, and the picture of
lane-14's cells that scripts/layout_boxes.py and
scripts/layout_picture.py draw from its final database equals
doc/images/lane9_cells.png byte for byte.

Views
-----

``make views`` (2 min 6 s, 8 threads at the top and 4 in the lane) and
``make views-check`` then ran in the same build folder while the make's
flat check ran (views-19)::

    LEF rop_top: 639.576 x 319.788 um, 5892 pins (5890 signal, 2 supply), 13 obstructions
    Liberty rop_top_slow/rop_top: 8712 arc sets, 17424 timing arcs
    rop_top slow: worst slack max 94.21, min 82.49; typical 198.77 and 54.29; fast 243.83 and 38.78
    Netlist rop_top: 65996 instances, 74352 nets, 5890 ports
    Top cell rop_top: (0.000, 0.000) to (639.576, 319.788) um, 639.576 x 319.788 um
    read_gds: rop_top PASS
    LEF rop_lane: 67.392 x 119.880 um, 934 pins (932 signal, 2 supply), 10 obstructions
    Liberty rop_lane_slow/rop_lane: 1483 arc sets, 2966 timing arcs
    rop_lane slow: worst slack max -7.53, min 108.93; typical 77.28 and 77.66; fast 123.67 and 56.96
    Netlist rop_lane: 33074 instances, 33368 nets, 932 ports
    read_gds: rop_lane PASS
    views-check: every view read back

The slack lines are gathered from the six read-back logs, one a level and
corner; the other lines are as the logs print them. Each figure that
views-18 recorded (the top's LEF, arcs and instances, its slack at SS and
FF, and the lane's -7.5 ps) came out the same. ``make views-check`` took
1 min 42 s.

This is the release's hand-off: the GDS, LEF, Liberty of three corners,
final netlist, SPEF and the two mode SDCs of each level, in
``build/views``. The lane's read-back setup of -7.5 ps in its port wrapper
is no miss of the lane (runs/lane-views.rst): the wrapper counts the
output budget from the clock pin, and the lane's Liberty view times every
clock-to-output arc later than the netlist does.

Pictures
--------

``make top-pictures`` on this build drew the top's cells and its
global-route congestion (worst grid cell 183%), and both pictures equal
top-18's, doc/images/top18_cells.png and
doc/images/top18_congestion_grt.png, byte for byte.

Weaknesses
----------

The weaknesses that the README lists stay as they were, and
runs/lane-views.rst adds one: the lane's views read the
earliest output arrivals up to 48.9 ps late at SS and 26.2 ps at FF.
