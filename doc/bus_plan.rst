=================
Visor-EQ bus plan
=================

The eight lanes stand in two rows of four between the south strip, which holds
the AFE FIFOs, and the north edge, where each port's PCS neighbor connects.
Lane L stands in column L/2, in the north row when L is even and in the south
row when it is odd. Below, N is the north lane 2c and S the south lane 2c+1 of
column c. The top routes over a lane only on M7, and the channels between
lanes are at most 12 um wide, so no long bus runs past a lane in the top.
Each bus that must reach the far row passes through the lane in its way on
feedthrough ports instead. North-row samples and DAC words pass through the
south lane of their column, and south-row soft symbols and transmit symbols
pass through the north lane. The feedthrough ports are ports of ``eq_lane``,
so all eight instances carry them and equivalence covers them.

Every lane data port, the feedthroughs included, is registered next to its
pin. A feedthrough (module ``feedthrough``) has two stations, the register
``entry_station`` behind its input pin and the register ``out_data`` ahead of
its output pin, so a crossing costs two cycles. Each lane's receive stream
crosses one feedthrough, and so does its transmit stream, so the latency is
the same on all eight lanes. Each segment of a bus is a one-cycle register-to-register
path, either inside a lane, across the row channel between two lanes, or
between a lane and a register or port of the top.

Buses
=====

