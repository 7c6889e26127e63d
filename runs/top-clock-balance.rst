Top clock balance
=================

The top's clock tree spread its registers too far. In top-5's route, as
sign-off read it (top-sign-5d), 440 of 1,906 port registers lay more than
47 ps (5% of the period) from the mean arrival at SS, the worst
``u_setup_ingress.in_ready`` at 131 ps. The same spread gave the hold misses
on scan hops between slice columns, the tail flop's setup miss behind the
export gate, and most of the top's 12,360 hold delay cells.

Cause
-----

We read the arrival of every top register by clock branch, that is by the
clock gate above it, with flow/rop_top/clock_branches.tcl (one corner a
session). On top-5's final database with the flow's SPEF:

- the gated branches' mean arrivals ran from 570.0 ps (``g_row[7]``) to
  660.8 ps (a column-6 data gate) at SS, 91 ps apart;
- the ungated tree alone ran from 576.2 to 764.3 ps at SS in its leaf nets;
- the lanes' registers (pin arrival plus the middle of the view's tree)
  sat 94.7 ps after the top's mean at SS;
- 791 of the top's 9,592 registers lay more than 47 ps from the mean at SS,
  138 at FF.

::

    clock branches of clk at slow, build/rop_top/results/asap7/rop_top/base/6_final.odb
    top register mean 612.9 ps (sign-off's port reference)
    top registers: 9592, earliest 526.6, latest 827.5, spread 300.9 ps
    top registers more than 47 ps from the mean: 791

The tree builder builds each gated net's tree on its own, then balances the
gates and the ungated tree against each other only coarsely. It also pads
the ungated tree with delay buffers ahead of its root, and the tree under
that root spread 90 ps on its own (top-7, 678 to 768 ps at SS). The top's
clock-tree stage read the arrivals on placement parasitics, which put the
top's branches about 40 ps later against the lanes than the route did
(top-5 at global route against top-5 routed, both at SS), so a balance made
only at the tree can't hold after routing.

Fix
---

flow/rop_top/clock_balance.tcl runs in the clock-tree stage, after the tree
builder and before the lanes' branch is matched to the top. It measures
each leaf net (the net on a register's clock pin) at both corners and takes
the gated registers' 90th percentile as the target. It takes delay buffers
out ahead of the ungated tree until that tree's latest leaf meets the
target, then pads every gate whose branch is more than 15 ps early, and
every leaf net still more than 20 ps early, with ``BUFx4f`` cells at its
input. The count for each is the one that leaves the smaller error at the
worse corner, since the corners scale apart. The reset registers keep their
early tap.

Once routed, the top's ECO stage runs a clock round of its own
(flow/rop_top/eco_clock.tcl) on the extracted wires. It pads gates and leaf
nets in the same way, and the top's or the lanes' root to match the two,
all from one measurement with a fixed step a buffer (18.1 ps at SS and
10.4 ps at FF, as the tree stage measured it). A net that gains a buffer
loses its extracted wires in the timer, so the round routes its changes,
and the repair round then starts from a new extraction. On top-5's
extraction the round would have added 64 buffers on gates, 73 on leaf nets
and 3 ahead of the top's branch (a trial that changed no database).

Trials
------

- top-8 (commit 374b1ff): the balance took 3 delay buffers out and added
  169 buffers. The leaf nets' range at SS went from 531.1 to 673.6 ps to
  559.5 to 622.3 ps, and the top's registers lay within 83.4 ps at SS and
  75.4 ps at FF.
- top-9: a step that moved late leaf buffers up a level of the tree made
  the latest leaf later (756.4 to 838.8 ps at SS), since the higher net's
  longer wire cost more than the buffer saved. The step was taken out.
- top-10 (commit 3c7f705, with the scan ports beside ``clk`` since a94365a): the
  run below.

Before and after
----------------

Both rows are the clock-tree stage's database on placement parasitics,
measured by clock_branches.tcl. top-7 is the tree without the balance on the
RTL of the second change after the freeze, top-10 the tree with it on the
RTL of the third change.

==============================================  ============  ============
Clock-tree stage                                top-7         top-10
==============================================  ============  ============
Gated branch means at SS                        666 to 713    719 to 757
                                                ps            ps
Registers more than 47 ps from the mean, SS     190           3
Registers more than 47 ps from the mean, FF     99            3
Lanes' registers against the top's mean, SS     +12.4 ps      +23.0 ps
Lanes' registers against the top's mean, FF     -16.7 ps      -17.5 ps
Balance buffers                                 none          94
Hold buffers by the resizer's count             5,835         1,777
Setup after the stage's repair, SS              -130.2 ps     -73.5 ps
==============================================  ============  ============

The resizer's count of hold buffers is not the number of delay cells,
since one repair can insert a chain. After global route top-10 holds
11,813 cells named as hold buffers (``hold`` and a number), against 12,360
in top-5 at the same stage, so the balance removed little of the hold
delay. Following each hold cell's output to the pin that its chain ends on
shows 2,048 of them ending on the lanes' ``bank_rd_data`` pins, a cell a
bit, and most of the rest on top logic behind the export, setup and output
FIFO registers. Those inputs have a minimum delay of 0 after the mean
arrival, and the flow's SDC adds 80 ps of hold uncertainty at the lanes'
clock pins, so their need comes from the budgets and that margin more than
from the tree.

The registers still outside are the two reset registers, which the flow
clocks early on purpose, and a few ungated registers of the output FIFO's
counters (``beats_out``), which now give the worst setup path: ``pix_ready``
into ``beats_out[5]`` at -69.0 ps (corner_timing.tcl at SS), with the
counter clocked 95 ps before the port's reference register. The ECO's clock
round is meant to catch such leaves on the extracted wires.

Every branch of top-10's tree at SS and FF, mean arrival and spread (the
latest register less the earliest) in ps, from clock_branches.tcl on
4_cts.odb:

==============================================  =====  =========  ======  =========  ======
Branch (clock gate)                             Sinks  SS mean    SS      FF mean    FF
                                                       (ps)       spread  (ps)       spread
==============================================  =====  =========  ======  =========  ======
u_status_cdc.u_count_gate                          48      756.8     5.6      497.7     4.6
u_status_cdc.u_holding_gate                        48      755.7     6.2      496.3     5.5
lane registers (pin plus view)                     16      755.3     2.1      462.6     1.7
u_region_table.g_row[6].u_row_gate                 80      745.1     6.5      481.7     5.5
u_region_table.g_row[4].u_row_gate                 80      742.5     6.6      479.5     5.7
no gate (ungated tree)                            361      741.0   297.0      479.9   174.5
clone_1_g_column[6].u_slice.u_data_gate            65      738.8    16.5      482.2    14.7
u_issue.u_bus_gate                                778      737.7    12.6      479.9    14.2
u_export_ingress.u_head_gate                      613      736.4    34.1      491.9    34.3
u_output_fifo.g_entry[1].u_entry_gate             512      735.6    27.2      479.8    28.5
u_region_table.u_active_gate                      656      735.5    15.2      477.8    13.0
u_collect.u_collect_gate                          512      734.7    47.0      472.5    41.1
u_output_fifo.g_entry[3].u_entry_gate             512      734.6    29.6      479.6    30.8
g_column[6].u_slice.u_data_gate                    83      733.3     6.9      470.7     6.6
u_region_table.g_row[5].u_row_gate                 80      733.3     6.0      475.6     5.2
u_output_fifo.g_entry[2].u_entry_gate             512      733.0    28.6      478.3    28.8
u_region_table.g_row[3].u_row_gate                 80      732.9     4.4      475.3     4.6
g_column[7].u_slice.u_data_gate                   148      732.6    46.0      485.9    44.0
u_export_ingress.g_skid.u_skid_gate               613      732.4    27.7      483.6    28.9
u_region_table.g_row[1].u_row_gate                 80      731.9     3.4      474.8     3.3
u_output_fifo.g_entry[4].u_entry_gate             512      731.8    32.3      477.2    33.0
u_region_table.g_row[7].u_row_gate                 80      731.7     5.8      474.8     5.5
u_scoreboard.u_key_gate                            32      731.6     0.9      471.9     1.0
u_region_table.g_row[0].u_row_gate                 80      730.9     3.3      474.2     2.8
g_column[5].u_slice.u_data_gate                   148      730.5    31.8      482.3    29.6
u_region_table.g_row[2].u_row_gate                 80      730.4     4.8      473.5     4.7
u_output_fifo.u_output_gate                       512      729.8    27.1      475.9    27.8
g_column[1].u_slice.u_data_gate                   148      726.3     5.5      474.4     5.1
g_column[3].u_slice.u_data_gate                   148      725.6    12.6      475.8    12.9
u_output_fifo.g_entry[0].u_entry_gate             512      725.0    23.2      506.0    23.7
u_beat_decoder.u_beat_gate                        745      724.2    28.2      473.8    22.0
g_column[2].u_slice.u_data_gate                   148      724.2    11.9      471.6    10.2
u_setup_ingress.u_head_gate                       144      723.4     3.9      475.6     3.4
g_column[4].u_slice.u_data_gate                   148      722.1     9.1      473.7     7.7
u_settings_cdc.u_group_gate                       141      721.6     4.6      474.5     4.1
g_column[0].u_slice.u_data_gate                   148      719.0     7.4      469.5     6.2
==============================================  =====  =========  ======  =========  ======

The ungated tree's spread counts the two reset registers, 171 ps early at
SS by design.

top-11 and the clock pins' slew
--------------------------------

top-11 is top-10's flow with the balance buffers named apart from their
nets, on lane-7's clock-tree views. Its tree stage printed::

    [INFO FLW-0191] clock balance before, 771 leaf nets: slow leaves 653.1 to 796.5 ps (gated 10%-90% 690.0 to 733.6) fast leaves 423.8 to 542.2 ps (gated 10%-90% 465.8 to 500.5)
    [INFO FLW-0192] clock balance: 2 delay buffers taken out ahead of the ungated tree
    [INFO FLW-0193] clock balance: one buffer adds 21.0 ps at slow and 11.5 ps at fast
    [INFO FLW-0191] clock balance after 129 buffers on 64 leaf nets: slow leaves 704.7 to 778.4 ps (gated 10%-90% 719.1 to 739.1) fast leaves 456.2 to 527.2 ps (gated 10%-90% 481.9 to 501.6)
    [INFO FLW-0162] 152 clock balance buffers
    [INFO FLW-0152] top registers against lane registers after repair: slow -19.5 ps (top within 290.0, lanes within 1.8) fast +22.6 ps (top within 162.6, lanes within 1.6)

That is the same result as top-10 within a few ps. At global route it holds
11,908 hold cells (top-10 11,813, top-5 12,360).

Sign-off's clock check also limits the slew at every clock pin to 60 ps at
TT, and top-sign-5d found 5 pins over (worst ``u_collect.beat_valid`` at
118.7 ps). We read every clock pin's slew on top-11's tree database at TT,
with parasitics estimated from the placement (a probe script, not kept),
and found 25 pins over 60 ps:

- the 16 lanes' clock pins at 130.1 ps each, each driven alone by its
  ``ICGx1`` lane gate;
- ``g_column[4].u_slice.lane_rst_n[0]`` at 155.2 ps and
  ``u_output_fifo.g_entry[1].u_entry_gate`` at 97.8 ps, each at the end of a
  long net behind the flow's wire buffers: the first leaf net runs from
  x = 343 to 492 um with only three sinks, ``u_collect.beat_valid`` among
  them;
- seven register pins of 62 to 94 ps on long leaf nets behind ``BUFx24``
  leaf buffers.

The routed clock round (flow/rop_top/eco_clock.tcl) now does two more
things. Before it measures the arrivals it gives each lane gate the x4
size of the same cell, so the lane-branch padding that follows counts the
faster gate. After the balance it gives every clock pin over 80 ps at SS a
``BUFx4f`` beside it, which moves those registers later by about one
buffer's step. On top-5's final database with its SPEF that finds 4 pins.
Neither has run on a routed top yet.

Not yet done
------------

top-11 was still in its first detailed route at this record, so the
figures after routing, the routed clock round on a real database, the hold
delay cells left at sign-off and sign-off's own clock check are still to
come. The flow still repairs hold into the lanes against 80 ps of hold
uncertainty at their clock pins, which top-4's extraction called for; with
the routed balance it may be more than the corners need.

Sign-off of the routed balance
------------------------------

top-sign-14 is the first sign-off of a top with the routed balance. Every
port register lies within 47 ps of the mean arrival (the widest 46.9 ps),
where top-sign-5d had 440 of 1,906 outside, so that row left the pending
list. The latency is 764 ps and the skew 271 ps. 19 of 10,057 clock pins
exceed the 60 ps slew limit at TT, worst 75.5 ps at
``u_region_table.next_ready``, on leaf nets that span slice columns and
on nets behind repair buffers. On top-14's final database with sign-off's
parasitics those pins read 60 to 80 ps at SS, only about 5% above TT, so
the balance round's rule of 80 ps at SS let every one through. The round
now buffers clock pins over 55 ps at SS (24 pins on top-14). No round has
run that rule yet, and the leaf clustering that strings a leaf across
columns is unchanged.

