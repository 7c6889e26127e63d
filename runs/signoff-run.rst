Sign-off from an empty build folder
===================================

The block is signed off by one ``make signoff`` that built both levels
from the committed files. It ran in a fresh clone of commit c254ec3 whose
``build/`` was an empty folder, with the thread counts that the README
gives::

    make -j2 signoff LANE_CORES=7 TOP_CORES=8 TOP_LATE_CORES=14 \
        SIGNOFF_LANE_CORES=3 SIGNOFF_TOP_CORES=11 SIGNOFF_ARGS=--record

The make built lane-13 and top-18, ran sign-off on each (lane-sign-12 and
top-sign-18, both with ``--record``), and then every own check on the final
netlists (checks-18, idle-18 and flat-18). It exited 0 after 4 h 5 min
51 s. The stage times are in the wall-time record, section lane-13 and
top-18, and the figures of each run in runs/runs.rst.

The verdicts and the checks' own last lines, in the order they came::

    SIGNOFF PASS rop_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    RESET CHECK PASS
    RESET CHECK PASS
    SCAN FLUSH PASS
    SCAN FLUSH PASS
    VT MIX PASS: at most 25 %
    VT MIX PASS: at most 25 %
    LANE UTILIZATION PASS: within 2 points of the target 58 %
    TOP CHANNELS PASS: at most 12 um
    SLICES PASS: every slice register within 2.0 um of its slot in every lane
    IDLE POWER PASS
    SIGNOFF PASS rop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT TIMING PASS: func mode, fast corner
    FLAT TIMING PASS: func mode, slow corner
    FLAT TIMING PASS: shift mode, slow corner
    FLAT TIMING PASS: shift mode, fast corner
    Elapsed (wall clock) time (h:mm:ss or m:ss): 4:05:51

The record check reads N/A in both runs, since ``--record`` writes
runs/signoff.csv instead of comparing with it. Both mutants checks passed
(top 27 of 30 and 19 of 20, lane 28 of 30 and 20 of 20) and noted that
nothing failed under their 'tool:' rows of signoff/pending. The command
still writes the empty black-box file that those rows describe, so the
rows stay.

Main figures
------------

===============================  ======================  ======================
Figure                           top-sign-18             lane-sign-12
===============================  ======================  ======================
Setup slack, SS                  +16.5 ps                +4.1 ps
Hold slack, FF                   +6.2 ps                 +6.8 ps
Clock-pin slew, TT               53.9 ps                 45.5 ps
Port registers from the mean     23.9 ps                 34.6 ps
Static drop                      0.97% (6.81 mV)         0.34% (2.38 mV)
Power, workload at TT            142.4 mW                7.03 mW
Cell area                        9,275 um2               4,470 um2
Wire length                      1.092 m                 0.195 m
===============================  ======================  ======================

Against top-16 and top-sign-17, which were built with stages held by
``make -o``, top-18 took the core inputs' 30 ps hold margin from global
route on instead of only in its ECO rounds. Global-route hold repair then
stopped at -15.6 ps on ``u_output_fifo.beats_out[2]`` (RSZ-0064, 9 hold
buffers reported by RSZ-0032, where top-16's reported 903), and the ECO's
repair round took hold to its 15 ps margin with no endpoint left. Setup came out 5.5 ps better at SS and the top's hold
delay cells rose from 14,801 to 16,822.

Not run in this make: ``make views`` and ``make views-check``, which ran
on its build folder afterwards (views-18), and the layout pictures
(``make top-pictures``). ``signoff run --release`` has not been run.

Release bars, as a trial
------------------------

``signoff run --release`` then ran on the same build folder at commit
7d21ef1, whose flow, constraints, RTL and benches equal c254ec3's (only
documents, run records and the reason text of signoff/pending differ),
with ``--out build/signoff_release_trial/NAME``. Both passed, and the
record check compared every figure with runs/signoff.csv::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rop_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This is no release. Its build was made from c254ec3, not from a fresh
clone of a release commit, and the top's run read the lane's verdict from
the recorded run's folder. It shows only that the release bars and the
record pass on this design.
