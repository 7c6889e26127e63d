Timing ECO
==========

Sign-off's extraction of top-5 (top-sign-5) found misses that the flow's
repair on global-route parasitics had not seen: setup -122.8 ps at SS on 14
endpoints, hold -24.6 ps at FF on 118 scan hops, and 61 pins over the slew
limit at SS. The lane has the same kind of miss on its two decode nets
(lane-sign-5). Each level therefore gets a timing ECO on its routed
database, as the last stage before the final one
(flow/common/timing_eco.tcl, wired into mk/lane.mk and mk/top.mk).

The stage extracts the routed database with OpenRCX and the kit's rules in
a session of its own. A second session reads that SPEF, the functional
constraints as sign-off reads them, and at the top the routed lane's
views. It then runs repair_design (10% slew margin), setup repair at a
10 ps margin and hold repair at 5 ps. The new and resized cells are
legalised with every other cell locked and one site kept free on either
side of them. Nets whose pins changed or moved, and the nets of every cell
within 3 um of a change, lose their wires. After pin_access has renewed
every pin's access points, those nets are routed again, incrementally on
the global route and then in detail, and the filler cells go back in.

Neither level has been through the stage from make yet. Two trials ran
in this form, and what they showed decided the stage.

Top trial
---------

The trial (top-eco-trial) ran on top-5's routed database at 12 threads.
Its timing before repair matched sign-off's closely:

=====================  ===============  ===============
Figure                 top-sign-5       top-eco-trial
=====================  ===============  ===============
Setup, SS              -122.8 ps        -122.8 ps
Setup TNS, SS          -549 ps          -555.0 ps
Hold, worst corner     -24.6 ps (FF)    -26.6 ps
Worst slew             389 ps           388.8 ps
=====================  ===============  ===============

The repair's own estimate of the rerouted nets gave these results:

- slew: 70 violations, cleared by 28 resized cells and 9 buffers in 42
  nets;
- setup: 19 endpoints went in and 8 stayed, at -94.8 ps (TNS -302.5 ps).
  The worst is still scan_in[15] into lane 15. Rebuffering failed on the
  long scan hops (RSZ-0075, makeBufferedNet failed), whose wires run on M2
  and M3 across the stripe;
- hold: 232 endpoints, fixed by 375 delay buffers (worst +5.0 ps).

In all, 443 cells were new, resized or moved, and 854 nets were routed
again. Detailed routing went from 2,359 violations to 442, 425, 9 and 0 in
80 minutes. The database was not written. OpenROAD reads its script as it
runs, and the script's file was rewritten during the run, when it moved to
flow/common and gained the variables that serve both levels. The first
command after detailed routing then read a broken line. The trial was not
repeated at once, since the top's complete sign-off run (top-sign-5d)
needed the machine's memory for the next two hours. It also ran before the
stage gained the three measures that the lane trial below called for.

Lane trial
----------

On the lane (lane-eco-trial, 3 threads) the estimate before repair read
+21.1 ps of setup and +2.5 ps of hold. Repair put 2 buffers on the 4 nets
over the slew limit and 1 hold buffer at resolve.west_exchange_q[53]. Each
try's detailed routing wrote a database only at its end, and none got
there:

==========================================  ===============================
Stage as tried                              Detailed routing
==========================================  ===============================
changed nets only                           stopped after 12 min, DRT-1231
                                            (no access point) at
                                            coarse.entries[31].value_q[22]/D
and the nets of cells within 3 um           the same pin, after 11 min
(537 cells, 854 nets)
and a free site beside each new cell        the same pin, after 10 min
and pin_access before routing               past that point, at 50% of the
                                            first pass with 1,978
                                            violations after 18 min, then
                                            stopped for make's own run
==========================================  ===============================

That pin stands beside a new cell, on a net that the ECO had not touched,
and the router's own pin access covers only the pins of the nets that it
has to route. The stage keeps all three measures. With them, make's own run of the
lane's stage (``make lane-final lane-abstract LANE_CORES=8``) was started
once the top's sign-off had ended, at the same thread count as lane-5, and
its result is not recorded here.

What the trials leave open
--------------------------

The ECO does not reach the worst setup paths. These are the far lanes'
scan inputs from the west edge, and the long scan hops from the output
FIFO into the export skid registers. Their wires cross the die on M2 and M3
(46 and 36 ohm/um), and the router, not the repair, chooses those layers.
They need the wires on M4 and above, or the stitch of top-6, which starts
each chain at an ungated flop beside its scan input.

