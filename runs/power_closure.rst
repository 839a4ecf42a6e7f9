=======================
Power closure, release 1.1
=======================

Commit: ``1604ceb`` (RTL, synthesis and the clock tree of release 1.1), with
the lane at the size that its netlist derives.

The gated lane was taken from synthesis to its views with ``make
build/eq_lane/views.done`` and ``make eq_lane-signoff`` was run whole on it.
It passed every check but the two that follow from the change itself, the
pending rows of the lane's two goals, which nothing failed under any more, and
the record, whose figures were release 1.0's::

    FAIL  goals   fail pending/power_mw: nothing fails under the pending row eq_lane:goals:power_mw: remove the row
    FAIL  record  fail power_mw: 11.092, recorded as 19.614 (within 0.392)
    figures: synth_cells=22943 ... power_mw=11.092 setup_slack_ns=0.047945 hold_slack_ns=0.007566 logic_power_mw=6.9192

With the rows removed, ``make eq_lane-signoff SIGNOFF_FLAGS=--record`` gave
SIGNOFF PASS (28 passed). The lane's scan shift (one chain of 2,789 flops,
no wrong bit, no macro model error) and its four-state run (192 cycles, no
unknown control bit) passed. The lane's utilization did not: the netlist
derived a lane of 130.734 x 61.83 um for 53%, and the routed lane came out at
55.16%, since it grew 7.2% from synthesis to routing against 1.7% in release
1.0. The lane therefore holds release 1.0's outline from commit ``234a94d``.

.. list-table::
   :header-rows: 1

   * - Figure (TT, workload)
     - Release 1.0
     - Gated lane
   * - ``power_mw``
     - 19.61
     - 11.09
   * - standard cells (``logic_power_mw``)
     - 9.29
     - 6.92
   * - clock network
     - 1.77
     - 1.63
   * - flops
     - 3.63
     - 2.35
   * - combinational and hold buffers
     - 3.89
     - 2.93
   * - SRAMs, views and the specification's 3.2 mW (estimate)
     - 10.33
     - 4.17
   * - setup at SS, hold at FF
     - +43.5 ps, +8.0 ps
     - +47.9 ps, +7.6 ps
   * - cells at synthesis
     - 24,913
     - 22,943
   * - flops behind clock gates at synthesis
     - 304 of 2,778
     - 1,689 of 2,789
   * - clock gates, clock buffers, hold buffers in the routed lane
     - 11, 216, 1,141
     - 131, 466, 2,003
   * - utilization
     - 52.87%
     - 55.16%

The SRAMs give most of the saving, 6.2 mW, as the profile foresaw. The lane's
standard cells fall by 2.37 mW, more than the profile's bound for flop power
alone, because the request fields and the LMS steps no longer drive their
logic. The clock network falls less than its sinks do: every gate drives its
registers through a leaf buffer of its own, and a chain of four delay buffers
ahead of the register tree matches the ungated registers to the gated ones.
Those, and the hold buffers that the wider skew brings (1,131 in the tree
stage against 533), are the next places to look.

Lane at release 1.0's outline
=============================

Commit: ``234a94d``, run to its views and signed off at ``cb002f2``, whose
changes leave the lane's stages as they were (the clones' procedure moved to
a file of its own, and the scan stitch's branch runs are off for the lane).
``make eq_lane-signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS (27 passed),
with both goals met::

    PASS  goals        3 of 3 items passed, 0 s
    figures: synth_cells=22943 die_area_um2=8442.4 core_area_um2=8231.3 cell_area_um2=3531.2 ...
             power_mw=11.13 setup_slack_ns=0.039701 hold_slack_ns=0.012069 logic_power_mw=6.9574

