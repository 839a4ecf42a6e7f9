==========================
Visor-EQ specification
==========================

Visor-EQ is the receive equalizer and Tomlinson-Harashima precoder of two
10GBASE-T ports, built in ASAP7 for a dsp_clk of 850 MHz. It contains eight
pair lanes, one for each twisted pair, and the top logic that joins them to the
analog front end (AFE), to each port's LDPC and PCS neighbor, and to firmware
over APB. A quad-port PHY holds two Visor-EQ blocks.

Ports and registers are specified in *Visor-EQ interface*
(``doc/interface.rst``). This document gives the function, the numeric formats
that the reference model follows bit for bit, the timing of every stream, the
reset behavior, the clocking and the floorplan.

Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Memories
   * - partition
     - ``eq_lane``
     - ``u_lane0`` to ``u_lane7``
     - 25,000
     - one ``fakeram_256x64`` (capture), one ``fakeregfile_32x46`` (deskew)
   * - top
     - ``visor_eq``
     - 1
     - 14,000 of its own
     - none

One ``eq_lane`` database is hardened once and placed eight times, all in R0.
The top instantiates it with no parameter override. Lanes 0 to 3 are pairs A
to D of port 0, and lanes 4 to 7 are pairs A to D of port 1. Lane ``L`` sits
in column ``L/2``, in the north row when ``L`` is even and in the south row
when it is odd.

The parameter ``PRECODER_TAPS`` (N below) sets the length of both the
auxiliary DFE and the precoder. It is 16 (see `Size`_).

Numeric formats
===============

All values are two's complement. "Wrap to W bits" keeps the low W bits and
reads them as signed, which is the modulo operation of the precoder and the
slicer and costs no logic. ``>>>`` is an arithmetic shift (floor division by a
power of two).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Scale
   * - ADC sample ``x``
     - 10
     - ADC code
   * - FFE coefficient ``c_k``
     - 12 (accumulator 20)
     - 1024 is a gain of 1.0; ``c_k`` is accumulator bits [19:8]
   * - equalized value ``y``, DFE output ``z``, error ``e``
     - 14
     - 128 per PAM-16 unit (soft LSB)
   * - soft symbol
     - 12
     - 128 per unit, range [-16, 16) units
   * - DFE tap ``d_k``, precoder tap ``b_k``
     - 8 (DFE accumulator 16)
     - 64 is 1.0; ``d_k`` is accumulator bits [15:8]
   * - DAC word ``v``
     - 10
     - 32 per unit, range [-16, 16) units

A PAM-16 level is an odd number of units from -15 to +15. The spacing of two
units is 256 soft LSB at the slicer and 64 LSB at the DAC.

Receive path
============

Sample pairs
------------

Each ``afe_rx_clk`` cycle the AFE delivers two 10-bit samples for each lane,
taken at twice the symbol rate. Sample pair ``n`` of a lane is the n-th valid
pair that reaches the lane after the lane's reset or restart:
``x[2n] = rx_sample[9:0]`` (earlier) and ``x[2n+1] = rx_sample[19:10]``.

FFE
---

The feed-forward equalizer has 8 taps at T/2 spacing and produces one value per
valid pair::

    acc[n]  = sum over k = 0..7 of c_k * x[2n+1-k]
    y[n]    = acc[n] bits [21:8], wrapped to 14 bits

Coefficients reset to ``c_2 = 1024`` and zero elsewhere. After reset the sample
history holds zeros. Firmware can write each coefficient (``FFE_TAP0`` to
``FFE_TAP7``), which loads the accumulator with the value in bits [19:8] and
zero below.

Training slicer and auxiliary DFE
---------------------------------

While the lane trains, the known PAM-2 sequence ``t[n]`` (+1 or -1, see
`Training sequence`_) is transmitted by the partner at a level of 7 units (896
soft LSB). The auxiliary DFE uses the known symbols as its feedback, so it has
no decision loop::

    z[n] = y[n] - sum over k = 1..N of 14 * d_k * t[n-k]   (wrapped to 14 bits)
    e[n] = z[n] - 896 * t[n]                                 (wrapped to 14 bits)

Before lock the lane's decisions stand in for ``t[n]``; the taps are zero then.
The training-mode soft symbol is ``z[n]`` wrapped to 12 bits. The decision used
for acquisition is ``z[n] >= 0``.

Modulo slicer (data mode)
-------------------------

In data mode the DFE is not used, since the partner's precoder has taken its
place::

    soft[n]  = y[n] wrapped to 12 bits
    level[n] = 2 * soft[n] bits [11:8] (signed) + 1      units
    e[n]     = soft[n] bits [7:0] (unsigned) - 128         soft LSB, -128 to 127

