Stage wall times
================

``make signoff`` from an empty build folder has to fit one working session
of six hours on this machine (15 cores, 48 GB). These are the stage times
of the latest runs, from the flow's own logs (``Elapsed time``), with the
thread count each ran at. The lane's and the top's flows ran side by side,
so the figures include that load.

==========================  =========================  ==========================
Stage                       lane-7 (6 threads)         top-11 (8 threads, route
                                                       at 9)
==========================  =========================  ==========================
Synthesis                   2 min 34 s                 2 min 26 s
Floorplan                   1 min 8 s                  2 min 4 s
Placement with repair       5 min 25 s                 11 min
Clock tree with repair      2 min 9 s                  32 min 58 s (the clock
                                                       balance and timing
                                                       repair)
Global route with repair    8 min 8 s                  96 min 9 s (69 min of
                                                       timing repair)
Detailed route              4 h 16 min 55 s, 0         first pass 59 min
                            violations after 8 passes  (18,297 violations),
                                                       running at this record
==========================  =========================  ==========================

Earlier full routes took 2 h 15 min for the lane (lane-5, about 7 threads)
and 2 h 7 min for the top (top-5, 10 threads), and the top's final stage
with its report 12 min. lane-6's detailed route was stopped after 3 h 36 min
at 6 threads with 22 violations left. The top's sign-off took 1 h 46 min at
-j 10 (top-sign-5d), the lane's about 35 min (lane-sign-5).

Three stages take the time. The top's global-route repair spent 69 of its
96 minutes in setup repair at -repair_tns 100 on 605 endpoints, whose worst
(``pix_ready`` into the output FIFO's ``beats_out`` counters) is a clock
arrival that repair can't change: the counters' leaf clocks about 95 ps
before the port's reference at global route. The lane's detailed route
converges slowly: its eight passes took 23, 43, 51, 32, 31, 14, 6 and 52
minutes at 6 threads, the last on 4 stubborn violations. And each ECO round's detailed route costs about as much as a fresh
one when its changes spread over the die (runs/timing-eco.rst, section
Routed balance), and the top has two such rounds. Laid end to end that is
well over six hours, so a full ``make signoff`` has still not been run from
an empty build folder. The measures that would bring it within the budget
are an ECO route that touches only the changed nets, the early leaves
balanced before the global-route repair instead of after routing, and a
thread count for the lane's route that leaves no core idle.

lane-8 and top-12
-----------------

Both levels were built again from an empty build folder on commit d911e12
(the ECO script of 3b6882b had not yet reached the lane's running round),
side by side: the lane at 10 threads, the top at 4. Times from the flow's
logs:

==========================  =========================  ==========================
Stage                       lane-8 (10 threads)        top-12 (4 threads)
==========================  =========================  ==========================
Synthesis                   2 min 29 s                 2 min 24 s
Floorplan                   1 min 18 s                 2 min 13 s
Placement with repair       6 min 27 s                 10 min 27 s
Clock tree with repair      1 min 39 s                 29 min 20 s (setup repair
                                                       17 min)
Global route with repair    7 min 54 s                 61 min 12 s (setup repair
                                                       33 min, design repair
                                                       10 min)
Detailed route              2 h 37 min 15 s, 0         not started
                            violations after 8 passes
                            (8,866, 1,376, 1,158, 63,
                            8, 4, 4, 0)
==========================  =========================  ==========================

The lane's route passed through the same violation counts as lane-7's at
6 threads and took 2 h 37 min instead of 4 h 17 min. The top's global
route took 61 minutes instead of 96 once the output FIFO's beat counter was
held beside ``pix_ready`` (runs/top-placement.rst, section Beat counter),
and its setup repair ended at -30.2 ps instead of -94.7 ps. The lane's
timing ECO round ran with the script from before the wire fix of
runs/timing-eco.rst and routed the block again from its first pass (9,189
violations, then 1,388, 1,086, 59, 7, 6, 6); it was still in its stubborn
passes with 6 violations when the session's runs were stopped, so lane-8
has no final database and no sign-off.

lane-9 and top-13
-----------------

Both levels were built again from an empty build folder on a new machine
of the same kind (15 cores, 48 GB), at commit 78b6641 for the stages up to
the lane's threshold-voltage ECO and the top's detailed route; the ECO
rounds ran the scripts of the later commits named in runs/runs.rst. The
lane's early views came first (4 min 30 s through the lane's clock tree at
14 threads), then the lane at 10 threads beside the top at 4, and the ECO
rounds and sign-off at the thread counts given. Times from the flow's logs
and the run scripts' clocks:

==========================  =========================  ==========================
Stage                       lane-9                     top-13
==========================  =========================  ==========================
Synthesis                   1 min 2 s                  1 min 5 s
Floorplan                   33 s                       50 s
Placement with repair       2 min 1 s                  3 min 46 s
Clock tree with repair      45 s                       11 min 13 s (4 threads)
Global route with repair    2 min 22 s (10 threads)    34 min 38 s (4 threads)
Detailed route              1 h 2 min 3 s at 10        1 h 2 min 56 s at 8
                            threads (8,866, 1,376,     threads (19,490, 2,826,
                            1,158, 63, ... 0)          1,730, 30, 3, 0)
Threshold-voltage ECO       about 3 min                -
Timing ECO                  32 min at 7 threads        balance round 50 min at
                            (route 29 min 11 s)        8 threads (stopped,
                                                       DRT-1231), again 70 min
                                                       at 14 (DRT-1231, then a
                                                       stalled reroute); repair
                                                       round stopped in its
                                                       route
Final and abstract          2 min 24 s                 not run
Sign-off                    9 min 57 s at -j 7         not run
==========================  =========================  ==========================

The machine was two and a half to three times as fast as the one of lane-8
and top-12 at the same thread counts (the lane's global route 2 min 22 s
against 7 min 54 s, its detailed route 1 h 2 min against 2 h 37 min, with
the same violations in every pass), and the top's global-route repair
repeated top-12's figures exactly (-30.2 ps, 459 endpoints, 1,095 hold
buffers).

