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