Copies of the scripts and a clock round at the top
--------------------------------------------------

The top trial's database was lost because its script was rewritten while
OpenROAD still read it. Each ECO stage now runs copies of its scripts in
the build folder (``build/rop_lane/scripts`` and ``build/rop_top/scripts``),
which make writes when the stage starts, so an edit of the committed files
can't reach a run in progress. The stamps still follow the committed files,
so such an edit makes the stage run again at the next ``make``.

At the top the stage now has four rounds instead of two: extract, balance
the clock tree (flow/rop_top/eco_clock.tcl, see runs/top-clock-balance.rst)
and route its changes, extract again, then repair and route. The repair
round therefore times the balanced tree on its own extraction. The balance
round was tried on top-5's extraction without writing a database: it
worked out 64 buffers on gates, 73 on leaf nets and 3 ahead of the top's
branch. The lane keeps its two rounds. Neither level's stage has yet run to
its end from ``make`` with these changes.

Routed balance on top-5, routed (eco-rehearsal)
-----------------------------------------------

The top's balance round ran from make's own commands, with copies of the
scripts, on copies of top-5's routed database and lane-5's routed views, at
3 threads. Extraction took 76 s. The round then printed::

    ECO before
    worst slack max -122.8
    worst slack min -26.6
    [INFO FLW-0191] clock balance routed, 730 leaf nets: slow leaves 550.2 to 764.2 ps (gated 10%-90% 571.7 to 645.2) fast leaves 365.3 to 519.5 ps (gated 10%-90% 381.8 to 428.9)
    [INFO FLW-0195] routed clock balance: 64 buffers on gates, 73 on leaf nets
    [INFO FLW-0196] routed clock balance: top registers -49.7 ps (SS) and -19.1 ps (FF) against the lanes once padded, 3 buffers ahead of the top branch, 12.1 ps left at the worse corner
    [INFO FLW-0181] ECO: 7576 cells new, resized, moved or beside those, 9730 nets to route again

The 140 buffers are spread over the whole die, and with the cells within
3 um of each their nets reach most of it. The detailed router's first pass
then followed top-5's own first route almost count for count:

=========  ====================  ==========================
First      top-5's detailed      Balance round, rerouting
pass       route (10 threads)    9,730 nets (3 threads)
=========  ====================  ==========================
10%        2,615 violations      2,674 violations
30%        4,444                 4,472
50%        7,626                 7,738
60%        9,655                 9,793
=========  ====================  ==========================

So a round that touches the whole die costs about what a fresh detailed
route costs, close to two hours at the top, where the repair-only trial
above (854 nets in a few places) needed 80 minutes for its whole route. The
rehearsal was stopped during its first pass to give the machine to top-11's
detailed route. Two measures followed: a round that changes nothing now
keeps its input database instead of routing, and each of the top's two
rounds is a make target of its own, so that a stop in the repair round
restarts from the balanced database. A round that routes only the nets it
changed, with every other wire held, is the measure that would bring the
stage back to minutes, and it has not been built yet.

Keeping the untouched wires (eco-route-tile)
--------------------------------------------

Each ECO round's detailed route took about as long as a fresh one because
``global_route -end_incremental`` destroys the wires of every net in the
block, not only those of the changed nets, so the router found no wire
anywhere. A count of nets with wires on the stock gcd design after each
step showed it: 431 after reading, 421 once the changed nets' wires were
destroyed and after ``pin_access``, and 0 after the incremental global
route. Without that command the wires stay but the new nets get no guides
and are left unrouted.

The script now detaches the kept nets' wires before the incremental global
route and attaches them again after it. With wires present, the router's
rip-up-all pass routes only the nets without wires, and
``detailed_route -no_pin_access`` reuses the access points of the
``pin_access`` run. Only cells that abut a change now count as changed, in
place of every cell within 3 um, since the access-point stops that the
3 um rule was written for came from routing every net again.

Run eco-route-tile measured this on a trial block of 16 chained gcd copies
(6,447 cells, 6,490 routed nets, 55% utilization) at 3 threads, with the
wires of each net compared as geometry from DEF before and after:

========================  ==========  ============  ==================  ==============
Run                       Nets        Detailed      Violations per      Kept nets
                          destroyed   route         pass                changed
