===========
Flat timing
===========

Commit: the top of *Top sign-off* and the lane of *Lane sign-off, second*,
timed with the flat timing script of the commit that adds this record.

``make flat-timing`` read both sign-off runs' final netlists into sta, linked
``visor_eq`` with its eight ``eq_lane`` instances, and read the top's
extracted parasitics and, with ``-path``, the lane's for each instance, in
both modes at SS and FF, one session each (about four minutes a session).
The summary, from ``scripts/flat_timing/summary.py``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func
     - SS
     - -122.4
     - -684.9
     - -43.2
     - -514.9
   * - func
     - FF
     - +60.8
     - 0
     - -105.5
     - -2,073.7
   * - shift
     - SS
     - -306.0
     - -306.0
     - -114.0
     - -371.1
   * - shift
     - FF
     - -167.4
     - -167.4
     - -106.1
     - -1,037.4

Flat timing misses every target. Across the lane boundaries it shows misses
that the top's sign-off, which times each lane by its Liberty view, does not::

    func   slow   cfg_in         setup    -68.1 u_lane6  u_bank_dsp.cfg_wdata[8] -> u_lane6/cfg_wdata_q[8]
    func   slow   cfg_out        setup    -63.7 u_lane1  u_lane1/cfg_rdata[28] -> u_bank_dsp.response_data[28]
    func   slow   tx_sym         setup   -122.4 u_lane0  pcs_tx_valid[0] -> u_lane0/tx_valid_q
    func   slow   ft_txsym_in    setup   -105.4 u_lane0  pcs_tx_valid[0] -> u_lane0/u_ft_txsym.entry_station[5]
    func   slow   scan           setup    -73.7 u_lane6  scan_in[10] -> u_lane6/tx_dac[0] SI
    func   fast   ctl_out        hold     -48.2 u_lane4  u_lane4/ctl_frozen -> frozen[4]
    func   fast   tx_sym         hold     -31.1 u_lane2  pcs_tx_sym[9] -> u_lane2/tx_sym_q[1]
    func   fast   ft_txsym_in    hold     -30.0 u_lane2  pcs_tx_sym[12] -> u_lane2/u_ft_txsym.entry_station[0]
    func   fast   ft_dac_out     hold      -8.9 u_lane5  u_lane5/u_ft_dac.out_data[1] -> g_tx[1].u_tx_fifo.storage[601]

The register bus misses setup in both directions at lanes 6 and 1 in flat
timing and not in the top's sign-off, which times each lane by its Liberty
view; the difference has not been traced yet. ``pcs_tx_valid`` misses setup
through the credit gate in the strip, as in the top's sign-off. The
``pcs_tx_sym`` hold misses at lane 2 have not been traced yet either.
The shift-mode misses are the ``apb_presetn`` to
``apb_pready`` output and the ``dsp_rst_n`` removal of the top's sign-off.
The segment figures of each long bus are in the bus plan.

Second
======

Commit: ``fdbce6b``, on the netlists and parasitics of *Top sign-off, second*
and *Lane sign-off, third*. ``make flat-timing`` now reads the top's
constraints with each mean-arrival reference resolved on the top alone
(``scripts/handoff/resolve_sdc.tcl``), as the top's sign-off reads them;
resolved in the flat session, over the lanes' registers too, the reference
moved (*Hand-off views*).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func
     - SS
     - +7.4
     - 0
     - -39.2
     - -72.6
   * - func
     - FF
     - +335.9
     - 0
     - -40.2
     - -1,307.7
   * - shift
     - SS
     - +943.9
     - 0
     - -43.1
     - -86.5
   * - shift
     - FF
     - +1,047.3
     - 0
     - -36.5
     - -158.6

