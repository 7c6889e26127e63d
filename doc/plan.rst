Plan
====

Peppercorn-ROP is the coverage and resolve unit of one render backend. It
takes the shader export stream, merges the coverage samples of each quad into
the tile memory at the rate that the foveation map sets for its region, and
later reads the tile back and filters it to RGBA8 pixels for the write-back
compressor. Every tile goes through two passes. The sample pass merges
incoming quads into the stored samples, and the resolve pass reads them back
and filters each output pixel from four taps.

The block is built at two levels. Sixteen copies of one hardened lane,
``rop_lane``, do the work for each pixel, each on its own bank of the tile
memory. The control top, ``rop_top``, holds the lanes and does the rest. It
decodes the density map and allocates storage for each tile, routes pixels to
lanes, orders the writes that meet at rate seams, and holds the AHB-Lite
register file. Everything runs on the core clock ``clk`` at 1.06 GHz except
the register file, which runs on the fabric clock ``hclk`` at 400 MHz. Ports,
formats and registers are given in the Interface. This plan explains how the
design meets them, how it is placed and how it is clocked.

Tiles, rates and lanes
----------------------

A tile is 32 by 32 pixels, or 16 by 16 quads. Its setup packet carries an
8 by 8 density map with a 2-bit rate code for each region of 4 by 4 pixels.

====  ======  =================  ===========  ==========================
Code  Rate    Samples per pixel  Kept in      Slots per lane and region
====  ======  =================  ===========  ==========================
0     4x      4                  bank         8
1     2x      2                  bank         4
2     1x      1                  bank         2
3     coarse  one per quad       lane flops   none
====  ======  =================  ===========  ==========================

Pixel (x, y) belongs to lane column c = fold(x mod 16) and lane row
r = y mod 2, and its lane is c + 8 r. Here fold(u) is u for u below 8 and
15 - u otherwise. The north row (lanes 0 to 7) therefore holds the even pixel
rows and the south row (lanes 8 to 15) the odd ones. We fold the columns
instead of taking x mod 8 because then horizontal neighbours always sit in
the same or in adjacent lane columns, and the coarse exchange never has to
wrap from lane column 7 back to lane column 0. Each lane holds 64 pixels of a
tile, one column and two rows of each of the 32 regions that it touches.

Take pixel (13, 6) as an example. Since fold(13) = 15 - 13 = 2 and
6 mod 2 = 0, the pixel is in lane 2. Lane column 2 holds the pixel columns
x = 2, 13, 18 and 29. The pixel lies in region (3, 1), index
8 × 1 + 3 = 11, and lane 2 holds one other pixel of that region, (13, 4).
Its pixel index in the lane, 4 (y / 2) + x / 8, is 13. Where its samples
sit depends on the map, as the next section shows.

In the sample pass a quad at quad column qx needs the lanes of its two pixel
columns. These are lane columns 2j and 2j + 1 with
j = min(qx mod 8, 7 - qx mod 8), in both rows. A beat packed from one aligned
span of 8 by 2 pixels (quad slot k at qx = 4m + k, all in one quad row) uses
each column pair once, so it issues in one cycle and the sample pass runs at
16 pixels per cycle. The distributor still routes each quad by its
position, so other beats are handled correctly over as many cycles as their
collisions need.

Sample storage
--------------

A bank word is 128 bits, four 32-bit slots with a write enable each. At the
start of each tile the map decoder orders the regions by rate, 4x first, then
2x, then 1x, each group in index order. Each region gets a base slot and a
stride equal to its samples per pixel::

    4x   base = 8 (4x regions before it)
    2x   base = 8 N4 + 4 (2x regions before it)
    1x   base = 8 N4 + 4 N2 + 2 (1x regions before it)

