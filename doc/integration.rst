Integration
===========

Peppercorn-ROP is the foveated coverage and resolve unit of one render
backend. It takes the shader export stream and one setup packet per tile at
its west edge, merges the samples of each quad into sixteen banks of the
tile memory across its north and south edges, and reads each tile back as
RGBA8 pixels, which leave at its east edge for the write-back compressor. It
is built on ASAP7 for 1.06 GHz as sixteen hardened lanes (``rop_lane``)
inside a control top (``rop_top``). The chip holds four instances, one per
render backend, and takes each from the hand-off views described below.
Ports, formats and registers are given in the Interface, and the reasoning
behind the floorplan, the clocking and the budgets in the plan.

The block is signed off, and release 1.0 is commit c4b2b45
(``c4b2b4589d9c5c80abe2fa8e84ec2dc3ce9daaf6``). One ``make signoff`` from an empty build folder built lane-13
and top-18 and gave SIGNOFF PASS at both levels (lane-sign-12 and
top-sign-18), with every own check passing on the final netlists. The
release run repeated that make on commit c4b2b45 with the release bars,
in a fresh clone with an empty build folder: it built lane-14 and top-19,
gave SIGNOFF PASS at both levels (lane-sign-13 and top-sign-19) with every
figure of the signed-off run again, and passed every own check (checks-19,
flat-19, idle-19) with the same figures (Release 1.0). Figures of the
signed-off runs below therefore stand for the release. lane-13 repeats
lane-9's layout byte for byte, so figures of lane-9 stand for it as well.
Each figure below names the run
that measured it, and the runs table (Runs) describes the runs. Figures
that no run has measured are marked as not measured.

Outline
-------

