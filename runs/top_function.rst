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

Third pass
==========

Commit: ``3696040``, the RTL as committed there, with the transmit entry
registered at the north edge (transmit latency 10 cycles). The bench of this
pass is in the working tree on top of it.

The second draw (``--seed 2``), rerun on this RTL before any change to the
bench, gave the same six survivors and 26 of 30, 18 of 20. Three of them now
fail a run, each against a rule that the specification states:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Run that catches it
     - Rule
   * - ``lane_capture.sv:50``, capture done set three cycles before the last
       word is written (lane 1)
     - ``capture``
     - ``LANE_STATUS`` never shows capture done while the capture is busy.
       Captures start 147 APB cycles apart, where the clocks repeat their
       phases, and the status read is moved across the end in steps of one
       ``dsp_clk`` cycle by stretching ``apb_clk``; every lane is read in the
       last cycle of its capture.
   * - ``fifo_clear.sv:38``, the RX FIFO read side's clear terms of its own
       reset stuck at 0
     - ``reset_dsp``
     - A side in reset accepts no transfer from its first reset edge. The
       reset is placed on the edge that would release the third pair of a
       capture word, and no capture word of lanes 1 and 3 may hold that pair.
   * - ``training_sequence.sv:86``, match count 2 during fill (lock two
       symbols early, lane 1)
     - ``startup_skew0``
     - The position comes on a marker after the symbol of the 64th match.
       ``START`` is given in a pause of ``afe_rx_clk``, so that every lane
       reaches its 64th match on the marker symbol of line 1500; that marker
       must not count.

Three remain. ``lane_registers.sv:163`` (``parity_error_clear`` stuck at 1)
needs a parity error, which no port can cause. A module bound to the deskew
macro's model that inverts the parity bit of read words was tried in the
lane's sign-off bench, and the design check refused it::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/deskew_fault.sv:62 bind fakeregfile_32x46

The injection is kept for a build outside the sign-off (``PARITY_FAULT``, see
the bench's README). There three corrupted words set ``parity_err``, which a
write of 0 keeps and a write of 1 clears; the run passes on the RTL and fails
three checks on a copy of ``lane_registers.sv`` with the clear held at 1.
``feedthrough.sv:14`` (reset value of bit 2 of lane 3's ``ft_sample``)
reaches lane 2 as an invalid pair in the first cycle after the reset. Read
from the RTL, it can reach an output only as that slot's symbol on
``pcs_rx_sym`` of lane 2 while ``pcs_rx_valid[0]`` is 0, and the interface
defines the symbols only where they are valid, so no rule catches it. ``register_bank_apb.sv:93`` (bit 0 of
``patience`` inverted on an ``ID`` access) changes nothing: every access that
waits loads ``patience`` with 3 first. Its proof did not finish in the time
allowed.

``skew_err`` and the DFE's saturation were already provoked and checked in
``startup_limits``: port 1's spread of 97 sets ``skew_err``, which a write
keeps and ``RESTART`` clears, two DFE taps read at a limit in training, and
one tap of every lane is frozen at +127 or -128. The lane's bench repeats the
DFE limits on lane 3, whose ``DFE_TAP13`` reads -128 in training and +127 at
the freeze. ``parity_err`` is checked only by the build outside the sign-off.

The partition now has a bench of its own. ``designs/eq_lane.json`` names
``eq_lane_tb`` with ``tb/lane_rx_model.sv``, ``tb/lane_tx_model.sv`` and
``tb/eq_lane_tb.sv``, has no ``instance`` key and nine runs (``workload``,
``startup_skew0``, ``startup_skew96``, ``startup_limits``, ``tapchange``,
``deskew``, ``capture``, ``registers``, ``reset``); the top's RTL files left
its list. It drives one lane at its ports and checks every output in every
cycle. ``deskew`` gives the lane delays of 97, 100 and 127, so the clamp to 96
is reached. Both benches now also check that the latencies equal the 15 and 10
cycles that the specification states.

.. list-table::
   :header-rows: 1

   * - Run
     - Second pass
     - Third pass
     - Time
   * - top, ``--only design,bench,coverage``
     - 12 of 12 runs, lines 99.79% (947 of 949), branches 99.47% (378 of 380)
     - 12 of 12 runs, lines 99.79% (949 of 951), branches 99.47% (378 of 380)
     - 55 s
   * - top, ``--only mutants``
     - 30 of 30, control 20 of 20
     - 30 of 30, control 20 of 20
     - 7.9 min
   * - top, ``--only mutants --seed 2``
     - 26 of 30, control 18 of 20
     - 28 of 30, control 19 of 20
     - 10.7 min
   * - lane, ``--only design,bench,coverage``
     - top bench: lines 99.64%, branches 98.98%
     - 9 of 9 runs, lines 99.64% (549 of 551), branches 99.49% (196 of 197)
     - 24 s
   * - lane, ``--only mutants``
     - 29 of 30, control 20 of 20
     - 29 of 30, control 20 of 20
     - 55 s
   * - lane, ``--only mutants --seed 2``
     - not run
     - 29 of 30, control 20 of 20
     - 58 s
   * - lane, ``--only gatesim``
     - top bench
     - 18 of 18
     - 97 s

The runs, from the project's root::

    signoff run signoff/visor_eq.toml --only design,bench,coverage -j 4 --out build/tbh/top_dbc
    signoff run signoff/visor_eq.toml --only mutants -j 4 --out build/tbh/top_mut
    signoff run signoff/visor_eq.toml --only mutants --seed 2 -j 4 --out build/tbh/top_seed2
    signoff run signoff/eq_lane.toml --only design,bench,coverage -j 4 --out build/tbh/lane_dbc
    signoff run signoff/eq_lane.toml --only mutants -j 4 --out build/tbh/lane_mut
    signoff run signoff/eq_lane.toml --only mutants --seed 2 -j 4 --out build/tbh/lane_seed2
    signoff run signoff/eq_lane.toml --only gatesim -j 4 --out build/tbh/lane_gatesim

Both levels leave the ``parity_err`` branch of ``deskew_buffer.sv`` uncovered,
and the top also the clamp of delays above 96, which only the lane's bench
reaches. The lane's survivors are the deskew macro's write clock inverted
(first draw), which zero-delay simulation cannot see, and
``parity_error_clear`` (second draw). The lane's ``LANE_STATUS`` shows the
delay it is given, 127 for a ``ctl_deskew`` of 127, while it applies 96; the
top never sends more than 96, and the lane bench leaves that field unjudged
above 96. The lane's gate-level simulation ran the new bench on the lane's
synthesized and final netlists, whose RTL has not changed since they were
built. The top's was not run: its routed database predates the registered
transmit entry, so its final netlist cannot show the 10 cycles that the bench
now requires.