N4 and N2 are the numbers of 4x and 2x regions in the tile. The two pixels
that a lane holds of a region are told apart by p = (y mod 4) / 2, and pixel p
keeps its samples in slots base + p stride onward. Slot t is word t / 4.
Because 4x bases are multiples of 8, 2x bases multiples of 4 and 1x bases
even, the samples of one pixel never straddle two words. Each lane holds the
same share of each region, so all sixteen banks use the same bases. An all-4x
tile needs 64 × 8 slots, which is 128 words of the 256 that the 8-bit address
reaches. Reserving room for all 64 regions in a lane that stores only 32
doubles the space used, and we accept that for one set of bases shared by all
lanes (design review, D12).

As an example take a foveated map, written with ry down and rx across::

         rx  0  1  2  3  4  5  6  7
    ry 0     3  3  2  2  2  2  3  3
       1     3  2  1  1  1  1  2  3
       2     2  1  0  0  0  0  1  2
       3     2  1  0  0  0  0  1  2
       4     2  1  0  0  0  0  1  2
       5     2  1  0  0  0  0  1  2
       6     3  2  1  1  1  1  2  3
       7     3  3  2  2  2  2  3  3

It has 16 regions at 4x, 16 at 2x, 20 at 1x and 12 coarse ones.

======  =========================================  ==================  ========
Rate    Regions in allocation order                Bases (slots)       Words
======  =========================================  ==================  ========
4x      18, 19, 20, 21, 26, ..., 44, 45            0, 8, ..., 120      0-31
2x      10, 11, 12, 13, 17, 22, ..., 52, 53        128, 132, ..., 188  32-47
1x      2, 3, 4, 5, 9, 14, ..., 60, 61             192, 194, ..., 230  48-57
coarse  0, 1, 6, 7, 8, 15, 48, 55, 56, 57, 62, 63  none
======  =========================================  ==================  ========

This tile uses 58 words of each bank. Pixel (13, 6) lies in region 11, which
is 2x here. Region 10 is the only 2x region before it, so its base is
8 × 16 + 4 × 1 = 132 and its stride 2. With p = (6 mod 4) / 2 = 1, its two
samples are in slots 134 and 135, which are word 33, slots 2 and 3 (bits
95:64 and 127:96). Its PIXEL operation to lane 2 carries word address 33,
first slot 2, rate 1 and pixel index 13.

Coarse entries and their exchange
---------------------------------

Coarse regions keep nothing in the banks. Each lane keeps 32 coarse entries in
flops, one for each quad that has a pixel in one of the four columns of the
lane and a quad row qy of the same parity as the lane row. That is four quad
columns by eight quad rows, and quad (qx, qy) has entry index 4 (qy / 2) + qx
/ 4. Each entry is held twice, by the lanes of its two pixel columns in that
row, and both copies get the same operations and stay equal. Each lane also
keeps a written bit for each of its 64 pixels and 32 entries.

A coarse pixel is resolved from four entries. These are its own quad, the
horizontal neighbour (west for a pixel in the west column of its quad, else
east), the vertical neighbour (north for a pixel in the north row of its quad,
else south) and the diagonal neighbour. A tap whose quad is outside the tile
uses the quad of the pixel, and an entry not written in the tile reads as the
clear colour. The default coarse weights, 144, 48, 48 and 16, are the bilinear
weights for a pixel a quarter of a quad from the quad centre.

The resolve pass walks spans of 8 by 2 pixels, one pixel per lane, and span
(sx, sy) lies in quad row qy = sy. For each span a lane reads at most two
entries and drives them on its registered exchange outputs, and the
neighbouring lanes take them in through registered inputs. The entries are
chosen as follows:

- The lanes of row qy mod 2 hold quad row qy. Each reads the entry of its
  pixel's quad, and the two lanes with the end pixels of the span also read
  the quad just outside the span, which is the end pixel's horizontal
  neighbour.
- The lanes of the other row read rows qy - 1 and qy + 1 of their pixel's
  quad. The two end lanes read those rows of the quad outside the span
  instead, and their pair partners cover the quad of the end pixel.

