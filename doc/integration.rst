=======================
Visor-EQ integration
=======================

Visor-EQ is a hard block of 579.312 x 196.830 um that serves two 10GBASE-T
ports. A quad-port PHY places two blocks, each with the AFE along its south
edge and the LDPC and PCS neighbors of its two ports along its north edge. The
block contains eight ``eq_lane`` partitions, one database placed eight times,
and the top logic in the south strip. Function, clocking and floorplan are in
*Visor-EQ specification*, the ports and registers in *Visor-EQ interface*, and
the long buses in *Visor-EQ bus plan*.

The figures below come from the routed databases of the run records *Lane
sign-off, second* (``eq_lane``) and *Top sign-off* (``visor_eq``), and from
*Flat timing*. The top is not signed off, and the misses of those runs stand
in ``signoff/pending``. The views were written and read back as described in
the run record *Hand-off*.

Placement
=========

The block is placed whole, with its south edge towards the AFE and its north
edge towards the port's PCS neighbor. Port 0 is the west half (columns 0 and
1) and port 1 the east half. The views have been made and read only in R0.
Another orientation moves the west-edge pins and the PLL keep-out and has not
been checked.

Each block leaves its own PLL keep-out open on the south edge, whether or not
the chip puts its transmit PLL into that block's keep-out.

Pins
====

Signal pins stand on M5 on the north and south edges and on M4 on the west
edge, at least three tracks apart. The east edge has no pin.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position in the routed top
   * - ``pcs_rx_sym``, ``pcs_rx_info``, ``pcs_tx_sym``
     - north
     - M5
     - above the lane's column, near its west end (x = 8.1 to 448.3 um)
   * - ``pcs_rx_valid``, ``pcs_tx_valid``, ``pcs_tx_ready``, ``pcs_tx_mark``
     - north
     - M5
     - at the boundary of the two ports (x = 283.3 to 295.9 um)
   * - ``afe_rx_data``, ``afe_tx_data``
     - south
     - M5
     - under the lane's column, never under the keep-out (x = 124.4 to
       448.7 um)
   * - ``afe_rx_clk``, ``afe_rx_rst_n``, ``afe_tx_clk``, ``afe_tx_rst_n``
     - south
     - M5
     - the middle of the edge (x = 289.5 to 289.9 um)
   * - ``dsp_clk``
     - west
     - M4
     - level with the row channel (y = 123.0 um)
   * - ``dsp_rst_n``, ``apb_*``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - west
     - M4
     - beside the south strip (y = 33.3 to 49.5 um)
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - twelve straps a rail, 1.6 um wide, full height

Supply
======

The block's grid runs M1 and M2 rails, M5 and M6 straps, M7 straps down to the
lanes' M6 supply pins, and an M8 and M9 mesh. M8 straps run east to west at a
25 um pitch. The M9 straps are the block's supply pins. They run north to
south at a 50 um pitch a rail, ``VDD`` centered at x = 28.216 + 50 k um and
``VSS`` at x = 3.216 + 50 k um (k = 0 to 11). The straps over the keep-out
stop at y = 36 um.

The drop analysis feeds each rail through bumps of a 16 um pad at y = 25, 75,
125 and 175 um on every M9 strap that the pad fits on, 47 bumps a rail. The
points are generated from the top's grid by ``scripts/bumps`` (``make bumps``)
into ``signoff/visor_eq_bumps.toml``. The chip must connect at least these
bumps, since the drop figures hold only for this feed. In *Top sign-off* the
top's static drop was 3.07% on ``VDD`` and 8.68% on ``VSS``. With the grid of
*Top sign-off, second* it is 1.42% and 1.35% against its share of 2%, and both
levels together reach 1.93% and 2.04% against 3%. These figures rest on the
SRAM power estimates.

The chip may route no signal over the block on any layer, since the abstract
obstructs M1 to M9 outside the keep-out.

PLL keep-out
============

The keep-out is 45 x 35 um on the south edge, one lane width (133.056 um) from
the west corner. In the routed top it runs from (133.056, 0) to (178.092, 35)
um, its east side snapped to the sites. Inside it the block has no cell, no
wire on any layer and no part of its grid, and the rows are cut at its edges.
The chip may place its transmit PLL there, with the PLL's own supply and
signals, which reach it from the south. The chip must not join the PLL supply
to the block's grid inside the keep-out.

The hand-off LEF of the top leaves the keep-out open on every layer. The
abstract that the flow writes obstructs the whole block, so ``make handoff``
cuts each obstruction into three rectangles round the keep-out
(``scripts/handoff/notch_lef.py``) and fails if a pin reaches into it. The
LEF still gives the block as a rectangle (``SIZE``), since the kit's technology
LEF has no overlap layer, so the chip's placer must allow the PLL to overlap
the block's outline there.

