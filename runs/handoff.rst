========
Hand-off
========

Commit: the databases of *Top sign-off* (``visor_eq``, 6_final.odb
``4cc43f05``) and *Lane sign-off, second* (``eq_lane``, ``c1789366``), the
lane views of ``550bd82`` (data inputs at the partition's transition budget),
and the hand-off scripts of the commit that adds this record. The RTL of those
databases predates ``0997c77``, which registers each transmit transfer at the
north edge, so these views carry the transmit latency of 9 cycles.

The checkout was newer than both databases, so ``make`` was told not to
rebuild them, and it rebuilt the top's views because the top's constraint
files had changed::

    make -o build/visor_eq/6_final.odb -o build/eq_lane/6_final.odb handoff
    make handoff-readback

The two took 9 min 23 s together at 4 threads, the read-back alone 1 min 49 s.
``build/visor_eq/views.done`` wrote the top's abstract and its three Liberty
models in 45, 34 and 31 s, with no warning but the kit's Liberty timing groups
from output ports.

The top's constraint files held two changes that flat timing did not have, in
shift mode the four reset pins at 1 and in functional mode the scan ports at a
quarter period. The hand-off SDC of the top was resolved from those files.

Files
=====

``build/handoff`` holds 26 files, 285 MB, listed with their hashes in
``SHA256SUMS``. ``sources.txt`` gives the hashes of the two databases, which
are those that the two sign-off runs judged.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``gds``
     - ``visor_eq.gds`` (157.9 MB), ``eq_lane.gds`` (37.8 MB)
   * - ``lef``
     - ``visor_eq.lef`` (open over the keep-out, 16 obstructions cut),
       ``eq_lane.lef``
   * - ``lib``
     - ``visor_eq_slow.lib``, ``visor_eq_typical.lib``, ``visor_eq_fast.lib``,
       ``eq_lane_slow.lib``, ``eq_lane_typical.lib``, ``eq_lane_fast.lib``
   * - ``netlist``
     - ``visor_eq.v`` (2.2 MB), ``eq_lane.v`` (2.8 MB), without fill and
       tap cells
   * - ``spef``
     - ``visor_eq.spef`` (59.2 MB), ``eq_lane.spef`` (35.6 MB)
   * - ``sdc``
     - ``visor_eq_func_slow.sdc`` and the other eleven of both blocks, both
       modes and three corners

Each SDC names its source and the register that stands for each clock's mean
arrival, for example in ``visor_eq_func_slow.sdc``::

    #   dsp_clk 655.2 ps at g_tx[0].u_tx_fifo.storage[277]$_DFF_P_/CLK
    set dsp_outside [list -clock dsp_clk -reference_pin {g_tx[0].u_tx_fifo.storage[277]$_DFF_P_/CLK}]

Read-back
=========

The top's netlist, the lane's Liberty model, the top's SPEF and the hand-off
SDC were read into a fresh sta session for each mode at SS and FF, and the
worst slack compared with *Flat timing*. The lane was read back from its own
views against *Lane sign-off, second*. No net with a load lacked parasitics
and no session warned of anything but the kit's Liberty timing groups from
output ports. The tolerance is 10 ps.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup: read-back, reference (ps)
     - Hold: read-back, reference (ps)
     - Result
   * - ``visor_eq`` func SS
     - -97.8, -122.4
     - -43.2, -43.2
     - setup miss, +24.6
   * - ``visor_eq`` func FF
     - +72.3, +60.8
     - -105.5, -105.5
     - setup miss, +11.5
   * - ``visor_eq`` shift SS
     - +939.6, -306.0
     - -16.6, -114.0
     - miss, other constraints
   * - ``visor_eq`` shift FF
     - +1043.8, -167.4
     - -48.5, -106.1
     - miss, other constraints
   * - ``eq_lane`` func SS, FF
     - +43.5, +43.5 and +393.1, +393.1
     - +26.8, +26.8 and +8.0, +8.0
     - pass
   * - ``eq_lane`` shift SS, FF
     - +283.6, +284.1 and +396.3, +396.6
     - +31.0, +26.8 and +8.1, +8.0
     - pass

``make handoff-readback`` therefore fails with 6 comparisons outside 10 ps.
The hold of the top's functional mode, whose worst paths lie inside the top,
agrees to 0.1 ps. The misses have three causes.

The lane's views now take their setup arcs at the budget's 80 ps input
transition, but the routed top drives lane 0's ``tx_sym_valid`` with 307.5 ps
at SS (from ``rebuffer4397``), and 531 of the lanes' input pins exceed 80 ps.
The model is then optimistic on the worst path, ``pcs_tx_valid[0]`` to lane 0.
Flat timing sees the slow edge in the lane's first buffer, the read-back only
up to the pin::

    flat       164.5 1761.1 v u_lane0/hold2137/Y (BUFx2_ASAP7_75t_L)
    flat                -122.4   slack (VIOLATED)
    read-back  101.7 1709.5 v u_lane0/tx_sym_valid (eq_lane)
    read-back   40.9 1611.7   library setup time
    read-back           -97.8   slack (VIOLATED)

The read-back launches this path 11.0 ps later than flat timing (see below),
so the model is 35.6 ps optimistic on it.

The ports' reference registers differ. Flat timing takes the mean over every
register of both levels, and in sta ``at_mean_arrival`` cannot leave out the
SRAMs, so at SS it counts the ``pcs_`` inputs from the clock pin of
``u_lane2``'s capture SRAM, which its path report shows at 687.3 ps. The
hand-off, like the top's sign-off, counts from one of the top's own registers,
at 698.3 ps in the read-back's report. In shift at FF flat timing counts
``dsp_rst_n`` from a lane register at 382.6 ps and the hand-off from a top
register at 412.6 ps, which is the whole 30.0 ps of that hold difference.

The shift-mode SDC of the top holds the four reset pins at 1, which removes
the ``apb_presetn`` to ``apb_pready`` path of flat timing (-306.0 ps). With the
committed constraint files resolved in the same way into a folder of their
own, shift setup agreed exactly (-306.0 and -167.4 ps) and shift
hold differed by +20.3 and +30.0 ps, the reference registers above.

Exit criteria
=============

One partition database placed eight times, from the top's database and its
GDS::

    openroad -python -no_init -no_splash scripts/handoff/lane_instances.py
    PASS master: 1 master named eq_lane, class BLOCK
    PASS size: master 133.056 x 63.450 um, lane database 133.056 x 63.450 um (eq_lane)
    PASS instances: 8 instances of the one master (expected 8)

    $PYTHON_EXE scripts/handoff/lane_gds.py --top build/handoff/gds/visor_eq.gds --lane build/handoff/gds/eq_lane.gds
    PASS cell: 1 cell named eq_lane in build/handoff/gds/visor_eq.gds
    PASS placements: 8 placements in visor_eq, all unrotated and unmirrored (expected 8)
    PASS content: 0 differing polygons on 36 layers between eq_lane in the top and eq_lane in build/handoff/gds/eq_lane.gds

Each instance stands in R0 and is fixed, at x = 6.048, 150.768, 295.488 and
440.208 um and y = 49.680 (south row) and 123.120 um (north row).

Feedthrough ports in equivalence, and the tie-offs in the top, from the
sign-off runs' reports and netlists::

    python3 scripts/handoff/exit_evidence.py
    PASS feedthrough ports: 8 ports, 54 input and 54 output bits, alike in the synthesized and the final netlist
    PASS lane equivalence: pass, 124 of 125 output bits proved (not compared: scan_out), so the 54 feedthrough output bits are among them; 2778 register next states proved, the entry stations behind the 54 input bits among them
    PASS tie-offs in the top: u_lane0 32, u_lane1 22, u_lane2 32, u_lane3 22, u_lane4 32, u_lane5 22, u_lane6 32, u_lane7 22 feedthrough input bits tied
    PASS top equivalence: 1160 of 1160 lane input pins proved, which are the 1144 signal input bits of the eight lanes, the 216 tied ones among them, and their 16 supply pins

The same script reads the latencies of the workload test from the bench logs
of *Top sign-off*, on RTL and on the final netlist with four seeds. The bench
finds each lane's latency on its own and fails if a lane differs from lane 0
(receive) or from the port's first lane (transmit). Every run passed with a
spread of 0, so every lane has the value that the log prints.

.. list-table::
   :header-rows: 1

   * - Lane
     - Receive (cycles, at most 17)
     - Transmit (cycles, at most 11)
   * - 0
     - 15
     - 9
   * - 1
     - 15
     - 9
   * - 2
     - 15
     - 9
   * - 3
     - 15
     - 9
   * - 4
     - 15
     - 9
   * - 5
     - 15
     - 9
   * - 6
     - 15
     - 9
   * - 7
     - 15
     - 9

The track budget and the detour segments of *Visor-EQ bus plan* were measured
on the same databases with ``scripts/handoff/track_budget.py`` (25 s) and
``scripts/handoff/receive_segments.py``.

Each of the project's own checks here was also run once on a bad input and
failed: ``lane_instances.py`` and ``receive_segments.py`` on the lane's
database as the top, ``lane_gds.py`` on the lane's GDS as the top (0
placements), ``exit_evidence.py`` on a report with 1159 of 1160 lane inputs
proved and a bench log with a failing lane, ``compare.py`` without the flat
timing summary, ``notch_lef.py`` on a database without a keep-out,
``track_budget.py`` on an unrouted lane, and the three Tcl scripts on a
missing input.

