======================
Visor-EQ design review
======================

The plan was reviewed against the requirements before design work, by readers
who had no part in it. Each fault below was worked as a concrete case. The
first twelve come from the review of the plan, the next four from a second
review of the plan and the specification, and the last two from the review of
the north-edge transmit register, which was read against the requirements and
the specification alone. The rows P1 to P10 come from the review of the clock
gating of release 1.1, read against the requirements, the specification and
the power plan alone. The last column names the test or run
that covers the case; a test not yet written is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One TX FIFO and one ``pcs_tx_ready`` for both ports. With only port 0
       valid, the shared write pointer either writes a word that is no symbol
       to port 1's line or drops port 0's symbol after its precoder has moved
       on.
     - serious
     - A TX FIFO, in-flight count and ``pcs_tx_ready`` for each port.
     - bench run ``one_port``
   * - R2
     - A deskew ring of 32 words without read-ahead reaches delays 0 to 94
       only, since a read and a write of one address on one edge are not
       allowed; 120 ns at 800 MBd is 96 symbols.
     - serious
     - Range 0 to 96. The word being filled is served from its write
       register and written one cycle after the read of its last slot, so the
       addresses never meet.
     - bench runs ``startup_skew96`` and ``registers`` (manual delay 96); the
       deskew SRAM model stops on a same-address read and write
   * - R3
     - Transposed-form taps switched on one edge give N-1 outputs from a
       filter that mixes old and new taps. With old taps 0 and a new
       b2 = 0.25 at v = 15 units, v is 3.75 units off against a decision
       half-spacing of 1.
     - serious
     - The change starts on a marked symbol and moves tap N first and tap 1
       last, so every output uses either only old or only new taps.
     - bench run ``tapchange``, every DAC word checked against the model
   * - R4
     - A switch to data made per port while the pairs still carry up to 96
       symbols of skew at the slicers: one lane slices training as PAM-16, or
       data as training, and adapts on wrong errors.
     - serious
     - Each lane switches at a frame boundary of its own received stream.
     - bench runs ``startup_skew0`` and ``startup_skew96``
   * - R5
     - ``afe_tx_rst_n`` alone kept ``pcs_tx_ready`` at 1, since a cleared
       FIFO reads empty: symbols were taken and lost, and the first word after
       release was undefined.
     - serious
     - ``pcs_tx_ready`` is 0 while either side of the port's TX FIFO is in
       reset and for 16 cycles after, and every symbol taken before it fell
       and not yet sent is dropped.
     - bench run ``reset_afe_tx_apb``
   * - R6
     - North lanes cross their feedthrough before the FFE, south lanes before
       the precoder. With zero skew, marker stamps differed by two cycles,
       deskew gave pair B a delay of 2, and tap apply and capture start were
       offset alike.
     - serious
     - Stream controls travel in-band or are offset by exactly two cycles in
       the top; stamps of north lanes are taken from a count two cycles
       behind.
     - bench runs ``startup_skew0`` (equal delays, aligned pairs),
       ``tapchange`` and ``capture``
   * - R7
     - The outline had no north margin: 40 + 2 x 62 + 12 = 176 um was the
       whole height, so the ``pcs_`` pins, the ``pcs_tx_valid`` fan-out and
       the tie cells had no row.
     - serious
     - The outline is derived from margins, lanes, channels and strip, with a
       north margin of about 10 um.
     - top floorplan check; top placement with every cell legal
   * - R8
     - The transmit count left out the TX FIFO write: 9 cycles, not 8.
     - minor
     - Reference edges are defined for both paths; transmit plans 9 of 11.
     - ``workload`` latency figures on every lane
   * - R9
     - With the lane's data pins in an east band, the keep-out fell under
       lane 1's pins with only 5 um above it.
     - minor
     - Feedthrough band and data pins on the lane's west side, capture SRAM
       on the east edge; lane 3 detours through a 10 um band above the
       keep-out.
     - bus plan slack of lane 3's receive path (not run yet)
   * - R10
     - Lane clock pins are on the west edge and the three column channels
       face columns 1 to 3 only, so column 0 had no clock drop.
     - minor
     - Four matched drops: the west margin and the three column channels.
     - top clock tree report and flat timing (not run yet)
   * - R11
     - The platform's SRAM models OR each write into the old word, and the
       32x46 model does not compile.
     - minor
     - The SRAM wrappers carry the project's own behavioral models.
     - bench runs ``capture`` (full readback) and ``startup_skew96`` (ring
       wrapped)
   * - R12
     - The FIFO crossing latency depends on the phase of the two clocks, and
       the TX FIFO fill on ``pcs_tx_ready``, so neither is one number.
     - minor
     - The crossing is given as a rule and a range; the bench measures at the
       ports and takes the crossing's share from the edges it drives.
     - ``workload`` latency figures on every lane
   * - S1
     - A sequencer that stepped a port's lanes through reset under traffic
       lost up to eight accepted symbols each time, while the in-flight count
       still held them, until ``pcs_tx_ready`` stayed 0.
     - serious
     - A sequencer restart is not a reset of the lanes: it clears only the
       receive training state and leaves the transmit path and its count
       alone, and register access goes on.
     - bench run ``restart``
   * - S2
     - With the switch armed between two pairs' frame boundaries (pair A at
       1000, pair B at 1096, armed at 1050), the pairs switched one frame
       apart.
     - serious
     - Training frames are numbered from the marker, and the switch is armed
       with a target frame number that no pair has reached. The freeze of the
       DFE works the same way.
     - bench run ``startup_skew96``
   * - S3
     - An AFE transmit reset asserted asynchronously into ``dsp_clk`` logic
       that keeps running (``pcs_tx_ready`` and the in-flight count), so the
       count could capture a mixture of old and new bits.
     - serious
     - A reset that acts on a live domain enters it as a level through an
       ordinary two-stage synchronizer; the side that leaves reset first
       stays cleared until the other side's clear has gone.
     - bench run ``reset_afe_tx_apb`` (credit after release); ``crossings`` in
       sign-off
   * - S4
     - After ``afe_rx_rst_n`` alone, receive came back as valid with the frame
       position lost and the pairs mixed, since the lanes counted none of the
       lost symbols.
     - serious
     - ``afe_rx_rst_n`` also restarts every running sequencer, and
       ``pcs_rx_valid`` stays 0 until the port has trained again.
     - bench run ``reset_afe_rx``
   * - T1
     - ``afe_tx_rst_n`` shorter than about nine ``dsp_clk`` cycles: the write
       side's clear ends at edge 4 or 5, while the last transfer taken before
       ``pcs_tx_ready`` fell (launched at edge 2) is written at edge 12. The
       specification gave no rule for words that reach the write side after
       the clear, so six or seven words a lane taken before the reset could
       reach the AFE, where the reset table says they are dropped.
     - serious
     - The specification now states that the write side discards every word
       that the lanes deliver while it is cleared and for the 16 cycles after,
       which the last symbol taken before the clear (10 cycles) never
       outlasts.
     - bench runs ``reset_afe_tx`` and ``reset_afe_tx_apb``
   * - T2
     - ``ARM_APPLY`` taking effect on the edge that takes a marked transfer:
       read as "armed when the north-edge register presents it", the mark
       passes; read as "armed in the transfer cycle", it does not. The same
       ambiguity let a second marked transfer in the next cycle pass.
     - minor
     - The apply counts as armed in the cycle of the transfer, the north-edge
       register passes only the first marked transfer, and both meetings are
       rows of the interface's table of requests that meet.
     - bench run ``tapchange`` (one armed mark); the two meetings have no test
       yet
   * - P1
     - The table of gated groups gave no reset term. Read so, a register
       written before ``dsp_rst_n`` keeps its value through the reset, since
       the bank ends every access with ``apb_pslverr`` then and no write opens
       the gate, and the training position misses a restart on an invalid
       slot.
     - serious
     - The specification states that every group's enable is its load
       condition OR its synchronous reset or clear, as synthesis maps it, and
       the table marks reset and restart.
     - output comparison with release 1.0 on every bench run, the reset runs
       among them (``make output-compare``); equivalence in sign-off; a
       restart on an invalid slot has no test yet
   * - P2
     - Read answer and ``cfg_rdata`` without a reset: a reset on the edge that
       loads a read answer clears the mark, and the clearing edge never comes,
       so ``cfg_rdata`` keeps the answer.
     - minor
     - Both answer stages and their marks take the lane's reset, which is in
       their enable.
     - output comparison with release 1.0 (``registers``, ``reset``);
       four-state simulation of the lane
   * - P3
     - LMS steps with one enable for the whole queue: at a DFE freeze the
       entries stop with the steps of the last seven symbols inside, and their
       updates apply a stale step.
     - serious in that reading
     - Each step register has its own enable: the slicer's step loads with
       the symbol's update bit, each queue entry's step with the update bit
       written beside it, and each head's step with the update bit that the
       head takes.
     - output comparison with release 1.0 (``startup_skew0``,
       ``startup_skew96``, ``startup_limits``)
   * - P4
     - The deskew read rule is not written down per cycle, so a gate enable
       built from another term than the macro's own enable could stop a read.
     - minor
     - The specification states that each SRAM gate's enable is the macro's
       own enable of the same cycle. The read rule itself is unchanged.
     - bench runs ``deskew``, ``startup_skew96`` and ``registers`` (delay
       96); the register file model stops on a same-address read and write
   * - P5
     - "Contents are kept through a scan test" is false for a capture cycle,
       in which ``scan_en`` is 0 and the chains' values drive the enables.
     - minor
     - The claim is limited to shift.
     - scan-shift simulation, which fails on any macro model error; a capture
       cycle is not simulated
   * - P6
     - Where the SRAM gate is clocked was ambiguous: at the macro's old tap
       point the macro pin moves later by the gate's delay and eats its hold
       margin; a full level earlier costs the enable a level of setup.
     - minor
     - The gate's clock is fed two levels above the nearest register leaf,
       so the macro pin stays about one level ahead, and the enable pays two
       levels of setup.
     - lane sign-off, setup at SS and hold at FF
   * - P7
     - A capture RAM gate enabled by the read request would stop a read that a
       capture write deferred by a cycle, and the answer would be the write's
       old word.
     - minor (serious if built so)
     - The enable is the macro's chip enable after arbitration, deferred read
       included.
     - bench run ``capture`` (reads during a capture)
   * - P8
     - Outputs on invalid cycles were undefined, so "unchanged cycle for
       cycle" could not be checked for ``tx_dac`` between valid words.
     - minor
     - Every output is compared in every cycle, valid or not. The precoder's
       loop held its word on invalid cycles in release 1.0 already.
     - output comparison with release 1.0 on every bench run
   * - P9
     - Column answer registers that keep an old answer would corrupt a later
       read if the bank ORed the columns.
     - minor
     - The bank reads only the addressed column's registers, and only behind
       their acknowledge; the specification says so.
     - output comparison with release 1.0 (``registers``)
   * - P10
     - The latch phase of the ICG was stated inverted.
     - minor
     - Corrected to transparent while the clock is low; the wrapper
       instantiates the kit's cell.
     - bench and gate-level runs in sign-off, which model the kit's cell