With these reads each tap of a span is held by the resolving lane, its west or
east neighbour, the lane across the stripe, or one of the row neighbours of
that lane. The RESOLVE operation names the two entries that a lane reads and,
for each tap, the port and slot that it comes from (codes in the Interface,
Operations).

As an example take span (1, 3) of an all-coarse tile. It is an odd span, so
the fold reverses it and lane column c resolves x = 15 - c. Quad row 3 is
odd, so the south lanes read it and the north lanes read quad rows 2 and 4.
Quads are written (qx, qy), slot 0 first.

======  ===========  ================  ===========  ================
Column  North lane   Reads             South lane   Reads
======  ===========  ================  ===========  ================
0       0, (15, 6)   (8, 2), (8, 4)    8, (15, 7)   (7, 3), (8, 3)
1       1, (14, 6)   (7, 2), (7, 4)    9, (14, 7)   (7, 3)
2       2, (13, 6)   (6, 2), (6, 4)    10, (13, 7)  (6, 3)
3       3, (12, 6)   (6, 2), (6, 4)    11, (12, 7)  (6, 3)
4       4, (11, 6)   (5, 2), (5, 4)    12, (11, 7)  (5, 3)
5       5, (10, 6)   (5, 2), (5, 4)    13, (10, 7)  (5, 3)
6       6, (9, 6)    (4, 2), (4, 4)    14, (9, 7)   (4, 3)
7       7, (8, 6)    (3, 2), (3, 4)    15, (8, 7)   (4, 3), (3, 3)
======  ===========  ================  ===========  ================

Pixel (13, 6) in lane 2 is in the east column and the north row of quad
(6, 3). Lane 2 reads entries 5 and 9 (quads (6, 2) and (6, 4)), and its taps
come from these ports. Note that the image's east neighbour is in the lane to
the compass west, because the span is reversed.

===========  ======  ================  ===================
Tap          Quad    Read by           Source
===========  ======  ================  ===================
own          (6, 3)  lane 10, slot 0   across, half 0
horizontal   (7, 3)  lane 9, slot 0    across-west, half 0
vertical     (6, 2)  lane 2, slot 0    own, half 0
diagonal     (7, 2)  lane 1, slot 0    west, half 0
===========  ======  ================  ===================

Seam quads and the scoreboard
-----------------------------

A seam quad is a quad in a non-coarse region with at least one coarse quad
among its eight neighbours. The coarse pixels next to it need a tap on its
side of the seam, so besides its pixels it writes a seam sample into its
entry. This is a COARSE operation with its pixel 0 colour, the count n of its
16 covered samples and its entry index, sent to its two owner lanes (its two
pixel columns in lane row qy mod 2). It goes out in the cycle after the
pixels at the earliest, and costs one cycle when the next beat needs
those lanes. The four seam quads of an aligned beat have eight different
owner lanes, so their seam writes share one extra cycle. A quad in a coarse
region sends only a COARSE operation, with its pixel 0 colour and count, to
the same two owner lanes.

A lane reads an entry in the cycle after it takes the COARSE operation and
writes it one cycle later. A second write to the same entry taken in the very
next cycle would read the old value, so the top sets its forward bit and the
lane merges it into its newest merged value instead. The top decides this in
its 32-entry hazard scoreboard, which holds each coarse and seam write from
issue until the lanes have written the entry, about five cycles. Lookup and
insertion complete in one cycle, and a hit on a write issued in the previous
cycle sets the forward bit. Writes further apart need nothing because the
entry has been written by then, so back-to-back coarse overdraw runs at full
rate. A full coarse beat adds four writes a cycle, which keeps about 20
entries in use, and issue waits in the rare cycle in which the scoreboard is
full. Its empty flag is one of the conditions for the change from the sample
to the resolve pass.

Merging
-------