Release run
===========

Commit: ``2df9dd1``, after *Top sign-off, third*. ``make handoff`` stopped at
the top's first Liberty model::

    Error: views.tcl, 101 derated checks need exactly one clock, visor_eq has 4

The derated input checks, added for the lane's views, assumed one clock. They
are now timed against each clock of the block in turn and written to the
timing groups of that clock's pin. The block's input delays are left out of
the views' constraints, since OpenSTA cannot replace an input delay that names
a reference pin, as the top's AFE inputs do. Run on the release's databases,
the changed script wrote the lane's slow model byte for byte as before, and
the top's slow model with 1,032 derated checks. The hand-off of the release
was then run again with that script and ``make -o`` on both routed databases.
A first attempt without ``-o`` began to rebuild the top from synthesis,
because the lane's views were newer than the top's stages, and was stopped
at placement. It had rewritten the top's synthesis, floorplan and grid
databases after the sign-off had finished, and the routed and final
databases were not touched.

With ``make -o``, the top's three models were written (250, 188 and 221
s), and the hand-off then stopped at the notched LEF::

    FAIL notch_lef: the keep-out is obstructed on [], not on every routing layer ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9', 'Pad']

The abstract of this layout has no obstruction over the keep-out, which the
notch script expects before it cuts the notch. The cause was not traced, so
the release has no hand-off and no read-back. The hand-off above, of the
first routed top, is the latest.

