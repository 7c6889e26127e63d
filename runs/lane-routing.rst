Lane routing
============

Run lane-2 takes the lane of the frozen RTL (commit 221cd7c) through the
whole flow at the fixed outline, with the flow of commit a92d32e and
flow/rop_lane/grt.tcl's global-route capacities, 8 threads:
``make lane-place lane-cts lane-abstract-early lane-route lane-final
lane-abstract``.

==============================  ==========================================
Figure                          lane-2
==============================  ==========================================
Outline                         die 67.392 x 119.88 um, core 66.528 x
                                118.8 um (7,903.5 um2)
Cells                           28,918 at synthesis; 32,013 standard cells
                                and 4,400.6 um2 routed
Utilization (own check)         56.04% after the clock tree, 56.17% routed
Clock tree                      stock tree; 2,336 hold buffers after it and
                                134 more at global route, nearly all on
                                port inputs whose earliest arrival is the
                                mean clock edge
Setup, flow's estimate          +2.5 ps at SS after global-route repair
Global route                    0 overflow; M2 50.2%, M3 58.3%, M4 28.7%,
                                M5 31.1%, M6 4.0%
Detailed route                  0 violations after 8 passes (9,017, 1,371,
                                1,034, 31, 4, 3, 3, 0), 2 h 17 min;
                                193,953 um of wire, 333,083 vias
SLVT share (own check)          6.47%
Scan chains (own check)         933, 934, 934 and 934 flops, all flushed
Slice registers (own check)     488 of 488 within 2 um, worst 0.000 um
==============================  ==========================================

The per-corner clock arrivals at the registers, read on lane-1's tree with
one corner at a time (SS: 306 to 347 ps, mean 321 ps), showed that the
192 ps of skew that report_clock_skew gave for lane-1 mixed the fast
corner's earliest arrival with the slow corner's latest. The stock tree
was kept.

Sign-off
--------

The first full ``signoff run signoff/rop_lane.toml`` on lane-2
(lane-sign-1) failed three checks and passed the rest (drc, lvs, routing, grid, ir, power,
clocks, corners, parasitics, equiv, rtl, structure, crossings, bench,
coverage, mutants and the timing-constraint checks):

- gatesim failed every run at cycle 0 on a bank read beyond the tile, from
  the netlists' random starting state. The bench now judges bank addresses
  only once the first reset has acted, and ``--only gatesim`` then passed
  16 of 16, as did the whole run again (lane-sign-2).
- slack: setup -45.6 ps at SS (35 of 7,531 endpoints, 745 ps in all), all
  from the operation register ``op_q[0]`` through a 96-sink decode net
  into the exchange word registers, and output setup -6.8 ps at
  ``cxa_out[36]``. Hold +4.3 ps.
- electrical: 53 pins at SS (84 at FF) over the 320 ps slew limit, the far
  sinks of the same decode nets.

The flow estimated +2.5 ps on those paths at global route; the extracted
wires of the long decode net are slower than the estimate. A first ECO
repaired the routed database on its own extraction, which read the same
-45.6 ps as sign-off. Its repair (2 buffers on slew, 90 cells sized up, 96
hold buffers) reported +5.6 ps of setup by the resizer's own estimate, but
its detailed routing started over the whole lane. Run again, the router's
first pass reported 821,535 violations at 80% after 31 minutes, and was
stopped. That ECO was dropped.

Lane-3 replaces it with a threshold-voltage ECO (flow/rop_lane/vt_eco.tcl),
which keeps every wire. An LVT cell and its SLVT twin have the same
outline and pin shapes (the script compares them before each swap), so the
swap needs no routing. On the extracted parasitics of lane-2's route, two
rounds took 143 cells on the failing paths to SLVT and one slow net's
driver a third:

==========================  ==========  ==========
Lane-2 route, extracted     Before      After
==========================  ==========  ==========
Worst setup at SS           -45.6 ps    +19.7 ps
Setup TNS at SS             -752.4 ps   0
Worst hold (flow session)   +1.5 ps     +1.5 ps
Pins over 320 ps at SS      53          53 (worst 333.5 ps)
==========================  ==========  ==========

The slew misses stay. The two decode nets (90 and 97 sinks, 26 fF of wire)
are already driven by SLVT BUFx10 cells, so only splitting them would help,
and that needs routing again.

The first lane-3 database failed sign-off's layout check: five wires, vias
or pins of the database were missing from the GDS, all on M2. The ECO had
extracted the parasitics in the session that wrote the database, and the
extractor reorders each net's wires, which dropped the router's patch
shapes (``RECT`` in the DEF). The extraction now runs in a session of its
own that writes only the SPEF. With that, the nets of the ECO's database
written as DEF match the route's line for line, and only the 144 swapped
components differ.

The second full run (lane-sign-2, recorded in runs/signoff.csv) passed 24
checks and failed slack and electrical with the same figures. Its other
figures: hold +4.3 ps at FF (+18.7 ps at SS), setup +74.4 ps at TT and
+122.8 ps at FF, clock latency 278 ps with 64 ps of skew and the port
registers within 19.9 ps of the mean, static drop 0.29% (2.0 mV, limit
0.5%), and 6.92 mW in the workload's full-load window at TT. Its verdict
was FAIL, since the pending rows for these misses were written after it
had started.
