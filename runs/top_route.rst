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
