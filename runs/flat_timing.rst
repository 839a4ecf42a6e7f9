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