Release run
===========

Commit: the release run of ``4f909d3`` (*Top route, eighth*), on the
databases of *Top sign-off, sixth* and *Lane sign-off, eighth*, both SIGNOFF
PASS with their release bars. ``make handoff`` ran beside the top's sign-off,
once the top's views were written (20:21 UTC), and wrote the same 26 files
as the signed-off run's, with 16 obstruction rectangles cut round the
keep-out in ``lef/visor_eq.lef``. ``make handoff-readback`` ran after flat
timing; it found both hand-off databases to be the sign-off runs', and all
18 comparisons lay within 10 ps, the largest difference -1.0 ps::

    PASS visor_eq func slow setup against flat timing: read-back +75.4 ps, reference +75.7 ps, difference -0.3 ps (within 10)
    PASS visor_eq func fast hold against flat timing: read-back +0.6 ps, reference +1.6 ps, difference -1.0 ps (within 10)
    PASS visor_eq shift slow setup against flat timing: read-back +750.6 ps, reference +750.6 ps, difference +0.0 ps (within 10)
    PASS eq_lane shift slow setup against its sign-off run: read-back +283.6 ps, reference +284.1 ps, difference -0.5 ps (within 10)
    handoff read-back: 0 comparisons outside 10 ps

The track budget and the detour segments of *Visor-EQ bus plan* were not
measured again on this build; they come from the signed-off run's databases,
to which this build is equal in every reported figure.

