Top scan structure
==================

Each top chain runs from ``scan_in[i]`` through lane i's four chains and a
share of the top's registers to ``scan_out[i]``. In top-5 three things about
that order cost timing at sign-off (top-sign-5d):

- ``scan_in`` went from the west pins straight into the lanes, so the far
  lanes' inputs carried a port budget across the die: lane 15's
  ``scan_in[0]`` missed setup by 91.7 ps at SS (197.8 ps in flat timing,
  flat-5);
- a chain's tail flop could sit behind a functional clock gate, and the hop
  from the output FIFO's ``pix_data[0]`` to the tail behind the export gate
  gave the worst setup path, -122.8 ps at SS;
- hops between slice columns ran between gated branches that clocked up to
  110 ps apart at FF, which left hold misses of up to -24.6 ps.

Fix
---

flow/rop_top/scan_stitch.tcl, which stitches the chains after global
placement, now:

- gives each chain a head flop, the ungated flop nearest its ``scan_in``
  pin, which takes the net that synthesis drove the lane's first scan input
  with, so the port path ends beside the pin and the long way to the lane
  runs from a register;
- takes heads and tails only among flops on no clock gate, so neither port
  path takes a branch's insertion delay;
- moves each scan port's buffer beside its head or tail, since placement
  had put it beside the lane pin that it served;
- keeps the flops of one clock branch together within each share, in the
  order of placement, so that a chain changes branch only where its share
  does.

The first trial (top-8) showed that the scan pins' place mattered too. At
the south end of the west edge the nearest ungated flop was 133 um from
each ``scan_in`` pin, and placement strung eight buffers on the way, so the
path from ``scan_in[14]`` to its head took 550 ps and missed by 38.2 ps on
placement parasitics and by 115.5 ps after the clock tree. flow/rop_top/
pins.tcl now puts ``scan_in`` and ``scan_out`` beside ``clk`` and
``scan_en`` on the west edge, where the ingress and map-decoder registers
that head and end the chains are placed.

Results
-------

===========================================  ==============  ==============
Placed top (repair_timing at placement,      top-8, scan     top-10, scan
ideal clocks)                                pins south      pins beside
                                                             ``clk``
===========================================  ==============  ==============
Worst setup after placement repair           -151.9 ps       -7.4 ps
Worst endpoint                               head of chain   output FIFO
                                             15 (SI)         ``beats_out``
===========================================  ==============  ==============

top-8's worst figure is from its first placement, before the scan ports'
buffers moved with the heads (-42.7 ps with them, at the output FIFO).

On top-10's placement a probe that walks every scan flop's input back to
the flop before it counted 9,878 hops within one clock branch and 145
between branches, where a share's branch changes. 56 hops are longer than
100 um, the longest 653 um. These are the hops from each share's last flop
back to its tail beside the west pins, and jumps between the branch groups
of a share. They span the die by construction, since a chain's lane and its
share lie in the lane's column while both ports are on the west edge. They
run between ungated or balanced branches, and each has a full period in
the functional mode and 10 ns in shift.

The scan flush (make check-scan-top) on top-10's global route, with the
lanes' chains traced from the lane's global route, shifted every chain
through: chain 0 is 4,808 flops long with the hclk flops, the others 4,333
or 4,334, and the flush took 4,834
shift cycles at 10 ns::

    FIGURE scan_chains_flushed 16
    SCAN FLUSH PASS

It first failed to compile the netlist, since the clock balance had named
56 of its buffers and their output nets alike, which Verilog refuses. The
balance now names the nets apart (clk_balance_net), and the flush above ran
on a copy of the database with those nets renamed. The routed top-10 keeps
the clashing names, so its netlist needs the same renaming until the top is
built again from the clock tree.

Head register in the RTL
------------------------

The head flop of the fix above was a functional flop of the top, and the
stitcher wired lane i's ``scan_in[0]`` to its output after placement. The
RTL drives that pin from ``scan_in[i]``, and the sign-off rtl check compares
the lanes' inputs in functional mode, so it found 16 of 8,880 macro inputs
differing from the RTL, the lanes' ``scan_in[0]``. ``[[inserted]]`` ports
can name only ports of the top, not a macro's pins. On a copy of the routed
top with those 16 pins wired back to the ``scan_in`` ports the check passed
all 6 items.

The RTL now has the head. Each lane's generate block holds ``scan_head``, a
register on ``clk`` with no reset that takes ``scan_in[i]`` and drives the
lane's ``scan_in[0]``, so the pin has the same source in the RTL and in
both netlists. The stitcher finds it by name (Yosys calls it
``g_lane[i].scan_head$_DFF_P_``), connects its SI to the net of its D, so
that it registers ``scan_in[i]`` in either mode, and leaves the lane pins
as synthesis wired them. Global placement may leave the head anywhere
between its pin and its lane, while the functional mode times
``scan_in[i]`` into it from a 380 ps budget, so the stitcher moves it to the
core's edge beside its pin, and the port's buffers with it. The functional
flops that used to be heads now join their column's share. Tails stay as
they were.

We placed the top on the placeholder lane with the new RTL and stitcher
(make top-place with TOP_LANE_VIEWS=placeholder, commit 4e47eb2). Global
placement had left the heads 28 to 359 um from their pins, and after the
move and detailed placement each head and its port buffers sat within
4.0 um of its pin. The far chains' port paths keep the two or three buffers
that timing-driven placement had strung towards the head, now side by side
beside the pin. A probe of the placed database found each head's D and SI
on one net from its port, each lane's ``scan_in[0]`` driven from its head
through one inverter and the resizer's repeaters, and every other lane scan
input still on the lane's previous scan output. The scan flush on that
placement, with the lanes' chains traced from the routed lane's netlist
(933, 934, 934 and 934 flops), flushed all 16 chains in 4,835 shift cycles.
Chain 0 is 4,809 flops long with the hclk flops, chains 8 and 12 are 4,334
and the others 4,335.

The lanes' ``scan_in[0]`` pins now have the same driver in the synthesized
and the final netlist as well, which should also clear the equiv difference
on those pins (Top routing, section Sign-off of the routed top). No top with
the head register has been routed or signed off yet, so neither check has
judged it.

On the routed top (top-16)
--------------------------

top-16 was built from synthesis with the head register and routed through
its ECO rounds. Its sign-off (top-sign-17) passed rtl (6 of 6 items) and
equiv (6 of 6), which had failed on every lane's ``scan_in[0]`` in
top-sign-14, and met setup and hold in shift mode at every corner (worst
hold +6.3 ps at FF, as in functional mode). The scan flush on the final
netlist (checks-17) flushed all 16 chains: chain 0 with 4,809 flops, chains 8 and 12 with 4,334
and the others with 4,335, the lengths that the placed trial gave.
