=========
Top route
=========

Commit: ``568ffec``. The lane views that the top was placed and balanced
against came from the lane before its SRAM straps; the GDS and the sign-off
run use the lane of *Lane sign-off, second*, whose abstract and clock latency
are the same.

The top was taken from synthesis through placement, its clock trees, global
and detailed routing, fill and GDS with ``make visor_eq-final``, at 8 threads.
Its outline is 579.312 x 196.830 um (2.94:1), with column channels of
11.664 um and a row channel of 9.990 um. Three runs stopped before this one,
and each stop changed the floorplan or the flow.

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Change
   * - ``5_cts``, RSZ-0060
     - The strip's scan links failed hold by up to 79 ps at SS across the
       gated branches of the tree (3,915 endpoints under 10 ps), past the
       repair's default buffer budget of 20%. The RX FIFO storage failed hold
       from ``afe_rx_data``, whose budget counts from the tree's mean arrival.
     - One HB4 delay cell behind most ``afe_rx_data`` input buffers (158 for
       160 ports), the HB cells freed for the top's hold repair and its
       budget raised to 60%. The tree stage then met hold with 3,034 buffers.
   * - ``5_1_grt``, DRT-0073
     - No access point for ``u_lane6/cfg_ack``: the lanes stood on the rows
       and sites but not on the M4 and M5 track grids, so their pins missed
       the top's tracks.
     - Lanes stand on a 0.432 um grid in x and a 2.16 um grid in y, the
       common multiples of the site and the M5 pitch and of the row and the
       M4 pitch. The channels became 11.664 and 9.990 um.
   * - ``5_1_grt``, signal 11 after repair
     - Global routing gave nets three to four times their placed length
       (a 54 um net had 72 fF). Ports of the scan chains, the test and reset
       inputs could stand anywhere on the west edge, and those beside a lane
       row had their input buffers in the west margin, with nets straight
       across the lanes that routing took round them. The 10.36 um band above
       the PLL keep-out overflowed.
     - Every west pin but ``dsp_clk`` stands beside the strip, and the strip
       is 49.68 um high, so the band is 14.68 um.

Global routing then converged with no overflow after 26 extra iterations,
in 433 s.
Its hold repair re-routed the nets of each buffer that it added and had not
finished 1,159 endpoints after 40 minutes, so the top's hold repair at global
route is off and its hold misses stand open for an ECO on the routed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - ``4_place`` (ideal clocks)
     - +3.7, 0
     - +9.8
     - 13,493
   * - ``5_cts``
     - -17.0, -24.9
     - +9.3
     - 17,688
   * - ``5_1_grt`` before repair
     - -493.0, -11,474.2
     - -108.8
     - 17,688
   * - ``5_1_grt``
     - -148.9, -589.6
     - -108.8
     - 17,933
   * - ``5_2_route``, ``6_final`` (extracted)
     - -74.9, -265.1
     - -105.5
     - 17,933 and fill

The strip's ``dsp_clk`` registers were balanced to the lanes' registers at the
tree stage (706.8 and 694.8 ps at SS, one strip delay buffer and five trunk
delay buffers). The worst setup path at global route is the idle
``scan_in[10]`` into lane 6 in functional mode, held to half a period of
``dsp_clk`` and run from the west edge to column 3. The hold misses are scan
links between the strip's gated branches.

