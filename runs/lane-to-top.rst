Lane to top: pixel outputs into the collect registers
=====================================================

Sign-off of top-5 (top-sign-5d) found lane 8's ``px_data`` into
``u_collect.collected[259]`` short of setup by 53.1 ps at SS, and flat
timing across both levels (flat-5) by 49.4 ps. Lane 8 sits in the west
lane column of the south row, so its pixels cross the whole stripe to the
collect registers in the east column.

Diagnosis
---------

The path as sign-off timed it on top-5 (collected[259]'s neighbour bit 3,
the same wire and clocks), in ns::

    0.4923 ^ g_lane[8].u_lane/clk (rop_lane)
    1.0450 ^ g_lane[8].u_lane/px_data[3] (rop_lane)
    1.1671 ^ place17007/Y (BUFx3_ASAP7_75t_L)
    ...
    1.4762 ^ place17004/Y (BUFx3_ASAP7_75t_L)
    1.5221 ^ u_collect.collected[259]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.3932 ^ clone_1_u_collect.u_collect_gate.gate/GCLK (ICGx1_ASAP7_75t_L)
    1.5404 ^ u_collect.collected[259]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The collect register clocked 0.597 ns into the cycle, while the lane's
registers behind its clock pin clocked at about 0.49 + 0.28 = 0.77 ns (the
pin's arrival plus the middle of the lane's own tree from its view). The
collect branch was therefore about 170 ps early against the launching
registers, more than the whole miss. In top-5's routed branch report the
collect clone's branch had a mean of 636.7 ps at SS and the lanes' registers
707.6 ps. The wire itself took 0.48 ns through four ``BUFx3`` repeaters.

The lane's budget for ``px_*`` is an output delay of 370 ps, which leaves
573 ps for the stripe's wire, the collect register's setup and the offset
between the two clocks. The plan's derivation gives 313 ps of wire, 22.7 ps
of setup and 30 ps of clock offset. On top-5 the wire took 477 ps and the
setup 41 ps, 518 ps, which still fits 573 ps when the two clocks agree.
So the collect registers are not too far from the south row and the budget
stands. The cause is the collect branch's clock, which is the top's clock
tree (runs/top-clock-balance.rst).

Fix
---

No change of its own. The clock balance at the tree and in the routed ECO
brings the collect branches to the target with the rest of the top, and the
lanes' branch is matched to the top's mean. The ECO's repair round may
still size up the ``BUFx3`` repeaters on the extracted wire.

Result so far
-------------

At top-10's global route (placement parasitics, SS), the worst pixel path of
each lane:

======  ===========================================  ==========
Lane    Worst endpoint                               Setup slack
======  ===========================================  ==========
0       ``u_collect.collected[1]``                   +85.7 ps
7       ``u_collect.collected[255]``                 +493.8 ps
8       ``u_collect.collected[257]``                 +88.4 ps
15      ``u_collect.collected[511]``                 +492.6 ps
======  ===========================================  ==========

On lane 8's path the collect register now clocks at 0.683 ns against the
lane pin's 0.554 ns, and the wire still runs through four ``BUFx3``
repeaters (0.376 ns). The lane gate's output reaches the lane's clock pin
with 203 ps of slew at SS, since an ``ICGx1`` drives the pin's 16.5 fF.
Sign-off's clock-pin slew limit applies at registers, but the slow edge
adds to the lane's insertion delay and its spread between corners.

Top-13 after detailed route
---------------------------

Top-13 (built from an empty build folder on the current flow and lane-9's
clock-tree views) was routed to 0 violations. A timing session of its own
on the routed database, with the extraction of the ECO stage, lane-9's
routed views and the functional constraints, found setup at SS short at 39
endpoints, 37 of them collect registers of lanes 0 and 8 (the west lanes
of the two rows), the other two in the export ingress; the worst::

    603.77 ^ g_lane[8].u_lane/clk (rop_lane)            pin slew 159.85 ps
   1139.60 ^ g_lane[8].u_lane/px_data[0] (rop_lane)     535.83 in the lane
   1231.08 ^ place17222/Y (BUFx3_ASAP7_75t_L)
   1327.78 ^ place17221/Y (BUFx3_ASAP7_75t_L)
   1457.24 ^ place17220/Y (BUFx3_ASAP7_75t_L)
   1593.05 ^ place17219/Y (BUFx3_ASAP7_75t_L)
   1632.08 ^ u_collect.collected[256]$_DFF_P_/D          slack -112.26 ps
   (capture clock 647.6 ps into the cycle, 30 ps uncertainty, 40.8 ps setup)

The wire took 492 ps from the lane's pin to the register's input, against
the 313.0 ps of wire that the budget derives for 520 um with ``BUFx12f``
repeaters (Design plan, port budgets). The flow's repair buffered it with
four ``BUFx3`` cells, each driving 22 to 29 fF at 105 to 137 ps of slew.
The lane's clock pin also arrives with 160 ps of slew from
its ``ICGx1`` lane gate, which the ECO's balance round sizes to ``ICGx4``.
So the collect registers are not too far away and the budget stands; the
repeater chain is too weak for the wire that the budget assumed.

