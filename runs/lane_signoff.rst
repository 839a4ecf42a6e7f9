=====================
Lane sign-off, first
=====================

Commit: the lane RTL of ``beb9df1`` (unchanged since) and the flow of ``d9128f9``,
whose finish script was then changed only in how it lists the cell libraries' GDS files.

The partition was rebuilt from synthesis with the scan flops in and the core
sized by the growth that the first routed lane showed (1.01 in place of the
assumed 1.15), then taken through its clock tree, global and detailed routing,
fill and GDS with ``make eq_lane-final``, and ``signoff run
signoff/eq_lane.toml`` was run whole on it. The lane is 133.056 x 63.45 um.

All checks passed but three::

    FAIL  structure  21 unread inputs not listed under [[allow]] what = "unread_input":
                     cfg_wdata[12], cfg_wdata[13], ... and 16 more
    FAIL  ir         drop/VDD 2.2537 % (at most 1), 15.8 mV at u_rx.u_deskew.u_sram.u_macro
                     drop/VSS 2.2263 % (at most 1), 15.6 mV at u_rx.u_deskew.u_sram.u_macro
    ERROR record     runs/signoff.csv has no row for eq_lane

The unread inputs are the upper 20 bits of the 32-bit register bus, whose
widest lane field is 12 bits, and ``test_mode``, which the lane does not use.
They are listed under ``[[allow]]`` with that reason, and the structure check
then passed alone. The record was written with ``--record`` on the checks whose
figures it keeps. The IR drop stands open: the deskew SRAM sits at the north
edge and draws its 1.2 mW through the M5 straps' vias to its M4 pins, at a
strap pitch of 5.4 um, and the lane's share of the drop is 1%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +42.2 ps
   * - hold slack, func, FF
     - +8.2 ps
   * - setup slack, shift, SS
     - +284.6 ps
   * - clock latency, skew, slew at TT
     - 203 ps, 19.6 ps, 31.9 ps
   * - utilization
     - 52.9%
   * - cells placed, cell area
     - 25,183, 3,516 um2
   * - wire length, vias
     - 103.0 mm, 238,863
   * - router violations, DRC, LVS
     - 0, 0 (9,519 stock markers not judged), pass
   * - coverage, lines and branches
     - 98.5%, 97.5%
   * - mutants, all and control
     - 96.7%, 95.0%
   * - power on the workload
     - 17.3 mW (macros 10.3 mW, estimate)
   * - static IR drop
     - 2.25% VDD, 2.23% VSS

The run was built through a copy of the floorplan script whose only change put
both SRAMs on the 0.048 um M4 track grid (the committed script at y = 0.54 um
left the capture SRAM's pins off the tracks, and detailed routing stopped with
DRT-0255). That change is now committed, and ``make`` with it reproduced the
stages from the floorplan through global route to the same figures (+66.5 ps
placed, +44.1 ps after the tree, +11.0 ps at global route); detailed routing was
not repeated.

Gate simulation, equivalence with the synthesized netlist, the RTL comparison
(114 of 8,670 points rest on random cycles), crossings, clocks, electrical
limits and DRC passed. The fakeram views are typical only, so the SRAM paths,
power and drop are estimates. The DRC deck ran on 36 of the die's 98 windows.

.. image:: eq_lane_route.png

Lane sign-off, second
=====================

Commit: ``d814b7e``.

The deskew SRAM drew its current through one core M5 strap a rail, which met
each of its M4 supply bars at one via pair, 1.4 um from where the analysis
injects the SRAM's current. Sign-off counts that SRAM at 5.9 mW (its Liberty
power and the 1.2 mW of the specification), about 8.4 mA a rail. The macro
grid now gives each SRAM M5 straps of its own at a 1.08 um pitch, joined to
M4 and M6, with a zero grid halo so that the core straps run up to the macro
edge. The deskew SRAM is then joined by 55 M4-M5 vias a rail in place of 11.
The lane was rebuilt from its grid with ``make eq_lane-views`` at 8 threads
and ``make eq_lane-signoff`` ran whole on it::

    PASS  ir           2 of 2 items passed, 456 s
    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First
     - Second
   * - static IR drop, VDD and VSS
     - 2.25%, 2.23%
     - 0.51%, 0.66% (the worst VSS point is a clock buffer beside the deskew SRAM)
   * - setup slack, func, SS
     - +42.2 ps
     - +43.5 ps
   * - hold slack, func, FF
     - +8.2 ps
     - +8.0 ps
   * - wire length, vias
     - 103.0 mm, 238,863
     - 103.0 mm, 238,807
   * - coverage, lines and branches
     - 98.5%, 97.5%
     - 99.6%, 99.0% (the second bench)
   * - mutants, all and control
     - 96.7%, 95.0%
     - 96.7%, 100%

The lane's abstract is unchanged (its LEF equals the first one byte for byte),
and so is its mean clock latency (209.0 ps late at SS), so the top, placed
and balanced against the first lane's views, keeps its pins and its clock
balance with the second. The drc check ran its deck on 36 of the die's 98
windows, as its note says, so not every new strap was checked.

Third
=====

