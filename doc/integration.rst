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

Pin, grid and keep-out positions below are those of the committed floorplan
and grid, read from the grid database (``3_pdn.odb``) that the committed flow
writes. Every other figure names the run record that it comes from.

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
edge, at least three tracks apart. The east edge has no pin. The floorplan
places every pin before placement, and no later stage moves them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``pcs_rx_sym``, ``pcs_rx_info``, ``pcs_tx_sym``
     - north
     - M5
     - above the lane's column (x = 8.1 to 446.8 um)
   * - ``pcs_rx_valid``, ``pcs_tx_valid``, ``pcs_tx_ready``, ``pcs_tx_mark``
     - north
     - M5
     - at the boundary of the two ports (x = 283.3 to 295.9 um)
   * - ``afe_rx_data``, ``afe_tx_data``
     - south
     - M5
     - under the lane's column and at least 2.16 um clear of the keep-out
       (x = 122.3 to 448.7 um). Column 1's bits stand at its east end,
       x = 275.2 to 283.7 um.
   * - ``afe_rx_clk``, ``afe_rx_rst_n``, ``afe_tx_clk``, ``afe_tx_rst_n``
     - south
     - M5
     - the middle of the edge (x = 289.5 to 289.9 um)
   * - ``dsp_clk``
     - west
     - M4
     - level with the row channel (y = 123.0 um)
   * - ``dsp_rst_n``, ``apb_clk``, ``apb_*``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - west
     - M4
     - beside the south strip (y = 33.3 to 49.5 um)
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - twelve straps a rail, 2.0 um wide, from y = 0.26 to 196.57 um. The
       two straps over the keep-out start at y = 37.08 um.

Supply
======

The block's grid has M1 and M2 rails along the rows and straps on M5 to M9.
The lanes obstruct M1 to M6, so the top's M5 and M6 straps run only in the
strip, the margins and the channels, and the M7 straps over a lane reach the
lane's M6 supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch a rail (um)
     - Placement
   * - M5
     - north-south
     - 0.12
     - 4.32
     - outside the lanes
   * - M6
     - east-west
     - 0.288
     - 5.4
     - outside the lanes
   * - M7
     - north-south
     - 0.544
     - 9.0 outside the lanes, 10.8 over each lane
     - one pair in each column channel, and a pair astride each lane's middle
   * - M8
     - east-west
     - 1.6
     - 5.4
     - the whole width, ``VDD`` and ``VSS`` 2.7 um apart
   * - M9
     - north-south
     - 2.0
     - 50
     - ``VDD`` centered at x = 28.216 + 50 k um and ``VSS`` at
       x = 3.216 + 50 k um (k = 0 to 11). These are the supply pins.

No rail, strap or via lies inside the keep-out or its routing halo. The rails
end with the rows 2.16 um from the keep-out, at x = 130.896 and 180.252 um.
The lowest seven M8 straps of each rail end at x = 127.5 to 129.2 um and start again at
x = 180.9 to 181.6 um, and the M5, M7 and M9 straps over the keep-out start at
y = 37.08 to 38.81 um.

The drop analysis feeds each rail through bumps of a 16 um pad at y = 25, 75,
125 and 175 um on every M9 strap that the pad fits on, 47 bumps a rail, since
the strap over the keep-out takes three. The points are generated from the
top's grid by ``scripts/bumps`` (``make bumps``) into
``signoff/visor_eq_bumps.toml``, and the generator run on the committed grid
gives the committed file unchanged. The chip must connect at least these
bumps, since the drop figures hold only for this feed.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop
     - Share of the 3%
     - Run
   * - ``eq_lane``
     - 0.51% ``VDD``, 0.69% ``VSS``
     - 1%
     - *Lane sign-off, sixth*
   * - ``visor_eq``
     - 1.42% ``VDD``, 1.35% ``VSS``
     - 2%
     - *Top sign-off, fifth*
   * - both levels
     - 1.93% ``VDD``, 2.04% ``VSS``
     - 3%
     - *Top sign-off, fifth* (``make own-checks``)

Every drop figure rests on the SRAM power estimates.

The chip may route no signal over the block on any layer, since the abstract
obstructs every layer from M1 to M9 over the whole block apart from the
keep-out.

PLL keep-out
============

