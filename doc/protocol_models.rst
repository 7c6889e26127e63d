Protocol models
===============

Three parts of the block read shared state and write it back some cycles
later, or pass a group of bits between clock domains: the lane's sample
read-modify-write, the top's hazard scoreboard with the lanes' coarse entries,
and the settings transfer from the register file to the core. Each has a
small Murphi model in ``model/murphi/`` that rumur checks exhaustively, at the
smallest size at which requests still collide. The two pipeline models follow
the RTL cycle by cycle (``rop_lane_sample``, ``rop_lane_coarse``,
``rop_scoreboard``, ``rop_issue``) with their tables and only the stalls and
bypasses that the interface states. The settings model works at the level of
messages, and a message that a state does not expect is an error.

``make model`` (``mk/model.mk``) runs outside CI. It generates each verifier
with ``rumur --threads 2``, compiles it with ``cc -O2 -mcx16`` and runs it with
a limit of five minutes. A model fails on any assertion, invariant, deadlock
or liveness error and on the time limit. The target then applies each seeded
fault of the table below to a copy of its model and requires the verifier to
report it, so every check has been seen to fail.

Data in the two pipeline models is one bit. A write either sets the bit (SET)
or inverts it (FLIP). SET after FLIP and FLIP after SET leave different values,
and FLIP depends on the old value, so a lost, repeated or reordered write or a
stale old value always shows in some path. The clear colour is 0, and data
left by an earlier tile is 1. Beside the hardware each model keeps a
sequential model, which applies the same operations one at a time in the
order in which they were taken.

Sample read-modify-write
------------------------

``lane_merge.m`` models one lane's PIXEL operations against its bank. An
operation taken in cycle t moves through these stages.

=====  =========  ==============================================================
Cycle  Stage      Action
=====  =========  ==============================================================
t+1    issue      Written bit of the pixel read and set. TILE clears every bit.
t+2    address    Bank read presented. The memory returns the word as it was
                  before any write presented in this cycle.
t+3    access
t+4    arrive     Read data at the port. Each slot is compared with the write
                  presented now and the two before it (history 1 and 2), and
                  slots that the operation ahead will write are marked newest.
t+5    merge      Old slot value: clear colour on a first write, else the write
                  of the operation ahead, else the forwarded write, else the
                  read data. Covered slots blend, the others keep the old value.
t+6    write      Every slot of the pixel written.
=====  =========  ==============================================================

The model has two word addresses with two slots each and runs two layouts
from separate start states. In the first, pixel 0 fills word 0 and pixel 1
takes slot 0 of word 1, so writes to one word are compared against the other
and a two-slot pixel can be partly covered. Slot 1 of word 1 belongs to a
pixel outside the model and must keep its old data. In the second layout the
two pixels share word 1, one slot each, so every compare is per slot. Both
layouts start in the middle of a tile with every word holding 1 and every
written bit set. Each cycle the lane takes no operation, a TILE, or a PIXEL
on either pixel.

It checks in every state that each word in the bank equals the sequential
model once its write has landed, that the write presented in the current
cycle equals the sequential model's value, and that the written bits agree
whenever the pipeline is empty.

What we decided:

- Coverage and SET or FLIP are chosen when the operation reaches the merge
  rather than when it is taken. Nothing reads them earlier, so the behaviour
  is the same and fewer states are stored.
- History entries that no later arrive stage will compare are cleared, and
  their data is cleared when no such stage holds the same word. A compare
  that read cleared data would be reported as an error, so this hides no
  fault.
- Every merge writes all slots of its pixel, as the RTL does. Forwarding must
  therefore be right for uncovered slots too, because they are written back
  with the old value.

The model leaves out the resolve pass (hold, skid buffer, RESOLVE reads), the
arithmetic of the blend and the rates, lane reset, and the top. A third pixel
(pixel 0 in word 0 and two pixels sharing word 1 in one layout) was cut,
because that run had passed 12.7 million states at 590 s when it was
stopped.

Coarse writes and the scoreboard
--------------------------------

``coarse_scoreboard.m`` models the top's issue of coarse and seam writes for
one lane column pair, the scoreboard, two cycles of transit (issue register
and column slice) and both owner lanes, each with two coarse entries. The two
lanes of a column pair hold the same entries and take the same operations in
the same cycles.

