===========================
Top bench and mutants
===========================

Commit: ``f64e2ad``.

``signoff run signoff/visor_eq.toml --only lock,design,bench`` passed 18 of 18
bench items in 38 s, with the figures that the specification's goals read::

    bench_rx_msym_per_s=799.99 bench_rx_latency_cycles=15 bench_tx_latency_cycles=9
    bench_rx_latency_spread_cycles=0 bench_tx_latency_spread_cycles=0

The first mutants run could not start: with no mutant on, the ``registers``
run failed on the RTL as Yosys reads it, because port 1's ``DSK_DELAY`` read 0
after a write of all ones. The register was written through a part-select
with a variable base, which Verilator stored and Yosys did not, so synthesis
would have built the fault. It is now written through two constant
part-selects. A later run with the earlier bench caught 25 of 30 mutants over
all modules, one short of the bar; the bench then gained a full random tap set
in ``one_port``, its complement in ``restart`` and a ``SEQ_CTRL`` read in every
status sweep.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Time
   * - before the fix and the new checks
     - 25 of 30 (83.3%)
     - passed
     - 22 min, on a loaded machine
   * - ``f64e2ad``
     - 90.0%
     - 95.0%
     - 6.5 min

Four mutants survive: a deskew valid pipeline bit stuck at 1, one Booth code
bit of a shadow tap, the DFE accumulator's saturation bit, and the TX FIFO
clear's own reset term. The first three need a test that reaches the deskew
buffer's first word after reset, a tap value whose code bit changes the
product, and the DFE's saturation, which the training cases never reach.

Second pass
===========

Commit: ``5d52b94``.

The bench gained ``startup_limits`` (port 1's pairs one symbol beyond the
deskew range, every lane's DFE and FFE driven to their limits), a tap write
swept across the apply on every lane in ``tapchange``, a readback of every
precoder tap in ``one_port``, and manual deskew delays that give every lane
delays of 0, 1 and 2 modulo 3. ``reset_afe_tx`` and ``reset_apb`` became one
run, ``reset_afe_tx_apb``. All four survivors above are now caught.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - top, ``--only design,bench,coverage``
     - 12 of 12 runs, lines 99.79% (947 of 949), branches 99.47% (378 of 380)
     - 60 s
   * - top, ``--only mutants``
     - 30 of 30, control 20 of 20
     - 7.9 min
   * - lane, ``--only design,bench,coverage``
     - lines 99.64%, branches 98.98%
     - 58 s
   * - lane, ``--only mutants``
     - 29 of 30, control 20 of 20
     - 4.0 min

The two uncovered places cannot be reached from the top: ``parity_err`` is
set only by a bit flip in the deskew SRAM, which the memory model never makes,
and the lane clamps deskew delays above 96, which the top never sends. The
lane's one survivor inverts the deskew SRAM's write clock, which zero-delay
simulation cannot see.

A second draw of mutants (``--seed 2``), run outside the sign-off, started at
23 of 30. Tests for four of its survivors were added, and it ended at 26 of 30
and 18 of 20. Six survive: the parity error clear stuck at 1, capture done
three cycles early, a feedthrough data bit's reset value while its valid bit is
0, the RX FIFO read side's own clear terms during ``dsp_rst_n``, a ``patience``
bit on an ``ID`` access, and the training match count during fill (lock two
symbols early). No short test for them is known yet.