The keep-out is 45 x 35 um on the south edge, one lane width (133.056 um) from
the west corner. It runs from (133.056, 0) to (178.092, 35) um, its east side
snapped to the sites. Inside it the block has no cell, no wire on any layer
and no part of its grid. An obstruction on every routing layer (M1 to M9 and
``Pad``) adds a routing halo of 1.08 um on its west, north and east sides,
from (131.976, 0) to (179.172, 36.08) um, which the grid also avoids. Rows and
pins stop 2.16 um from the keep-out. The chip may place its transmit PLL
there, with the PLL's own supply and signals, which reach it from the south.
The chip must not join the PLL supply to the block's grid inside the keep-out.

The hand-off LEF of the top leaves the keep-out open on every layer. The
abstract that the flow writes obstructs the whole block, so ``make handoff``
cuts each obstruction rectangle into three, west of the keep-out, above it and
east of it (``scripts/handoff/notch_lef.py``). The script finds the keep-out as
the hard placement blockage on the south edge and requires on every routing
layer an obstruction that holds the keep-out and its halo. It cuts at the
keep-out itself, 45.036 x 35 um, so the halo stays obstructed in the LEF, and
it fails if a pin reaches into the keep-out. The LEF still gives the block as
a rectangle (``SIZE``), since the kit's technology LEF has no overlap layer,
so the chip's placer must allow the PLL to overlap the block's outline there.

The script in this form cut the signed-off run's abstract into 16
rectangles round the keep-out (*Hand-off*, section Signed-off run). In the
release run before it the hand-off had stopped at the notched LEF, because the
script then looked for obstructions equal to the keep-out, and the halo makes
every obstruction larger than that.

The stream leaves placement blockages out of the top's GDS. The own check of
the GDS (``scripts/own_checks/keepout_gds.py``) found no shape inside the
keep-out on any of the layout's 43 layers in *Top sign-off, fifth*.

Clocks and resets
=================

The four clocks are asynchronous to each other, and the chip needs no phase
relation between them. Each clock is distributed by the block's own tree from
a buffer beside its pin. The mean clock arrival at the block's own registers
counts from the clock pin and is the reference of every port budget.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Distribution
   * - ``dsp_clk``
     - 1.1765 ns
     - west
     - a trunk of four ``BUFx24`` stages along the row channel to four drops,
       each feeding the two lanes of a column and the registers above the
       strip near it. The strip's trees hang behind a chain balanced to the
       lanes' registers.
   * - ``afe_rx_clk``
     - 1.25 ns
     - south
     - trees in the strip, the RX FIFO's clock gates balanced on global routes
   * - ``afe_tx_clk``
     - 1.25 ns
     - south
     - trees in the strip
   * - ``apb_clk``
     - 10 ns
     - west
     - a tree in the strip

At the tree stage of *Top route, sixth* the strip's ``dsp_clk`` registers
arrived at 606.3 ps at SS on average and the lanes' registers at 603.7 ps, as
the stage's log gives them. The hand-off SDC names the register that stands
for each clock's mean arrival at each corner. In *Top sign-off, fifth* the
worst clock slew at TT was 45.6 ps against 60 ps and the port skew 33.6 ps at
SS.

In scan shift every clock pin carries a 10 ns scan clock, ``scan_en`` and
``test_mode`` are 1, and every reset pin is held at 1. In functional mode
``scan_en`` and ``test_mode`` are 0 and the scan chains are idle. From release
1.1 every clock gate takes ``scan_en`` as its test enable, and each SRAM's
enables are held at 0 while ``scan_en`` is 1, so shift neither reads nor
writes the SRAMs and keeps their contents. A capture cycle with ``scan_en`` at
0 can still read or write an SRAM at the address that the chains hold.

Each clock domain has its own reset pin, asserted asynchronously and released
through a synchronizer inside the block. The resets have no timing relation to
each other or to the clocks, and each may be asserted alone, also in
mid-traffic (*Visor-EQ specification*, section Resets). A FIFO is cleared by a
handshake between its two sides. Each side's clear request, and the register
bank's blocked flag, is a register OR that side's own reset, so a reset
asserted while its clock is stopped still reaches the other side. The
pointers reach zero only while both clocks of the FIFO run, so the chip must
keep ``dsp_clk`` and the AFE clocks running while a FIFO side leaves reset.