Every stored sample stands for k input samples. k is 1 at 4x, 2 at 2x
(stored sample s takes input samples 2s and 2s + 1), 4 at 1x and 16 for a
coarse entry, which takes all sixteen samples of the quad. With n of the k
covered, each channel becomes::

    new = (old (k - n) + colour n + k / 2) >> log2(k)

This is a coverage-weighted blend. A fully covered sample takes the colour, an
uncovered one keeps its value, and a partly covered one at the lower rates
moves part of the way. Coarse entries and seam samples use the colour of pixel
0 of the quad. As an example, a 1x pixel (k = 4) holds (200, 100, 0, 255) and
a quad with colour (40, 60, 240, 255) covers three of its four samples.

=======  ===  ======  ===============================  ======
Channel  Old  Colour  (old × 1 + colour × 3 + 2) >> 2  New
=======  ===  ======  ===============================  ======
red      200  40      322 >> 2                         80
green    100  60      282 >> 2                         70
blue     0    240     722 >> 2                         180
alpha    255  255     1022 >> 2                        255
=======  ===  ======  ===============================  ======

The first write to a pixel or entry in a tile blends into the clear colour
from the ``CLEAR`` register in place of the stored value, and writes all
slots of the pixel. A 4x pixel covered only on sample 0 by its first quad
therefore keeps the colour in slot 0 and the clear colour in slots 1 to 3,
and nothing of the previous tile survives. A pixel or entry that is never
written resolves to the clear colour. The written bits are cleared by a TILE
operation at the start of each sample pass.

Because a merge needs the old value, the order of merges matters. The tile
memory returns read data two cycles after the address, and a read may return
the word from before or after a write to it in the read's address cycle. Each
lane compares its reads with its writes still in flight and forwards the
newer data either way, so overdraw of one pixel in consecutive beats runs at
full rate.

Passes
------

In the sample pass the top turns each pixel of a valid quad into a PIXEL
operation with its colour, coverage, word address, first slot, rate and pixel
index. The lane remaps the coverage to the region's rate and runs the
read-modify-write. Lanes take one operation per cycle and never stall the
sample pass. All waiting (collisions, seam writes, the scoreboard, pass
changes) happens at the top before issue.

The resolve pass walks the tile in 64 spans in raster order, and the sixteen
lanes resolve one pixel each of a span in lockstep. Each pixel is a
four-tap weighted sum per channel with 9-bit weights that sum to 256. The
sums are exact and the result is (sum + 128) >> 8.

=======  =============================================  =============
Rate     Taps                                           Weights
=======  =============================================  =============
4x       samples 0 to 3                                 4x set
2x       samples 0 and 1, then two zero taps            2x set
1x       sample 0, then three zero taps                 256, 0, 0, 0
coarse   own, horizontal, vertical and diagonal quads   coarse set
=======  =============================================  =============

Each lane keeps a copy of the weight sets and the clear colour, loaded
over the settings bus at tile boundaries. The top collects the sixteen
pixels of a span and puts the folded columns back in order, so slot j of the
beat holds pixel (8 sx + j mod 8, 2 sy + j / 8).

Each bank has a single read port, which both passes need. The resolve pass of
a tile therefore follows its sample pass, and the sample pass of the next tile
follows that resolve. The region table holds two tiles, and the map of the
next tile is decoded during the current one. The resolve pass starts once all
bank writes of the sample pass have been presented and the scoreboard is
empty. The next sample pass starts once the pipelines and skid buffers of all
lanes are empty and the output FIFO has drained, counting the cycles spent
under hold. It begins with a TILE operation.

Flow control
------------

``ex_ready`` and ``su_ready`` are driven from registers at the west edge.
A two-beat skid buffer behind the input registers takes the beats that are
already on their way when ready falls. Export beats wait until the setup
packet of their tile is decoded and the previous resolve pass has drained.

