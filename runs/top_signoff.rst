=============
Top sign-off
=============

Commit: ``568ffec``, with the lane of *Lane sign-off, second* and the
sign-off configuration of the following commit (an ``[[allow]]`` for the two
ignored APB byte-address bits and a patience of 3).

``signoff run signoff/visor_eq.toml`` ran whole on the routed top of *Top
route* in 34 minutes (``make visor_eq-signoff``)::

    FAIL  structure    5 of 6 items passed, 53 s
    FAIL  crossings    1 of 2 items passed, 154 s
    FAIL  lvs          6 of 7 items passed, 646 s
    FAIL  electrical   7 of 13 items passed, 793 s
    FAIL  slack        26 of 39 items passed, 796 s
    FAIL  clocks       24 of 28 items passed, 1075 s
    FAIL  drc          3 of 5 items passed, 1359 s
    FAIL  ir           0 of 2 items passed, 1522 s
    FAIL  routing      4 of 14 items passed, 2016 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL visor_eq (not signed off): 20 passed; failed: structure, crossings,
      routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen,
      antenna, rebuilt, faults

Bench, coverage, mutants, equivalence, RTL and gate simulation, placement,
grid, macros, power, parasitics, corners and the constraint checks passed,
and ``levels`` found the lane's own run PASS on the same GDS. The structure
miss was the unread ``apb_paddr[1:0]``, which the interface specification
ignores. It is now listed under ``[[allow]]``, and ``--only structure`` then
passed 7 of 7.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst item
     - Cause
   * - slack
     - setup -78.3 ps at SS, hold -105.5 ps at FF (72 endpoints), shift mode
       ``apb_presetn`` to ``apb_pready`` -306 ps and ``dsp_rst_n`` removal
       -110 ps
     - the ``pcs_tx_valid`` credit gate in the strip; no hold repair after
       global route
   * - clocks
     - slew 259.8 ps at ``u_rx_fifo.read_data[1]``, 378 of 3,962 pins over
       60 ps
     - leaf nets that routing took round the lanes
   * - electrical
     - slew 1.747 ns at ``_12463_/A1``, 33 pins over 0.32 ns
     - the same detours on signal nets
   * - ir
     - VDD 3.07% at ``u_lane6``, VSS 8.68% at a clock delay buffer in the
       row channel (2% each)
     - the row channel's cells are fed through too few rails
   * - routing, lvs, drc
     - 22 router markers and 6 shorts, M4.S.1 and V6.S.1-2-3, all at the
       north-east corner of the PLL keep-out
     - cells and wires against the keep-out's obstruction
   * - crossings
     - 2,684 crossings with no ``[[crossing]]`` entry
     - the top's crossings have not been listed yet
   * - record
     - no row in ``runs/signoff.csv``
     - written once the figures settle

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells placed (top's own), cell area
     - 17,933, 2,921 um2
   * - cells of both levels
     - 194,532
   * - utilization (lanes as macros)
     - 62.2%
   * - wire length, vias
     - 303.9 mm, 183,516
   * - clock latency and skew at TT
     - 655 ps, 264 ps
   * - power on the workload
     - 143.6 mW (estimate; the lanes' SRAMs are abstract)
   * - coverage, lines and branches
     - 99.8%, 99.5%
   * - mutants, all and control
     - 100%, 100%

The own checks on the routed top, each run as ``make own-checks`` runs it:
channels 11.664 and 9.990 um, outline 2.943:1, SLVT 1.07% of the top's cells
and 0.06% of the lane's, no cell, wire or grid inside the keep-out in the
database, and lane utilization 52.87% pass. The keep-out check of the GDS
fails on layer 31/0, which carries the keep-out's placement blockage from the
DEF, and the drop of both levels together is 3.578% on VDD and 3.820% on VSS
against 3%.

Second
======

Commit: ``0e439c9`` for the layout of *Top route, second*, with the ECO stage
of the following commits: the first finish from this route saved the ECO's
database after extraction, which drops the router's patches, and its GDS then
broke 12,164 via enclosures on M2 (V1.M2.EN.2), 854 corner spacings on M3 and
7 wires that LVS missed. The ECO stage now saves the routed database before it
extracts, and the finish and this run were made again on it.
``signoff run signoff/visor_eq.toml --record -j 12`` ran whole in about 31
minutes, with the lane of *Lane sign-off, third*::

    OPEN  lvs          6 of 7 items passed, 579 s
    OPEN  electrical   6 of 13 items passed, 871 s
    OPEN  slack        27 of 33 items passed, 872 s
    OPEN  clocks       26 of 28 items passed, 1168 s
    PASS  ir           2 of 2 items passed, 1214 s
    OPEN  drc          3 of 4 items passed, 1498 s
    OPEN  routing      4 of 9 items passed, 1860 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN visor_eq (not signed off): 23 passed; open: routing, drc, lvs,
      slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every open check is a row of ``signoff/pending``. Bench, coverage, mutants,
equivalence, RTL and gate simulation, structure, crossings, placement, grid,
macros, power, drop, parasitics, corners, the constraint checks, levels and
goals passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First
     - Second
   * - setup at SS, func
     - -78.3 ps
     - +17.7 ps (``u_lane1/tx_dac_valid`` to a TX FIFO clock gate)
   * - hold at FF, func and shift
     - -105.5 ps, 72 endpoints
     - -40.2 ps, 60 endpoints (``pcs_tx_sym`` into ``transfer_sym``)
   * - shift mode, setup and recovery
     - -306 ps and -110 ps at the reset pins
     - met
   * - port skew at SS
     - 62 to 69 ps against 58.8 ps
     - 47.2 ps at most (``dsp_clk``)
   * - clock slew at TT
     - 259.8 ps, 378 pins over 60 ps
     - 145.4 ps, 160 pins (``afe_tx_clk`` leaves of the TX FIFO output)
   * - signal slew at SS
     - 1.747 ns, 33 pins over
     - 1.611 ns at ``u_lane7/test_mode``, 92 pins over (the lanes' new 80 ps
       input limit included)
   * - static drop, VDD and VSS
     - 3.07%, 8.68%
     - 1.42% at ``u_lane7``, 1.35% at ``u_lane1``
   * - router markers, LVS shorts, DRC
     - 22, 6, M4.S.1 and V6 at the keep-out's corner
     - 4, 1 (VDD to ``clknet_0__11060_`` on M4 at 178.0, 40.5 um), 2 (M4 may
       not bend, the same marker)
   * - crossings
     - 2,684 not listed
     - 2,692 found, all listed, pass
   * - cells (top), power at TT
     - 17,933
     - 18,367, 163.4 mW for the block (SRAMs by the sign-off's rule, an
       estimate)

The hold misses are input ports into the north-edge registers: those
registers are clocked from the drops, balanced to the lanes, and arrive after
the ports' mean reference, where the input's minimum delay of 0 counts. The
tree stage had repaired them; after routing they are back, and the ECO
stage's repair is off at the top in this pass. The signal slew comes from the
``test_mode`` net, which is held constant in both modes, so that timing repair
never buffers it, and from a few register-bus pins of lanes 6 and 7 at 115 to
120 ps. The clock slew is on the leaf nets of ``afe_tx_clk``.

The project's own checks on this layout (``make own-checks``): utilization,
channels, outline, keep-out in the database and in the GDS (43 layers, none
inside; the placement blockage is no longer streamed), SLVT (1.00%) and the
drop of both levels (1.934% VDD, 2.040% VSS) pass. The scan shift simulation
of the final netlists (``scripts/scan_shift``) passes 11 of 12 chains: chain 1,
the 1,310 ``afe_rx_clk`` flops, shifts 132 of 256 bits wrong from its first bit
out, which points at a hold race on a link between the cloned clock gates'
branches in shift. The four-state simulation passes (654 cycles, no unknown
control output). The lane's scan shift and four-state runs were not repeated;
its netlist is the one that passed them in the first pass.

Scan shift, chain 1
===================

Commit: ``a7399ac``, with the scan shift scripts of the following commit, on
the routed top of *Second* and the lane of *Lane sign-off, third*. The scan
shift simulation as it stood failed chain 1 again::

    FAIL chain scan_in[1] -> scan_out[1]: length 1310, 256 bits, 132 wrong, first at edge 1311
    12 chains, 26350 flops, 1 failing

The chain was traced through the written netlist from ``scan_in[1]`` to the
``scan_out[1]`` buffer: 1,310 flops, as counted. Each link is a path of the
sign-off's shift-mode hold report at FF, with the startpoint that the trace
gives. A bench that shifted 400 bits and then read every flop of the chain
found flops 1 to 124 right and every flop from the 125th on holding the bit of
the following edge. That link runs over a plain wire from the QN of
``u_rx_fifo.storage[891]`` to the SI of ``u_rx_fifo.write_select[1]``. The
launch clock passes eight cells (the pin buffer, two tree levels, a leaf,
clock gate ``_18855_`` and three levels of its own tree). The capture clock
passes thirteen (the pin buffer, delay buffers ``delaybuf_14`` to
``delaybuf_22``, ``clkbuf_regs_1`` and two levels). The cell models have no
delay, so the capture edge reaches ``write_select[1]`` in a later delta cycle
than the launch flop's new output. The sign-off gives this link +34.1 ps
of shift-mode hold slack at FF, so the failure belongs to the zero-delay
simulation and not to the layout.

The simulation now reads copies of the cell models in which every register
and latch output follows its clock by 50 ps, near the scan flops' clock to
output delay at FF (34 to 59 ps in the SDF of the attempt below). The clock
tree keeps no delay, so every flop of a domain is clocked in the same instant,
and skew and hold in shift stay with the shift-mode timing. An SDF of both
levels at FF was tried first and dropped. Icarus splits escaped instance names
at their dots, stops at conditional delays and ignores the SDF time unit. With
those worked around and most cells annotated, a bench of 150 shift edges had
not finished after eleven minutes, against the 3,034 edges that the run needs.

.. list-table::
   :header-rows: 1

   * - Run
     - Chain 1
     - Chains 0 and 2 to 11
   * - zero-delay models
     - 132 of 256 bits wrong, first at edge 1311
     - pass
   * - register outputs 50 ps after the clock
     - 0 of 256 wrong
     - pass
   * - the same, SI of ``write_select[1]`` tied to 0
     - 131 wrong, first at edge 1312
     - pass
   * - the same, SI of ``write_select[1]`` taken from ``storage[731]``, one
       flop short
     - 124 wrong, first at edge 1310
     - pass

The two bad inputs were the written netlist with that one pin changed, given
with ``--netlist``. Each run took about 9 minutes, and the 22 macro model
errors during shift are those of every earlier run. The simulation no longer
sees clock skew, so a real hold race in shift would pass it. Shift-mode timing
at FF covers that, and one link of chain 1 fails it there:
``u_rx_fifo.storage[475]`` to ``u_rx_fifo.storage[1070]`` at -1.5 ps, one of
the shift-mode hold misses of *Second*.

Third
=====

Commit: ``2df9dd1``, the release run on a clean clone (*Top route, fourth*),
with the lane of *Lane sign-off, fourth*. ``make signoff
SIGNOFF_FLAGS=--record`` ran the top's sign-off whole in 3,156 s::

    FAIL  lvs          7 of 8 items passed, 1098 s
            fail pending/*: nothing fails under the pending row visor_eq:lvs: remove the row
    OPEN  electrical   7 of 13 items passed, 1426 s
    OPEN  slack        27 of 33 items passed, 1426 s
    FAIL  clocks       28 of 29 items passed, 2072 s
            fail pending/*: nothing fails under the pending row visor_eq:clocks: remove the row
    PASS  ir           2 of 2 items passed, 2168 s
    FAIL  drc          3 of 4 items passed, 2602 s
            fail pending/*: nothing fails under the pending row visor_eq:drc: remove the row
    OPEN  routing      5 of 6 items passed, 3156 s
    SIGNOFF FAIL visor_eq (not signed off): 23 passed; failed: drc, lvs, clocks;
      open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

LVS, the clock checks and DRC passed on this layout. They fail only because
the commit still carried their rows in ``signoff/pending``, written for the
second run's misses, and the sign-off fails a row under which nothing fails.
The rows are removed in the commit that records this run. Three checks stay
open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second
     - Third
   * - setup at SS, func
     - +17.7 ps
     - +80.3 ps
   * - hold at FF, func and shift
     - -40.2 ps, 60 endpoints
     - -33.2 ps, 133 endpoints, TNS -1.544 ns
       (``u_rx_fifo.read_data[56]`` to ``u_lane3/ft_sample_in[16]``)
   * - hold at SS and TT
     - met
     - -11.2 and -17.3 ps (``pcs_tx_sym[10]`` to ``transfer_sym[10]``)
   * - clock slew at TT
     - 145.4 ps, 160 pins over 60 ps
     - 45.6 ps, pass
   * - port skew at SS
     - 47.2 ps
     - 33.1 ps
   * - signal slew at SS
     - 1.611 ns at ``test_mode``, 92 pins over
     - 0.497 ns at ``_11604_/B`` (limit 0.32 ns), 18 pins over, 14 of them
       register bus inputs of lanes 0, 2, 6 and 7 at up to 0.106 ns against
       0.08 ns
   * - router markers, LVS, DRC
     - 4, 1 short, 2 markers
     - 1 (M5 spacing to the keep-out's blockage at (165.56, 36.11) um), pass,
       pass (on 232 of the die's 1,160 windows)
   * - static drop, worst rail
     - 1.42%
     - 1.42%
   * - cells (top), both levels, power at TT
     - 18,367
     - 19,283; 194,885 logic cells on both levels; 163.9 mW for the block
       (SRAMs by the sign-off's rule, an estimate)

The leaf buffers at their registers cured the clock slew, and the buffered
``test_mode`` no longer shows. Hold is the main miss. It was repaired on
global route parasitics to +0.4 ps and came back on the routed wires, wider
than in the second run, since the ECO stage's repair is off at the top. The
signal slew left is on a few long top nets and on the register bus into the
lanes. Bench, coverage (99.79% lines, 99.48% branches), mutants (100%),
equivalence, RTL and gate simulation, crossings, placement, grid, drop,
macros, power, parasitics, corners, the constraint checks, levels and goals
passed.

Fourth
======

Commit: ``a01eb37``, the run of *Top route, fifth*, whose ECO stage repaired
hold and slew on the routed wires. ``make visor_eq-signoff
SIGNOFF_FLAGS=--record`` ran on a clean clone after *Lane sign-off, fifth*
(SIGNOFF PASS, the fourth's figures to the last digit)::

    OPEN  electrical   7 of 13 items passed, 688 s
            fail slew/func/SS: 3 pins over; worst place4143/A 0.3726 ns (at most 0.32),
              u_lane0/cfg_wdata[11] 0.09626 ns (at most 0.08)
    OPEN  slack        31 of 33 items passed, 691 s
            fail hold/func/FF: -0.005077 ns (at least 0), pcs_tx_sym[4] to
              g_tx[0].u_tx_credit.transfer_sym[4]$_DFF_P_/D; 1 of 9029 endpoints miss
    OPEN  routing      5 of 6 items passed, 1711 s
            fail rules/Metal_Spacing/M5: 1 ... net8688 and obstruction ... at 133.788 36.114 um
    SIGNOFF OPEN visor_eq (not signed off): 26 passed; open: routing, slack, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third
     - Fourth
   * - setup at SS, func
     - +80.3 ps
     - +78.0 ps
   * - hold at FF, func and shift
     - -33.2 ps, 133 endpoints
     - -5.1 ps, 1 endpoint (``pcs_tx_sym[4]`` to ``transfer_sym[4]``)
   * - hold at SS and TT
     - -11.2 and -17.3 ps
     - +16.3 and +4.2 ps
   * - signal slew at SS
     - 0.497 ns at ``_11604_/B``, 18 pins over
     - 0.373 ns at ``place4143/A`` against 0.32 ns, and
       ``u_lane0/cfg_wdata[11]`` at 0.096 ns against 0.08 ns, 3 pins over
   * - clock slew at TT, port skew at SS
     - 45.6 ps, 33.1 ps
     - 45.6 ps, 34.2 ps
   * - router markers, LVS, DRC
     - 1, pass, pass
     - 1 (the same spacing at (133.79, 36.11) um), pass, pass
   * - static drop, worst rail
     - 1.42%
     - 1.42%
   * - cells (top), power at TT
     - 19,283, 163.9 mW
     - 19,709, 164.0 mW (SRAMs by the sign-off's rule, an estimate)

Bench, coverage (99.79% lines, 99.48% branches), mutants (100%),
equivalence, RTL and gate simulation, crossings, placement, grid, LVS, DRC,
drop, clocks, constraints, macros, power, parasitics, corners, levels and
goals passed. The hold miss, the slew misses and the marker are those that
the ECO stage left (*Top route, fifth*). The scan shift simulations (all
twelve chains, 256 bits each, no wrong bit), the four-state simulations of
both levels and every own check passed on this layout, apart from flat
timing (*Flat timing, fourth*).

The ECO stage's second pass (*ECO route*) was run by hand on a copy of this
run's ``5_3_eco.odb``, the finish stage on its result, and then ``signoff run
--only slack,electrical,routing`` on a scratch checkout of ``9a5bcf3`` with
this run's lane::

    FAIL  slack        33 of 34 items passed, 260 s
            fail pending/*: nothing fails under the pending row visor_eq:slack: remove the row
    FAIL  routing      6 of 7 items passed, 516 s
            fail pending/*: nothing fails under the pending row visor_eq:routing: remove the row
    OPEN  electrical   7 of 13 items passed, 260 s
            fail slew/func/SS: 2 pins over; worst place4143/A 0.3726 ns (at most 0.32), u_lane0/cfg_wdata[11] 0.09626 ns (at most 0.08)
    figures: wire_length_um=2.8547e+05 period_ns=1.1765 setup_slack_ns=0.077701 hold_slack_ns=0.000939

Hold (+0.9 ps at FF) and routing (no marker) pass on that database, and the
two rows fail only because the pending file of that checkout still carried
them. The two slew pins stay. ``place4143/A`` ends a single-load net of
136 um along the row channel from ``place4144``, and ``cfg_wdata[11]`` is one
``BUFx24`` driving the pins of lanes 0 and 1. Neither pass of the stage's
repair added a buffer to either net. Placement estimates of the two nets give
0.148 and 0.048 ns at those pins against 0.373 and 0.096 ns extracted, and
the likely cause is that the repair judges its buffering on such estimates,
which was not traced inside the tool. That is open.

Fifth
=====

Commit: the run of *Top route, sixth*. It began on a clean clone of
``3a8bace`` with an empty build folder, and the checkout moved to ``01a8f3f``
while the top's detailed route ran, before its ECO stage (see that record).
``make visor_eq-signoff SIGNOFF_FLAGS=--record`` ran after *Lane sign-off,
sixth* (SIGNOFF PASS)::

    PASS  electrical   13 of 13 items passed, 737 s
    PASS  slack        33 of 33 items passed, 740 s
    PASS  drc          3 of 3 items passed, 1287 s
    PASS  ir           2 of 2 items passed, 1522 s
    PASS  routing      6 of 6 items passed, 1707 s
    figures: ... placed_cells=19760 ... power_mw=163.99 period_ns=1.1765
      setup_slack_ns=0.075357 hold_slack_ns=0.000566 timed_endpoints=18735
    SIGNOFF PASS visor_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth
     - Fifth
   * - setup at SS, func
     - +78.0 ps
     - +75.4 ps (``u_lane1/tx_dac_valid`` to a TX FIFO column gate)
   * - hold at FF, func and shift
     - -5.1 ps, 1 endpoint
     - +0.6 ps (``u_rx_fifo.read_data[4]`` to ``u_lane1/ft_sample_in[4]``)
   * - hold at SS and TT
     - +16.3 and +4.2 ps
     - +18.1 and +11.1 ps
   * - signal slew at SS
     - 3 pins over, worst 0.373 ns against 0.32 ns
     - none over; worst 0.0785 ns at ``u_lane7/cfg_wdata[28]`` against 0.08 ns
   * - clock slew at TT, port skew at SS
     - 45.6 ps, 34.2 ps
     - 45.6 ps, 33.6 ps (at most 58.8 ps)
   * - router markers, LVS, DRC
     - 1, pass, pass
     - 0, pass, pass
   * - static drop, worst rail
     - 1.42%
     - 1.42% (VDD at ``u_lane7``), 1.35% VSS
   * - cells (top), power at TT
     - 19,709, 164.0 mW
     - 19,760, 164.0 mW (SRAMs by the sign-off's rule, an estimate)

Every check passed. The hold margin at FF is thin (+0.6 ps on a path into
lane 1, timed through the lane's Liberty view); flat timing of the same
layout has it at +2.7 ps and its worst at +1.6 ps (*Flat timing, fifth*).

The release bars (``signoff run signoff/visor_eq.toml --release``, at
``186a533`` with ``signoff/pending`` empty, on the same build) passed as
well::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS visor_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its DRC check ran the deck on 232 of the die's 1,160 windows, which the
command draws by seed, and left out 215,722 markers in 19 rules that stock
blocks break too, as the top's sign-off runs of this build and of the
fourth did (215,722 and 215,682).

Sixth: the release run
======================

Commit: the release run of ``4f909d3`` (*Top route, eighth*), a clean clone
with an empty build folder and no file changed during the run.
``make visor_eq-signoff SIGNOFF_FLAGS=--record`` ran after *Lane sign-off,
eighth* and its release bars (both SIGNOFF PASS) and gave its verdict at
20:40 UTC, 4 h 52 min after the start::

    PASS  electrical   13 of 13 items passed, 1269 s
    PASS  slack        33 of 33 items passed, 1273 s
    PASS  ir           2 of 2 items passed, 1707 s
    PASS  drc          3 of 3 items passed, 1777 s
    PASS  routing      6 of 6 items passed, 2186 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... placed_cells=19760 ... power_mw=163.99 period_ns=1.1765
      setup_slack_ns=0.075357 hold_slack_ns=0.000566 timed_endpoints=18735
    SIGNOFF PASS visor_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals the fifth sign-off's, and ``--record`` left
``runs/signoff.csv`` unchanged: setup +75.4 ps at SS (``u_lane1/tx_dac_valid``
to a TX FIFO column gate), hold +0.6 ps at FF (``u_rx_fifo.read_data[4]`` to
``u_lane1/ft_sample_in[4]``), +18.1 ps at SS and +11.1 ps at TT; shift-mode
setup +750.6 ps at SS; no slew or capacitance pin over, the worst slew
78.5 ps at ``u_lane7/cfg_wdata[28]`` at SS against 80 ps; clock slew 45.6 ps
at TT; port skew 33.6 ps at SS against 58.8 ps on ``dsp_clk``; static drop
1.42% on VDD at ``u_lane7`` and 1.35% on VSS; power 164.0 mW at TT on the
bench's workload (SRAMs by the sign-off's rule, an estimate); 0 router
markers, LVS and DRC passed. The ``levels`` item read the lane's verdict from
the lane's release-bar run of the same build, which had finished before.

Its DRC check ran the deck on 232 of the die's 1,160 windows, which the
command draws by seed, and left out 215,722 markers in 19 rules that stock
blocks break too, as in the fifth run.

Release 1.1, development build
==============================

Commit: ``2b39763`` for the flow (the light tree buffers of *Power closure,
release 1.1*, section Second attempt: light tree buffers), with records up to
``07c7a47``. The development build of that section ran on through both ECO
stages and the final stage, each stage started by hand with the committed
scripts, and ``signoff run signoff/visor_eq.toml`` then judged the top with the
lane of that build. The stages ran beside other runs, the first ECO stage at
low priority, so their times are long.

.. list-table::
   :header-rows: 1

   * - Stage
     - Repair
     - Touched nets
     - Markers after the incremental pass
     - Markers at the end
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Time
   * - ``5_3_eco``
     - 38 slew buffers for 46 nets, 24 repeaters, 95 hold buffers for 89 endpoints
     - 292
     - 2,481
     - 1 (M5 at (170.11, 36.08) um, against the keep-out's obstruction)
     - -10.5 (TNS -10.5)
     - -10.4 (TNS -23.9)
     - 7,196 s
   * - ``5_4_eco``
     - 4 slew buffers for 7 nets, 6 repeaters, 1 cell to another threshold voltage, 11 hold buffers for 14 endpoints
     - 41
     - 1,395
     - 0
     - +1.3
     - +4.8
     - 3,927 s

The final stage counted 17,783 cells (2,943.9 um2) and a worst register
clock slew of 43.9 ps. The sign-off::

    FAIL  electrical   7 of 13 items passed, 746 s
        fail slew/func/SS: 2 pins over; worst eco_5_4_slew7931/A 0.4647 ns (at most 0.32),
          eco_5_4_slew7932/A 0.4646 ns (at most 0.32)
    FAIL  slack        32 of 33 items passed, 749 s
        fail setup/func/SS: -0.007916 ns (at least 0), scan_in[10] to u_lane6/scan_in;
          1 of 9286 endpoints miss, by 0.007916 ns in all
    PASS  power        6 of 6 items passed, 818 s
    FAIL  clocks       26 of 28 items passed, 962 s
        fail port_skew/func/SS/afe_rx_clk: 0.067753 ns (at most 0.0625),
          u_rx_fifo.storage[985]$_DFF_P_/CLK at 0.3642, mean 0.2965; 40 of 1280 port registers over
        fail port_skew/func/TT/afe_rx_clk: 0.064592 ns (at most 0.0625), ...; 16 of 1280 over
    PASS  drc          3 of 3 items passed, 1448 s
    PASS  ir           2 of 2 items passed, 1520 s
    figures: ... cell_area_um2=2943.9 wire_length_um=2.8986e+05 power_mw=94.698
      setup_slack_ns=-0.007916 hold_slack_ns=0.005156 ... top_logic_power_mw=5.6552
    SIGNOFF FAIL visor_eq (not signed off): 26 passed; failed: slack, clocks, electrical,
      record; not applicable: frozen, antenna, rebuilt, faults

Bench, equivalence, crossings, coverage, mutants, gate simulation, LVS, DRC,
the grid and static drop, placement, macros, the constraint checks and power
passed. The record check compares with release 1.0's figures in
``runs/signoff.csv``, which a release run with ``--record`` rewrites. Both
power goals hold after the ECO stages: ``power_mw`` 94.698 against 132 and
``top_logic_power_mw`` 5.655 against 6.0 (5.644 before the ECO stages). Hold
at FF is +5.2 ps, above release 1.0's +0.6 ps.

The three misses:

- Slew. A net from ``wire7294`` (BUFx16f, y = 187.7 um) runs 140 um south to
  two loads 1.4 um apart at y = 48 um. The first ECO stage's repeater script
  gave each load a repeater of its own 10 um before it, since it spaces
  repeaters only on single-load nets. The long wire stayed ahead of both, and
  the second stage did the same again, so its two repeaters read 0.46 ns.
- Setup. The input delays hang on the register whose clock arrival is
  nearest the mean. The second ECO stage's extraction picked
  ``g_port[0].u_deskew.computed[13]`` (586.9 ps) and the sign-off
  ``g_tx[1].u_tx_fifo.storage[343]`` (596.1 ps), so the same path from
  ``scan_in[10]`` met by 1.3 ps in the stage and missed by 7.9 ps at sign-off.
  The repair used a setup margin of 0.
- Port skew on ``afe_rx_clk``. At the tree stage (placement parasitics) the
  RX FIFO's 1,280 registers see clock arrivals from 185.7 to 261.0 ps at SS,
  42.4 ps from their mean. The latest hang below the column gate
  ``_17709__column2``, fed by ``delaybuf_0_afe_rx_clk``, a delay buffer of
  the tree builder that drives 17 loads. The earliest hang below ``_17706_``
  with fewer levels. Routing added about 25 ps to the spread. With the AFE
  clocks' trees kept out of the light-buffer swap, the tree stage gave
  37.7 ps (4.7 ps less) for 0.10 mW more clock power at SS on the timer's
  default activity, short of what the routed top needs. That change was
  not taken. A balance of the RX FIFO's 91 gates inside the tree step, a
  delay buffer ahead of each gate that lay further below the registers' mean
  than the latest gate lay above it, put in 5 buffers. The order of the
  branches at the end of the stage differed from the order that the tree
  step measured (``_17705__part48`` was 20 ps above the mean there and 33 ps
  below it at the end), and the stage's spread stayed at 41.4 ps. That change
  was not taken either.

Fixes that follow, in the flow after this record (not yet run through
sign-off):

- ``flow/lib/slew_buffer.tcl``: a net whose loads are all standard cells
  within twice the near distance of each other gets spaced repeaters from
  its driver to the loads' centre, each ahead of every load.
- ``eco_setup_margin`` of 10 ps in ``flow/visor_eq/eco.tcl`` for the ECO
  stages' setup repair, which covers the 9.2 ps between the two reference
  registers.
- The port skew of ``afe_rx_clk`` needs the RX FIFO's gated branches
  balanced after the tree is built. It stays open.

The second ECO stage ran again with the first two fixes (the flow of
``b09472b``), on a copy of the first stage's database. Loads that stand
together took spaced repeaters (``eco_5_3_slew7806/A``, two loads 140 um from
their driver), and the stage otherwise repaired as before: 4 slew buffers,
6 repeaters, 1 cell to another threshold voltage, 11 hold buffers, 41 touched
nets. Its marker steps went 1,369, 51, 2, 2 and 0 in 3,343 s, so the patience
did not come into play. ``signoff run --only electrical,slack,clocks`` on
that layout::

    FAIL  electrical   11 of 13 items passed, 315 s
        fail slew/func/SS: 1 pins over; worst eco_5_3_slew7814/A 0.323 ns (at most 0.32)
    FAIL  slack        32 of 33 items passed, 315 s
        fail setup/func/SS: -0.032251 ns (at least 0), scan_in[10] to u_lane6/scan_in
    FAIL  clocks       26 of 28 items passed, 454 s
        fail port_skew/func/SS/afe_rx_clk: 0.067754 ns (at most 0.0625), ...

The two pins at 0.46 ns are gone. The setup miss grew to 32.3 ps on the same
path, whose wire from ``wire7619`` to ``eco_5_3_slew7814`` was routed again
and now takes 162.8 ps against 139.4 ps, with its repeater's input at
0.323 ns. The stage's setup repair read +68.5 ps after its one change of
threshold voltage, because it times the nets that it changes on placement
estimates, and the margin of 10 ps did not reach the routed figure. The
path from ``scan_in[10]`` at the west edge to lane 6 crosses most of the die
with eight buffers and needs buffering on its routed wires, as the slew
repeaters have, rather than a margin.

Length of the top's run
-----------------------

A release run of ``07c7a47`` (``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone) gave the lane SIGNOFF PASS with the same figures as before
(11.13 mW, logic 6.9574 mW, setup +39.7 ps, hold +12.1 ps), reached the
top's detailed route after 46 minutes and was stopped there. Its detailed
route would have repeated the development build's, which ran at the same
thread count, and the whole run, with about 200 minutes of detailed route
and the ECO stages above, would have run past the working day. The top's
detailed route of the development build spent its time as follows:

.. list-table::
   :header-rows: 1

   * - Iterations
     - Markers at the end
     - Time (min)
   * - 0 to 4
     - 9,907, 1,343, 1,001, 181, 59
     - 62
   * - 5 to 8 (guides tiles)
     - 39, 30, 24, 24
     - 121
   * - 9 (stubborn tiles), 10
     - 3, 3
     - 18

Iterations 5 to 8 each ran most of their time in one window on one thread.
The three markers left are metal spacings at the keep-out's north edge, two
of them a vertical wire's end 69 nm above the routing obstruction on M5 and
M7, where the kit's spacing table asks 72 nm from a shape wider than 25 nm.

- Obstruction of minimum width. The routing obstruction was given each
  layer's minimum width as its effective width, so that the router would
  space wires from it as from a narrow wire, and the detailed route ran on
  the development build's global route. Iterations 0 to 4 gave the same
  marker counts as before, and iteration 5 the same pace, so the router does
  not read the setting. The run was stopped.
- Five iterations. The flow now ends the top's detailed route after
  iteration 4 (``route_iterations 4`` in ``flow/visor_eq/setup.tcl``, the
  router's last iteration, counted from 0) and leaves its markers to the
  first ECO stage's marker steps, which cleared 2,481 to 1 on the routed top.
  The trial of this, a detailed route of iterations 0 to 5 followed by the
  ECO stage, was killed by the kernel's out-of-memory killer in iteration 5
  while two other runs and the sign-off shared the machine. It has no
  result.
- Patience. The first ECO stage held its last marker through its last 14
  steps (31 minutes). The marker steps of the top now stop after six steps
  without fewer markers (``eco_route_patience``). The marker lies against the
  obstruction, which is not drawn, so the sign-off's DRC does not see it.

With these, the top's run is estimated at about 46 minutes to the detailed
route, 62 for it, and the two ECO stages, about 66 minutes in release 1.0's
release run, plus 31 for the sign-off.

.. image:: visor_eq_route_1_1_eco.png
   :alt: Routed top of 2b39763 after both ECO stages: eight lanes, the south strip and the PLL keep-out

Crossing repair
===============

Commit: ``929a7ce``. The RTL is that of ``bc3f416`` (the crossing repair of
``fb0b550``, with the dsp side's tag register named ``access_tag`` so that
the access registers' crossing bound covers it), and the flow is that of
``b09472b`` with the ECO stage's repeater for a tree buffer of
``929a7ce``. ``make signoff`` started at ``bc3f416`` in a development
checkout with ``build/`` empty and ran to the first ECO stage. After the
change of ``929a7ce`` that stage was started by hand with the committed
scripts. The change also made ``make`` rebuild the lane's ECO stages, which
gave the same databases, since the lane has no clock net over its limit, and
the later files' times were then restored so that nothing before the top's
ECO stage ran again. The lane, whose RTL did not change, gave SIGNOFF PASS
with the figures of *Power closure, release 1.1* (11.13 mW, logic
6.9574 mW, setup +39.7 ps, hold +12.1 ps). The top's stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 424 s
     - 11,835 cells at synthesis
   * - ``5_cts``
     - 222 s
     - RX FIFO clock arrivals 183.0 to 292.2 ps at SS on placement
       parasitics, 79.6 ps from their mean (``2b39763``: 42.4 ps)
   * - ``5_1_grt``
     - 311 s
     -
   * - ``5_2_route``
     - 3,843 s at 14 threads
     - iterations 0 to 4, markers 1,562, 1,199, 454, 372 after iterations 1
       to 4 (``2b39763``: 59 after iteration 4)
   * - ``5_3_eco``
     - 48 s, stopped
     - ``buffer_extracted_slew: clkbuf_leaf_13_dsp_clk_regs_part3/A is on
       clock net clknet_1_1_0_dsp_clk_regs (slew 345.01 against 320.00),
       which the tree stage must mend``

The tree buffer ``clkbuf_1_1_0_dsp_clk_regs`` (BUFx12, at (220.5, 24.3) um)
drives 29 leaf buffers of the strip's ``dsp_clk`` registers, 28 of them
between x = 194 and 291 um and one, ``clkbuf_leaf_13_dsp_clk_regs_part3``,
at x = 421.1 um, 212 um from the driver. On the routed wires that input read
0.345 ns at SS. A driver of BUFx16f or BUFx24 in its place gave 0.333 and
0.323 ns, since the wire dominates. ``929a7ce`` lets the ECO stage put one
repeater halfway between the driver and such a tree buffer, and keeps its
net a clock net. The stage then ran again from the routed database:

- repair: 43 slew buffers on 63 nets, 45 repeaters (the clock repeater among
  them), 92 hold buffers, 332 touched nets;
- before the repair, on the extracted wires: setup +40.1 ps at SS, hold
  -42.1 ps at FF (TNS -278.2 ps);
- marker steps: 2,656 after the incremental pass, then 842, 474, 409, 409,
  409, 409, 366, 358, 309, 286, 283, 214, 208, 206, 176, each step about ten
  minutes. The stage had not ended when the working day did, so neither
  ECO stage has a result in this run.

Sign-off before the ECO stages
------------------------------

To judge the repaired RTL on a layout, the final stage ran on a copy of the
routed database (``5_2_route.odb`` as ``5_4_eco.odb``, ``flow/lib/finish.tcl``
with its own output folder), and ``signoff run`` judged it with a copy of
``signoff/visor_eq.toml`` that names that layout (so the pending rows, keyed
``visor_eq``, did not apply)::

    PASS  equiv        6 of 6 items passed, 117 s
    PASS  bench        18 of 18 items passed, 128 s
    PASS  crossings    20 of 20 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  rtl          7 of 7 items passed, 464 s
    FAIL  lvs          6 of 7 items passed, 485 s
        fail shorts: 19 shorts: VDD to VSS to _00400_ to _00402_, ...
    FAIL  electrical   7 of 13 items passed, 784 s
        fail slew/func/SS: 54 pins over; worst place4883/A 0.4844 ns (at most 0.32), ...
    FAIL  slack        27 of 33 items passed, 784 s
        fail hold/func/FF: -0.025872 ns (at least 0), pcs_tx_valid[1] to
          g_tx[1].u_tx_credit.transfer$_DFF_P_/D; 17 of 9189 endpoints miss
    PASS  gatesim      24 of 24 items passed, 814 s
    FAIL  clocks       25 of 28 items passed, 1039 s
        fail port_skew/func/SS/dsp_clk: 0.087488 ns (at most 0.058825),
          g_tx[1].u_tx_credit.tx_ready$_DFF_P_/CLK at 0.6342, mean 0.5467; 2 of 39 port registers over
    PASS  ir           2 of 2 items passed, 1102 s
    FAIL  routing      4 of 26 items passed, 1751 s
    PASS  mutants      2 of 2 items passed, 2036 s
    FAIL  drc          3 of 9 items passed, 2396 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cell_area_um2=2901.6 wire_length_um=2.8766e+05 power_mw=94.609
      setup_slack_ns=0.020969 hold_slack_ns=-0.025872 ... top_logic_power_mw=5.5672

The functional checks pass on this layout's netlist: bench (with the
stopped-clock and ``apb_presetn`` tests), gate simulation, equivalence with
the synthesized netlist and with the RTL, crossings, coverage and mutants.
Both power goals hold (94.609 mW against 132, own cells 5.567 mW against
6.0), and so do the grid, the static drop (0.81% VDD and 0.77% VSS against
2%), placement and the constraint checks. What fails is what the ECO stages
repair, and the markers:

- Routing, DRC and LVS: 314 router markers in 21 rules, 313 of them within
  (165, 35) to (180, 43) um, above the keep-out's north-east corner, where
  the band above the keep-out is packed with FIFO registers and clock gates,
  and one M2 wire against the keep-out's obstruction at (132.0, 12.9) um.
  The DRC deck finds 45 of them in 6 rules and LVS 19 shorts. The
  development build of ``2b39763`` left 59 markers after iteration 4, spread
  along the keep-out's edge.
- Hold (-25.9 ps at FF on ``pcs_tx_valid[1]``, 17 endpoints) and slew
  (54 pins, worst 0.484 ns), which the ECO stages repair.
- Port skew of ``dsp_clk`` at the north edge: ``g_tx[1].u_tx_credit.tx_ready``
  sits 87.5 ps after the 39 port registers' mean at SS. ``afe_rx_clk``'s
  port skew passes on this layout although its tree stage read 79.6 ps from
  the mean on placement parasitics, so that figure does not predict the
  sign-off's.

.. image:: visor_eq_route_crossing.png
   :alt: Routed top of 929a7ce before the ECO stages

Flat timing on this layout and the lane of the same build (``make
flat-timing`` in a scratch folder whose ``build/`` names these databases)::

    mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
    func   slow         21.0        0.0      -2.3      -2.3
    func   fast        211.1        0.0     -25.9     -96.3
    shift  slow        768.6        0.0      -3.0      -7.3
    shift  fast        966.2        0.0     -15.0     -28.9

The own checks on the same layout: the scan shift of the top (12 chains,
256 bits each, no wrong bit) and of the lane (one chain of 2,789 flops), the
four-state simulations of both levels
(654 and 192 cycles, no unknown control output), the lane's utilization
(53.05%), the channels, the outline, the keep-out in the database and the
GDS and the SLVT shares (0.27% lane, 1.36% top) passed. ``ir_sum.py`` did
not run to a result: it ties the drop figures to the database named among
the sign-off's inputs, and this sign-off's database lay outside ``build/``.
The two checks' drops add to 1.09% on VDD and 1.08% on VSS (lane 0.29% and
0.31%), against 3%, by hand. The output comparison with release 1.0 is
described in *Output comparison with release 1.0*.

Not run on this layout: the ECO stages to their end, the sign-off of the
layout that ``make`` builds (which includes them), the hand-off and its
read-back.

Next: the band above the keep-out's north-east corner needs its placement
density held down (a partial blockage or a halo on the keep-out's corner), so
that the detailed route leaves few markers there, and the run must then go
through both ECO stages, whose marker steps take about ten minutes each on
this top.
