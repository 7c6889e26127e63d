Interface
=========

Peppercorn-ROP is the coverage and resolve unit of one render backend. It
takes the shader export stream, merges each quad's samples into the tile
memory at the rate that the tile's density map gives the quad's region, and
reads every tile back as resolved RGBA8 pixels. This document gives what is
seen at the ports and registers of both levels, ``rop_top`` and ``rop_lane``,
closely enough to verify the block from it. The floorplan, clocking and the
reasoning behind the numbers are in the plan.

Conventions
-----------

Every stream is valid/ready. A transfer happens in a cycle in which both are
high, and a source keeps its data stable while valid is high and ready low.
A colour is RGBA8 with red in bits 7:0, green in 15:8, blue in 23:16 and
alpha in 31:24. Bit fields are given as ``[msb:lsb]``. Pixel (x, y) of a tile
has x growing east and y growing south, both 0 to 31. A quad is 2 by 2
pixels and a region 4 by 4 pixels. Pixel i of a quad lies at
(2 qx + i mod 2, 2 qy + i / 2), so pixel 0 is its north-west pixel.

Top-level ports
---------------

=====================  =====  ======  ========  ==========================================
Port                   Dir    Width   Clock     Use
=====================  =====  ======  ========  ==========================================
``clk``                in     1                 core clock, 1.06 GHz
``rst_n``              in     1                 core reset, active low, asynchronous
``ex_valid``           in     1       clk       export beat valid
``ex_ready``           out    1       clk       export beat accepted
``ex_data``            in     640     clk       export beat
``su_valid``           in     1       clk       setup packet valid
``su_ready``           out    1       clk       setup packet accepted
``su_data``            in     160     clk       setup packet
``pix_valid``          out    1       clk       output beat valid
``pix_ready``          in     1       clk       output beat accepted
``pix_data``           out    512     clk       sixteen resolved pixels
``bank_rd_en``         out    16      clk       read strobe, one per bank
``bank_rd_addr``       out    128     clk       8-bit word address per bank
``bank_rd_data``       in     2048    clk       128-bit read word per bank
``bank_wr_en``         out    16      clk       write strobe, one per bank
``bank_wr_addr``       out    128     clk       8-bit word address per bank
``bank_wr_data``       out    2048    clk       128-bit write word per bank
``bank_wr_mask``       out    64      clk       4 slot enables per bank
``hclk``               in     1                 fabric clock, 400 MHz
``hresetn``            in     1                 fabric reset, active low, asynchronous
AHB-Lite               both   54      hclk      subordinate port, see below
``scan_en``            in     1                 scan shift enable
``scan_mode``          in     1                 test mode
``scan_in``            in     16                scan chain inputs
``scan_out``           out    16                scan chain outputs
=====================  =====  ======  ========  ==========================================

Bank b uses bits ``[8b+7:8b]`` of the address buses, ``[128b+127:128b]`` of
the data buses and ``[4b+3:4b]`` of the mask. Bank b belongs to lane b.

The AHB-Lite ports are ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]`` (inputs) and
``hrdata[31:0]``, ``hreadyout``, ``hresp`` (outputs).

Export beat
~~~~~~~~~~~

A beat carries up to four quads. Quad slot k (0 to 3) has a header, four
pixel colours and sixteen coverage bits.

===================================  ==========================================
Bits                                 Field
===================================  ==========================================
``[16k+3:16k]``                      qx, quad column in the tile (0 to 15)
``[16k+7:16k+4]``                    qy, quad row in the tile (0 to 15)
``[16k+8]``                          quad valid
``[9]``                              last beat of the tile (header 0 only)
other header bits                    zero
``[64+128k+32i+31:64+128k+32i]``     colour of pixel i of quad k
``[576+16k+4i+3:576+16k+4i]``        coverage of samples 0 to 3 of pixel i
===================================  ==========================================

