The top's clock-pin slew mended, and the trim round
===================================================

top-23's sign-off failed its clocks check on clock-pin slew at TT, 166.3 ps
on 9 pins, behind the buffers that its balance round put at the middle of
leaf nets that run from slice to slice (runs/top-23.rst). Commit bad7ec7
gives each group of sinks within 12 um of a clock pin over 50 ps at SS a
buffer of its own at the group's middle. top-25 is the first layout with
it.

Run
---

top-25 is top-22's database from its filler stage (``5_3_fillcell.odb``,
flow 3fb7f0f, RTL of commit 256006f, which main still has) with the three
ECO rounds run again at commit 42e5f39 at 10 threads, on lane-16's views
from the new writer (runs/views-writer.rst). top-23 had started from the
same database. top-24, the top from synthesis at main's head, had reached
global route with -52.8 ps of setup before its ECO rounds, and its detailed
route was stopped to leave memory to top-25.

==========================  ==========================================
Stage                       top-25
==========================  ==========================================
Balance round               54 min, its route 0 violations after 11
                            passes (18,901, 3,057, 1,819, 33, ...)
Repair round                61 min, its route 0 violations after 7
                            passes (19,974, 3,086, 1,842, 47, ...)
Swap round                  2 min
Final stage                 6 min
==========================  ==========================================

The balance round found 13 clock nets with a pin over 50 ps at SS and put
19 buffers on them, from one to 16 sinks each::

    [INFO FLW-0199] routed clock balance: clknet_leaf_24_clk_regs, 1 sinks within 12 um of g_column[4].u_slice.lane_hold[1]$_DFF_P_/CLK behind a BUFx4f_ASAP7_75t_L at 334.719 125.955
    [INFO FLW-0199] routed clock balance: clknet_4_13_0_g_column[5].u_slice.data_clk, 16 sinks within 12 um of g_column[5].u_slice.set_data[23]$_DFF_P_/CLK behind a BUFx12f_ASAP7_75t_L at 404.314 190.468
    [INFO FLW-0198] routed clock balance: 19 buffers on 13 clock nets with a clock pin over 50 ps at SS

``clknet_leaf_24_clk_regs``, the leaf of the ``lane_hold`` and
``lane_rst_n`` registers whose pins failed on top-23, got four of them, at
slices 0, 1, 3 and 4. On the balance round's routed database with
the next round's extraction, no clock pin read over 47.2 ps at TT (two
over 45 ps: ``g_column[7].u_slice.lane_hold[1]`` and the data gate of
slice 5), and the same held on the final database with the flow's SPEF
(47.19 ps).

The repair round read setup -62.2 ps on its extraction, with the new lane
views and the new clock buffers in place (the two effects were not
separated), and took 1,596 cells to SLVT (to +8.5 ps). It then inserted 315
hold buffers. The swap round took 41 more cells to SLVT and left three
bank inputs short::

    ECO before
    worst slack max -7.5
    VT swap round 2: 0 cells to SLVT, worst setup -7.5 ps

Sign-off of top-25
------------------

``signoff run signoff/rop_top.toml -j 11 --record`` (top-sign-25) took
51 min and ended::

    SIGNOFF FAIL rop_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.006714 ns (at least 0), bank_rd_data[1334] to g_lane[10].u_lane/bank_rd_data[54]; 3 of 28476 endpoints miss, by 0.01739 ns in all
    fail pending/slew/func/TT: nothing fails under the pending row rop_top:clocks:slew/func/TT: remove the row

The clock-pin slew is mended in both modes::

    slew/func/TT: 47.187 ps (at most 60), g_column[7].u_slice.lane_hold[1]$_DFF_P_/CLK; 0 of 10076 pins over

so the two pending rows came out. Port skew is 45.7 ps at FF (44.9 ps at
SS) against 47.15 ps. drc, lvs, routing, ir, exceptions and the rest
passed. The three setup misses are bank inputs of lanes 10 and 11. Each
runs from its port through three HB4xp67 hold buffers, the input buffer
and a fourth hold buffer to the lane's pin, about 270 ps of hold delay at
SS, while hold at FF through the same buffers reads +128 ps. Hold was
repaired there against the lane's earlier views, and the repair round,
which repairs no setup with the resizer, could not undo it.

