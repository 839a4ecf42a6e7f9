===============
Power profile
===============

Run: the release 1.0 build of ``4f909d3``, measured without a design change.

This record shows where the power of the signed-off lane and top goes, so that
clock gating of registers and of the SRAM clocks can be planned. It reads the
release build's final netlists, its synthesized netlists and the sign-off power
runs, and it adds one RTL simulation of the workload at each level. Every table
below was printed by ``scripts/power_profile``::

    mkdir -p build/power_profile/source
    git archive 4f909d3 rtl tb designs tests | tar -x -C build/power_profile/source
    python3 scripts/power_profile /var/cache/visor-eq/rel/build \
        --work build/power_profile --source build/power_profile/source --rows 15

The benches were built from an export of ``4f909d3`` because the working tree
of the checkout carried uncommitted RTL changes at the time. The RTL of the
export is the one that the release build synthesized.

Method
======

The power of each cell is the sign-off run's own figure, read from
``power/instances.tsv`` of each level (TT, extracted parasitics, the activity of
the workload run ``test=workload`` on the final netlist). The sign-off run
states the same basis:

.. code-block:: text

    total  19.61 mW on the run test=workload, mode func, corner TT
    note   the power of fakeram_256x64, fakeregfile_32x46 is only what Liberty and
           power.macro_mw state, if anything, so power and IR drop are estimates
    total  164 mW on the run test=workload, mode func, corner TT
    note   each eq_lane counts with the 19.61 mW of its own run

