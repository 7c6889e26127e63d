Slew
====

Sign-off found the lane's slew over the 320 ps limit at 52 pins at SS, 55
at TT and 84 at FF (lane-sign-5, worst 352 ps at FF), and the top's at 61
pins at SS, 22 at TT and 26 at FF (top-sign-5d, worst 389 ps at SS).

Lane
----

Every lane pin over the limit is a far sink of one of two operation decode
nets, of 90 and 97 sinks, each driven by an SLVT ``BUFx10``. Their 26 fF of
wire is too long for one driver, and the flow's repair sees no fanout
limit, so it sized the driver up instead of splitting the net.

The first fix set a fanout limit of 32 just before placement repair
(lane-6). Placement repair then split 215 nets with 326 buffers::

    [INFO RSZ-0035] Found 215 fanout violations.
    [INFO RSZ-0038] Inserted 326 buffers in 215 nets.

The limit was not in the constraints that the later stages read, though,
and their timing repair removes buffers as one of its moves. At lane-6's
global route 31 nets were again wider than 32 sinks, the widest 76, each
driven by one of placement's buffers (a probe over the database's nets).
The limit now sits in the flow branch of the lane's SDC
(constraints/rop_lane.sdc), so every repair of the flow holds it, while
sign-off, which sets SIGNOFF_MODE, reads no limit. That change makes the
lane rebuild from synthesis. lane-6, which is not the fixed lane, was then
stopped in detailed routing after 3 h 36 min at 6 threads, with 22
violations left after five passes, the last two of about 40 minutes each;
lane-5 had routed clean in 2 h 15 min. lane-7 is the lane built again with
the limit in its SDC.

lane-7 (commit 0243440 onward, the limit in the SDC) kept it through every
stage: after the clock tree and after global route no signal net of the
lane has more than 32 sinks, and placement repair found only one net to
split, since the earlier stages already held the limit. Its global route
has 0 overflow, setup +1.3 ps and hold met in the flow's own estimate, and
33,072 cells, 3,271 of them hold delay cells.

==================================  ===========  ===========  ===========
Lane at global route                lane-5       lane-6       lane-7
==================================  ===========  ===========  ===========
Signal nets over 32 sinks           not counted  31 (max 76)  0 (max 32)
Utilization (check-lane-            56.17%       56.77%       57.04%
utilization)                        routed
==================================  ===========  ===========  ===========

The utilization stays within 2 points of the 58% target.

Top
---

The top's pins over the limit are spread over long repair-buffered nets and
the synchronisers' scan-enable pins at FF. The flow's repair aims 20% under
the limit on global-route parasitics, and sign-off's extraction reads them
slower. The ECO stage's repair round (repair_design with a 10% margin on
the extracted wires) is meant for them. Its trial on top-5's extraction
cleared the 70 pins over the limit in its own estimate (runs/timing-eco.rst).
It has not yet run on a top built from the current flow.

Lane after routing (lane-sign-9)
--------------------------------

Lane-9, built from an empty build folder with the fanout limit of lane-7,
was routed, passed its threshold-voltage ECO (12 cells to SLVT, no slew
driver among them) and its timing ECO (repair_design found one net over
its 10% margin and buffered it with 2 cells). Sign-off then found no pin
over the limit at any corner or mode (the electrical check's own lines)::

    slew/func/SS    0 pins over; worst _48673_/B1 0.2795 ns (at most 0.32)
    slew/func/TT    0 pins over; worst _48709_/A2 0.2076 ns (at most 0.32)
    slew/func/FF    0 pins over; worst place4984/A 0.2002 ns (at most 0.32)

==========================  ===========================  ===========================
Lane                        lane-sign-5                  lane-sign-9
==========================  ===========================  ===========================
Pins over 320 ps at SS      52                           0
Pins over 320 ps at FF      84                           0
Worst slew                  352 ps at FF                 279.5 ps at SS
Utilization                 56.17%                       57.04%
==========================  ===========================  ===========================

The pending row for the lane's slew was removed, and the run after that
(lane-sign-9) gave SIGNOFF PASS. The utilization stays within 2 points of
the 58% target.

Not yet done
------------

The top has not been signed off with these changes, so its slew figures
after them are still to come.