Quads of one beat are drawn in slot order, so where two of them touch one
pixel the later slot is merged second. A beat with the last flag ends the
tile after its quads. A beat with no valid quad and the last flag ends a tile
on its own, and an empty tile is such a beat alone.

The producer should pack each beat from one aligned span of 8 by 2 pixels,
which is quad slot k at qx = 4m + k for one m and one qy. Such a beat always
issues in one cycle. Any other beat is still handled correctly, over as
many cycles as its lane collisions need.

Setup packet
~~~~~~~~~~~~

=================  ===============================================================
Bits               Field
=================  ===============================================================
``[2r+1:2r]``      rate code of region r = 8 ry + rx, region (rx, ry) = (x / 4, y / 4)
``[143:128]``      tile number, reported back in the ``LAST_TILE`` register
``[159:144]``      zero
=================  ===============================================================

======  ========  =======================  ==============================
Code    Rate      Samples kept per pixel   Where they are kept
======  ========  =======================  ==============================
0       4x        4                        bank, one word per pixel
1       2x        2                        bank, half a word per pixel
2       1x        1                        bank, one slot per pixel
3       coarse    one per quad             flops in the lanes
======  ========  =======================  ==============================

Each tile needs one setup packet, accepted before its first export beat.

Output beat
~~~~~~~~~~~

The resolve pass walks the tile in 64 spans of 8 by 2 pixels in raster order,
span (sx, sy) with sx from 0 to 3 and sy from 0 to 15, and sends one beat a
span. Slot j of ``pix_data``, bits ``[32j+31:32j]``, holds pixel
(8 sx + j mod 8, 2 sy + j / 8). Beats of one tile leave in span order, and
tiles leave in the order of their setup packets.

Coverage and merging
--------------------

Every stored sample stands for k input samples of the quad (k is 1 at 4x,
2 at 2x, 4 at 1x and 16 for a coarse entry). When n of those k samples are
covered, each channel of the stored sample becomes

    new = (old (k - n) + colour n + k / 2) / k,

rounded down, which is a coverage-weighted blend. A fully covered stored
sample therefore takes the new colour, an uncovered one keeps its value, and
a partly covered one at a low rate moves part of the way. The colour is the
pixel's own, except for coarse entries and seam samples, which take the
quad's pixel 0 colour.

=========  ==========================================  ==================
Rate       Stored sample s is fed by input samples     k
=========  ==========================================  ==================
4x         s                                           1
2x         2 s and 2 s + 1                             2
1x         0, 1, 2 and 3                               4
coarse     all sixteen samples of the quad             16
=========  ==========================================  ==================

Merging is ordered. Each merge sees the result of every earlier merge into the
same stored sample, whatever the distance between them.

The first merge into a pixel or coarse entry in a tile blends into the clear
colour of the ``CLEAR`` register in place of the stored value, and writes
every stored sample of the pixel. So nothing of an earlier tile survives. A
pixel or entry that no quad reaches in a tile resolves to the clear colour.

Tile memory layout
------------------

Pixel (x, y) belongs to lane column c = fold(x mod 16) and lane row
r = y mod 2, where fold(u) = u for u < 8 and 15 - u otherwise. Its lane is
c + 8 r, so lanes 0 to 7 hold even rows and lanes 8 to 15 odd rows.

At the start of each tile the regions are ordered by rate (all 4x regions in
index order, then 2x, then 1x) and each gets a base slot, counted in 32-bit
slots of one lane's bank:

    base = 8 (4x regions before it) for 4x,
    8 N4 + 4 (2x regions before it) for 2x,
    8 N4 + 4 N2 + 2 (1x regions before it) for 1x,

where N4 and N2 are the tile's numbers of 4x and 2x regions. A lane holds two
pixels of each region that it touches, one column and two rows. The pixel
with ((y mod 4) / 2) = p keeps its samples in slots base + p stride to
base + p stride + stride - 1, where stride is the samples per pixel. Slot t is
word t / 4, bits ``[32 (t mod 4) + 31 : 32 (t mod 4)]``. All sixteen banks use
the same bases. A tile needs at most 128 words.