The top's GDS carries the keep-out's placement blockage as one polygon of
1,575 um2 on layer 31/0, which the stream copies from the DEF. It is listed in
``signoff/pending`` (``own_keepout_gds``) and must be removed before the
block's GDS is merged into the chip.

Clocks and resets
=================

The four clocks are asynchronous to each other, and the chip needs no phase
relation between them. Each clock is distributed by the block's own tree. The
mean clock arrival at the block's own registers counts from the clock pin and
is the reference of every port budget.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Mean register arrival at SS, TT, FF (ps)
   * - ``dsp_clk``
     - 1.1765 ns
     - west
     - 655.2, 506.8, 424.2
   * - ``afe_rx_clk``
     - 1.25 ns
     - south
     - 276.8, 207.8, 169.2
   * - ``afe_tx_clk``
     - 1.25 ns
     - south
     - 191.0, 145.8, 120.3
   * - ``apb_clk``
     - 10 ns
     - west
     - 153.4, 113.1, 90.4

The arrivals are those of *Top sign-off* at its three corners. In scan shift
every clock pin carries a 10 ns scan clock, and ``scan_en`` and ``test_mode``
are 1. In functional mode both are 0 and the scan chains are idle.

Each clock domain has its own reset pin, asserted asynchronously and released
through a synchronizer inside the block. The resets have no timing relation to
each other or to the clocks, and each may be asserted alone, also in
mid-traffic (*Visor-EQ specification*, section Resets). A FIFO is cleared by a
handshake between its two sides, so its pointers reach zero only while both of
its clocks run. The chip must therefore keep ``dsp_clk`` and the AFE clocks
running while a FIFO side leaves reset.

Unused feedthrough ports
========================

Every lane carries four feedthroughs and uses two of them. The block ties the
unused inputs itself with tie cells and leaves the unused outputs open, so
the chip sees none of them.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Tied inputs
     - Open outputs
     - Tied bits a lane
   * - north row (0, 2, 4, 6)
     - ``ft_sample_in``, ``ft_dac_in``
     - ``ft_sample_out``, ``ft_dac_out``
     - 32
   * - south row (1, 3, 5, 7)
     - ``ft_sym_in``, ``ft_txsym_in``
     - ``ft_sym_out``, ``ft_txsym_out``
     - 22

The 216 tied bits are lane inputs, and the top's equivalence check proves every
lane input of the final netlist equal to the synthesized one (run record
*Hand-off*).

Constraints for chip timing
===========================

The hand-off SDC gives each mode at each corner in a file of its own,
``BLOCK_MODE_CORNER.sdc``. It is the committed constraint file with the
calls to the sign-off command's ``at_mean_arrival`` resolved by
``scripts/handoff/resolve_sdc.tcl``. Each port delay refers to the clock pin
of the register nearest the mean arrival at that corner
(``-reference_pin``), every clock is propagated, and the file sources no other
file. The crossing bounds inside the block (``set_max_delay
-ignore_clock_latency`` of 1176 ps with ``set_false_path -hold``) stay in the
file with their reasons.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay outside the block
   * - ``pcs_*``
     - ``dsp_clk``
     - 470 ps, minimum 0
   * - ``afe_rx_data``, ``afe_tx_data``
     - ``afe_rx_clk``, ``afe_tx_clk``
     - 625 ps, minimum 0
   * - ``apb_*``
     - ``apb_clk``
     - 5.5 ns, minimum 0
   * - every port in shift
     - its scan clock
     - 5 ns

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads 5 fF.
The uncertainty is 35 ps for setup and 8 ps for hold, with 5% OCV. At chip
level the block's Liberty model carries these paths as arcs from its clock
pins, with the clock tree's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``.

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff`` from
the final databases, with a ``SHA256SUMS`` of every file and the hashes of the
two databases in ``sources.txt``. ``make handoff-readback`` then times the top
from its views alone (see `Read-back`_).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corners
   * - ``gds/visor_eq.gds``
     - the top's layout, with one ``eq_lane`` cell placed eight times
     - all
   * - ``gds/eq_lane.gds``
     - the lane's layout
     - all
   * - ``lef/visor_eq.lef``
     - the block's abstract, open over the keep-out
     - all
   * - ``lef/eq_lane.lef``
     - the lane's abstract, M1 to M6 obstructed, for the top's own flow
     - all
   * - ``lib/visor_eq_CORNER.lib``
     - the block's timing model
     - slow, typical, fast
   * - ``lib/eq_lane_CORNER.lib``
     - the lane's timing model
     - slow, typical, fast
   * - ``netlist/visor_eq.v``, ``netlist/eq_lane.v``
     - the logic netlists, without fill and tap cells
     - all
   * - ``spef/visor_eq.spef``, ``spef/eq_lane.spef``
     - the extracted parasitics
     - all
   * - ``sdc/BLOCK_MODE_CORNER.sdc``
     - the resolved constraints of ``func`` and ``shift``
     - slow, typical, fast

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The kit has one set of extraction rules, so one SPEF serves
every corner. The top's netlist instantiates ``eq_lane``, whose netlist is
given beside it. The two SRAM cells in both GDS files are empty, because the
kit has no drawn layout for ``fakeram_256x64`` and ``fakeregfile_32x46``.

