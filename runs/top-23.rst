The top's clock-pin slew at TT
==============================

top-22's sign-off failed its clocks check on clock-pin slew at TT, in both
modes::

    fail slew/func/TT: 67.129 ps (at most 60), g_column[5].u_slice.op_data[0]$_DFF_P_/CLK; 7 of 10076 pins over

Cause
-----

All 7 pins hung on one leaf net, ``clknet_4_13_0_g_column[5].u_slice.data_clk``.
Its BUFx24 stood at (373.7, 177.4) um and its 16 sinks around (403, 190) um,
so about 43 um of wire with 2.8 kOhm in its segments set the slew: the
driver's own output slew was 11.2 ps at TT and 16.6 ps at SS, and the far
pins read 67.1 ps at TT and 67.8 ps at SS on top-22's final database with
the flow's SPEF. Seven of the 16 sinks were ``clk_balance_slew`` buffers.
The balance round had found those 7 registers over 55 ps at SS and put a
BUFx4f beside each one on the same net, which left the wire as it was and
added load to it, so the other 9 registers went over the limit once the
net was routed again. The same held, less far, for the net of column 3
(``clknet_4_7__leaf``, 59.9 ps at TT).

Fix
---

Commit 78f827a changes the balance round's last step
(``flow/rop_top/eco_clock.tcl``). Each clock net with a clock pin over
50 ps at SS gets one BUFx12f at the middle of its sinks, which drives them
all, so the long wire carries a single load. A wire-dominated slew reads
about the same at SS and TT (67.8 and 67.1 ps above), so 50 ps at SS leaves
10 ps for the routes that follow. On top-22's final database the new step
split 6 nets; in top-23's balance round it split 13::

    [INFO FLW-0199] routed clock balance: clknet_4_13_0_g_column[5].u_slice.data_clk split, 16 sinks behind a buffer at 404.314 190.468
    [INFO FLW-0198] routed clock balance: 13 clock nets with a clock pin over 50 ps at SS

Run
---

top-23 is top-22's database from its filler stage (``5_3_fillcell.odb``,
the same synthesis, placement, tree and routes) with the three ECO rounds
and the final stage run again at commit 78f827a, at 12 threads. The RTL is
commit 256006f's and the lane is lane-16.

==========================  ==========================================
Stage                       Time (top-23)
==========================  ==========================================
Balance round               67 min, its route 0 violations
Repair round                59 min, its route 0 violations
Swap round                  3 min
Final stage                 7 min
==========================  ==========================================

The repair round took 1,450 cells to SLVT (worst setup -23.4 to
+12.2 ps), and the swap round 110 more. The flow's own report after the
swap round: setup +8.0 ps, hold -1.6 ps, on the repair's estimates.
Hold delay cells on the final netlist: 18,331 (top-22: 18,423). Clock
balance buffers: 266, 13 of them the new splits. Instances: 67,535.

Sign-off
--------

``signoff run signoff/rop_top.toml -j 11 --record`` (top-sign-23), beside
the own checks and the views below, took 56 min. It ended with::

    SIGNOFF OPEN rop_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every item but two passed: lock, design, bench, coverage, size,
structure, placement, equiv, crossings, rtl, grid, parasitics,
electrical, corners, slack (30 of 30), gatesim, macros, power, mutants,
lvs, ir, routing, exceptions, constrained, sdc, drc (410 windows), levels
and goals. The worst slacks from its report:

=====  ======  ================  ================
Mode   Corner  Setup             Hold
=====  ======  ================  ================
func   SS      +8.4 ps           +27.5 ps
func   TT      +106.9 ps         +19.3 ps
func   FF      +154.3 ps         +0.5 ps
shift  SS      +739.9 ps         +27.5 ps
shift  TT      +805.1 ps         +19.3 ps
shift  FF      +843.9 ps         +0.5 ps
=====  ======  ================  ================

The clocks item failed on clock-pin slew at TT in both modes, worse than
top-22::

    fail slew/func/TT: 166.33 ps (at most 60), g_column[4].u_slice.lane_hold[1]$_DFF_P_/CLK; 9 of 10076 pins over

On top-23's final database with the flow's SPEF at TT, all 9 pins hang on
3 nets behind the new BUFx12f buffers, 6 of them on
``clk_balance_net_slew6534457`` (166.3 ps down to 113.8 ps), whose sinks
are the ``lane_hold`` and ``lane_rst_n`` registers of slices 0 to 4. That
leaf runs along the stripe from slice to slice, so a buffer at the middle
of its sinks stood 100 um or more from most of them. The nets of the tight
groups were mended: column 5's ``op_data`` registers, 67.1 ps on top-22,
are no longer among the pins over 45 ps. Commit bad7ec7 replaces the
middle-of-the-net buffer with one buffer for each group of sinks within
12 um of a slow pin, the slowest first. Run on top-23's final database
with the flow's SPEF, it would put 12 buffers on the 4 nets with a pin
over 50 ps at SS, one to five sinks each. No layout has run it yet.

Port skew at SS is 44.5 ps against 47.15 ps allowed.

Own checks
----------

checks-23 passed every check: reset (0 unknown control outputs of 53 at
the top and of 3 in the lane), the scan flush (4 lane chains, 16 top chains, and 16 again with
``hclk`` 4 ns after and 4 ns before ``clk``), SLVT 6.35% in the lane and
8.14% at the top, lane utilization 57.04%, channels 6.048 um and every
slice register at 0.000 um in all 16 lanes.

idle-23 (make check-idle-power on the final netlists with the flow's SPEF)
passed: idle 11.13% of full load (16.276 of 146.252 mW; lanes 8.19%, top
22.44%).

flat-23 (make check-flat-timing FLAT_SOURCE=signoff) passes func FF (hold
+0.5 ps) and fails func SS by 3.0 ps (31.8 ps in total), top to lane::

    FAIL top_to_lane setup slack -3.0 ps

from ``g_column[4].u_slice.lane_hold[1]``, the register behind the slowest
clock pin above, into lane 12. flat-22's -7.6 ps path from
``lane_rst_n[1]`` of slice 5 now meets. The shift sessions ran apart
(flat-23-shift). Flat timing drops the lane's share of every net that
crosses a lane's edge (runs/views-writer.rst), so its figures at the lane
boundary are not exact.