Coarse entries and seams
------------------------

Each lane keeps 32 coarse entries, one for each quad with a pixel in one of
its four columns and a quad row qy with qy mod 2 equal to the lane row. A
quad's entry is held twice, in both lanes of its two pixel columns. A quad in
a coarse region writes only its entry.

A seam quad is a quad in a non-coarse region with at least one of its eight
neighbour quads in a coarse region. Besides its pixels it writes a seam
sample into its own entry, which is the coarse merge of its pixel 0 colour
with all sixteen of its coverage bits. The seam write issues in the cycle
after the quad's pixels, and that costs one cycle unless the lanes that it
needs are free.

Resolve
-------

Each output pixel is a four-tap sum per channel, (sum of w_i t_i + 128) / 256,
rounded down, with 9-bit weights that sum to 256.

=========  ==================================================  ============
Rate       Taps t0 to t3                                       Weights
=========  ==================================================  ============
4x         samples 0 to 3 of the pixel                         4x set
2x         samples 0 and 1 of the pixel, then two zero taps    2x set
1x         the pixel's sample, then three zero taps            256, 0, 0, 0
coarse     entries of the own quad, the horizontal neighbour,  coarse set
           the vertical neighbour and the diagonal neighbour
=========  ==================================================  ============

For a coarse pixel at the west column of its quad the horizontal neighbour
is the quad to the west, else the one to the east. For a pixel in the quad's
north row the vertical neighbour is the quad to the north, else the one to
the south. The diagonal neighbour is the quad across both. A tap whose quad
lies outside the tile uses the pixel's own quad entry. The neighbours of a
coarse quad are coarse or seam quads, so every tap has an entry, and an entry
not written in the tile gives the clear colour.

Flow control and passes
-----------------------

A tile is handled in two passes. Its sample pass accepts export beats until
the beat with the last flag. Its resolve pass then sends the 64 output beats.
The next tile's sample pass starts once every resolve pixel has left the
lanes and the output FIFO is empty, and the resolve pass starts once every
write of the sample pass has reached the banks and the coarse entries.
``ex_ready`` and ``su_ready`` come straight from registers.

The region table holds two tiles. A setup packet is taken once the map
decoder is idle and the next half of the region table is free, which includes
during the other tile's passes, and is decoded in the background. A decode
takes nine cycles. Export beats wait (``ex_ready`` low) until their tile's setup
packet is decoded and the previous tile's resolve pass has drained.

A PIXEL merge writes every slot of its pixel, covered or not, so a word in
flight always carries the pixel's whole newest value. The forward bit of a
COARSE operation refers to the previous clock cycle, which is the previous
operation cycle at the lane because ``hold`` stays low through the sample
pass. The resolve pass starts only when the scoreboard is empty and no seam
write of the tile is still waiting to issue.

``pix_ready`` may fall in any cycle for any time. The output FIFO raises the
lanes' hold as soon as it holds a pixel that is not leaving in the same
cycle, and drops it only when it is empty. No beat is lost or repeated. For a
beat whose bank reads were issued with the FIFO empty and that sees
``pix_ready`` high until it leaves, at most 10 cycles pass between the cycle
in which its read data is at the lane ports and the cycle in which it is
presented on ``pix_data``.

Register file
-------------

The register file is an AHB-Lite subordinate with 32-bit registers at
word addresses. ``hsize`` is ignored and every access reads or writes the
whole aligned word. An unmapped address reads zero and ignores writes.
``hresp`` is always OKAY. Accesses complete with no wait state, except after
a fabric reset (see below).