The lane's own checks passed: utilization 53.05% (``lane_utilization.py``),
scan shift of one chain of 2,789 flops with no wrong bit and no macro model
error, and the four-state run of 192 cycles with no unknown control bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 lane
   * - ``power_mw`` (goal at most 15.7)
     - 19.61
     - 11.13
   * - ``logic_power_mw`` (goal at most 7.9)
     - 9.29
     - 6.96
   * - clock network, flops, combinational
     - 1.77, 3.63, 3.89
     - 1.65, 2.34, 2.96
   * - SRAMs (estimate)
     - 10.33
     - 4.17
   * - setup at SS, hold at FF
     - +43.5 ps, +8.0 ps
     - +39.7 ps, +12.1 ps
   * - lane, utilization
     - 133.056 x 63.45 um, 52.87%
     - 133.056 x 63.45 um, 53.05%
   * - clock gates, clock buffers, hold buffers
     - 11, 216, 1,141
     - 131, 466, 2,259

.. image:: eq_lane_route_1_1.png
   :alt: Routed release 1.1 lane, deskew register file at the north edge, capture RAM on the east edge

Clock gates in the tree
=======================

The first tree of the gated lane failed, with ``no leaf buffer of the tree``
for the capture RAM's gate. The tree builder had taken the 88 clock gates as
sinks whose delay is the tree below them and put 13 delay buffers ahead of the
register tree to match the gate of the DFE's 256 taps, and the search for a
leaf buffer stopped at the first of them. Splitting every gate to a leaf
cluster of 20 registers (40 clones) cut the chain to four, and the search now
passes delay buffers. The second tree gave each SRAM 270 ps of clock slew,
since its ``ICGx1`` drove the macro's 25 fF pin alone, and clocked the macros
100 ps after their registers; the gate in front of each macro is now an
``ICGx4`` beside the macro's pin. The lane's first tree stage then inserted
1,131 hold buffers, against 1,725 before the gates were sized.

At the top the same split gave 59 delay buffers on the tree stage's registers
(release 1.0: 31). Three variants were run from the same placement to the end
of the tree stage:

.. list-table::
   :header-rows: 1

   * - Tree
     - Delay buffers
     - Hold buffers after the tree stage, placement's included
     - Setup at SS (ps)
   * - no split, release 1.0 settings
     - 60
     - 3,088
     - +45.6
   * - split, tree builder's macro clusters
     - 83
     - 3,375
     - +53.4
   * - split, leaf-sized macro clusters (this run)
     - 59
     - 3,347
     - +19.7
   * - split, leaf-sized macro clusters, no insertion delay
     - 0
     - 3,648
     - +25.8

No variant gives both fewer delay buffers and fewer hold buffers. The run
went on with the split and leaf-sized macro clusters.

The top went on from the tree stage to global route, where, before repair,
setup stood at -49.0 ps and hold at -42.0 ps at FF, against -148.6 and -12.2
ps in release 1.0. Setup repair closed to +12.4 ps, and hold repair then found
520 endpoints to mend, the worst -79.5 ps at ``u_rx_fifo.storage[27]``. After
45 minutes it had not finished its first iteration, on a machine shared with
the lane's run, and the run was stopped. The same variants of the tree, taken
to global route, read -47.5 ps (release 1.0 settings) and -50.1 ps (no
insertion delay) before repair, so the tree's settings are not the cause. The
worst paths are scan paths between the RX FIFO's storage words, from one
word's flop to the next word's scan input::

    Startpoint: u_rx_fifo.storage[1004]$_DFF_P_ (clocked by afe_rx_clk)
    Endpoint: u_rx_fifo.storage[843]$_DFF_P_ (clocked by afe_rx_clk)
     210.7  210.7   clock network delay (propagated)
       0.3  241.5 v u_rx_fifo.storage[843]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     284.7  284.7   clock network delay (propagated)
            -47.5   slack (VIOLATED)

In the gated lane, too, 1,140 of the 2,003 hold buffers end at a scan input.
A scan flop's output drives its scan input's hold buffers in every functional
cycle, so those buffers cost power as well as repair time. The chains are
stitched in a serpentine over all the flops of a clock, so that a chain runs
from one gated branch to another at almost every flop and meets the skew
between them there. The stitch now takes each clock's branches in a
serpentine order and the flops of each branch in a run of their own.

Top with the held lane
======================

