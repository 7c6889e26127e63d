Top routing
===========

Run top-4 rebuilds the top from synthesis with the RTL change that
rtl-freeze.rst records, on lane-2's routed views (LEF and one Liberty view
a corner, copied aside so that the lane's later ECO doesn't restart the
top), with the flow of commit 5ec6347 at 8 threads, and then routes it in
detail at 11 threads. Against top-3 it changes three settings, each from
what top-3 showed:

- The control logic at the stripe's west end packed into a global-route
  hot spot of 158% at a placement density of 0.55, while the rest of the
  stripe stayed nearly empty. PLACE_DENSITY is now 0.40.
- Detailed routing of top-3 left most of its violations on M2 while the
  global route used only 22% of M2. flow/rop_top/grt.tcl gives the top
  the lane's global-route adjustments (M2 0.45, M3 0.35, M4 to M7 0.2).
- The top's hold margin follows the lane's 10 ps, because the misses that
  flat timing found sit on the lane boundary, where the top reads the lane
  through its timing view.

Placement, clock tree and global route
--------------------------------------

==========================  ==================  ==================  ===========================
Stage (top-4)               Setup at SS         Hold at FF          Other
==========================  ==================  ==================  ===========================
Placed, ideal clocks        met                 12 hold buffers     target density 0.40
Clock tree                  -2.45 ps, TNS       met with 10 ps      top registers within
                            -6.2 ps             margin, 758 hold    210.7 ps at SS, lanes
                                                buffers             within 1.6 ps; top and lane
                                                                    means 4.0 ps apart
Global route                -166 ps on scan     met with 10 ps      0 overflow (after 19 extra
                            inputs (see         margin              iterations); M2 24%, M3
                            below)                                  18%, M4 25%, M5 16%, M6
                                                                    19%, M7 2%; 57,454 cells,
                                                                    8,496 um2, SLVT 5.0%
==========================  ==================  ==================  ===========================

The flow times the design with ``scan_en`` free, so it also times every
scan input (SI) against the 943 ps core clock. After the global route the
resizer could not bring those paths above -166 ps: the hold buffers that
shift needs between registers up to 146 ps apart at FF take three times
as long at SS. Sign-off's functional mode holds ``scan_en`` at 0, which
turns the scan input checks off, and shift runs at 10 ns. Timed as
sign-off's functional mode times it (corner_timing.tcl with SIGNOFF_MODE
set, placement parasitics), the global route read:

- setup -50.4 ps at ``scan_out[1]``, a chain's last register 380 ps from
  a west-edge budget, then -33.1 ps into the export head register from
  ``ex_data`` (the head's gate puts it ahead of the mean register
  arrival), -14.1 ps at two slice data gates, -6.4 ps at the output
  FIFO's beat counter; 10 endpoints in all;
- hold -14.9 ps at ``u_issue.issued_seam[3]``'s scan input and -3.3 ps at
  one beat decoder register, 2 endpoints.

The congestion map (doc/images/top_congestion_grt.png, top-3's beside it
as doc/images/top3_congestion_grt.png) shows the west-end hot spot down
from 158% to 90% at worst, and no bin of the stripe above 100%. The
channel between lane columns 0 and 1 in the south row reads up to 211% at
its mouth on the stripe (x 92 to 97 um, y 108 to 124 um). That map counts
a bin's tracks from the guides alone, and the global router, which also
counts the tracks over the lanes' edges, found no overflow there.

Detailed route and GDS
----------------------

The router ran from that global route at 11 threads and ended clean after
two hours (7,256 s for detailed_route, 23 GB at its peak):

=========  =====================
Pass       Violations after it
=========  =====================
0          17,781
1          2,643
2          1,692
3          48
4, 5       1
6          0
=========  =====================

