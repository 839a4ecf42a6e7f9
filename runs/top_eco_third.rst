===========================
Top with a third ECO stage
===========================

Commit: ``d8b5073``. The RTL is that of ``c5a8ce5``. The layout is that of
*Top with the handshake run to the end* (``71136bf``) up to its second ECO
stage, whose database the new third ECO stage edits; the stages before it
kept their databases, marked current with ``make -t`` (their scripts gained
only the hook that the third stage uses and a final stage that loads the
database that make names). The lane is the routed lane of ``929a7ce`` with its
sign-off of *Top with a wires-only band* (SIGNOFF PASS), whose files did not
change.

Causes
======

The sign-off of ``71136bf`` left three misses, read from its timing reports
and from the routed database (DEF wires and cell places):

- Setup -45.2 ps at SS on ``pcs_tx_valid[0]`` to
  ``g_tx[0].u_tx_credit.tx_ready``. The path's AND gate ``_17711_`` stands by
  the port in the north band and its two loads (the next state of
  ``tx_ready`` and the transfer register) in the south strip. Its five
  buffers stood on a line at x = 220 um, over lanes 2 and 3, whose abstract
  blocks M1 to M6, so the wires between them ran east to the channel
  between columns 1 and 2 and back: 195 um of M2 and M3 between
  ``place3511`` and ``wire7250``, 69 um apart (131 ps), and 192 um of M2 to
  M4 between ``eco_5_4_slew8361`` and ``eco_5_3_slew8276``, 66 um apart
  (165 ps). Two of the ECO repeaters stood side by side.
- Slew 0.450 ns at FF at twelve repeaters of the second ECO stage
  (``eco_5_4_slew8349`` to ``8360``). They stand together west of the PLL
  keep-out on the net of ``wire7511``, a scan enable buffer 94 um east of
  them, whose wire runs round the keep-out. Each of them, and each of the
  first ECO stage's twelve repeaters before them, was put in for one pin, so
  the wire round the keep-out carried twelve loads.
- One M2 spacing marker at 131.969 24.840 um: ``net7015`` runs from
  ``wire7016`` east of the keep-out to ``wire7015`` west of it over the
  keep-out's north edge and comes down M3 on the last track before the
  obstruction's west edge, its M2 pad 13 nm from it.

Fix
===

A third ECO stage (``flow/lib/route_eco_third.tcl``) runs the ECO stages' own
script on the second ECO stage's routed database, with the top's edits
(``flow/visor_eq/eco_third.tcl``) in place of the repair, and routes and
extracts them as the ECO stages do. The edits name the database's cells and
stop the stage on any cell, pin or net that is not as they expect
(``flow/lib/eco_edit.tcl``):

1. The credit path's five buffers come out, and three BUFx6f repeaters stand
   down the channel that the wires used: in the north band (289.66,
   191.56 um), in the row channel (289.66, 118.12 um) and in the south strip
   (289.66, 46.68 um).
2. One BUFx6f drives the twelve repeaters from their centre, and one more
   east of the keep-out (181.17, 18.23 um) drives it, so that the wire round
   the keep-out carries one load.
3. ``wire7015`` moves 4 um west, so that ``net7015`` comes down clear of the
   obstruction.

Trials
======

On the second ECO stage's database, in sessions of the flow's own:

- The new credit chain read +181.7 ps at SS on placement estimates, and
  +233.9 ps on the incremental global route's estimate.
- ``remove_buffers`` given a list that the timer did not find took out every
  buffer of the design (6,825), and with the incremental global route started
  it stopped on GRT-0703 (no route segment at a pin). The edits therefore
  take cells out and put them in through the database, and check that the
  chain's cells are gone and that its loads hang on the source's net.
- A probe gave each guard of the edits a wrong input: a chain out of order, a
  wrong master, a missing cell, a gate in a chain, load pins on two nets.
  Each stopped the edit.

The stage's first run had edits 1 and 2 and routed ``net7015`` again in
place. It took 2,043 s and left the one marker on the same track; its
sign-off read setup +69.8 ps at SS, hold +5.0 ps at FF and no slew over.
The run below adds edit 3.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ``5_5_eco``
     - 2,838 s at 14 threads (run beside the first run's sign-off, outside
       make in an output folder of its own, with the same script and inputs,
       and copied into ``build/visor_eq``)
     - before the edits setup -30.7 ps, hold +4.9 ps; 5 cells out, 5 in, 1
       moved, 9 touched nets; markers 1,233 after the incremental pass, then
       40, 11, 3, 2, 1 and 0 through eleven marker steps; after it setup
       +85.2 ps
       (``scan_in[10]`` to lane 6), hold +3.4 ps at FF
   * - ``6_final``
     - 82 s
     - fill, DEF, netlist, GDS