Read-back
---------

The read-back reads the top's netlist, the lane's Liberty model, the top's
SPEF and the hand-off SDC into a fresh sta session for each mode at SS and FF,
and compares the worst setup and hold slack with flat timing. The lane is read
back from its own views against its sign-off run. A read that fails, a loaded
net without parasitics or an unexpected warning fails the check, and so does
a difference above 10 ps. A boundary path timed through the lane's model
should stay within a few picoseconds of the flat path as long as the top
delivers the transition at which the model's arcs were taken, and 10 ps is
less than a third of the setup uncertainty. The figures and the misses are in
the run record *Hand-off*.

Partition budgets
=================

The lane's constraints give every port a budget against the mean clock
arrival at the lane's registers. Every data port of the lane is registered
beside its pin, so a hop between two lanes spends the output budget of one and
the input budget of the other, and a hop between the top and a lane spends one
of them and the top's own path. With a budget B per side, a period T of
1176.5 ps, a setup uncertainty U of 35 ps and a hop H::

    2 B >= T - U + H

The longest hop in the top's floorplan runs from lane 3's south pins round the
PLL keep-out to the far end of column 1's FIFO slice, about 150 um, which
takes about 100 ps at SS with repeaters. B is then at least 620.8 ps, so the
budget is 625 ps, which leaves 516.5 ps from a register to its pin inside the
lane. The north-edge ports that meet the ``pcs_`` pins need 470 ps plus the
north margin's wire, which this covers. In the routed top of *Top sign-off*
the longest such segment is one of lane 7's sample wires, 474 um with ten
repeaters, since the placer put some of lane 7's FIFO output register bits far
to the west, and flat timing still leaves lane 7's ``rx_sample`` group
+601.7 ps at SS (*Visor-EQ bus plan*, section Detour round the PLL keep-out). In shift the lane keeps its 516.5 ps
and the top takes the rest of the 10 ns, so the budget is 9445 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane ports
     - Budget in ``func`` (``shift``)
   * - input delay
     - ``rx_sample*``, ``ft_sample_in*``, ``ft_sym_in*``, ``tx_sym*``,
       ``ft_dac_in*``, ``ft_txsym_in*``, ``dsp_rst_n``, ``cfg_*`` inputs,
       ``ctl_*`` inputs, ``scan_in``
     - 625 ps (9445 ps), minimum 0
   * - output delay
     - ``tx_dac*``, ``ft_dac_out*``, ``ft_txsym_out*``, ``rx_sym*``,
       ``ft_sample_out*``, ``ft_sym_out*``, ``cfg_*`` outputs, ``ctl_*``
       outputs, ``scan_out``
     - 625 ps (9445 ps), minimum 0
   * - clock latency
     - ``dsp_clk``
     - none set. The budgets count from the mean arrival at the lane's
       registers, 203.3 ps from the clock pin at SS in the lane's sign-off.
       The top balances its own registers against the lane pin's arrival
       plus the lane view's mean latency, 181.1 ps early and 209.0 ps late
       at SS, 137.3 and 158.0 ps at TT, 112.4 and 129.0 ps at FF.
   * - **transition (being set)**
     - every data input
     - ``constraints/eq_lane_func.sdc`` holds no input transition. It
       drives every input with ``BUFx2_ASAP7_75t_R``. The lane's views take
       80 ps at slow and typical and 10 ps at fast, and give every data
       input a ``max_transition`` of 80 ps (``view_input_transition`` in
       ``flow/eq_lane/setup.tcl``).
   * - load
     - every output
     - 5 fF