Detailed routing stopped after its fifth iteration (3,275 s) with 28 markers,
all at the north-east corner and the edges of the PLL keep-out (15 metal
spacing, 9 shorts, 4 spacing to the keep-out's obstruction): the rows end at
the obstruction's edge and the router could not fit wires between the cells
there and the obstruction. A routing halo around the keep-out is the next
change. The extracted timing of the flow's own report::

    setup wns slow     -74.9 ps
    setup tns slow    -265.1 ps
    hold wns fast     -105.5 ps
    hold tns fast    -1935.3 ps
    clock pin slew     261.5 ps at u_rx_fifo.read_data[1]$_DFF_P_/CLK
    utilization         62.2 %

The worst setup path runs from ``pcs_tx_valid[0]`` through the credit gate in
the strip and back north to ``tx_sym_valid`` of lanes 0 and 2 (541 ps of its
706 ps), which the RTL's gating of ``pcs_tx_valid`` by the TX FIFO's credit
forces. The worst hold misses are the RX FIFO storage behind ``afe_rx_data``
and scan links, which the missing hold repair at global route leaves.

Second
======

Commit: ``0e439c9`` (RTL of ``8dba5fc``), with the lane of *Lane sign-off,
third* and its views written again at the data inputs' transition budget. The
stages ran one by one at 8 threads, ``5_2_route`` alone taking 4,488 s while
other runs shared the machine.

What changed since the first route, each from a report of the first pass:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - transfers registered at the north edge (transmit latency 10)
     - setup -78.3 ps at the top and -122.4 ps flat from ``pcs_tx_valid``
       through the credit gate in the strip
   * - lane answers registered beside each column
     - at global route the bank's answer multiplexer missed by -243.8 ps
       after slew repair
   * - clock gates cloned by column; registers above the strip hung on the
       drops; four ``BUFx24`` trunk stages
     - one gate spanned 469 um with eight levels and set the strip at
       706.8 ps; status registers in the channels were clocked across lanes
   * - lane views timed at 80 ps input transition, with that limit on each
       data pin
     - the views hid the top's slow wires (``cfg_wdata[8]``, -68.1 ps flat)
   * - keep-out routing halo, rows and pins 2.16 um off; new top grid
     - 28 router markers at the keep-out's corner; drop 3.07% and 8.68%
   * - shift mode holds the resets; scan ports a quarter period in
       functional mode
     - shift -306 ps and -110 ps; ``scan_in[10]`` -73.7 ps flat

The strip's mean clock arrival at SS fell from 706.8 to 604.4 ps at the tree
stage (lanes 593.9 ps, three trunk delay buffers), and the tree stage needed
2,616 hold buffers against 3,034. 106 registers stand above the strip and
hang on the drops in six groups.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - ``4_place`` (ideal clocks)
     - +197.4, 0
     - +10.0
     - 14,334
   * - ``5_cts``
     - +54.9, 0
     - +10.0
     - 18,009
   * - ``5_1_grt`` before repair
     - -148.5, -2,994.9
     - -15.9
     - 18,009
   * - ``5_1_grt``
     - +72.9, 0
     - -24.2
     - 18,367
   * - ``5_2_route``, ``5_3_eco`` (extracted)
     - +17.7, 0
     - -29.7 (TNS -320.2)
     - 18,367

Global routing ended with no overflow. Detailed routing stopped after its
fifth iteration with 4 markers (6,642, 785, 507, 38, 4), three on M3 at
(5.26, 39.93) um beside the west pins and one on M4 at (178.0, 40.5) um
above the keep-out's corner, against 28 in the first route.

Three runs stopped on the way, each changing the flow:

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Change
   * - ``5_1_grt``, GRT-0228 (edge usage 65535) in repair
     - a double-width, double-spacing rule on the trunk's wires
     - the trunk keeps the default rule
   * - ``5_1_grt``, signal 11 in pin access, twice
     - the incremental global route's pin access on cells that detailed
       placement had moved after repair
     - the top repairs with global route parasitics and then routes afresh
       (``route_incremental 0``); a trial of this on the tree stage's
       database gave -152.8 ps and no crash
   * - ECO trial on the first routed top
     - with a fresh global route the ECO's detailed route started over
       (218,799 violations at 30%); with the incremental route and every
       placed cell locked it began with 0 violations, but the count rose to
       188,780 at 20% of the first iteration, so the router re-routes the
       whole top either way
     - the ECO stage stays in the flow with the incremental route, and its
       repair is off at the top in this pass (``eco_repair 0``): 5_3_eco is
       the routed database with extracted parasitics

The hold misses at FF that remain (-29.7 ps) are therefore not repaired in
this pass; hold repair at global route, now cheap without the incremental
route, is the next change, so that the ECO finds little to do.

A trial of hold repair at global route, on this pass's tree-stage database with
``route_hold_repair 1`` in a scratch copy of the block's settings and the
route stage as committed (no incremental route), found 348 endpoints with hold
misses, added 219 hold buffers and took about ten minutes in all. After the
fresh global route it gave setup +65.6 ps at SS and hold +0.5 ps at FF
(against +72.9 and -24.2 ps without it), 18,586 cells. It was not routed
further; turning it on for the top is the next change.

Third: clock tree at global route
=================================

Commit: ``c221ca2``. The second sign-off failed the clock slew limit of 60 ps
at TT on 160 of 4,135 clock pins (145.4 ps at
``g_tx[0].u_tx_fifo.afe_data[3]``). The routed leaf of that register,
``clknet_4_0__leaf_afe_tx_clk``, ran 131 um on M2 and M3 from a buffer at
(180.4, 26.5) um, east of the PLL keep-out, to registers at x = 120 to 129 um,
west of it. Global routing gives the clock layers (M4 to M7) only to clock nets
that drive no register, so every leaf routes on the signal layers, and the
short layers there have about 37 ohm/um. The other leaves over the limit were
long and thin: port registers along the die's south edge and the gated trees
of the TX FIFOs, whose load boxes reached 145 um, with the buffer at one end.
The channel group of column 0 hung 55 registers on one buffer.

Each tree below was built by the tree stage on this commit's placement and
judged by a global route without repair, with the clock-pin slews of the slow
corner (the sign-off's limit is judged at TT on extracted parasitics) and the
hold slack at FF before repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst clock-pin slew at SS (ps)
     - Pins over 60 ps
     - Pins over 75 ps
     - Hold WNS (TNS) at FF (ps)
   * - second sign-off's tree (clusters of 20 within 30 um), its own placement
     - 216.2
     - 268
     - 180
     - -12.5 (-109.6)
   * - clusters of 12 within 20 um, buffers moved off the keep-out, buffer
       drivers included
     -
     -
     -
     - -216.1 (stopped: a moved buffer's input net took 246 ps)
   * - clusters of 12 within 20 um, only leaf buffers moved off the keep-out
     - 161.6
     - 187
     - 106
     - -28.6 (-548.7)
   * - clusters of 8 within 15 um, the same
     - 161.6
     - 175
     - 105
     - -48.9 (-463.0)
   * - clusters of 12 within 20 um, wide leaves split in parts of 30 um
     - 149.7
     - 90
     - 47
     - -26.4 (-1,299.0)
   * - clusters of 20 within 30 um, the same
     - 149.8
     - 94
     - 66
     - -13.3 (-500.4)
   * - clusters of 12 within 20 um, split, and each leaf buffer moved to its
       part
     - 58.6
     - 0
     - 0
     - -35.2 (-1,540.0)
   * - clusters of 20 within 30 um, split, each leaf buffer moved to its part
       (committed)
     - 64.1
     - 10
     - 0
     - -15.6 (-129.7)

Smaller clusters alone changed little, since the worst leaves were not the
tree builder's clusters. What cured them was the buffer's place: a leaf buffer
that stands more than 15 um from its registers now moves to them, and its
input net, which drives buffers only, takes the clock layers round any
obstacle. The committed tree keeps clusters of 20, whose hold before repair is
a tenth of the smaller clusters' (TNS -129.7 against -1,540.0 ps), at the
cost of 10 pins between 60 and 64.1 ps at SS. The limit itself is judged at TT
on the routed top.

Fourth: release run
===================

Commit: ``2df9dd1``, on a clean clone with an empty build folder
(``make signoff SIGNOFF_FLAGS=--record``), at 8 threads. The lane of *Lane
sign-off, fourth* came first. The top's stages to global route ran in 43
minutes (placement 551 s, tree 528 s, global route with its repair 1,190 s).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - ``5_cts``
     - +16.0, 0
     - +9.7
     - 18,379
   * - ``5_1_grt`` before repair
     - -148.6, -3,447.8
     - -12.2 (TNS -205.5)
     - 18,379
   * - ``5_1_grt``
     - +61.5, 0
     - +0.4 (TNS 0)
     - 19,283

At global route the repair found 327 slew and 8 capacitance misses, resized
16 cells and added 680 buffers on 326 nets, which cured the setup misses, and
then added 224 hold buffers for 566 endpoints. The fresh global route after
the repair had no overflow (M2 at 12.9% of its resources, the busiest layer).
Its timing was read again from the saved database in a session of its own,
with the same figures.

The detailed route was far slower than the second one's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed
     - CPU
   * - 0
     - 6,952
     - 39:45
     - 4:16:34
   * - 1
     - 842
     - 52:37
     - 5:27:49
   * - 2
     - 505
     - 22:00
     - 1:56:38
   * - 3
     - 30
     - 17:45
     - 1:24:37
   * - 4 (guide tiles)
     - 11
     - 10:04
     - 0:16:11
   * - 5 (guide tiles)
     - 11
     - 4:03
     - 0:04:01
   * - 6 (stubborn tiles)
     - 1
     - 38:40
     - 4:35:24
   * - 7 (guide tiles)
     - 1
     - 0:00
     - 0:00:00
   * - 8 (stubborn tiles)
     - 1
     - 5:53
     - 0:42:50

The router skipped iteration 9 and ended with one marker after 11,613 s
(3 h 14 min, 18 h 44 min of CPU), against 6,642, 785, 507, 38 and 4 markers
in 3,275 s in the second route. From iteration 4 the router works on a few
windows, one or two threads at a time. The marker left is a metal spacing on
M5 between ``net8688`` and the keep-out's routing blockage at
(165.55, 36.08) um, at the top edge of the keep-out's 1.08 um halo::

    violation type: Metal Spacing
        srcs: obstruction: ... net:net8688
        bbox = (165.5520, 36.0800) - (165.5760, 36.1490) on Layer M5

The west-pin markers of the second route are gone. The ECO stage kept the
routed database (``eco_repair 0``), and its extraction gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - ``5_1_grt``
     - +61.5, 0
     - +0.4 (TNS 0)
     - 19,283
   * - ``5_3_eco`` (extracted)
     - +80.3, 0
     - -33.2 (TNS -1,839.7)
     - 19,283

Hold repaired on global route parasitics does not hold on the routed wires,
and the miss is wider than the second route's (-29.7 ps, TNS -320.2). The
ECO stage's repair on the routed top is the fix that this calls for.

Fifth: repair on the routed wires
=================================

Commit: ``a01eb37``, on a clean clone with an empty build folder. The lane's
flow and views ran first (22 min), and the lane's sign-off then ran beside the
top's flow. ``a01eb37`` turns on the ECO stage's repair at the top, with a
10% slew margin and the whole marker schedule of the stage, and gives the
detailed route and the ECO stage 14 threads. The stages before the detailed
route kept 8 threads and repeated the fourth run's figures to the picosecond
(``5_1_grt``: +61.5 ps setup, +0.4 ps hold, 19,283 cells).

The detailed route repeated the fourth route's markers in every iteration
(6,952, 842, 505, 30, 11, 11, 1, 1, 1) and ended on the same marker at
(165.55, 36.08) um, in 3,704 s against 11,613 s at 8 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed
   * - 0
     - 6,952
     - 11:36
   * - 1
     - 842
     - 16:47
   * - 2
     - 505
     - 9:53
   * - 3
     - 30
     - 5:59
   * - 4, 5 (guide tiles)
     - 11, 11
     - 5:54
   * - 6 (stubborn tiles)
     - 1
     - 8:46
   * - 7, 8
     - 1, 1
     - 1:35

The tree stage took the clock pins of 96 registers above the strip off the
tree in seven branches (45, 3 and 6 registers at the channels, 8, 10, 16 and
8 at the margins) and balanced the strip behind one chain buffer and the lanes
behind three trunk delay buffers, for mean arrivals of 606.3 ps (strip) and
603.7 ps (lane registers) at SS (``5_cts.log``)::

    strip chain 1, trunk chain 3: strip registers 606.3 ps, lane registers 603.7 ps at SS

The ECO stage (``5_3_eco``, 2,982 s) read the routed wires' parasitics and
found hold at -33.2 ps at FF (TNS -1,839.7 ps), as in *Top sign-off, third*.
Its repair found 34 slew misses with the margin and added 27 buffers, found no
setup miss, and added 161 hold buffers for 304 endpoints. 808 nets changed.
The incremental pass of its detailed route left 1,258 markers (9 min 32 s),
and the marker steps brought them to 243 in the first step and to 1 in the
fourth. The one left is the same spacing as before, on ``net8688`` after its
reroute at (133.78, 36.08) um, the halo's top edge again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
     - Hold at SS (ps)
     - Cells
   * - ``5_3_eco`` before repair
     - +80.3
     - -33.2 (TNS -1,839.7)
     - -13.5
     - 19,283
   * - ``5_3_eco``
     - +78.0
     - -13.1 (TNS -19.6)
     - +8.4
     - 19,709

Four endpoints still missed hold at FF after the stage, all on
``pcs_tx_sym`` into ``g_tx[0].u_tx_credit.transfer_sym``. The worst has two
hold buffers and 450 ps of setup slack at SS, so the repair was not stopped by
setup. The repair timed the new nets at placement estimates, and their routed
wires are the likely cause, which was not traced further. A second pass of the
repair on the routed and extracted result is tried in *ECO route*. *Top
sign-off, fourth* has the sign-off's figures of this layout.

The marker is a VIA56 pad on M5 under an M6 wire on the first free track above
the halo (M6 from y = 36.160 um, the pad from 36.149 um), 69 nm from the M5
obstruction against the 72 nm that M5 needs beside a shape wider than 25 nm::

    M5     165.552 36.164 165.576 37.468
    M6     165.548 36.160 191.884 36.192
    VIA56  165.541 36.149 165.587 36.203

The router treats the M6 track as free, since the M6 wire keeps its spacing to
the M6 obstruction, and then cannot move the pad. Commit ``172baa8`` gave the
signal layers an obstruction that reaches 0.1 um further across their wires,
so that the first free M6 track is one pitch higher and its pads stand clear
of the M5 obstruction. It was tried in the keep-out halo trial below and taken
out again.

Keep-out halo trial
===================

Commit: ``172baa8``, whose floorplan widens the keep-out's obstruction by
0.1 um across the wires on the signal layers, run stage by stage from the
floorplan of *Top route, fifth*'s synthesis and lane views, beside other runs
at low priority. The ECO passes ran with the stage of ``28888b2`` at 6
threads.

Placement and the clock tree came out as in *Top route, fifth* to the
picosecond (``4_place`` +209.3 ps, ``5_cts`` +16.0 ps, 18,379 cells), since
neither reads the routing obstructions. The global route did, and it settled
differently: M7 carried 951 routed units against 2,747, and the timing on its
parasitics moved far.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth route: setup at SS (ps)
     - Trial: setup at SS (ps)
     - Fifth route: hold at FF (ps)
     - Trial: hold at FF (ps)
   * - ``5_1_grt`` before repair
     - -148.6 (TNS -3,447.8)
     - -101.4 (TNS -189.6)
     - -12.2 (TNS -205.5)
     - -87.3 (TNS -7,623.5)
   * - ``5_1_grt``
     - +61.5
     - -74.3 (TNS -555.6)
     - +0.4
     - +2.4
   * - ``5_3_eco`` before repair (extracted)
     - +80.3
     - -38.7 (TNS -62.9)
     - -33.2
     - -25.3

The repair at global route added 854 hold buffers for 706 endpoints (224 in
the fifth route) and ended with 19,898 cells. The fresh global route after it
left lane 1's ``tx_dac_valid`` to a TX FIFO clock gate at -74.3 ps, a path
whose wire from ``place4495`` to ``_12567_`` took 440.6 ps.

The detailed route ended with no marker (7,382, 833, 459, 26, 6, 4, 4 and 0
violations, 3,046 s at 14 threads at low priority). The halo's marker is gone.

The routed wires of that global route carry long detours: on the extracted
parasitics 42 pins exceed their slew limit, the worst ``place3618/A`` at
1.088 ns against 0.32 ns. The ECO stage's first pass found 49 slew misses with
its 10% margin, resized 5 cells and added 25 buffers. A session that repeated
its steps on the same database showed setup at SS move from -38.7 to +50.3 ps
with that electrical repair alone, timed with the repaired nets at placement
estimates, so the setup repair that follows found nothing to do. Hold stayed
at -25.3 ps until the hold repair (254 buffers for 229 endpoints). Whether
the setup holds on the routed wires is for the stage's own extraction.

The first ECO pass (2,371 s) ended with no marker, setup +57.8 ps at SS and
hold -12.6 ps at FF (TNS -40.0 ps), 20,177 cells.
The second pass (2,410 s) added 3 hold buffers and 1 slew buffer and ended
with no marker, setup +57.4 ps at SS, hold +1.0 ps at FF and 20,240 cells. On
its extracted parasitics 21 pins exceed their slew limit, the worst
``place3618/A`` at 0.983 ns against 0.32 ns, all on the long detours of this
trial's global route, which neither pass buffered.

The widened obstruction cures the marker at its cause, but through the global
route it moves the whole layout, and the ECO stage as it stands cannot repair
the slews of the detours that came with it. The floorplan change is therefore
taken out again, so that the next whole run repeats the fifth route up to the
ECO stage, whose second pass cleared the marker on that layout. It can return
once the ECO stage buffers long nets on their routed parasitics.

Sixth: both ECO passes with slew repeaters
==========================================

Commit: a clean clone of ``3a8bace`` with an empty build folder, started at
23:24 UTC on an otherwise idle machine. The lane's flow and views took 17 min,
and its sign-off ran beside the top's flow. While the top's detailed route
ran, the checkout was moved to ``01a8f3f``, which adds the slew repeaters to
both passes of the ECO stage (*ECO route*, slew repeaters on the routed
wires) and names them from a letter. The dates of the files that it changed
were set back to the checkout's, so that make did not build again the stages
already built. Of those files only ``flow/lib/route_eco.tcl`` and
``flow/visor_eq/eco.tcl`` are read by stages before the ECO stage, by the
rule that makes every stage depend on the block's ``eco.tcl``: the lane's
ECO stage reads the new lines of ``route_eco.tcl`` only where a block names
a repeater cell, which the lane does not, and the top's stages before the ECO
stage don't read ``eco_slew_repeater``. The run is therefore expected to equal
a clean run of ``01a8f3f``; that was not run.

Through the detailed route the run repeated the fifth route: ``5_1_grt`` at
+61.5 ps setup and +0.4 ps hold with 19,283 cells (the report files are
equal), and the detailed route's violations in every iteration (6,952, 842,
505, 30, 11, 11, 1, 1, 1), in 3,037 s at 14 threads against 3,704 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Repair
     - Touched nets
     - Markers at the end
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Time
   * - ``5_3_eco``
     - 27 slew buffers for 34 nets, 7 repeaters, 161 hold buffers for 304 endpoints
     - 822
     - 1 (the spacing at (133.78, 36.08) um)
     - +76.4
     - -12.6 (TNS -17.4)
     - 2,521 s
   * - ``5_4_eco``
     - 2 slew buffers for 4 nets, 2 repeaters, 1 hold buffer for 60 endpoints
     - 88
     - 0
     - +75.4
     - -2.4 (TNS -5.9)
     - 1,434 s

The first pass put repeaters on ``place4143/A`` (0.337 ns), ``place4017/A``
and ``place4098/A`` (spaced, one each) and before ``cfg_wdata[11]``,
``cfg_wdata[5]`` and ``cfg_we`` of lane 0 and ``cfg_wdata[21]`` of lane 7.
The second put one on the 141 um net into ``_11604_/B`` (0.372 ns) and one
before lane 0's ``cfg_wdata[9]``. The second pass's hold repair reported its
60 endpoints repaired (+5.2 ps on its estimates) with one buffer, and on the
routed wires the input ``afe_rx_data[65]`` still missed by 2.4 ps into the RX
FIFO's storage at the stage's extraction. The sign-off read
the same layout at +0.6 ps, with no endpoint missing (*Top sign-off, fifth*).
The run took 3 h 0 min to the top's sign-off verdict (02:24 UTC).

A third pass of the same stage, run by hand on a copy of this run's
``5_4_eco.odb`` at 6 threads beside the sign-off, added 17 hold buffers for
30 endpoints, touched 42 nets, routed clean and reached +1.5 ps hold and
+75.8 ps setup at the stage. The flow does not run it, since the sign-off
passed without it.

Seventh: the release run of ``ae10554``, not finished
=====================================================

Commit: a clean clone of ``ae10554`` with an empty build folder, started at
10:02 UTC as the release run (``make signoff`` with ``--record`` on both
levels, then ``make handoff`` and ``make handoff-readback``). No file of the
checkout changed during the run. The machine had 15 cores at 2.0 GHz, and
each stage took about 2.5 times as long as in the sixth run: the lane's
detailed route 1,391 s against 548 s at 8 threads, the lane's flow and views
43 min against 17, the top's global route with its repair 996 s, and the
top's detailed route 7,786 s against 3,037 s at 14 threads.

Through the detailed route the run repeated the sixth: ``5_1_grt`` at
+61.5 ps setup and +0.4 ps hold with 19,283 cells, 203 of them SLVT, and the
detailed route's violations in every iteration (6,952, 842, 505, 30, 11, 11,
1, 1, 1, 1). The ECO stage read the routed wires at +80.3 ps setup and
-33.2 ps hold at FF (TNS -1,839.7 ps), as the sixth run's did. The lane's
sign-off gave SIGNOFF PASS with the sixth run's figures to the last digit
(*Lane sign-off*, seventh), and the scan shift of the lane, the four-state
simulations of both levels and the parity-fault bench passed on this build.

The ECO stage was still running at 14:27 UTC, when this record was written.
At that speed the top's verdict, flat timing and the hand-off come after the
time the run had, so the release run has no verdict: release 1.0 is not
declared, and the figures of the README stay those of the sixth run.

Eighth: the release run of ``4f909d3``
======================================

Commit: a clean clone of ``4f909d3`` with an empty build folder, started at
15:48 UTC as the release run: ``make build/eq_lane/views.done``, then the
lane's sign-off with ``--record`` and its release bars beside the top's flow
to GDS, then the top's sign-off with ``--record``, and beside it the top's
views and ``make handoff``; after the verdict the top's release bars, flat
timing, the scan shift and the own checks side by side, then
``make handoff-readback``. These are the steps of ``make signoff`` and
``make handoff``, started one by one so that independent steps overlap. No
file of the checkout changed during the run. The flow, constraints, RTL and
Makefile of ``4f909d3`` equal those of ``ae10554`` (the commits between them
change records only).

The machine had 15 cores. The lane's flow and views took 31 min (detailed
route 1,011 s at 8 threads), the top to global route 30 min, its detailed
route 4,892 s at 14 threads, and the two ECO passes 4,272 s and 2,262 s. The
top's GDS was written at 20:04 UTC, 4 h 16 min after the start.

