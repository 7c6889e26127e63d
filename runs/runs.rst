Runs
====

Each run below is named in the documents that quote its figures. Slack is
at the slow corner (SS, 0.63 V, 100 C) in ps, as the flow's own reports give
it before sign-off extraction. A dash means the run did not reach that
stage or did not measure it.

Flow runs
---------

==========  ============================  ===============  ========  ===========  ========  ========  ============  ==========
Run         What                          Stage reached    WNS (ps)  TNS (ps)     Hold      Overflow  DRC           Cell area
==========  ============================  ===============  ========  ===========  ========  ========  ============  ==========
lane-1      lane, full flow settings      global route     0 (+0.84  0            -         0         -             3,681 um2
                                                           slack)                                                   at synth
top-1       top on placeholder lane       placed, repair   -477.6    -57,324      -         -         -             7,890 um2
            views                                                                                                   at synth
top-2       top on lane views estimated   placed, repair   -3.27     -5.96        +10.9     -         -             -
            from lane-1's clock tree;
            make top-placed repeats it
            (same database checksum)
lane-2      lane at the frozen outline,   routed, GDS,     -45.6     -752 (sign-  +4.3 at   0         0 after 8     4,401 um2
            RTL 221cd7c, flow a92d32e     views            (sign-    off, SS)     FF                  passes        routed
                                                           off, SS)
lane-3      lane-2's route with the       routed, GDS,     +20.7     0 (sign-     +4.3 at   0         0 (lane-2's   4,401 um2
            threshold-voltage ECO         views            (sign-    off, SS)     FF                  route)        routed
            (144 cells to SLVT)                            off, SS)
top-3       top on lane-2's clock-tree    global route;    -58.7     -244         -3.9 at   0         -             56,391
            views, flow 29cd6c1           detailed route                          FF                                cells after
                                          running                                                                   the tree
top-4       top from synthesis with the   routed, GDS      -161.8    -809 (22     -67.2 at  0         0 after 7     57,454
            RTL change of rtl-2, density                   (sign-    endpoints,   SS,                 passes        cells,
            0.40, own global-route                         off, SS)  sign-off)    -51.3 at                          8,496 um2
            adjustments, on lane-2's                                              FF                                at global
            routed views                                                                                            route
lane-5      lane-3 rebuilt from an empty  routed, GDS,     +20.7     0 (sign-     +4.3 at   0         0 after the   4,401 um2
            build folder, commit          views            (sign-    off, SS)     FF                  same 8        routed
            f54458f, 8 threads: every                      off, SS)                                   passes as
            stage repeats lane-2 and                                                                  lane-2
            lane-3
top-5       top from synthesis on the     routed, GDS      -122.8    -549 (14     -24.6 at  0         0 after 5     63,074
            lane's clock-tree views,                       (sign-    endpoints,   FF,                 passes        cells,
            flow e4fa8b7, route at 10                      off, SS)  sign-off)    -12.3 at                          9,067 um2
            threads                                                               SS                                at global
                                                                                                                    route
top-6       commit e4fa8b7 with the       global route,    -42.5     -            -147 at   0         -             -
            chains stitched head flop,    stopped          (flow)                 a scan
            lane, share, tail flop                                                input
top-7       top from the RTL of the       global route,    -130.2    -974 (flow,  -         -         -             -
            second change, commit         stopped          (flow,    CTS)
            bb22e5d, 7 threads; its                        CTS)
            clock tree is the balance's
            baseline
top-8       commit 374b1ff: clock         clock tree,      -115.5    -            -         -         -             -
            balance, scan heads, scan     stopped          (flow,
            ports at the south end                         CTS, a
                                                           head)
top-9       top-8 with the scan ports     clock tree,      -         -            -         -         -             -
            beside clk and a late-leaf    stopped
            step (taken out again)
top-10      commit 3c7f705 (RTL of the    global route;    -68.8     -6,813 (455  met at    0         -             60,372
            third change), 8 threads,     detailed route   (GRT,     endpoints)   FF                                cells at
            detailed route at 9           running          placed                                                   global
                                                           wires)                                                   route
lane-6      lane from synthesis with the  detailed route   -         -            -         0         22 after 5    32,649
            fanout limit before           stopped after                                               passes        cells at
            placement repair only,        3 h 36 min                                                                global
            commit c4e4f38, 6 threads                                                                               route
lane-7      lane from synthesis with the  detailed route   +1.3      0 (flow)     met       0         0 after 8     33,072
            fanout limit in its SDC,      (4 h 17 min);    (flow,                 (flow)              passes        cells at
            commit 0243440, 6 threads;    ECO stopped      GRT)                                       (8,866 after  global
            global and detailed route                                                                 the first)    route
            again from commit fccdfbc