The setup figures are the flow's, on its own extraction. The picture is the
final stage's, scaled down:

.. image:: visor_eq_route_eco_third.png
   :alt: Routed top of d8b5073: eight lanes, the south strip and the PLL keep-out

Sign-off
========

``make visor_eq-signoff`` took 22 minutes. Its first pass on this layout
failed only on three pending rows under which nothing failed any more (setup,
slew, the M2 marker) and on the record. Those rows and the record row of the
setup slack then left ``signoff/pending``, and the sign-off ran again::

    PASS  electrical   13 of 13 items passed, 587 s
    PASS  slack        33 of 33 items passed, 588 s
    PASS  clocks       28 of 28 items passed, 811 s
    PASS  drc          3 of 3 items passed, 990 s
    PASS  routing      6 of 6 items passed, 1111 s
    PASS  goals        8 of 8 items passed, 0 s
    OPEN  record       15 of 20 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): top_logic_power_mw
            fail cell_area_um2: 3002.2, recorded as 3198.4 (within 64)
            fail power_mw: 94.905, recorded as 163.99 (within 3.28)
            fail synth_cells: 11854, recorded as 12373 (within 247)
            fail wire_length_um: 2.9845e+05, recorded as 2.8551e+05 (within 5.71e+03)
    SIGNOFF OPEN visor_eq (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, faults

The record figures are release 1.0's in ``runs/signoff.csv``, which a release
run with ``--record`` rewrites; they stay in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``71136bf``
     - This run
   * - setup at SS
     - -45.2 ps, ``pcs_tx_valid[0]`` to ``tx_ready``
     - +70.8 ps, ``scan_in[10]`` to ``u_lane6/scan_in``
   * - hold at FF
     - +4.9 ps
     - +5.0 ps
   * - port skew at SS, ``afe_rx_clk`` (limit 62.5 ps)
     - 33.0 ps
     - 32.9 ps
   * - port skew at SS, ``afe_tx_clk`` (limit 62.5 ps)
     - 52.2 ps
     - 52.0 ps
   * - port skew at SS, ``dsp_clk`` (limit 58.8 ps)
     - 53.8 ps
     - 53.9 ps, ``g_tx[1].u_tx_credit.transfer_sym[14]`` early
   * - clock slew at TT (limit 60 ps)
     - 33.4 ps
     - 33.4 ps
   * - signal slew (limit 0.32 ns)
     - 0.450 ns at FF, 12 to 13 pins over
     - 0.313 ns at SS at ``eco_5_4_slew8364/A``, none over
   * - port buffers
     - pass
     - pass
   * - routing markers
     - 1 (M2 spacing to an obstruction)
     - 0
   * - static IR drop, VDD
     - 0.81%
     - 0.81%
   * - power in all, in the top's own cells (goal 6.0 mW)
     - 94.91 mW, 5.864 mW
     - 94.91 mW, 5.863 mW

The credit path, no longer among the sign-off's reported paths, reads
+219.1 ps at SS in a session of the flow's own on the sign-off's SS
parasitics and the top's constraints.

Flat timing and the own checks
==============================

``make flat-timing`` on the sign-off's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +39.7 ps (+79.5 ps on the paths that the top's views time)
     - +10.8 ps
   * - func, FF
     - +352.3 ps
     - +5.0 ps
   * - shift, SS
     - +692.8 ps
     - +10.8 ps
   * - shift, FF
     - +921.2 ps
     - +5.0 ps

No target is missed. The top's scan shift passes (12 chains, 26,447 flops, no
wrong bit). ``make own-checks`` passes every item: the lane's utilization,
the channels, the outline, the keep-out in the database and on the GDS's 43
layers, SLVT 0.27% and 1.15%, and the IR sum, 1.093% on VDD and 1.078% on
VSS. ``make bench-parity-fault`` passes.

Hand-off
========

``make handoff`` and ``make handoff-readback``: every view was written, and
all 18 read-back comparisons lie within 10 ps. The largest difference is
8.7 ps, the top's functional setup at SS: +70.8 ps read back against flat
timing's +79.5 ps on the same ``scan_in[10]`` path into lane 6, whose input
delay hangs on a mean-arrival reference register that the top alone and the
flat session resolve 8.7 ps apart.

Not run: a release run from a clean checkout, the lane's sign-off, whose
inputs did not change, the four-state run, whose netlist (synthesis of
``c5a8ce5``) did not change, and the output comparison, whose RTL and bench
did not change.

Next
====

- Keep the ``pcs_tx_valid`` port nets from hold repair too: ``hold8301``
  still stands on port 0's net ahead of its input buffer.
- Give the flow's own repair the lanes' blockage: buffers on nets that cross
  the lane rows belong in the column channels, and slew repeaters for loads
  that stand together belong to the group, so that a new run needs no such
  edits.
- A release run from a clean checkout.
