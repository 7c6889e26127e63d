The top on the settings fix and the views' input tables
=======================================================

top-22 is the top built from an empty build folder on a new build machine,
with the settings fix of commit e5fe8f1, beside lane-16. Its flow read
lane-16's clock-tree views, whose inputs carry setup and hold constraints
as tables of the input's transition (commit 4c855fd), and its ECO rounds
the routed lane's views written the same way. It ran at 8 threads to the
detailed route and at 14 for the three ECO rounds and the final stage.
top-21, started on the views with single input constraints, was stopped at
the clock tree once the tables were written, and its database was set
aside.

Flow
----

==========================  ==========================================
Stage                       Time (top-22)
==========================  ==========================================
Synthesis to placement      7 min
Clock tree with repair      13 min 40 s
Global route with repair    38 min
Detailed route              1 h 11 min 42 s, 0 violations after 19
                            passes (19,361, 2,919, 1,837, 31, ...)
Balance round               about 45 min, its route 0 violations after
                            11 passes
Repair round                about 55 min, its route 0 violations after
                            8 passes
Swap round and final stage  about 15 min
==========================  ==========================================

The worst setup endpoint at the clock tree and after the global-route
repair was again the enable of the clock gate u_export_ingress.u_head_gate
(+3.1 ps at the tree, -8.3 ps at global route). Its launching register,
u_issue.issued_pixel[1], sat behind four balance buffers on a leaf that
repair had made late (726 ps at SS against a gated target near 600 ps), and
the gate on the early branch (415 ps). Commit 3fb7f0f lets the routed
balance round take such padding off. In top-22's routed database the path
no longer came near the worst, and the round took no buffer off (0 of the
late leaves launched a path within 60 ps). The worst routed paths were
lane 8's pixel outputs into u_collect behind four BUFx3 repeaters (-73.2 ps
before the balance). The repair round's in-place swaps took 1,462 cells to
SLVT (worst setup -50.0 to +12.6 ps), and the swap round 49 more. The
flow's own report after the swap round: setup +12.6 ps, hold -0.4 ps.

Hold delay cells on the final netlist (instances named ``hold`` and a
number): 18,423, against top-20's 17,712. Clock balance buffers: 285.

Sign-off
--------

``signoff run signoff/rop_top.toml -j 11 --record`` (top-sign-22). A
first start was stopped after 404 s: its slack item failed only because
the pending row of top-20's setup miss had nothing left under it, so the
row was removed and the run started again.

Every item that had ended when this record was written passed: lock,
design, bench, coverage, size, placement, structure, crossings, grid,
equiv, rtl, macros, parasitics, electrical, corners, slack (30 of 30),
gatesim, power, mutants (27 of 30, 19 of 20), lvs, ir and routing. The
worst slacks from its timing reports:

=====  ======  ================  ================
Mode   Corner  Setup             Hold
=====  ======  ================  ================
func   SS      +12.9 ps          +22.6 ps
func   TT      +118.4 ps         +20.3 ps
func   FF      +170.7 ps         +1.6 ps
shift  SS      +739.7 ps         +22.6 ps
shift  TT      +804.8 ps         +20.3 ps
shift  FF      +843.7 ps         +1.6 ps
=====  ======  ================  ================

The clocks item then failed on clock-pin slew at TT in both modes::

    fail slew/func/TT: 67.129 ps (at most 60), g_column[5].u_slice.op_data[0]$_DFF_P_/CLK; 7 of 10076 pins over

and constrained passed. Its drc, sdc, exceptions and record items had not
ended when this record was written, so runs/signoff.csv was not renewed
by it, and top-22 is not signed off. The routed balance round buffers clock
pins over 55 ps at SS, which these 7 pins were not at that time.

Own checks
----------

checks-22 passed every routed check: reset (0 unknown control outputs of
53 at the top and of 3 in the lane), the scan flush (4 lane chains, 16
top chains, and 16 again with ``hclk`` 4 ns after and 4 ns before
``clk``), SLVT 6.35% in the lane and 8.06% at the top, lane utilization
57.04%, channels 6.048 um and every slice register at 0.000 um in all 16
lanes. idle-22: 11.11% of full load (16.248 mW).

flat-22 on sign-off's netlists and SPEF passes func FF (hold +1.6 ps),
shift SS (setup +739.7 ps) and shift FF, and fails func SS by 7.6 ps::

    top_to_lane  setup     -7.6 ps  from g_column[5].u_slice.lane_rst_n[1]$_DFF_P_/QN
                 to g_lane[13].u_lane/coarse.entries[26].entry_gate.gate/ENA

top-20's -62.0 ps at op_data into lane 15, which the views' single input
constraints hid, is gone. The new miss ends on a clock gate inside the
lane behind its reset input, and the top's sign-off on the lane's views
passes it. Its cause was not looked into.

views-22: make views wrote both levels' views. The lane's agree with its
netlist at every corner. The top's listing first stopped on rst_n, whose
worst path has no clock; with that fixed, the top at SS lists 57,800 arcs,
of which 42,394 differ: the ex_data and su_data inputs agree within
0.01 ps at every transition, but outputs that the lanes drive through the
top (bank_rd_addr) read up to 248 ps later in the view, bank_rd_data's
hold constraints up to 53.9 ps higher, and rst_n's setup 648 ps lower.
TT and FF were not compared.