.. list-table::
   :header-rows: 1

   * - Bus
     - Lane ports
     - Bits per lane
     - Feedthrough
     - Crossed lane
     - Total
   * - receive samples
     - ``rx_sample``, ``rx_sample_valid``
     - 20 + 1
     - ``ft_sample``, 21 bits
     - S
     - 168 lane pins, fed by 160 data bits and one valid bit
   * - DAC words
     - ``tx_dac``, ``tx_dac_valid``
     - 10 + 1
     - ``ft_dac``, 11 bits
     - S
     - 88 lane pins, of which the top uses 80 data bits and two valid bits
   * - soft symbols
     - ``rx_sym``, ``rx_sym_info``, ``rx_sym_valid``
     - 12 + 3 + 1
     - ``ft_sym``, 16 bits
     - N
     - 128 lane pins into 96 + 24 + 2 top ports
   * - transmit symbols
     - ``tx_sym``, ``tx_sym_mark``, ``tx_sym_valid``
     - 4 + 1 + 1
     - ``ft_txsym``, 6 bits
     - N
     - 48 lane pins, fed by 32 + 2 + 2 top ports
   * - register bus
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` in,
       ``cfg_ack``, ``cfg_err``, ``cfg_rdata`` out
     - 1 + 1 + 6 + 32 in, 1 + 1 + 32 out
     - none
     -
     - 8 request bits and 39 shared bits out of the bank, 272 bits back
   * - lane control
     - ``ctl_*``
     - 17 in, 9 out
     - none
     -
     - from each port's sequencer and deskew control to its four lanes
   * - ``dsp_clk``
     - ``dsp_clk``
     - 1
     - none
     -
     - one trunk, four drops

Each lane uses two of its four feedthroughs. The top ties the inputs of the
other two to 0 and leaves their outputs open, so their stations hold 0 after
reset.

.. list-table::
   :header-rows: 1

   * - Feedthrough
     - Word
     - Carries traffic in
     - Tied input and open output in
   * - ``ft_sample``
     - ``{valid, pair[19:0]}``
     - south lanes, for N
     - north lanes
   * - ``ft_dac``
     - ``{valid, word[9:0]}``
     - south lanes, for N
     - north lanes
   * - ``ft_sym``
     - ``{valid, info[2:0], sym[11:0]}``
     - north lanes, for S
     - south lanes
   * - ``ft_txsym``
     - ``{valid, mark, sym[3:0]}``
     - north lanes, for S
     - south lanes

Pins and layers
===============

Lane pins
---------

The north-edge and south-edge data pins of the lane stand in one vertical band
on M5 at the lane's west side. The lane floorplan places them in pairs of a
north pin and a south pin at one x, bit for bit in the order in which the top
concatenates the feedthrough word. A pin on the south lane's north edge and
the pin that it meets on the north lane's south edge therefore lie on one
vertical line, and the hop across the row channel is a straight wire. The end
of a feedthrough that has no partner takes the next slot on its edge.
Slots are three M5 tracks (0.144 um) apart and skip the lane's M5 supply
straps, so by the floorplan's rules the 108 slots fill the band from 2.0 um to
18.6 um east of the lane's west edge. The lane's floorplan check holds the
pairs to one x.

.. list-table::
   :header-rows: 1

   * - North-edge pin
     - South-edge pin at the same x
     - Unpaired end in the next slot
   * - ``rx_sym``, ``rx_sym_info``, ``rx_sym_valid``
     - ``ft_sym_in``
     - ``ft_sym_out``, north
   * - ``tx_sym``, ``tx_sym_mark``, ``tx_sym_valid``
     - ``ft_txsym_out``
     - ``ft_txsym_in``, north
   * - ``ft_dac_in``
     - ``tx_dac``, ``tx_dac_valid``
     - ``ft_dac_out``, south
   * - ``ft_sample_out``
     - ``rx_sample``, ``rx_sample_valid``
     - ``ft_sample_in``, south

The west-edge pins are on M4, four tracks (0.192 um) apart. ``dsp_clk`` is at
mid-height with ``dsp_rst_n`` one step below it. The ``cfg_*`` pins run upward
from one step above the clock pin, and the ``ctl_*``, ``scan_*`` and
``test_mode`` pins run downward from two steps below it.

Top pins
--------

The ``pcs_rx_sym``, ``pcs_rx_info`` and ``pcs_tx_sym`` bits of lane L are
placed on the north edge above column L/2, and ``pcs_rx_valid``,
``pcs_tx_valid``, ``pcs_tx_ready`` and ``pcs_tx_mark`` of port p above the
port's two columns. The ``afe_rx_data`` and ``afe_tx_data`` bits of lane L are
placed on the south edge under its column, at least 2.16 um clear of the PLL
keep-out. In the committed floorplan column 0's bits stand at x = 122.3 to
130.8 um, west of the keep-out, and column 1's at x = 275.2 to 283.7 um, at
the east end of the column. The ``apb_`` pins are on the west edge beside the
strip, and ``dsp_clk`` is on the west edge level with the row channel.
North-edge and south-edge pins are on M5, west-edge pins on M4, at least three
tracks apart.

Layers
------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Clock routing
     - Signal pins
     - Supply pins
   * - ``eq_lane``
     - M2 to M6
     - M4 to M6
     - M5 north and south, M4 west
     - M6
   * - ``visor_eq``
     - M2 to M7, only M7 over a lane
     - M4 to M7
     - M5 north and south, M4 west
     - M9

M1 carries cell pins and rails only, and M8 and M9 carry supply only. The
lane's abstract blocks M1 to M6 over the whole lane but its east 0.54 um,
which confines the top's wires over a lane to M7. The scripts assign no bus to
a layer. The global router chooses within the ranges above, and clock wires
are estimated on M5 at both levels. Global routing gives the clock layers only
to clock nets that drive no register, so the leaf nets of the top's trees
route on the signal layers (*Top route, third*). Because the feedthroughs
carry the buses through the lanes, no bus segment of the top needs a track
over a lane. The vertical bus wires of the top are the hops across the row
channel and the short runs in the strip and the north margin.

PLL keep-out
------------

The keep-out is 45 x 35 um on the south edge and starts one lane width (w)
from the west corner. Column 1 starts at the west margin plus w plus a column
channel, about w + 18 um, so the keep-out lies under the west 27 um of
column 1, where the whole pin band of lane 3 is. The keep-out blocks cells and
all routing layers, with a routing halo of 1.08 um, and the rows and pins stop
2.16 um from it. Column 1's ``afe_`` pins lie east of the keep-out. The band
between the top of the keep-out and the south row carries lane 3's south pins
and every east-west net of the strip that crosses the keep-out, 101 nets in
the first routed top (*Top route*). With a strip of 45.36 um the band was
10.36 um high and global routing overflowed there, so the strip is 49.68 um
high and the band 14.68 um. The halo takes the lowest 1.08 um of the band,
and no row stands in the band, so that it carries wires only. With rows there,
the placer filled the band's east end to 92% with RX FIFO clock gates and
their storage, and the detailed route left its markers within 15 um of the
north-east corner (*Top sign-off*, section Crossing repair). In the committed floorplan the keep-out
runs from (133.056, 0) to (178.092, 35) um, its east edge snapped to the
sites, and the halo's obstruction on every routing layer from (131.976, 0) to
(179.172, 36.08) um.

Segment slack
=============

The figures in the segment tables below come from the functional mode of the
flat timing that ``make flat-timing`` runs on the extracted netlists of both
levels, setup at the SS corner and hold at the FF corner. That run reports,
for each lane instance and port group, the worst slack of the paths through
the group's pins. The figures below are those of the run record *Flat timing,
fifth* (``build/flat_timing/func.slow.txt`` and ``func.fast.txt``), on the
layout of *Top sign-off, fifth* and *Lane sign-off, sixth*, unless a row or
paragraph names another run. Both levels of that layout are signed off. Every
boundary group meets setup at SS there, the tightest at +75.7 ps (lane 1's
``tx_dac_valid`` to a TX FIFO clock gate), and hold at FF, the tightest at
+1.6 ps (an RX FIFO output bit into lane 5's ``rx_sample``).

The figure in a row is the worst of its group's figures over the lanes named
in that row. The unused half of each feedthrough has no path and is reported
as unconstrained, which is why the rows leave those lanes out. The path from a
feedthrough's entry station to its exit station lies inside the lane and
passes no port, so it has no row. It is timed in the lane's sign-off and
within the overall figures of the flat run.

Receive samples
===============

Path
----

The RX FIFO (``u_rx_fifo``) loads its output register on one ``dsp_clk``
edge for all eight lanes, 160 data bits in ``read_data`` and the valid bit
``read_valid``. Bits 20L+19 to 20L carry lane L's sample pair. For the south
lane, the pair and the valid bit rise from the strip to S's
``rx_sample`` and ``rx_sample_valid`` pins. The north lane's pair, with the
same valid bit as bit 20, goes to S's ``ft_sample_in`` pins in the same band.
Inside S the two stations carry it to ``ft_sample_out`` on S's north edge, and
a straight wire across the row channel delivers it to N's ``rx_sample`` and
``rx_sample_valid``.

In column 1 the ``afe_rx_data`` pins lie east of the keep-out while lane 3's
south pins lie above it, so the samples of lanes 2 and 3 pass through the band
above the keep-out. The partition budget counts this detour in the segment
from the FIFO output register to lane 3's ``rx_sample`` and ``ft_sample_in``
pins. The floorplan sets no region for the FIFO, so the placer decides whether the
detour falls on that segment or on the FIFO's crossing into its output
register. Either way the segment is one cycle from the FIFO output register
and uses the same stations as the other columns, so lanes 2 and 3 keep the
latency of the others. The partition port budget of 625 ps is derived from
this hop, taken as about 150 um and 100 ps at SS with repeaters.

Stations
--------

Edges are counted from the edge that loads the RX FIFO output register, as in
the receive latency of *Visor-EQ specification*, section Latency. The FFE
takes the pair on the edge after the lane's input register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Lane
     - Latency item
   * - 0
     - ``u_rx_fifo.read_data``, ``u_rx_fifo.read_valid``
     - top
     - reference
   * - 1
     - ``rx_pair_q``, ``rx_valid_q``
     - S
     - input of S
   * - 1
     - ``u_ft_sample.entry_station``
     - S
     - feedthrough of N
   * - 2
     - ``u_ft_sample.out_data``
     - S
     - feedthrough of N
   * - 3
     - ``rx_pair_q``, ``rx_valid_q``
     - N
     - input of N

Segments
--------

.. list-table::
   :header-rows: 1

   * - Segment
     - Lanes
     - Port group
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - FIFO output register to S's input register
     - 1, 5, 7
     - rx_sample
     - +586.6
     - +1.6
   * - FIFO output register to S's input register, through the band above
       the keep-out
     - 3
     - rx_sample
     - +679.9
     - +5.9
   * - FIFO output register to S's entry station
     - 1, 5, 7
     - ft_sample_in
     - +588.0
     - +2.0
   * - FIFO output register to S's entry station, through the band above the
       keep-out
     - 3
     - ft_sample_in
     - +807.3
     - +5.1
   * - S's exit station across the row channel to N's input register
     - 1, 3, 5, 7
     - ft_sample_out
     - +847.7
     - +56.8

DAC words
=========

Path
----

The north lane's precoder output leaves through N's output register
``tx_dac`` and ``tx_dac_valid`` on N's south edge. A straight wire across the
row channel takes it to S's ``ft_dac_in``, and S's two stations carry it to
``ft_dac_out`` on S's south edge, from where it falls into the TX FIFO of
port p (``g_tx[p].u_tx_fifo``). S's DAC word leaves its output register on
the pins beside them. The FIFO's 40-bit word holds the four lanes of the port,
10 bits each.

The FIFO writes on the ``tx_dac_valid`` of pair B (lane 4p+1) alone, because
the four lanes' valid bits are equal by construction. The valid bit carried
in bit 10 of ``ft_dac`` therefore reaches S's south edge and is left open
there, as are the ``tx_dac_valid`` pins of lanes 3 and 7.

Lane 3's DAC word, and lane 2's on lane 3's ``ft_dac_out``, leave above the
keep-out, while column 1's ``afe_tx_data`` pins are east of it. The placer
decides where the FIFO storage for these bits stands, so either this
``dsp_clk`` segment or the FIFO's ``afe_tx_clk`` read side crosses the band
above the keep-out.

Stations
--------

Edges are counted from the edge at which the neighbor launches
``pcs_tx_sym``, as in the transmit latency of *Visor-EQ specification*,
section Latency.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Lane
     - Latency item
   * - 7
     - ``tx_dac``, ``tx_dac_valid``
     - N
     - output of N
   * - 8
     - ``u_ft_dac.entry_station``
     - S
     - feedthrough of N
   * - 9
     - ``u_ft_dac.out_data``
     - S
     - feedthrough of N
   * - 9
     - ``tx_dac``, ``tx_dac_valid``
     - S
     - output of S
   * - 10
     - ``g_tx[p].u_tx_fifo.storage`` and its write pointer
     - top
     - FIFO write

Segments
--------

.. list-table::
   :header-rows: 1

   * - Segment
     - Lanes
     - Port group
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - N's output register across the row channel to S's entry station
     - 1, 3, 5, 7
     - ft_dac_in
     - +860.5
     - +53.9
   * - S's exit station to the TX FIFO
     - 1, 5, 7
     - ft_dac_out
     - +666.0
     - +45.4
   * - S's exit station to the TX FIFO, above the keep-out
     - 3
     - ft_dac_out
     - +732.6
     - +56.0
   * - S's output register to the TX FIFO
     - 1, 5, 7
     - tx_dac
     - +75.7
     - +44.4
   * - S's output register to the TX FIFO, above the keep-out
     - 3
     - tx_dac
     - +717.0
     - +54.1

Soft symbols
============

Path
----

The north lane's output register ``rx_sym``, ``rx_sym_info`` and
``rx_sym_valid`` drives ``pcs_rx_sym[12N+11:12N]`` and
``pcs_rx_info[3N+2:3N]`` across the north margin, with no register in the
top. The south lane's output register drives S's north-edge pins, and a
straight wire across the row channel takes the symbol to N's ``ft_sym_in``.
N's two stations carry it to ``ft_sym_out`` on N's north edge, which drives
``pcs_rx_sym[12S+11:12S]`` and ``pcs_rx_info[3S+2:3S]``.

``pcs_rx_valid[p]`` is the AND of the port's four valid bits, that is
``rx_sym_valid`` and bit 15 of ``ft_sym_out`` of lanes 4p and 4p+2. This gate
in the top joins the north pins of two columns.

Stations
--------

Edges are counted as for the receive samples. Edge 15 drives ``pcs_rx_sym``
for both rows, against a bound of 17.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Lane
     - Latency item
   * - 13
     - ``rx_sym``, ``rx_sym_info``, ``rx_sym_valid``
     - S
     - output of S
   * - 14
     - ``u_ft_sym.entry_station``
     - N
     - feedthrough of S
   * - 15
     - ``u_ft_sym.out_data``
     - N
     - feedthrough of S
   * - 15
     - ``rx_sym``, ``rx_sym_info``, ``rx_sym_valid``
     - N
     - output of N

Segments
--------

.. list-table::
   :header-rows: 1

   * - Segment
     - Lanes
     - Port group
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - N's output register to ``pcs_rx_sym``, ``pcs_rx_info`` and
       ``pcs_rx_valid``
     - 0, 2, 4, 6
     - rx_sym
     - +259.9
     - +65.5
   * - S's output register across the row channel to N's entry station
     - 0, 2, 4, 6
     - ft_sym_in
     - +857.8
     - +57.6
   * - N's exit station to ``pcs_rx_sym``, ``pcs_rx_info`` and
       ``pcs_rx_valid``
     - 0, 2, 4, 6
     - ft_sym_out
     - +284.3
     - +65.8

Transmit symbols
================

Path
----

``pcs_tx_sym[4L+3:4L]`` enters on the north edge above column L/2. Each port's
credit logic (``g_tx[p].u_tx_credit``) registers each transfer.
``transfer_sym`` holds the port's sixteen symbol bits and ``transfer_mark``
passes ``pcs_tx_mark[p]`` only while the port's sequencer has the apply armed,
both beside the ``pcs_tx_`` pins. ``transfer`` is the AND of
``pcs_tx_valid[p]`` and the register ``tx_ready``, which also drives
``pcs_tx_ready[p]``, and the placer puts both in the strip beside the credit
count. From these registers the transfer, the mark and the symbols go to the port's
two north lanes as ``tx_sym_valid``, ``tx_sym_mark`` and ``tx_sym`` and as
``ft_txsym_in``, and the transfer goes on to the credit count and the
sequencer in the strip, which have a whole cycle for it. N takes its symbol
into its input register. The south lane's symbol enters N's ``ft_txsym_in``,
N's two stations carry it to ``ft_txsym_out`` on N's south edge, and a
straight wire across the row channel takes it to S's ``tx_sym`` pins.

The register adds one cycle, so the transmit latency is 10 of the 11 cycles
(*Visor-EQ specification*, section Latency). The north-edge registers are
clocked from the trunk's column drops through delay chains balanced to the
lanes, not from the strip's tree.

Stations
--------

Edges are counted as for the DAC words.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Lane
     - Latency item
   * - 1
     - ``transfer``, ``transfer_mark``, ``transfer_sym``
     - top, north edge
     - north-edge register
   * - 2
     - ``tx_sym_q``, ``tx_mark_q``, ``tx_valid_q``
     - N
     - input of N
   * - 2
     - ``u_ft_txsym.entry_station``
     - N
     - feedthrough of S
   * - 3
     - ``u_ft_txsym.out_data``
     - N
     - feedthrough of S
   * - 4
     - ``tx_sym_q``, ``tx_mark_q``, ``tx_valid_q``
     - S
     - input of S

Segments
--------

.. list-table::
   :header-rows: 1

   * - Segment
     - Lanes
     - Port group
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - The north-edge registers to N's input register
     - 0, 2, 4, 6
     - tx_sym
     - +484.3
     - +35.0
   * - The north-edge registers to N's entry station
     - 0, 2, 4, 6
     - ft_txsym_in
     - +501.2
     - +35.4
   * - N's exit station across the row channel to S's input register
     - 0, 2, 4, 6
     - ft_txsym_out
     - +804.0
     - +78.5

The segment from the ``pcs_tx_`` pins into the north-edge registers lies in
the top alone. Those registers hang on delay chains balanced to the lanes at
SS, which come about 70 ps after the ports' mean reference at FF, where the
inputs' minimum delay of 0 counts. The tree stage therefore puts up to three
delay cells (``HB4xp67_ASAP7_75t_L``) behind each ``pcs_tx_sym`` and
``pcs_tx_mark`` input, until its hold slack on placement estimates is 40 ps
above the repair margin, as it does behind the ``afe_rx_data`` inputs with no
extra margin. ``pcs_tx_valid`` also starts the credit path to ``tx_ready``,
the top's tightest setup path, so hold repair leaves its port net alone and
buffers the short paths at their own loads.

Register bus
============

Path
----

APB enters on the west edge beside the strip. The APB side of the register
bank (``u_bank_apb``, ``apb_clk``) holds the access in registers without reset
and raises ``request``. The ``dsp_clk`` side (``u_bank_dsp``) passes the
request through a two-stage synchronizer and copies the held access into its
``access_*`` registers, under a crossing bound of 1176 ps. A lane access then
loads ``cfg_req[L]`` for the addressed lane and ``cfg_we``, ``cfg_addr`` and
``cfg_wdata``, which all eight lanes share. The lane reads only bits 11:0 of
``cfg_wdata``. Its answer returns on ``cfg_ack``, ``cfg_err`` and
``cfg_rdata``. For each column the bank holds a set of answer registers
(``column_ack``, ``column_error``, ``column_data``), which takes the answer of
that column's lane in the row that the address selects. One cycle later the
bank loads the addressed column's registers into ``acknowledge``,
``response_error`` and ``response_data``, which reach the APB side through a
two-stage synchronizer. The column registers were added because the bank's
answer multiplexer across the die's width missed setup by -243.8 ps at global
route after slew repair (*Top route, second*).

The bus has no feedthrough and no station in the lanes' way. The lane's
``cfg_*`` pins are on its west edge above the clock pin, so the bus runs from
the bank up the west margin and the column channels, one cycle in each
direction. Its longest run reaches lane 6 at the west edge of column 3 in the
north row. The floorplan keeps the top's logic out of the channels by soft
blockages but sets no region for the bank or its column registers, so their
place comes from the placer.

Stations
--------

Edge a is the edge on which the bank sends a lane request.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Where
   * - a
     - ``u_bank_dsp.cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - top
   * - a + 1
     - ``cfg_req_q``, ``cfg_we_q``, ``cfg_addr_q``, ``cfg_wdata_q``
     - lane, input registers
   * - a + 2
     - ``u_registers.answer``, ``answer_error``, ``answer_data``
     - lane
   * - a + 3
     - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - lane, output registers
   * - a + 4
     - ``u_bank_dsp.column_ack``, ``column_error``, ``column_data``
     - top, one set for each column
   * - a + 5
     - ``u_bank_dsp.acknowledge``, ``response_error``, ``response_data``
     - top

A read of the capture buffer answers when the macro has read, at most four
cycles after the request at the lane's pins.

Lane control
------------

Each port's sequencer (``g_port[p].u_sequencer``) drives ``ctl_run``,
``ctl_restart``, ``ctl_freeze``, ``ctl_data_arm``, ``ctl_target`` and
``ctl_force_data`` of its four lanes from registers. ``ctl_capture_start``
comes from the sequencer for the south lanes and from the two-register delay
``capture_north`` for the north lanes. ``ctl_deskew`` comes from the delay
register of the port's deskew control (``g_port[p].u_deskew``). The lane's
``ctl_*`` outputs are registered in the lane and again in the top's status
registers ``locked``, ``frozen``, ``data_mode``, ``capture_busy``, ``marker``
and ``frame``. Only lanes 0 and 4 deliver ``ctl_frame``, and the other lanes'
frame pins are open. The lane control pins are on the lane's west edge below
the clock pin.

Segments
--------

.. list-table::
   :header-rows: 1

   * - Segment
     - Lanes
     - Port group
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Bank request registers to the lane's input registers
     - 0 to 7
     - cfg_in
     - +233.7
     - +14.7
   * - Lane's output registers to the bank's column registers
     - 0 to 7
     - cfg_out
     - +453.3
     - +36.8
   * - Sequencer, capture delay and deskew registers to the lane's input
       registers
     - 0 to 7
     - ctl_in
     - +440.5
     - +15.5
   * - Lane's status registers to the top's status registers
     - 0 to 7
     - ctl_out
     - +668.9
     - +42.6

The tightest ``cfg_in`` path at SS runs from ``u_bank_dsp.cfg_wdata[7]`` to
lane 6, at the far end of the bus, and the tightest ``cfg_out`` path ends at a
column register of column 1.

Clock
=====

``dsp_clk`` enters on the west edge level with the row channel, where a pin
buffer stands beside the pin. The lanes' clock pins and the registers that
stand above the strip are taken off the net before the tree is built, so the
tree builder sees only the strip's registers. A clock gate whose registers
stand under several columns is first cloned once for each further column. A
trunk of four ``BUFx24_ASAP7_75t_SL`` stages runs east along the middle of the
row channel and splits twice at equal lengths into four drops. Each drop
drives the ``dsp_clk`` pins of the two lanes of its column. The lane's clock
pin is at mid-height of its west edge and the drop stands at the middle of the
row channel, so the wires from a drop to its north and south lane are equally
long. The trunk's wires keep the default rule, since a double-width rule
stopped the global route of timing repair (*Top route, second*).

.. list-table::
   :header-rows: 1

   * - Buffer
     - Cell
     - Position
   * - ``clkbuf_pin_dsp_clk``
     - ``BUFx12_ASAP7_75t_L``
     - beside the pin
   * - ``clkbuf_trunk_feed``
     - ``BUFx24_ASAP7_75t_SL``
     - halfway from the pin buffer to the trunk's middle
   * - ``clkbuf_trunk_middle``
     - ``BUFx24_ASAP7_75t_SL``
     - midway between the two splits
   * - ``clkbuf_trunk_west``, ``clkbuf_trunk_east``
     - ``BUFx24_ASAP7_75t_SL``
     - the splits, midway between drops 0 and 1 and between drops 2 and 3
   * - ``clkbuf_drop_0``
     - ``BUFx24_ASAP7_75t_SL``
     - in the west margin, west of column 0
   * - ``clkbuf_drop_1`` to ``clkbuf_drop_3``
     - ``BUFx24_ASAP7_75t_SL``
     - in the column channel west of columns 1 to 3

All trunk buffers stand at the middle of the row channel, y = 118.1 um in the
committed floorplan. Inside the lane a tree of ``BUFx12_ASAP7_75t_L`` with
clusters of 20 registers carries the clock from its pin. In the lane's views
of *Lane sign-off, sixth* the mean register arrival is 165.7 ps late at TT and
219.0 ps at SS from the pin, and that run's clock slew is 31.9 ps. *Flat
timing*, section Lane views against flat timing, compares these arrivals with
flat timing.

The registers above the strip hang on the nearest drop. They are the
north-edge transmit registers beside the ``pcs_`` pins and a few status
registers that the placer puts in the channels. Each group, by drop and by
north margin or channel, gets a leaf ``BUFx12_ASAP7_75t_L`` at its registers,
split into leaves of at most 20 registers, behind a chain of
``BUFx4_ASAP7_75t_L`` buffers along the channel from the drop. The chain grows
until the group's mean late arrival at SS is level with the lanes' registers
on that drop. In *Top route, sixth* 96 registers stood above the strip, in
seven groups (the tree stage's log, ``5_cts.log``). Each port's ``tx_ready``
and ``transfer`` registers take ``pcs_tx_valid[p]`` like the transmit
registers above the strip, but the placer leaves them in the strip beside the
credit count whose logic they share. They hang on the nearest drop in the
same way, in a group of their own, so that every register of the ``pcs_tx_``
ports sees the same kind of branch. On the strip's tree the ready register of
port 1 came 87.5 ps after those registers' mean at SS in *Top sign-off*,
section Crossing repair, against the 58.8 ps that the sign-off allows. The
symbol and mark registers of a port join that group when the placer leaves
them in the strip too.

A margin group stands in a row along the north edge and is cut into runs of
at most 20 registers along x. A channel group can hold a column of registers
in the west margin and a few in the row channel beside it, so it is split in
halves across its longer side until each part spans at most 30 um, and each
part gets a leaf of its own. Cut along x alone, the channel group of column 0
gave two leaves of about 100 um each and 75.9 ps of clock slew at TT (*Top
with a wires-only band*).

The top's own trees are built of ``BUFx12_ASAP7_75t_L`` in clusters of 20
registers. Two kinds of tree buffer drive a light load and become
``BUFx4_ASAP7_75t_L`` once the tree is built: the root buffer that the tree
builder puts below each clock gate, and every leaf that drives at most eight
registers. In the development build of release 1.1 these were 263 roots and
530 leaves, and the clock power at the tree stage fell from 2.64 to 2.20 mW at
SS on the timer's default activity (*Power closure, release 1.1*, section
Second attempt: light tree buffers). Leaves of up to twelve registers would
have raised the worst register clock slew at SS to 58 ps.

The strip's registers hang on trees of their own, whose roots are moved
behind ``clkbuf_strip_chain_0`` (``BUFx24_ASAP7_75t_SL``) on the net
``clknet_strip``. Delay buffers (``BUFx4_ASAP7_75t_L``) are then added one at a
time until the mean late arrival at SS of the strip's registers is level with
that of the lanes' registers, taken as the arrival at the lane pin plus the
lane's mean clock latency from its view. While the strip is early, they join
the strip's chain (``clkbuf_strip_chain_*``), spread evenly along a path from
the pin buffer down the west margin to 2 um below the south row and east along
the top of the strip to the roots. Where that path passes over the keep-out,
it runs in the band above it. While the strip is late, they go into a chain
ahead of the trunk (``clkbuf_trunk_chain_*``, in the row channel between the
pin buffer and ``clkbuf_trunk_feed``). The two chains together hold at most 24
buffers, and the clock step of the top reports the two mean arrivals for each
trial in its log. In *Top route, sixth* the balance took one strip delay
buffer and three trunk delay buffers, for mean arrivals of 606.3 ps (strip)
and 603.7 ps (lane registers) at SS. In *Top sign-off, fifth* the worst clock
slew at TT was 45.6 ps and the port skew 33.6 ps at SS.

The tree builder's estimate of the wires takes no way round the keep-out. A
tree buffer whose loads stand below the keep-out's top on both sides of it
keeps those on its own side, and the others move to a copy of the buffer at
their centroid, fed from the same net. Delay buffers join a copy's input while
its loads come more than half a buffer's delay before those that stayed, on
placement estimates. The RX FIFO words, the port registers of
``afe_rx_data``, are then balanced on global routes: the tree stage routes
the die globally, takes the mean arrival at SS of the words behind each of the
RX FIFO's clock gates and gate clones, and puts delay buffers
(``BUFx4_ASAP7_75t_L``) at the clock input of every gate whose words come more
than 30 ps before those of the latest gate. A second round on new global
routes follows. The log of the tree stage gives the gates' spread and the
buffers of each round.

Detour round the PLL keep-out
=============================

The keep-out lies under the west 27 um of column 1, where lane 3's whole pin
band stands, so lane 3's own samples and lane 2's samples, which pass through
lane 3, rise from the strip through the band above the keep-out. The RX FIFO
writes them from column 1's ``afe_rx_data`` pins east of the keep-out. In the
database of *Top sign-off, fifth* the output register bits of lanes 2 and 3
(``u_rx_fifo.read_data[79:40]``) stand east of the keep-out at x = 181 to
271 um, and lane 3's ``rx_sample`` and ``ft_sample_in`` pins at x = 163 to
169 um, so the detour falls on the ``dsp_clk`` segment from the output
register to lane 3 and not on the FIFO's crossing.

.. list-table::
   :header-rows: 1

   * - Segment
     - Lane 3's receive path
     - Lane 2's samples
   * - AFE pins to the FIFO storage, on ``afe_rx_clk``
     - ``afe_rx_data[79:60]``
     - ``afe_rx_data[59:40]``
   * - storage to the output register, a crossing under the 1176 ps bound
     - ``read_data[79:60]`` at edge 0
     - ``read_data[59:40]`` at edge 0
   * - output register through the band to lane 3's pins
     - ``rx_pair_q`` at edge 1
     - ``u_ft_sample.entry_station`` at edge 1
   * - inside lane 3
     - FFE, slicer and deskew to ``rx_sym`` at edge 13
     - ``u_ft_sample.out_data`` at edge 2
   * - across the row channel
     - lane 2's ``u_ft_sym.entry_station`` at edge 14
     - lane 2's ``rx_pair_q`` at edge 3
   * - lane 2 to the north edge
     - lane 2's ``u_ft_sym.out_data`` drives ``pcs_rx_sym[47:36]`` at
       edge 15
     - lane 2's own receive path, ``rx_sym`` at edge 15

The detour lengthens the wires of one register-to-register segment and adds
no register, so lanes 2 and 3 have the stations and edges of every other
column, and the bench measures 15 receive cycles on all eight lanes
(*Top sign-off, fifth*). The cost shows in wire length and slack only.
``scripts/handoff/receive_segments.py`` measures the routed wires from the
output register to the pins that take each lane's 20 sample bits, with the
nets joined through repeaters. The table gives its figures on the database of
*Top sign-off, fifth*::

    openroad -python -no_init -no_splash scripts/handoff/receive_segments.py

.. list-table::
   :header-rows: 1

   * - Lane
     - Pins
     - Wire mean (um)
     - Wire max (um)
     - Repeaters at most
     - Bits over the band
   * - 0
     - lane 1 ``ft_sample_in``
     - 100.9
     - 155.2
     - 7
     - 1
   * - 1
     - lane 1 ``rx_sample``
     - 99.8
     - 206.0
     - 4
     - 1
   * - 2
     - lane 3 ``ft_sample_in``
     - 67.9
     - 147.1
     - 8
     - 20
   * - 3
     - lane 3 ``rx_sample``
     - 109.0
     - 426.2
     - 9
     - 20
   * - 4
     - lane 5 ``ft_sample_in``
     - 39.4
     - 77.8
     - 5
     - 0
   * - 5
     - lane 5 ``rx_sample``
     - 54.5
     - 141.3
     - 7
     - 0
   * - 6
     - lane 7 ``ft_sample_in``
     - 47.0
     - 149.8
     - 4
     - 0
   * - 7
     - lane 7 ``rx_sample``
     - 55.3
     - 174.1
     - 4
     - 0

On that layout the detour carries the longest sample wire, 426 um to one of
lane 3's ``rx_sample`` pins, whose bits take up to nine repeaters. All 40 bits
of lanes 2 and 3 pass over the band, with one bit each of lanes 0 and 1. In
*Flat timing, fifth* lane 3's two segments keep setup slacks of +679.9 ps
(``rx_sample``) and +807.3 ps (``ft_sample_in``) at SS, against +586.6 and
+588.0 ps for the same segments in the other columns, and hold at FF of +5.9
and +5.1 ps after the ECO stage's repair on the routed wires.

Vertical tracks
===============

The north-south buses of the plan run through the lanes, so the top needs
vertical tracks only in the column channels, where the register bus, the lane
control, the resets, the scan chains and the clock drops reach the lanes' west
pins, and across the row channel, where each column's 54 feedthrough hops
pass. Over a lane the top may route only on M7, and no bus of the top is
planned there. Inside the lane the 54 feedthrough bits cross the lane's
height.

``scripts/handoff/track_budget.py`` measures this on the routed databases::

    openroad -python -no_init -no_splash scripts/handoff/track_budget.py \
      --top build/visor_eq/6_final.odb --lane build/eq_lane/6_final.odb

It draws a horizontal cut every 0.27 um across each region. At each cut it
counts, on each vertical layer, the tracks of the layer's grid that lie inside
the region and are not covered by a supply strap or an obstruction widened by
the layer's spacing, and the tracks that routed signal and clock wires cover.
The need at a cut is the number of signals that have a pin on each side of it,
with nets joined through buffers and inverters. In a channel these are the
signals with a pin on the west edge of the column east of it, in the row
channel the hops between the column's two lanes, and in the lane the
feedthrough bits from input pin through both stations to output pin. A channel
reaches from the east end of the lane abstract's obstruction, 0.54 um inside
the lane, to the next lane, 12.204 um in all. The tables give the largest need
in the region, and the free and used tracks at the cut where wires take the
most. M3 is vertical too and carries most of the channel wiring, so it is
listed beside M5 and M7. M6 runs east to west. The figures are those of the
databases of *Top sign-off, fifth* and *Lane sign-off, sixth*. The lane
figures are unchanged from the lane of *Lane sign-off, second*. The top's M7
straps in that layout run at 9.0 um outside the lanes with a pair in each
column channel, and at 10.8 um with a pair astride the middle over each lane,
as in the committed grid.

.. list-table:: Top, free and used tracks at the busiest cut
   :header-rows: 1

   * - Region
     - Need
     - M3
     - M5
     - M7
     - Other signals at that cut
   * - west margin, south row
     - 88
     - 168, 97
     - 110, 45
     - 75, 0
     - 37, mostly the top's own logic
   * - west margin, north row
     - 106
     - 168, 85
     - 110, 36
     - 75, 0
     - 15
   * - channel 0-1, south row
     - 112
     - 338, 170
     - 237, 48
     - 170, 7
     - 108, of which 97 of the top's own logic
   * - channel 0-1, north row
     - 71
     - 338, 106
     - 237, 17
     - 170, 2
     - 48
   * - channel 1-2, south row
     - 129
     - 338, 160
     - 229, 39
     - 170, 0
     - 76
   * - channel 1-2, north row
     - 96
     - 338, 108
     - 229, 17
     - 170, 0
     - 23
   * - channel 2-3, south row
     - 123
     - 338, 89
     - 237, 14
     - 170, 0
     - 13
   * - channel 2-3, north row
     - 98
     - 338, 87
     - 237, 15
     - 170, 0
     - 1
   * - row channel, each column
     - 54
     -
     - 2761, 75
     - 1972 to 1973, 0
     - 21 tie-off wires of the unused feedthrough inputs
   * - over each lane
     - 0
     - 0, 0
     - 0, 0
     - 1943 to 1944, 0
     - none

In every channel and margin the wires take at most 41% of the free tracks of
M3, M5 and M7 together at the busiest cut (the west margin beside the south
row), and M7 carries at most 7 of them. The column channels also carry the
top's own signals that run between the strip and the north margin, up to 97
at the busiest cut of channel 0-1. Across the row
channel the 54 hops of each column take 54 M5 tracks. No wire of the top
crosses a lane.

.. list-table:: Lane, free and used tracks at the busiest cut
   :header-rows: 1

   * - Region
     - Need
     - M3
     - M5
     - Feedthrough bits crossing there
   * - whole width, 0 to 132.516 um
     - 54
     - 3216, 1060
     - 2465, 22
     - 51
   * - pin band, 2.016 to 18.6 um
     - 54
     - 461, 193
     - 322, 3
     - 50

The lane routes its vertical wires almost wholly on M3, and M5 is less than
1% used. The feedthrough bits cross the lane in the pin band, as planned, and
the script finds 51 of the 54 crossing the lane's busiest cut on M3 and M5.
The stations do not stand beside both pins. Every station stands in the north
part of the lane:

.. list-table::
   :header-rows: 1

   * - Feedthrough
     - Entry station to its input pin, mean and max (um)
     - Exit station to its output pin, mean and max (um)
   * - ``ft_sample`` (south to north)
     - 52.9, 61.3
     - 6.8, 18.4
   * - ``ft_sym`` (south to north)
     - 48.5, 52.6
     - 12.2, 17.0
   * - ``ft_dac`` (north to south)
     - 11.8, 44.7
     - 47.8, 60.9
   * - ``ft_txsym`` (north to south)
     - 7.4, 10.5
     - 50.5, 58.1

The height of the lane is therefore crossed between a south pin and its
station, within the 516.5 ps that the partition budget leaves inside the lane.
The latency is unchanged, since each crossing still has two stations.

Open points
===========

The scripts fix the pins, the channels and the keep-out, but they do not place
the stations or assign the buses to layers. The measurements above show where
the placer and the router put them in the databases of *Top sign-off, fifth*
and *Lane sign-off, sixth*, on which both levels are signed off. The top's
M5 straps (4.32 um pitch) are not aligned with the lane's slot grid, so a hop
across the row channel can need a jog around a strap. Whether any hop has such
a jog has not been checked.