Commit: ``1594ee5``, layout of the second run. The lane's sign-off bench is
now its own (``eq_lane_tb``, nine runs, which reach the deskew clamp of
delays above 96), and the new ECO stage on the routed lane found nothing to
repair (``nets touched by the repair: 0``), so its layout is the second
run's. ``signoff run signoff/eq_lane.toml --record -j 6`` ran whole::

    PASS  mutants      2 of 2 items passed, 606 s
    PASS  drc          3 of 3 items passed, 614 s
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second
     - Third
   * - setup and hold slack, func, SS and FF
     - +43.5 ps, +8.0 ps
     - +43.5 ps, +8.0 ps
   * - static IR drop, VDD and VSS
     - 0.51%, 0.66%
     - 0.51%, 0.69%
   * - coverage, lines and branches
     - 99.6%, 99.0% (top bench)
     - 99.64%, 99.49% (lane bench; the parity error branch is not reached)
   * - mutants, all and control
     - 96.7%, 100%
     - 96.7%, 100%
   * - power (bench workload, TT, SRAMs counted by the sign-off's rule)
     - 17.19 mW
     - 19.61 mW (the lane bench keeps the lane busier)

The drop moved on VSS because the power check takes the lane bench's
activity. The bench figures of throughput and latency are the top bench's and
are no longer in the lane's row of ``runs/signoff.csv``.

Fourth
======

Commit: ``2df9dd1``, the release run: ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone with an empty build folder, which built the lane from its
RTL. The database, the figures and the verdict are those of the third run::

    PASS  slack        36 of 36 items passed, 152 s
    PASS  drc          3 of 3 items passed, 686 s
    figures: synth_cells=24913 die_area_um2=8442.4 core_area_um2=8231.3 cell_area_um2=3516 wire_length_um=1.03e+05 power_mw=19.614 period_ns=1.1765 setup_slack_ns=0.043543 hold_slack_ns=0.008028 timed_endpoints=11648 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The detailed route took 1,410 s at 8 threads, with the machine shared with
other runs, and left 0 violations. The ECO stage touched no net. Placed
cells 25,183, utilization 52.9%, static drop 0.69% (the worst rail), clock
slew 31.9 ps.

Fifth
=====

Commit: ``a01eb37``, on a clean clone with an empty build folder, as the
first part of the run of *Top route, fifth*. The lane's flow and views took
22 min on an otherwise idle machine (detailed route 768 s at 8 threads). The
ECO stage touched no net, and the sign-off gave the fourth run's verdict and
figures to the last digit::

    figures: synth_cells=24913 die_area_um2=8442.4 core_area_um2=8231.3 cell_area_um2=3516 wire_length_um=1.03e+05 power_mw=19.614 period_ns=1.1765 setup_slack_ns=0.043543 hold_slack_ns=0.008028 timed_endpoints=11648 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sixth
=====

Commit: ``3a8bace``, on a clean clone with an empty build folder, as the
first part of the run of *Top route, sixth*. The lane's flow and views took
17 min on an otherwise idle machine (detailed route 548 s at 8 threads). The
sign-off gave the fifth run's verdict and figures to the last digit::

    figures: synth_cells=24913 die_area_um2=8442.4 core_area_um2=8231.3 cell_area_um2=3516 wire_length_um=1.03e+05 power_mw=19.614 period_ns=1.1765 setup_slack_ns=0.043543 hold_slack_ns=0.008028 timed_endpoints=11648 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars (``signoff run signoff/eq_lane.toml --release``, at
``186a533`` with ``signoff/pending`` empty, on the same build) passed as
well::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS eq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Seventh
=======

Commit: ``ae10554``, on a clean clone with an empty build folder, as the
first part of the run of *Top route, seventh*. On a machine about 2.5 times
slower, the lane's flow and views took 43 min (detailed route 1,391 s at 8
threads). The sign-off gave the sixth run's verdict and figures to the last
digit, and ``--record`` left ``runs/signoff.csv`` unchanged::

    figures: synth_cells=24913 die_area_um2=8442.4 core_area_um2=8231.3 cell_area_um2=3516 wire_length_um=1.03e+05 power_mw=19.614 period_ns=1.1765 setup_slack_ns=0.043543 hold_slack_ns=0.008028 timed_endpoints=11648 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Eighth
======

Commit: ``4f909d3``, on a clean clone with an empty build folder, as the
first part of the release run (*Top route, eighth*). On a machine with 15
cores, the lane's flow and views took 31 min (detailed route 1,011 s at 8
threads). The sign-off gave the sixth run's verdict and figures to the last
digit, and ``--record`` left ``runs/signoff.csv`` unchanged::

    figures: synth_cells=24913 die_area_um2=8442.4 core_area_um2=8231.3 cell_area_um2=3516 wire_length_um=1.03e+05 power_mw=19.614 period_ns=1.1765 setup_slack_ns=0.043543 hold_slack_ns=0.008028 timed_endpoints=11648 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS eq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars (``signoff run signoff/eq_lane.toml --release``) on the same
build, with ``signoff/pending`` empty, passed::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS eq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On the same build the lane's scan shift (one chain of 2,778 flops, 256 bits,
0 wrong), its four-state simulation and the parity-fault bench
(``make bench-parity-fault``) passed.
