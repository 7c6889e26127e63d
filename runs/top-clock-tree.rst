Top clock tree and routing
==========================

Run top-3 builds the top on lane views written from lane-2's clock-tree
database (``views_early.tcl``, placement parasitics), which share lane-2's
routed LEF exactly: the outline is the frozen one, 639.576 by 319.788 um.
It was built in a folder of its own with the flow of commit 29cd6c1, at 5
threads, through global routing. Detailed routing then ran on that
database at 10 threads: its first pass took 43 minutes and left 23,084
violations (M2 end-of-line keep-out 5,799, M2 rechecks 3,559, M2 shorts
1,950, M3 spacing 1,107), against 9,017 in the lane's first pass, and it
was stopped there, since the passes after it would not end within this
session. The top has no detailed route, GDS or full sign-off run yet.

Clock tree
----------

TritonCTS takes a hardened block's insertion delay from its Liberty and,
with the sixteen lane clock gates on the stock tree, delayed the top's
registers behind their own gates and left the lane gates early, so every
lane gate's enable lost about 300 ps and repair stopped at -137 to
-153 ps. flow/rop_top/lane_gates.tcl now holds the lane gates off the tree
builder's net, and flow/rop_top/lane_clock.tcl gives them a branch of their
own: a root buffer at the west pin, a trunk along the stripe's centre line
with repeaters at most 80 um apart, and a mirrored binary tree over the
eight columns, each leaf driving one column's two gates. The sixteen lane
pins are within 2.4 ps of each other. The earlier of the two branches is
then delayed so that the top's mean register arrival meets the lanes'
registers, taken as the lane pin's arrival plus the middle of the view's
clock-tree path (on lane-1 that middle was within 5 ps of the lane's mean
register latency).

==========================  ===============  ===============  ==========================
Stage (top-3)               Setup at SS      Hold at FF       Other
==========================  ===============  ===============  ==========================
Placed, ideal clocks        +0.8 ps          67 hold buffers  early sign-off: lock,
                                                              placement, exceptions,
                                                              constrained, sdc pass
Clock tree                  -55.6 ps, TNS    -49.0 ps, 6      cells 47,925 to 56,391;
                            -344 ps, 13      endpoints        exchange paths: setup
                            endpoints                         +353 ps, hold +78.8 ps
Global route                -58.7 ps, TNS    -3.9 ps, 1       0 overflow; M2 22%, M3
                            -244 ps, 8       endpoint         14%, M4 22%, M5 15%, M6
                            endpoints                         19%, M7 2%
==========================  ===============  ===============  ==========================

Timing comes from corner_timing.tcl, one corner a session, with placement
parasitics. Timed on lane-2's routed views instead of the clock-tree ones,
global route reads the same setup and hold, and the exchange paths' hold
+76.1 ps.

Every remaining setup miss is an input port that feeds a clock-gate enable:
``pix_ready`` to the output FIFO's gate is the worst (-55.6 ps: the 425 ps
input budget, and the gate clocked about 257 ps ahead of its 512
registers), then ``ex_valid`` to the skid gate (-37 ps) and the beat gate
(about -30 ps); the output FIFO's counters miss by up to -53 ps. The top's
registers spread about 300 ps at SS and 210 ps at FF, so sign-off's clock
check on port registers is expected to fail.

The congestion map of the global route (doc/images/top3_congestion_grt.png)
has one hot spot, 158% of the tracks, at the west end of the stripe beside
the channel between lane columns 0 and 1; the rest of the stripe and the
channels show light use.

Checks on top-3's global route
------------------------------

- check-top-channels: 6.048 um between every pair of lanes (at most 12).
- check-vt-top: SLVT 5.44% of 57,047 standard cells (at most 25%).
- check-scan-top could not compile the netlist: lane_clock.tcl and cts.tcl
  had named 22 new clock buffers and their output nets alike, which
  Verilog refuses. The scripts now name the nets apart (commit da025df),
  and the clock-tree stage rebuilt with them from top-3's placement (at 8
  threads, so not the same database: setup -42.1 ps after its repair) has
  no clashing name. top-3's own database predates that, so the trials ran
  on a copy of it with those 22 nets renamed.
- check-scan-top on that copy, with lane-2's routed database in every
  lane: all 16 chains flushed in 4,834 shift cycles.
