Design review
=============

Before any design work the plan was reviewed by readers who had no part in it
and were given only the specification and the plan. They worked concrete
cases through it step by step, recomputed its sizes and budgets, and reported
only the faults that they could show with a failing case. Each fault was then
fixed in the plan and the Interface, or accepted with its reason. A second
reading of the plan found R1 to R6. Later changes to the architecture get the
same review, and their findings are added here. Each state names the run,
from the project's table of runs, that showed it.

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 5 34 8 31 16 6

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - D1
     - Quads at qx = 2, 3, 4 and 5 fall in column pairs 2, 3, 3 and 2, and a
       2 by 2 block of quads always collides, so most beat alignments take
       two cycles (8 pixels per cycle). The sample figure counted only beats
       without collisions and hid this.
     - serious
     - The producer packs each beat from one aligned 8 by 2 span (slot k at
       qx = 4m + k), which always issues in one cycle. Other beats stay
       correct but slower, and the figure counts every beat.
     - test=workload (sample figure), test=random (collisions, data checked)
     - passes (bench-2)
   * - D2
     - A coarse quad drawn in two consecutive beats hit its own scoreboard
       entry, held for eight cycles, and the whole stream waited for it.
     - serious
     - A lane reads, merges and writes an entry within two cycles of taking
       the operation, and the scoreboard holds the entry only until that
       write. R1 later removed the remaining stall.
     - test=seams (repeated coarse and seam quads on one position, cycle
       count)
     - passes (bench-2)
   * - D3
     - With one written bit per pixel, a 4x pixel covered only on sample 0
       in tile N+1 resolved from one new sample and three samples of tile N.
     - serious
     - The first write to a pixel in a tile blends into the clear colour and
       writes all slots of the pixel.
     - test=edges (partly covered pixels after a tile of another colour, at
       each rate)
     - passes (bench-2)
   * - D4
     - After four single-cycle dips of ``pix_ready``, four beats stayed in
       the output FIFO and every later pixel of the pass took 11 cycles. A
       lane skid buffer added two more after a hold.
     - serious
     - Hold rises as soon as the FIFO holds a pixel that is not leaving and
       falls only when it is empty. Lanes restart reads only with empty skid
       buffers. The bound is stated for pixels read with the FIFO empty and
       ``pix_ready`` high.
     - test=workload (latency figure), test=backpressure (bound asserted
       once the FIFO has drained)
     - passes, latency 7 (bench-2)
   * - D5
     - With a fold period of 12, span x = 0 to 7 maps to lane columns 0, 1,
       2, 3, 4, 5, 5, 4. Some lanes then hold 96 pixels and 48 entries, and
       the output beat is no longer 512 bits.
     - serious
     - The plan defines 16 lanes only. If the first synthesis puts 16 lanes
       more than a third over size, a 12-lane mapping is specified and
       reviewed before the RTL changes.
     - first synthesis cell count
     - run: 501,679 cells, LANES stays 16 (runs, first synthesis)
   * - D6
     - With ``clk`` running and ``rst_n`` low, no pass needed the lanes, so
       the lane and stage clock gates stayed closed. The lanes saw no edge
       during reset and their valid bits stayed unknown.
     - serious
     - Every clock gate of a domain is forced open while its synchronised
       reset is asserted, and the reset lasts long enough to cross the reset
       distribution registers.
     - four-state reset simulation, test=resets (core reset in mid-pass with
       ``pix_ready`` low)
     - passes (checks-1, bench-2)
   * - D7
     - Settings crossed with a toggle. After an even number of writes a core
       reset alone restored the default weights in the core, while the
       register file still read back the programmed ones.
     - serious
     - After a core reset the core requests all settings again, and after a
       fabric reset the register file sends its reset values once.
     - test=resets (each reset alone after one and after two writes, pixels
       checked)
     - passes (bench-2)
   * - D8
     - A weight set takes two AHB writes, and each half-written set fails
       the sum check, so with the check on every write no set could change.
     - serious
     - Staging registers and a commit register. The check runs at commit
       (sum 256, 2x with w2 = w3 = 0, 1x fixed), and the set crosses as one
       group at a tile boundary.
     - test=registers (refused sets, commit racing a tile)
     - passes (bench-2)
   * - D9
     - With ``pix_ready`` low over the last span of tile N, the next sample
       pass started with nine beats in flight. A full FIFO dropped them, or
       writes of tile N+1 overtook reads of tile N and cleared its written
       bits.
     - serious
     - A pass change waits until all lane pipelines and skid buffers are
       empty and the FIFO has drained, counting the cycles under hold.
     - test=backpressure (``pix_ready`` low over the last span, next tile
       right behind)
     - passes (bench-2)
   * - D10
     - Operations of 97 bits for each lane, issued from the west, needed
       about 1,700 wires at the cut by lane column 1 against about 1,640
       usable tracks in a 60 um stripe.
     - serious
     - One broadcast bus of quad data for each lane row (about 430 bits),
       eight distributor slices under the lane columns, weight sets loaded
       into the lanes at tile boundaries, and a stripe of about 70 um (plan,
       Floorplan).
     - top global route overflow, with its congestion map
     - 0 overflow in top-3's global route on the lane's routed outline; one hot spot of 158% of the tracks on the congestion map at the stripe's west end (runs/top-clock-tree.rst)
   * - D11
     - Four aligned seam quads take two cycles, but the figure subtracted a
       cycle for each seam quad, so it could go negative.
     - minor
     - Subtract only the cycles in which nothing but seam writes issued, and
       assert that they never outnumber the seam quads.
     - test=workload (seam-heavy tiles)
     - passes (bench-2)
   * - D12
     - Each lane reserves bank space for all 64 regions while it holds
       pixels of only 32, twice the minimum.
     - minor
     - None. 128 of the 256 words are enough, and one set of bases serves
       all sixteen lanes.
     - test=edges (all-4x tile, bank addresses against the model)
     - passes (bench-2)
   * - D13
     - An empty tile had no beat to end it.
     - minor
     - A beat with no valid quad and the last flag ends a tile.
     - test=edges (empty tile between two full ones)
     - passes (bench-2)
   * - D14
     - An AHB access in the first cycle after ``hresetn`` rose could be
       dropped while the synchronised reset was still active.
     - minor
     - A transfer captured while the synchronised reset is active waits
       with ``hreadyout`` low until the reset ends, and is then performed
       (R2). Outside such a data phase ``hreadyout`` stays high, as AHB-Lite
       asks during reset.
     - test=resets (access in the first cycle after each reset)
     - passes (bench-2)
   * - D15
     - With 40% of the period in and 40% out on the lane exchange ports,
       nothing was left for the wire between lanes or the skew between
       their clocks.
     - minor
     - The budgets on one top wire add up with the wire delay and skew
       (first split 0.7 out and 0.5 in), and each has a minimum delay for
       hold.
     - flat timing script
     - met across both routed levels (flat-18: lane to lane +254.5 ps
       setup at SS, +54.6 ps hold at FF)
   * - D16
     - The lane bank-port budget left 30 ps for the port buffers of the top,
       and a ``BUFx2`` at SS into 10 fF alone takes about 50 ps.
     - minor
     - The lane bank ports get 380 ps in and out, 50 ps more than the top's
       330 ps.
     - top timing at the bank ports
     - met when placed, on lane views estimated from the lane's clock tree (top-2)
   * - D17
     - At about 2 W/mm2, bumps given as single point sources gave about 3%
       drop in the top alone, while the drop inside a lane is about 0.2%.
     - minor
     - 0.5% to the lane and 2.5% to the top, with each bump given as source
       points along the straps under its pad at a stated pitch.
     - signoff ir check, at both levels
     - lane 0.29% (lane-sign-2); top not yet run

