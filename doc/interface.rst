===================
Visor-EQ interface
===================

This document specifies what is seen at the ports and registers of
``visor_eq`` and of the partition ``eq_lane``. Function, numeric formats and
latencies are in *Visor-EQ specification* (``doc/specification.rst``).

Top ports
=========

Lane L occupies the bits given by its index in every per-lane bus. Port p is
lanes 4p to 4p+3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Meaning
   * - ``dsp_clk``
     - in
     - 1
     -
     - west
     - 850 MHz processing clock
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - west
     - reset of the ``dsp_clk`` domain, active low
   * - ``afe_rx_clk``, ``afe_rx_rst_n``
     - in
     - 1, 1
     -
     - south
     - AFE receive clock (800 MHz) and its reset
   * - ``afe_tx_clk``, ``afe_tx_rst_n``
     - in
     - 1, 1
     -
     - south
     - AFE transmit clock (800 MHz) and its reset
   * - ``apb_clk``, ``apb_presetn``
     - in
     - 1, 1
     -
     - west
     - APB clock (100 MHz) and reset
   * - ``afe_rx_data``
     - in
     - 160
     - ``afe_rx_clk``
     - south
     - lane L in bits [20L+19:20L]: ``{x[2n+1], x[2n]}``, one pair every cycle
   * - ``afe_tx_data``
     - out
     - 80
     - ``afe_tx_clk``
     - south
     - lane L in bits [10L+9:10L]: DAC word, midscale (0) when nothing is
       queued
   * - ``pcs_rx_sym``
     - out
     - 96
     - ``dsp_clk``
     - north
     - lane L in bits [12L+11:12L]: soft symbol
   * - ``pcs_rx_info``
     - out
     - 24
     - ``dsp_clk``
     - north
     - lane L in bits [3L+2:3L]: frame flag (bit 2), reliability class (1:0)
   * - ``pcs_rx_valid``
     - out
     - 2
     - ``dsp_clk``
     - north
     - port p's four symbols and info are valid data
   * - ``pcs_tx_sym``
     - in
     - 32
     - ``dsp_clk``
     - north
     - lane L in bits [4L+3:4L]: PAM-16 symbol code 0 to 15
   * - ``pcs_tx_mark``
     - in
     - 2
     - ``dsp_clk``
     - north
     - port p's symbol starts an armed tap change
   * - ``pcs_tx_valid``
     - in
     - 2
     - ``dsp_clk``
     - north
     - port p offers four symbols
   * - ``pcs_tx_ready``
     - out
     - 2
     - ``dsp_clk``
     - north
     - port p takes them; a transfer is valid and ready in one cycle
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - west
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_clk``
     - west
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - ``apb_clk``
     - west
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - ``apb_clk``
     - west
     - completion and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - west
     - scan shift enable and test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - per chain
     - west
     - chains 0 to 3: the top's ``dsp_clk``, ``afe_rx_clk``, ``afe_tx_clk`` and
       ``apb_clk`` registers; chain 4+L: lane L

Transfers
---------