==========  =============  ======  ============  ===============================================
Offset      Name           Access  Reset         Fields
==========  =============  ======  ============  ===============================================
0x000       CTRL           RW      0x00000001    [0] ENABLE: start new tiles, [31:1] read zero
0x008       CLEAR          RW      0x00000000    clear colour, RGBA8
0x010       W4X_LO         RW      0x00400040    staged 4x weights: [8:0] w0, [24:16] w1
0x014       W4X_HI         RW      0x00400040    [8:0] w2, [24:16] w3
0x018       W2X_LO         RW      0x00800080    staged 2x weights w0, w1
0x01C       W2X_HI         RW      0x00000000    staged 2x weights w2, w3
0x020       WCO_LO         RW      0x00300090    staged coarse weights w0 = 144, w1 = 48
0x024       WCO_HI         RW      0x00100030    staged coarse weights w2 = 48, w3 = 16
0x028       COMMIT         W       0             [0] 4x, [1] 2x, [2] coarse; reads zero
0x02C       ERROR          RW1C    0             [0] 4x, [1] 2x, [2] coarse set refused
0x030-044   ACTIVE         R       as staged     committed sets, same layout as 0x010-024
0x048       TILES          R       0             tiles resolved since the core's reset
0x04C       LAST_TILE      R       0             [15:0] tile number of the last resolved tile
0x050       STATUS         R       0             [0] settings transfer pending, [1] core ready
==========  =============  ======  ============  ===============================================

A tile counts in TILES and LAST_TILE once its 64th output beat has been
accepted. STATUS [1], core ready, is 0 from a core reset until a settings
group has been loaded into the lanes.

Weight bits 15:9 and 31:25 read zero. A write to COMMIT checks each selected
set on its own. A set is accepted when its weights sum to exactly 256, and a
2x set must also have w2 = w3 = 0. An accepted set is copied to ACTIVE. A
refused set sets its ERROR bit and ACTIVE keeps the old set. The 1x set is
fixed at 256, 0, 0, 0.

The settings are CTRL, CLEAR and the three active sets. Every write to CTRL
or CLEAR, and every commit that accepts a set, sends the whole group to the
core through a request and acknowledge handshake, even when no value
changes, and a group written while a transfer is pending is sent after it. The core applies the group it last received at the start of the
next tile, or at once when no tile is in progress, so one tile never sees a
mix of old and new settings. With ENABLE low the core starts no new tile. A
tile already started runs to the end of its resolve pass, its export beats
are still accepted, and setup packets are still taken while a half of the
region table is free. TILES and LAST_TILE are sent
back the same way and lag the core by a few fabric cycles. The core sends
them again whenever it receives a settings group, so after a fabric reset
they show the core's counts once more.

The core's request for the settings is a level held until a group has
arrived, so a second core reset before the first group arrives loses
nothing. After a core reset the core takes only a group that the register
file sent after the reset ended, and drops one sent earlier. The core takes no new group while it is still sending the last one
to the lanes. After a fabric reset the register file starts its first
transfer only once it has seen the acknowledge of any transfer cut short by
the reset fall.

Resets
------

Each reset pin is asynchronous at the pin and synchronised into its own
domain, after which every register has a synchronous reset. Each reset pin
must be held low for at least two cycles of its own clock. A shorter pulse
may be ignored. Both clocks must run while their resets are asserted. At
power-up ``hresetn`` must be low for at least three ``hclk`` cycles before
``rst_n`` is released, or the core can take the power-up state of the
settings handshake as a group.

**Core reset alone** (``rst_n`` low, ``hresetn`` high). The tile in
progress is dropped, along with any output beat not yet accepted. Setup
packets already accepted are dropped as well, so the producer starts again
with a setup packet. During the
reset ``ex_ready``, ``su_ready``, ``pix_valid``, ``bank_rd_en`` and
``bank_wr_en`` are low, from at most eight core cycles after ``rst_n`` falls,
since the pin first passes a synchroniser. After it the core asks the register file for the
settings and keeps ``ex_ready`` and ``su_ready`` low until they have arrived
and reached the lanes, so the first tile after a core reset already uses the
settings committed by the end of the reset. The register file keeps its
contents and keeps answering AHB accesses throughout. TILES and LAST_TILE
restart from zero.

