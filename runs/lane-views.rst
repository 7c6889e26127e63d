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

scripts/lane_view_arcs.tcl prints each output's worst arrival from the
view and from the netlist under the same settings, and
scripts/lane_view_arcs.py compares the two listings::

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