top-11      commit fccdfbc flow (clock    global route;    -94.7     -20,359      +10.0     0         18,297        60,761
            net names fixed), lane-7's    detailed route   (GRT      (605         (GRT                after 1       cells at
            clock-tree views, 8 threads,  stopped in pass  repair)   endpoints,   repair)             pass          global
            detailed route at 9           2                          GRT repair)                                    route,
                                                                                                                    11,908
                                                                                                                    hold
lane-8      lane-7's flow from an empty   detailed route   +1.3      0 (flow)     +10.0     0         0 after 8     32,584
            build folder, commit          (2 h 37 min);    (flow,                 (flow,              passes        cells at
            d911e12, 10 threads           ECO stopped in   GRT)                   GRT)                (8,866 after  global
                                          its 7th pass                                                the first)    route
lane-9      lane-8's flow from an empty   routed, GDS,     +4.1      0 (sign-     +6.8 at   0         0 after 8     33,074
            build folder (commit          views            (sign-    off, SS)     FF                  passes; ECO   cells,
            78b6641), 10 threads; ECO                      off, SS)                                   11 nets, 0    4,470 um2
            script of 0d23dc8 at 7                                                                    after 4
            threads                                                                                   passes
top-12      commit d911e12 (beat counter  global route     -30.2     -8,731 (459  +10.0     0         -             60,566
            held east), lane-8's          (61 min)         (GRT      endpoints    (GRT                              cells at
            clock-tree views, 4 threads                    repair)   under the    repair)                           global
                                                                     50 ps                                          route
                                                                     margin)
top-13      top-12's flow from an empty   detailed route   -30.2     -8,731 (459  +10.0     0         0 after 6     60,566
            build folder (commit          (1 h 3 min);     (GRT      endpoints    (GRT);              passes        cells at
            78b6641) on lane-9's          balance round    repair);  under the    -35.6               (19,490,      global
            clock-tree views, 4 threads;  stopped (EST-    -112.3    50 ps        (routed,            2,826,        route
            route at 8, ECO rounds at     0104, DRT-1231   (routed,  margin)      extract)            1,730, 30,
            14 (commits 895b25f and       twice), wrote    extract)                                   3, 0)
            ff17303)                      1,076
                                          violations;
                                          repair round
                                          stopped
lane-10     lane-9's database through     routed, GDS,     +4.1      0 (sign-     +6.8 at   0         0 after 4     33,074
            the ECO, final and views      views            (sign-    off, SS)     FF                  passes (as    cells
            again on the script of                         off, SS)                                   lane-9)
            27b6fa4, 7 threads: libs,
            LEF and netlist equal
            lane-9's byte for byte
top-14      top-13's routed database      routed, GDS      -6.1      -6.1 (1      -2.8 at   0         0 after 7     -
            through both ECO rounds,                       (sign-    endpoint,    FF (6               passes in
            every net routed from                          off, SS)  sign-off)    end-                each round
            scratch (commits 17be7e8                                              points)
            and earlier), balance at
            12 threads, repair at 14
top-15      top-14's balanced database    routed, GDS      -20.7     -24.6 (2     -2.1 at   0         0 after 8     -
            through the repair round      (1 h 7 min       (sign-    endpoints,   FF (3               passes
            again with the margins of     route)           off, SS)  sign-off)    end-
            bca72d4, 8 threads                                                    points)
lane-11     lane-9's database through     routed, GDS,     +4.1      0 (sign-     +6.8 at   0         0 after 1     33,074
            the ECO, final and views on   views            (sign-    off, SS)     FF                  pass (30 min  cells
            commit bb2030c, 7 threads                      off, SS)                                   at 7
            (ECO 5 cells, 11 nets):                                                                   threads)
            libs, LEF and netlist equal
            lane-9's byte for byte
top-16      the top from synthesis on     routed, GDS      +11.0     0 (sign-     +6.3 at   0         0 after 9,    64,001
            the scan-head RTL, commits                     (sign-    off, SS)     FF                  10 and 7      cells
            f72e00d to 376ab62, 8                          off, SS)                                   passes in
            threads to global route,                                                                  the three
            14 for the route and both                                                                 routes; the
            routed rounds, then the                                                                   swap round
            swap round (83 cells to                                                                   routes
            SLVT in place)                                                                            nothing
lane-12     lane-11's ECO again on the    stopped in the   -         -            -         -         584 after     -
            script of 376ab62 (which      ECO's second                                                the first
            changed only the top's        route pass                                                  pass, where
            steps), 7 threads beside CI                                                               lane-11's
            in a clone: the same 5                                                                    first pass
            cells and 11 nets                                                                         left 0
