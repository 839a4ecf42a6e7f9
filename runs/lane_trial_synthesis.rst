====================
Lane trial synthesis
====================

Commits: the lane RTL of ``46dd496`` (12 taps) and ``beb9df1`` (16 taps), the
flow of ``0aead09``.

The lane was synthesized at its full size with ``PRECODER_TAPS`` at the planned
12 and at the top of the allowed range, 16, with ``make eq_lane-synth``
(Yosys, LVT cells of the SS corner, clock gates on ICG cells, before scan).

.. list-table::
   :header-rows: 1

   * - ``PRECODER_TAPS``
     - Cells
     - Area (um2, with macros)
   * - 12
     - 21,704
     - 3,627
   * - 16
     - 24,915
     - 4,025

Each tap costs about 800 cells, mostly in the precoder's transposed partial-sum
chain and in the DFE's accumulators. At 12 taps the lane is 13% under its
planned 25,000 cells; at 16 it is 0.3% under. ``PRECODER_TAPS`` was set to 16,
and the reference model, the test cases and the top's ``ID`` register follow.
The synthesis has 2,778 flops and 11 clock gates covering 304 of them. The
adaptive accumulators update on every valid symbol, so they are not gated.