The top is a 2:1 rectangle with two rows of eight lanes and the control
stripe between them. Lanes 0 to 7 form the north row and are placed as
drawn (R0). Lanes 8 to 15 form the south row and are mirrored (MX). The
memory edge of each lane then faces the tile memory partition on its side,
and west stays west in both rows. Lane b sits in lane column b mod 8,
counted from the west. The west column holds the input registers, the map
decoder, the scoreboard and the register file, and the east column holds
the output FIFO (plan, section Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Size
     - Source
   * - Top, die
     - 639.576 × 319.788 um
     - RTL freeze, section Outlines
   * - Top, core
     - 637.848 × 318.06 um, 0.864 um from the die edge
     - RTL freeze, section Outlines
   * - Lane, die
     - 67.392 × 119.88 um
     - RTL freeze, section Outlines
   * - Channels between lanes
     - 6.048 um
     - top5-checks
   * - Control stripe
     - 70 um
     - plan, section Floorplan
   * - Bank port strips, north and south
     - 4 um
     - plan, section Floorplan

The outline was fixed at RTL freeze. The top is still to be built again from
the RTL change that the rtl check called for. That change touches no port
(RTL freeze, section Changes after the freeze), and the outline and the pin
map carry over to the new build.

Signals are routed on M1 to M6 inside the lanes and on M2 to M7 in the top,
where M7 runs north-south over the lanes. M8 and M9 carry only the power
mesh. The abstract of the lane covers each of its layers with one
obstruction over the whole outline, and the abstract of the top is written
in the same way, so the chip should plan no routing over the block.

Pin map
-------

Each signal pin sits on the edge that faces its neighbour. The bank ports
of bank b lie straight above or below the pin of lane b that they feed, on
the north edge for banks 0 to 7 and on the south edge for banks 8 to 15.
The 278 pins of a bank therefore stay within the column of its lane, and
each tile memory partition sees its eight banks in lane column order. The
west and east edges carry evenly spaced columns of pins centred on the
centre line of the stripe, where ``clk`` sits on the west edge and
``pix_valid`` on the east edge. The LEF gives the exact place of each pin.

.. list-table::
   :header-rows: 1
   :widths: 14 8 64 14

   * - Edge
     - Layer
     - Pins, in order
     - Count
   * - North
     - M5
     - ``bank_rd_en``, ``bank_rd_addr``, ``bank_rd_data``, ``bank_wr_en``,
       ``bank_wr_addr``, ``bank_wr_data`` and ``bank_wr_mask`` of banks 0
       to 7
     - 2,224
   * - South
     - M5
     - the same ports of banks 8 to 15
     - 2,224
   * - West, north to south
     - M4
     - * ``hclk``, ``hresetn`` and the rest of the AHB-Lite port
       * colour and coverage bits of pixels 0 and 1 of each export quad
       * ``ex_valid``, ``ex_ready`` and ``ex_data[31:0]``
       * ``rst_n``, ``clk``, ``scan_en`` and ``scan_mode``
       * ``scan_in`` and ``scan_out``
       * ``ex_data[63:32]``, ``su_valid``, ``su_ready`` and ``su_data``
       * colour and coverage bits of pixels 2 and 3 of each export quad
     - 928
   * - East, north to south
     - M4
     - ``pix_data[255]`` down to ``pix_data[0]``, ``pix_valid``,
       ``pix_ready``, then ``pix_data[256]`` up to ``pix_data[511]``
     - 514

M5 pins are 0.024 by 0.192 um and M4 pins 0.192 by 0.024 um. The order
follows the data. Pixels 0 and 1 of a quad lie in an even pixel row, which
the north lanes hold, and their bits enter on the north half of the west
edge. In the same way slots 0 to 7 of an output beat (``pix_data[255:0]``)
come from the north lanes and leave on the north half of the east edge.

Supply
------

Grid and supply pins
~~~~~~~~~~~~~~~~~~~~

The block has one supply domain, with the nets VDD and VSS and no power
switches. The grid of the top repeats the M1 and M2 rails and the M5 and M6
straps of the lanes in the stripe and the columns, adds M7 straps, and lays
an M8 and M9 mesh over the whole die. The lanes have their supply pins on
M6, where they meet the M7 straps. The supply pins of the top are its M9
straps, which run north-south across the die and take the bumps.

=====  ===========  ========  ====================
Layer  Direction    Width     Pitch of each net
=====  ===========  ========  ====================
M7     north-south  0.544 um  10.8 um
M8     east-west    1.6 um    10.8 um
M9     north-south  1.6 um    10.8 um
=====  ===========  ========  ====================

On M8 and M9 the VDD and VSS straps of a pair are 3.8 um apart.

Bump grid
~~~~~~~~~

Sign-off computes the static drop of the top from a bump array over the M9
straps, which the bump script derives from the routed top. The bumps are
16 um pads on a 50 um grid centred on the die, 13 columns by 7 rows, 91 in
all. The bump in column i and row j, counted from the south-west corner, is
centred at (19.788 + 50 i, 9.894 + 50 j) um from the origin of the block. It
is a VDD bump when i + j is even (46 bumps) and a VSS bump otherwise (45).
Each bump enters the analysis as source points every 2 um along the M9
straps of its net under the pad, 568 points for VDD and 528 for VSS.

The drop figures below hold for this array only, and the chip's bumps must
land on these centres in all four instances. An instance placed under
another bump pattern needs its drop computed again with the chip's bumps.

Static drop
~~~~~~~~~~~

The specification allows the block a static drop of 3%. Inside the block it
is split into 0.5% for the lane and 2.5% for the top, because the two drops
add (Design review, D17). The drops are computed at the power of the
full-load window of the workload run.

.. list-table::
   :header-rows: 1
   :widths: 34 14 34 18

   * - Part
     - Share
     - Measured
     - Run
   * - Lane, from its M6 pins to its cell rails
     - 0.5%
     - 0.34% (2.4 mV)
     - lane-sign-12
   * - Top, from the bumps to the lane pins and the cells of the top
     - 2.5%
     - 0.97% (6.81 mV, the worse rail)
     - top-sign-18
   * - Block, from the bumps to the cell rails
     - 3%
     - not measured as one figure
     -

By the split, the block takes the whole 3% and leaves nothing to the chip.
Measured, the block drops at most 0.34% + 0.97% = 1.31%, since the two
drops add, which leaves the chip 1.69% of the 3% with the bumps on the
centres above.

Clocks
------

=========  ======================================  ========  =========  ===================
Clock      Pin                                     Func      Shift      Uncertainty, setup
                                                                        and hold
=========  ======================================  ========  =========  ===================
``clk``    west edge, M4, centre line of the       0.943 ns  10 ns      30 ps and 8 ps
           stripe
``hclk``   west edge, M4, north end, first of the  2.5 ns    10 ns      75 ps and 8 ps
           AHB-Lite group
=========  ======================================  ========  =========  ===================

Both modes derate early paths by 0.95 and late paths by 1.05. The plan
closes setup at SS (0.63 V, 100 C) and hold at FF, and sign-off checks both
at all three corners.

The lane clock gates, one per lane, have a branch of their own. It starts
at a root buffer by the ``clk`` pin and runs as a trunk along the centre
line of the stripe into a binary tree over the eight lane columns, and each
leaf drives the gates of the two lanes in its column. The registers of the
top hang on a second branch, and the earlier of the two is delayed so that
the mean arrival at the top registers meets the lane registers (Top clock
tree and routing, section Clock tree). Each lane carries its own tree
behind its clock pin. ``hclk`` has a small tree of its own in the west
column.

The table gives what the records hold of the two trees. Port budgets
count from the mean arrival at the top's registers, and the first row is
therefore the figure that the chip balances the clocks of the neighbours
to. Taken over every register of the block, the lanes' included, the mean
lies 21 ps earlier at FF, and the core inputs meet hold against that
earlier mean as well (flat-18, and Lane to top, section Input hold in flat
timing).

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 12 20

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - Mean register arrival, from the ``clk`` pin
     - 657 ps
     - 516 ps
     - 436 ps
     - top-sign-18
   * - Mean register arrival, from the ``hclk`` pin
     - 133 ps
     - 100 ps
     - 82 ps
     - top-sign-18
   * - Port registers more than 47 ps (5% of the period) from the mean
     - none, the widest 23.9 ps over the modes and corners
     -
     -
     - top-sign-18
   * - Skew between the top's registers
     - 277 ps
     - not measured
     - not measured
     - top-sign-18
   * - Top registers against lane registers, after the routed balance
     - 18.8 ps later
     - not measured
     - 8.6 ps later
     - top-18, balance round
   * - Clock pins over the 60 ps slew limit, which applies at TT
     - not checked
     - none, the worst 53.9 ps
     - not checked
     - top-sign-18
   * - Inside a lane, from its clock pin
     - latency 284 ps, skew 54 ps, port registers within 34.6 ps of the
       mean
     -
     -
     - lane-sign-12

The lane figures are lane-sign-12's, which repeat lane-sign-9's. The
``hclk`` tree has no other figure in the records.

Crossing between clk and hclk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``hclk`` are asynchronous, and the chip can take them from
unrelated sources. They meet only in the settings and status handshakes and
in the ready level of the core. The request and acknowledge levels of each
handshake and the ready level enter synchronisers. The settings or status
group itself sits in holding registers that stay unchanged from the request
until the acknowledge returns, and the far side loads them only on the
synchronised request. Both mode SDCs give each crossing one core period
(943 ps) to settle, ignoring clock latency, and no hold check. The
crossings check of sign-off passes 5 of 5 (top-sign-5). Because of the
handshake, ``TILES`` and ``LAST_TILE`` lag the core by a few fabric
cycles.

Resets
------

Both reset pins are active low and asynchronous at the pin. Each enters
only the synchroniser of its own domain, and after it all registers have a
synchronous reset. While the synchronised reset of a domain is asserted,
the clock gates in it are forced open. The clock must therefore run during
reset, or the lanes are not reset at all. The path from each pin must
settle within one core period (943 ps) and has no hold check. The minimum
assertion time of each pin and the order of the two resets at power-up are
in the Interface (Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Pin
     - Domain
     - Asserted alone
   * - ``rst_n``
     - ``clk``
     - The tile in progress is dropped, along with any output beat not yet
       accepted, and so are setup packets already accepted. ``ex_ready``, ``su_ready``, ``pix_valid``, ``bank_rd_en``
       and ``bank_wr_en`` fall at most eight core cycles after the pin
       falls. After release the core asks the register file for the
       settings and keeps ``ex_ready`` and ``su_ready`` low until they have
       reached the lanes, and the first tile uses the settings committed by
       the end of the reset. The register file keeps its contents and
       answers AHB accesses throughout, and ``TILES`` and ``LAST_TILE``
       restart from zero.
   * - ``hresetn``
     - ``hclk``
     - All registers return to their reset values and ``ERROR`` clears.
       The register file then sends the reset values to the core once,
       which applies them from the next tile, and the core keeps working on
       its tiles. An access addressed to the block while the synchronised
       reset is still active is captured, waits with ``hreadyout`` low in
       its data phase until the reset ends, and is then performed. Outside
       such a data phase ``hreadyout`` stays high, during reset too.

Note that after a core reset the block accepts no beat until a settings
group sent after the reset has crossed from the register file, so ``hclk``
must be running for ``ex_ready`` and ``su_ready`` to rise, and at power-up
the two resets must come in the order that the Interface gives (Resets). The compressor should also expect
the tile in progress at a core reset to end without its remaining beats.

With ``scan_mode`` high the reset synchronisers of the top are bypassed and
both resets come straight from the pins (Scan).

Port budgets
------------

Each budget counts from the mean clock arrival at the registers of the
block at each corner, not from the clock pin. Take ``ex_data`` as an
example. Its input budget of 380 ps means that the register of the
producer, its wire and the input pin together deliver the bit no later
than 380 ps after that mean arrival, and the block uses the remaining
563 ps of the period. An output budget of 425 ps on ``pix_data`` means
that the bit is at the pin no later than 943 - 425 = 518 ps after the mean
arrival, which leaves the compressor 425 ps for its wire and setup. All
minimum delays are 0. Inputs may change from the mean arrival onward, and
outputs don't change before it. The chip must clock the registers of each
neighbour at the mean register arrival of the block (Clocks), because any
skew between the two comes out of the budget.

Sign-off drives all inputs, the clock pins included, from a
``BUFx2_ASAP7_75t_L`` and loads all outputs with 10 fF. A weaker driver or
a larger load at the chip needs the block timed again with the chip's
values.

.. list-table::
   :header-rows: 1
   :widths: 36 16 10 16 22

   * - Ports
     - Edge
     - Clock
     - Input and output delay, func
     - Neighbour
   * - ``ex_valid``, ``ex_data``, ``su_valid``, ``su_data`` in,
       ``ex_ready``, ``su_ready`` out
     - west
     - ``clk``
     - 380 ps
     - shader export and setup source
   * - ``bank_rd_data`` in, ``bank_rd_en``, ``bank_rd_addr``,
       ``bank_wr_en``, ``bank_wr_addr``, ``bank_wr_data``,
       ``bank_wr_mask`` out
     - north (banks 0 to 7), south (banks 8 to 15)
     - ``clk``
     - 330 ps
     - tile memory partitions
   * - ``pix_ready`` in, ``pix_valid``, ``pix_data`` out
     - east
     - ``clk``
     - 425 ps
     - write-back compressor
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
       ``hwdata`` in, ``hrdata``, ``hreadyout``, ``hresp`` out
     - west
     - ``hclk``
     - 1.25 ns, half the period
     - AHB-Lite fabric
   * - ``scan_in`` in, ``scan_out[15:1]`` out
     - west
     - ``clk``
     - 380 ps
     - test controller
   * - ``scan_out[0]`` out
     - west
     - ``hclk``
     - 380 ps
     - test controller
   * - ``rst_n``, ``hresetn``
     - west
     - none
     - settle within 943 ps, no hold check
     - reset controller
   * - ``scan_en``, ``scan_mode``
     - west
     - none
     - held low
     - test controller

In shift mode each port gets 3 ns in and out, with a minimum of 0.

What the neighbours must do
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream is valid/ready, and ``ex_ready``, ``su_ready`` and
``pix_valid`` come straight from registers. Beyond the budgets, the block
relies on the following behaviour of its neighbours.

- Each tile memory bank has a read port and a write port. It returns read
  data two cycles after the address. A read may return the word from before
  or after a write to it in the read's address cycle. A tile uses at most 128 of the 256 words that the
  8-bit address reaches. Bank b belongs to lane b.
- The compressor may drop ``pix_ready`` in any cycle for any time, and no
  beat is lost or repeated. Each tile leaves as 64 beats in span order, and
  tiles leave in the order of their setup packets.
- The export producer packs each beat from one aligned span of 8 by 2
  pixels (quad slot k at qx = 4m + k). Such a beat issues in one cycle,
  which the sample pass needs for 16 pixels per cycle. Other beats are
  still handled correctly, but more slowly.
- The AHB-Lite manager expects no wait state except after a fabric reset.
  ``hresp`` is always OKAY, ``hsize`` is ignored, and each access reads or
  writes the whole aligned word.

Resolve latency
---------------

The write-back compressor takes pixels into fixed slots and needs each one
within 10 cycles. The bound runs from the cycle in which the bank read data
of a pixel is presented at the lane port, which is one input buffer behind
the ``bank_rd_data`` pin of the top in the same cycle, to the cycle in
which the pixel is presented on ``pix_data`` with ``pix_ready`` high. It
holds for pixels whose reads were issued with the output FIFO empty and
that see ``pix_ready`` high until they leave. When ``pix_ready`` falls, the
FIFO stalls the lanes until it has drained, and the bound applies again to
the pixels read after that.

The measured latency is 7 cycles, which leaves 3 of the 10 spare. The
workload run of the bench measured it on the changed RTL (rtl-3) and again
in both sign-off runs (lane-sign-5, top-sign-5d). Five of the seven stages
are in the lane and two at the top (plan, section Pipeline and latency).
The same runs measure 16.0 pixels per cycle in both the sample and the
resolve pass.

Scan
----

The block has full scan with 16 chains, chain i running from ``scan_in[i]``
to ``scan_out[i]`` at the west edge. Each chain starts on its head, a
register of the top beside its scan input, runs through the four chains of
lane i and then through a share of the registers of the top, and ends on a
tail flop beside its scan output. Head and tail flops are on no clock gate.
Chain 0 ends with the ``hclk`` registers behind a lockup latch
(``scan_lockup``) on ``clk``. The latch holds the last ``clk`` bit for half
a cycle, which keeps the two trees from racing for hold in shift. That is
why ``scan_out[0]`` is timed on ``hclk`` and the other scan outputs on
``clk``.

The head is a register of the RTL, ``g_lane[i].scan_head``, which takes
``scan_in[i]`` on ``clk`` in both modes and drives ``scan_in[0]`` of lane i.
We used to borrow a functional flop of the top as the head and wire the
lane's scan input to it after placement. The sign-off rtl check compares
the lanes' inputs in functional mode, where the RTL drove that pin straight
from the port, so all 16 pins differed. With the head in the RTL both
netlists have it, and the long way from the west pins to a far lane still
starts at a register.

The scan flop is the ASAP7 ``SDFHx1``, which has only an inverted output,
so the chains invert. Each clock gate (``ICGx1``) takes ``scan_en`` as its
test enable and is open while the chains shift. ``scan_out`` is tied low in
the RTL and driven only by the inserted chains, and a chip simulation on
the RTL sees it low.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Part of chain i
     - Flops
     - Run
   * - The head register
     - 1
     - by design
   * - The four chains of lane i
     - 933, 934, 934 and 934, 3,735 in all
     - checks-18
   * - Whole chain, as the scan flush traced it on the final netlists
     - 4,809 for chain 0 (with the ``hclk`` flops), 4,334 for chains 8 and
       12, 4,335 for the others
     - checks-18

All 16 chains flush through the final netlists of top-18 and lane-13
(checks-18). The length of a load and its time at the 100 MHz shift clock
have not been measured.

==============  ======  ======
Pin             func    shift
==============  ======  ======
``scan_en``     0       1
``scan_mode``   0       1
``rst_n``       free    1
``hresetn``     free    1
==============  ======  ======

In shift ``hclk`` must rise with ``clk`` (within 4 ns at the 10 ns shift
period), because chain 0 passes from the ``clk`` flops into the ``hclk``
flops through a lockup latch that is transparent while ``clk`` is low. An
``hclk`` edge after ``clk`` has fallen takes the next bit, and chain 0 is
then one flop short. The tester keeps both resets released. ``scan_en`` selects the scan
path in each flop and opens the clock gates. ``scan_mode`` does only one
thing. It bypasses the reset synchronisers of the top, so that the resets
come straight from the pins under the control of the tester, and in the
lanes it reaches no cell. Shift has +730.9 ps of setup and +6.2 ps of
hold across both levels (flat-18), and the top's sign-off meets both at
every corner (top-sign-18).

Power consumption
-----------------

Full load is the window of back-to-back tiles in the workload run, and idle
is its idle window, with activity from the bench annotated on all pins. The
specification allows at most 15% of full load at idle.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Run
   * - Full load, block
     - 146.04 mW (16 lanes 116.04 mW, top 29.99 mW)
     - idle-18
   * - Idle, block
     - 16.08 mW, 11.01% of full load (lanes 8.19%, top 21.93%)
     - idle-18
   * - Full load, one lane, sign-off at TT
     - 7.03 mW
     - lane-sign-12
   * - Full load, figure of the top sign-off
     - 142.42 mW
     - top-sign-18

idle-18 ran on the final netlists of top-18 and lane-13 with the flow's
SPEF, at the typical corner, with every one of 2,013,408 pins annotated.
Leakage alone, peak current and power at SS or FF have not been measured.
The top's idle share is about a fifth, and its 16,822 hold delay cells are
a likely part of that, which has not been measured.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/views/rop_top``
and ``build/views/rop_lane``. The netlist of the top holds the sixteen
lanes as instances of ``rop_lane`` (``g_lane[i].u_lane``), and the chip
needs both sets.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File, in each folder
     - Contents
   * - ``6_final.gds``
     - layout, for the top with the GDS of the lanes merged in
   * - ``rop_top.lef``, ``rop_lane.lef``
     - abstract
   * - ``rop_top_slow.lib``, ``rop_top_typical.lib``,
       ``rop_top_fast.lib`` and the same three for the lane
     - timing view of each corner
   * - ``6_final.v``
     - final netlist, with the scan chains
   * - ``6_final.spef``
     - the flow's extraction of the final database
   * - ``rop_top.sdc``, ``rop_top_shift.sdc`` and the two of the lane
     - functional and shift mode constraints
   * - ``6_final.sdc``
     - the flow's constraints as its final stage wrote them

Each Liberty view is written in a session of its own with only the
libraries of that corner loaded, because with several corners loaded each
view gets the slow corner's clock-to-output. The session reads the final
database and the flow's SPEF and sources the functional SDC in sign-off
mode without its ``set_driving_cell`` and ``set_load``. The timing model
would otherwise add the delay of the driver to each arc, and the tables
are indexed by input slew and output load in any case. Clocks are
propagated with no source latency, and the port budgets count from the
clock port rather than from the registers' mean arrival.

OpenSTA's ``write_timing_model`` alone writes late clock-to-output arcs
for these blocks, one arc per output for both min and max analysis, and
single setup and hold values at an input slew of 0 (The lane's timing
views against its netlist, section Cause and correction). The views are
therefore completed in the writer's session
(``flow/common/block_view.tcl``), and every table follows the transition at
the block's clock pin (0 to 80 ps) as well:

* Every output is timed at each load index of its tables, with the SPEF
  read again after each new load, because OpenSTA keeps the reduction of a
  net's parasitics made with the load in place when the SPEF was read.
  Each output then carries two arcs from its clock pin. The first holds the
  latest arrivals, which max analysis takes. The second holds the earliest,
  with the condition ``when : "clk"``, and min analysis takes it because it
  is the smaller. A tool that reads only the first arc of a pin pair, or
  drops conditional arcs, reads the latest arrival for hold as well. Output
  pins carry no capacitance of their own, since the arcs hold the block's
  own wire. The arcs carry no on-chip variation, because the chip derates
  them like those of any cell.
* Every input is timed at input slews from 0 to 320 ps, and its setup and
  hold constraints are tables of its own transition and the clock's. They
  carry the block's own 5% on-chip variation, because no tool derates a
  timing check.

Inside the top, the lane gate drives each lane's clock pin with about
48 ps at SS, and the lanes' outputs see 1 to 5 fF. The earlier views were
timed at a clock transition of 0, at the SDC's 10 fF on every output below
10 fF, and with no variation on the constraints. On lane-16 they were
optimistic by up to 34.7 ps for setup and 21.8 ps for hold at the inputs,
and up to 19.0 ps late at 2 fF on the outputs (views-writer).

The views of the top are functional views, written with ``scan_mode``
held low. With it free, the reset bypass of test mode gives ``hresetn`` a
path to the AHB outputs, and on top-5's views that path read -758 ps at SS
against the reset's one-period budget (views-top5). The chip times shift
mode on the netlist and SPEF with the shift SDC. The reset pins, which the
SDC times with ``set_max_delay`` alone, appear in the views as setup
constraints against ``clk`` and ``hclk``.

For timing the block at the chip, use the two mode SDCs. The functional
SDC holds ``scan_en`` and ``scan_mode`` low only when ``SIGNOFF_MODE`` is
set in the environment. Without it, it gives the settings of the flow,
which leave the scan pins free, add 80 ps of hold uncertainty at the
clock pins of the lanes and take the core inputs' hold budget 30 ps short.
``6_final.sdc`` carries the flow settings of its synthesis as well. The mode SDCs take the reference of their budgets from a procedure
file of the sign-off command (``/opt/signoff/sdc.tcl``), which a chip tool must
load or replace with the mean register arrival of each corner.

The top's sign-off times the lanes on the routed lane's views, and the
Liberty sessions of the top load the same views, although the top is
built on the lane's clock-tree views, which are written the same way from
the clock-tree database with estimated parasitics. Flat timing
(``make check-flat-timing``) reads both levels' netlists and sign-off's
SPEF, and no view.

To build the views, run ``make views`` on a machine with the project's flow
tools. It depends on the final stage of each level, so it first brings
both levels up to date from the stage whose inputs changed, and then
empties ``build/views`` and copies the files in. From an empty build folder
that is the whole flow of both levels, which took 4 h 6 min with both
levels' sign-off on this machine (lane-13 and top-18), and 4 h 58 min in
the release run (lane-14 and top-19, Release 1.0).

``make views-check`` then reads every view back once in the tool that
would use it: each level's LEF and each corner's Liberty in OpenROAD, with
a wrapper around the block and the functional SDC, the final netlist
linked with its SPEF and the shift SDC, and the GDS in KLayout. It never
starts a build.

``make views`` ran on top-18's final database and lane-13's, and every
view read back (views-18); on the release's top-19 and lane-14 it gave
the same figures (views-19). The top's LEF is 639.576 by 319.788 um with
5,892 pins and 13 obstructions, each corner's Liberty holds 8,712 arc
sets, and the netlist links 65,996 instances. Read back against the
functional SDC at the block's ports, the worst slack is +94.2 ps setup and
+82.5 ps hold at SS, and +243.8 ps setup and +38.8 ps hold at FF.

``make views-check`` also times each level at each corner twice under the
same settings, once on its Liberty view in the wrapper (in OpenROAD) and
once on its routed netlist and SPEF (in OpenSTA, the top's with the lanes'
netlists and every lane's SPEF), and compares the setup and hold
constraint of every input and the latest and earliest arrival of every
output transition (``scripts/view_arcs.tcl`` and ``view_arcs.py``). The
inputs are compared at slews of 0 to 320 ps with a 0 ps clock edge and at
0 and 160 ps with a 50 ps edge, with the 5% variation, and the outputs at
2 fF and 10 fF with a 0 ps edge and at 2 fF with a 50 ps edge, without it.
An arc passes within 3 ps or 1% of the netlist's, whichever is larger, and
no arc may be optimistic for hold by more than 1 ps. The netlist side
stops when a driver with a load has no parasitics.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Level
     - Corner
     - Output arrivals, view minus netlist
     - Input constraints, view minus netlist
   * - ``rop_lane``
     - SS
     - -0.45 to +0.14 ps (379 outputs, rising and falling, latest and
       earliest, at three points)
     - -0.43 to +0.35 ps (551 inputs, setup and hold, at six points)
   * - ``rop_lane``
     - TT
     - -0.34 to +0.09 ps
     - -0.33 to +0.28 ps
   * - ``rop_lane``
     - FF
     - -0.29 to +0.16 ps
     - -0.28 to +0.24 ps
   * - ``rop_top``
     - SS
     - the top's own outputs -0.47 to +2.13 ps, the lanes' bank outputs
       +23.7 to +46.7 ps
     - the top's own inputs -0.25 to +0.20 ps, ``bank_rd_data`` -5.8 to
       +4.1 ps, the resets by their form
   * - ``rop_top``
     - TT
     - -0.40 to +1.11 ps, bank outputs +16.4 to +34.4 ps
     - -0.19 to +0.16 ps, ``bank_rd_data`` -4.6 to +3.8 ps
   * - ``rop_top``
     - FF
     - -0.34 to +0.99 ps, bank outputs +12.4 to +27.5 ps
     - -0.17 to +0.15 ps, ``bank_rd_data`` -3.9 to +3.3 ps

The lane's rows are lane-16's views written by this writer (views-writer),
and the top's are top-23's with those lane views (views-23). At the bank
ports the netlist side loses the lanes' part of each net that crosses a
lane's edge, since OpenSTA joins no parasitics across the hierarchy, so
the top's row fails there.
The same comparison fails 16,048 of the earlier slow view's 17,772 arcs. Before
the netlist side read the lanes' SPEF, the top's netlist was timed with
no wire inside the lanes, and views-22 reported differences of up to
248 ps that were the check's own.

Open items
----------

Release 1.0 (commit ``c4b2b4589d9c5c80abe2fa8e84ec2dc3ce9daaf6``) is
signed off: ``make signoff`` from an empty build folder in a fresh clone
with the release bars gave SIGNOFF PASS at both levels, the top with 30
checks (top-sign-19) and the lane with 28 (lane-sign-13), and every own
check passed on the final netlists (checks-19, flat-19, idle-19). On main,
one ``make signoff`` from an empty build folder (commit 3805907) built
lane-17 and top-27. The lane gives SIGNOFF PASS (lane-sign-16), while the
top fails at FF on four clock-tree pins over the slew limit (331.6 ps) and
on one scan input 1.1 ps short of hold, both under one net of its clock
tree (top-sign-27). top-26, which ``make`` does not rebuild, gives SIGNOFF
PASS on main's RTL (top-sign-26). Neither top's views were written.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - Figure and cause
     - Run
   * - Timing views of release 1.0 and of main's databases
     - These views were timed with a 0 ps clock edge at the lane's clock
       pin, held the SDC's 10 fF at every smaller output load and carried
       no on-chip variation on their constraints. On lane-16 the input
       setup is optimistic by up to 34.7 ps and hold by up to 21.8 ps, and
       the outputs at 2 fF are up to 19.0 ps late. Time the lane boundary
       on views written by main's writer, or on the netlists.
     - views-writer
   * - Flat timing at the lane boundary
     - Flat timing passes on top-26 (setup +4.9 ps at SS, hold +2.1 ps at
       FF), but keeps only the top's part of each net that crosses a
       lane's edge, so its figures at the lane boundary are not exact.
     - flat-26, views-writer
   * - The top's views against its netlist
     - The bank ports differ for the same loss of the lanes' wire, the
       resets appear as setup against the clocks, and 14 earliest arcs of
       ``pix_data`` and ``scan_out`` are up to 2.1 ps late at SS (4 at TT,
       none at FF).
     - views-23
   * - Figures not measured
     - The skew of the top's registers at TT and FF, the ``hclk`` tree
       beyond its mean arrival, and the length of a load at the shift
       clock.
     -

The mutants check of sign-off also has an open fault of the installed
tools, which does not concern the design.
