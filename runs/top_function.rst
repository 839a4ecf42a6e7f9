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