In the resolve pass the output FIFO in the east column raises ``hold`` as
soon as it holds a pixel that is not leaving in that cycle, and drops it only
when it is empty again. The hold is registered and copied once for each lane,
so all lanes see it in the same cycle. In a cycle with hold high a lane
takes no operation and loads no new bank read, and its resolve pipeline
stops one cycle later. The read data still returning is kept in a two-entry
skid buffer behind the read capture register, and the pipeline empties it
first when it moves again. The top sends no operation in the first two
cycles after hold falls, so the skid buffers are empty before a new read is
loaded.

Every resolve operation reads the bank, coarse pixels too, so all lanes have
the same pipeline whatever their rates and restart in the same cycle after a
hold. The FIFO is deep enough for the pixels still moving east when the hold
rises, and no pixel is lost or repeated under any ``pix_ready`` pattern.

Register file and settings
--------------------------

The register file holds ``CTRL``, the clear colour, staged weight sets for
4x, 2x and coarse, a commit register, error flags, the active sets, a tile
counter, the last tile number and a status word. ``CTRL.ENABLE`` resets to 1,
so the block runs with its reset values and no programming. Weights are
written into staging registers and a set is committed by a write to
``COMMIT``. The commit checks the set, which must sum to 256, and a 2x set
must also have w2 = w3 = 0. A refused set raises its ``ERROR`` bit and the
old set stays active. The 1x set is fixed at 256, 0, 0, 0. Offsets and reset
values are given in the Interface, Register file.

The settings are ``CTRL``, the clear colour and the three active sets, and
they cross to the core as one group through a four-phase request and
acknowledge handshake. The register file loads the group into the transfer
holding registers and raises the request. The core captures the group when it
sees the request and raises the acknowledge, and then the request and the
acknowledge fall in turn. The holding registers are not reset and load only
when no transfer is pending, so a reset can't change them while the core
captures them. A change made during a transfer is sent after it. The core
applies the last group it received at the start of the next tile, and sends it
to the lanes as four settings words (three weight sets and the clear colour)
while they hold no operation. The tile counter and last tile number cross back
the same way.

Resets
------

Each reset pin is asynchronous at the pin and synchronised into its own
domain, and after that every register has a synchronous reset. While the
synchronised reset of a domain is asserted, each clock gate in it is forced
open, the lane gates at the top as well as the stage gates in the lanes. The
internal reset lasts long enough to cross the reset distribution registers.
With ``scan_mode`` high the reset synchronisers of the top are bypassed and the
resets come from the pins.

A core reset alone drops the tile in progress and any output beat not yet
accepted, and holds ``ex_ready``, ``su_ready``, ``pix_valid`` and the bank
strobes low. After it the core asks the register file for the settings and
keeps ``ex_ready`` and ``su_ready`` low until they have reached the lanes, so
the first tile already uses the committed settings. The register file keeps
its contents and answers AHB accesses throughout, and the tile counter
restarts from zero.

A fabric reset alone returns all registers to their reset values and clears
``ERROR``, and the register file then sends the reset values to the core
once. The core keeps working on its tiles. Once ``hresetn`` has risen, the
address phase of an access is captured even while the synchronised reset is
still active, ``hreadyout`` is held low in its data phase until the reset
ends, and the access is then performed. This matters on a shared bus, where
the address phase can complete with ``hready`` high from another
subordinate.

Modes
-----

=====  ========  ========  ===========  =============
Mode   ``clk``   ``hclk``  ``scan_en``  ``scan_mode``
=====  ========  ========  ===========  =============
func   0.943 ns  2.5 ns    low          low
shift  10 ns     10 ns     high         high
=====  ========  ========  ===========  =============

Setup uncertainty is 30 ps on ``clk`` and 75 ps on ``hclk``, and hold
uncertainty is 8 ps. Setup is checked at SS (0.63 V, 100 C) and hold at FF,
both with 5% OCV. The two clocks are asynchronous and meet only in
synchronisers and in the handshakes for settings and status. In shift
``hclk`` rises with ``clk`` (within 4 ns), since chain 0 passes from the
``clk`` flops into the ``hclk`` flops through a lockup latch.

