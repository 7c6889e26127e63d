Main from an empty build folder
===============================

We ran the README's full build on commit 3805907, the first build of the
settings fix (the RTL of commit 256006f) from synthesis on the lane's
views from the new writer. It ran in a fresh clone whose ``build/`` was a
new empty folder, at the thread counts that the README gives::

    make -j2 signoff LANE_CORES=7 TOP_CORES=8 TOP_LATE_CORES=14 \
        SIGNOFF_LANE_CORES=3 SIGNOFF_TOP_CORES=11 SIGNOFF_ARGS=--record

The make built lane-17 and top-27 to GDS with every ECO round, and
sign-off passed the lane (lane-sign-16) and failed the top (top-sign-27)
by two items. The make then stopped, so flat timing did not run. It
started at 09:46:44 UTC and exited 2 after 5 h 25 min 1 s
(``/usr/bin/time``). The top's hand-off views were started beside the
top's sign-off and stopped once it had failed.

The verdicts::

    SIGNOFF PASS rop_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rop_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The clone lay outside the project's usual folder, so the lane's lock
check found no locked limits beside it and read N/A. The locked
limits were then made available beside the clone, ``signoff run --only
lock`` on the lane passed there (2 of 2 items), and the top's run, which
came later, compared them too.

The lane
--------

lane-17's netlist, LEF and slow Liberty view equal lane-16's byte for
byte, and every figure of lane-sign-16 equals lane-sign-15's: setup +4.1
ps at SS, hold +6.8 ps at FF, 33,074 cells, 28 of 30 and 20 of 20
mutants. Its detailed route passed through 8,866, 1,376, 1,158, 63, 8,
4, 4 and 0 violations and its ECO route through 584, 532, 532 and 0, as
lane-14's did.

The top
-------

top-27 repeats top-24 to global route: the placement, clock tree and
global-route stage metrics are equal, and setup read -52.8 ps there. The
detailed route passed through 19,119, 2,696, 1,858, 45, 2, 2 and 0
violations. The ECO rounds then read::

    balance  before: worst slack max -86.8, min -17.9
             [INFO FLW-0198] routed clock balance: 19 buffers on 10 clock nets with a clock pin over 50 ps at SS
    repair   before: worst slack max -32.1, min -25.0
             [INFO FLW-0186] VT swap: 501 cells to SLVT, 0 taken back for hold
             [INFO RSZ-0032] Inserted 273 hold buffers.
    swap     before: worst slack max -8.5, min 4.0
             [INFO FLW-0186] VT swap: 116 cells to SLVT, 1 taken back for hold
             after: worst slack max 10.5
    trim     [INFO FLW-0213] ECO trim: 0 hold buffers out

so the trim round kept its input. top-sign-27 failed on two items::

    fail slew/func/FF: 4 pins over; worst clkbuf_leaf_44_u_beat_decoder.beat_clk/A 0.3316 ns (at most 0.32), clkbuf_leaf_43_u_beat_decoder.beat_clk/A 0.3312 ns (at most 0.32)
    fail hold/func/FF: -0.001149 ns (at least 0), g_lane[10].u_lane/scan_out[3] to u_beat_decoder.quad_colours[496]$_DFF_P_/SI; 1 of 28465 endpoints miss, by 0.001149 ns in all

and on the same two in shift mode. The rest passed, against top-sign-26's
figures:

===============================  ======================  ======================
Figure                           top-sign-27             top-sign-26
===============================  ======================  ======================
Setup slack, func                +10.5 ps SS, +115.5     +12.6 ps SS, +112.7
                                 TT, +162.0 FF           TT, +161.5 FF
Hold slack, func                 +23.3 ps SS, +19.3      +25.7 ps SS, +20.8
                                 TT, -1.1 FF             TT, +2.1 FF
Setup slack, shift, SS           +739.2 ps               +737.1 ps
Worst slew, TT and FF            317.4 and 331.6 ps      under 320 ps
Clock-pin slew, TT               53.6 ps                 49.6 ps
Port registers from the mean     45.4 ps (SS)            44.9 ps (FF)
Static drop                      0.90% (6.28 mV)         0.97% (6.77 mV)
Power, workload at TT            142.9 mW                142.6 mW
Cells placed                     70,041                  67,600
DRC windows                      410, 0 violations       410, 0 violations
Mutants                          27 of 30, 19 of 20      27 of 30, 19 of 20
===============================  ======================  ======================

The final netlist holds 70,057 instances, 21,017 of them hold delay cells
(instances named ``hold`` and a number) and 292 clock balance buffers.

Cause
-----

Both misses lie under one net of the clock tree,
``clknet_2_1_0_u_beat_decoder.beat_clk``. The tree builder left its
driver, a BUFx24 at (50.9, 124.7) um in the west column, beside a dummy
load and drove ten leaf buffers from there, at x = 90 to 107 um and y =
71 to 138 um, so up to 95 um away. On sign-off's extraction the net has
4.7 kOhm of resistance and 38 fF of wire, 74 fF with the pins, and every
leaf input reads 272 to 332 ps at FF (259 to 312 ps at SS). FF is the
worse corner because the pins' capacitance is higher there (2.72 fF for a
BUFx24 input against 2.27 fF at SS) while the wire is the same. The four
leaves over the limit are the farthest, and the register that misses hold
takes its clock from the slowest of them. These figures come from an
OpenSTA session on sign-off's database, parasitics and constraints at FF,
which repeats sign-off's slews and hold slack.

