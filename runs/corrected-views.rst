The top on the corrected lane views
===================================

top-20 is the top built again from an empty build folder on the lane's
corrected clock-tree views (commit ebbee87 to be61f6e for the view
scripts), beside lane-15, at 8 threads to its detailed route and 14 for
the three ECO rounds and the final stage. Its ECO rounds read lane-15's
corrected routed views. This record covers what the session could run
before it had to stop. top-20 is not signed off.

Flow
----

Synthesis to detailed route took 2 h 21 min (from 04:26, the top's route
beside the lane's), and the three ECO rounds and the final stage 1 h 44 min
(to 08:33). The detailed route ended with 0 violations after 7 passes
(18,872, 2,754, 1,715, 29, 7, 7, 0), and so did the balance and repair
rounds. The balance round opened at -86.5 ps setup and
-11.8 ps hold, and the repair round at -19.1 ps and -18.6 ps; its swap
took 15 cells to SLVT and it added 123 hold buffers on 4,261 endpoints
under the hold margin.

Hold delay cells, counted on the final netlist (instances named ``hold``
and a number): 17,712 at the top against top-19's 16,822, and 3,271 in
lane-15 as in lane-14. The top has 67,002 instances in its final netlist.

Sign-off
--------

``signoff run signoff/rop_top.toml -j 11 --record`` (top-sign-20) ran
beside the own checks and ``make views``, and the kernel stopped it after
11 min 24 s for lack of memory (the command's own process at 15.8 GB of
the machine's 48). Its items up to power had run; ir, drc, lvs, routing,
clocks, sdc, constrained, exceptions, mutants and record had not, and
runs/signoff.csv was not renewed. The slack item failed::

    FAIL  slack        29 of 30 items passed, 317 s
            fail setup/func/SS: -0.020248 ns (at least 0), u_issue.issued_pixel[1]$_SDFF_PP0_/QN to u_export_ingress.u_head_gate.gate/ENA; 2 of 28470 endpoints miss, by 0.02739 ns in all

The worst slacks in its reports, func mode:

======  ==========  ==========
Corner  Setup       Hold
======  ==========  ==========
SS      -20.2 ps    +22.6 ps
TT      +130.8 ps   +20.0 ps
FF      +185.8 ps   +6.4 ps
======  ==========  ==========

The failing path starts at a top register on the branch padded to the
lanes' insertion, whose clock arrives at 816 ps, and ends at the enable of
the export ingress's head clock gate, which sits on the early ``clk``
branch (its clock pin at 413 ps after the next edge). top-19 met it. The
swap round did not reach it, since the flow's own timing before sign-off
extraction read it inside its margin. Its repair belongs in the clock
balance, which should either pad the gate's branch with the registers or
pull its launching register off the padded branch; that was not tried.

Own checks
----------

checks-20 and idle-20 passed beside the sign-off: reset, scan flush, Vt
mix, lane utilization, channels, slice placement and idle power (``make
signoff-checks-routed``). flat-20 (``make check-flat-timing
FLAT_SOURCE=signoff``, on the netlists and SPEF that top-sign-20 had
written before it stopped and lane-sign-14's) passed func FF, shift SS
and shift FF and failed func SS::

    FIGURE flat_boundary_setup_ps_top_to_lane_func_slow -62.0
      top_to_lane  setup    -62.0 ps  from g_column[7].u_slice.op_data[64]$_SDFF_PN0_/QN to g_lane[15].u_lane/op_q[8]$_DFF_P_/D
    FLAT TIMING FAIL: func mode, slow corner

Lane to top reads +45.4 ps setup and +51.6 ps hold at SS, top to lane
hold +117.3 ps. The top's sign-off on the lane views passes these paths.
The lane's input setup and hold arcs are single values that the writer
takes at an input slew of 0, while the top drives ``op_data`` through a
long stripe wire, so the views cannot show this miss. flat-19 met the same
boundary at +6.9 ps; why top-20's slice driver is slower was not found.

Views
-----

``make views`` wrote both levels' views (views-20): the top's three
Liberty views hold 2,964 outputs with latest and earliest arcs at 41
loads each. ``make views-check`` passed every read-back and the lane's arc
comparison at SS, TT and FF (as in runs/lane-views.rst). The top's netlist
listing, with sixteen lanes linked, timed out after 1,800 s at SS with
1,319 of its inputs listed, which fails the check. On those inputs the
top's view reads setup constraints up to 61.0 ps below the netlist's and
hold constraints up to 55.8 ps above, at ``bank_rd_data``. The lane's
input arcs at an input slew of 0 are the cause here too: the top's view
was written on them. The top's outputs were not compared. The listing
times each input with its own path search, about 1.4 s an input on the
flat top, which needs a faster method before the top can be compared at all.

What is open
------------

signoff/pending lists the setup miss (``rop_top:slack:setup/func/SS``),
the flat miss (``flat-timing``), the top's view comparison
(``view-arcs-top``) and the writer's fault (``view-writer``). Release
1.0.1 was not made. Release 1.0 stays the signed-off release, on its old
views.