Setup is met in both modes and at both corners, and every setup miss of the
first run is gone: the register bus (now +197.7 ps into lane 6 and +505.1 ps
out of lane 2), the transmit entry (+511.7 ps), the scan inputs in functional
mode (+224.4 ps) and the shift-mode reset paths. The worst setup path is
``u_lane1/tx_dac_valid`` to a TX FIFO clock gate, +7.4 ps. The worst hold
misses are the north-edge inputs that the top's sign-off shows too
(``pcs_tx_sym[0]`` to ``transfer_sym[0]``, -40.2 ps at FF). Across the lane
boundaries five hold misses at FF remain that the top's sign-off, which times
the lanes by their views, does not show::

    func   fast   ft_sample_in   hold     -31.3 u_lane5  u_rx_fifo.read_data[97] -> u_lane5/u_ft_sample.entry_station[17]
    func   fast   scan           hold     -27.8 u_lane1  scan_in[5] -> u_lane1/tx_dac[0] SI
    func   fast   rx_sample      hold     -25.8 u_lane5  u_rx_fifo.read_data[109] -> u_lane5/rx_pair_q[9]
    func   fast   ctl_in         hold      -8.2 u_lane5  g_port[1].u_sequencer.force_data -> u_lane5/force_data_q
    func   fast   cfg_in         hold      -6.6 u_lane5  u_bank_dsp.cfg_req[5] -> u_lane5/cfg_req_q

The same paths keep +4.3 to +50.8 ps at SS. The views' hold arcs are taken at
10 ps input transition and with the lane's own clock tree derated in the
lane's session, and flat timing derates that tree as part of the path to the
top's register; the cause of the remaining difference was not traced in this
pass. Each is a hold repair at the top's side of the boundary, which the ECO
stage's repair, off at the top in this pass, would make.

Lane views against flat timing
==============================

The top times each lane by the lane's Liberty view, and at FF the view gave
the top 12 to 15 ps more hold slack at the lane inputs than flat timing. The
top's sign-off does show three of the five misses of *Second*, only smaller,
and passes the other two:

.. list-table::
   :header-rows: 1

   * - Lane pin
     - Flat (ps)
     - Top with the view (ps)
     - Lane alone (ps)
     - Top with the new view (ps)
   * - ``u_lane5/ft_sample_in[17]``
     - -31.3
     - -16.6
     - +9.6
     - -31.7
   * - ``u_lane1/scan_in``
     - -27.8
     - -15.7
     - +14.5
     - -30.7
   * - ``u_lane5/rx_sample[9]``
     - -25.8
     - -11.5
     - +10.4
     - -26.3
   * - ``u_lane5/ctl_force_data``
     - -8.2
     - +4.1
     - +18.2
     - -11.7
   * - ``u_lane5/cfg_req``
     - -6.6
     - +5.8
     - +11.6
     - -9.3

Each path was reported with ``report_checks -path_delay min -format
full_clock_expanded`` in four sessions, all at FF in functional mode: flat, as
``make flat-timing`` loads it; the top with the lane's fast view, with the
libraries, database, parasitics and constraints of the top's sign-off; the
lane alone, as the lane's sign-off loads it, from the lane port to the same
register; and the view session of ``flow/lib/views.tcl``. The lane alone
starts its inputs at the lane's own mean register clock arrival and drives
every port through a ``BUFx2``, so its slack is not comparable with the other
two and serves only to show the lane's internal terms.

Cause
-----

Hold slack, flat minus the top with the old view, split by term (ps):

.. list-table::
   :header-rows: 1

   * - Term
     - ``ft_sample_in[17]``
     - ``scan_in``
     - ``cfg_req``
   * - Lane clock tree derate (1.05) missing from the hold arc
     - -6.4
     - -6.2
     - -6.2
   * - Clock transition at the lane's clock pin
     - -6.3
     - -6.2
     - -6.3
   * - Lane data path derate (0.95) missing from the hold arc
     - -2.3
     - -2.5
     - -2.4
   * - Data transition at the lane pin
     - +0.8
     - +2.8
     - +2.6
   * - Top side: wire to the lane's first cell, CRPR
     - -0.5
     - -0.2
     - -0.1
   * - Sum
     - -14.7
     - -12.1
     - -12.4
   * - Flat minus view
     - -14.7
     - -12.2
     - -12.4