From an empty build folder, the top's detailed route ended 2 h 0 min after
the first step and the lane's sign-off passed 2 h 17 min after it (the run
scripts' clocks, 17:54 to 19:54 and 20:11). The top's two ECO
rounds, its final stage and its sign-off (1 h 46 min at -j 10 on the
slower machine) have not yet run to their end on this flow, so whether a
full ``make signoff`` fits six hours is still open.


top-14
------

The ECO rounds, final stage and sign-off of top-14 ran on top-13's routed
database in the next session on the same machine (its build folder had
been kept), with the flow of commits 27b6fa4 and 17be7e8. The lane's ECO,
final stage and views were run again first (lane-10, 7 threads), with
results equal to lane-9's. Times from the make logs and the run scripts'
clocks:

============================  ==============================================
Stage                         top-14
============================  ==============================================
Balance round                 47 min at 12 threads (route from scratch
                              43 min 6 s)
Repair round                  41 min 41 s at 14 threads (route from scratch
                              36 min 56 s)
Final (fill, report, GDS)     6 min 47 s
Sign-off                      62 min at -j 8 (drc 62 min of it, clocks
                              44 min)
============================  ==============================================

Both rounds now route the whole top from its guides, so each costs about
two thirds of the first detailed route. With the other stages as in
top-13 (through detailed route 2 h 0 min from an empty folder), a top
from an empty build folder reaches sign-off in about 3 h 40 min and its
sign-off ends after about 4 h 45 min, within the six hours, while the
lane's whole flow and sign-off (2 h 17 min) run beside it. No single
``make signoff`` from an empty build folder has run yet to show that.

top-16
------

top-16 is the top built again from synthesis on the RTL with the scan head
register (commits f72e00d to bb2030c), beside lane-11, which took the lane's
routed database through its ECO, final stage and views once more. Both ran
from ``make`` in one session. Times from the flow's logs and the log files'
dates:

============================  ==============================================
Stage                         top-16
============================  ==============================================
Synthesis                     1 min 11 s at 8 threads
Floorplan                     56 s
Placement with repair         4 min 42 s
Clock tree with repair        8 min 59 s
Global route with repair      34 min 11 s (hold repair 18 min)
Detailed route                45 min 5 s at 14 threads, 0 violations
Balance round                 42 min at 14 threads
Repair round                  54 min at 14 threads
Final (fill, report, GDS)     7 min 1 s
Swap round, with extraction   2 min 20 s at 4 threads
Final again                   7 min at 4 threads
Sign-off                      41 min at -j 11 (top-sign-17; clocks 38 min,
                              drc 41 min)