Commit: ``cb002f2``, in a checkout of its own beside the lane at release 1.0's
outline, with the top's scan chains stitched branch by branch. The block's
outline is release 1.0's, 579.312 x 196.83 um. The tree stage inserted 650
hold buffers, against 2,970 in the first gated top and 2,917 in release 1.0,
and the placement stage 809; setup stood at +2.9 ps at SS after the tree
stage. The branch runs cost scan wire: the scan inputs' nets add up to 37.7 mm
of half-perimeter against 23.1 mm, with 171 nets over 50 um against 108.

Before repair at global route, setup read -329.4 ps at SS and -33.6 ps at FF,
on the path from ``scan_in[11]`` to lane 7's scan input, which crosses the die
on one 536 ps wire in the functional mode's quarter-period budget, and hold
read -90.8 ps::

    setup wns slow    -329.4 ps
    setup wns fast     -33.6 ps
    hold wns fast      -90.8 ps
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     18192

Electrical repair then took 50 minutes for 859 buffers on 412 nets, each new
repeater rerouting its nets in the global router (``updateDirtyRoutes`` under
``makeRepeater``), where the first gated top had finished the same step with
618 buffers. Setup repair closed to +3.1 ps at ``u_lane7/scan_in``, and hold
repair found 475 endpoints, the worst at the RX FIFO's data inputs rather than
at scan inputs::

    [INFO RSZ-0038] Inserted 859 buffers in 412 nets.
        final |       3 |       9 |        3 |      0 |     0 |    +0.0% |    3.097 | ... | u_lane7/scan_in
    [INFO RSZ-0046] Found 475 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -90.755 | -17509.551 | u_rx_fifo.storage[37]$_DFF_P_/D

The first gated top's worst hold endpoint at this step was also a storage data
input (``u_rx_fifo.storage[27]``, -79.5 ps). Each AFE sample bit is written
into every RX FIFO word, and its hold budget counts from the ``afe_rx_clk``
tree's arrival at the words. The delay cells behind the AFE inputs are sized
at the tree stage, and at global route the words' arrivals spread over 115 ps
(release 1.0: 86 ps), since the split gates gave the tree 93 gate sinks
against 32. The run was still repairing hold when these records were written,
so the top has no routed database, sign-off or power figure of release 1.1.

A third placement of the top cut each branch into parts of 20 flops, as the
tree cuts the gates, before ordering the runs. It took 727 hold buffers at the
tree stage and 33.6 mm of scan input wire, between the whole branches' 650 and
37.7 mm and the plain order's 2,970 and 23.1 mm; its global route read -67.3
ps of hold before repair. The block's setup sets these parts.

.. list-table::
   :header-rows: 1

   * - Top, tree stage
     - Release 1.0
     - Plain order
     - Whole branches
     - Branch parts of 20
   * - hold buffers inserted by the tree stage
     - 2,917
     - 2,970
     - 650
     - 727
   * - scan input wire, half-perimeter
     -
     - 23.1 mm
     - 37.7 mm
     - 33.6 mm
   * - setup at SS after the tree stage
     - +16.0 ps
     - +19.7 ps
     - +2.9 ps
     - +0.5 ps
   * - hold at FF at global route, before repair
     - -12.2 ps
     - -42.0 ps
     - -90.8 ps
     - -67.3 ps

Global route now adds delay cells behind the AFE sample inputs before its
repair, as the tree stage does, from the routed clock's arrivals. On the third
placement it added 123 cells, and hold at FF went from -12,290.8 ps of total
slack to -352.6 ps, the worst endpoint (-67.3 ps) outside the RX FIFO::

    5_1_grt_before_repair   hold wns fast -67.3 ps   hold tns fast -12290.8 ps   cells 16967
    5_1_grt_after_pads      hold wns fast -67.3 ps   hold tns fast   -352.6 ps   cells 17090

On the third placement, with the delay cells in, electrical repair at global
route took 25 minutes for 768 buffers on 367 nets, setup repair closed to
+0.5 ps at ``u_lane7/scan_in``, and hold repair found 116 endpoints, the worst
a scan input of the bank's column answers::

    [INFO RSZ-0046] Found 116 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -67.311 | -414.280 | u_bank_dsp.column_data[49]$_DFF_P_/SI

