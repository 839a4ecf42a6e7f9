=============
Top sign-off
=============

Commit: ``568ffec``, with the lane of *Lane sign-off, second* and the
sign-off configuration of the following commit (an ``[[allow]]`` for the two
ignored APB byte-address bits and a patience of 3).

``signoff run signoff/visor_eq.toml`` ran whole on the routed top of *Top
route* in 34 minutes (``make visor_eq-signoff``)::

    FAIL  structure    5 of 6 items passed, 53 s
    FAIL  crossings    1 of 2 items passed, 154 s
    FAIL  lvs          6 of 7 items passed, 646 s
    FAIL  electrical   7 of 13 items passed, 793 s
    FAIL  slack        26 of 39 items passed, 796 s
    FAIL  clocks       24 of 28 items passed, 1075 s
    FAIL  drc          3 of 5 items passed, 1359 s
    FAIL  ir           0 of 2 items passed, 1522 s
    FAIL  routing      4 of 14 items passed, 2016 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL visor_eq (not signed off): 20 passed; failed: structure, crossings,
      routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen,
      antenna, rebuilt, faults

Bench, coverage, mutants, equivalence, RTL and gate simulation, placement,
grid, macros, power, parasitics, corners and the constraint checks passed,
and ``levels`` found the lane's own run PASS on the same GDS. The structure
miss was the unread ``apb_paddr[1:0]``, which the interface specification
ignores. It is now listed under ``[[allow]]``, and ``--only structure`` then
passed 7 of 7.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst item
     - Cause
   * - slack
     - setup -78.3 ps at SS, hold -105.5 ps at FF (72 endpoints), shift mode
       ``apb_presetn`` to ``apb_pready`` -306 ps and ``dsp_rst_n`` removal
       -110 ps
     - the ``pcs_tx_valid`` credit gate in the strip; no hold repair after
       global route
   * - clocks
     - slew 259.8 ps at ``u_rx_fifo.read_data[1]``, 378 of 3,962 pins over
       60 ps
     - leaf nets that routing took round the lanes
   * - electrical
     - slew 1.747 ns at ``_12463_/A1``, 33 pins over 0.32 ns
     - the same detours on signal nets
   * - ir
     - VDD 3.07% at ``u_lane6``, VSS 8.68% at a clock delay buffer in the
       row channel (2% each)
     - the row channel's cells are fed through too few rails
   * - routing, lvs, drc
     - 22 router markers and 6 shorts, M4.S.1 and V6.S.1-2-3, all at the
       north-east corner of the PLL keep-out
     - cells and wires against the keep-out's obstruction
   * - crossings
     - 2,684 crossings with no ``[[crossing]]`` entry
     - the top's crossings have not been listed yet
   * - record
     - no row in ``runs/signoff.csv``
     - written once the figures settle

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells placed (top's own), cell area
     - 17,933, 2,921 um2
   * - cells of both levels
     - 194,532
   * - utilization (lanes as macros)
     - 62.2%
   * - wire length, vias
     - 303.9 mm, 183,516
   * - clock latency and skew at TT
     - 655 ps, 264 ps
   * - power on the workload
     - 143.6 mW (estimate; the lanes' SRAMs are abstract)
   * - coverage, lines and branches
     - 99.8%, 99.5%
   * - mutants, all and control
     - 100%, 100%

The own checks on the routed top, each run as ``make own-checks`` runs it:
channels 11.664 and 9.990 um, outline 2.943:1, SLVT 1.07% of the top's cells
and 0.06% of the lane's, no cell, wire or grid inside the keep-out in the
database, and lane utilization 52.87% pass. The keep-out check of the GDS
fails on layer 31/0, which carries the keep-out's placement blockage from the
DEF, and the drop of both levels together is 3.578% on VDD and 3.820% on VSS
against 3%.
