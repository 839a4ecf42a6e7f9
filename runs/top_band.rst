==============================
Top with a wires-only band
==============================

Commit: ``0020519``. The RTL is that of ``bc3f416`` (the crossing repair), and
the lane is the routed lane of ``929a7ce``, whose sign-off gave SIGNOFF PASS
(*Top sign-off*, section Crossing repair). The top ran with ``make`` from its
floorplan on, in a development checkout with the lane's databases kept. The
lane's stages were not run again: ``flow/lib/floorplan.tcl`` changed for a
trial and back, so its floorplan and grid stages ran once more and gave
databases of the same size before they were stopped, and the lane's later
files were then marked current with ``make -t``.

Cause
=====

In the detailed route of ``929a7ce``, 371 of the 372 markers lay on M2 to M4
within (165, 35) to (180, 43) um, at the east end of the band between the
keep-out and the south row. The band had rows, and the placer had put 1,281
cells there (190.3 um2), among them RX FIFO clock gates and storage words,
register bank fields and 51 clock buffers. Cell area over the bins of
5 x 2 um at x = 170 um reached 92%, right where the strip's east-west nets
leave the band::

    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0__17795__column1_gclk
        bbox = (173.4840, 38.6270) - (173.5020, 38.6460) on Layer M3

The sign-off of that routed top also failed on the port skew of ``dsp_clk``:
``g_tx[1].u_tx_credit.tx_ready`` came 87.5 ps after the mean of the 39 port
registers at SS, against 58.8 ps. Each port's ``tx_ready`` and ``transfer``
registers take ``pcs_tx_valid``, but the placer leaves them in the strip
beside the credit count, on the strip's tree, while the port's other input
registers stand in the north margin on the drops' branches.

Fix
===

- The floorplan cuts the rows of the band over the keep-out's width plus
  2.16 um on each side, up to the south row, so the band carries wires only.
  At placement no cell stands there (``check_top_floorplan.tcl``,
  ``keepout_band_wires``).
- The tree stage takes the four transmit port registers off the strip's tree
  and hangs them on the nearest drop through a delay chain of their own, as
  it does the groups above the strip.

Two other ways to the second fix were tried and dropped:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - a fence of the two registers of each port beside its pins
     - ``[ERROR GPL-0304] RePlAce diverged at initial iteration with
       steplength being nan``
   * - the two registers fixed in the top row beside the pins
     - the credit count's last gates stayed in the strip, and
       ``pcs_tx_valid[0]`` ran down to them and back: -223.9 ps at global
       route
   * - the same, with the count's two room terms kept as nets in synthesis
     - the last two gates still stood in the strip (y = 35 um) at placement,
       so the trial was stopped there

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
     - ``929a7ce``
   * - placement
     - 4 min
     - setup +141.8 ps (ideal clocks), hold +9.6 ps
     -
   * - ``5_cts``
     - 257 s
     - setup +58.8 ps, hold +10.0 ps on placement parasitics
     -
   * - ``5_1_grt``
     - 249 s
     - overflow 0; setup -39.8 ps (``pcs_tx_valid[0]`` to ``tx_ready``), hold
       +5.0 ps; the 38 top registers of the ``pcs_tx_`` ports at 591.2 to
       614.1 ps at SS
     - setup -97.2 ps, hold +0.6 ps
   * - ``5_2_route``
     - 2,564 s at 14 threads
     - markers 7,738, 1,089, 747, 59 and 2 after iterations 0 to 4
     - 3,843 s; 9,719 to 372 markers
   * - ``5_3_eco``
     - 1,744 s
     - before repair setup +38.9 ps, hold -27.4 ps; 41 slew buffers on 57
       nets, 37 repeaters, 30 hold buffers, 457 touched nets; markers 2,113
       after the incremental pass, then 255, 1 and 0; after it setup +38.5 ps,
       hold -23.3 ps
     - stopped after 18 steps, 160 markers left
   * - ``5_4_eco``
     - 2,193 s
     - 5 slew buffers on 9 nets, 21 repeaters, 3 hold buffers, 77 touched
       nets; markers 1,195 after the incremental pass, then 99, 2, 2 and 0;
       after it setup +37.2 ps, hold -7.0 ps
     -
   * - ``6_final``
     - 89 s
     - fill, DEF, netlist, GDS
     -

The picture is the final stage's, scaled down:

.. image:: visor_eq_route_band.png
   :alt: Routed top of 0020519, with the band above the keep-out free of cells

Sign-off
========

The lane's sign-off ran again first, since the lane's GDS of ``929a7ce`` had
been written anew by its ECO stages after its sign-off, and the top's check
``levels`` wants a lane run on the same file. It gave SIGNOFF PASS (29
passed) with the same figures (11.13 mW, logic 6.9574 mW, setup +39.7 ps,
hold +12.1 ps). The top's ``make visor_eq-signoff``::

    PASS  routing      6 of 6 items passed, 1121 s
    PASS  drc          3 of 3 items passed, 839 s
    PASS  lvs          7 of 7 items passed, 427 s
    PASS  ir           2 of 2 items passed, 907 s
    OPEN  slack        29 of 33 items passed, 486 s
        fail hold/func/FF: -0.018551 ns (at least 0), pcs_tx_sym[5] to
          g_tx[0].u_tx_credit.transfer_sym[5]$_DFF_P_/D; 8 of 9183 endpoints miss
    OPEN  electrical   7 of 13 items passed, 485 s
        fail slew/func/SS: 11 pins over; worst eco_5_4_slew7694/A 0.3957 ns (at most 0.32)
    OPEN  clocks       23 of 28 items passed, 594 s
        fail port_skew/func/SS/afe_rx_clk: 0.07056 ns (at most 0.0625),
          u_rx_fifo.storage[845]$_DFF_P_/CLK at 0.3987, mean 0.3281; 49 of 1281 port registers over
        fail slew/func/TT: 75.922 ps (at most 60), g_port[0].u_sequencer.apply_count[3]$_DFFE_PP_/CLK; 6 of 4148 pins over
    figures: ... cell_area_um2=2930.9 wire_length_um=2.9511e+05 power_mw=94.73
      setup_slack_ns=0.037171 hold_slack_ns=-0.018551 ... top_logic_power_mw=5.6881
    SIGNOFF OPEN visor_eq (not signed off): 26 passed; open: slack, clocks, electrical, record;
      not applicable: frozen, antenna, rebuilt, faults