Through every stage the run repeated the sixth: ``5_1_grt`` at +61.5 ps setup
and +0.4 ps hold with 19,283 cells, 203 of them SLVT; the detailed route's
violations in every iteration (6,952, 842, 505, 30, 11, 11, 1, 1, 1, 1); the
ECO stage read the routed wires at +80.3 ps setup and -33.2 ps hold at FF
(TNS -1,839.7 ps) before repair; its first pass inserted 27 slew buffers in 34
nets, 7 slew repeaters and 161 hold buffers, touched 822 nets and ended at
+76.4 ps setup and -12.6 ps hold (TNS -17.4 ps); the second inserted 2 slew
buffers, 2 repeaters (``_11604_/B``, 0.372 ns, and lane 0's
``cfg_wdata[9]``) and 1 hold buffer for 60 endpoints, touched 88 nets, routed
with no marker (555, 43, 0) and ended at +75.4 ps setup and -2.4 ps hold
(TNS -5.9 ps) on the stage's extraction, with 19,760 cells. These are the
sixth run's figures to the last digit.

The top's sign-off gave SIGNOFF PASS at 20:40 UTC (*Top sign-off, sixth*),
flat timing met every target (*Flat timing, sixth*), the hand-off read back
within 10 ps (*Hand-off*, release run), and the release bars passed on both
levels. The last step ended at 21:20 UTC, 5 h 32 min after the start. This
run is release 1.0.
