RTL freeze
==========

The RTL is frozen as of commit 221cd7c, the last commit that changed
``rtl/``. From here on the RTL changes only for a reason from a report, a
review or a failing test, and each such change names its reason.

The runs since then called for no RTL change:

- lane-1 met setup after placement (+0.09 ps) and at global route
  (+0.84 ps) with no overflow, so no path needed a new register stage;
- coverage-3 left two branches unreached, the ``!stall`` arms of
  rop_tile_control's LOAD and TILE states. By reading the RTL, not by a
  proof: ``stall`` is the output FIFO's hold and its two delayed copies;
  IDLE moves to LOAD or TILE only with ``stall`` low, IDLE follows FLUSH
  only once the resolve pipeline has drained, and after a core reset the
  FIFO starts empty, so the FIFO is empty and receives no pixel in either
  state. The arms stay as written, since they are what a later change to
  the sequencing would need, and coverage (99.55%) is above the 90% bar.
  No test reaches them: this is listed as a weakness;
- the four surviving mutants (mutants-2) are weaknesses of the bench, not
  of the RTL, and stay listed in runs/runs.rst.

Changes after the freeze
------------------------

Two changes, each for a reason from a report. The first came from a timing
report. In top-3's clock tree
(rebuilt with the renamed nets and timed on lane-2's routed views), the
worst setup paths at SS started at input pins and ended on clock gate
enables: ``pix_ready`` into the output register's gate (-55.6 ps) and
``ex_valid`` into the export skid register's gate (-36.7 ps). The input
budgets count from the mean register arrival (692 ps), while each gate's
clock pin sits above its registers' branch (435 ps for the output gate), so
a pin that reaches a gate enable loses the whole branch delay. Repair can't
win that back. The change keeps the pins off the gates:

- rop_output_fifo opens the output register's gate whenever a beat is
  stored or pushed, and ``output_load`` (which holds ``pix_ready``) selects
  between loading and holding at the registers' inputs;
- rop_ingress opens the skid register's gate on ``in_ready`` instead of
  the accepted beat, so that ``in_valid`` doesn't reach it. In a cycle
  without a beat the skid register takes whatever is on the pins, while
  its valid flag stays low, which the head logic already ignores.

Neither changes what is seen at the ports. The bench and coverage passed
on the changed RTL (see rtl-2 in runs.rst).

A second change answers the rtl check of top-sign-5 and top-sign-5d, which
could not pair 133 RTL registers and 25 netlist registers, so that 946
registers' next states, 18 hrdata outputs and the op_valid inputs of lanes
0 to 7 differed. Running the flow's synthesis passes again on their own
input showed three causes, none of them a logic fault. Memory widening
stored the unpacked arrays under other bit names, the FSM pass recoded the
tile control's state one-hot, and opt_merge merged 36 registers that the
RTL held twice. Each survivor kept one of the two names. The change:

- packs the arrays u_scoreboard.row_valid and row_key, u_regfile.active and
  the slices' op_data_held, so that synthesis keeps their bit names;
- marks rop_tile_control's state with fsm_encoding "none", so that it
  stays a 3-bit binary code;
- takes rop_beat_decoder's quad_swap and quad_index from the stored key
  instead of registering them again (28 registers fewer);
- stores the issue stage's kind once for both rows, and leaves out of the
  stored bus the swap bit of the first three pairs, which is bit 0 of the
  pair's index (8 registers fewer). The last pair keeps its swap bit, since
  it also carries the settings word and the span.

Nothing changes at the ports. On the changed RTL the bench (13 of 13),
coverage and mutants passed (rtl-3 in runs.rst). A synthesis of the changed
RTL with the flow's passes (not the flow itself) names every flop after an
RTL register bit, and every RTL register bit has a flop of its name except
bits that synthesis finds constant or equal. The flow's synthesis of the
changed RTL has 38,830 cells (39,400 before). The rtl check alone
(rtl-synth-3), run on that synthesized netlist through a copy of the top's
sign-off configuration whose final database is the synthesis database,
passes all six items in 78 seconds, with no register left without a
partner (top-sign-5d's check ran 77 minutes). The top has not been laid out
or signed off from this RTL yet, so the check's verdict on the final
netlist is still open.

A third change answers a review of the reading above. The two ``!stall``
arms of rop_tile_control's LOAD and TILE states can't be reached, so they
were dead code, which the specification excludes. The change drops them,
so LOAD counts its four settings words and TILE moves to SAMPLE without
looking at ``stall``, and the settings-loaded and ingress-open outputs no
longer include it. An immediate assertion in rop_tile_control now states
the reading instead: ``stall`` is low in LOAD and TILE once the core is out
of reset. The assertion sits in the RTL, because the bench may not reach
inside the design, and Verilator checks it in every bench run. Synthesis
drops it (the flow's synthesis removes formal cells).

On the changed RTL the bench passed 13 of 13 runs (rtl-4 in runs.rst). To
see the assertion fail once, a copy of the RTL was built with the bench's
own command line and run with the backpressure test (rtl-4-fault in
runs.rst). With FLUSH ending the tile before the output FIFO drains, the
bench failed on its own checks (an export beat taken before tile 0 had
drained, then wrong pixels) and the assertion stayed quiet, since IDLE
still waited for ``stall`` to fall. With IDLE no longer waiting as well,
the run stopped at the assertion::

    [581000] %Error: rop_tile_control.sv:144: Assertion failed in rop_tb.dut.u_tile_control: 'assert' failed.

A fourth change answers the rtl and equiv checks of top-sign-14. The
layout had wired each lane's ``scan_in[0]`` to a head flop of the top
while the RTL drove it from the ``scan_in`` port, so both checks found the
16 pins different in functional mode. rop_top now registers each
``scan_in[i]`` in ``scan_head`` on ``clk`` and drives the lane's first
scan input from it (Top scan structure, section Head register in the
RTL). Nothing changes at the ports or in functional behaviour. On the
changed RTL the bench passed 13 of 13 runs, coverage stayed at 100% of
lines and branches, and mutants caught 27 of 30 and 19 of 20 (scanhead-test
in runs.rst). A copy of top-14's routed database with those pins wired as
the RTL has them passed the rtl check (top14-rtl-3), but no top has been
built from the changed RTL yet.

Outlines
--------

The lane outline is fixed from the cell area that lane-1 measured, not
from the synthesized area: at global route lane-1 held 4,601 um2 of cells
and taps (72.4% of its 60.048 by 105.84 um core). At the specification's
58% that area needs a core of 7,933 um2, which the outline rule of
flow/rop_lane/outline.tcl (a lane of width W is 2 W - 13.5 um high, so
that the top is 2:1) and its grid (0.432 um in x, two rows in y) round to
a core of 66.528 by 118.8 um (7,903 um2). The die adds 0.432 um at each
side and 0.54 um at the top and bottom: 67.392 by 119.88 um.
flow/rop_lane/config.mk sets it as LANE_OUTLINE.

The top's outline follows from the lane by flow/rop_top/outline.tcl: a
core of two lane heights, the 70 um stripe and two 4 um bank strips,
rounded up to two rows, with a 0.864 um margin, and twice as wide as high.

=======================  =====================  =====================
Outline                  Lane                   Top
=======================  =====================  =====================
Die                      67.392 x 119.88 um     639.576 x 319.788 um
Core                     66.528 x 118.8 um      637.848 x 318.06 um
=======================  =====================  =====================

Coverage joins CI from the freeze: ``make test`` runs the coverage check
with the bench and the mutants.
