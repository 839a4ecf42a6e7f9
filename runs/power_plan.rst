==========================
Power plan for release 1.1
==========================

Release 1.0 draws 19.61 mW a lane and 164.0 mW in all at TT on the workload
(*Power profile*, release 1.0 build of ``4f909d3``). Release 1.1 keeps the
clocks, latency, throughput and every output cycle for cycle, and draws less
by clocking each register group and each SRAM only in the cycles that can
change it. The changes below are taken from the power profile. Savings are
first estimates from release 1.0's instance power (about 1.07 uW for each
ungated scan flop at TT, clock pin included) and its activity, before the
clock tree's share; SRAM figures rest on the abstract views and are estimates.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Change
     - Reason from the profile
     - Expected saving
     - Cost
   * - Clock gates in front of the deskew register file's read and write
       clocks, enabled by the read and the word write
     - each of the two clock pins costs 2.29 mW a lane at every edge; on the
       workload (deskew delay 0) the ring is never read and a word is written
       in 31% of cycles
     - 2.29 mW (read) and 1.58 mW (write) a lane on the workload; at larger
       delays the ring is read in about a third of the cycles
     - two ICGs; the read and write enables now meet the gate's setup, a tree
       level earlier than the macro pins
   * - Clock gate in front of the capture RAM, enabled by a capture write or a
       firmware read
     - 2.29 mW a lane of clock-pin energy, with the RAM never enabled on the
       workload
     - 2.29 mW a lane
     - one ICG; a capture started in the cycle in which the gate opens
   * - SRAM enables held at 0 while ``scan_en`` is 1
     - the lane's scan-shift simulation logged two ``read and write of address
       x on one edge`` errors from the register file model
     - shift power only
     - one gate level on each enable; the scan-shift simulation then fails on
       any macro model error
   * - Synthesis merges the reset-and-enable terms before it extracts clock
       gates
     - release 1.0 gated 304 of 2,778 lane flops and no register that had
       both a reset and an enable, because each flop got its own copy of the
       enable term; 1,246 more flops share a load condition
     - about 0.8 mW of flop clock power a lane, from the FFE coefficients, DFE
       taps, precoder taps, shadow taps and the capture word, which hold on the
       workload; about 0.2 mW at the top
     - the flops' feedback multiplexers go, so the lane loses about 2,000
       cells and 180 um2 at synthesis
   * - Register request fields of the lane load only with ``cfg_req``
     - the register bus carries noise between requests; 19 flops and the
       address decoder and read multiplexer behind them toggle every cycle
     - about 0.1 mW a lane
     - none; the fields are read only with the request
   * - Read answer and ``cfg_rdata`` load only with a read answer and the
       cycle after it
     - 64 flops clocked every cycle to hold zero
     - about 0.07 mW a lane
     - one flop a stage to mark the answer
   * - LMS steps of the slicer and the update queue load only for a symbol
       that adapts
     - 271 flops (27 in the slicer, 216 in the queue entries, 28 in the heads)
       take a new step every symbol, while the workload adapts neither filter
     - about 0.2 mW a lane, with the shift logic behind the steps
     - none; a step is read only behind its update bit
   * - Deskew control pipeline of the top loads only while a new marker stamp
       moves down it
     - about 290 flops of both ports recompute static stamps every cycle
     - about 0.3 mW
     - a four-bit shift register a port
   * - The bank's column answer registers load only with the addressed lane's
       acknowledge
     - 132 flops clocked every cycle
     - about 0.14 mW
     - none; data and error are read only behind the acknowledge

With these, the lane should fall from 19.61 to about 12.3 mW, of which about
8.0 mW in standard cells, and the top from 164.0 to about 105 mW, of which
about 6.3 mW in its own cells. The profile bounds what register gating can
give: 1.38 mW of flop power a lane and about 0.8 mW of the tree below the new
gates. The lane's standard cells and the top's own
cells are the closest to their goals (7.9 and 6.0 mW): the clock tree of each
level is rebuilt for the gated sinks, and the top's hold buffers and trunk are
the next candidates if a goal is missed.

Lane size and outline
=====================

Merging the enable terms takes the lane from 24,988 to 22,945 cells and from
4,025 to 3,842 um2 at synthesis, and the netlist then derives a lane of
130.734 x 61.83 um for 53%. The first gated lane built at that size grew 7.2%
from synthesis to routing, against 1.7% in release 1.0, since its clock tree
took more hold buffers and the split gates, and reached 55.16% utilization
(*Lane sign-off, release 1.1 trial*). Release 1.1 therefore holds release
1.0's lane of 133.056 x 63.45 um, where the same cells give about 52.8%, and
the block keeps release 1.0's outline of 579.312 x 196.83 um.

Not changed
===========

The FFE's products and adder tree, the deskew path's registers and the
feedthrough stations take new data on almost every cycle, or carry the bench's
random data on every cycle, so an enable would save little or change an output
on an invalid cycle. They are left as they are.