Flat timing times the same hops with both levels' netlists and parasitics.
The table gives, for each port group, the worst slack over the eight lanes of
the paths through the group's pins in functional mode, from the run record
*Flat timing, second* (``build/flat_timing/summary.txt``). A group that a lane leaves
unused has no path there.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``rx_sample``
     - south in
     - +590.6 (lane 7)
     - -25.8 (lane 5)
   * - ``ft_sample_in``
     - south in
     - +592.0 (lane 7)
     - -31.3 (lane 5)
   * - ``ft_sym_in``
     - south in
     - +859.8 (lane 4)
     - +58.5 (lane 0)
   * - ``tx_dac``
     - south out
     - +7.4 (lane 1)
     - +41.9 (lane 3)
   * - ``ft_dac_out``
     - south out
     - +653.0 (lane 1)
     - +44.4 (lane 3)
   * - ``ft_txsym_out``
     - south out
     - +805.1 (lane 0)
     - +80.6 (lane 4)
   * - ``tx_sym``
     - north in
     - +511.7 (lane 0)
     - +26.3 (lane 2)
   * - ``ft_dac_in``
     - north in
     - +861.6 (lane 1)
     - +55.4 (lane 5)
   * - ``ft_txsym_in``
     - north in
     - +528.6 (lane 0)
     - +26.0 (lane 2)
   * - ``rx_sym``
     - north out
     - +247.1 (lane 0)
     - +58.5 (lane 1)
   * - ``ft_sample_out``
     - north out
     - +849.6 (lane 5)
     - +57.6 (lane 1)
   * - ``ft_sym_out``
     - north out
     - +266.9 (lane 0)
     - +76.6 (lane 6)
   * - ``cfg_*`` inputs
     - west in
     - +197.7 (lane 6)
     - -6.6 (lane 5)
   * - ``cfg_*`` outputs
     - west out
     - +505.1 (lane 2)
     - +37.8 (lane 1)
   * - ``ctl_*`` inputs
     - west in
     - +490.7 (lane 6)
     - -8.2 (lane 5)
   * - ``ctl_*`` outputs
     - west out
     - +609.6 (lane 6)
     - +29.4 (lane 0)
   * - ``dsp_rst_n``
     - west in
     - +503.5 (lane 0)
     - +37.2 (lane 5)
   * - ``scan_in``, ``scan_out``
     - west
     - +224.4 (lane 6)
     - -27.8 (lane 1)

The hops between two lanes keep 800 ps or more, so the 625 ps budgets are
loose there. Setup holds on every group. The hold misses at FF lie where the
top's side of a hop is short and its hold is not repaired after routing: the
RX FIFO output into lane 5 (``rx_sample``, ``ft_sample_in``), the register
bus and the sequencer controls into lane 5, and ``scan_in[5]`` into lane 1.

Power
=====

Power was taken by the power check of *Lane sign-off, second* and *Top
sign-off* on the final netlists with extracted parasitics at TT, in functional mode, with the activity of the
testbench's sustained workload (``+test=workload``, 32.15 us of simulation).
The lane's run takes the activity of ``u_lane0`` in the top's workload, and
the top's run counts each of its eight lanes with the lane run's figure.
Every figure that includes an SRAM is an estimate. The sign-off figure of
each SRAM is the power that its fakeram view states plus the specification's
figure (2.0 mW for the 256x64 and 1.2 mW for the 32x46), so it counts the SRAMs
twice. The last column uses the specification's figures alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells (mW)
     - SRAMs, views and specification (mW)
     - Sign-off figure (mW)
     - With the specification's SRAM figures (mW)
   * - ``eq_lane``
     - 6.87
     - 7.13 + 3.20
     - 17.19 (estimate)
     - 10.07 (estimate)
   * - ``visor_eq``, its own cells
     - 6.08
     -
     - 6.08
     - 6.08
   * - block, top and eight lanes
     - 61.00
     - 57.0 + 25.6
     - 143.61 (estimate)
     - 86.6 (estimate)

The lane's standard cells split into 1.77 mW of clock tree, 3.12 mW of
registers and 1.98 mW of logic, 0.29 mW of it leakage. The top's split into
2.66, 1.99 and 1.43 mW. Glitches are not counted, since the activity comes
from a simulation without cell delays. Each lane is counted with lane 0's
activity, and another lane can draw more.

Figures that rest on the SRAM views
===================================

The SRAMs are the kit's ``fakeram_256x64`` and ``fakeregfile_32x46``, abstract
views with a typical-only Liberty model and no drawn layout. Everything that
depends on them is an estimate:

- the timing of every lane path into and out of an SRAM, which carries a 10%
  derate, and the lane's Liberty model, which includes those paths,
- the lane's and the block's power, and the static IR drop of both levels,
- the lane's area and utilization, which count the SRAMs' LEF size,
- the two GDS files, whose SRAM cells are empty and must be replaced by the
  real macros' layout before the chip's DRC and LVS.

The sign-off runs' DRC and LVS read these GDS files, so they did not see the
SRAMs' layout.