========================  ==========  ============  ==================  ==============
Fresh route               all         760 s         849, 99, 30, 0      -
3 um rule, wires lost,    6,773       509 s for 2   963, 134 (stopped)  -
100 buffers                           passes
Wires kept, 100 buffers   200         330 s         78, 21, 15, 0       5 of 6,390
Wires kept, 20 buffers    40          348 s         29, 12, 11, 0       4 of 6,470
========================  ==========  ============  ==================  ==============

The route still passes over every tile of the die twice, so it costs about
45% of a fresh detailed route rather than a share that follows the changed
nets. No access-point stop (DRT-1231) came up in these trials, but the
abutting-cell rule has not yet run on the lane or the top, and neither
level has run a round with the new script. The lane's round in lane-8
started before the change and routed the whole lane again.

Open fault: repair without global-route estimates (eco-script-tile)
-------------------------------------------------------------------

Run eco-script-tile ran the committed script (commit 3b6882b) as make runs
it, extract and then repair, on the same trial block with its clock eased
to 500 ps so that repair had work. The extract step finished. The repair
step stopped 11 s into setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_05548_/Y'
    and net 'net42' at grid (31635, 34485): found route to 1 pins, expected 2

The script reads the extracted SPEF and starts the incremental global route
but never runs ``estimate_parasitics``, so ``repair_design`` falls back to
wire-load models (EST-0027). After a pin swap, the resizer then builds a
buffer tree from a net's stale global route. This fault is older than the
kept-wire change, which touched only the routing part of the script, and
the lane's rounds so far did not reach it. A copy with
``estimate_parasitics -global_routing`` and a second ``read_spef`` after
``global_route -start_incremental`` ran both steps to the end and routed
264 nets to 0 violations in 5 min 33 s at 3 threads, with no DRT-1231.
By the script's own figures, though, setup was worse after that repair
(-121.8 ps before, -136.0 ps after, the loss from its first pin swaps), so
the fix has not been committed. It stays open until a round on the lane
shows both the fix and a repair that improves slack.

Repair on extracted values without setup repair (eco-gcd)
---------------------------------------------------------

Run eco-gcd settled the fault above on a smaller trial block: the flow's
stock gcd design with the project's ASAP7 settings (the shared ASAP7
settings file of the flow folder) and its clock at 300 ps, routed at one
thread. Its extracted setup slack was -151.1 ps and its hold slack
+12.1 ps. Each variant of the script ran the extract and repair steps as
make runs them, and a separate session extracted each routed result again
and timed it under the same constraints:

=====================================  ==================================  ===============
Variant of the repair step             Result                              Setup, extracted
                                                                           again
=====================================  ==================================  ===============
Script at 3b6882b (no estimates)       RSZ-0074 in setup repair            -
Global-route estimates, then SPEF      GRT-0013 in setup repair            -
Same, setup without pin swaps          GRT-0228 (edge usage 65535)         -
Placement estimates, full global       crash in setup repair               -
route after repair                     (getPinGridPositions)
Same, setup without buffering          same crash                          -
No estimates, setup without            RSZ-0074                            -
buffering
Global-route estimates, then SPEF,     routed 144 nets to 0 violations;    -153.5 ps
setup without buffering or removal     own figure -170.4 ps
Same, sizing and Vt swaps only         routed 99 nets; own figure          -154.1 ps
                                       -168.2 ps
Global-route estimates, then SPEF,     17 hold buffers, own hold +30.2 ps  -150.9 ps,
no setup repair, hold margin 30 ps                                         hold +29.4 ps
=====================================  ==================================  ===============

