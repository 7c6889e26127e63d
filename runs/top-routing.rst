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