That repair too had not finished its first pass after 20 minutes. The top
repairs at global route without the incremental router, and each delay cell
that hold repair inserts makes the estimator route its nets again with the
full router (``updateDirtyRoutes`` under ``makeHoldDelay``, then
``FastRouteCore::run`` and its maze routing), so every inserted cell costs a
routing pass. Release 1.0 met this step with few repairs to make. Until it is
mended, each repair that global route still finds costs minutes, so the top
must reach global route with as few misses as it can.

Global route of the gated top
=============================

Commits: ``81081b8`` and ``cdac829``. Every trial below starts from the
third placement's database (``d85b66c``, whose stages up to detailed
placement are unchanged since) with the held lane's views, and runs the
global route stage at 8 threads. Three faults stood between the tree stage and
a routed top.

The first was the cost of each repair move. The top repairs without the
incremental router, and a trace of the stalled run (gdb, six samples) showed
every hold buffer rerouting its nets over the whole die's grid and then every
net near any overflow that it made (``FastRouteCore::getCongestionNets``
under ``RepairHold::makeHoldDelay``). With the incremental router the same
electrical repair took 7.5 minutes and hold repair of 116 endpoints 16, and
its closing route had not ended after ten more. The stage now writes the
global route's parasitics to a file, reads them back, and lets the nets that
the repair changes fall back to placement estimates: electrical repair then
took 3 s for 539 buffers and hold repair 11 s for 729. Read back in one
session, those parasitics stood over the new route's estimates (-785.1 ps of
setup at SS on nets that the repair had split), so the route afresh after the
repair runs in a session of its own. The lane keeps the incremental router,
and its global route database with the new stage is byte-identical to the
signed-off lane's.

The second was three column answer registers in the row channel, which the
tree stage left on a strip gate. Their gate's tree reached them round the
south lane, 230 um of M4 that took 136 ps at global route, and they failed
hold by 67.3 ps. Registers above the strip now get a gate clone of their own,
which hangs on the column's drop with the other registers there.

The third was the routing band above the keep-out. Every strip wire that
passes the keep-out runs in that band, 13.6 um high, and the gated tree's nets
may use M4 to M7 only. With the platform's 0.25 reserve on every layer, the
band ran out of those tracks, and global route sent clock nets round the south
lane: ``clknet_leaf_4_dsp_clk`` took 336 um of guides for a half-perimeter of
98 um, and its two clock gates' registers came 190 ps late::

    clkbuf_leaf_4_dsp_clk/Y (BUFx12_ASAP7_75t_L)      67.2 fF   24.5  336.9
    _17689_/GCLK (ICGx1_ASAP7_75t_R)                   1.9 fF  210.1  547.0
    -135.5   slack (VIOLATED)   g_tx[0].u_tx_fifo.storage[580]$_DFF_P_/SI

After repair the detours grew, and the route afresh read -321.3 ps of hold on
``afe_tx_clk``. Clock nets on M2 and M3 as well made it worse, and a zero
reserve set on the band alone by region misread the layers' resources (the
derated resources came out 2.1 to 3.6 times the original), so both trials were
stopped. The reserve now stands on M2 and M3 only. The band's M4 and M6 are
then at 63% and 64% of their tracks, and no clock net's guides exceed 1.5
times its half-perimeter.

.. list-table::
   :header-rows: 1

   * - Top, global route stage
     - Reserve 0.25 on M2 to M7
     - Reserve 0.10 on M2 to M7
     - Reserve 0.25 on M2 and M3 only
   * - hold at FF before repair
     - -135.5 ps
     - -37.8 ps
     - -27.1 ps
   * - hold at FF after the delay cells
     - -135.5 ps
     - -14.6 ps
     - -9.4 ps
   * - hold buffers inserted
     - 729
     - 139
     - 138
   * - setup at SS after the route afresh
     - -312.8 ps
     - +17.9 ps
     - +49.8 ps
   * - hold at FF after the route afresh
     - -321.3 ps
     - -6.1 ps
     - +7.7 ps
   * - first global route's run time
     - 3 min 42 s
     - 1 min 13 s
     - 1 min 11 s