eco-route-  commit 3b6882b's ECO route    100 buffers      -         -            -         -         0 after 4     6,447
tile        on a trial block of 16        routed in 330 s                                             passes (78,   cells
            chained gcd copies, 3         (fresh route                                                21, 15, 0)
            threads                       760 s)
eco-        commit 3b6882b's ECO script,   repair step      -121.8    -            -         -         -             6,447
script-     extract and repair as make    stopped, RSZ-    (before                                                  cells
tile        runs them, on the trial       0074 (settled    repair)
            block at 500 ps, 3 threads    in eco-gcd)
eco-gcd     ECO script variants on the    variants routed  -151.1    -4,057       +12.1     -         0 after 4     -
            flow's gcd design at 300 ps,  to the end or    (input,   (input)      (input)             passes
            1 thread (timing-eco.rst,     stopped; no      extract-                                   (variants
            eco-gcd)                      setup repair     ed)                                        that ran)
                                          kept
top-eco-    timing ECO on top-5's routed  detailed route   -94.8     -302.5 (8    +5.0      -         0 after 5     -
trial       database, 12 threads; timing  (80 min), not    (repair)  endpoints,   (repair)            passes
            as the repair estimates it    written                    repair)
lane-eco-   timing ECO on lane-5's        detailed route,  +21.1     0 (before)   +2.5      -         -             -
trial       routed database, 3 threads    stopped          (before                (before)
                                                           repair)
==========  ============================  ===============  ========  ===========  ========  ========  ============  ==========

Lane-2 and top-3 are described in lane-routing.rst and
top-clock-tree.rst. The top's figures for top-2 and top-3 come from timing
sessions of their own on the
repaired database, since the flow's metric reports are skipped at the top.
Lane-1 is the lane synthesized from the RTL of commit 408ec21 with the flow
of commit c1dd4db, placed with worst setup slack +0.09 ps after repair, 0 ps
TNS, and routed globally with no overflow (M2 52%, M3 57%). Its detailed
routing is still running. Top-1 places the top on a placeholder lane of the
planned size, whose timing views have no relation to the real lane, so its
worst paths are the lane boundary (bank outputs through the placeholder's
560 ps clock-to-output, and hrdata).

Verification runs
-----------------

============  =======================================================  ==========================================
Run           What                                                     Result
============  =======================================================  ==========================================
bench-2       signoff --only design,bench on commit 221cd7c            design 14 of 14, bench 13 of 13; sample and
                                                                       resolve 16 pixels per cycle, latency 7
mutants-1     signoff --only mutants, the bench of commit 451a5b5      28 of 30 and 18 of 20 caught, 791 s at -j 4
mutants-2     make test (lock, design, bench, mutants) in a fresh      28 of 30 and 18 of 20 caught, 578 s at -j 6;
              clone of commit 61509d6                                  bench 13 of 13 items
mutants-3     signoff --only lock,design,bench,coverage,mutants on     top 27 of 30 (3 proved equivalent) and 18
              the top and --only bench,coverage,mutants on the lane,   of 20, 100% of lines and branches, 844 s
              commit 68c5af0, -j 4 and -j 2 (mutants-3.rst)            at -j 4; lane 28 of 30 and 20 of 20, 251 s;
                                                                       no survivor reachable from the top's ports
mutants-4     the same two commands as mutants-3 on commit f9395d4     the same figures and survivors as
              (RTL and bench unchanged), -j 3 and -j 2, to try the     mutants-3, 973 s and 208 s; mutants/
              'tool:' rows again with signoff 1.6d                     boxes.v is still an empty file in both
                                                                       runs, so the rows stay