Reliability class
-----------------

The 2-bit class of a symbol is taken from ``|e[n]|``: 3 below 32, 2 below 64,
1 below 96, and 0 otherwise. In training mode ``|e|`` is taken on the 14-bit
error. The class goes with the soft symbol to ``rx_sym_info``.

Adaptation
----------

Both filters adapt by LMS, the FFE by sign-data LMS::

    FFE: acc_k <- sat20(acc_k - sgn(x[2n+1-k]) * (e[n] >>> mu_ffe))
    DFE: acc_k <- sat16(acc_k + t[n-k] * (e[n] >>> mu_dfe))

``sgn(x)`` is +1 for x >= 0 and -1 otherwise. ``sat20`` and ``sat16`` saturate
at the accumulator's range. ``mu_ffe`` and ``mu_dfe`` are fields of
``LANE_CTRL``.

The loop is pipelined. The update from symbol n is first used by symbol n + 8:
the coefficients that symbol m uses hold every update from the symbols up to
m - 8, and none from later ones. This holds for every pattern of invalid
cycles, because the updates are applied in step with valid symbols.

Adaptation runs only in defined parts of the stream, so that its result depends
on the samples alone and not on the cycle at which a command arrives:

.. list-table::
   :header-rows: 1

   * - Filter
     - Adapts on the symbols
   * - FFE (when ``ffe_adapt_en`` = 1)
     - from the first marker after lock (training) through every later symbol,
       training and data alike, until restart
   * - DFE (when ``dfe_adapt_en`` = 1)
     - from the first marker after lock up to, not including, the first symbol
       of the freeze frame

``ffe_adapt_en`` and ``dfe_adapt_en`` are set before the sequencer starts. A
write of ``LANE_CTRL`` takes effect in a cycle between the write's request
(``cfg_req``) and one cycle after its answer (``cfg_ack``). Every symbol that
leaves the slicer from that cycle on uses the new steps and enables, and every
earlier one the old. A symbol leaves the slicer in the cycle in which
``ctl_marker`` would pulse for it. A coefficient written while the FFE adapts
is used, but the symbol from which it applies is not specified.

Training sequence
-----------------

The PAM-2 training sequence is the output of a 12-bit LFSR extended to a de
Bruijn sequence, so its period is 4096 symbols and every 12-bit window occurs
once::

    b    = s[11] ^ s[5] ^ s[3] ^ s[0] ^ (s[10:0] == 0)
    s'   = {s[10:0], b}
    t    = b ? +1 : -1

The state is the last 12 symbols. The marker is the symbol after which the
state is ``12'hFFF``. It has position 0, and the position counts symbols from
there, modulo 4096. A frame is 256 symbols; frame ``f`` (0 to 15) starts at
position ``256 f``. The frame flag is 1 on the first symbol of each frame. The
partner keeps the same frame grid when it switches to data.

Acquisition and lock
--------------------

When its sequencer runs the lane (``ctl_run``), the lane loads the training
decisions into the 12-bit state. From the 13th decision on, it compares each
decision with the bit that the state predicts. A mismatch reloads the state
from the last 12 decisions and clears the match count. After 64 consecutive
matches the lane is locked and runs the generator on its own from then on.
``ctl_marker`` pulses on every marker symbol while the lane is locked; the
first of them makes the position valid. That first marker comes after the
symbol of the 64th match, and adaptation starts on it. Lock is held until
restart. Until the position is valid the frame flag is 0. Before lock the
training error is taken against the lane's own decision, so it serves only the
class.

Switch to data
--------------

All four lanes of a port must switch on the same transmitted frame, whatever
their skew. Firmware arms the switch with a target frame number (``ARM_DATA``
in ``SEQ_CTRL``). Each lane switches at the first symbol of the next occurrence
of that frame in its own received stream. The partner starts its data on the
same frame. Firmware chooses a target at least one frame ahead of the lane that
is furthest on; with skew at most 96 symbols, a target two frames ahead of
``SEQ_STATUS.frame`` always serves. The freeze of the DFE uses a target frame
in the same way (``FREEZE``). A lane whose position is not yet valid waits for
it before it looks for the target frame. A lane whose position becomes valid on
the first symbol of the target frame acts on that symbol.

``FORCE_DATA`` switches the lanes at once, with no lock, for a partner whose
taps are already known. The switch point then depends on the cycle of the
command.

Deskew
------

The deskew delay ``D`` (0 to 96 symbols) of each lane aligns the pairs of a
port. The output in valid slot ``j`` is the symbol that entered in valid slot
``j - D``, so the pattern of valid cycles is kept and the data is delayed.
``D`` is the value in force at output slot ``j``; a change takes effect at once.