Its first pass left 23% fewer violations than top-3's (23,084). The final
stage filled the top, extracted it, and merged lane-3's GDS into the top's
(doc/images/top_routed.png, and doc/images/top_routed_west.png for the
stripe's west end). The top was placed and routed on lane-2's views and
signed off with lane-3's. The two lanes share every wire and pin, and the
threshold-voltage ECO changed only paths inside the lane, so the lane's
views differ in the arcs through those cells.

Sign-off of the routed top
--------------------------

The first ``signoff run signoff/rop_top.toml -j 8 --record`` on top-4
(top-sign-4a) was stopped in drc: after about 12 minutes it had finished 42
of its 410 windows, which at that rate would take about two hours, longer
than was left. Its other checks had all ended, with these results:

- passed: lock, design, bench (13 of 13), size, placement, coverage, grid,
  parasitics, corners, macros, gatesim (18 of 18), power, mutants, lvs;
- structure and crossings failed for want of entries in the configuration:
  the interface's unread inputs, the constant ``hresp``, and the crossings
  between ``clk`` and ``hclk`` and at the reset pins. With those entries,
  ``--only structure,crossings`` passed (7 of 7 and 5 of 5);
- slack: setup -161.8 ps at SS, 22 endpoints. The worst are scan inputs,
  which the functional mode still times with ``scan_en`` held at 0, and the
  worst of them is the chain hop from lane 15's last scan register, at the
  east end, to the export skid register at the west edge. Then come
  ``ex_data`` into the export head register (-79.3 ps, through a net with a
  787 ps slew) and the lanes' ``px_valid`` into the collect register
  (-72.6 ps);
- slack: hold -67.2 ps at SS, -56.4 ps at TT, -51.3 ps at FF, on 2,072 to
  2,220 endpoints, nearly all ``bank_rd_data`` into the lanes. Each bit
  passes the top in one input buffer. Its minimum budget of 0 ps counts
  from the mean register arrival, taken at FF from an export head register
  at 381 ps, while the lane's pin is clocked at 319 ps and its view adds
  118 ps of hold behind the pin. The flow's hold repair, on placement and
  global-route parasitics, found these paths met. Where the estimate and
  the extraction part by some 60 ps was not traced;
- electrical: 135 pins over the slew limit at SS, 7 at FF;
- ir: VSS drops 5.92% (41.4 mV, at the stripe's north edge), against the
  top's 2.5%; VDD stays within it;
- equiv: the lanes' ``scan_in[0]`` pins differ from the synthesized
  netlist, since the chains are stitched through the lanes after synthesis,
  and ``[[inserted]]`` takes only top ports;
- rtl: the comparison could not pair 131 RTL registers and 23 netlist
  registers, which left 905 registers unmatched and 36 scoreboard key
  registers differing. equiv finds the final netlist equal to the
  synthesized one and the gate-level bench passes, so the pairing is the
  likely cause. That was not established.

Project checks on the routed top
--------------------------------

Each ran on top-4's final database or netlist with lane-3's in every lane
instance:

- check-slices-instances: every resolve pipeline register within 0.000 um
  of its slot in all sixteen lanes;
- check-scan-top: all 16 chains flushed through the routed netlists;
- check-vt-top: SLVT 4.99% of the top's cells; check-top-channels:
  6.048 um; check-reset-top: no control output unknown after reset;
- check-idle-power (idle-4): 9.21% of full load, 13.08 of 142.02 mW (the
  lanes 7.53% of 114.80 mW, the top 16.29% of 27.22 mW), with every pin
  annotated from the workload's idle and full-load windows. No clock gate
  passes more than 1% of the clock's edges in the idle window;
- check-flat-timing (flat-4), both netlists with the flow's SPEF of each
  level: at SS in func mode setup -164.2 ps (TNS -18.4 ns), the same scan
  hop as sign-off's worst, and hold -57.5 ps; at FF hold -41.4 ps, from the
  slices' lane reset registers into the lanes' ``px_valid``. The exchange
  between neighbouring lanes meets (setup +281.0 ps at SS, hold +33.3 ps at
  FF). Shift mode has +717.6 ps of setup at SS and the same hold misses.