**Fabric reset alone** (``hresetn`` low, ``rst_n`` high). Every register
returns to its reset value and ERROR clears. The register file then sends the
reset values to the core once, which applies them from the next tile. The
core keeps working on its tiles throughout. The registers that hold a
settings transfer are not reset and only change when no transfer is pending,
so a fabric reset during a transfer can't make the core capture a mix of old
and new bits. The AHB address-phase registers are not reset, so a transfer
addressed to the block is captured even while the synchronised reset is
active. ``hreadyout`` stays low in that transfer's data phase until the reset
has ended, and the transfer is then performed. Outside such a data phase
``hreadyout`` is high, during reset too.

Requests that meet
------------------

================================================  =========================================================
Case                                              Outcome
================================================  =========================================================
Bank read during a write to the same word         A read may return the word from before or after a write
                                                  to it in the read's address cycle. The lane forwards the
                                                  newer data either way, so merges stay ordered.
Overdraw of one pixel in consecutive beats        Both merges apply in beat order at full rate.
Two quads of one beat on one pixel                Merged in slot order, over two cycles.
Back-to-back coarse or seam writes to one entry   Both apply in order. The second takes the first's result
                                                  from the lane's forwarding path, with no stall.
Weight commit racing a tile boundary              The order is free. The tile uses either the old or the new
                                                  group in full, and every later tile the new one.
Setup packet during a pass                        Taken once the map decoder is idle and the next half of
                                                  the region table is free, and used by the next tile. With
                                                  both halves in use ``su_ready`` stays low.
Export beat before its setup packet               Waits with ``ex_ready`` low.
Access in the first cycle after a core reset      ``ex_ready`` and ``su_ready`` are low until the settings
                                                  have been reloaded, then the beat or packet is accepted.
Access in the first cycle after a fabric reset    The transfer is captured, waits with ``hreadyout`` low,
                                                  and completes with OKAY once the reset has ended.
================================================  =========================================================

Lane ports
----------

``rop_lane`` is one hardened lane. All its ports are on ``clk``, which at the
top comes from the lane's clock gate.

==================  =====  ======  =========================================
Port                Dir    Width   Use
==================  =====  ======  =========================================
``clk``             in     1       gated core clock
``rst_n``           in     1       synchronous reset, active low
``hold``            in     1       resolve stall, the same in every lane
``op_valid``        in     1       operation valid
``op_data``         in     56      operation
``set_valid``       in     1       settings word valid
``set_data``        in     38      settings word
``px_valid``        out    1       resolved pixel valid
``px_data``         out    32      resolved pixel, RGBA8
``bank_rd_en``      out    1       read strobe
``bank_rd_addr``    out    8       read word address
``bank_rd_data``    in     128     read word, two cycles after the address
``bank_wr_en``      out    1       write strobe
``bank_wr_addr``    out    8       write word address
``bank_wr_data``    out    128     write word
``bank_wr_mask``    out    4       slot write enables
``cxw_in``          in     64      entries read by the west neighbour
``cxw_out``         out    64      own entries, to the west neighbour
``cxe_in``          in     64      entries read by the east neighbour
``cxe_out``         out    64      own entries, to the east neighbour
``cxa_in``          in     192     entries read by the lanes across: [63:0] across-west,
                                   [127:64] across, [191:128] across-east
``cxa_out``         out    64      own entries, to the lanes across
``scan_en``         in     1       scan shift enable
``scan_mode``       in     1       test mode
``scan_in``         in     4       scan chain inputs
``scan_out``        out    4       scan chain outputs
==================  =====  ======  =========================================