The buffer is the 1R1W ``fakeregfile_32x46``. Each word holds three symbols of
15 bits (bits 11:0 soft symbol, 13:12 class, 14 frame flag) in bits 44:0, and
an even parity bit in bit 45. The word being filled is served from its write
register, and each completed word is written one cycle after the read of its
last slot, so that **the read address never equals the write address on one
edge** over the whole range of 0 to 96 and while ``D`` changes. The simulation
model of the macro stops the run with an error if they do. A parity error sets
``LANE_STATUS.parity_err``.

An output symbol is valid (``rx_sym_valid``) when the stream slot is valid, the
symbol was sliced in data mode, and at least ``D`` symbols have been written
since reset or restart. The first condition comes from the pipeline, the others
from two counters, since the word itself has no spare bit.

Deskew control
--------------

The deskew control of each port stamps the first ``ctl_marker`` pulse of each
of its lanes with a 12-bit count of valid symbols. North lanes see each stream
two cycles later than south lanes (`Row offset`_), so their stamps are taken
from a count that runs two cycles behind. With stamps ``S_L`` taken modulo
4096, the relative arrival of lane L against pair A is ``r_L = (S_L - S_A)``
wrapped to 12 bits. The delay is ``D_L = max(r) - r_L``. If the spread exceeds
96 symbols, ``SEQ_STATUS.skew_err`` is set and the delays are left at 0.
Firmware may set the delays by hand instead (``DSK_CTRL.manual``). The stamps
and the computed delays are taken whatever ``DSK_CTRL.manual``; ``manual``
chooses only the delays in force.

Transmit path
=============

Level map and precoder
----------------------

The 4-bit symbol ``sym`` maps to ``a = (2 sym - 15) * 32`` DAC LSB. The precoder
has N feedback taps::

    S[n] = sum over k = 1..N of b_k * v[n-k]
    v[n] = a[n] - (S[n] >>> 6),  wrapped to 10 bits

``v[n]`` is the DAC word. The filter advances on valid symbols only; state and
taps are zero after reset. Because the wrap keeps 10 bits, only bits [15:6] of
``S`` matter, so the sums are kept in 16 bits.

The first tap, a 10-bit by 8-bit multiply, the accumulate and the wrap, closes
in one cycle: this is the only single-cycle loop of the design. The other taps
use transposed form: the product of tap k is formed k - 1 symbols before its
use and added into a chain of partial sums.

Tap apply
---------

Firmware writes the partner's taps into the shadow registers ``PRE_TAP1`` to
``PRE_TAPN`` and arms the apply (``ARM_APPLY``). The PCS neighbor marks the
symbol on which the change starts (``pcs_tx_mark``). The top passes the mark to
the lanes as ``tx_sym_mark`` only if the apply was armed in the cycle of the
transfer, and then disarms. An ``ARM_APPLY`` that takes effect on the edge
that takes a marked transfer comes too late for it, and the next marked
transfer applies. A mark that is not armed changes nothing. Only the first
marked transfer of an armed apply passes. The sequencer sees the transfer in
the north-edge register and disarms one cycle after it, so the north-edge
register itself blocks a marked transfer in the next cycle. A marked transfer
that a transmit clear later drops still applies the taps, since the lanes are
not cleared.

On the marked symbol m tap N takes its shadow value, tap N-1 one symbol later,
and tap 1 at symbol m + N - 1. In transposed form this means that **every
output v[n] with n < m + N - 1 uses only old taps, and every output from
m + N - 1 on uses only new taps**. No output mixes them.

Streams, latency and the row offset
===================================

Receive::

    afe_rx_data -> RX FIFO -> lane input register -> FFE -> slicer -> deskew
                -> lane output register -> pcs_rx_sym

Transmit::

    pcs_tx_sym -> north-edge register -> lane input register -> level map
               -> precoder -> lane output register -> TX FIFO -> afe_tx_data

A transfer is registered at the north edge, beside the ``pcs_tx_`` pins,
before it reaches the lanes, the credit count and the sequencer. The lanes,
the credit and the sequencer lie up to a die height and width away from the
port, and the 470 ps spent outside leave too little of the cycle to reach
them from the pin.

Every lane datapath advances every cycle and carries a valid bit, so the
latency in cycles is fixed.

Row offset
----------