The library hold time (4.1, 6.3 and 5.1 ps), the 8 ps uncertainty and CRPR
(-2.4, 0 and -2.4 ps) are the same in flat timing and at the view's pin, and
the top's derates reach only the view's delay arcs, never its check arcs.

``write_timing_model`` takes its setup and hold values without the derates of
the lane's constraints. For ``ft_sample_in[17]`` falling, the model printed a
lane clock latency of 127.3 ps and a data path of 46.8 ps, which are the
session's 133.7 and 44.4 ps divided by 1.05 and 0.95, so the arc of 84.6 ps
lacks 8.7 ps of the lane's own variation. With every derate set to 1.0, the
same queries that the fix uses gave all 480 setup and hold values of the model
within 0.001 ps. The view session also drove the lane's clock port with an
ideal edge, since the port drivers are left out. The lane's first clock
buffer then took 13.7 ps, against 19.9 ps behind the 27.4 ps edge that the
top's tree delivers to lane 5. The top's tree delivers 19.6 to 33.0 ps to the
eight lane clock pins at FF (median 27.8 ps), 20.4 to 34.0 ps at TT and 24.0
to 37.3 ps at SS (median 31.7 ps). The data transition of 10 ps is the lower
end of the lane's budget and keeps the view 0.8 to 3.4 ps pessimistic on
these paths, as intended.

Fix
---

``flow/lib/views.tcl`` now sets the clock port's transition to the median of
the top's tree at the lane pins (28 ps in the fast and typical views, 32 ps in
the slow one) and, after writing the model, times each data input's setup and
hold checks again with the lane's derates and writes them over the model's
values. The fast view regenerated this way raised every hold arc by 14.6 to
16.1 ps and every setup arc by 2.2 to 3.7 ps. Timed with it, the top's hold at
the five endpoints is within 0.4 to 3.5 ps of flat timing, on the pessimistic
side (last column above). Over the 64 lane input groups of the flat summary at
FF, the view minus flat went from +8.1 to +18.9 ps (mean +14.3) to -7.3 to
+9.3 ps (mean +0.6). The regenerated slow view moved the top's setup WNS at SS
from +17.7 to +7.7 ps, against +7.4 ps flat.

The clock transition also reaches the lane's mean clock arrival, which the
top's clock tree reads to level its registers above the strip:

.. list-table::
   :header-rows: 1

   * - View
     - Early before (ps)
     - Late before (ps)
     - Early after (ps)
     - Late after (ps)
   * - fast
     - 112.4
     - 129.0
     - 118.2
     - 135.4
   * - slow
     - 181.1
     - 209.0
     - 190.1
     - 219.0

Not run and open
----------------

The three views were regenerated outside the views rule, and only the fast
and slow ones were timed at the top. The hand-off views, the top's sign-off
and flat timing were not rerun with them. The typical view's mean arrival
moved from 137.3 and 158.0 ps to 144.3 and 165.7 ps. Shift mode was not
compared. The five hold misses stay, as a repair on the top's side of the
boundary. Lane-to-lane inputs (``tx_sym``,
``ft_dac_in``, ``ft_sym_in``) keep up to 9.3 ps more hold slack through the
views than flat, at 55 ps or more of slack; their clock-to-output side was not
traced. One clock transition serves all eight lanes, so a lane at either end
of the range differs by about 1 to 2 ps from its own figure.

Third
=====

Commit: ``2df9dd1``, on the netlists and parasitics of *Top sign-off, third*
and *Lane sign-off, fourth*, in the release run. Functional mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func
     - SS
     - +43.5
     - 0
     - -11.2
     - -48.7
   * - func
     - FF
     - +379.4
     - 0
     - -31.1
     - -1,421.2