A first run of the same sign-off, before the lane's, failed ``levels`` and
counted the top's own cells alone in ``power_mw`` (5.688 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``929a7ce``, before ECO
     - ``0020519``
   * - router markers, DRC markers
     - 314, 45
     - 0, 0
   * - setup at SS, hold at FF
     - +21.0 ps, -25.9 ps
     - +37.2 ps, -18.6 ps
   * - slew, pins over
     - 54 (0.484 ns)
     - 11 (0.396 ns)
   * - port skew of ``dsp_clk`` at SS
     - 87.5 ps
     - 53.4 ps (limit 58.8 ps)
   * - port skew of ``afe_rx_clk`` at SS
     - within 62.5 ps
     - 70.6 ps
   * - clock slew at TT
     - within 60 ps
     - 75.9 ps
   * - power, own cells
     - 94.609 mW, 5.567 mW
     - 94.73 mW, 5.688 mW

Causes of what stays open, read from the database of ``5_4_eco``:

- ``afe_rx_clk``: the late storage words stand just east of the keep-out
  (x = 183 to 195 um, y = 7 to 12 um), up to 75.9 ps after the storage's mean
  on the flow's own extraction. Their clock gates hang on
  ``clkbuf_leaf_4_afe_rx_clk``, which stands at (129.9, 1.6) um west of the
  keep-out and drives ten gates, a buffer and an inverter from x = 110 to
  194 um. It drives 63.6 fF at 70.4 ps of slew and takes 110 ps, and its
  gates then take 122 ps. The tree stage's split of wide leaves leaves a
  net alone when it drives a buffer.
- clock slew: ``clknet_channel_0_1`` and ``clknet_channel_0_0`` carry the
  column 0 channel group (23 registers, in the west margin from y = 51 to
  154 um and four sequencer registers in the row channel), cut into two
  leaves along x alone, so each spans about 100 um.
- hold: the transmit registers in the north margin hang on delay chains
  balanced to the lanes at SS. At FF they arrive about 60 ps after the
  register nearest the mean, ``g_port[0].u_deskew.stamp[46]`` (317.3 ps), to
  which the input delays refer. The second ECO stage repaired hold to
  +5.2 ps against its own extraction with 3 buffers, read -7.0 ps after its
  route, and the sign-off read -18.6 ps.
- slew: the 11 pins are inputs of the second ECO stage's own repeaters.

Flat timing and the own checks
==============================

``make -k -j4 flat-timing own-checks output-compare`` after the top's sign-off, and
``make eq_lane-scan-shift visor_eq-scan-shift eq_lane-four-state
visor_eq-four-state bench-parity-fault``::

    mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
    func   slow         37.2        0.0       4.8       0.0
    func   fast        303.1        0.0     -18.5     -41.6
    shift  slow        748.7        0.0      -3.7     -19.9
    shift  fast        949.3        0.0      -6.4     -57.7

The functional hold miss is the sign-off's. In shift mode the worst paths
run from ``afe_rx_data`` inputs into RX FIFO words (``afe_rx_data[48]`` to
``u_rx_fifo.storage[528]`` at SS, ``afe_rx_data[55]`` to
``u_rx_fifo.storage[55]`` at FF), which the sign-off's shift mode passes.

The scan shift of the top (12 chains, 256 bits each, no wrong bit) and of the
lane, the four-state runs (654 and 192 cycles, no unknown control bit), the
lane's utilization (53.05%), the channels, the outline, the keep-out in the
database and on every GDS layer, the SLVT shares (0.27% lane, 1.19% top) and
the IR sum (1.093% VDD, 1.078% VSS) passed. ``bench-parity-fault`` had
not built since the clock gating of ``1604ceb`` (no ``clock_gate`` module and
no model of its cell in its file list) and passes since ``752f3d5``. The
output comparison with release 1.0 gives 28 of 36 of the top's comparisons
equal and 9 of 9 of the lane's, as described in *Output comparison with
release 1.0*.

Hand-off
========

``make handoff`` then wrote the views of both levels from these databases, and
``make handoff-readback`` timed them in fresh sta sessions. 17 of its 18
comparisons agree within 10 ps, the top's with flat timing to 0.3 ps at most.
One fails::

    FAIL eq_lane shift slow setup against its sign-off run: read-back +229.3 ps,
      reference +241.5 ps, difference -12.2 ps (within 10)

Both name the same path, from the lane's ``cfg_req`` input to the enable of
the clock gate ``_42424_``. The cause was not looked into. In release 1.0's
release run, before the lane's clocks were gated, the largest difference was
1.0 ps.

Not run: a release run from a clean checkout.

Next
====

- Split a clock net whose sinks stand on both sides of the keep-out, with a
  copy of its driver on the far side, buffers among the sinks included.
- Cut the groups above the strip by span, as the wide leaves are, and not
  by x alone.
- Give the ECO stages a hold margin that covers the 11.5 ps between their
  reference register and the sign-off's, or balance the north margin's
  chains at FF as well.
