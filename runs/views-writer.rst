The lane's views in the top: clock edge, output load and variation
====================================================================

views-22 compared the top's views with its routed netlist and found 42,394
of 57,800 arcs apart at SS, up to 248 ps on the bank outputs. Most of that
was the check's own. OpenROAD flattens a linked hierarchy, so the filter
that looked for the lane instances found none and the lanes' SPEF was
never read: the lanes were timed with no wire. The netlist side now runs in
OpenSTA, finds the 16 lanes among the top's children and stops when a
driver with a load has no parasitics (commit 664bc81). On top-22's views
the differences then fell to the bank ports alone, with outputs up to
33.4 ps late in the view and ``bank_rd_data``'s hold constraints up to
9.9 ps low.

Cause
-----

All of the remaining differences came from the lane's views, which were
written under conditions that the top never gives a lane.

* Clock edge. The views were timed with a 0 ps edge at the lane's clock
  pin. The lane gate at the top drives it with 47.6 ps at SS, which makes
  the lane's clock tree 12 ps later (every arc of lane-16's netlist moved
  by 11 to 13 ps with a 47.6 ps edge).
* Output load. OpenSTA reduces a net's parasitics with the port load that
  is in place at the first timing after the SPEF is read, and keeps that
  reduction when the load changes. The SDC's ``set_load 10`` came first,
  so every output arc of the view below 10 fF held the 10 fF value. A
  lane output in the top sees 1 to 5 fF. In one OpenSTA session,
  ``cxa_out[28]`` read 405.9 ps at 2 fF and 429.2 ps at 10 fF with the
  SPEF read after each load, and 429.2 ps at 2 fF without.
* Variation. The views carried no on-chip variation, on the view that the
  top derates the lane like a cell. The top derates the lane's delay arcs,
  but no tool derates a timing check, so the 5% on the lane's own clock
  tree and input paths was missing from every setup and hold constraint.

Correction
----------

``flow/common/block_view.tcl`` now times every table at clock edges of 0,
20, 40 and 80 ps, and ``block_view.py`` writes two-dimensional tables:
constraints against the input's and the clock's transition, and output
arcs against the clock's transition and the load. The SPEF is read again
after each output load. The inputs are timed with the SDC's derates, and
the outputs without. The view sessions leave the SDC's ``set_load`` out
and count the port budgets from the clock port (``::clock_tree_built``
unset), since a budget counted from the registers' mean arrival moves with
the clock edge. ``scripts/view_arcs.tcl`` compares at the same points,
with the SPEF read again after each load.

One slow view of the lane now takes 12 min 26 s at 2 threads, against
about 1 min before, most of it in the 29 SPEF reads. ``make views-check``
on a folder of lane-16's new views passed at every corner in 3 min 39 s,
and ``views-check-fault-arc`` and ``views-check-fault-constraint`` caught
their moved arc and lowered constraint on the two-dimensional tables
(views-check-writer).

Results
-------

views-writer: the lane's views written from lane-16's final database by
the new writer in a scratch folder, compared with lane-16's netlist by the
new check.

========  ========================  =========================  =========
Corner    Outputs, view minus       Inputs, view minus         Verdict
          netlist                   netlist
========  ========================  =========================  =========
SS        -0.45 to +0.14 ps         -0.43 to +0.35 ps          pass
TT        -0.34 to +0.09 ps         -0.33 to +0.28 ps          pass
FF        -0.29 to +0.16 ps         -0.28 to +0.24 ps          pass
========  ========================  =========================  =========

The same check on lane-16's earlier slow view fails 16,048 of its 17,772
arcs: input setup up to 34.7 ps and hold up to 21.8 ps optimistic, and
outputs at 2 fF up to 19.0 ps late.

top-22's final database with the flow's SPEF, timed in OpenROAD with one
corner loaded, on each set of lane views:

==========================  ===================  ===================
Worst slack                 Earlier lane views   New lane views
==========================  ===================  ===================
SS setup, any path          +12.92 ps            -2.20 ps
SS setup into the lanes     +13.09 ps            -2.20 ps
SS setup out of the lanes   +21.54 ps            +1.96 ps
FF hold, any path           +1.64 ps             +1.64 ps
FF hold into the lanes      +54.84 ps            +39.96 ps
FF hold out of the lanes    +10.78 ps            +16.13 ps
==========================  ===================  ===================

The new worst path is ``g_column[5].u_slice.lane_rst_n[1]`` into lane 13's
``rst_n``, which flat timing already missed by 7.6 ps on sign-off's SPEF
(flat-22). With the new views, the top's sign-off and its ECO rounds,
which read the routed lane's views, see the miss that flat timing sees.

The top's views
---------------

views-23: the top's views written by the new writer from top-23's final
database with the new lane views (45 min a corner at 2 threads, most of it
in 41 reads of the top's SPEF), compared with top-23's netlist, lane-16's
netlists and every SPEF by the new check.

At SS, 54,103 of 104,520 arcs fail. All but 14 are at the lanes' edges or
on the two resets:

==================================  =================================
Arcs                                View minus netlist
==================================  =================================
inputs into the top's registers     -0.25 to +0.20 ps
outputs of the top's registers      -0.47 to +2.13 ps
``bank_rd_data`` (into the lanes)   setup down to -5.8 ps, hold up to
                                    +4.1 ps
outputs that the lanes drive        +23.7 to +46.7 ps
(``bank_*``)
``rst_n``, ``hresetn`` setup        down to -651.5 ps and -105.5 ps
==================================  =================================

At TT, 54,554 arcs fail, and at FF 53,580, in the same places: the bank
outputs +16.4 to +34.4 ps (TT) and +12.4 to +27.5 ps (FF) late in the view,
``bank_rd_data`` within -4.6 to +3.8 ps, the top's own ports within
-0.40 to +1.11 ps, and 4 earliest arcs over the 1 ps rule at TT, none at
FF.

At SS the 14 others are earliest arcs of ``pix_data`` (4) and ``scan_out`` (10)
that are 1.1 to 2.1 ps later in the view, over the 1 ps allowed for hold.
Their cause was not looked into.

The bank ports are the netlist side's. OpenSTA joins no parasitics across
a hierarchy: with ``read_spef -path`` for each lane, a net that crosses a
lane's edge keeps only the top's part of its wire, and the lane's part is
lost. Lane 0's clock shows it. The lane's own SPEF holds 8.24 fF on its
``clk`` net, from the port to its two root buffers. Flat, the lane gate
drives 4.5 fF with a 20.0 ps edge, and the root buffer's input sits at
0.0 ps of wire; with the lane's view, the gate drives 13.5 fF with a
47.6 ps edge. The lane's clock tree is then later by 11 to 13 ps in the
view, and each bank output's own wire inside the lane is gone from the
netlist. The resets are timed by ``set_max_delay`` alone, which the views
can give only as setup constraints against the clocks, counted from the
registers' clock arrival (648 ps at SS on ``clk``).

The same loss of the lanes' wire holds for flat timing
(``tests/checks/flat_timing.tcl``), which reads the netlists and SPEF the
same way, so its figures at the lane boundary are not exact either.
Joining the two levels' parasitics into one SPEF would mend both; it was
not done here.

Not done: no top was laid out on the new lane views, and the lane's
clock-tree views (``views_early.tcl``), which use the same writer with the
placement's estimate run again after each load, were not timed.
