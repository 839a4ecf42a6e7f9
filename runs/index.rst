=============
Run records
=============

Each run that decided something has a record in this folder. Figures are at
the SS corner (0.63 V, 100 C) for setup and the FF corner for hold, with 5% OCV
and 35 ps setup uncertainty. Placement figures use placement parasitics and
ideal clocks. Figures that rest on the fakeram views are estimates. Each record
names the commit whose RTL and scripts it ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `Lane trial synthesis <lane_trial_synthesis.rst>`_
     - ``eq_lane``
     - synthesis, 12 and 16 taps
     -
     -
     -
     -
     -
     - 21,704 and 24,915 cells
   * - `Lane placement <lane_placement.rst>`_, no scan
     - ``eq_lane``
     - detailed placement
     - +96.6
     - 0
     - +9.8
     - not routed
     - not routed
     - 24,051 cells, 3,193 um2, 44.2%
   * - `Lane placement <lane_placement.rst>`_, scan in
     - ``eq_lane``
     - detailed placement
     - +85.5
     - 0
     - +9.8
     - not routed
     - not routed
     - 24,109 cells, 3,405 um2
   * - `Top placement <top_placement.rst>`_
     - ``visor_eq``
     - detailed placement
     - +101.1
     - 0
     - +10.0
     - not routed
     - not routed
     - 12,401 cells, 2,251 um2
   * - `Lane sign-off <lane_signoff.rst>`_
     - ``eq_lane``
     - GDS, whole sign-off run
     - +42.2
     - 0
     - +8.2
     - 0
     - 0
     - 25,183 cells, 3,516 um2, 52.9%
   * - `Top bench and mutants <top_function.rst>`_
     - ``visor_eq``
     - bench, mutants
     -
     -
     -
     -
     -
     -
   * - `Lane sign-off, second <lane_signoff.rst>`_
     - ``eq_lane``
     - GDS, whole sign-off run, SIGNOFF PASS
     - +43.5
     - 0
     - +8.0
     - 0
     - 0
     - 25,183 cells, 3,516 um2, 52.9%
   * - `Top route <top_route.rst>`_
     - ``visor_eq``
     - GDS, detailed route stopped at five iterations
     - -74.9
     - -265.1
     - -105.5
     - 0
     - 28 router markers
     - 17,933 cells, 2,921 um2
   * - `Top sign-off <top_signoff.rst>`_
     - ``visor_eq``
     - whole sign-off run, SIGNOFF FAIL
     - -78.3
     -
     - -105.5
     - 0
     - 7 markers, 6 shorts
     - 17,933 cells, 194,532 both levels
   * - `Flat timing <flat_timing.rst>`_
     - both
     - flat extracted timing, both modes, SS and FF
     - -122.4
     - -684.9
     - -105.5
     -
     -
     -
   * - `Lane sign-off, third <lane_signoff.rst>`_, the lane's own bench
     - ``eq_lane``
     - whole sign-off run, SIGNOFF PASS
     - +43.5
     - 0
     - +8.0
     - 0
     - 0
     - 25,183 cells, 3,516 um2, 52.9%
   * - `Hand-off views <handoff.rst>`_, first routed top
     - both
     - hand-off views written and read back
     -
     -
     -
     -
     -
     -
   * - `Top route, second <top_route.rst>`_
     - ``visor_eq``
     - GDS, detailed route stopped at five iterations, ECO repair off
     - +17.7
     - 0
     - -29.7
     - 0
     - 4 router markers
     - 18,367 cells, 3,046 um2
   * - `Top sign-off, second <top_signoff.rst>`_
     - ``visor_eq``
     - whole sign-off run, SIGNOFF OPEN
     - +17.7
     - 0
     - -40.2
     - 0
     - 2 markers, 1 short
     - 18,367 cells, 3,046 um2
   * - `Flat timing, second <flat_timing.rst>`_
     - both
     - flat extracted timing, both modes, SS and FF
     - +7.4
     - 0
     - -40.2
     -
     -
     -
   * - `Lane sign-off, fourth <lane_signoff.rst>`_, release run
     - ``eq_lane``
     - whole sign-off run from a clean build, SIGNOFF PASS
     - +43.5
     - 0
     - +8.0
     - 0
     - 0
     - 25,183 cells, 3,516 um2, 52.9%
   * - `ECO route <eco_route.rst>`_
     - ``eq_lane``
     - ECO stage with a raised hold margin, on the routed lane
     - +43.7
     - 0
     - +12.9
     -
     - 0
     - 15 hold buffers added
   * - `Top route, fourth <top_route.rst>`_, release run
     - ``visor_eq``
     - GDS, detailed route of ten iterations, ECO repair off
     - +80.3
     - 0
     - -33.2
     - 0
     - 1 router marker
     - 19,283 cells, 3,160 um2
   * - `Top sign-off, third <top_signoff.rst>`_, release run
     - ``visor_eq``
     - whole sign-off run, SIGNOFF FAIL (three stale pending rows; LVS, DRC and clocks pass)
     - +80.3
     - 0
     - -33.2
     - 0
     - 1 router marker
     - 19,283 cells, 3,160 um2, 194,885 both levels
   * - `Flat timing, third <flat_timing.rst>`_, release run
     - both
     - flat extracted timing, functional mode, SS and FF
     - +43.5
     - 0
     - -31.1
     -
     -
     -
   * - `Hand-off, release run <handoff.rst>`_
     - both
     - the top's three models written; stopped at the notched LEF
     -
     -
     -
     -
     -
     -
   * - `Lane sign-off, fifth <lane_signoff.rst>`_, at ``a01eb37``
     - ``eq_lane``
     - whole sign-off run, SIGNOFF PASS
     - +43.5
     - 0
     - +8.0
     - 0
     - 0
     - 25,183 cells, 52.9%
   * - `Top route, fifth <top_route.rst>`_, at ``a01eb37``
     - ``visor_eq``
     - detailed route at 14 threads (3,704 s) and the ECO stage's repair (2,982 s)
     - +78.0
     - 0
     - -13.1
     - 0
     - 1 router marker
     - 19,709 cells, 3,194 um2
   * - `ECO route <eco_route.rst>`_, on the routed top
     - ``visor_eq``
     - second pass of the repair on the first pass's result, by hand
     - +77.7
     - 0
     - +0.1
     -
     - 0
     - 19,750 cells
   * - `Top sign-off, fourth <top_signoff.rst>`_, at ``a01eb37``
     - ``visor_eq``
     - whole sign-off run, SIGNOFF OPEN (routing, slack, electrical)
     - +78.0
     - 0
     - -5.1
     - 0
     - 1 router marker
     - 19,709 cells, 3,194 um2
   * - `Flat timing, fourth <flat_timing.rst>`_, at ``a01eb37``
     - both
     - flat extracted timing, both modes, SS and FF
     - +43.5
     - 0
     - -5.1
     -
     -
     -
   * - `Hand-off <handoff.rst>`_, release candidate
     - both
     - every view written; read-back within 10 ps on all 18 comparisons
     -
     -
     -
     -
     -
     -
   * - `Top route <top_route.rst>`_, keep-out halo trial
     - ``visor_eq``
     - detailed route and both ECO passes with the obstruction widened on the signal layers (not committed)
     - +57.4
     - 0
     - +1.0
     - 0
     - 0; 21 slew pins over
     - 20,240 cells
   * - `ECO route <eco_route.rst>`_, slew repeaters on the routed wires
     - ``visor_eq``
     - second pass with repeaters on the first pass's result of ``a01eb37``, and ``signoff run --only electrical,slack,routing``
     - +77.6
     - 0
     - +1.0
     -
     - 0
     - 19,757 cells
   * - `Lane sign-off, sixth <lane_signoff.rst>`_, at ``3a8bace``
     - ``eq_lane``
     - whole sign-off run, SIGNOFF PASS
     - +43.5
     - 0
     - +8.0
     - 0
     - 0
     - 25,183 cells, 3,516 um2
   * - `Top route, sixth <top_route.rst>`_, ``3a8bace`` and ``01a8f3f`` from the ECO stage on
     - ``visor_eq``
     - detailed route and both ECO passes with slew repeaters
     - +75.4
     - 0
     - -2.4 (stage)
     - 0
     - 0
     - 19,760 cells
   * - `Top sign-off, fifth <top_signoff.rst>`_, same run
     - ``visor_eq``
     - whole sign-off run, SIGNOFF PASS
     - +75.4
     - 0
     - +0.6
     - 0
     - 0
     - 19,760 cells, 3,198 um2
   * - `Flat timing, fifth <flat_timing.rst>`_, same run
     - both
     - flat extracted timing, both modes, SS and FF, every target met
     - +43.5
     - 0
     - +1.6
     -
     -
     -
   * - `Hand-off <handoff.rst>`_, signed-off run
     - both
     - every view written; read-back within 10 ps on all 18 comparisons
     -
     -
     -
     -
     -
     -
   * - `Top route <top_route.rst>`_, third ECO pass by hand
     - ``visor_eq``
     - a third pass of the ECO stage on a copy of the sixth route's result (not in the flow)
     - +75.8
     - 0
     - +1.5 (stage)
     -
     - 0
     - 19,781 cells
   * - `Top sign-off, fifth <top_signoff.rst>`_ and `Lane sign-off, sixth <lane_signoff.rst>`_, release bars
     - both
     - ``signoff run --release`` on each level at ``186a533``, same build: SIGNOFF PASS on both
     - +75.4
     - 0
     - +0.6
     -
     - 0
     -
   * - `Flat timing, fifth <flat_timing.rst>`_, run again with the clock gates released
     - both
     - flat extracted timing at ``8a204a7`` on the same netlists, shift mode with every clock gate's SE held at 0; read-back at ``0234de8``
     - +43.5
     - 0
     - +1.6
     -
     -
     -
   * - `Top route, seventh <top_route.rst>`_ and `Lane sign-off, seventh <lane_signoff.rst>`_
     - both
     - release run of ``ae10554``: lane SIGNOFF PASS; top through detailed route, equal to the sixth run; stopped in the ECO stage without a verdict
     - +80.3 (top, routed, before ECO)
     - 0
     - -33.2 (top, before ECO)
     -
     - 1 marker after detailed route
     - 19,283 cells
   * - `Lane sign-off, eighth <lane_signoff.rst>`_, release run
     - ``eq_lane``
     - release run of ``4f909d3``: whole sign-off run and release bars, SIGNOFF PASS on both
     - +43.5
     - 0
     - +8.0
     -
     - 0
     - 24,913 cells, 8,442.4 um2
   * - `Top route, eighth <top_route.rst>`_, release run
     - ``visor_eq``
     - release run of ``4f909d3``: every stage to GDS, equal to the sixth run
     - +75.4 (stage)
     - 0
     - -2.4 (stage)
     -
     - 0 markers
     - 19,760 cells
   * - `Top sign-off, sixth <top_signoff.rst>`_, release run
     - ``visor_eq``
     - whole sign-off run and release bars, SIGNOFF PASS on both
     - +75.4
     - 0
     - +0.6
     - 0
     - 0
     - 19,760 cells, 3,198 um2
   * - `Flat timing, sixth <flat_timing.rst>`_, release run
     - both
     - flat extracted timing, both modes, SS and FF, every target met
     - +43.5
     - 0
     - +1.6
     -
     -
     -
   * - `Hand-off <handoff.rst>`_, release run
     - both
     - every view written; read-back within 10 ps on all 18 comparisons
     -
     -
     -
     -
     -
     -
   * - `Power profile <power_profile.rst>`_, release 1.0 build of ``4f909d3``
     - both
     - power by unit and group, register hold shares and SRAM access on the workload, from the release build without a new one
     -
     -
     -
     -
     -
     -
   * - `Power closure, release 1.1 <power_closure.rst>`_, gated lane
     - ``eq_lane``
     - whole sign-off run at the derived size, SIGNOFF PASS; 11.09 mW, utilization 55.16%
     - +47.9
     - 0
     - +7.6
     -
     - 0
     - 22,943 cells, 8,083.3 um2
   * - `Power closure, release 1.1 <power_closure.rst>`_, gated top
     - ``visor_eq``
     - tree stage, then global route stopped in hold repair
     - +19.7 (tree stage)
     -
     - -79.5 (global route, before repair)
     - 0
     -
     - 18,600 cells
   * - `Power closure, release 1.1 <power_closure.rst>`_, global route of the gated top
     - ``visor_eq``
     - global route trials on one tree; reserve on M2 and M3 only, repair on read-back parasitics
     - +49.8
     - 0
     - +7.7
     - 0
     -
     - 17,664 cells, 3,032.5 um2
   * - `Power closure, release 1.1 <power_closure.rst>`_, gated top routed
     - ``visor_eq``
     - detailed route, then the first ECO stage stopped on a clock gate's slew
     - +53.3 (extracted)
     - 0
     - -29.4 (extracted, before ECO)
     - 0
     - 0
     - 17,664 cells, 3,032.5 um2
   * - `Power closure, release 1.1 <power_closure.rst>`_, release rehearsal of ``f27768d``
     - both
     - lane SIGNOFF PASS; top detailed route (2 violations left), first ECO stage stopped at the session's end; top power before ECO 95.15 mW, own cells 6.107 mW
     - +22.7 (top, extracted, before ECO)
     - 0
     - -10.7 (top, extracted, before ECO)
     - 0
     - 2 (top, detailed route)
     - 16,957 cells at the tree stage
   * - `Power profile, release 1.1 before top ECO <power_profile_1_1.rst>`_
     - both
     - power by unit and group, register hold shares and SRAM access on the workload; the top before its ECO stages
     -
     -
     -
     -
     -
     -
   * - `Power closure, release 1.1 <power_closure.rst>`_, second attempt: light tree buffers
     - both
     - ``2b39763``: tree-stage variants; lane SIGNOFF PASS again; top routed (3 violations left), power before ECO 94.686 mW, own cells 5.644 mW; ECO stages not finished
     - +8.9 (top, extracted, before ECO)
     - 0
     - -27.9 (top, extracted, before ECO)
     - 0
     - 3 (top, detailed route)
     - 16,969 cells at the tree stage
   * - `Power profile, release 1.1 with light tree buffers, before ECO <power_profile_1_1_tree.rst>`_
     - both
     - power by unit and group, register hold shares and SRAM access on the workload; the top of ``2b39763`` before its ECO stages
     -
     -
     -
     -
     -
     -
   * - `Top sign-off <top_signoff.rst>`_, release 1.1, development build
     - ``visor_eq``
     - ``2b39763`` through both ECO stages and sign-off: SIGNOFF FAIL on setup, slew at two ECO repeaters and ``afe_rx_clk`` port skew (67.8 ps); power 94.698 mW, own cells 5.655 mW; release run of ``07c7a47`` stopped in the top's detailed route; the second ECO stage again with ``b09472b``: the 0.46 ns pins gone, setup -32.3 ps
     - -7.9
     - -7.9
     - +5.2
     - 0
     - 0 (sign-off DRC passed)
     - 17,783 cells, 2,943.9 um2
   * - `Top sign-off <top_signoff.rst>`_, crossing repair
     - ``visor_eq``
     - ``929a7ce``: detailed route with 372 markers; first ECO stage stopped on a clock net's slew, then running when the day ended; sign-off of the routed top before the ECO stages: SIGNOFF FAIL on routing, DRC, LVS shorts (markers above the keep-out's north-east corner), hold, slew and ``dsp_clk`` port skew; function checks pass; power 94.609 mW, own cells 5.567 mW
     - +21.0
     - 0
     - -25.9
     - 0
     - 314 router markers, 45 DRC markers
     - 17,484 cells, 2,901.6 um2
   * - `Top with a wires-only band <top_band.rst>`_
     - ``visor_eq``
     - ``0020519`` by ``make`` through both ECO stages and sign-off: SIGNOFF OPEN (26 passed; hold, slew at ECO repeaters, ``afe_rx_clk`` port skew, clock slew of the column 0 channel leaves and record open); routing, DRC and LVS pass; power 94.73 mW, own cells 5.688 mW
     - +37.2
     - 0
     - -18.6
     - 0
     - 0
     - 17,595 cells, 2,930.9 um2
   * - `Top with the register handshake mended <top_once.rst>`_
     - ``visor_eq``
     - ``5c66266`` (RTL of ``791eeb7``) by ``make`` from synthesis through both ECO stages and sign-off: hold, ``afe_rx_clk`` port skew (56.3 ps) and clock slew (34.9 ps) pass, and so do flat timing in both modes and all 18 read-back comparisons; open: the top's own power 6.575 mW against 6.0, ``pcs_tx_valid`` without port buffers, slew at ECO repeaters, record; power 95.62 mW
     - +16.3
     - 0
     - +5.3
     - 0
     - 0
     - 18,347 cells, 3,028.1 um2
   * - `Top with the handshake run to the end <top_handshake_end.rst>`_
     - ``visor_eq``
     - ``71136bf`` (RTL of ``c5a8ce5``) by ``make`` from synthesis through both ECO stages and sign-off: the top's own power (5.864 mW), the port buffers, hold, port skews and clock slew (33.4 ps) pass, and so do all 18 read-back comparisons; open: setup -45.2 ps on ``pcs_tx_valid[0]`` to ``tx_ready``, slew at ECO repeaters, one M2 marker, record; power 94.91 mW
     - -45.2
     - -45.2
     - +4.9
     - 0
     - 1
     - 18,633 cells, 3,002.2 um2
   * - `Top with a third ECO stage <top_eco_third.rst>`_
     - ``visor_eq``
     - ``d8b5073`` (RTL of ``c5a8ce5``): the layout of ``71136bf`` through a third ECO stage of the top's own edits and sign-off: setup, hold, slew, routing, the top's own power (5.863 mW), the port buffers, port skews and clock slew (33.4 ps) pass; open: record; power 94.91 mW
     - +70.8
     - 0
     - +5.0
     - 0
     - 0
     - 18,633 cells, 3,002.2 um2