Each cycle the top takes a beat with no quad, a pixel quad, a coarse quad
(its write issues now) or a seam quad (its pixels issue now and its seam
write in the next cycle, ahead of the next beat), and any beat may be the
last of the tile. The scoreboard is a shift register of eight rows, one a
cycle, as in the RTL. A write looks up the row of the previous cycle and gets
the forward bit on a hit to its entry. A lane reads the entry and its written
bit in the cycle after it takes the operation, sets the written bit there,
and merges and writes one cycle later. With the forward bit it merges into
its last merged value in place of what it read. After the last beat, the
resolve pass starts once the scoreboard is empty and no seam write is
waiting. A RESOLVE operation then reads both entries in both lanes, and the
next tile starts with a TILE operation once that read has left the lanes.

It checks that both copies of each entry are always equal, that they equal
the sequential model whenever no write or TILE to the entry is in flight,
that every RESOLVE read returns the sequential model's value, that no write is
applied twice or lost (a count per lane and entry), that the scoreboard holds
each write until both lanes have written it, that the pass change never
happens with a write in flight, and that no state deadlocks.

What we decided:

- The forward bit means a write to the same entry in the previous clock
  cycle, not in the previous cycle that issued something. A write two or more
  cycles later needs no bit and no stall, because the lane has written the
  entry by the time it reads.
- The forward bit takes precedence over the written bit. The written bit is
  set in the read cycle, because TILE clears the bits in its own read cycle,
  so a write taken just before a TILE can't mark its entry written in the
  new tile.
- The scoreboard needs at least transit plus two rows (four). The RTL keeps
  eight, which only delays the pass change.
- The forward bit relies on a fixed two cycles from issue to the lane, so
  ``hold`` must stay low through the sample pass. It does, because the sample
  pass starts only after the output FIFO has drained and the top's stall has
  ended.
- The empty flag alone does not gate the pass change. A seam write of the
  last beat is issued one cycle after that beat, so the gate must also see
  that no seam write is waiting. The RTL counts a beat as issued only when its
  seam items have gone.

The model leaves out pixel data, the other lane pairs and the four quads of a
beat (one write per cycle reaches a column pair), beats that break the span
packing, hold, and the exchange reads of the neighbour lanes.

Settings transfer
-----------------

``settings_transfer.m`` models the four-phase handshake of the settings
group. The register file loads its holding register and raises the request
only when no transfer is pending and a group is waiting (a commit, the reset
values after its own reset, or a resend request from the core). The core
captures the holding register when it sees the request and is not sending
settings words, raises the acknowledge and drops its resend request. The
register file drops the request when it sees the acknowledge, and the core
drops the acknowledge when it sees the request fall. At a tile start the core
sends the group it last received to the lanes, one word at a time (two words
in the model). Each side sees the other's signals through its synchroniser,
modelled as a copy that catches up at any later time and may skip a pulse.

Either reset may come at any time. A fabric reset returns the group to its
reset values and marks them to be sent, and drops the request. Until its
copies of the acknowledge and the resend request have settled, the register
file ignores them. The holding register is not reset. A core reset drops the
acknowledge, raises the resend request, returns the core's group and the
lanes' words to the reset values and holds the core not ready until a group
has reached the lanes.

After a core reset the core is settling. It acknowledges and drops every
transfer that it captures while settling and keeps its resend request high,
so the register file sends its group again. Settling ends only once a request
that was up when the reset ended has been captured and dropped, or has fallen
and the core has seen it low. After that the core takes the next transfer as
received.

It checks that the core never captures the holding register while it may be
changing, that the group the core takes after a core reset was loaded into
the holding register after that reset, that the lanes never hold words of
two groups between tiles, that no acknowledge or request edge arrives in a
state that does not expect it, that both sides hold the same group whenever
the handshake is quiet, and (liveness) that from every state the handshake
can settle with the core ready.

What we decided:

- After a fabric reset the register file sends nothing until the core has
  seen the request fall and until its own copy of the acknowledge has settled
  and is low. In the RTL this is ``GUARD_CYCLES`` (7 ``hclk`` cycles after the
  synchronised reset) together with an acknowledge synchroniser that is not
  reset. A request withdrawn before the core captured it is normal, and the
  core ignores it.
- The core captures no group while it sends settings words
  (``capture_allow`` in the RTL).
- The resend request is a level, and the register file sends whenever it is
  high and no transfer is pending, so a second core reset before the first
  resend can't be lost.
- In the RTL settling is ``SETTLE_CYCLES`` (7 ``clk`` cycles after the core
  reset). A request that was up when the reset ended is captured within four
  ``clk`` edges whatever the two clock periods (two synchroniser stages, one
  edge for a metastable first stage and the capture edge). The model has no
  cycles, so it lets settling end at any time after that request has been
  captured or has gone, and never before. Any later request comes from a
  transfer loaded after the reset ended.