Release 1.0's top read +61.5 ps and +0.4 ps after this stage. The tree stage
of this run inserted 793 hold buffers (release 1.0: 2,917) and met setup with
+15.9 ps at SS.

Top routed, first ECO stage stopped
===================================

Commit: ``cdac829``. The database of the last column above went on in the
development build through the committed stages. Detailed route took 89
minutes at 14 threads and ended with no violation after its ninth iteration
(release 1.0: 82 minutes, one marker kept). On the extracted parasitics,
before any ECO repair::

    setup wns slow      53.3 ps
    hold wns fast      -29.4 ps   pcs_tx_sym[7] to g_tx[0].u_tx_credit.transfer_sym[7]
    hold tns fast     -226.3 ps
    cells              17664 (taps and macros apart)

The first ECO stage then stopped, after 59 s, in its repeaters for extracted
slew. A clock gate of 33 column answer registers in the west margin stands
above the strip, so it leaves ``dsp_clk`` before the tree stage and hangs on
the west drop, where the tree builder never sees it. It drove its registers
over 40 um on its own output, 0.39 ns of slew at SS against 0.32 ns at
``u_bank_dsp.column_data[20]``. The repeater script looked the pin up by the
timer's name, which the database holds with escaped brackets, and stopped.

The script now finds its objects through the timer and stops with the clock
net's name, since a clock net is the tree stage's to mend. The tree stage now
gives each clock gate above the strip leaf buffers for runs of at most 20
registers, and such gates hang on a delay chain of their own, balanced on the
arrival at the registers behind them. On one chain with the plain registers
beside them, the gated registers came 128 ps later at SS (``_17665_/GCLK``
77.6 ps, its leaf buffer 50.4 ps), while their slew fell from 0.39 ns to
25.5 ps. The top therefore has no routed release 1.1 database, and
its power, sign-off, flat timing and hand-off were not run in this build.

With both changes the top was taken again from its placement through the tree
stage and global route (development build, 8 threads), but not further:

.. list-table::
   :header-rows: 1

   * - Top
     - Routed run above
     - Gates above the strip with leaf buffers and chains of their own
   * - hold buffers, tree stage
     - 793
     - 705
   * - setup at SS, tree stage
     - +15.9 ps
     - +32.7 ps
   * - hold at FF, global route before repair
     - -27.1 ps
     - -41.6 ps
   * - hold buffers, global route
     - 138
     - 120
   * - setup at SS, hold at FF after the route afresh
     - +49.8 ps, +7.7 ps
     - +42.9 ps, -2.1 ps (one endpoint, ``scan_in[0]`` to ``u_bank_dsp.access_data[11]``)
   * - slew at ``u_bank_dsp.column_data[20]``, tree stage, SS
     - 390.6 ps (extracted, after route)
     - 25.5 ps (placement estimate)

No clock net's guides exceed 1.5 times its half-perimeter. The remaining hold
miss at global route is for the ECO stage's repair on extracted parasitics.
This run was not routed in detail, so none of its figures is a sign-off
figure.

Release rehearsal of f27768d
============================

Commit: ``f27768d``. A clean clone with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record`` on 15 cores. For its first 90 minutes a
development route of the same top shared the machine at 7 threads, and the
session ended before the top's ECO stages were done, so the run was stopped
there. It was not a release run, for the reason below.

Lane. The flow took 50 minutes (detailed route 36.5 minutes at 8 threads,
shared) and gave SIGNOFF PASS with the figures of *Lane at release 1.0's
outline*: 11.13 mW, logic 6.9574 mW, setup +39.7 ps at SS, hold +12.1 ps
at FF, 22,943 cells at synthesis.