Trim round
----------

Commit dc4ea26 adds a fourth round, which takes the slowest hold buffer
off each path that misses setup when the hold slack through it, less its
delay at FF, keeps the 15 ps margin, and routes every net again only if it
took one off. On top-25's swapped database::

    [INFO FLW-0212] ECO trim: hold29427 out for g_lane[10].u_lane/bank_rd_data[54], 78.6 ps at SS, hold 128.3 ps through it, 36.9 ps at FF
    [INFO FLW-0213] ECO trim: 3 hold buffers out
    ECO after, on the wires of the nets before the change
    worst slack max 12.3

The round took 55 min at 12 threads, its route 0 violations after 8
passes (20,005, 3,082, 1,932, 43, ...), and the final stage 6 min. top-26
is top-25 with that round and the final stage run again: 67,616
instances, 18,404 of them hold delay cells and 272 clock balance buffers.

Sign-off of top-26
------------------

``signoff run signoff/rop_top.toml -j 11 --record`` at commit 0157aa5
(top-sign-26), beside the own checks, took 40 min::

    SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====  ======  ================  ================
Mode   Corner  Setup             Hold
=====  ======  ================  ================
func   SS      +12.6 ps          +25.7 ps
func   TT      +112.7 ps         +20.8 ps
func   FF      +161.5 ps         +2.1 ps
shift  SS      +737.1 ps         +25.7 ps
shift  TT      +803.1 ps         +20.8 ps
shift  FF      +842.4 ps         +2.1 ps
=====  ======  ================  ================

=========================  ==============  ==============
Figure                     top-sign-23     top-sign-26
=========================  ==============  ==============
Clock-pin slew at TT       166.3 ps,       49.6 ps,
                           9 pins over     0 pins over
Port skew, worst corner    44.5 ps (SS)    44.9 ps (FF)
Setup at SS                +8.4 ps         +12.6 ps
Hold at FF                 +0.5 ps         +2.1 ps
Mutants                    27/30, 19/20    27/30, 19/20
=========================  ==============  ==============

top-sign-23 timed the lanes on their earlier views and top-sign-26 on the
new ones. The worst clock pin at TT is now
``g_column[7].u_slice.op_data[42]`` at 49.6 ps, read from sign-off's own
extraction (the flow's SPEF gave 47.2 ps at ``lane_hold[1]`` of slice 7).
The mutants check ran with the empty black-box file again
(``mutants/boxes.v``, 0 bytes), and nothing failed under its 'tool:' row.

Own checks
----------

checks-26 passed every check: reset (0 unknown control outputs of 53 at
the top and of 3 in the lane), the scan flush (4 lane chains, 16 top
chains, and 16 again with ``hclk`` 4 ns after and 4 ns before ``clk``),
SLVT 6.35% in the lane and 8.24% at the top, lane utilization 57.04%,
channels 6.048 um and every slice register at 0.000 um in all 16 lanes.
idle-26 passed: idle 11.12% of full load (16.264 of 146.231 mW; lanes
8.19%, top 22.41%).

flat-26 (make check-flat-timing FLAT_SOURCE=signoff on top-sign-26's and
lane-sign-15's netlists and SPEF) passes in all four sessions. At SS the
worst setup is +4.9 ps, top to lane, from ``bank_rd_data[2006]`` into
lane 15, and lane to top +25.6 ps. flat-23's -3.0 ps path from
``lane_hold[1]`` of slice 4 now meets. Hold is +2.1 ps at FF in both
modes. Flat timing still drops the lane's share of every net that crosses
a lane's edge (runs/views-writer.rst).

Not run on top-26: the top's hand-off views and their check (the views
rows of the README stay views-23's, on top-23), and a ``make signoff``
from an empty build folder. ``make`` at main's head does not rebuild
top-26: its stamps start the top from synthesis on the lane's new views,
which is top-24. top-26 is rebuilt from top-22's filler database (flow
3fb7f0f) with ``make -o <results>/5_3_fillcell.odb top-final`` at commit
0157aa5.
