=========
ECO route
=========

Commit: ``2df9dd1`` with the change to ``flow/lib/route_eco.tcl`` that the
commit of this record makes, on the lane's routed database of *Lane sign-off,
fourth*. The stage ran with a copy of the lane's settings in which only the
ECO hold margin was raised, so that the repair had nets to touch, at 4
threads, on a machine shared with the release run, so the times are
approximate.

Cause
=====

The ECO stage (``5_3_eco``) repairs timing on extracted parasitics and then
routes the nets whose pins changed. On the first routed top its detailed
route started over on every net (218,799 violations at 30% of the first
iteration), so the top ran with ``eco_repair 0``. Two faults were found on
the lane:

- ``extract_parasitics`` rewrites every wire in its own order and drops the
  router's patches. A database read back after extraction, with nothing
  routed, had 18,143 of 25,407 nets with changed wires, and the detailed
  router then misread them (559,639 violations after its first iteration).
- The router's default schedule takes up every net in every window in its
  first three iterations, whatever the database already holds.

Fix
===

The stage sets each net's routed wire aside before extraction and extracts a
copy. After the repair every net that the repair left alone gets its routed
wire back, and the touched nets lose theirs. The detailed route is then given
step by step: a first pass in the router's incremental mode, which routes only
the nets without a wire and keeps every wire read from the database, in
windows of 28 gcells, and then marker-driven repair steps with the router's
own costs, until no violation is left or ``route_iterations`` steps have run.
The option ``-single_step_dr`` and the command ``drt::step_dr`` are not in the
tool's help. Their arguments were read from this OpenROAD build, so an update
of the tool can change them.

Results
=======