Any clock may stop and start again in operation. Accesses to ``dsp_clk``
registers wait while ``dsp_clk`` is stopped, and the RX FIFO overflows if
``dsp_clk`` stops while ``afe_rx_clk`` runs. An access made after an
``apb_presetn`` waits for the handshake of any access that the reset cut,
which ``dsp_clk`` must run to end, and is then performed once with its own
result (*Visor-EQ specification*, section APB to dsp_clk).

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
lane input of the final netlist equal to the synthesized one. On the first
routed top the tie-offs were counted (*Hand-off*, section Exit criteria). In
*Top sign-off, fifth* the top's equivalence proved all 1,160 lane input pins,
and the tie-offs were not counted again.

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
   * - ``dsp_rst_n``, ``afe_rx_rst_n``, ``afe_tx_rst_n``, ``apb_presetn``
     - their own clocks
     - 0, with the 1176 ps crossing bound to their synchronizers and no hold
       check
   * - ``scan_in``, ``scan_out`` in ``func``
     - the clock of the chain
     - a quarter of that clock's period, minimum 0
   * - every port in ``shift``
     - its scan clock
     - 5 ns, with the reset pins held at 1

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads 5 fF.
The uncertainty is 35 ps for setup and 8 ps for hold, with 5% OCV. At chip
level the block's Liberty model carries these paths as arcs from its clock
pins, with the clock tree's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``. Its setup and hold checks are timed with the block's
derates against each of its four clocks. Each check is one value taken at the
input transition that the block's view constraints give. The lane's views take
80 ps (slow and typical) and 10 ps (fast), but the top's constraints set none,
so the top's checks are those of a sharp edge at the pin, and the chip's drive
on a slow wire is not in them.

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff`` from
the final databases, with a ``SHA256SUMS`` of every file and the hashes of the
two databases in ``sources.txt``. ``make handoff-readback`` then times the top
from its views alone (see `Read-back`_).

The latest signed-off views in the record are those of release 1.0's
release run at ``4f909d3`` (*Hand-off*, the second section Release run). The
views of ``5c66266``, whose top is not signed off, read back within 10 ps in
all 18 comparisons (*Top with the register handshake mended*, section
Hand-off).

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
and compares the worst setup and hold slack with those of the flat paths
that the top's views can time, the paths that end outside the lanes or cross a
lane's boundary, which flat timing reports apart. The lane is read
back from its own views against its sign-off run. A read that fails, a loaded
net without parasitics or an unexpected warning fails the check, and so does
a difference above 10 ps. A boundary path timed through the lane's model
should stay within a few picoseconds of the flat path as long as the top
delivers the transition at which the model's arcs were taken, and 10 ps is
less than a third of the setup uncertainty. On the signed-off run all 18
comparisons passed, the largest difference 1.0 ps, the top's hold at FF
below flat timing's (*Hand-off*, section Signed-off run). In shift mode both
sessions hold every clock gate's SE at 0, since OpenSTA passes no clock edge
through an ICG whose SE is held at 1, and a chip team that times the block
in OpenSTA needs the same to time the registers behind the gates. The first read-back of the release
candidate compared the top with flat timing's worst path overall, which lay
inside a lane, and failed on it (*Hand-off*, section Release candidate).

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
north margin's wire, which this covers. In the database of *Top sign-off,
fifth* the longest such segment is one of lane 3's sample wires round the
keep-out, 426 um (*Visor-EQ bus plan*, section Detour round the PLL keep-out),
and it keeps +679.9 ps of setup slack at SS in *Flat timing, fifth*. In
shift the lane keeps its 516.5 ps and the top takes the rest of the 10 ns, so
the budget is 9445 ps.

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
       registers. The top balances its own registers against the lane pin's
       arrival plus the lane view's mean latency, 190.1 ps early and 219.0 ps
       late at SS, 144.3 and 165.7 ps at TT, 118.2 and 135.4 ps at FF, in
       the lane's views of *Lane sign-off, sixth* (compared with flat timing
       in *Flat timing*, section Lane views against flat timing).
   * - transition
     - every data input
     - ``constraints/eq_lane_func.sdc`` holds no input transition. It
       drives every input with ``BUFx2_ASAP7_75t_R``. The lane's views take
       80 ps at slow and typical and 10 ps at fast, and give every data
       input a ``max_transition`` of 80 ps (``view_input_transition`` in
       ``flow/eq_lane/setup.tcl``). The clock pin's transition in the views
       is 32 ps at slow and 28 ps at typical and fast.
   * - load
     - every output
     - 5 fF

