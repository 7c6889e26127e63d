The lane's timing views against its netlist
===========================================

views-check reads the lane's slow Liberty view at -7.5 ps setup in its
port wrapper, to ``cxw_out[1]``, where the lane's sign-off meets every
path (+4.1 ps, lane-sign-12). This record traces that figure (run
lane-view-trace). It was made on the release run's lane (lane-14, commit
c4b2b45), whose final netlist, LEF and Liberty views were read from the
release build folder once its lane stages had ended, in sessions of one or
two threads beside the release run.

The wrapper's path and the lane's own
-------------------------------------

scripts/read_views.tcl on lane-14's views, at SS::

     0.00    0.00 ^ block/clk (rop_lane)
   260.43  260.43 ^ block/cxw_out[1] (rop_lane)
  -660.10  252.90   output external delay
            -7.53   slack (VIOLATED)

The same path on lane-14's final database and SPEF, timed as sign-off
times the lane (functional SDC in sign-off mode, port drivers,
propagated clock)::

    318.40 ^ coarse.exchange_word[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    555.20 ^ cxw_out[1] (out)
   1249.36 ^ coarse.entries[7].value_q[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -660.10  559.26   output external delay
             4.05   slack (MET)

Two things differ between them.

* The reference of the budget. The lane's SDC counts its port budgets
  from the register nearest the mean clock arrival, here 306.4 ps after
  the edge with the port driver. The wrapper has an ideal clock and no
  register, so its budget counts from the edge at the clock pin, and
  OpenSTA takes the view's ``max_clock_tree_path`` (272.31 ps rising)
  off the clock-to-output arc in its place: the arc of 507.38 ps, derated
  by the SDC's 1.05 to 532.75 ps, reads 260.43 ps.
* The arc itself. At the wrapper's load of 12.73 fF the view's
  clock-to-``cxw_out[1]`` arc is 507.38 ps (max) and 483.29 ps (min) at
  SS. The final netlist with its SPEF, timed as the views are written (no
  port drivers, propagated clock with no source latency, no derate, a 0 ps
  edge at ``clk``), gives 480.86 ps and 440.76 ps at the same port. A copy
  of the lane's view script, run again on the same database, wrote the
  same table, with a 0 ps clock edge as well; an 80 ps edge raised every
  value by 16.8 ps. The view writer, OpenSTA's ``write_timing_model``,
  makes the difference, and where in it was not found.

Every output
------------

scripts/lane_view_arcs.tcl printed each output's worst arrival from the
view and from the netlist under the same settings, and
scripts/lane_view_arcs.py compared the two listings (both since replaced by
scripts/view_arcs.tcl and view_arcs.py, section Cause and correction)::

    slow max: 379 outputs, view later than netlist by 8.9 ps (cxw_out[60]) to 28.6 ps (bank_rd_addr[7]), mean 24.6 ps
    slow min: 379 outputs, view later than netlist by 27.5 ps (cxw_out[43]) to 48.9 ps (bank_wr_data[26]), mean 41.2 ps
    fast max: 379 outputs, view later than netlist by 3.9 ps (cxw_out[60]) to 12.7 ps (scan_out[1]), mean 11.2 ps
    fast min: 379 outputs, view later than netlist by 14.7 ps (cxw_out[43]) to 26.2 ps (bank_wr_data[26]), mean 22.0 ps

The comparer stops on a listing that ends early (seen once, on a copy of
the slow view's listing without its closing line).

What it means
-------------

The lane's views are late at every output: on the safe side for setup,
and on the unsafe side for hold, by up to 48.9 ps at SS and 26.2 ps at FF
at the earliest arrival. The top's sign-off and the top's own Liberty
views time the lanes on these views, so hold from a lane output to a top
register or to a top port reads up to that much more margin there than
the netlists hold. The flat check times both levels on their netlists and
SPEF and meets hold from lane to top at +27.1 ps (flat-18), and the top's
ECO repairs the core inputs to 30 ps more hold than its budget. The top's
own views were not compared with its netlist in this way, and the typical
corner was not measured.

The -7.5 ps of views-check is therefore no miss of the lane: the wrapper
charges the view's late arcs against a budget that it counts from the
clock pin. The views, the view script and views-check are unchanged.

Cause and correction
--------------------

The cause was found on lane-15 (the lane built again from an empty build
folder on commit aa11ed3, whose detailed route and timing ECO passed
through the same violation counts as lane-13 and lane-14), first on its
clock-tree database in scratch sessions of one corner, then on its routed
database (run view-fix). OpenSTA's ``write_timing_model`` has three faults
on these views.

* It counts the SDC's output load into every load index of its tables.
  The lane's SDC keeps ``set_load 10`` on every output, and the top adds
  its own load on top of the table's. Written with the load at 0 instead,
  the view's latest arcs at SS came within 1 ps of the netlist at most
  ports of the clock-tree database.
* Its tables take the arrival at the port without the output load and add
  the driver cell's own delay into the load, which leaves out the wire
  between driver and port. At ports with a long wire, such as
  ``cxw_out[60]`` at the lane's west edge, the arc came out 6 ps early at
  SS and 8.7 ps early at FF even with the load at 0. On the routed
  database it also gives each output pin the capacitance of its own net
  (5.40 fF at ``cxe_out[47]``), which the top adds to its load once more.
* It writes one table for each output transition, from the latest
  arrival, and the same table serves min analysis. The old slow view of
  ``bank_rd_addr[7]`` has one rising arc::

      cell_rise(template_1) {
        index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
        values("533.50763,538.31335,546.38129,561.29938,590.52460,649.18585,766.34283");

  and the port wrapper reads 557.58 ps at both the latest and the earliest
  rising arrival, where the routed netlist gives 528.98 ps and 511.45 ps.
  This OpenSTA has no option for a second table; a ``retaining_rise``
  table with 100 ps in it changed no arrival.

No setting of the writer gives true earliest arcs, so the views are now
completed in the writer's own session (flow/common/block_view.tcl and
block_view.py). The model is written with no output load. Every output is
then timed at each load index of the writer's tables and at three more in
each interval, and the latest arrivals and slews replace the writer's
tables. The earliest go into a second ``rising_edge`` arc from the same
clock pin, which carries ``when : "clk"``. OpenSTA reads only the first of
two arcs with the same pins, role and condition (without the condition the
wrapper read the latest arc at min analysis, 460.34 ps for 439.44 ps at
``cxw_out[1]``), and a clock pin is never constant, so the arc is live in
every mode. Output pins get no capacitance of their own. The input setup
and hold arcs were already exact and are kept.

Between the writer's indices an arrival at some ports stays flat and then
falls, for example at ``cxe_out[47]`` 434.20 ps at SS up to 13.7 fF and
426.31 ps at 16.3 fF. That is OpenSTA's delay calculation at a port with
a long routed wire, and the netlist gives the same values, so the view
copies it. The intermediate indices keep linear interpolation within
0.6 ps of the netlist at 10 fF.

scripts/view_arcs.tcl times both sources under the same settings (no port
drivers, the SDC's 10 fF loads, propagated clocks with no latency,
uncertainty or derate), and scripts/view_arcs.py compares them.
lane-15's routed netlist and SPEF against its views, before (the old view
script, run again on the same database) and after:

========  =========================  ============================  ============================
Corner    Arcs, view minus netlist   Before                        After
========  =========================  ============================  ============================
SS        latest output arrivals     +7.32 to +28.60 ps            -0.38 to +0.58 ps
SS        earliest output arrivals   +27.48 to +54.16 ps           -0.38 to +0.58 ps
TT        latest output arrivals     +5.19 to +18.45 ps            -0.36 to +0.35 ps
TT        earliest output arrivals   +19.16 to +36.47 ps           -0.36 to +0.35 ps
FF        latest output arrivals     +3.95 to +13.00 ps            -0.36 to +0.23 ps
FF        earliest output arrivals   +14.66 to +26.99 ps           -0.36 to +0.23 ps
all       input setup and hold       within 0.01 ps                within 0.01 ps
========  =========================  ============================  ============================

Each row covers 758 output arcs (379 outputs, rising and falling) or 1,100
input arcs (550 inputs). The ranges of the earlier trace above were the
worse transition of each output, 8.9 to 28.6 ps and 27.5 to 48.9 ps at
SS; the rising earliest arc of ``bank_wr_data[26]`` reads 54.16 ps late.
The comparer failed the old views on 1,516 of 2,616 arcs at each corner,
and passes the new ones::

    VIEW ARCS PASS: rop_lane slow, 2616 arcs within 3 ps or 1%, none optimistic for hold by more than 1 ps
    VIEW ARCS PASS: rop_lane typical, 2616 arcs within 3 ps or 1%, none optimistic for hold by more than 1 ps
    VIEW ARCS PASS: rop_lane fast, 2616 arcs within 3 ps or 1%, none optimistic for hold by more than 1 ps

``make views-check`` now runs this comparison for both levels at every
corner, and ``make views-check-fault-arc`` moves the earliest arcs of
``cxw_out[1]`` in the slow view 5 ps later and expects it to fail there.
The comparison is made at the SDC's 10 fF and at an input slew of 0 on
every port, as the views are written; other loads fall between measured
indices, and other input slews were not compared.