``pcs_rx_valid[p]`` is 1 in a cycle in which port p's four lanes present a
data symbol. Its pattern follows the RX FIFO's valid cycles, about 94% of them.
It is 0 while the port trains, and while ``dsp_rst_n`` or ``afe_rx_rst_n`` is
asserted, from at most 12 ``dsp_clk`` edges after the assertion (the reset
crosses into ``dsp_clk`` and the lanes' output stages drain).

A transmit transfer on port p takes all four symbols of the port at once.
``pcs_tx_mark[p]`` is read only with a transfer.

APB follows AMBA APB3: ``apb_pready`` may be low for wait states, and
``apb_pslverr`` is valid with ``apb_pready``. Accesses to registers in the
``dsp_clk`` domain take about 2 APB cycles plus the handshake, and lane
registers a few ``dsp_clk`` cycles more.

Scan
----

In shift (``scan_en`` and ``test_mode`` at 1) every clock port carries the
10 ns scan clock of its chain, and every reset pin (``dsp_rst_n``,
``afe_rx_rst_n``, ``afe_tx_rst_n``, ``apb_presetn``) is held at 1. Chain k
shifts from ``scan_in[k]`` to ``scan_out[k]`` on the rising edge of its clock,
with input and output delays of 5 ns. In functional mode ``scan_en`` and
``test_mode`` are 0, and ``scan_in`` is ignored and ``scan_out`` carries no
defined value.

Registers
=========

Every register is 32 bits. Unlisted bits read 0 and ignore writes. A write to a
register of access R is ignored and completes without ``apb_pslverr``. An
access to an address that is not listed completes with ``apb_pslverr`` = 1.

Global registers
----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - 0x5645_0000 + ``PRECODER_TAPS``; in the APB domain, readable in any
       reset but ``apb_presetn``
   * - 0x0004
     - ``FIFO_STATUS``
     - R, W1C
     - [0] ``rx_overflow``, [1] ``tx0_overflow``, [2] ``tx1_overflow``
       (sticky)

Port registers
--------------

Port p's registers start at 0x0100 + 0x40 p.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``SEQ_CTRL``
     - W (reads 0)
     - [0] ``START``, [1] ``FREEZE``, [2] ``ARM_DATA``, [3] ``FORCE_DATA``,
       [4] ``RESTART``, [5] ``ARM_APPLY``, [6] ``CAPTURE``, [11:8] target frame
       for ``FREEZE`` and ``ARM_DATA``
   * - 0x04
     - ``SEQ_STATUS``
     - R, W1C on bit 3
     - [2:0] state (0 ``IDLE``, 1 ``TRAIN``, 2 ``FROZEN``, 3 ``DATA``),
       [3] ``cmd_err``, [7:4] locked, [11:8] frozen, [15:12] data mode (one bit
       a lane, pair A in the low bit), [16] ``deskew_valid``, [17]
       ``skew_err``, [18] ``apply_armed``, [19] capture busy in any lane,
       [27:24] ``frame``, the current frame of pair A. ``deskew_valid`` stays
       0 while ``skew_err`` is 1.
   * - 0x08
     - ``DSK_CTRL``
     - RW
     - [0] ``manual``: use ``DSK_DELAY`` in place of the computed delays
   * - 0x0C
     - ``DSK_DELAY``
     - RW
     - manual delays of pairs A to D in [6:0], [14:8], [22:16], [30:24]. A
       field reads back as written, and one above 96 is taken as 96 in
       ``DSK_STATUS`` and the lanes.
   * - 0x10
     - ``DSK_STATUS``
     - R
     - delays in force, in the layout of ``DSK_DELAY``

Lane registers
--------------

Lane L's registers start at 0x1000 + 0x100 L. The top forwards them to the
lane over its ``cfg_`` bus with the word address ``apb_paddr[7:2]``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Word
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - 0x00
     - ``LANE_CTRL``
     - RW
     - 0x0000_0440
     - [0] ``ffe_adapt_en``, [1] ``dfe_adapt_en``, [6:4] ``mu_ffe``,
       [10:8] ``mu_dfe``
   * - 0x04
     - 0x01
     - ``LANE_STATUS``
     - R, W1C on bit 6
     - 0
     - [0] locked, [1] position valid, [2] frozen, [3] data mode,
       [4] capture busy, [5] capture done, [6] ``parity_err``, [11:8] frame,
       [22:16] deskew delay in force
   * - 0x20 to 0x3C
     - 0x08 to 0x0F
     - ``FFE_TAP0`` to ``FFE_TAP7``
     - RW
     - 0x400 for tap 2, else 0
     - [11:0] coefficient; reads sign-extended
   * - 0x40 to 0x7C
     - 0x10 to 0x1F
     - ``DFE_TAP1`` to ``DFE_TAP16``
     - R
     - 0
     - [7:0] tap, sign-extended; taps above ``PRECODER_TAPS`` read 0
   * - 0x80 to 0xBC
     - 0x20 to 0x2F
     - ``PRE_TAP1`` to ``PRE_TAP16``
     - RW
     - 0
     - [7:0] shadow tap of the precoder, sign-extended on read; taps above
       ``PRECODER_TAPS`` read 0 and ignore writes
   * - 0xC0
     - 0x30
     - ``CAP_ADDR``
     - RW
     - 0
     - [7:0] capture word address
   * - 0xC4
     - 0x31
     - ``CAP_DATA_LO``
     - R
     -
     - reads word ``CAP_ADDR`` of the capture buffer, returns bits 31:0, holds
       bits 63:32 for ``CAP_DATA_HI``, and increments ``CAP_ADDR``
   * - 0xC8
     - 0x32
     - ``CAP_DATA_HI``
     - R
     -
     - bits 63:32 of the word read by the last ``CAP_DATA_LO``

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - capture write and firmware read on the single-port capture buffer
     - the write goes first; the read waits one cycle. Writes come at most one
       cycle in three, so a read never waits longer.
   * - deskew buffer read and write of one address
     - cannot happen: the read-ahead rule keeps the addresses apart on every
       edge for every delay from 0 to 96
   * - APB access during ``dsp_rst_n``
     - every register but ``ID`` completes with ``apb_pslverr`` = 1 after
       four wait states; an access already waiting completes so too, or,
       if the dsp side answered it before the reset, may complete with that
       answer
   * - APB access during ``apb_presetn``
     - not taken: ``apb_pready`` is 0
   * - an access made after ``apb_presetn`` while an earlier access waits on
       the dsp side (for example with ``dsp_clk`` stopped)
     - the new access is performed exactly once and answered with its own
       result, after any number of resets and wherever ``dsp_clk`` stops and
       starts again. An earlier access whose request was up is performed once
       when ``dsp_clk`` runs, and its answer is dropped; one that had not
       raised its request is not performed.
   * - APB access during ``afe_rx_rst_n`` or ``afe_tx_rst_n``
     - completes normally
   * - APB write to ``FIFO_STATUS`` or ``SEQ_STATUS`` in the cycle that sets a
       sticky bit
     - the bit stays set
   * - ``PRE_TAPk`` write while the port's apply is armed, or from the marked
       transfer until the lanes have applied their last tap
     - completes with ``apb_pslverr`` = 1 and changes nothing
   * - ``FFE_TAPk`` write while the FFE adapts
     - the value is loaded; the symbol from which it applies is not specified
   * - ``CAP_DATA_LO`` read while a capture runs
     - allowed; a word not yet written reads its old contents
   * - several commands in one ``SEQ_CTRL`` write
     - ``RESTART``, ``START``, ``FREEZE``, ``ARM_DATA``, ``FORCE_DATA`` in this
       order, and only the first allowed acts; ``ARM_APPLY`` and ``CAPTURE`` act
       beside it. Each command of the write that is not allowed in the state
       before the write sets ``cmd_err``, also when a higher command acts.
   * - a command not allowed in the current state
     - ignored; sets ``cmd_err``
   * - ``SEQ_CTRL`` write in the cycle in which ``afe_rx_rst_n`` restarts the
       sequencer
     - the restart acts first, and the command then acts on ``TRAIN``
   * - ``ARM_APPLY`` while an apply is armed or in progress
     - ignored; sets ``cmd_err``
   * - ``pcs_tx_mark[p]`` with no apply armed
     - changes nothing
   * - ``ARM_APPLY`` taking effect on the edge that takes a marked transfer
     - the mark does not pass; the next marked transfer applies
   * - two marked transfers in consecutive cycles with the apply armed
     - the first applies, the second changes nothing
   * - ``pcs_tx_valid[p]`` while ``pcs_tx_ready[p]`` is 0
     - no transfer; the symbols are not taken
   * - the two ports' transmit transfers in one cycle
     - independent

Partition ports
===============

Every ``eq_lane`` instance has the same ports. All are on ``dsp_clk`` and
registered next to their pins. The edge is the side of the lane on which the
pin sits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Meaning
   * - ``dsp_clk``
     - in
     - 1
     - west
     - clock
   * - ``dsp_rst_n``
     - in
     - 1
     - west
     - synchronous reset from the top's reset pipeline, active low
   * - ``rx_sample``, ``rx_sample_valid``
     - in
     - 20, 1
     - south
     - own sample pair
   * - ``tx_dac``, ``tx_dac_valid``
     - out
     - 10, 1
     - south
     - own DAC word
   * - ``rx_sym``, ``rx_sym_info``, ``rx_sym_valid``
     - out
     - 12, 3, 1
     - north
     - own soft symbol; info is ``{frame, class[1:0]}``
   * - ``tx_sym``, ``tx_sym_mark``, ``tx_sym_valid``
     - in
     - 4, 1, 1
     - north
     - own transmit symbol and its armed mark
   * - ``ft_sample_in``, ``ft_sample_out``
     - in, out
     - 21, 21
     - south, north
     - ``{valid, pair[19:0]}`` on its way to the north lane
   * - ``ft_dac_in``, ``ft_dac_out``
     - in, out
     - 11, 11
     - north, south
     - ``{valid, word[9:0]}`` on its way from the north lane to the TX FIFO
   * - ``ft_sym_in``, ``ft_sym_out``
     - in, out
     - 16, 16
     - south, north
     - ``{valid, info[2:0], sym[11:0]}`` on its way from the south lane to the
       north edge
   * - ``ft_txsym_in``, ``ft_txsym_out``
     - in, out
     - 6, 6
     - north, south
     - ``{valid, mark, sym[3:0]}`` on its way to the south lane
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 6, 32
     - west
     - register request: a one-cycle pulse with its word address and data. A
       request is not taken in the first cycle in which ``dsp_rst_n`` is 1.
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - west
     - one-cycle answer, 1 to 4 cycles after the request; one request is
       outstanding at a time
   * - ``ctl_run``
     - in
     - 1
     - west
     - acquire and train
   * - ``ctl_restart``
     - in
     - 1
     - west
     - one-cycle pulse: clear the receive training state
   * - ``ctl_freeze``, ``ctl_data_arm``, ``ctl_target``
     - in
     - 1, 1, 4
     - west
     - freeze the DFE, or switch to data, at frame ``ctl_target``. Both are
       levels, held until the lane reports frozen or data mode, and
       ``ctl_target`` is read while they are 1.
   * - ``ctl_force_data``
     - in
     - 1
     - west
     - one-cycle pulse: switch to data at once
   * - ``ctl_capture_start``
     - in
     - 1
     - west
     - one-cycle pulse: start a capture
   * - ``ctl_deskew``
     - in
     - 7
     - west
     - deskew delay in symbols
   * - ``ctl_locked``, ``ctl_frozen``, ``ctl_data_mode``, ``ctl_capture_busy``
     - out
     - 1 each
     - west
     - lane state
   * - ``ctl_marker``
     - out
     - 1
     - west
     - one-cycle pulse when a marker symbol leaves the slicer. It pulses on
       every marker symbol while the lane is locked; the first of them makes
       the position valid.
   * - ``ctl_frame``
     - out
     - 4
     - west
     - frame number at the slicer
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1 each
     - west
     - scan

The top ties off the feedthrough inputs that a lane does not use
(``ft_sample_in`` and ``ft_dac_in`` of north lanes, ``ft_sym_in`` and
``ft_txsym_in`` of south lanes) and leaves their outputs open.