No round of the ECO looked at such a pin. The balance round buffers
register clock pins over 50 ps, the repair round's repair_design leaves
clock nets alone, and the swap round takes only drivers whose own output
is near the limit. The driver's output here reads 13.4 ps. In the same
session, that driver's SLVT twin took the worst input from 331.6 to 330.4
ps only, since the wire sets the slew.

The fix
-------

The balance round now also groups the inputs of the tree's buffers that
read over 250 ps at either corner, as it groups slow register clock pins,
and puts a BUFx12f at the middle of each group (eco_clock.tcl,
``buffer_slow_tree_inputs``). The long wire then carries a few pin loads,
and the repair round times the new arrivals. On top-27 only this net has
a tree input over 250 ps at FF (the next is 213.6 ps). In a session with
placement estimates on every net, where five of the leaf inputs read 228
to 295 ps before the change, four such buffers placed by hand took the
group inputs to 123 to 166 ps and those leaf inputs to 10 to 15 ps, and
those leaves came 27 to 39 ps earlier. That is an estimate on the
unrouted change and not a routed result.

A trial of the changed round (top-28) then ran on a copy of top-27's build folder,
from its filler database, at 14 threads, through the repair, swap and
trim rounds and the final stage (``make -o signoff-lane signoff-top`` in
a clone of commit 1f35f24, whose stamps matched top-27's up to the ECO
rounds). The balance round repeated top-27's balance and then added the
four buffers::

    [INFO FLW-0199] routed clock balance: clknet_2_1_0_u_beat_decoder.beat_clk, 3 sinks within 12 um of clkbuf_leaf_44_u_beat_decoder.beat_clk/A behind a BUFx12f_ASAP7_75t_L at 90.846 73.755
    [INFO FLW-0216] routed clock balance: 4 buffers on 1 clock nets with a tree buffer input over 250 ps

On the balanced database with the repair round's extraction, no input of
a tree buffer on that net read over 150 ps at FF, and the worst tree
buffer input on the die read 212.1 ps (``clk_reset_tap``). The leaves'
earlier clock took the balance round's hold to -53.7 ps (top-27: -21.1
ps), and the repair round inserted 318 hold buffers (top-27: 273). Its
route ended at 0 violations after 9 passes, the swap round read setup
+6.3 ps and hold +6.0 ps (top-27: +10.5 and +4.0), and the trim round
took nothing. ``signoff run --only parasitics,corners,slack,electrical``
on the trial's final database (top-sign-28, its own ``--out``) then read::

    PASS  slack        30 of 30 items passed, 154 s
    FAIL  electrical   11 of 13 items passed, 153 s
            fail slew/func/SS: 1 pins over; worst place16063/Y 0.33 ns (at most 0.32)
    figures: period_ns=0.943 setup_slack_ns=0.006314 hold_slack_ns=0.00629

So both of top-27's misses are mended there: hold +6.3 ps at FF, the
worst slew at FF 264.8 ps, and setup +6.3 ps at SS. One data driver is
over instead, in both modes at SS. ``place16063`` (a BUFx2) read 387 ps
before the repair round in top-27 and in the trial alike; the repair
round mended it in top-27, but in the trial its route left it at 387.7
ps, and the swap round, which can only change a cell's threshold
voltage, took it to SLVT and 330.0 ps. A driver that needs a larger cell
after the repair round's route has no round that can mend it, and that
is the next fault to remove. The trial ran no other check, and its
figures come from a build that was not made from an empty folder.

Stage times
-----------

From the file dates of the stage logs, with the lane's and the top's flows
side by side:

============================  ==========================  ==========================
Stage                         lane-17 (7 threads)         top-27 (8 threads, 14
                                                          from the ECO rounds on)
============================  ==========================  ==========================
Synthesis to clock tree       6 min                       20 min (tree 12 min 7 s)
Global route with repair      3 min 41 s                  50 min 52 s
Detailed route                1 h 26 min 53 s             1 h 19 min 55 s
Threshold-voltage ECO         1 min                       -
Timing ECO                    39 min                      balance round 46 min;
                                                          repair round 49 min;
                                                          swap round 2 min; trim
                                                          round 1 min
Final                         2 min                       6 min 17 s
Views                         13 min                      stopped
Sign-off                      28 min at -j 3              55 min at -j 11, with the
                                                          trial below beside it
============================  ==========================  ==========================

The top's flow started at 09:59 once the lane's clock-tree views were
written, and its final stage ended at 14:17, 4 h 29 min after the make
began.

Own checks
----------

The make ran the own checks on the routed levels beside the top's
sign-off, and every one passed (checks-27, idle-27): no control output
unknown after reset (0 of 53 at the top, released at core cycle 39, and 0
of 3 in the lane), every scan chain flushed (4 in the lane, 16 at the
top, also with ``hclk`` 4 ns after and before ``clk``), SLVT 6.35% of the
lane's 33,074 cells and 6.47% of the top's 70,041, lane utilization
57.04%, channels 6.048 um, every slice register at 0.000 um from its slot
in all 16 lanes, and idle power 11.18% of full load (16.382 of 146.520
mW, lanes 8.19%, top 22.58%, every pin annotated).

Not run
-------

Flat timing (the make stops once the top's sign-off fails), the top's
hand-off views (stopped), ``make views-check`` and the layout pictures.
