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

Fourth pass
===========

Commit: ``8dba5fc``, with the bench of this pass in the working tree on top of
it.

The table Where requests meet of the *Visor-EQ interface* has two rows for
the north-edge register that had no test: ``ARM_APPLY`` taking effect on the
edge that takes a marked transfer, and two marked transfers in consecutive
cycles with the apply armed. ``tapchange`` now makes both happen on each port, in five bursts
of six transfers on consecutive edges (*Visor-EQ testbench*, section Apply
meetings).

The specification gives no latency for a ``SEQ_CTRL`` command, and the edge on
which ``ARM_APPLY`` takes effect shows at the ports only through the mark that
it meets. A design that gates the mark by the apply as the north-edge register
presents it is therefore indistinguishable at the ports from one whose command
path is one cycle shorter. The bench measures the last edge that a
``SEQ_STATUS`` read reports by moving a marked transfer against the read, and
adds two edges taken from the RTL of the register bank and the sequencer::

    [44905000] port 0: apply_armed read against a mark on edges 2 to 6: daaaa
    [46851000] port 0 burst 1: marks 000100 on edges 8 to 3, armed on edge 5, the backup applies
    [48761000] port 0 burst 3: marks 111111 on edges 8 to 3, armed on edge 5, the mark on edge 6 applies
    [49791000] port 0 burst 4: marks 001100 on edges 8 to 3, armed before, the mark on edge 5 applies

Each check was run on a copy of the RTL with its rule inverted, in
``build/tbh2``:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result of ``tapchange``
   * - ``arm_presented``
     - ``tx_credit.sv`` registers the mark alone and gates it by
       ``apply_armed`` in the cycle in which the register presents it, so the
       mark on the arm's edge passes
     - fails at burst 1 on both ports, 200 checks: ``apply_armed after burst
       1: 0x0104 reads 0000f003, expected 00040000``, and 12 DAC words of the
       burst differ on each port, as does every DAC word of the later bursts
   * - ``second_mark``
     - ``tx_credit.sv`` passes the second of two marks, and ``precoder.sv``
       restarts the apply on a mark while it applies
     - fails at burst 3 on both ports (11 DAC words each, the taps take their
       new values one symbol late) and then burst 4, 80 checks
   * - either change of ``second_mark`` alone
     - as above
     - passes

The second rule is enforced twice: the north-edge register blocks the second
mark, and the lane's precoder ignores a mark while it applies. Each alone keeps
the ports unchanged, so a mutant of either one cannot be caught from the top.
The lane's response to a mark during an apply is not stated in the interface,
and the lane's bench never sends one, so the lane's guard is not checked by
either bench.

``parity_err`` now has a make target. ``make bench-parity-fault`` builds the
lane bench with ``PARITY_FAULT`` by Verilator and runs ``+test=deskew``. It
passed on the RTL (build and run 22 s) and failed on a copy of
``lane_registers.sv`` with the parity clear stuck at 1::

    BENCH FAIL [5722000] deskew: parity_err after the fault: word 01 reads 00600008, expected 00000040 under mask 00000040
    BENCH FAIL [5731000] deskew: parity_err after a write of 0: word 01 reads 00600008, expected 00000040 under mask 00000040
    BENCH FAIL [5852000] deskew: parity_err held: word 01 reads 00600008, expected 00000040 under mask 00000040
    BENCH FAIL 3 checks failed
    bench-parity-fault: FAIL, see build/tbh2/lane_parity_stuck/run.log

.. list-table::
   :header-rows: 1

   * - Run
     - Third pass
     - Fourth pass
     - Time
   * - top, ``--only design,bench,coverage``
     - 12 of 12 runs, lines 99.79% (949 of 951), branches 99.47% (378 of 380)
     - 12 of 12 runs, lines 99.79% (956 of 958), branches 99.48% (380 of 382)
     - 130 s
   * - top, ``--only mutants``
     - 30 of 30, control 20 of 20
     - 30 of 30, control 19 of 20
     - 8.2 min