Pipeline and latency
--------------------

The 10-cycle bound runs from the cycle in which ``bank_rd_data`` is
presented at a lane port (cycle d) to the cycle in which the pixel is
presented on ``pix_data`` with ``pix_ready`` high. For a RESOLVE operation
taken in cycle t, the read is presented in t + 2 and its data in d = t + 4.

=====  =====  ===============================================  =========
Stage  Level  Register                                         Output in
=====  =====  ===============================================  =========
1      lane   read data capture at the memory edge             d + 1
2      lane   tap operands (taps and weights)                  d + 2
3      lane   products, sixteen of 8 by 9 bits                 d + 3
4      lane   channel sums                                     d + 4
5      lane   rounded outputs, ``px_data``                     d + 5
6      top    east collect                                     d + 6
7      top    output register, head of the FIFO, ``pix_data``  d + 7
=====  =====  ===============================================  =========

Seven of the ten cycles are used. A lane may take one more if a stage does
not close, and the top one, which still leaves one spare. The bound holds for
pixels whose reads are issued with the output FIFO empty and that see
``pix_ready`` high until they leave.

The workload run of the testbench reports three figures, which the top's
limits hold to at least 16, at least 16 and at most 10.

- ``sample_px_per_cycle`` counts the pixels of each sample pass over the
  cycles from its first to its last accepted beat, less the cycles in which
  only seam writes issued. The bench asserts that those cycles never
  outnumber the seam quads.
- ``resolve_px_per_cycle`` counts pixels over the cycles from the first to
  the last output beat of a pass, with ``pix_ready`` high.
- ``resolve_latency_cycles`` is the largest latency over all pixels of the
  run.

Floorplan
---------

These are first estimates, and the outline is fixed at RTL freeze. The first
runs sized the lane at 60.9 by 106.9 um from its synthesized area (run
lane-1), and the top around it at 587.7 by 293.9 um, still 2:1 with 6.05 um
channels (run top-2).

======================  ======================  ===============================
Item                    Size                    Notes
======================  ======================  ===============================
Lane                    51 × 93 um, 4,743 um2   2,750 um2 of cells at 58%
Lane rows               450 um long             8 × 51 + 7 × 6
Channels between lanes  6 um                    at most 12 um allowed
West column             20 um                   inputs, skid buffer, decoder,
                                                scoreboard, register file
East column             40 um                   output FIFO and registers
North and south strips  4 um                    bank port buffers
Stripe                  70 um                   east-west wires against tracks
Top                     528 × 264 um            2:1 outline
======================  ======================  ===============================

A lane of about 21,000 cells needs about 2,750 um2 of placement area, and at
58% utilization that is 2,750 / 0.58 = 4,741 um2, so 51 by 93 um. Its memory
edge holds the bank port registers and the read-modify-write unit. The resolve
datapath runs from there toward the stripe edge in bit-slice columns ordered
by channel and bit, with the coarse entries beside it. The slice placement
script puts each resolve pipeline register in its slot, and after routing each
must lie within 2 um of its slot in every lane instance. The operation, pixel
and exchange registers line the stripe, west and east edges. Lanes 0 to 7 are
placed in R0 along the north edge and lanes 8 to 15 in MX along the south
edge, so each memory edge faces its tile memory and west stays west in both
rows. Lane column c is the c-th from the west.

West to east the top has the 20 um west column, eight lanes of 51 um with
seven channels of 6 um (450 um) and the 40 um east column, 510 um in all.
North to south it has two 4 um strips, two lanes of 93 um and the 70 um
stripe, 4 + 93 + 70 + 93 + 4 = 264 um. A 2:1 outline is therefore 528 by
264 um, and the 18 um left over in width goes to the gaps between the end
lanes and the two columns. A lane of 52 by 91 um would close the outline at
520 by 260 um with no gap. The cells of the top (about 4,000 um2) fill only a
small part of the stripe and columns. Its size is set by the lanes and by the
wires in the stripe.