Lane ECO, final and views     39 min at 7 threads (route 30 min 34 s)
Lane sign-off                 12 min at -j 7 (lane-sign-11)
============================  ==============================================

From the first synthesis step to the top's GDS took 3 h 26 min, with the
lane's stages and sign-off inside that time on the cores the top left
free. The swap round came after a first sign-off (top-sign-16, stopped
after 32 minutes), so the top's GDS was written twice. With the swap round
in place from the start, synthesis to the end of the top's sign-off takes
about 4 h 15 min on this machine. The lane's own flow from an empty folder, which this session did
not run, adds its placement, tree and first route (lane-8: 2 h 37 min of
detailed route at 10 threads) ahead of the top's balance round, which
reads the routed lane's views.

lane-13 and top-18: make signoff from an empty build folder
-----------------------------------------------------------

One ``make -j2 signoff`` (LANE_CORES=7, TOP_CORES=8, TOP_LATE_CORES=14,
SIGNOFF_LANE_CORES=3, SIGNOFF_TOP_CORES=11, SIGNOFF_ARGS=--record) ran in a
fresh clone of commit c254ec3 with an empty build folder. It exited 0 after
4 h 5 min 51 s (``/usr/bin/time``: 10:37:50 to 14:43:41), with a peak of
27.9 GB for one process. Times from the flow's logs and the log files'
dates:

============================  ==========================  ==========================
Stage                         lane-13 (7 threads)         top-18 (8 threads, 14
                                                          from the ECO rounds on)
============================  ==========================  ==========================
Synthesis                     1 min                       1 min 8 s
Floorplan                     34 s                        51 s
Placement with repair         2 min 13 s                  3 min 55 s
Clock tree with repair        45 s                        7 min 41 s
Early views                   34 s                        -
Global route with repair      2 min 39 s                  30 min 4 s
Detailed route                1 h 3 min 21 s (8,866,      54 min 33 s (19,094,
                              1,376, 1,158, 63, 8, 4, 4,  2,935, 1,882, 61, 5, 1,
                              0)                          1, 0)
Threshold-voltage ECO         36 s                        -
Timing ECO                    28 min 39 s (route 584,     balance round 40 min 16 s;
                              532, 532, 0)                repair round 43 min 57 s;
                                                          swap round 1 min 49 s
Final and views               2 min 3 s                   final 6 min 10 s
Sign-off                      20 min at -j 3              39 min 32 s at -j 11
                              (lane-sign-12)              (top-sign-18)
Own checks                    beside the top's sign-off   flat timing 10 min 31 s
                                                          after it
============================  ==========================  ==========================

The lane's flow, views and sign-off ended at 12:39, before the top's
balance round needed the routed lane's views (12:21 was the end of the
top's route, and the round read the lane's views written at 12:19). The
top's rounds then had 14 threads to themselves. The lane repeated lane-9
exactly: its final netlist, LEF and Liberty views equal lane-9's byte for
byte, and its GDS differs only in the dates of its library and structure
headers (compared record by record). Its ECO route passed through 584, 532
and 532 violations to 0, as lane-9's did, so lane-12's first pass of 584
was no departure from lane-9 either. The earlier record of lane-12 was
wrong on that point.

lane-14 and top-19: release 1.0
-------------------------------

The release run (runs/release-1.0.rst) repeated the make above on commit
c4b2b45 with ``SIGNOFF_ARGS=--release``, in a fresh clone with an empty
build folder, at the same thread counts. It exited 0 after 4 h 58 min 8 s
(17:35:19 to 22:33:27), with a peak of 28.2 GB for one process. Its stage
times are in that record, section Stage times. Against lane-13 and top-18
the top's global route took 40 min 46 s (30 min 4 s), its detailed route
1 h 8 min 30 s (54 min 33 s), its balance and repair rounds 46 min 46 s
and 56 min 14 s (40 min 16 s and 43 min 57 s) and its sign-off 48 min 4 s
(39 min 32 s), on a new machine of the same kind; the cause was not
measured. ``make views`` took 2 min 6 s and ``make views-check`` 1 min 42 s
on the same build.