.. list-table:: Second reading
   :header-rows: 1
   :widths: 5 34 8 31 16 6

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - Overdraw of coarse quads in consecutive beats still stalled for the
       full scoreboard hold of about five cycles, so an all-coarse tile with
       repeated overdraw ran near 3 pixels per cycle.
     - serious
     - The lane forwards its newest merged coarse value. The scoreboard sets
       a forward bit for a write that hits one issued in the previous cycle,
       and no longer stalls.
     - test=seams (repeated coarse quads on one position, cycle count)
     - passes (bench-2)
   * - R2
     - On a shared bus, the first access after a fabric reset was
       acknowledged but lost. Its address phase completed with ``hready``
       high from another subordinate while the synchronised reset was still
       active.
     - serious
     - The address phase is captured during the synchronised reset,
       ``hreadyout`` is held low in its data phase until the reset ends, and
       the access is then performed.
     - test=resets
     - passes (bench-2)
   * - R3
     - After a core reset alone the first tile could run with the reset
       settings instead of the committed ones, because ``ex_ready`` and
       ``su_ready`` rose before the requested settings arrived.
     - serious
     - ``ex_ready`` and ``su_ready`` stay low until the settings have reached
       the lanes.
     - test=resets
     - passes (bench-2)
   * - R4
     - The coverage remap and the coarse merge gave no result for partly
       covered pixels.
     - serious
     - Settled by the remap table and the coverage-weighted blend in the
       Interface, Coverage and merging, and in the reference model.
     - test=edges, and every run against the model
     - passes (bench-2)
   * - R5
     - A fabric reset during a settings transfer could make the core capture
       a mix of old and reset bits, because the source registers had a
       synchronous reset.
     - serious
     - The transfer holding registers are not reset and load only when no
       transfer is pending.
     - Murphi model of the settings transfer, test=resets. Zero-delay
       simulation can't show the mixed capture itself.
     - Murphi model clean (model-1), test=resets passes (bench-2)
   * - R6
     - After a hold in a span of mixed rates, lanes restarted on different
       cycles, because the coarse lanes had empty skid buffers.
     - serious
     - Every resolve operation reads the bank, so all lane pipelines are
       the same, and the top sends no operation in the two cycles after hold
       falls.
     - test=backpressure (spans of mixed rates)
     - passes (bench-2)