East-west top wires can only run in the stripe, since the lanes take M1 to M6
and M7 runs north-south. The distributor is split into eight column slices in
the stripe, one under each lane column. The west column drives one registered
broadcast bus for each lane row (about 430 bits of quad data and region
information), and each slice selects and registers the operations of its two
lanes from it. The north half of the stripe carries the bus and results of the
north row, and the south half those of the south row. At the west end the
stripe carries the two buses with the settings and control, about 1,000 wires.
Going east the resolved pixels (33 bits a lane) join them, which gives about
1,500 wires at the east end.

=====  ============================  ==============  ========  =============
Layer  Pitch                         Tracks per um   Usable    Usable per um
=====  ============================  ==============  ========  =============
M2     7 tracks per 0.27 um row      25.9            a third   8.6
M4     48 nm                         20.8            60%       12.5
M6     64 nm                         15.6            60%       9.4
=====  ============================  ==============  ========  =============

That is 30.5 usable tracks per um of stripe. At 70 um the stripe has about
2,140 usable tracks, and the busiest cut at the east end uses 1,500 of them
(70%), which we take as the ceiling for a global route without overflow. The
west end uses 47%.

The first estimate of the size was 21,000 cells a lane, 18,000 at the top
and 354,000 in all. The first synthesis (runs lane-1 and top-1) counted
28,918 cells a lane and 38,991 at the top, about 502,000 in all, and the
planned size is corrected to these figures. The growth comes from three
things and not from added function. The flow maps for delay, which buys the
1.06 GHz clock with larger and more numerous cells. ASAP7's scan flop has
only an inverted output, so every register carries an inverter beside it.
And the output FIFO holds six beats of 512 bits (3,072 flops), because the
pixels still moving toward the east edge when the hold rises must find room.

==================  ========  =======  ==========  ===============
Level               Cells     Limit    Registers   Placement area
==================  ========  =======  ==========  ===============
``rop_lane``, one   28,918    42,000   3,796       3,681 um2
``rop_top``, own    38,991    36,000   10,092      7,890 um2
All                 501,679            70,828
==================  ========  =======  ==========  ===============

The limit is the cell ceiling of each level's netlist, which sign-off allows
1.5 times over. Hold delay cells are counted apart from these figures, since
their number follows from the clock tree and the corners and not from the
RTL. A 12-lane mapping would come nearer the first estimate, but it can't
meet the rest of the specification. The tile memory has sixteen banks with
one port a lane, the floorplan has two rows of eight lanes facing the two
memory partitions, and the throughput is 16 pixels per cycle in each pass.
So ``LANES`` stays 16.

Libraries are LVT first, with SLVT allowed for up to 25% of the cells of each
level.

Clock, power and scan
---------------------

``clk`` enters at the west edge on the centre line of the stripe. A trunk runs
east to the middle of the stripe, and an H-tree feeds sixteen leaves at the
lanes' clock pins and the registers of the top, which are delayed to match
the lanes' insertion delay. Each leaf has a lane clock gate in the top, which
opens only while a pass needs the lane. That is how idle power stays below
15% of full load. Inside the lanes each pipeline stage has its own gate. The
lane gates are forced open while the core's synchronised reset is asserted
and the stage gates while the lane reset is asserted. ``hclk`` has a separate
small tree in the west column.

Lanes have M1 and M2 rails and M5 and M6 straps, with supply pins on M6. The
top adds M7 straps and an M8 and M9 mesh, fed from a bump array given as
``power.sources``. Each bump is a row of source points along the M9 straps
under a 16 um pad, with VDD and VSS bumps alternating on a 50 um grid, about
ten by five bumps over the top. The specification's 3% static IR-drop limit
is split into 0.5% for the lane and 2.5% for the top, because the drops add
and the drop inside a hardened block is a small part of the total. At about
2 W/mm2 a lane is estimated to drop about 0.2% from its M6 pins to its rails.