Hold at FF was short at the lanes' ``op_data`` and ``set_data`` inputs by
up to 37.3 ps (lane 3's ``set_data[30]``; the report stopped at 40
endpoints). The flow's hold repair had met hold on the lane's clock-tree
views (+10.0 ps at global route). The routed lane's fast view asks for less
hold at ``op_data[44]`` than the clock-tree view did (98.0 against 100.4 ps
in the first table entry), so the miss comes from the top's side of the
path, its routed wires or its clock; it has not been traced further yet.

Run top13-diag ran the ECO's repair step of commit ff17303 alone on
top-13's routed database and the extraction above (one thread, outside make,
stopped once it had printed its repair figures and before its route), to
see what the repair round does to these paths without the balance round
before it. Its own lines::

    ECO before                        worst slack max -112.3  min -35.6  tns max -1463.1
    [INFO FLW-0185] VT swap round 1: 168 cells to SLVT, worst setup -38.5 ps
    [INFO FLW-0185] VT swap round 2: 0 cells to SLVT, worst setup -38.5 ps
    ECO after the in-place setup repair  worst slack max -38.5  tns max -86.3
    [INFO RSZ-0034] Found 63 slew violations.
    [INFO RSZ-0046] Found 662 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 143 hold buffers.

So the swaps recover 74 ps of the 112 ps, and 38.5 ps stay once every
swappable cell of the failing paths is SLVT. The rest needs stronger
repeaters.

After the ECO rounds
--------------------

On top-14, balanced and swapped, sign-off read -6.1 ps at SS on lane 8's
``px_data[2]`` into ``u_collect.collected[258]`` and nothing else on these
paths (top-sign-14). top-15's repair round swapped to a wider margin and
the same path read -20.7 ps (top15-timing): the lane's output drives
26.6 fF at 178 ps of slew into four ``BUFx3`` repeaters, about 480 ps to
the register, and a new route moves that by some 30 ps. On top-15's final
database with sign-off's SS parasitics, ``BUFx12f`` in place of the
repeaters of the paths within 12 ps took the path to +81.6 ps and the
worst setup of the top to +19.5 ps. The repair round now makes that change
at the top (runs/timing-eco.rst), which is sizing at the ECO, not at the
cause. The placement repair that chose ``BUFx3`` for these wires, against
the ``BUFx12f`` that the budget assumes, is unchanged.

Flat timing of top-14 with lane-10 (flat-14) reads the boundary from lane
to top at +15.2 ps setup at SS and +2.1 ps hold at FF, and from top to
lane at -7.5 ps setup, a slice column's ``lane_rst_n`` into a clock gate
inside lane 15, which the top's sign-off meets through the lane's view.

Input hold in flat timing
-------------------------

flat-14 read hold -18.7 ps at FF from ``ex_data`` into the export ingress
registers, in both modes, where the top's own sign-off met every input.
The port budgets count from the register nearest the mean clock arrival,
and a flat session takes that mean over every register of the block, the
lanes' included, while the top alone (the lanes as macros) takes it over
the top's own. A copy of the flat check with a few extra reports, run at
FF on top-sign-14's and lane-sign-10's netlists and SPEF, read::

    DIAG flat mean 493.62111921596437
    DIAG arrival u_setup_ingress.out_data[107]$_DFF_P_/CLK clk {default 5.148779735897335e-10}
    DIAG top-only mean 5.148764813215027e-10 over 9587

The top's reference register (``u_setup_ingress.out_data[107]``) clocks at
514.9 ps, 21.3 ps after the flat mean of 493.6 ps, so every core input
reads 21 ps less hold in the flat session than at the top. The routed
balance leaves the top's registers after the lanes' at both corners (top-16:
+19.5 ps at SS, +8.4 ps at FF once padded), so this will stay.

The top's SDC now takes the core inputs' hold budget 30 ps short wherever
the flow or its timing ECO reads it, and sign-off and flat timing read the
budget as it is (commit 8ba81fe). Flat timing from sign-off's folders also
read the wrong file names for the SPEF (fast.spef for FF.spef), fixed in
the same change.

==============================  ==================  ==================
Figure (flat, FF)               flat-14             flat-17
==============================  ==================  ==================
Hold, func and shift            -18.7 ps            +6.3 ps
Lane to top hold                +2.1 ps             +23.5 ps
Top to lane hold                +45.7 ps            +36.2 ps
Setup at SS                     -7.5 ps             +11.6 ps
==============================  ==================  ==================

flat-14's setup miss at SS was a slice column's ``lane_rst_n`` into a
clock gate in lane 15, behind an 88 ps hold buffer and a launch clock that
a slew buffer had made 63 ps later. top-16 reads that path at +28.1 ps.