North-row lanes reach the AFE through the south row, and south-row soft
symbols reach the north edge through the north row. Each lane contains four
feedthroughs of two register stations each; a north lane uses its
``ft_sym`` and ``ft_txsym``, a south lane its ``ft_sample`` and ``ft_dac``.
Every lane's streams cross exactly one feedthrough on each path, so the
latency is the same on all eight lanes. The feedthrough comes at a different
place, though: the receive stream reaches a north lane's FFE two cycles after a
south lane's, and the transmit stream reaches a south lane's precoder two
cycles after a north lane's. Each control that refers to a point in a stream
therefore travels in-band (the frame number, the tap mark) or is offset by
exactly two cycles in the top (capture start to north lanes, marker stamps of
north lanes).

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Stages
     - Cycles
     - Bound
   * - receive
     - the edge that loads the RX FIFO output register
     - the edge that drives ``pcs_rx_sym``, deskew 0
     - feedthrough 2, input 1, FFE 5, slicer 2, deskew 4, output 1
     - 15
     - 17
   * - transmit
     - the edge at which the neighbor launches ``pcs_tx_sym`` (one before
       the edge that takes it)
     - the edge that writes the TX FIFO
     - north-edge register 1, input 1, map 1, precoder 3, output 1,
       feedthrough 2, FIFO write 1
     - 10
     - 11

The count is the same on all eight lanes: the spread is 0. With deskew D the
receive symbol leaves D valid slots later.

Clock-domain crossings
======================

RX FIFO
-------