The setup repair table shows why it loses: in the sizing-only variant the
worst slack read -156.8 ps after three iterations that kept no move, so the
loss comes from the moves that the repair tried and took back, whose nets
keep a global-route estimate in place of their extracted value. The repair
then chases its own estimates, and the routed result was 2 to 3 ps worse
than its input. That also explains the loss in eco-script-tile (-121.8 to
-136.0 ps by the script's own figures). Hold repair, with no setup repair
before it, reached +30.2 ps by its own figure and +29.4 ps extracted again.

The script now starts the incremental global route, runs
``estimate_parasitics -global_routing`` and reads the extracted SPEF again,
then repairs slew and capacitance and then hold, and repairs no setup. At
the lane, setup on the extracted wires is the work of the threshold-voltage
ECO before this stage. The top has no such stage, so its setup after
detailed route stands as routed. The committed script ran on the routed
trial block at its stock hold margin and found nothing to change (18 s).

The lane's round from make (lane-9)
-----------------------------------

Lane-9's timing ECO ran from ``make`` to its end with the script of commit
0d23dc8 at 7 threads, on its own copy of the script in the build folder.
Its repair step read setup +5.4 ps and hold +6.4 ps on the extracted
wires, buffered the one net over the slew margin (2 buffers), found no hold
miss, and routed 11 nets again with every other wire kept: 584, 532, 532
and then 0 violations in four passes, 29 min 11 s, against 1 h 2 min for
the lane's fresh detailed route at 10 threads. No DRT-1231 came up. The
lane's sign-off on the result passed (lane-sign-9, runs/runs.rst).

The top's balance round (top-13)
--------------------------------

Top-13's first balance round ran the script of commit 0d23dc8 at 8
threads. It first stopped at once with EST-0104 (inconsistent parasitics
state) inside the clock balance, which edits the clock nets in the
database after the global-route estimates had been loaded; the balance
round now loads no estimates (commit 895b25f), and the repair round still
does. The second try measured the routed clock and padded it (the tool's
own lines)::

    [INFO FLW-0152] top registers against lane registers routed, before the balance:
      slow -19.2 ps (top within 272.4, lanes within 29.7) fast +9.6 ps
    [INFO FLW-0195] routed clock balance: 55 buffers on gates, 89 on leaf nets
    [INFO FLW-0196] routed clock balance: top registers +10.5 ps (SS) and +26.8 ps (FF)
      against the lanes once padded, 1 buffers ahead of the lane branch
    [INFO FLW-0181] ECO: 450 cells new, resized, moved or beside those, 991 nets to route again

Its route, with every other wire kept and only the abutting cells counted
as changed, left 3,855 violations after its first pass (20 min 25 s) and
584 after the second, and stopped in the third::

    [ERROR DRT-1231] Pin u_region_table.active_bases\[181\]$_DFF_P_/SI does not
    have access point

So at the top the abutting-only rule does not hold. The third try (commit
ff17303, 14 threads) counted every cell within 3 um of a change as changed
(ECO_NEIGHBOUR_UM=3: 8,475 cells, 11,181 nets). Its route left 11,987 and
then 1,076 violations (12 and 14 minutes) and stopped in the third pass on
another scan flop of the same table::

    [ERROR DRT-1231] Pin u_region_table.active_rates\[25\]$_DFF_P_/SE does not
    have access point

So the wider rule does not prevent it either. Both stops come in the third
pass, on pins of kept nets in ``u_region_table``, which suggests the
router's later passes rip up kept wires whose pins have no access point
from the ``pin_access`` run; that has not been confirmed. The script then
destroyed every wire and routed again in the same session, which went
20,559, 4,028, 2,914, 1,136, 1,083 and then stayed at 1,076 violations
(end-of-line spacing on M2 among them) through passes that took under a
second each, and it wrote its database with those violations (38 min).
The repair round started on that database: on its new extraction, setup
read -31.1 ps and hold -21.2 ps, 28 cells to SLVT brought setup to
+8.1 ps with no failing endpoint, repair_design fixed 62 slew misses, and
hold repair found 293 endpoints but inserted only 4 buffers. It was
stopped in its route, since its input had routing violations.

The script now fails a round that leaves any routing violation or writes
no violation report (FLW-0184 and FLW-0187, seen to fail on the trial
block, one with a violation line added to its report and one with the
report deleted), and a DRT-1231 stops
the round instead of rerouting in the same session. The lane keeps the
abutting-only rule that routed lane-9's round. The access-point stop at
the top remains open, and the top's ECO rounds have not run to their end.
The first pass of the top's kept-wire route took as long as a fresh
route's first pass, so at the top the kept wires save the later passes
only.


Full route at the top (top-14)
------------------------------

Top-14 is top-13's routed database taken through the ECO rounds again,
now with every net routed from its guides. The first try (commit 27b6fa4,
10 threads) left the unchanged nets' wires alone by mistake. We had assumed
that ``global_route -end_incremental`` destroys every wire, but a session
that only starts and ends the incremental route on top-13's database kept
all 68,614 wired nets. That try left 1,104 violations after its first pass,
where a route from scratch starts near 19,500, and stopped in its third
pass on the same pin as before::

    [ERROR DRT-1231] Pin u_region_table.active_bases\[181\]$_DFF_P_/SI does not
    have access point

The placement within 3 um of that flop was the same before and after the
balance round, so no new cell took its access. The stop comes with kept
wires, and the script now destroys every wire at the top before routing
(commit 17be7e8). The balance round then ran from make to its end at 12
threads in 47 minutes, with the same balance as top-13 (55 buffers on
gates, 89 on leaf nets, 16 lane gates to x4). Its route went from scratch
as the route step does and ended clean in 43 min 6 s:

======================  ==================  ==================
Pass                    top-13 route step   top-14 balance
                        (8 threads)         round (12 threads)
======================  ==================  ==================
1                       19,490              19,430
2                       2,826               3,045
3                       1,730               1,794
4                       30                  63
5                       3                   5
6                       0                   5
7                       -                   0
Wall time               1 h 2 min 56 s      43 min 6 s
======================  ==================  ==================

By the repair's own estimates after the round, setup was -41.3 ps and hold
-17.2 ps. The repair round reads its own extraction of this database.

The repair round (top-14, 14 threads, commit 17be7e8) read setup -30.8 ps
and hold -20.9 ps on its own extraction of the balanced database. 24 cells
to SLVT took setup to +3.4 ps, repair_design fixed the slew of 62 pins but
one, and hold repair found 283 endpoints and inserted 35 buffers. The
route from scratch went 19,595, 2,951, 1,843, 55, 1, 1 and 0 violations in
36 min 56 s, and the round took 41 min 41 s from make. The final stage then
took 6 min 47 s.

Sign-off of that top (top-sign-14) found only small misses in timing:

==================  ===================  ===================
Figure              top-sign-5d          top-sign-14
==================  ===================  ===================
Setup at SS         -122.8 ps, 14        -6.1 ps, 1 endpoint
                    endpoints            (lane 8's px_data[2]
                                         into the collect
                                         register)
Setup at TT         -6.2 ps              +127.3 ps
Setup at FF         met                  +176.3 ps
Hold at SS          -12.3 ps             +0.3 ps
Hold at TT          -18.4 ps             +10.3 ps
Hold at FF          -24.6 ps, 118        -2.8 ps, 6 endpoints
                    endpoints            (8.6 ps in all, scan
                                         hops in the output
                                         FIFO)
Slew over 320 ps    61 pins at SS        1 pin at SS
                                         (place16248/Y,
                                         321.5 ps)
==================  ===================  ===================

So the repair round's margins were too thin for a route from scratch. Its
swaps ended 3.4 ps from the limit before the reroute, the hold repair
worked to 5 ps, and repair_design left one BUFx2 that drives a lane input
190 um away. The round now swaps to 12 ps, repairs the top's hold to 10 ps,
and gives any driver still over the slew limit the next stronger buffer
(commit bca72d4). That last step, tried on top-14's final database with
sign-off's SS parasitics, took place16248 to BUFx4f and left no pin over.

Repair round with the new margins (top-15)
------------------------------------------

top-15 ran the repair round of commit bca72d4 again on top-14's balanced
database (8 threads). On the same extraction as top-14's round, 32 cells
to SLVT took setup to +12.0 ps, the new step took place16248 to BUFx4f,
and hold repair to 10 ps found 666 endpoints and inserted 264 buffers. The
route went 19,484, 2,975, 2,077, 58, 6, 5, 5 and 0 violations in 1 h 7 min,
beside other runs. Sign-off's timing checks alone (top15-timing):

==================  ===================  ===================
Figure              top-sign-14          top15-timing
==================  ===================  ===================
Setup at SS         -6.1 ps, 1 endpoint  -20.7 ps, 2
                                         endpoints, the
                                         same px path
Hold at FF          -2.8 ps, 6           -2.1 ps, 3
                    endpoints            endpoints (export
                                         ingress into the
                                         beat decoder)
Hold at SS, TT      +0.3, +10.3 ps       +5.3, +13.4 ps
Slew over 320 ps    1 pin                none
==================  ===================  ===================

So the slew step works, the hold margin helps, and the swap margin does
not. The px path is lane 8's ``px_data[2]`` through four BUFx3 repeaters
of the placement repair into the collect register, about 480 ps of wire
and repeaters at SS, and its delay moves by some 30 ps from one route to
the next. Swaps keep those repeaters weak. On top-15's final database
with sign-off's SS parasitics, BUFx12f in place of the 16 buffers on the
paths within 12 ps took setup to +19.5 ps and that path to +81.6 ps. The
repair round now does that after repair_design at the top
(ECO_UPSIZE_MARGIN, commit 1857678). No round has run it yet, and
hold remains 2.1 ps short after a 10 ps margin, so the margin between the
round's estimate and sign-off's reading after a route is larger than the
round allows for.

The top from synthesis, and a swap round (top-16)
-------------------------------------------------

top-16 is the top built again from synthesis on the RTL with the scan
head register, through all three rounds, with hold repaired to 15 ps and
the core inputs' hold budget taken 30 ps short in the flow and the ECO
(runs/lane-to-top.rst, section Input hold in flat timing). The balance
round's own lines::

    ECO before   worst slack max -41.5  min -21.4
    [INFO FLW-0152] top registers against lane registers routed, before the balance: slow -5.3 ps (top within 274.4, lanes within 9.2) fast -5.9 ps (top within 155.1, lanes within 8.2)
    [INFO FLW-0196] routed clock balance: top registers +19.5 ps (SS) and +8.4 ps (FF) against the lanes once padded, 1 buffers ahead of the lane branch, 2.0 ps left at the worse corner
    [INFO FLW-0198] routed clock balance: 38 clock pins over 55 ps at SS, each given a buffer
    ECO after    worst slack max -1.9  min -27.7

and the repair round's::

    [INFO FLW-0185] VT swap round 1: 3 cells to SLVT, worst setup 20.4 ps
    [INFO RSZ-0034] Found 73 slew violations.
    [INFO FLW-0190] ECO: 0 buffers on setup paths to BUFx12f, worst setup 20.4 ps
    [INFO RSZ-0046] Found 4594 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 397 hold buffers.
    [INFO FLW-0181] ECO: 4925 cells new, resized, moved or beside those, 9784 nets to route again

Both rounds routed every net again from its guides to 0 violations (balance
19,223, 3,039, 1,890, 50, 2, 1, 1, 1, 1, 0; repair 19,789, 3,258, 2,051,
49, 7, 7, 0). The ECO's hold figures count the input margin, so -27.7 ps
there is about +2 ps for sign-off on those inputs.

Sign-off of that database (top-sign-16, stopped after its timing checks
once the fix below was ready) met rtl, equiv and hold at every corner. It
read setup 8.7 ps short at SS on three ``ex_data`` bits into the export
ingress, behind the hold buffers that the input margin had added after the
swaps, and ``place15959/Y`` 1.3 ps over the 320 ps slew limit, a net that
the round had routed again after its slew step.

Neither needs new wires. A third round now takes the routed repair and
swaps to their SLVT twins the cells of the setup paths within 12 ps and
the drivers within 15 ps of the slew limit, in place, and writes the
database without placing or routing anything. A swap that leaves hold at
the cell under 5 ps is undone. The first version judged hold and slew after
its swaps on the resizer's estimates, since ``replace_cell`` drops the
extracted parasitics of the cell's nets (the scan-mode tree read 1.7 ns of
slew there), so the round now reads its SPEF again after each set of swaps
(commit 376ab62). Its lines::

    ECO before   worst slack max -7.5  min 4.5
    [INFO FLW-0185] VT swap round 1: 67 cells to SLVT, worst setup 12.1 ps
    [INFO FLW-0199] VT swap: 16 of 16 drivers within 15.0 ps of the slew limit to SLVT
    [INFO FLW-0186] VT swap: 83 cells to SLVT, 0 taken back for hold
    ECO after    worst slack max 12.1  min 4.5

An extraction of the swapped database in a session of its own read the
same +12.1 ps and no driver within 15 ps of the limit. The round took
2 min 20 s with its extraction.

==================  ===================  ===================  ===================
Figure              top-sign-14          top-sign-16 (repair  top-sign-17 (swap
                                         round)               round)
==================  ===================  ===================  ===================
Setup at SS         -6.1 ps, 1 endpoint  -8.7 ps, 3           +11.0 ps
                                         endpoints
Setup at TT, FF     +127.3 ps, -         not kept             +143.3, +203.8 ps
Hold at FF          -2.8 ps, 6           met                  +6.3 ps
                    endpoints
Hold at SS, TT      +0.3 ps, -           met                  +7.6, +10.7 ps
Slew over 320 ps    1 pin (321.5 ps)     1 pin (321.3 ps)     none
rtl, equiv          fail (lane scan_in)  pass                 pass
==================  ===================  ===================  ===================