``tapchange`` takes 56 us of simulated time against 44 us before, and all
twelve runs 20.3 s of simulation. The runs, from the project's root::

    signoff run signoff/visor_eq.toml --only design,bench,coverage -j 4 --out build/tbh2/top_dbc
    signoff run signoff/visor_eq.toml --only mutants -j 4 --out build/tbh2/top_mut
    make bench-parity-fault PARITY_BUILD=build/tbh2/lane_parity
    make bench-parity-fault PARITY_BUILD=build/tbh2/lane_parity_stuck LANE_RTL=build/tbh2/parity_stuck/lane

The control survivor is ``fifo_clear.sv:38``, the reset term of the TX clear
of port 0 stuck at 0, which ``reset_dsp`` caught in the third pass. It also
survives ``reset_dsp`` with the bench as committed in ``8dba5fc``, so the
change of the register bank in that commit, and not this bench, let it
through. Read from the RTL, the mutant lowers ``pcs_tx_ready`` one edge after
the reset's first edge, which can show only if the credit still had room on
that edge. Why the reset in ``reset_dsp`` no longer meets such an edge was not
traced, and no test for it was added. The lane's sign-off runs and the
gate-level simulations were not repeated in this pass.

The survivor is now caught, on the RTL of ``1594ee5``. A copy of the bench that
printed the ports at the reset of ``reset_dsp`` showed ``pcs_tx_ready`` at 11
with both ports offering, and at 00 after the reset's first edge on a copy of
the RTL with the mutation, so the transfer taken on that edge used the last
credit and ``pcs_tx_ready`` fell whether the reset acted or not. Under Resets
the specification states that a side in reset accepts no transfer from its
first reset edge and that ``pcs_tx_ready`` is 0 during ``dsp_rst_n``, so
``pcs_tx_ready`` must be 0 from the first rising edge after the assertion
whatever credit is left. ``reset_dsp`` now asserts ``dsp_rst_n`` a second
time, in traffic with 50 % gaps, once both ports have shown ``pcs_tx_ready``
for 64 cycles in a row, and checks it at 00 after the first rising edge. The
run fails as well if the 64 cycles never come, so the check cannot lose its
condition unnoticed.

The check was run on copies of the RTL in ``build/tbh3``, in which
``fifo_clear.sv`` gives a second clear without the reset term and
``visor_eq.sv`` feeds it to the credit of one port:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - Result of ``reset_dsp``
   * - mutation on port 0
     - as committed in ``1594ee5``
     - passes
   * - mutation on port 0
     - with the second reset
     - fails, 2 checks: ``pcs_tx_ready is 01 after the first rising edge of
       dsp_rst_n with credit to spare``
   * - mutation on port 1
     - with the second reset
     - fails, 2 checks, ``pcs_tx_ready`` at 10
   * - RTL
     - with the second reset, but without gaps
     - fails, 1 check: ``pcs_tx_ready never stayed 1 on both ports for 64
       cycles of traffic with gaps``
   * - RTL
     - with the second reset
     - passes, 17 us simulated against 14 us before

In the sign-off's own mutant the run fails with ``pcs_tx_ready`` at 11, so
the mutation there reaches both ports.

.. list-table::
   :header-rows: 1

   * - Run
     - Fourth pass
     - With the second reset
     - Time
   * - top, ``--only design,bench,coverage``
     - 12 of 12 runs, lines 99.79% (956 of 958), branches 99.48% (380 of 382)
     - 12 of 12 runs, lines 99.79% (956 of 958), branches 99.48% (380 of 382),
       20.0 s of simulation
     - 146 s
   * - top, ``--only mutants``
     - 30 of 30, control 19 of 20
     - 30 of 30, control 20 of 20
     - 9.8 min

The runs, from the project's root::

    signoff run signoff/visor_eq.toml --only design,bench,coverage -j 3 --out build/tbh3/dbc
    signoff run signoff/visor_eq.toml --only mutants -j 3 --out build/tbh3/mut

Why the extra register cycle of ``8dba5fc`` moved the reset onto an edge
without spare credit was not traced further. The first reset still meets the
credit at its last word. The lane's sign-off runs and the gate-level
simulations were not repeated.