The model leaves out cycle timing, the contents of the group (three values),
the status path back to the register file and the AHB side.

Results
-------

The figures come from one ``make model`` run with two threads (model-2).

==================  ==========  ===========  ======  ========
Model               States      Rules fired  Time    Result
==================  ==========  ===========  ======  ========
lane_merge          1,761,536   17,247,744   103 s   no error
coarse_scoreboard   1,662,659   10,640,753   66 s    no error
settings_transfer   6,122       37,012       < 1 s   no error
==================  ==========  ===========  ======  ========

The times are the verifiers' own. The whole target, with the ten seeded
faults, took 3 min 24 s. Separate runs of the two lane layouts gave 1,466,016
and 295,520 states.

The check on the group taken after a core reset fails on the settings model
as it was before settling was added. A copy of that model with only the check
added, run once with one thread, gave the same counterexample as the settle
fault below, in which the core takes the group that the register file loaded
before the core reset. This is the fault that ``SETTLE_CYCLES`` removes from
the RTL. With settling, none of the three models found a fault in the RTL or
the interface.

Seeded faults and counterexamples
---------------------------------

Each fault is a one-line edit of a copy of its model, and each was reported.

=========================  ==============================================  =================================================
Fault                      Edit                                            Reported as
=========================  ==============================================  =================================================
lane_merge.history         one history entry in place of two               write does not match the sequential model
lane_merge.newest          no bypass from the operation ahead              write does not match the sequential model
coarse_scoreboard.rows     three scoreboard rows                           scoreboard lets a write go before the lanes
coarse_scoreboard.seam     pass change gated by the empty flag alone       pass change with a write in flight
coarse_scoreboard.forward  no forward bit                                  entry does not match the sequential model
settings_transfer.guard    reset ends before the core sees the request     core captures a holding register in change
settings_transfer.recover  register file idle straight after its reset     acknowledge while idle
settings_transfer.load     capture allowed while settings words go out     lanes hold a mix of two groups
settings_transfer.holding  fabric reset loads the holding register         core captures a holding register in change
settings_transfer.settle   core accepts while settling                     core accepts a group loaded before its reset
=========================  ==============================================  =================================================

The counterexamples below are the shortest ones, from runs with one thread.
They are the cases that the testbench must replay. Lane cycles count from the
first operation taken, and the lane model starts with every pixel written.

- lane_merge.history: PIXEL on pixel 0 in cycles 1 and 5, both inverting slot
  1. The second reads in cycle 7, when the first's write is presented, so the
  memory returns the old word and only history 2 holds the newer one.
- lane_merge.newest: PIXEL on pixel 0 in cycles 1 and 2, both inverting slot
  1. The second merges in cycle 7, while the first's write is presented.
- coarse_scoreboard.rows: one coarse quad, then three cycles without a beat.
- coarse_scoreboard.seam: a last beat holding one seam quad. Its seam write
  goes out in the next cycle, while the scoreboard is still empty.
- coarse_scoreboard.forward: coarse quads on one position in consecutive
  beats, the first setting and the second inverting, then four cycles without
  a beat.
- settings_transfer.guard: send, the core sees the request, fabric reset,
  the reset ends before the core has seen the request fall, send again, and
  the core captures on the old request edge.
- settings_transfer.recover: send, the core sees the request, fabric reset,
  the core captures and acknowledges, sees the request fall, the reset ends,
  and the register file sees the old acknowledge while idle.
- settings_transfer.load: the reset values received, group 1 committed and
  sent, tile start, first settings word, the core captures group 1, second
  settings word.
- settings_transfer.holding: commit group 1, send, the core sees the
  request, a fabric reset loads the reset values into the holding register,
  and the core captures.
- settings_transfer.settle: the reset values sent, core reset, the core sees
  the request and takes the group that was loaded before the reset as
  received.

The bench replays each of them as a directed sequence checked against the
reference model: the two lane_merge cases at 4x, 2x and 1x in
test=forwarding, the three coarse_scoreboard cases in test=seams, guard,
recover and holding as eight fabric resets across a settings transfer in
test=resets, and load as a commit swept across a tile's settings load in
test=registers. All pass on the RTL of commit 531209e. The settle case ends
with the register file's own group in the core, so the bench sees it only
when a commit falls between the send and the end of the core reset, as in
test=reset_settings.