The worst boundary holds at FF are the RX FIFO's output register into lanes
3 and 1, the columns next to the keep-out::

    boundary u_lane3 ft_sample_in min -31.1 u_rx_fifo.read_data[56]$_DFF_P_/QN u_lane3/u_ft_sample.entry_station[16]$_DFF_P_/D
    boundary u_lane3 rx_sample min -28.6 u_rx_fifo.read_data[61]$_DFF_P_/QN u_lane3/rx_pair_q[1]$_DFF_P_/D
    boundary u_lane1 rx_sample min -8.2 u_rx_fifo.read_data[20]$_DFF_P_/QN u_lane1/rx_pair_q[0]$_DFF_P_/D

Every boundary group meets setup at SS, the tightest at 80.0 ps (lane 1's
``tx_dac_valid`` to a TX FIFO clock gate). Flat timing agrees with the top's
sign-off within 2.1 ps on the worst hold at FF (-31.1 against -33.2 ps) and
is the same at SS (-11.2 ps). The shift-mode runs had not finished when this
record was written and are not reported.

Fourth
======

Commit: ``a01eb37``, on the netlists and parasitics of *Top sign-off,
fourth* and *Lane sign-off, fifth*, both modes (``make flat-timing``,
``build/flat_timing/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func
     - SS
     - +43.5
     - 0
     - +16.3
     - 0
   * - func
     - FF
     - +369.1
     - 0
     - -5.1
     - -5.7
   * - shift
     - SS
     - +954.3
     - 0
     - +26.2
     - 0
   * - shift
     - FF
     - +1,063.0
     - 0
     - +3.4
     - 0

Three paths miss hold at FF in functional mode: the top's own miss of
*Top sign-off, fourth* and two RX FIFO outputs into lane 5, which the top's
sign-off times through the lane's Liberty view and finds met::

    pcs_tx_sym[4] -> g_tx[0].u_tx_credit.transfer_sym[4]$_DFF_P_ -5.1
    u_rx_fifo.read_data[107]$_DFF_P_ -> u_lane5/rx_pair_q[7]$_DFF_P_ -0.4
    u_rx_fifo.read_data[112]$_DFF_P_ -> u_lane5/rx_pair_q[12]$_DFF_P_ -0.2

The RX FIFO's holds into lanes 3 and 1 (-31.1 ps in the third run) are met
after the ECO stage's repair. The tightest setup across a lane boundary at SS
is 77.9 ps (lane 1's ``tx_dac_valid`` to a TX FIFO clock gate). Shift mode
meets setup and hold at both corners. The summary lists 280 port groups
without a constrained path, at both corners: in each mode the four
feedthrough groups that each lane's position leaves tied off (128 in
functional mode), and in shift mode also the DAC feedthrough outputs of lanes
1, 3, 5 and 7 and the DAC outputs of lanes 3 and 7 (24 more).

Traced after the run, from its netlist and resolved shift SDC: these groups
end at the TX FIFO's storage registers, whose clock passes through ICG column
gates (``_18841__column0``, an ICGx1 with ``SE`` on ``scan_enable_195``). The
shift SDC holds ``scan_en`` at 1, and OpenSTA passes no rising edge through an
ICG whose ``SE`` is held at 1, so flat timing's shift mode leaves every
register behind a clock gate without a clock, and the paths into them, scan
links included, untimed. This is a gap of the project's flat timing in shift
mode. The sign-off command times these registers: the slack table of its
top run at ``a01eb37`` (shift mode, FF) holds 5,120 rows that end at the TX
FIFO's storage, among them ``u_lane1/ft_dac_out[2]`` into ``storage[402]``
(setup 9.68 ns), and that run met shift-mode hold. Those rows are timed on the
lane's Liberty view, not flat. The gap was closed later (*Flat timing, fifth*,
run again with the clock gates released).

Fifth
=====