Not done or not met
===================

- The read-back misses above stand. They close when the top repairs its lane
  inputs to 80 ps and when flat timing and the hand-off count the ports from
  the same registers, which is open.
- The hand-off is of databases that the next top run replaces, with the old
  transmit path, and the lane views in it are newer than those that the top
  was built and signed off against.
- The block's own Liberty model and LEF were written but not read into any
  session, and the notched LEF has not been used by a chip placement.
- The GDS files hold the keep-out marker on layer 31/0 and empty SRAM cells.
- Whether a hop across the row channel jogs round an M5 strap was not
  checked.

Release candidate
=================

Commit: ``a01eb37``, on the databases of *Top sign-off, fourth* and *Lane
sign-off, fifth*, with ``scripts/handoff/notch_lef.py`` of ``172baa8`` and the
flat timing and read-back scripts of ``9a5bcf3`` put into that checkout by
hand. ``make handoff`` wrote the top's three Liberty models (99, 88 and 125 s)
and then every view of both levels::

    gds/eq_lane.gds gds/visor_eq.gds lef/eq_lane.lef lef/visor_eq.lef
    lib/eq_lane_{fast,slow,typical}.lib lib/visor_eq_{fast,slow,typical}.lib
    netlist/eq_lane.v netlist/visor_eq.v spef/eq_lane.spef spef/visor_eq.spef
    sdc/{eq_lane,visor_eq}_{func,shift}_{fast,slow,typical}.sdc

The notch script of the release run had looked for obstructions equal to the
keep-out, and the routing halo makes each one 1.08 um larger, which was the
cause of the stop in the release run. It now takes on each routing layer the
obstruction that holds the keep-out from the south edge, and cuts the
abstract's obstructions at the keep-out itself::

    M1 obstruction (131.976, 0.000) to (179.172, 36.080) um
    keep-out (133.056, 0.000) to (178.092, 35.000) um
    16 obstruction rectangles cut round the keep-out in build/handoff/lef/visor_eq.lef

The first read-back failed one comparison::

    FAIL visor_eq func slow setup against flat timing: read-back +78.0 ps, reference +43.5 ps, difference +34.5 ps (within 10)