One FIFO, 160 bits wide (all eight lanes' sample pairs) and 8 words deep, with
one pointer pair, so every lane leaves it on the same ``dsp_clk`` edge. The
write side writes one word on every ``afe_rx_clk`` edge and updates a
registered Gray write pointer on the same edge. The read side passes that
pointer through two ``dsp_clk`` synchronizer stages and, on every edge at which
the synchronized pointer differs from its read pointer, loads the FIFO output
register with the next word, with its valid bit set. Otherwise the valid bit is
cleared.

A word written at ``afe_rx_clk`` edge w is therefore loaded into the output
register on the third ``dsp_clk`` edge after w, 2 to 3 dsp periods (2.35 to
3.53 ns) after the write. Two writes are 1.25 ns apart, more than one dsp
period, so no word waits behind another and the valid pattern follows the
write times alone. About 94% of cycles are valid (800 against 850 MHz). If the
FIFO is ever full, the word is dropped and ``FIFO_STATUS.rx_overflow`` is set.

TX FIFOs
--------

Each port has its own TX FIFO, four lanes of 10 bits wide and 16 words deep,
with one pointer pair, because the two ports' neighbors send independently.
The write side (``dsp_clk``) writes when the port's lanes deliver a valid DAC
word; the four lanes' valid bits are equal by construction. The read side
(``afe_tx_clk``) synchronizes the Gray write pointer in two stages and loads
``afe_tx_data`` with the next word on each edge at which one is present, or
with midscale (0) when the FIFO is empty.

The transmit side is pulled. ``pcs_tx_ready[p]`` comes straight from a
register. The count of a port is the FIFO's fill as seen by the write
side, plus the symbols in flight in the port's lanes and in the north-edge
register, plus one if ``pcs_tx_valid[p]`` and ``pcs_tx_ready[p]`` are both 1 in
the current cycle; the pin feeds the ready register directly.
``pcs_tx_ready[p]`` is 1 in the next cycle when the count is at most 15. A
transfer is ``pcs_tx_valid[p]`` and ``pcs_tx_ready[p]`` in one cycle. The count
never exceeds the 16 words.

The accepted rate settles at the AFE's 800 Msym/s. A symbol's credit returns
after the 10 cycles to the FIFO write, two to three ``afe_tx_clk`` periods to
its read and two to three ``dsp_clk`` periods for the read pointer to cross
back, about 18 ns or 15 of the 16 words at 800 Msym/s with the worst clock
phases. The depth therefore leaves one word of slack, and one more cycle of
transmit latency would still sustain the rate.

While the write side is cleared, and for the 16 cycles after, in which
``pcs_tx_ready`` stays 0, the write side discards every word that the lanes
deliver. The last symbol taken before ``pcs_tx_ready`` fell reaches the FIFO 10
cycles after it was taken, inside those 16 cycles, so no symbol taken before a
clear reaches the AFE after it.

APB to dsp_clk
--------------

Registers that hold lane or sequencer state live in the ``dsp_clk`` domain. An
access to them is passed by a four-phase request and acknowledge handshake
through two-stage synchronizers. The address and data registers on the APB side
have no reset and are held from request to acknowledge. After its own reset the
``dsp_clk`` side ignores a request until it has seen the request low once, so a
request left over from before a ``dsp_rst_n`` is never executed. The blocked
flag that tells the APB side of this is that register OR the ``dsp_clk`` side's
reset, so a reset asserted while ``dsp_clk`` is stopped still reaches the APB
side.

``apb_presetn`` does not reset the request register. A request that is up
when the APB side is reset runs its handshake to the end whenever ``dsp_clk``
runs, the ``dsp_clk`` side performs that access once, and the APB side drops
its answer. A new access waits until that acknowledge has been seen low, and
is then loaded into the access registers on the edge that raises its request.
The registers therefore never change while the ``dsp_clk`` side can copy them,
and every acknowledge belongs to the request that is up. The request falls
when the acknowledge arrives, or when the blocked flag is seen, which also
clears it at power-up while ``dsp_rst_n`` is asserted.

A lane register is reached over the lane's register bus, and the lane's answer
is registered beside its column before the bank takes it, one cycle after the
lane answered. ``apb_pready`` is driven from the APB side when the acknowledge
arrives. Only ``ID`` lives in the APB domain.

Every crossing is bounded in timing by ``set_max_delay -ignore_clock_latency``
of at most 1.176 ns, with ``set_false_path -hold``.

Resets
======

Each clock domain has its own reset: ``dsp_rst_n``, ``afe_rx_rst_n``,
``afe_tx_rst_n`` and ``apb_presetn``. Each is synchronized in the top, asserted
asynchronously and released synchronously. Registers behind the synchronizers
use synchronous resets, because ASAP7 has no scan flop with an asynchronous
reset. The top releases all eight lane resets on the same ``dsp_clk`` edge
through an equal pipeline, so that the lanes start aligned.

Where a reset must act on a domain that keeps running, it enters that domain as
a level through an ordinary two-stage synchronizer, never as an asynchronous
reset. An async FIFO is cleared as a whole when either side is in reset. A side
in reset accepts no transfer from its first reset edge and sends a clear
request to the other side, which answers with an acknowledge. The request is
the side's request register OR its own reset, so a reset asserted while the
side's clock is stopped still reaches the other side. Each side zeroes its
pointers while the handshake shows both sides cleared, that is while the
synchronized request of the other side or the returned acknowledge is present,
so the pointers reach zero one handshake after the reset and only while both
clocks run. The side that leaves reset first stays cleared until the other
side's clear has gone.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``dsp_rst_n``
     - Resets lanes, sequencers, deskew controls, the register bank's dsp side
       and the dsp sides of all FIFOs (the FIFOs are cleared). ``pcs_rx_valid``
       and ``pcs_tx_ready`` are 0. An APB access to any register but ``ID``
       completes with ``apb_pslverr`` = 1 after four wait states, the time the
       reset takes to cross into the APB domain; one that was waiting
       completes so too, unless the dsp side had answered it before the
       reset, in which case it may complete with that answer. Lane
       configuration returns to its reset values.
   * - ``afe_rx_rst_n``
     - Clears the RX FIFO. ``pcs_rx_valid`` is 0 from the 12th ``dsp_clk``
       edge after the assertion at the latest: the reset crosses into
       ``dsp_clk``, restarts the sequencers and clears the lanes' data mode,
       which then passes the lanes' output stages. The samples lost break the
       frame position, so each sequencer that is not idle restarts: its lanes
       drop lock and return to acquisition, and ``pcs_rx_valid`` stays 0 until
       the port has trained and switched to data again. Transmit and register
       access go on.
   * - ``afe_tx_rst_n``
     - Clears both TX FIFOs. ``pcs_tx_ready`` is 0 from the 4th
       ``dsp_clk`` edge after the assertion at the latest, and stays 0 while
       the clear lasts and for 16 more cycles, so that every symbol in flight
       drains. Every symbol taken before ``pcs_tx_ready`` fell and not yet sent
       to the AFE is dropped. ``afe_tx_data`` is midscale. Receive and register
       access go on.
   * - ``apb_presetn``
     - Resets the APB side of the register bank. ``apb_pready`` is 0 during the
       reset. A write that was in flight lands completely or not at all. dsp
       side registers keep their values.

A sequencer restart (``RESTART``, or an ``afe_rx_rst_n``) is not a reset of the
lanes. It clears only the receive training state (lock, position, DFE taps,
data mode, deskew stamps and computed delays). ``DSK_CTRL`` and ``DSK_DELAY``
keep their values. The FFE coefficients and the whole transmit path, the
precoder taps included, are untouched, so transmit credit stays exact through a
restart. The FFE's sample history keeps flowing.

Startup sequencer
=================

Each port has a sequencer with the states ``IDLE``, ``TRAIN``, ``FROZEN`` and
``DATA``, driven by commands in ``SEQ_CTRL``.

.. list-table::
   :header-rows: 1

   * - Command
     - From
     - Effect
   * - ``START``
     - ``IDLE``
     - ``TRAIN``: the lanes acquire and lock, the deskew control stamps the
       markers and sets the delays
   * - ``FREEZE`` with frame F
     - ``TRAIN``
     - each lane freezes its DFE at frame F; ``FROZEN`` when all four have.
       Firmware reads ``DFE_TAP1`` to ``DFE_TAPN`` for the partner.
   * - ``ARM_DATA`` with frame F
     - ``FROZEN``
     - each lane switches to data at frame F; ``DATA`` when all four have
   * - ``FORCE_DATA``
     - any
     - ``DATA`` at once; lanes switch on the next cycle. Cancels a pending
       ``FREEZE`` or ``ARM_DATA``.
   * - ``RESTART``
     - any
     - lanes clear their training state; ``TRAIN``. Cancels a pending
       ``FREEZE`` or ``ARM_DATA``.
   * - ``ARM_APPLY``
     - any
     - arms the precoder apply for the port's next marked transfer
   * - ``CAPTURE``
     - any
     - starts the capture in the port's four lanes

A command that is not allowed in the current state is ignored and sets
``SEQ_STATUS.cmd_err``. Where one write holds several commands, the order is
``RESTART``, ``START``, ``FREEZE``, ``ARM_DATA``, ``FORCE_DATA``, and only the
first that is allowed acts; ``ARM_APPLY`` and ``CAPTURE`` act beside them. Each
command of the write that is not allowed in the state before the write sets
``cmd_err``, also when a higher command acts.

Capture buffer
==============

The capture buffer is the single-port ``fakeram_256x64``. A capture takes 768
consecutive valid sample pairs from the lane's input register, starting with
the first valid pair after ``ctl_capture_start``. A start while a capture runs
begins it again with the first valid pair after the new start. Every three
pairs form a word: bits 19:0 the first pair, 39:20 the second, 59:40 the third,
and 63:60 a 4-bit sequence tag equal to the word address modulo 16. The word is
written on the cycle after its third pair, so writes take at most one cycle in
three. Busy clears, and done is set, on the edge that writes the last word. The
top sends the start to north lanes two cycles after south lanes, so all eight
lanes capture the same sample pairs.

Firmware reads the buffer through ``CAP_ADDR`` and ``CAP_DATA_LO``/
``CAP_DATA_HI``. A read and a capture write can meet on the single port: the
write goes first and the read waits one cycle.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Clocks
   * - ``dsp_clk``
     - 1.1765 ns (850 MHz)
     - all eight lanes, the dsp side of every FIFO, sequencers, deskew control,
       register bank dsp side
   * - ``afe_rx_clk``
     - 1.25 ns
     - RX FIFO write side
   * - ``afe_tx_clk``
     - 1.25 ns
     - TX FIFO read side
   * - ``apb_clk``
     - 10 ns
     - APB side of the register bank

All four clocks are asynchronous to each other. The modes are ``func`` and
``shift``. In ``shift`` every clock port carries a 10 ns scan clock, and
``scan_en`` and ``test_mode`` are 1. Each scan chain stays within one clock
domain. In ``func`` both are 0. Clock gates are ICG cells whose test enable is
``scan_en``. In test mode the reset synchronizers pass the reset pins through,
so that resets are controllable from outside.

During shift every reset pin is held deasserted. A chain passes only through
scan flops, whose synchronous resets act on the functional input that shift
does not select, so a reset has no part in shifting. In test mode, though, a
reset pin reaches ``apb_pready`` and the asynchronous flops of the reset
synchronizers directly, so a reset that moved during shift would only disturb
those. The shift mode is timed with all four reset pins at 1. In functional
mode ``scan_en`` is 0, no scan flop selects its scan input, the chip holds
``scan_in`` still and reads no ``scan_out``. Those ports then keep a quarter
of their clock's period outside the block, which keeps the paths from the
west edge to the far lanes timed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Registers
   * - 0
     - the top's ``dsp_clk`` registers
   * - 1
     - ``afe_rx_clk``
   * - 2
     - ``afe_tx_clk``
   * - 3
     - ``apb_clk``
   * - 4 + L
     - lane L, ``dsp_clk``

The eight flops of the four reset synchronizers have an asynchronous reset and
no scan twin, so they stay out of the chains. Each SRAM's enables are held at
0 while ``scan_en`` is 1, so shift neither reads nor writes an SRAM, and its
contents are kept through shift. A capture cycle of a scan test (``scan_en``
at 0) can read or write an SRAM at whatever address the chains hold.

Clock gating
------------

A register group is clocked only in the cycles in which it can take a new
value. Each gate is an ICG cell, whose latch is transparent while the clock is
low and holds while it is high, so an enable that is 1 in a cycle gives the
rising edge at the end of that cycle to the group, and the first edge after a
gated stretch is the one that ends the cycle in which the enable rose. Every
gate takes ``scan_en`` as its test enable. A gated register keeps its value,
so the gating changes no output of either level in any cycle, valid or not.

Synthesis gates every group of at least eight flops that shares a load
condition in the RTL. A group's enable is its load condition OR its
synchronous reset or clear, so every group that has a reset value takes it
whether or not its load condition is true. The table lists the groups. Most
load conditions are release 1.0's; the request fields, the read answer, the
LMS steps, the deskew control pipeline and the column answer registers have
new ones, and the SRAM clocks have gates that the RTL places behind the SRAM
wrappers. Each SRAM gate's enable is the macro's own enable of the same cycle
as driven after arbitration: the read enable and the write enable of the
register file, and the chip enable of the capture RAM, whether a capture
write, a firmware read or a read deferred by a write.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Clocked when
   * - ``eq_lane``
     - deskew register file, read port
     - a read of the ring (stage 9 of the deskew path), and ``scan_en`` is 0
   * - ``eq_lane``
     - deskew register file, write port
     - a completed word is written, and ``scan_en`` is 0
   * - ``eq_lane``
     - capture RAM
     - a capture write or a firmware read, and ``scan_en`` is 0
   * - ``eq_lane``
     - FFE coefficients, DFE taps
     - a firmware write, an LMS update, a restart (DFE) or reset
   * - ``eq_lane``
     - LMS step of the slicer
     - the symbol in slicer stage 2 adapts that filter (its update bit is 1)
   * - ``eq_lane``
     - LMS step of each update queue entry
     - the entry is written with its update bit at 1
   * - ``eq_lane``
     - LMS step at each queue head
     - the entry that the head takes has its update bit at 1
   * - ``eq_lane``
     - precoder taps in use, each tap
     - that tap's apply step, or reset
   * - ``eq_lane``
     - precoder loop and output word
     - a valid symbol in the loop, or reset
   * - ``eq_lane``
     - shadow taps, ``LANE_CTRL`` fields, capture address and high word
     - a register write or a capture read
   * - ``eq_lane``
     - register request fields (write, address, data)
     - a request on ``cfg_req``, or reset
   * - ``eq_lane``
     - read answer and ``cfg_rdata``
     - a read answer and the cycle after it, or reset, since the answer is zero
       otherwise
   * - ``eq_lane``
     - capture word, training history and position, deskew assembly
     - a sample pair taken, a symbol counted, a slot filled, or reset (and
       restart for the training position)
   * - ``visor_eq``
     - RX and TX FIFO words
     - a write to that word
   * - ``visor_eq``
     - deskew control pipeline
     - a marker stamp taken, and the four cycles after it as it moves down the
       pipeline
   * - ``visor_eq``
     - the bank's column answer registers
     - an acknowledge from the addressed lane of that column (the bank reads
       only the addressed column's registers, and only behind their
       acknowledge)
   * - ``visor_eq``
     - the bank's registers, sequencer and deskew fields
     - a write or a state change

The SRAM gates stand beside the macros' clock pins. Each gate's clock input
is fed two tree levels above the register leaf nearest to it, so that with the
gate's own delay the macro pin is clocked about one level ahead of the
registers around it, as in release 1.0, and the macro's hold time at its
inputs is met without delay cells. The enables meet the gate's setup two
levels earlier than a register would.

A gate whose registers are more than a leaf cluster (20 registers) is cloned
beside each part of them before the clock tree is built, so that every gate
drives its registers directly, as a leaf buffer does.

Timing targets, at SS (0.63 V, 100 C) and at FF for hold, with 5% OCV:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - setup and hold uncertainty
     - 35 ps and 8 ps
   * - ``pcs_`` ports
     - 470 ps input and output delay on ``dsp_clk``
   * - ``afe_`` ports
     - 625 ps on their own clocks
   * - ``apb_`` ports
     - 5.5 ns on ``apb_clk``
   * - every port in ``shift``
     - 5 ns
   * - port drive and load
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - crossings
     - ``set_max_delay -ignore_clock_latency`` of at most 1.176 ns

The fakeram views are typical only, so their instances carry a 10% derate and
every figure that rests on them is an estimate.

Size
====

The lane is planned at 25,000 cells, the top at 14,000 of its own, 214,000 as
placed. The precoder length, shared by the DFE and the precoder, was planned at
12 taps with 8 to 16 allowed after trial synthesis. The first synthesis of the
lane gave 21,704 cells at 12 taps and 24,915 at 16 (ASAP7 cells, before scan),
so ``PRECODER_TAPS`` is 16, the nearest to 25,000. Each tap costs about 800
cells, mostly in the precoder's transposed chain and the DFE.

Floorplan
=========

The outline is a rectangle of about 3:1. Lanes stand in four columns and two
rows; column c holds lane 2c in the north row and lane 2c+1 in the south row,
so each port owns two columns. The lane is sized for 53% utilization (cells,
taps and macros over the core area). The top routes over a lane only on M7,
which runs north to south.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north margin
     - ``pcs_`` pins above their lanes, the fan-out of ``pcs_tx_valid`` and
       ``pcs_tx_ready``, tie cells
   * - north row, south row
     - lanes in R0, channels of at most 12 um between columns and between rows
   * - south strip
     - RX and TX FIFO storage under each column, pointers and synchronizers,
       ``afe_`` pins under their columns; sequencers, deskew control and
       register bank at the west end, ``apb_`` pins on the west edge
   * - PLL keep-out
     - 45 x 35 um on the south edge, one lane width from the west corner: no
       cells, no routing on any layer, no grid. A routing halo of 1.08 um
       surrounds it on every layer, and rows and pins stop 2.16 um from it,
       so that the router has room at its corners
   * - band above the keep-out
     - from the routing halo to the south row, over the keep-out's width plus
       2.16 um on each side: wires only, since no row stands in it

The outline is derived as follows (the figures are those of the first estimate;
the run records give the values in use).

.. list-table::
   :header-rows: 1

   * - Dimension
     - Sum
     - First estimate
   * - width
     - west margin + 4 lanes + 3 column channels + east margin
     - 6 + 4 x 131 + 3 x 12 + 6 = 572 um
   * - height
     - south strip + 2 lanes + row channel + north margin
     - 45 + 2 x 57 + 12 + 10 = 181 um

Lane pins are on three edges. Every data port is registered next to its pin,
so one set of partition budgets holds at all eight positions, the detour of
lane 3 around the PLL keep-out included.

.. list-table::
   :header-rows: 1

   * - Lane port
     - Edge
   * - ``rx_sample``, ``tx_dac``, ``ft_sample_in``, ``ft_dac_out``,
       ``ft_sym_in``, ``ft_txsym_out``
     - south
   * - ``rx_sym``, ``tx_sym``, ``ft_sample_out``, ``ft_dac_in``,
       ``ft_sym_out``, ``ft_txsym_in``
     - north
   * - ``dsp_clk``, ``dsp_rst_n``, ``cfg_*``, ``ctl_*``, scan
     - west

The feedthrough stations and the lane's own south and north data pins sit in a
vertical band at the lane's west side. A south lane's ``ft_sample_out`` and
``rx_sym`` and a north lane's ``tx_dac`` and ``ft_txsym_out`` sit at the same x
as the pins that they meet across the row channel, so each hop is a straight
wire. Inside the lane the FFE sits near the south pins, the deskew buffer near
the north pins, the precoder near the DAC output, and the capture SRAM on the
east edge in R0. Both SRAMs have all their pins on their west edge on M4.

Clock, power and layers
=======================

``dsp_clk`` enters on the west edge. A trunk in the row channel feeds four
matched drops, one in the west margin and one in each column channel, and each
drop reaches the north and south lane clock pins at equal length. The trunk
has four stages of ``BUFx24``. The
strip's ``dsp_clk`` registers hang on a branch balanced to the lanes' internal
insertion delay. Registers that stand above the strip, in the north margin or
the channels, hang on the nearest drop through a delay chain balanced to the
lanes, so that no branch of the strip's tree crosses a lane. Each port's
ready and transfer registers, which take ``pcs_tx_valid``, hang on the nearest
drop in the same way although they stand in the strip. A clock gate
whose registers stand under several columns is cloned once for each further
column, because a single gate spanning the strip gave its subtree eight
levels, to which the tree builder delayed every other register. Its registers
above the strip get a clone of their own on the column's drop, like the
ungated registers there. A gate above the strip drives its registers through
leaf buffers, at most 20 registers each, and hangs on a delay chain of its
own, balanced on the arrival at those registers. Every strip wire that passes the keep-out runs in the
band above it, so global route keeps no reserve on M4 to M7, the clock layers,
and the reserve stays on M2 and M3.
``afe_rx_clk`` and ``afe_tx_clk`` enter on the south edge in the middle and
run along the strip.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply layers
   * - ``eq_lane``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M5 straps at
       1.08 um over the SRAMs, supply pins on M6
   * - ``visor_eq``
     - M1 to M7
     - M5 and M6 straps, M7 straps at 9.0 um and a pair astride each lane's
       middle to the lanes' M6, M8 at 5.4 um and M9 at 50 um, fed at bumps of
       a 50 um pitch per rail

Static IR drop is at most 3% per rail in total, shared as 1% inside the lane
and 2% at the top, since the drops of the two levels add. The SRAMs count
2.0 mW (256x64) and 1.2 mW (32x46). SLVT cells are at most 28% of the cells of
each level.