Commit: the run of *Top route, sixth* (``01a8f3f`` from the ECO stage on), on
the netlists and parasitics of *Top sign-off, fifth* and *Lane sign-off,
sixth*, both modes (``make flat-timing``, ``build/flat_timing/summary.txt``,
``misses: none``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func
     - SS
     - +43.5
     - 0
     - +18.1
     - 0
   * - func
     - FF
     - +367.4
     - 0
     - +1.6
     - 0
   * - shift
     - SS
     - +954.3
     - 0
     - +26.2
     - 0
   * - shift
     - FF
     - +1,063.0
     - 0
     - +5.3
     - 0

Every target is met in both modes at SS and FF. The setup WNS at SS (+43.5 ps)
lies inside a lane, as in every run since the lane's fifth sign-off. The
tightest paths across a lane boundary are the RX FIFO's outputs into lanes 5
and 1 at FF::

    u_rx_fifo.read_data[118]$_DFF_P_ -> u_lane5/rx_pair_q[18]$_DFF_P_                +1.6
    u_rx_fifo.read_data[96]$_DFF_P_  -> u_lane5/u_ft_sample.entry_station[16]$_DFF_P_ +2.0
    u_rx_fifo.read_data[4]$_DFF_P_   -> u_lane1/u_ft_sample.entry_station[4]$_DFF_P_  +2.7

The last is the path of the top's worst hold at sign-off (+0.6 ps through the
lane's Liberty view), which flat timing reads 2.1 ps better. The tightest
setup across a boundary at SS is +75.7 ps (lane 1's ``tx_dac_valid`` to a TX
FIFO column gate), the top's sign-off figure (+75.4 ps) within 0.3 ps. The
same 64 (functional) and 76 (shift) port groups a corner are without a
constrained path as in the fourth run, for the reasons given there.

Run again with the clock gates released (``8a204a7``)
-----------------------------------------------------

The shift-mode gap traced after the fourth run was fixed in the project's
own scripts: ``scripts/flat_timing/clock_gates.tcl`` holds the SE pin of
each of the 199 ICG cells at 0 in shift mode, against the 1 that
``scan_en`` propagates, so that the clock passes with the enables left free.
Flat timing and the hand-off read-back both call it. The script stops when a
design has no ICG cell, which was seen on a one-flop netlist. ``make
flat-timing`` ran again on the same netlists and parasitics, and the
functional reports came out equal to the first to the byte::

    mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
    func   slow         43.5        0.0      18.1       0.0
    func   fast        367.4        0.0       1.6       0.0
    shift  slow        750.6        0.0      18.1       0.0
    shift  fast        950.8        0.0       1.6       0.0

.. list-table::
   :header-rows: 1

   * - Shift mode
     - Before
     - After
   * - setup WNS at SS
     - +954.3 ps
     - +750.6 ps (``g_tx[0].u_tx_fifo.storage[392]`` to ``afe_data[32]``)
   * - hold WNS at FF
     - +5.3 ps
     - +1.6 ps (the RX FIFO's output into lane 5, as in functional mode)
   * - port groups without a constrained path, a corner
     - 76
     - 64, the tied-off feedthrough groups alone

The shift-mode setup at SS now equals the top's sign-off figure (+750.6 ps,
``setup/shift/SS`` in *Top sign-off, fifth*), which times those registers.
Every target stays met. sta warns once a gate that the held 0 differs from
the propagated 1 (warning 1521), and the read-back comparison accepts that
warning on an SE pin in shift mode alone.

Sixth: the release run
======================

Commit: the release run of ``4f909d3`` (*Top route, eighth*), on the netlists
and parasitics of *Top sign-off, sixth* and *Lane sign-off, eighth*.
``make flat-timing`` ran beside the top's release bars and gave the fifth
run's figures (with the clock gates released in shift mode) to the last
digit::

    mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
    func   slow         43.5        0.0      18.1       0.0
    func   fast        367.4        0.0       1.6       0.0
    shift  slow        750.6        0.0      18.1       0.0
    shift  fast        950.8        0.0       1.6       0.0

Every target is met in both modes at SS and FF. The paths that the top's
views can time read +75.7 ps setup at SS and +1.6 ps hold at FF in
functional mode, as before. The same run's ``make visor_eq-scan-shift``
shifted 256 bits through each of the 12 chains (26,350 flops) with no wrong
bit, and ``make own-checks`` passed every item.