The reference was flat timing's worst path overall, which here lies inside a
lane (the lane's own +43.5 ps), and the top's read-back cannot see a path
inside a lane, since it times the lanes by their views. Flat timing now also
reports the worst paths that the top's views can time, those that end outside
the lanes or cross a lane's boundary, and the read-back is compared with
those. Run again on the same views, every comparison passed::

    PASS visor_eq func slow setup against flat timing: read-back +78.0 ps, reference +77.9 ps, difference +0.1 ps (within 10)
    PASS visor_eq func fast hold against flat timing: read-back -5.1 ps, reference -5.1 ps, difference +0.0 ps (within 10)
    PASS visor_eq shift slow hold against flat timing: read-back +26.5 ps, reference +26.2 ps, difference +0.3 ps (within 10)
    PASS eq_lane shift slow hold against its sign-off run: read-back +31.0 ps, reference +26.8 ps, difference +4.2 ps (within 10)
    handoff read-back: 0 comparisons outside 10 ps

The track budget and the detour segments of *Visor-EQ bus plan* were measured
on the same databases with ``scripts/handoff/track_budget.py`` and
``scripts/handoff/receive_segments.py``. The longest wire from the RX FIFO's
output register to a lane's sample pins is now 426.1 um, to lane 3's
``rx_sample``, where the first routed top had 474 um to lane 7.

The comparison failed as it should on a summary without the new rows ("has no
row for func slow", 4 inputs unread) and on one whose functional SS setup was
changed to +40.0 ps (difference +38.0 ps).

Signed-off run
==============

Commit: the run of *Top route, sixth* (``01a8f3f`` from the top's ECO stage
on, and ``186a533`` for the records when the hand-off ran, which changes no
script that it reads), on the databases of *Top sign-off, fifth* and *Lane
sign-off, sixth*, both SIGNOFF PASS. ``make handoff`` wrote the top's three
Liberty models (212, 209 and 208 s, beside the release sign-off runs) and
every view of both levels, the same list as the release candidate's::

    gds/eq_lane.gds gds/visor_eq.gds lef/eq_lane.lef lef/visor_eq.lef
    lib/eq_lane_{fast,slow,typical}.lib lib/visor_eq_{fast,slow,typical}.lib
    netlist/eq_lane.v netlist/visor_eq.v spef/eq_lane.spef spef/visor_eq.spef
    sdc/{eq_lane,visor_eq}_{func,shift}_{fast,slow,typical}.sdc
    16 obstruction rectangles cut round the keep-out in build/handoff/lef/visor_eq.lef

``make handoff-readback`` read the views into fresh sta sessions, and all 18
comparisons lay within 10 ps, the largest the lane's shift-mode hold at SS
(+4.2 ps, as before)::

    PASS visor_eq func slow setup against flat timing: read-back +75.4 ps, reference +75.7 ps, difference -0.3 ps (within 10)
    PASS visor_eq func fast hold against flat timing: read-back +0.6 ps, reference +1.6 ps, difference -1.0 ps (within 10)
    PASS visor_eq shift fast hold against flat timing: read-back +5.3 ps, reference +5.3 ps, difference +0.0 ps (within 10)
    PASS eq_lane shift slow hold against its sign-off run: read-back +31.0 ps, reference +26.8 ps, difference +4.2 ps (within 10)
    handoff read-back: 0 comparisons outside 10 ps

After flat timing and the read-back released the clock gates in shift mode
(*Flat timing, fifth*), ``make handoff-readback`` ran again on the same views
at ``0234de8``. Its first try failed all four shift-mode reads on the new
warning 1521, which the comparison then learned to accept on an SE pin in
shift mode alone (a functional log with it, and one on an ENA pin, still
failed when tried). All 18 comparisons passed, the largest difference now
-1.0 ps, and the lane's shift-mode hold at SS read +26.8 ps, equal to its
sign-off run, where it had read +31.0 ps::

    PASS visor_eq shift slow setup against flat timing: read-back +750.6 ps, reference +750.6 ps, difference +0.0 ps (within 10)
    PASS visor_eq shift fast hold against flat timing: read-back +0.6 ps, reference +1.6 ps, difference -1.0 ps (within 10)
    PASS eq_lane shift slow hold against its sign-off run: read-back +26.8 ps, reference +26.8 ps, difference +0.0 ps (within 10)
    handoff read-back: 0 comparisons outside 10 ps

The track budget and the detour segments of *Visor-EQ bus plan* were measured
on the same databases with ``scripts/handoff/track_budget.py`` and
``scripts/handoff/receive_segments.py``, one thread each, both ending with
``done``. The longest wire from the RX FIFO's output register to a lane's
sample pins is 426.2 um, to lane 3's ``rx_sample``.

Not done or not met
===================

- The release candidate's hand-off used databases whose top was not signed
  off (hold -5.1 ps, 3 slew pins, 1 marker) and three scripts newer than its
  commit. The signed-off run's hand-off used the scripts of its checkout.
- The signed-off run's build began at ``3a8bace`` and took ``01a8f3f`` before
  the top's ECO stage (*Top route, sixth*). The release run of ``4f909d3``
  is a hand-off from a clean checkout at one commit.
- The GDS files hold empty cells for the SRAMs, which have no drawn layout in
  the kit, and the notched LEF has not been used by a chip placement.