Top. The tree stage's and global route's databases are byte-identical to the
development build's of the last section (``cmp``). Detailed route took 154
minutes at 14 threads and left 2 violations after its last iteration (release
1.0's run: 82 minutes). The first ECO stage's slew repair found 52 violations
and inserted 42 buffers with no stop, so the clock gate of the last section
no longer stands in its way. On the extracted parasitics before it::

    setup wns slow      22.7 ps
    hold wns fast      -10.7 ps   afe_rx_data[61] to u_rx_fifo.storage[1181]
    hold tns fast     -185.0 ps

Its hold repair inserted 99 hold buffers on 75 endpoints. Its detailed route was in its second iteration (1,958 violations
after the first) when the run was stopped.

Why a release run has to know the top's goals first. A pending row under
which nothing fails fails the goals check. On the signed-off lane with a
scratch row for ``eq_lane:goals:power_mw`` added to a throwaway clone,
``signoff run signoff/eq_lane.toml --only goals,power,placement,size``
printed::

    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row eq_lane:goals:power_mw: remove the row

At ``f27768d`` ``signoff/pending`` lists both of the top's goals, and the top
meets ``power_mw`` by far (below), so this run's top could not have passed.
The rows have to match the outcome before a release run starts.

Top power before ECO. The routed database of this run went through the final
stage in the development build, without the ECO stages, and ``signoff run
signoff/visor_eq.toml --only goals,power,placement,size`` measured it::

    PASS  power        6 of 6 items passed, 384 s
            note: each eq_lane counts with the 11.13 mW of its own run
            fail top_logic_power_mw: 6.1069 (at most 6)
    figures: ... power_mw=95.149 top_logic_power_mw=6.1069

``power_mw`` is 95.15 mW against the goal of 132 (release 1.0: 164.0).
``top_logic_power_mw`` is 6.107 mW against 6.0 (release 1.0: 7.08), so this
first attempt misses by 0.107 mW before the ECO stages add their cells. The
power profile of this database (*Power profile, release 1.1 before top ECO*)
splits the top's own cells:

.. list-table::
   :header-rows: 1

   * - Group, top's own cells (mW)
     - Release 1.0 (*Power profile*)
     - Release 1.1, before ECO
   * - clock tree
     - 3.317
     - 3.034
   * - flops
     - 2.110
     - 1.468
   * - combinational
     - 1.412
     - 1.391
   * - hold buffers
     - 0.240
     - 0.214
   * - total
     - 7.079
     - 6.107

The gating took 0.64 mW from the flops but only 0.28 mW from the clock tree,
which is now half of the top's own power. The tree holds 1,638 cells for
4,142 register bits. The tree builder made an H-tree for each of 271 clock
nets, each gate and gate clone among them, and its stop criterion allows 15
sinks a branch, so a gate of 19 registers gets a root and two branch
buffers. Counted on the pre-ECO database with the power run's per-instance
figures (``power/instances.tsv``):

.. list-table::
   :header-rows: 1

   * - Clock cells (pre-ECO top)
     - Cells
     - mW
   * - BUFx12 with 1 or 2 loads, all of them buffers or gates
     - 283
     - 0.513
   * - BUFx12 with 1 or 2 loads, registers among them
     - 117
     - 0.216
   * - BUFx12 with 3 to 8 loads
     - 444
     - 0.795
   * - BUFx12 with more than 8 loads
     - 211
     - 0.876
   * - BUFx4 delay chains
     - 69
     - 0.165
   * - BUFx24 trunk and strip, BUFx12f, BUFx16f, BUFx6f
     - 14
     - 0.292
   * - ICGx1 clock gates
     - 267
     - 0.131

The count takes buffers and gates whose output net the database marks as a
clock; they hold 2.989 of the tree's 3.034 mW, and the inverters of the tree
are left out.

One idea was judged at the tree stage and not taken further: the tree
builder's buffer list at BUFx4 instead of BUFx12, leaf and root buffers
unchanged (development build, 8 threads). The timer's default activities
(``report_power`` at SS on placement parasitics, the same script on both
databases) gave 2.52 mW of clock power against 2.64 mW, a saving of
0.12 mW, while setup at SS fell from +32.7 to +7.8 ps, the strip's registers
came 85 ps later and the stage inserted 764 hold buffers against 705. The
saving is about what the ECO stages' hold buffers are expected to add, so the
second attempt has to remove tree levels rather than shrink them: the
branch buffers of the 271 small trees, where a gate's registers fit one leaf
buffer or two.

Second attempt: light tree buffers
==================================

Commit: ``2b39763``. The first attempt's top drew 6.107 mW in its own cells
before the ECO stages (*Release rehearsal of f27768d*), and half of it was
the clock tree. The tree stage's census (every buffer and clock gate whose
output net is a clock, ``report_power -scene slow -instances`` on placement
parasitics with the timer's default activity, the tree stage's database of
the development build at ``6139bf0``) placed each buffer above or below a
clock gate and sorted it by its loads:

.. list-table::
   :header-rows: 1

   * - Clock cells at the tree stage (``6139bf0``)
     - Cells
     - mW at SS, default activity
   * - BUFx12 above the gates, 1 or 2 loads, no register
     - 56
     - 0.306
   * - BUFx12 above the gates, 3 or more loads, no register
     - 44
     - 0.585
   * - BUFx12 above the gates, leaves
     - 74
     - 0.511
   * - BUFx4 delay chains
     - 69
     - 0.144
   * - BUFx24 trunk and strip, BUFx12f, BUFx16f, BUFx6f
     - 14
     - 0.282
   * - ICGx1 clock gates
     - 267
     - 0.144
   * - BUFx12 below the gates, roots (loads are buffers only)
     - 263
     - 0.187
   * - BUFx12 below the gates, leaves
     - 618
     - 0.419
   * - total
     - 1,405
     - 2.578

Below every gate the tree builder puts a root buffer between the gate and
its one to three leaves (a gate of 15 registers:
``clkbuf_0__17680__part21_gclk`` drives two leaves of 1 and 9 registers),
and the split of wide leaves then copies leaf buffers for parts of one to
three registers. Of the tree's leaves, 534 drive at most eight registers
(0.613 mW). Each of them and each root is a BUFx12, which draws 2.9 fJ of
internal energy a cycle at TT against 1.0 fJ for a BUFx4 (the kit's
Liberty, middle of the table) and has 1.25 fF of input capacitance against
0.55 fF. These buffers drive light loads, so the change makes them BUFx4
once the tree and its leaf moves are done, before the strip's balance, and
leaves the levels above the gates as they are.