Flat timing times the same hops with both levels' netlists and parasitics.
The table gives, for each port group, the worst slack over the eight lanes of
the paths through the group's pins in functional mode, from *Flat timing,
fifth* (``build/flat_timing/summary.txt``), on the layout of *Top sign-off,
fifth* and *Lane sign-off, sixth*. A group that a lane leaves unused has no
path there.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``rx_sample``
     - south in
     - +586.6 (lane 7)
     - +1.6 (lane 5)
   * - ``ft_sample_in``
     - south in
     - +588.0 (lane 7)
     - +2.0 (lane 5)
   * - ``ft_sym_in``
     - south in
     - +857.8 (lane 6)
     - +57.6 (lane 0)
   * - ``tx_dac``
     - south out
     - +75.7 (lane 1)
     - +44.4 (lane 5)
   * - ``ft_dac_out``
     - south out
     - +666.0 (lane 1)
     - +45.4 (lane 5)
   * - ``ft_txsym_out``
     - south out
     - +804.0 (lane 0)
     - +78.5 (lane 6)
   * - ``tx_sym``
     - north in
     - +484.3 (lane 0)
     - +35.0 (lane 0)
   * - ``ft_dac_in``
     - north in
     - +860.5 (lane 1)
     - +53.9 (lane 7)
   * - ``ft_txsym_in``
     - north in
     - +501.2 (lane 0)
     - +35.4 (lane 0)
   * - ``rx_sym``
     - north out
     - +259.9 (lane 0)
     - +57.6 (lane 1)
   * - ``ft_sample_out``
     - north out
     - +847.7 (lane 5)
     - +56.8 (lane 1)
   * - ``ft_sym_out``
     - north out
     - +284.3 (lane 0)
     - +65.8 (lane 6)
   * - ``cfg_*`` inputs
     - west in
     - +233.7 (lane 6)
     - +14.7 (lane 5)
   * - ``cfg_*`` outputs
     - west out
     - +453.3 (lane 2)
     - +36.8 (lane 3)
   * - ``ctl_*`` inputs
     - west in
     - +440.5 (lane 6)
     - +15.5 (lane 5)
   * - ``ctl_*`` outputs
     - west out
     - +668.9 (lane 6)
     - +42.6 (lane 3)
   * - ``dsp_rst_n``
     - west in
     - +509.6 (lane 0)
     - +61.1 (lane 5)
   * - ``scan_in``, ``scan_out``
     - west
     - +213.3 (lane 6)
     - +18.0 (lane 0)

In *Flat timing, fifth* the hops between two lanes keep 800 ps or more of
setup slack, so the 625 ps budgets are loose there. Every group meets setup
and hold. The tightest hold at FF is +1.6 ps, from the RX FIFO's output
register into lane 5's ``rx_sample``. The top's sign-off, which times the same
paths through the lane's Liberty view, has its worst hold at FF on the RX
FIFO's output into lane 1's ``ft_sample_in``, +0.6 ps (*Top sign-off,
fifth*).

Power
=====

Power is taken by the power check of each level's sign-off on the final
netlist with extracted parasitics at TT, in functional mode. The lane's run
takes the activity of the lane's own testbench on its workload run, and the
block's run counts each of its eight lanes with the lane run's figure. Every
figure that includes an SRAM is an estimate. The sign-off figure of each SRAM
is the power that its fakeram view states plus the specification's figure
(2.0 mW for the 256x64 and 1.2 mW for the 32x46, 3.2 mW a lane), so it counts
the SRAMs twice.

Release 1.1 gates the clocks of the register groups and of both SRAMs of each
lane (*Visor-EQ specification*, section Clock gating). Each SRAM is clocked
only when it is read or written, so on the workload, which runs every lane in
data mode at deskew delay 0 with no capture, the capture RAM and the register
file's read port take no clock edge at all. A lane that captures samples or
reads its deskew ring draws more: each clock edge of a fakeram view costs about
2.7 pJ, about 2.3 mW at every cycle.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0 (mW)
     - Release 1.1 (mW)
     - Run
   * - ``eq_lane``, whole
     - 19.61 (estimate)
     - 11.09 (estimate)
     - *Power closure, release 1.1*, gated lane
   * - ``eq_lane``, standard cells
     - 9.29
     - 6.92
     - *Power closure, release 1.1*, gated lane
   * - block, top and eight lanes
     - 164.0 (estimate)
     - 94.70 (estimate)
     - *Top sign-off*, release 1.1, development build
   * - top's own cells
     - 7.08
     - 5.66
     - *Top sign-off*, release 1.1, development build

Release 1.0's figures come from *Lane sign-off, eighth* and *Top sign-off,
sixth*. The release 1.1 lane figures come from the gated lane at the size that
its netlist derives, before the lane took back release 1.0's outline. The
release 1.1 block figures come from a top that failed its sign-off on setup,
slew and port skew, so they will move with the repair. Glitches
are not counted, since the activity comes from a simulation without cell
delays, and every lane is counted with one lane's activity, while another
lane can draw more.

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