mutants-13    signoff run --only lock,design,mutants -j 12 on the      PASS in 336 s: 27 of 30 caught (3 proved
              top, commit 3bb08e3 (RTL and bench unchanged), to        equivalent), control 19 of 20 (1 proved
              try the top's 'tool:' row again                          equivalent); mutants/boxes.v is still an
                                                                       empty file, so the row stays
top14-rtl     signoff run --only rtl -j 2 on top-13's routed database  OPEN, 4 of 6 items: 16 of 8,880 lane inputs
              (5_3_fillcell), through a copy of signoff/rop_top.toml   differ from the RTL, every lane's
              in build/ (not committed) whose odb is that database     ``scan_in[0]``; 18 registers undecided with
                                                                       those differences elsewhere (107 s)
top14-rtl-2   the same with ``g_lane*/scan_in*`` added to the copy's   the check stops: the pattern matches no
              ``[[inserted]]`` ports                                   port of the final netlist
top14-rtl-3   the same on a copy of that database whose 16 lane        PASS, 6 of 6 items in 71 s
              ``scan_in[0]`` pins are wired back to the ``scan_in``
              ports, as the RTL has them
top-sign-14   signoff run on top-14 at -j 8 (commit 17be7e8), with     SIGNOFF FAIL: 24 pass; failed equiv,
              lane-10's views                                          slack, clocks, record; open rtl,
                                                                       electrical. Setup -6.1 ps at SS (1
                                                                       endpoint), +127.3 ps at TT; hold -2.8
                                                                       ps at FF (6), +0.3 ps at SS; 1 pin over
                                                                       the slew limit (321.5 ps); port
                                                                       registers within 46.9 ps; 19 clock pins
                                                                       over 60 ps at TT (worst 75.5 ps); drc
                                                                       (410 windows), lvs, routing, ir (1.06%),
                                                                       gatesim 18 of 18, mutants pass; 62 min
top14-checks  make checks on top-14's and lane-10's final databases;   reset: top 0 of 53 (RTL, after the
              make check-slices-instances on top-14                    check's fix in ec89fa4), lane 0 of 3;
                                                                       4 lane chains and 16 top chains
                                                                       flushed (4,808, 4,334 and 4,333 flops);
                                                                       SLVT 6.35% lane, 6.45% top; 57.04%;
                                                                       channels 6.048 um; 488 slice registers
                                                                       at 0.000 um in each of 16 lanes
flat-14       make check-flat-timing on top-sign-14's and              FAIL: func SS setup -7.5 ps (TNS -19.1
              lane-sign-10's final netlists and SS, TT and FF SPEF,    ps; a slice column's lane_rst_n into a
              every lane instance, 2 sessions of 2 threads             clock gate inside lane 15); hold at FF
                                                                       -18.7 ps in both modes (ex_data into
                                                                       the export ingress registers); shift SS
                                                                       setup +716.7 ps; boundaries: lane to top
                                                                       hold +2.1 ps, top to lane setup -7.5 ps;
                                                                       about 5 min a session
idle-14       make check-idle-power on top-14's and lane-10's final    PASS: idle 11.01% of full load (16.04 of
              netlists with the flow's SPEF, 2 threads                 145.73 mW); lanes 8.19% of 116.00 mW,
                                                                       top 21.99% of 29.73 mW; every one of
                                                                       2,003,213 pins annotated
scanhead-     make test (lock, design, bench, coverage, mutants) at    all pass: bench 13 of 13, 100% of lines
test          -j 2 on the RTL with the scan head register (commit      and branches, mutants 27 of 30 and 19
              7050d7d)                                                 of 20 in 1,220 s; mutants/boxes.v is
                                                                       still an empty file
scanhead-     make top-place with TOP_LANE_VIEWS=placeholder on the    every chain starts on its head register,
place         same commit, 3 threads, and the scan flush on that       D and SI on one net, lane pins as
              placement with the routed lane's chains                  synthesis wired them; 16 chains flushed
                                                                       in 4,835 shift cycles
top15-timing  signoff run --only parasitics,slack,electrical,corners   OPEN: setup -20.7 ps at SS (2 endpoints,
              -j 10 on top-15, from a checkout of commit 2ccbb36       lane 8's px path), hold -2.1 ps at FF (3
              (the RTL before the head register)                       endpoints); no pin over the slew limit;
                                                                       TT setup +127.5 ps, SS hold +5.3 ps
views-15      make views at 6 threads on top-15's and lane-10's final  every view read back: top LEF 639.576 by
              databases (the flow's stages held as built), then make   319.788 um, 5,892 pins, 13 obstructions;
              views-check                                              8,712 arc sets a corner; 61,477
                                                                       instances; setup +43.7 ps and hold
                                                                       +73.0 ps at SS, +224.5 ps and +38.3 ps
                                                                       at FF at the ports; the lane's views
                                                                       and both GDS read back too
lane-sign-10  make signoff-lane at -j 5 on lane-10 (commit 27b6fa4)    SIGNOFF PASS, 28 checks in 705 s, every
                                                                       figure as lane-sign-9; mutants/boxes.v
                                                                       is still an empty file, so the lane's
                                                                       'tool:' row stays
lane-sign-11  make signoff-lane at -j 7 on lane-11 (commit bb2030c)    SIGNOFF PASS, 28 checks in 715 s, every
                                                                       figure as lane-sign-10; mutants/boxes.v
                                                                       is still an empty file, so the lane's
                                                                       'tool:' row stays
lane-regen    the lane's synthesis, floorplan and first placement      3_3_place_gp.odb byte-identical to the
              steps, run again by a second make that found the lane's  kept one (sha1 d2200860), so the lane's
              synthesis stamp deleted, then do-3_3_place_gp in a copy  later stages were kept with their dates
              of the build folder at 6 threads (commit cea5534)        put back in order (fix f72e00d)
flat-diag     a copy of the flat check with reports of the mean        flat mean 493.6 ps, the top's reference
              clock arrivals, func FF, on top-sign-14's and            register 514.9 ps, the mean of the top's
              lane-sign-10's netlists and SPEF, 1 thread               9,587 registers alone 514.9 ps
top-sign-16   signoff run -j 10 --record on top-16 before the swap     stopped after its timing checks, which
              round (commit 31eff29), so nothing was recorded          passed rtl, equiv, hold and 18 other
                                                                       checks: setup -8.7 ps at SS (3 ex_data
                                                                       bits), 1 pin at 321.3 ps (place15959/Y)
flat-16       make check-flat-timing FLAT_SOURCE=signoff on            func FF hold +6.3 ps; func SS setup -8.1
              top-sign-16's and lane-sign-11's netlists and SPEF       ps (the same ex_data bits); stopped
                                                                       after the func sessions
swap-check    the swap round's extraction and timing once more on      setup +12.1 ps, hold +4.5 ps with the
              top-16's swapped 5_route.odb, 4 threads (outside make)   input margin, no driver within 15 ps of
                                                                       the slew limit, so nothing to swap
top-sign-17   signoff run -j 11 --record on top-16 after the swap      SIGNOFF PASS, 29 checks in 41 min: setup
              round (commit 028ae08), with lane-11's views             +11.0 ps at SS, +143.3 ps at TT, +203.8 ps
                                                                       at FF; hold +6.3 ps at FF, +7.6 ps at SS,
                                                                       +10.7 ps at TT, the same in shift mode;
                                                                       no pin over the slew limit; clock pins
                                                                       at most 54.7 ps at TT; port registers
                                                                       within 43.3 ps; latency 660 ps at SS,
                                                                       skew 282 ps; drc (410 windows), lvs,
                                                                       routing, ir 0.95%, rtl 6 of 6, equiv,
                                                                       gatesim 18 of 18, mutants 27 of 30 and
                                                                       19 of 20; 142.0 mW; runs/signoff.csv
                                                                       renewed
views-17      make views at 3 threads on top-16's and lane-11's final  every view read back: top LEF 639.576 by
              databases, then make views-check                         319.788 um, 5,892 pins, 13 obstructions;
                                                                       8,712 arc sets a corner; 64,017
                                                                       instances; at the ports setup +83.0 ps
                                                                       and hold +81.9 ps at SS, +242.8 ps and
                                                                       +38.5 ps at FF; the lane's views, equal
                                                                       to views-15's, read setup -7.5 ps at SS
                                                                       against the functional SDC at the lane's
                                                                       ports with the wrapper's drivers; both
                                                                       GDS read back
checks-17     make checks and check-slices-instances on top-16's and   reset 0 of 53 and 0 of 3; 4 lane chains
              lane-11's final databases                                and 16 top chains flushed (4,809, 4,335
                                                                       and 4,334 flops); SLVT 6.35% lane, 4.89%
                                                                       top; 57.04%; channels 6.048 um; 488
                                                                       slice registers at 0.000 um in each of
                                                                       16 lanes
flat-17       make check-flat-timing FLAT_SOURCE=signoff on            PASS in all four sessions: func SS setup
              top-sign-17's and lane-sign-11's netlists and SPEF,      +11.6 ps, hold +6.3 ps at FF in both
              2 sessions of 2 threads                                  modes, +7.6 ps at SS; boundaries: lane
                                                                       to top +44.4 ps setup, +23.5 ps hold,
                                                                       top to lane +28.1 ps and +36.2 ps
idle-17       make check-idle-power on top-16's and lane-11's final    PASS: idle 10.71% of full load (15.59 of
              netlists with the flow's SPEF, 2 threads                 145.62 mW); lanes 8.19% of 116.05 mW,
                                                                       top 20.60% of 29.57 mW; every one of
                                                                       2,009,450 pins annotated
coverage-2    signoff --only coverage on commit 44b28ce                100% of lines, 99.1% of branches
coverage-3    signoff --only coverage on commit 531209e                100% of lines, 99.55% of branches; the
                                                                       two stall arms of rop_tile_control's LOAD
                                                                       and TILE states can't be reached
model-1       make model, commit fc6e06c                               three models clean, 4 min 48 s, nine seeded
                                                                       faults each reported
checks-1      make checks on lane-1's placed database and top-1        every figure within its target except lane
                                                                       utilization (62.8% placed)
checks-2      make check-top-channels, check-vt-top, check-vt-lane,    channels 6.048 um, SLVT 5.99% at the top
              check-scan-top, check-reset-top on top-2 and lane-1's    and 6.50% in the lane, 16 top chains
              newest database (global route)                           flushed, no unknown output after reset
lane-checks   make check-lane-utilization, check-vt-lane,              utilization 56.17%, SLVT 6.47%, 4 chains
              check-scan-lane, lane-check-slices, check-reset-lane     flushed, 488 of 488 slice registers at
              on lane-2's 6_final                                      0.000 um, no unknown output after reset
lane-func     signoff --only lock,design,bench,coverage,mutants,size   all pass; lane mutants 2 of 2 items, two
              on rop_lane.toml, commit a92d32e                         survivors (lost resets)
lane-sign-1   signoff run signoff/rop_lane.toml on lane-2, commit      FAIL: gatesim (every run at cycle 0, a
              a92d32e                                                  bench fault), slack, electrical; 23 pass
lane-sign-2   the same after the bench fix, commit 542bc6a, with       FAIL: slack (setup -45.6 ps at SS),
              --record (runs/signoff.csv)                              electrical (slew); 24 pass, gatesim 16 of
                                                                       16, drc, lvs, ir 0.29%, power 6.92 mW
lane-sign-3   make signoff-lane (--record) on lane-3, commit 062fd0e   24 pass; slack failed only on two stale
                                                                       pending rows; electrical open (slew, 52
                                                                       pins at SS, 84 at FF); setup +20.7 ps at
                                                                       SS, hold +4.3 ps at FF, ir 0.29%
lane-sign-5   make signoff-lane (--record) on lane-5, commit f54458f   SIGNOFF OPEN: 25 pass, electrical open (52
                                                                       pins over the slew limit at SS, 84 at FF);
                                                                       every figure and runs/signoff.csv as in
                                                                       lane-sign-3; mutants ran to the end
lane5-checks  make check-reset-lane check-scan-lane check-vt-lane      as lane3-checks: no unknown output, 4
              check-lane-utilization lane-check-slices on lane-5       chains flushed, SLVT 6.92%, 56.17%, 488
                                                                       slice registers at 0.000 um
top-sign-5a   signoff run signoff/rop_top.toml -j 12 --record on       stopped after 26 minutes when the machine
              top-5 and lane-5, commit e4fa8b7, with the top's own     ran out of memory (the command's own
              checks and flat timing beside it                         process held 19 GB); 18 checks had ended:
                                                                       13 pass; equiv and ir pass but for the
                                                                       stale pending rows; slack fails (setup
                                                                       at -122.8 ps SS and -6.2 ps TT, hold
                                                                       at -24.6 ps FF); electrical open (slew,
                                                                       61 pins SS)
top-sign-5b   the same at -j 6, with the stale equiv and ir rows       stopped after 38 minutes with 20 checks
              taken out                                                passed (lvs and ir among them), since its
                                                                       drc would have needed about four hours
top-sign-5    two runs started together on top-5 and lane-5: every     SIGNOFF FAIL after 72 minutes: 20 pass
              check but drc (-j 6, --record), and drc alone (-j 8,     (lvs, ir, equiv, routing, gatesim 18 of
              build/signoff_top_drc)                                   18); slack, electrical, rtl open; clocks,
                                                                       sdc, constrained, exceptions in error
                                                                       (timing audit past its 60-minute
                                                                       time-out); drc stopped with 86 of 410
                                                                       windows checked
top-sign-5d   signoff run signoff/rop_top.toml -j 10 --record on       SIGNOFF FAIL after 1 h 46 min: 24 pass
              top-5 and lane-5, commit e993b73, with only the lane's   (drc 3 of 3 over 410 windows, lvs, ir,
              ECO trial beside it (3 threads)                          equiv, exceptions, constrained, sdc);
                                                                       clocks fail (port skew 131 ps at SS, 440
                                                                       of 1,906 port registers; clock slew 118.7
                                                                       ps at TT, 5 pins); slack, electrical and
                                                                       rtl as top-sign-5
top5-checks   make check-slices-instances check-scan-top check-vt-top  slices within 0.000 um in all 16 lanes,
              check-top-channels check-reset-top on top-5 and lane-5   16 chains flushed, SLVT 5.44%, channels
                                                                       6.048 um, no unknown output after reset
flat-5        make check-flat-timing on the final netlists and the     func SS setup -197.8 ps (TNS -1,672 ps),
              flow's SPEF of lane-5 and top-5                          scan_in[15] into lane 15; lane to top
                                                                       -49.4 ps; hold -12.3 ps SS, -24.6 ps FF
                                                                       on the top's scan hops; every boundary
                                                                       meets hold at FF (top to lane +14.0 ps,
                                                                       lane to top +23.4 ps, lane to lane +31.7
                                                                       ps); shift setup +708.0 ps
idle-5        make check-idle-power on the final netlists and the      idle 10.00% of 143.03 mW (lanes 7.54% of
              flow's SPEF of lane-5 and top-5                          114.81 mW, top 20.01% of 28.22 mW); every
                                                                       pin annotated; 968 s
lane3-checks  make check-reset-lane check-scan-lane check-vt-lane      no unknown output after reset, 4 chains
              check-lane-utilization lane-check-slices on lane-3       flushed, SLVT 6.92%, utilization 56.17%,
                                                                       488 of 488 slice registers at 0.000 um
top-sign-4a   signoff run signoff/rop_top.toml -j 8 --record on top-4  stopped in drc (42 of 410 windows after
              and lane-3, commit c9b4055                               12 minutes); 14 checks passed; structure
                                                                       and crossings lacked entries; slack,
                                                                       electrical, ir, equiv and rtl failed
top4-checks   make check-slices-instances check-scan-top check-vt-top  slices within 0.000 um in all 16 lanes,
              check-top-channels check-reset-top on top-4 and lane-3   16 chains flushed, SLVT 4.99%, channels
                                                                       6.048 um, no unknown output after reset
flat-4        make check-flat-timing on the final netlists and the     func SS setup -164.2 ps, hold -57.5 ps;
              flow's SPEF of lane-3 and top-4                          func FF hold -41.4 ps (top to lane);
                                                                       lane to lane met (+281.0 ps setup, +33.3
                                                                       ps hold at FF); shift SS setup +717.6 ps
idle-4        make check-idle-power on the final netlists and the      idle 9.21% of 142.0 mW (lanes 7.53% of
              flow's SPEF of lane-3 and top-4                          114.8 mW, top 16.29% of 27.2 mW); every
                                                                       pin annotated; 1,140 s
ci-9          .ci/run in a fresh clone of commit bb22e5d (the changed  5 passed, 0 failed, 21 minutes, beside
              RTL), empty HOME, beside the lane's ECO and the top's    the lane's ECO and the top's placement
              placement from the changed RTL
ci-8          .ci/run in a fresh clone of commit d426584, empty HOME,  5 passed, 0 failed, 21 minutes, beside
              with the lane's timing ECO and rtl-3 running beside it   the lane's ECO and rtl-3
ci-7          .ci/run in a fresh clone of commit c5b2e33, empty HOME,  5 passed, 0 failed, 20 minutes, beside
              with the top's sign-off running beside it                the top's sign-off
ci-6          .ci/run in a fresh clone of commit f54458f, empty HOME,  5 passed, 0 failed, 21 minutes, beside
              with the top's detailed route running beside it          the top's detailed route
ci-5          .ci/run in a fresh clone of commit b5ad64c, empty HOME,  5 passed, 0 failed, about 24 minutes,
              with the top's detailed route running beside it          slower than alone
idle-trial-1  make check-idle-power-trial: lane-2 at global route,     idle 8.13% of 147.8 mW at full load (lanes
              the top placed on lane-2's clock-tree views,             7.67%, top 9.67%); every pin annotated
              placement parasitics
idle-trial-2  make check-idle-power-trial on lane-2's 6_final and a    idle 9.80% of 139.9 mW (lanes 7.68% of
              copy of top-3's global route with its 22 clashing        113.2 mW, top 18.77% of 26.8 mW); 948 s
              clock nets renamed, placement parasitics for both
flat-trial-2  make check-flat-timing with lane-2's 6_final netlist     func SS: setup -125.7 ps (TNS -12.9 ns),
              and SPEF, and idle-trial-2's top netlist and             hold -42.7 ps; func FF: hold -91.0 ps
              placement SPEF; propagated clocks                        (lane px_data to collect), top to lane
                                                                       -47.9 ps, lane to lane +39.0 ps; shift
                                                                       SS setup +713.7 ps, hold as in func;
                                                                       sessions of 9 to 12 min, two at a time
rtl-synth-4   signoff run --only rtl -j 2 on top-10's synthesis        rtl 6 of 7 items pass in 94 s; the seventh
              (RTL of the third change), through the same copy of      fails only because nothing fails under the
              the configuration as rtl-synth-3                         pending row rop_top:rtl:*
views-lane5   make views-check on a copy of lane-5's views (LEF,       every corner loads and times (worst port
              three Liberty corners, netlist, SPEF, GDS) and           path +23.8 ps at SS); 32,013 instances
              views-check-fault                                        link; the renamed macro is caught
slice-faults  make check-slices-instances-faults on lane-7's           both faults caught (3.000 um off its slot;
              global route and top-11's placement                      one tap register missing)
views-top5    scripts/top_views.tcl at each corner, 2 threads, on      each corner wrote its view in 103 to 136 s;
              copies of top-5's final database and SPEF with           read back with views-check: LEF 639.576 by
              lane-5's routed views, then views-check on them with     319.788 um, 5,892 pins, 13 obstructions;
              lane-5's views; with scan_mode free, then held low       scan_mode free: worst max -758.0 ps at SS
                                                                       (hresetn to hrdata[6] through the test
                                                                       bypass); held low: +90.8 ps at SS, hold
                                                                       +64.5 ps; 63,090 instances link
rtl-4         signoff run --only bench -j 4 on the RTL after the       bench 13 of 13 in 31 s (16 and 16 pixels
              third change (no ``!stall`` arms in LOAD and TILE,       per cycle, latency 7)
              an assertion instead)
rtl-4-fault   the bench's Verilator build on a copy of that RTL        FLUSH alone: BENCH FAIL on the bench's
              whose FLUSH ends without the drain and whose IDLE        own checks; both: the assertion fails at
              doesn't wait for ``stall``, test=backpressure            581 ns
rtl-synth-3   signoff run --only rtl -j 2 on the flow's synthesis of   rtl 6 of 6 items pass in 78 s: ports,
              commit d17acaf, through a copy of signoff/rop_top.toml   outputs, registers, clocks, resets, macros;
              (in build/, not committed) whose odb is 1_synth.odb      no register without a partner; the stale
                                                                       pending row is reported as matching nothing
rtl-3         make test on the RTL after the second change that        all pass: bench 13 of 13 (16 and 16 pixels
              rtl-freeze.rst records (packed arrays, binary state,     per cycle, latency 7), 100% of lines,
              no stored copies), 786 s of mutants at -j 4              99.55% of branches, mutants 28 of 30 and
                                                                       18 of 20
rtl-2         make test on the RTL after the change that               all pass: bench 13 of 13 (16 and 16 pixels
              rtl-freeze.rst records (output register and skid gates)  per cycle, latency 7), 100% of lines,
                                                                       99.55% of branches, mutants 28 of 30 and
                                                                       18 of 20, 808 s at -j 4
lane9-checks  make check-reset-lane check-scan-lane check-vt-lane      no unknown output of 3, 4 chains of 933
              check-lane-utilization lane-check-slices on lane-9       to 934 flops flushed, SLVT 6.35%, 57.04%,
                                                                       488 slice registers at 0.000 um
lane-sign-9a  make signoff-lane on lane-9, -j 7, commit 0d23dc8        SIGNOFF FAIL: 27 pass; electrical fails
                                                                       only on the pending slew row, under which
                                                                       nothing fails any more
lane-sign-9   make signoff-lane on lane-9, -j 7, with that row         SIGNOFF PASS: 28 pass in 597 s; setup
              removed (the commit after 895b25f)                       +4.1 ps at SS, hold +6.8 ps at FF, worst
                                                                       slew 279.5 ps at SS (limit 320), 57.04%,
                                                                       ir 0.34%, 7.03 mW, drc 0; mutants 28 of
                                                                       30 and 20 of 20, with mutants/boxes.v
                                                                       still an empty file, so the 'tool:' rows
                                                                       stay
top13-diag    the ECO's repair step (commit ff17303) alone on          168 cells to SLVT: setup -112.3 to -38.5
              top-13's routed database and its extraction, 1           ps at SS, TNS -1,463 to -86 ps; 63 slew
              thread, stopped before its route (lane-to-top.rst)       misses, 662 hold endpoints, 143 hold
                                                                       buffers
flat-trial-1  make check-flat-timing-trial: lane-1 at global route     func SS setup +168 ps, hold +5.7 ps; func
              and top-2, ideal clocks, no parasitics                   FF hold -1.1 ps at su_data[0]; shift FF
                                                                       hold -0.8 ps at scan_in[8]
============  =======================================================  ==========================================

Records
-------

- first-synthesis.rst: cell counts at the first synthesis and the lane count.
- lane-placement.rst: lane-1, placed within the timing target, and its utilization.
- top-placement.rst: top-1 on placeholder lane views and top-2 on views from
  the lane's clock tree.
- rtl-freeze.rst: the RTL freeze and both outlines.
- lane-routing.rst: lane-2 routed to GDS, its sign-off runs and the ECO stage.
- top-clock-tree.rst: top-3's clock tree and routing.
- top-routing.rst: top-4, from synthesis to the detailed route.
- top-rebuild.rst: lane-5 and top-5, rebuilt from an empty build folder
  with the top on the lane's clock-tree views, and the trial top-6.
- timing-eco.rst: the timing ECO stage of both levels and its two trials.