"Kept" counts the untouched nets whose wire shapes equal those of
``5_2_route.odb``.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin (buffers added)
     - Touched nets
     - Time
     - Violations after the first pass
     - Untouched nets kept
     - Violations at the end
   * - stage as before
     - 20 ps (829)
     - 2,445
     - first iteration about 20 min
     - 559,639
     -
     - crashed (signal 11 in the router's connectivity check)
   * - wires restored, default schedule
     - 13 ps (15)
     - 30
     - stopped at 1,828 s
     - 74
     - none, every net routed again
     - stopped (DRT-1231)
   * - wires restored, step by step, windows of 7 gcells
     - 13 ps (15)
     - 30
     - 1,225 s
     - 74
     - 25,359 of 25,396
     - 0
   * - the same, the stage as committed
     - 13 ps (15)
     - 30
     - 806 s
     - 62
     - 25,363 of 25,396
     - 0
   * - the stage as committed
     - 15 ps (109)
     - 218
     - 896 s
     - 93
     - 25,250 of 25,302
     - 0
   * - the stage as committed
     - 20 ps (829)
     - 2,445
     - stopped at 1,536 s
     - 437
     -
     - 9 (DRT-1231)

In the committed stage with 30 touched nets, hold at FF went from +10.0 to
+12.9 ps and setup at SS from +43.5 to +43.7 ps on the stage's own extracted
parasitics. With 109 buffers hold went to +14.3 ps.

Not done or not met
===================

- The stage has not run on the routed top. Scaled from the lane, its
  incremental pass would take about 85 CPU minutes, since the pass visits the
  whole die whatever the size of the repair. The top keeps ``eco_repair 0``.
- The repair steps also route 33 to 52 untouched nets near the markers again,
  12 to 15 of them clock nets near the root. The timing after the stage's
  extraction includes them.
- DRT-1231 (no access point) at ``u_rx.u_queue.entry_ffe_step[31]$_DFF_P_/SE``
  stopped the two runs that reached it, with the default schedule and with 829
  buffers. Its cause was not found. The stage fails on it.
- ``drt::check_drc`` gave 228 markers on the lane's routed database, where
  the router counts 0 and the sign-off's DRC passes. The same 228 were found
  after the 7-gcell run. The check on the committed stage's result ran out of
  memory and was not repeated.
- The lane's own ECO stage keeps ``eco_hold_margin 0``. With the committed
  stage and the lane's settings (4 threads) it touched no net, took 124 s and
  wrote a database equal byte for byte to the routed one, with the same timing
  on its extraction (setup +43.5 ps at SS, hold +10.0 ps at FF).

On the routed top
=================

Commit: ``a01eb37``, in the run of *Top route, fifth*, which turned the
repair on at the top with a hold margin of 5 ps, a slew margin of 10% and up
to 56 marker steps, at 14 threads.

.. list-table::
   :header-rows: 1

   * - Pass
     - Repair
     - Touched nets
     - Markers after the incremental pass
     - Markers at the end
     - Hold at FF (ps)
     - Setup at SS (ps)
     - Time
   * - before
     -
     -
     -
     - 1
     - -33.2 (TNS -1,839.7)
     - +80.3
     -
   * - first (``5_3_eco``)
     - 27 slew buffers for 34 nets, 161 hold buffers for 304 endpoints
     - 808
     - 1,258 (9 min 32 s)
     - 1
     - -13.1 (TNS -19.6)
     - +78.0
     - 2,982 s
   * - second, trial (``5_4_eco``)
     - 1 slew buffer for 8 nets, 34 hold buffers for 59 endpoints
     - 82
     - 536
     - 0
     - +0.1 (TNS 0)
     - +77.7
     - 2,202 s at 6 threads

The first pass left four hold misses on ``pcs_tx_sym`` into
``g_tx[0].u_tx_credit.transfer_sym`` and three slew misses (*Top sign-off,
fourth*), which it had repaired on placement estimates of the new nets. The
sign-off timed the same layout 8 ps better on hold than the stage (-5.1
against -13.1 ps), with one endpoint left. A second pass of the same stage on
the first pass's routed result, run by hand on a copy of its database with 6
threads beside other runs, repaired what the new wires had moved. Its marker
steps also cleared the spacing at the keep-out's halo, which the first pass
and the detailed route had left, by routing ``net8688`` another way. The flow
now runs that pass as the stage ``5_4_eco`` (``flow/lib/route_eco_second.tcl``),
which the finish stage reads. On the lane it touches no net and copies the
database.

Not done or not met
===================

- The second pass's figures above are the stage's own, from a copy, and
  those that the sign-off gave on it are in *Top sign-off, fourth*. It ran
  inside a whole build in *Top route, sixth*.
- A marker that the steps cannot clear keeps them running to the end of the
  schedule. The first pass logged 16 steps on the one marker at the halo,
  about 4 minutes in all. Its log (``logs/5_3_eco.log`` of the run at
  ``a01eb37``) shows why fewer than 56 steps were logged: the stage gave all
  56 iterations after the incremental one. The router ran iterations 1 and 2
  as given and, once few violations were left, only guides-tiles and
  stubborn-tiles iterations (two in each later row of seven offsets), and
  skipped the others with ``DRT-0200 Skipping iteration N``: 21 iterations
  ran with the incremental one, 35 were skipped.

Slew repeaters on the routed wires
==================================

Commit: ``0fdf504``, on a copy of the first pass's database of
*Top route, fifth* (``5_3_eco`` of the run at ``a01eb37``), with the second
pass (``flow/lib/route_eco_second.tcl``) at 6 threads beside the next release
run, so the time is approximate.

Cause. Both passes left ``place4143/A`` at 0.373 ns against 0.32 ns and
``u_lane0/cfg_wdata[11]`` at 0.096 ns against 0.08 ns. A scratch session on
the second pass's database, with the sign-off's own figures in its extraction,
ran ``repair_design -slew_margin 10 -verbose`` on the extracted parasitics. It
reported 7 slew violations (8 in the stage, with placement estimates under
them) and inserted no buffer and resized no cell: the repair judges each net's
buffering on its own estimate of the wire, on which these nets are within
their limits. ``net4144`` runs 136 um along the row channel from a BUFx5 to
a BUFx3 with 34.4 fF of wire; ``net4146`` runs from a BUFx24 beside lane 1 to
the register bus pins of lanes 1 and 0, 73 um apart.

Fix. ``flow/lib/slew_buffer.tcl`` reads every load pin's slew from
``report_check_types -max_slew`` on the parasitics in force (extracted on
every net that the repair left alone) and gives each pin within the slew
margin of its limit repeaters on the straight line from its driver: evenly
spaced, one for each started 100 um, on a single-load net whose load allows
0.2 ns or more, and otherwise one repeater 10 um before the pin, for that pin
alone. The ECO stage calls it after ``repair_design`` and before the timing
repair, so that the hold repair sees the new cells, in both passes, since
``flow/visor_eq/eco.tcl`` names the repeater cell (BUFx6f). The lane names
none and is unchanged. An unparsed report line stops the stage. Without
explicit names ``insert_buffer`` crashed in the tool (signal 11 in
``makeNewInstName``), so the repeaters are named after the stage.

.. list-table::
   :header-rows: 1

   * - Second pass on the first pass's database
     - Slew buffers
     - Repeaters
     - Hold buffers
     - Touched nets
     - Violations at the end
     - Hold at FF (ps)
     - Setup at SS (ps)
   * - without repeaters (trial above)
     - 1
     - 0
     - 34
     - 82
     - 0
     - +0.1
     - +77.7
   * - with repeaters
     - 1
     - 7
     - 34
     - 96
     - 0
     - +0.6
     - +77.6

The repeaters went to ``place4143/A``, ``place4017/A`` and ``place4098/A``
(spaced, one each on nets of 136 to 140 um) and to ``cfg_wdata[11]``,
``cfg_wdata[5]``, ``cfg_wdata[9]`` and ``cfg_we`` of lane 0 (one each, 10 um
before the pin). The finish stage and ``signoff run --only
electrical,slack,routing`` then ran on the result, with the pending rows of
these checks taken out of that scratch copy. All three passed: no pin over
its slew or capacitance limit at SS, TT and FF in either mode, setup +77.6 ps
and hold +1.0 ps, and no router marker. The next whole run (*Top route,
sixth*) carries the change in both passes.

Flat timing could not read that trial's netlist: the repeaters and their nets
were named after the stage (``5_4_eco_slew_net9767``), and ``write_verilog``
wrote these names, which start with a digit, without escaping them (sta:
syntax error at the first of them). The names now start with ``eco_5_3`` or
``eco_5_4``. The trial was not run again with them, and in the whole run
of *Top route, sixth* flat timing read the netlist with the new names.

In that run both passes put in repeaters (7 and 2) and the top's sign-off
passed its electrical check with no pin over (*Top sign-off, fifth*). The
report parser was seen to stop on a bad line, in a Tcl session with the
report replaced by a stub (``slew_pins_over: unparsed line of
report_check_types``). The procedure puts each repeater on the straight line
from driver to pin and leaves it to the legalizer, so a repeater whose line
crosses a lane can land far from that line. That was not seen in these runs.