Variants at the tree stage, each from the same placed database (4 threads,
the experiments' own copies of the flow):

.. list-table::
   :header-rows: 1

   * - Variant
     - Clock power (mW, SS, default activity)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold buffers
     - Worst register clock slew at SS (ps)
   * - as at ``6139bf0``
     - 2.64
     - +32.7
     - +10.0
     - 705
     - 41.3
   * - roots and leaves of at most 4 registers as BUFx4
     - 2.38
     - +32.2
     - +10.1
     - 671
     -
   * - the same, with BUFx2 delay chains and no dummy loads
     - 2.26
     - +5.4
     - +10.0
     - 641
     -
   * - roots and leaves of at most 8 registers as BUFx4 (taken)
     - 2.20
     - +34.1
     - +10.0
     - 702
     - 41.3
   * - roots and leaves of at most 12 registers as BUFx4
     - 2.10
     - +39.5
     - +10.0
     - 698
     - 58.3
   * - at most 8 as BUFx4, larger leaves as BUFx6f
     - 2.11
     - +12.9
     - +10.0
     - 722
     -

The clock power is the ``Clock`` group of ``report_power -scene slow``; the
setup, hold and hold buffers are the tree stage's own report after its
repair. Without dummy loads the leaves' delays part and setup loses 27 ps;
with BUFx6f on the larger leaves the ungated registers come later and setup
loses 21 ps. Leaves of up to twelve registers save 0.10 mW more than eight,
but their worst clock slew at the registers rises from 41 to 58 ps at SS,
356 clock pins over 40 ps against 26, close to the specification's 60 ps at
TT once the wires are routed. The flow takes the bound of eight
(``cts_light_leaf_max`` in ``flow/visor_eq/clock.tcl``).

The flow at ``2b39763`` (development build, the lane rebuilt from its
committed flow and signed off again: SIGNOFF PASS, 11.13 mW, logic
6.9574 mW, setup +39.7 ps, hold +12.1 ps) repeated the taken variant at the
tree stage: 530 leaves and 263 gate roots made BUFx4, setup +34.1 ps at SS,
hold +10.0 ps at FF, 702 hold buffers, 16,969 cells. Its databases up to
placement are byte-identical to those of ``6139bf0`` (``cmp``).

.. list-table::
   :header-rows: 1

   * - Stage (``2b39763``)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - ``5_1_grt``
     - +45.8
     - -14.7 (TNS -17.4)
     - ``6139bf0``: +42.9, -2.1; 17,605 cells, 2,924.2 um2
   * - ``5_2_route``
     - not timed
     - not timed
     - 12,042 s at 14 threads; violations by iteration 9,907, 1,343, 1,001,
       181, 59, 39, 30, 24, 24, 3; the 3 left are metal spacings on M4, M5
       and M7 at the keep-out's north edge (y 36.08 to 40.80 um)
   * - ``5_3_eco`` before repair (extracted)
     - +8.9
     - -27.9 (TNS -263.7)
     - worst hold ``afe_rx_data[43]`` to ``u_rx_fifo.storage[1163]``, -27.5 ps
       at SS too; the repair then inserted 38 slew buffers for 46 nets,
       slew repeaters, and 95 hold buffers for 89 endpoints

The detailed route took 201 minutes, of which its first five iterations
about 62 and the last five, which work on a few windows with one thread,
the rest. Setup on the extracted wires before ECO is 13.8 ps below the
rehearsal's (+22.7 ps), and hold 17.2 ps worse, all of it on AFE sample
inputs into the RX FIFO, which the ECO stages repair.

.. image:: visor_eq_route_1_1.png
   :alt: Routed top of 2b39763 before its ECO stages: eight lanes, the south strip and the PLL keep-out

Power. The routed database went through the final stage without the ECO
stages, in a worktree of its own (its picture above, drawn by that stage), and ``signoff run signoff/visor_eq.toml
--only goals,power,placement,size`` measured it::

    PASS  power        6 of 6 items passed, 236 s
            note: each eq_lane counts with the 11.13 mW of its own run
    figures: ... power_mw=94.686 top_logic_power_mw=5.644

Its goals check stopped on the bench figures that ``--only`` left out; the
two power goals are met: ``power_mw`` 94.686 against 132 and
``top_logic_power_mw`` 5.644 against 6.0. The power profile of this database
(*Power profile, release 1.1 with light tree buffers, before ECO*):

.. list-table::
   :header-rows: 1

   * - Group, top's own cells (mW)
     - Release 1.0
     - First attempt, before ECO
     - Light tree buffers, before ECO
   * - clock tree
     - 3.317
     - 3.034
     - 2.562
   * - flops
     - 2.110
     - 1.468
     - 1.468
   * - combinational
     - 1.412
     - 1.391
     - 1.387
   * - hold buffers
     - 0.240
     - 0.214
     - 0.227
   * - total
     - 7.079
     - 6.107
     - 5.644

The change took 0.472 mW from the clock tree on the workload. The ECO
stages add hold buffers and slew repeaters (this run's first stage: 95 hold
buffers, 38 slew buffers and the repeaters), against a margin of 0.356 mW to
the goal; all of this database's hold buffers take 0.227 mW by
the profile's count. So ``signoff/pending`` no longer lists ``top_logic_power_mw``.
The figure after the ECO stages is not measured yet: the ECO stages of this
run were still in the first stage's detailed route when this record was
written, and the top has no sign-off run at ``2b39763``.

A trial run beside it, the detailed route limited to five iterations so that
the ECO stages' marker steps take the rest, was stopped after its second
iteration to give the power run the machine; it has no result.