Full scan uses the ASAP7 ``SDFHx1``, which has only QN, so the chains invert.
The cells are swapped in by a script on the database after floorplan, and
the chains are stitched by location after global placement. Clock gates are
``ICGx1`` with the test enable on ``scan_en``. Each lane has four chains.
Each of the sixteen top chains starts on a head register of the RTL that
registers its scan input, then runs through the four chains of one lane and
a share of the registers of the top, about 3,800 flops, which is 38 us a load
at 10 ns. The head is in the RTL because the sign-off rtl check compares the
lane's scan input in functional mode, and a head added by the layout made
that input differ from the RTL. ``hclk`` registers have a chain of their own or a lockup latch.
``scan_mode`` only bypasses the reset synchronisers. ``scan_out`` is tied low
in the RTL and driven by the inserted chains.

Port budgets
------------

The top's budgets come from the specification. Inputs are driven by
``BUFx2_ASAP7_75t_L`` and outputs load 10 fF.

=====================  ===============  =========================
Ports                  Edge             Input and output delay
=====================  ===============  =========================
export, setup          west             380 ps
bank ports             north, south     330 ps
pixel output           east             425 ps
AHB-Lite               west             1.25 ns, half of ``hclk``
scan, in shift         west             3 ns
=====================  ===============  =========================

The lane budgets are derived from these. A lane budget is the top's budget for
the same signal plus what the top adds between the lane pin and the top pin.
Where a top wire joins two lanes, the two budgets must add up, so that the
output delay of the launching lane covers the wire, the capturing lane's input
delay and the clock skew between the lanes. Every budget also has a minimum
delay for hold.

======================================  ======  ======  ==================================
Ports                                   Input   Output  Basis
======================================  ======  ======  ==================================
``bank_*``                              380 ps  380 ps  330 ps plus 50 ps
``cxw_*``, ``cxe_*``, ``cxa_*``         472 ps  660 ps  0.5 and 0.7 of the period
``op_*``, ``set_*``, ``hold``, reset    120 ps          slice register 40 um away, 89 ps
``px_*``                                        370 ps  520 um of stripe, collect and offset
======================================  ======  ======  ==================================

The 50 ps on the bank ports cover the top's port buffer (a ``BUFx2`` at SS
into 10 fF takes about 50 ps) and the lane's clock offset, and they leave
943 - 380 = 563 ps inside the lane. On the exchange the launching lane has
943 - 660 = 283 ps from its clock pin to its output pin and the capturing
lane 943 - 472 = 471 ps from its input pin to its register. Together they
use 0.8 of the period, so 0.2 of it, 189 ps, is left for the wire between
the lanes, its buffers and the skew between their clocks. The stripe-side
ports follow the same rule from the top's wire estimates, which
``flow/common/wire_estimate.tcl`` times at SS on ladder models of the wires.
A column slice register 40 um from its lane on M4 reaches the lane's input
buffer 89.1 ps after its clock, so the operation, settings and hold inputs
get 120 ps, which leaves about 30 ps for the skew between the slice and the
lane. The plan's 450 um of stripe takes 273.4 ps on M4 with four ``BUFx12f``
repeaters, but the measured lane makes the top about 590 um wide, so the
budget takes 520 um: 313.0 ps of wire, 22.7 ps of setup at the collect
register and 30 ps of clock offset give 366 ps, rounded to 370 ps for
``px_data``. The exchange wire across
the stripe (170 um, unbuffered) takes 120.6 ps plus 38.5 ps of setup, inside
the 189 ps that the exchange budgets leave. Every lane output also promises
to change no earlier than 10 ps after the mean clock edge, so the inputs of a
neighbouring lane or the top can take 0 as their earliest arrival.