Cells are sorted into groups as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
   * - clock tree
     - buffers, inverters and clock gates found by tracing each clock port forward through buffers, inverters and the CLK to GCLK arc of the ICGs
   * - flops
     - sequential cells (scan flops, the reset synchronizers' flops and the scan lockup latch)
   * - hold buffers
     - cells named ``hold*``, which the flow's timing repair and its port delay cells (``hold_pad_*``) create
   * - combinational
     - every other standard cell, tie cells included
   * - SRAM view
     - the power that the fakeram views give at their pins
   * - SRAM specification
     - the specification's 2.0 mW per 256x64 macro and 1.2 mW per 32x46 macro, which the sign-off run adds
   * - lanes
     - at the top, each ``eq_lane`` instance at the power_mw of the lane's own run

Flops and SRAMs belong to the unit that their instance name names. A
combinational or hold cell is given to the units of the registers, SRAM pins,
clock gate enables and output ports that its fanout reaches through
combinational cells, in equal shares where it reaches several units. An output
port, or a lane input pin at the top, counts for the units of the registers in
its own combinational fan-in. Cells whose cone reaches no register at the top
(the buffers from lane outputs to the ``pcs_`` ports) stand in the row *lane and
port wiring*. A clock tree cell is given to the units of the sinks below it in
proportion to their number, a clock gate counting for the flops that it gates.
Clock loads with no sink take the share of the nearest cell above them. At the
top, the clock cells that feed the lanes' clock pins stand in the row *lane
clock pins*.

The hold share of a register is counted on an RTL simulation of the workload
with a dump wrapper around the unchanged bench (``build/power_profile/LEVEL``,
Verilator ``--binary --timing --trace``, ``+test=workload`` and
``+period_ns=1.1765``). A register is every flop of the synthesized netlist
under one RTL name, so an array such as a FIFO's storage is one register. At
each rising edge of its own clock after the bench releases ``dsp_rst_n``, a
register holds when no bit changes. Whether a register is gated today is read
from the ICG cells of ``1_synth.v`` and the flops that their GCLK drives (304
lane flops, 2,935 top flops). The SRAM access rates are the share of
``dsp_clk`` edges at which the macro's enable pin was 1 just before the edge.
The top's dump holds only the SRAM pins of the eight lanes besides its own logic.

The script fails, with a line that starts with FAIL and exit status 1, when a
cell of a netlist has no power row, a row cannot be read, a table does not add
up to the report, a bench does not end in BENCH PASS, or a register of the
synthesized netlist is missing from the dump. It was seen to fail on copies of
the lane's power table with two rows removed, with one line garbled, and with
the deskew SRAM's power doubled (table total 24.3244 mW against 19.6139 mW).

Both benches ended in BENCH PASS. The lane's run covered 14,046 ``dsp_clk``
edges after reset. The top's covered 27,281 ``dsp_clk``, 25,666 ``afe_rx_clk``,
25,665 ``afe_tx_clk`` and 3,208 ``apb_clk`` edges.

Power by unit and group
=======================

Each table adds up to the report's power_mw to the last printed digit, and the
script fails when it does not. The group sums also reproduce the report's own
split, as the next table shows.

.. list-table::
   :header-rows: 1

   * - Figure
     - report.json (mW)
     - This profile (mW)
   * - ``eq_lane`` power_mw
     - 19.614
     - 19.614
   * - ``eq_lane`` clock_power_mw
     - 1.771
     - 1.771, the traced clock tree
   * - ``eq_lane`` sequential_power_mw
     - 3.627
     - 3.627, flops
   * - ``eq_lane`` combinational_power_mw
     - 3.889
     - 3.757 combinational and 0.132 hold buffers
   * - ``eq_lane`` macro_power_mw
     - 10.327
     - 7.127 SRAM view and 3.200 SRAM specification
   * - ``visor_eq`` power_mw
     - 163.991
     - 163.991
   * - ``visor_eq`` clock_power_mw
     - 3.317
     - 3.317, the traced clock tree
   * - ``visor_eq`` sequential_power_mw
     - 2.110
     - 2.110, flops
   * - ``visor_eq`` combinational_power_mw
     - 1.652
     - 1.412 combinational and 0.240 hold buffers
   * - ``visor_eq`` macro_power_mw
     - 156.912
     - 156.912, eight lanes at 19.614

eq_lane: power by unit and group (mW)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock tree
     - flops
     - combinational
     - hold buffers
     - SRAM view
     - SRAM specification
     - total
   * - FFE
     - 0.517
     - 1.230
     - 1.371
     - 0.012
     - 0.000
     - 0.000
     - 3.130
   * - LMS update queue
     - 0.106
     - 0.204
     - 0.181
     - 0.017
     - 0.000
     - 0.000
     - 0.508
   * - slicer
     - 0.044
     - 0.133
     - 0.092
     - 0.004
     - 0.000
     - 0.000
     - 0.273
   * - DFE
     - 0.225
     - 0.359
     - 0.418
     - 0.001
     - 0.000
     - 0.000
     - 1.003
   * - training sequence
     - 0.035
     - 0.058
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.094
   * - deskew
     - 0.143
     - 0.208
     - 0.075
     - 0.031
     - 4.710
     - 1.200
     - 6.367
   * - other receive control
     - 0.005
     - 0.009
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.015
   * - precoder and transmit
     - 0.330
     - 0.707
     - 1.191
     - 0.001
     - 0.000
     - 0.000
     - 2.229
   * - capture
     - 0.063
     - 0.081
     - 0.049
     - 0.000
     - 2.416
     - 2.000
     - 4.610
   * - registers
     - 0.183
     - 0.321
     - 0.166
     - 0.018
     - 0.000
     - 0.000
     - 0.687
   * - feedthroughs
     - 0.068
     - 0.195
     - 0.129
     - 0.036
     - 0.000
     - 0.000
     - 0.428
   * - port registers
     - 0.052
     - 0.123
     - 0.082
     - 0.012
     - 0.000
     - 0.000
     - 0.270
   * - total
     - 1.771
     - 3.627
     - 3.757
     - 0.132
     - 7.127
     - 3.200
     - 19.614

The table adds up to 19.614 mW against the report's power_mw of 19.614 mW.

eq_lane: SRAM view power (mW, estimates)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - view
     - internal
     - switching
     - leakage
     - view total
     - specification
   * - ``u_capture.u_sram.u_macro``
     - fakeram_256x64
     - 2.287
     - 0.000
     - 0.129
     - 2.416
     - 2.0
   * - ``u_rx.u_deskew.u_sram.u_macro``
     - fakeregfile_32x46
     - 4.582
     - 0.000
     - 0.129
     - 4.710
     - 1.2

The views charge 1.345 pJ for each rising and each falling edge at every clock
pin, whether or not the macro is accessed, so at 850 MHz each clock pin costs
2.29 mW. The register file has two clock pins (``rclk`` and ``wclk``) and the
RAM one, so 6.87 mW of the 7.13 mW of view power is clock-pin energy. These
SRAM figures are estimates, since the views are abstract and typical only.

visor_eq: power by unit and group (mW)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock tree
     - flops
     - combinational
     - hold buffers
     - lanes
     - total
   * - RX FIFO
     - 0.755
     - 0.633
     - 0.771
     - 0.138
     - 0.000
     - 2.297
   * - TX FIFO, port 0
     - 0.384
     - 0.233
     - 0.264
     - 0.018
     - 0.000
     - 0.900
   * - TX FIFO, port 1
     - 0.380
     - 0.221
     - 0.242
     - 0.024
     - 0.000
     - 0.867
   * - TX credit
     - 0.219
     - 0.090
     - 0.054
     - 0.048
     - 0.000
     - 0.412
   * - TX FIFO clear
     - 0.029
     - 0.012
     - 0.000
     - 0.000
     - 0.000
     - 0.041
   * - register bank, APB side
     - 0.010
     - 0.006
     - 0.002
     - 0.000
     - 0.000
     - 0.018
   * - register bank, dsp side
     - 0.646
     - 0.286
     - 0.017
     - 0.005
     - 0.000
     - 0.954
   * - startup sequencers
     - 0.057
     - 0.040
     - 0.001
     - 0.000
     - 0.000
     - 0.099
   * - deskew control
     - 0.560
     - 0.466
     - 0.006
     - 0.004
     - 0.000
     - 1.035
   * - reset synchronizers
     - 0.025
     - 0.009
     - 0.000
     - 0.000
     - 0.000
     - 0.034
   * - scan lockup latch
     - 0.001
     - 0.001
     - 0.002
     - 0.000
     - 0.000
     - 0.004
   * - lanes
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 156.912
     - 156.912
   * - lane-facing registers
     - 0.228
     - 0.112
     - 0.009
     - 0.002
     - 0.000
     - 0.351
   * - lane and port wiring
     - 0.000
     - 0.000
     - 0.045
     - 0.001
     - 0.000
     - 0.045
   * - lane clock pins
     - 0.021
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.021
   * - total
     - 3.317
     - 2.110
     - 1.412
     - 0.240
     - 156.912
     - 163.991

The table adds up to 163.991 mW against the report's power_mw of 163.991 mW.

Register hold shares
====================

The tables list the registers by the flop count times the hold share, the
measure of what gating could save. The column *flops* is the registers' flop
power today, from the same sign-off run. The unit tables add the flop power of
the ungated registers times their hold share, an upper bound on what gating
them saves in the flops alone, before the gates' own power. The full lists are
printed with a larger ``--rows``.

eq_lane: cycles in which each register keeps its value
------------------------------------------------------

Rising edges after reset release: 14046 dsp_clk. 147 registers, 2778 bits.

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - clock
     - bits
     - hold %
     - bits x hold
     - flops (uW)
     - gated
   * - ``u_rx.u_dfe.accumulator``
     - DFE
     - dsp_clk
     - 256
     - 100.0
     - 256
     - 273
     - no
   * - ``u_tx.u_precoder.tap_code``
     - precoder and transmit
     - dsp_clk
     - 192
     - 99.9
     - 192
     - 205
     - no
   * - ``u_rx.u_ffe.accumulator``
     - FFE
     - dsp_clk
     - 160
     - 100.0
     - 160
     - 171
     - no
   * - ``u_registers.shadow``
     - registers
     - dsp_clk
     - 128
     - 99.9
     - 128
     - 137
     - no
   * - ``u_capture.word``
     - capture
     - dsp_clk
     - 60
     - 100.0
     - 60
     - 64
     - no
   * - ``u_rx.u_dfe.group_sum``
     - DFE
     - dsp_clk
     - 44
     - 100.0
     - 44
     - 47
     - no
   * - ``u_rx.u_queue.entry_dfe_step``
     - LMS update queue
     - dsp_clk
     - 112
     - 32.8
     - 37
     - 52
     - yes
   * - ``u_rx.u_queue.entry_ffe_step``
     - LMS update queue
     - dsp_clk
     - 104
     - 32.8
     - 34
     - 49
     - yes
   * - ``u_registers.capture_high``
     - registers
     - dsp_clk
     - 32
     - 100.0
     - 32
     - 34
     - no
   * - ``cfg_rdata``
     - registers
     - dsp_clk
     - 32
     - 100.0
     - 32
     - 34
     - no
   * - ``u_registers.answer_data``
     - registers
     - dsp_clk
     - 32
     - 100.0
     - 32
     - 34
     - no
   * - ``u_rx.u_deskew.last_word``
     - deskew
     - dsp_clk
     - 45
     - 69.1
     - 31
     - 29
     - yes
   * - ``u_rx.u_training.history``
     - training sequence
     - dsp_clk
     - 23
     - 100.0
     - 23
     - 25
     - no
   * - ``u_rx.u_dfe.history``
     - DFE
     - dsp_clk
     - 23
     - 88.3
     - 20
     - 25
     - no
   * - ``u_tx.u_precoder.partial``
     - precoder and transmit
     - dsp_clk
     - 240
     - 7.1
     - 17
     - 413
     - no

132 more registers with 1295 bits, whose bits times hold share add up to 279, are left out of this table.

eq_lane: hold share by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - bits
     - mean hold %
     - bits x hold
     - gated bits
     - ungated flop power x hold (mW)
   * - DFE
     - 336
     - 99.2
     - 333
     - 0
     - 0.356
   * - registers
     - 281
     - 93.4
     - 262
     - 0
     - 0.281
   * - precoder and transmit
     - 493
     - 49.9
     - 246
     - 0
     - 0.276
   * - FFE
     - 812
     - 20.8
     - 169
     - 0
     - 0.187
   * - LMS update queue
     - 278
     - 37.3
     - 104
     - 224
     - 0.036
   * - deskew
     - 182
     - 46.5
     - 85
     - 80
     - 0.044
   * - capture
     - 76
     - 100.0
     - 76
     - 0
     - 0.081
   * - training sequence
     - 54
     - 100.0
     - 54
     - 0
     - 0.058
   * - port registers
     - 81
     - 43.4
     - 35
     - 0
     - 0.040
   * - slicer
     - 70
     - 12.6
     - 9
     - 0
     - 0.015
   * - other receive control
     - 7
     - 53.4
     - 4
     - 0
     - 0.005
   * - feedthroughs
     - 108
     - 0.2
     - 0
     - 0
     - 0.000
   * - total
     - 2778
     - 
     - 1376
     - 304
     - 1.379

visor_eq: cycles in which each register keeps its value
-------------------------------------------------------

Rising edges after reset release: 27281 dsp_clk, 25666 afe_rx_clk, 25665 afe_tx_clk, 3208 apb_clk. 181 registers, 4134 bits.

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - clock
     - bits
     - hold %
     - bits x hold
     - flops (uW)
     - gated
   * - ``u_rx_fifo.storage``
     - RX FIFO
     - afe_rx_clk
     - 1280
     - 49.3
     - 631
     - 335
     - yes
   * - ``g_tx[0].u_tx_fifo.storage``
     - TX FIFO, port 0
     - dsp_clk
     - 640
     - 52.3
     - 335
     - 112
     - yes
   * - ``g_tx[1].u_tx_fifo.storage``
     - TX FIFO, port 1
     - dsp_clk
     - 640
     - 52.3
     - 335
     - 103
     - yes
   * - ``u_bank_dsp.column_data``
     - register bank, dsp side
     - dsp_clk
     - 128
     - 99.4
     - 127
     - 137
     - no
   * - ``u_rx_fifo.read_data``
     - RX FIFO
     - dsp_clk
     - 160
     - 52.3
     - 84
     - 221
     - yes
   * - ``u_bank_dsp.deskew_delay``
     - register bank, dsp side
     - dsp_clk
     - 56
     - 100.0
     - 56
     - 60
     - no
   * - ``g_port[0].u_deskew.stamp``
     - deskew control
     - dsp_clk
     - 48
     - 100.0
     - 48
     - 4
     - yes
   * - ``g_port[1].u_deskew.stamp``
     - deskew control
     - dsp_clk
     - 48
     - 100.0
     - 48
     - 4
     - yes
   * - ``g_port[0].u_deskew.relative``
     - deskew control
     - dsp_clk
     - 36
     - 100.0
     - 36
     - 39
     - no
   * - ``g_port[1].u_deskew.relative``
     - deskew control
     - dsp_clk
     - 36
     - 100.0
     - 36
     - 39
     - no
   * - ``u_bank_dsp.response_data``
     - register bank, dsp side
     - dsp_clk
     - 32
     - 99.8
     - 32
     - 1
     - yes
   * - ``u_bank_dsp.cfg_wdata``
     - register bank, dsp side
     - dsp_clk
     - 32
     - 99.5
     - 32
     - 34
     - no
   * - ``u_bank_dsp.access_data``
     - register bank, dsp side
     - dsp_clk
     - 32
     - 99.5
     - 32
     - 1
     - yes
   * - ``u_bank_apb.write_data``
     - register bank, APB side
     - apb_clk
     - 32
     - 95.4
     - 31
     - 1
     - yes
   * - ``u_bank_apb.apb_prdata``
     - register bank, APB side
     - apb_clk
     - 32
     - 93.0
     - 30
     - 4
     - no

166 more registers with 902 bits, whose bits times hold share add up to 694, are left out of this table.

visor_eq: hold share by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - bits
     - mean hold %
     - bits x hold
     - gated bits
     - ungated flop power x hold (mW)
   * - RX FIFO
     - 1497
     - 49.1
     - 735
     - 1440
     - 0.022
   * - deskew control
     - 524
     - 100.0
     - 524
     - 96
     - 0.458
   * - TX FIFO, port 0
     - 734
     - 52.1
     - 383
     - 640
     - 0.062
   * - TX FIFO, port 1
     - 734
     - 52.1
     - 383
     - 640
     - 0.060
   * - register bank, dsp side
     - 343
     - 99.4
     - 341
     - 76
     - 0.283
   * - register bank, APB side
     - 85
     - 92.7
     - 79
     - 43
     - 0.005
   * - lane-facing registers
     - 97
     - 59.6
     - 58
     - 0
     - 0.063
   * - startup sequencers
     - 38
     - 100.0
     - 38
     - 0
     - 0.040
   * - TX credit
     - 60
     - 39.9
     - 24
     - 0
     - 0.028
   * - TX FIFO clear
     - 12
     - 100.0
     - 12
     - 0
     - 0.012
   * - reset synchronizers
     - 10
     - 100.0
     - 10
     - 0
     - 0.009
   * - total
     - 4134
     - 
     - 2586
     - 2935
     - 1.042

SRAM access rates
=================

eq_lane: SRAM access rates on dsp_clk
-------------------------------------

.. list-table::
   :header-rows: 1

   * - lane
     - SRAM
     - read or enable %
     - write %
   * - eq_lane
     - deskew register file
     - ``ren_in`` 0.0
     - ``wen_in`` 31.0
   * - eq_lane
     - capture RAM
     - ``ce_in`` 0.0
     - ``we_in`` 0.0

visor_eq: SRAM access rates on dsp_clk
--------------------------------------

.. list-table::
   :header-rows: 1

   * - lane
     - SRAM
     - read or enable %
     - write %
   * - u_lane0
     - deskew register file
     - ``ren_in`` 0.0
     - ``wen_in`` 31.3
   * - u_lane0
     - capture RAM
     - ``ce_in`` 0.0
     - ``we_in`` 0.0
   * - u_lane1
     - deskew register file
     - ``ren_in`` 0.0
     - ``wen_in`` 31.3
   * - u_lane1
     - capture RAM
     - ``ce_in`` 0.0
     - ``we_in`` 0.0
   * - u_lane2
     - deskew register file
     - ``ren_in`` 0.0
     - ``wen_in`` 31.3
   * - u_lane2
     - capture RAM
     - ``ce_in`` 0.0
     - ``we_in`` 0.0
   * - u_lane3
     - deskew register file
     - ``ren_in`` 0.0
     - ``wen_in`` 31.3
   * - u_lane3
     - capture RAM
     - ``ce_in`` 0.0
     - ``we_in`` 0.0
   * - u_lane4
     - deskew register file
     - ``ren_in`` 0.0
     - ``wen_in`` 31.3
   * - u_lane4
     - capture RAM
     - ``ce_in`` 0.0
     - ``we_in`` 0.0
   * - u_lane5
     - deskew register file
     - ``ren_in`` 0.0
     - ``wen_in`` 31.3
   * - u_lane5
     - capture RAM
     - ``ce_in`` 0.0
     - ``we_in`` 0.0
   * - u_lane6
     - deskew register file
     - ``ren_in`` 0.0
     - ``wen_in`` 31.3
   * - u_lane6
     - capture RAM
     - ``ce_in`` 0.0
     - ``we_in`` 0.0
   * - u_lane7
     - deskew register file
     - ``ren_in`` 0.0
     - ``wen_in`` 31.3
   * - u_lane7
     - capture RAM
     - ``ce_in`` 0.0
     - ``we_in`` 0.0

Both workloads run with a deskew delay of 0 on every lane. The deskew buffer
then takes every symbol from its registers, so the register file is written on
one edge in three of the valid symbols and never read. No capture runs in
either workload, so the capture RAM is never enabled.

Clock network
=============

Cells below a clock gate form their own row. The cell types include the clock
gates.

eq_lane: clock network (mW)
---------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - part
     - cells
     - power
   * - dsp_clk
     - clock gates
     - 11
     - 0.008
   * - dsp_clk
     - loads with no sink
     - 12
     - 0.038
   * - dsp_clk
     - tree below the clock gates
     - 48
     - 0.057
   * - dsp_clk
     - tree to SRAM clock pins
     - 8
     - 0.046
   * - dsp_clk
     - tree to clock gates
     - 7
     - 0.049
   * - dsp_clk
     - tree to ungated flops
     - 147
     - 1.573
   * - all
     - clock tree
     - 227
     - 1.771

The report's clock_power_mw is 1.771. A cell that feeds several kinds of sink is counted in each row and its power split by sink count.

.. list-table::
   :header-rows: 1

   * - clock
     - cells
     - cell types
   * - dsp_clk
     - 227
     - 197 BUFx12, 11 ICGx1, 10 INVx3, 4 INVx4, 3 INVx6, 1 INVx5, 1 CKINVDCx5p33

visor_eq: clock network (mW)
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - part
     - cells
     - power
   * - dsp_clk
     - clock gates
     - 78
     - 0.032
   * - dsp_clk
     - loads with no sink
     - 8
     - 0.020
   * - dsp_clk
     - tree below the clock gates
     - 352
     - 0.266
   * - dsp_clk
     - tree to clock gates
     - 48
     - 0.396
   * - dsp_clk
     - tree to lane clock pins
     - 12
     - 0.021
   * - dsp_clk
     - tree to ungated flops
     - 189
     - 1.794
   * - afe_rx_clk
     - clock gates
     - 32
     - 0.018
   * - afe_rx_clk
     - loads with no sink
     - 3
     - 0.001
   * - afe_rx_clk
     - tree below the clock gates
     - 273
     - 0.204
   * - afe_rx_clk
     - tree to clock gates
     - 21
     - 0.172
   * - afe_rx_clk
     - tree to ungated flops
     - 15
     - 0.091
   * - afe_tx_clk
     - loads with no sink
     - 8
     - 0.002
   * - afe_tx_clk
     - tree to ungated flops
     - 38
     - 0.291
   * - apb_clk
     - clock gates
     - 1
     - 0.000
   * - apb_clk
     - loads with no sink
     - 3
     - 0.000
   * - apb_clk
     - tree below the clock gates
     - 8
     - 0.001
   * - apb_clk
     - tree to clock gates
     - 3
     - 0.001
   * - apb_clk
     - tree to ungated flops
     - 9
     - 0.008
   * - all
     - clock tree
     - 1081
     - 3.317

The report's clock_power_mw is 3.317. A cell that feeds several kinds of sink is counted in each row and its power split by sink count.

.. list-table::
   :header-rows: 1

   * - clock
     - cells
     - cell types
   * - dsp_clk
     - 669
     - 443 BUFx12, 78 ICGx1, 46 BUFx4, 38 INVx3, 18 INVx1, 14 INVx2, 10 INVx4, 9 BUFx24, 2 CKINVDCx5p33, 2 INVx8, 2 CKINVDCx12, 2 BUFx12f, 2 BUFx6f, 1 INVx11, 1 CKINVDCx10, 1 INVx6
   * - afe_rx_clk
     - 343
     - 226 BUFx12, 35 INVx1, 32 ICGx1, 13 INVx3, 13 INVx2, 10 INVx4, 9 INVx5, 5 INVx6
   * - afe_tx_clk
     - 46
     - 38 BUFx12, 3 INVx2, 3 INVx1, 1 INVx3, 1 INVx4
   * - apb_clk
     - 23
     - 16 BUFx12, 2 INVx4, 1 ICGx1, 1 INVx3, 1 INVx6, 1 INVx1, 1 INVx5

Hold buffers
============

eq_lane: hold buffers
---------------------

1141 hold buffers (1141 BUFx2) take 0.132 mW, of which 0.092 mW is internal, 0.039 mW switching and 0.001 mW leakage.

.. list-table::
   :header-rows: 1

   * - inserted by
     - cells
     - power (mW)
   * - timing repair
     - 1141
     - 0.132

.. list-table::
   :header-rows: 1

   * - unit reached
     - power (mW)
     - share %
   * - feedthroughs
     - 0.036
     - 27.1
   * - deskew
     - 0.031
     - 23.3
   * - registers
     - 0.018
     - 13.4
   * - LMS update queue
     - 0.017
     - 12.5
   * - FFE
     - 0.012
     - 9.3
   * - port registers
     - 0.012
     - 9.1
   * - slicer
     - 0.004
     - 3.1
   * - precoder and transmit
     - 0.001
     - 1.1
   * - DFE
     - 0.001
     - 0.7
   * - capture
     - 0.000
     - 0.2
   * - other receive control
     - 0.000
     - 0.1
   * - training sequence
     - 0.000
     - 0.1

visor_eq: hold buffers
----------------------

3826 hold buffers (3043 HB4xp67, 783 BUFx2) take 0.240 mW, of which 0.095 mW is internal, 0.144 mW switching and 0.001 mW leakage.

.. list-table::
   :header-rows: 1

   * - inserted by
     - cells
     - power (mW)
   * - timing repair
     - 3700
     - 0.199
   * - port delay cells (hold_pad)
     - 126
     - 0.041

.. list-table::
   :header-rows: 1

   * - unit reached
     - power (mW)
     - share %
   * - RX FIFO
     - 0.138
     - 57.6
   * - TX credit
     - 0.048
     - 20.1
   * - TX FIFO, port 1
     - 0.024
     - 10.0
   * - TX FIFO, port 0
     - 0.018
     - 7.7
   * - register bank, dsp side
     - 0.005
     - 2.0
   * - deskew control
     - 0.004
     - 1.5
   * - lane-facing registers
     - 0.002
     - 0.9
   * - lane and port wiring
     - 0.001
     - 0.3
   * - register bank, APB side
     - 0.000
     - 0.1
   * - startup sequencers
     - 0.000
     - 0.0
   * - TX FIFO clear
     - 0.000
     - 0.0
   * - reset synchronizers
     - 0.000
     - 0.0

The top's 3,826 hold buffers are 19% of its 19,768 cells but 3.4% of its own
power. Most of their power sits on the AFE receive path into the RX FIFO and on
the transmit credit logic. The pending list of the top still gives 2,616 hold
buffers for release 1.0. The release netlist holds 3,700 cells named ``hold*``
from timing repair and 126 port delay cells.

What the figures say for clock gating
=====================================

The SRAM clocks are the largest single item. On this workload the capture RAM
is never enabled and the register file is never read, yet each of their three
clock pins costs 2.29 mW at every edge. Gating each macro clock to the cycles
that access it would remove 2.29 mW (capture), 2.29 mW (register file read
clock) and 1.58 mW (write clock, idle in 69% of cycles), 6.16 mW a lane and
49 mW over the eight lanes, by the views. That is an estimate from abstract
views, and it holds for a deskew delay of 0. A larger delay reads the register
file on about a third of the cycles. By the same estimate the lane would fall
from 19.61 mW to about 13.5 mW, within the specification's goal of 15.7 mW,
and the top from 164.0 mW to about 115 mW, within its goal of 132 mW. The read
and write clocks of the register file share one net today, so each needs its
own gate. The flow hangs each macro clock pin on a buffer twin of a register
leaf, and that scheme must be extended to a gated branch.

In the lane, 1,164 ungated flops in 78 registers hold in at least 90% of the
cycles, 42% of its flops. They are the DFE (336 bits at 99.2%), the precoder's
``tap_code`` (192 bits), the FFE's ``accumulator`` (160 bits), the register
bank's ``shadow`` (128 bits) and the capture word (60 bits). The FFE's
``accumulator`` changes only at the few register writes that load it at the
start of the run, although ``mu_ffe`` is 4. Whether the workload should
exercise adaptation was not examined. The startup runs, in which the DFE
trains, were not measured. An ungated holding flop costs about 1.07 uW, a gated
idle one about 0.08 uW (``u_rx.u_dfe.accumulator`` against
``g_port[0].u_deskew.stamp`` at the top). Gating every ungated register would
save at most 1.38 mW of flop power. The tree to ungated flops takes 1.57 mW,
and the part of it under the new gates would fall with them, at most about 0.8
mW in proportion to the held flop cycles. The FFE as a whole (21% hold), the
slicer (13%) and the feedthroughs (0.2%) gain nothing. Against the
specification's goal of 7.9 mW for the lane's standard cells (9.29 mW today),
the two upper bounds together reach about 7.1 mW, so register gating alone can
just meet that goal only if most of the bound is realized.

At the top the lanes are 156.9 of the 164.0 mW, so the lane SRAM clocks
dominate there too. The top's own 7.08 mW is 47% clock tree. Its FIFO storage
is gated already. The ungated registers of the deskew control (428 bits at 100%
hold) and the dsp side of the register bank (267 bits at 99.4%) are the
candidates, with at most 0.46 and 0.28 mW of flop power, and the dsp tree to
ungated flops takes 1.79 mW.

Not checked and weak points
===========================

- The combinational shares split a cell equally among the units that it
  reaches, and the clock shares split by sink count, not by load. Both are
  conventions, not measurements.
- A register's hold share is for the whole register. Arrays such as the FIFO
  storage and the LMS queue entries hold far longer per entry, and they are
  gated per entry already.
- Hold shares come from the RTL run and the power from the sign-off run's
  activity on the final netlist. The two runs are of the same workload but are
  not the same simulation. Glitch power is left out, as the sign-off note says.
- Registers on the AFE and APB clocks are counted on their own clock's edges,
  not on ``dsp_clk``.
- The workload covers data mode with a deskew delay of 0 on every lane (read
  from ``ctl_deskew`` and ``deskew_delay`` in the dumps) and no capture. The
  access rates and the holds of the DFE, training and capture registers hold
  for this workload alone.
- The top's lane row is eight times the lane's own run, as the sign-off run
  counts it, so it does not reflect the activity of each lane at the top.
- Every flop of the synthesized netlists was found in the dumps (2,778 in the
  lane, 4,134 at the top). The scan lockup latch is added after synthesis and
  has no hold share.
- The savings above are upper bounds before the clock gates' own power and the
  timing of their enables. No gated design was built or measured.