An exchange word holds the entry read into slot 0 in bits 31:0 and slot 1 in
bits 63:32. Its value is the entry, or the clear colour for an entry not
written in the tile. West and east are compass directions in both lane rows.
At the ends of a row the top ties the missing inputs to zero, and no
operation selects them.

Operations
~~~~~~~~~~

An operation is taken in a cycle with ``op_valid`` high and ``hold`` low. The
lane takes one in every such cycle and never stalls the sample pass.
``op_data[1:0]`` gives its type.

==========  ====  ===================================================================
Type        Code  Fields
==========  ====  ===================================================================
TILE        0     none: clears the written bits of every pixel and entry
PIXEL       1     [33:2] colour, [37:34] coverage of samples 0 to 3, [39:38] rate
                  (0 to 2), [47:40] word address, [49:48] first slot, [55:50] pixel
                  index
COARSE      2     [33:2] colour, [38:34] covered count n (0 to 16), [43:39] entry,
                  [44] forward
RESOLVE     3     [3:2] rate, [11:4] word address, [13:12] first slot, [19:14] pixel
                  index, [24:20] entry read into exchange slot 0, [29:25] entry read
                  into slot 1, [33+4i:30+4i] source of tap i. For a coarse pixel the
                  address, slot and pixel index are free
==========  ====  ===================================================================

The pixel index of (x, y) is 4 (y / 2) + x / 8 and the entry index of quad
(qx, qy) is 4 (qy / 2) + qx / 4, both as the lane sees them. A COARSE
operation with the forward bit set merges into the result of the COARSE
operation that the lane took in the previous cycle, which wrote the same
entry, in place of the stored value. The top sets the bit from its
scoreboard.

A tap source is a 3-bit port code and a half select in bit 3. The codes are
0 own reads, 1 west, 2 east, 3 across-west, 4 across, 5 across-east. Half 0
is exchange slot 0. For 4x, 2x and 1x pixels the tap sources are unused, and
a pixel not written in the tile resolves every tap from the clear colour.

All lanes have the same pipeline. Given the same ``hold`` and the same cycles
of taken operations, every lane presents its bank reads and its resolved
pixels in the same cycles, whatever the rates and data. The top relies on
this and sends the resolve operations of one span to all sixteen lanes in
one cycle.

=================================================  ===============================
Event, for an operation taken in cycle t            Cycle
=================================================  ===============================
PIXEL: bank read presented                          t + 2
PIXEL: bank write presented                         at most t + 6
COARSE: entry written, seen by an operation taken   t + 2 and later
RESOLVE: bank read presented                        t + 2
RESOLVE: ``px_valid`` with no hold                  t + 9
TILE: written bits cleared for operations taken     t + 1 and later
=================================================  ===============================

``hold`` reaches every lane from its own copy of one register, so all lanes
see it in the same cycle. It rises only in the resolve pass, never while a
PIXEL or COARSE operation is in flight. In a cycle with ``hold`` high the lane takes no
operation and loads no new bank read, so its last read before a hold is
presented in the first cycle of the hold. Its resolve pipeline stops one
cycle later, so ``px_valid`` can be high in cycle c only if ``hold`` was low
in cycle c - 2. Read data still returning is kept behind the read capture
register in a two-entry skid buffer, and the pipeline empties it first when
it moves again. The top sends no operation in the first two cycles after
``hold`` falls, so by the time a lane loads a new read its skid buffer is
empty, and every lane restarts in the same cycle whatever its rates.

Settings words
~~~~~~~~~~~~~~

A settings word is taken when ``set_valid`` is high and applies from the next
cycle. The top sends them only while the lane holds no operation.

============  ===============================================================
``[1:0]``     Payload in ``[37:2]``
============  ===============================================================
0             4x weights: [10:2] w0, [19:11] w1, [28:20] w2, [37:29] w3
1             2x weights, same layout
2             coarse weights, same layout
3             clear colour in [33:2]
============  ===============================================================

After a lane reset the lane uses the reset values of the register file.
