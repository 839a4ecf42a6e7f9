# Visor-EQ

Visor-EQ is the receive equalizer and Tomlinson-Harashima precoder of two
10GBASE-T ports, built in ASAP7 for a `dsp_clk` of 850 MHz. Eight pair lanes,
each a hardened `eq_lane` partition placed eight times from one database, carry
an 8-tap fractionally spaced FFE with sign-data LMS, a PAM-16 modulo slicer, a
16-tap auxiliary DFE for training, the transmit precoder, a deskew buffer and a
capture buffer. The top `visor_eq` holds the AFE clock-crossing FIFOs, the
startup sequencers, the deskew control and the APB register bank. A quad-port
PHY carries two Visor-EQ blocks.

![Routed top: eight lanes in two rows, the south strip and the PLL keep-out](runs/visor_eq_route.png)

Release 1.0, commit `4f909d3`, is signed off at both levels. Its release
run, a clean clone with an empty build folder and no file changed during the
run, gave SIGNOFF PASS on `eq_lane` and on `visor_eq`, passed the release bars
(`signoff run --release`) on both levels, met every target of flat extracted
timing in both modes at SS and FF, passed every own check, and wrote the
hand-off views, which read back into fresh sta sessions within the stated
tolerance (*Top sign-off, sixth*; *Lane sign-off, eighth*; *Flat timing,
sixth*; *Hand-off*, release run). The targets table below gives that run's
figures.

The checkout holds release 1.1 in progress: the same design at the same
clocks, outline, latency and throughput, with its clocks gated to save power
(see *Release 1.1: power*), the repair of the top's crossings, and the
register handshake that runs a request cut by `apb_presetn` to its end (see
*RTL freeze*). It is not signed off. The lane gives SIGNOFF PASS. The top of
`d8b5073`, with the RTL of `c5a8ce5`, is the layout of `71136bf` (built by
`make` from synthesis on, the lane's databases kept) through its detailed
route and both ECO stages, and then a third ECO stage of the top's own
edits on the routed database: the credit path of port 0 rebuffered down the
column channel that its wires used, one repeater pair for twelve scan-enable
repeaters west of the keep-out, and one buffer moved clear of the keep-out's
obstruction (*Top with a third ECO stage*). Its sign-off passes 29 checks and
leaves only the record open (SIGNOFF OPEN), whose figures differ from release
1.0's in `runs/signoff.csv` and stay listed in `signoff/pending` until a
release run rewrites them: setup +70.8 ps at SS, hold +5.0 ps at FF, no signal slew over
its limit, no routing marker, DRC, LVS, IR drop, the power goal (the top's
own cells 5.863 mW against 6.0 mW, 94.91 mW in all), the port buffers and
the clocks (port skews at SS of 32.9 ps for `afe_rx_clk`, 52.0 ps for
`afe_tx_clk` against 62.5 ps and 53.9 ps for `dsp_clk` against 58.8 ps; clock
slew at TT 33.4 ps against 60 ps). Flat timing of both levels meets every
target in both modes (setup +39.7 ps at SS, hold +5.0 ps at FF), and the scan
shift, floorplan, SLVT and IR-sum checks pass. The hand-off views read back
within 10 ps in all 18 comparisons, the largest difference 8.7 ps (*Top with
a third ECO stage*).
Runs and their records are in `runs/`.

## RTL freeze

The RTL was frozen at commit `f64e2ad`. Three changes followed, each with its
reason from a report or a review and with the bench, mutants, coverage and
equivalence run again: the transmit entry registered at the north edge
(`0997c77`, from the top's setup miss of -78.3 ps), the register answer held
through a `dsp_clk` reset (`6415a2b`, from the crossing review), and the lane
answers registered beside each column (`8dba5fc`, from the global route's
-243.8 ps). The last commit of release 1.0 that changed `rtl/` is `8dba5fc`;
release 1.1's clock gating changed it in `1604ceb`, and the repair of the
top's crossings in `fb0b550` and `bc3f416`: each FIFO clear request and the
register bank's blocked flag carry their own side's reset as a level, so a
reset asserted while its clock is stopped reaches the other side (*Visor-EQ
specification*, sections Resets and Clock-domain crossings). The bench's runs
`reset_afe_rx` and `reset_afe_tx_apb` each go on with a test of these faults,
which fails on the RTL before the repair. The register handshake took its
present form in `9552ff1` and `c5a8ce5`: `apb_presetn` does not reset the
request, so an access that the reset cuts runs its handshake to the end and
the next access waits for it (*Visor-EQ specification*, section APB to
dsp_clk). The run `reset_dsp` goes on with `presetn_performed_once`, which
cuts one to three accesses by `apb_presetn` while `dsp_clk` is stopped and
then checks that a `CAP_DATA_LO` read or an `ARM_APPLY` is performed exactly
once. On the RTL of `049e821` it finds 13 of 208 reads after three cuts never
performed, and none on the present RTL.
At 53% utilization the lane is 133.056 x 63.45 um (8,442.4 um2), and the die
that it yields is 579.312 x 196.830 um (114,026.0 um2, 2.94:1).

## Targets and results, release 1.0

| Target | Specification | Measured | Run |
|---|---|---|---|
| receive latency, FIFO output to `pcs_rx_sym` | at most 17 cycles | 15 on every lane | top sign-off, sixth (bench) |
| transmit latency, `pcs_tx_sym` to TX FIFO | at most 11 cycles | 10 on every lane | top sign-off, sixth (bench) |
| latency spread over the eight lanes | 0 | 0 and 0 | top sign-off, sixth (bench) |
| receive throughput per lane | 799 Msym/s at least | 799.99 | top sign-off, sixth (bench) |
| lane size | about 25,000 cells | 24,913 at synthesis, 25,183 placed (`PRECODER_TAPS` = 16) | lane sign-off, eighth |
| top size | about 14,000 cells of its own | 12,373 at synthesis, 19,760 placed | top sign-off, sixth |
| setup at SS, lane | 0 or better | +43.5 ps (hold +8.0 ps at FF) | lane sign-off, eighth |
| setup at SS, top | 0 or better | +75.4 ps | top sign-off, sixth |
| hold at FF, top | 0 or better | +0.6 ps; +18.1 ps at SS, +11.1 ps at TT | top sign-off, sixth |
| flat extracted timing across both levels | met | setup +43.5 ps at SS (functional), +750.6 ps (shift); hold at FF +1.6 ps in both modes | flat timing, sixth |
| lane utilization | 53% | 52.87% | lane sign-off, eighth (`make own-checks`) |
| channels between lanes | at most 12 um | 11.664 um (columns), 9.990 um (rows) | top sign-off, sixth (`make own-checks`) |
| outline | about 3:1 | 579.312 x 196.830 um, 2.94:1 | top sign-off, sixth (`make own-checks`) |
| SLVT share | at most 28% per level | 0.06% lane, 1.03% top | top sign-off, sixth (`make own-checks`) |
| static IR drop, lane | 1% of the 3% per rail | 0.51% VDD, 0.69% VSS | lane sign-off, eighth (`make own-checks`) |
| static IR drop, top | 2% of the 3% per rail | 1.42% VDD, 1.35% VSS | top sign-off, sixth |
| static IR drop, both levels | at most 3% per rail | 1.93% VDD, 2.04% VSS | top sign-off, sixth (`make own-checks`) |
| PLL keep-out | no cell, routing or grid | none in the database or on any of the GDS's 43 layers | top sign-off, sixth (`make own-checks`) |
| lane DRC, LVS, equivalence, gate simulation | pass | pass | lane sign-off, eighth |
| top DRC, LVS, router markers | pass, pass, none | pass, pass, none | top sign-off, sixth |
| top equivalence, gate simulation, crossings | pass | pass | top sign-off, sixth |
| signal slew | Liberty's limits, 80 ps at the lanes' data inputs | no pin over; worst 78.5 ps at `u_lane7/cfg_wdata[28]` at SS | top sign-off, sixth |
| clock slew at TT | at most 60 ps | 45.6 ps | top sign-off, sixth |
| coverage, lines and branches | 90% | lane 99.64%, 99.49%; top 99.79%, 99.48% | lane sign-off, eighth; top sign-off, sixth |
| scan shift of the final netlists, four-state simulation | pass | 12 of 12 chains, 256 bits each, no wrong bit; 654 cycles (top) and 192 (lane) with no unknown control output | top sign-off, sixth (`make visor_eq-scan-shift`, `make visor_eq-four-state`) |

The top's sign-off counts 194,885 cells of both levels (`all_levels_cells`).
That figure takes logic cells alone, buffers and ties aside: 22,913 in each of
the eight lanes and 11,581 in the top. The placed counts in the table (25,183
a lane, 19,760 in the top) also hold the buffers, ties, hold buffers and clock
tree, with taps and macros apart.

Figures that rest on the fakeram and fakeregfile views (typical only, abstract)
are estimates. Each run record in `runs/` names the commit that made it.

The release run took 4 h 52 min to the top's verdict on a machine of 15
cores: the lane's flow and views 31 min, the top to global route 30 min, its
detailed route 82 min at 14 threads and the two ECO passes 71 and 38 min
(the earlier signed-off run, on a faster machine, took 3 h 0 min). Its
hand-off (`make handoff`) wrote every view, and the read-back agreed with
flat timing within 10 ps on all 18 comparisons, the largest difference
1.0 ps (*Hand-off*, release run).

What stays open, though no target misses: the top's hold margin at FF is
thin (+0.6 ps through the lane's Liberty view, +1.6 ps in flat timing); the
ECO stage's slew repeaters are put on a straight line from the driver and
left to the legalizer; global routing of the top changes much under small
changes of its input; the sign-off's DRC check runs the deck on 232 of the
die's 1,160 windows, drawn by seed; the SRAMs are abstract views (typical
only), so their power and timing are estimates and the GDS holds empty cells
for them; and `flow/lib/slew_buffer.tcl` repeats a short block.

## Release 1.1: power

Release 1.1 clocks each register group and each SRAM only in the cycles that
can change it. Each SRAM wrapper gates the macro's clocks (the register
file's read and write clocks apart) with the macro's own enables, and holds
the enables off while `scan_en` is 1. Synthesis merges the reset-and-enable
terms before it extracts clock gates, which release 1.0 did not, so 1,689 of
the lane's 2,789 flops sit behind gates (304 in release 1.0). The lane's
register request fields, read answer and LMS steps, and the top's deskew
control pipeline and column answer registers load only when they can change.
The plan, its figures and its review are in `runs/power_plan.rst`,
`runs/power_profile.rst` and the rows P1 to P10 of `doc/design_review.rst`.
Every output of the lane equals release 1.0's in every cycle of every bench
run, and so does every output of the top in the nine runs that do not test
resets. The three runs that go on with the stopped-clock tests (`reset_dsp`,
`reset_afe_rx`, `reset_afe_tx_apb`) fail on release 1.0, so they are not
compared (`make output-compare`, 27 of 36 of the top's comparisons and 9 of 9
of the lane's equal on `f8eb3bd`; *Output comparison with release 1.0*,
section Reset runs after the crossing repair).

| Figure, TT, workload run | Goal | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|---|
| `eq_lane` `power_mw` | at most 15.7 | 19.61 | 11.13 | power closure, lane at release 1.0's outline |
| `eq_lane` `logic_power_mw` (standard cells) | at most 7.9 | 9.29 | 6.96 | power closure, lane at release 1.0's outline |
| lane clock network, flops, combinational | | 1.77, 3.63, 3.89 | 1.65, 2.34, 2.96 | power closure, lane at release 1.0's outline |
| lane SRAMs, views and the specification's 3.2 mW | | 10.33 | 4.17 | power closure, lane at release 1.0's outline |
| lane setup at SS, hold at FF | 0 or better | +43.5 ps, +8.0 ps | +39.7 ps, +12.1 ps | power closure, lane at release 1.0's outline |
| `visor_eq` `power_mw` | at most 132 | 164.0 | 94.91 | top with a third ECO stage |
| `visor_eq` `top_logic_power_mw` | at most 6.0 | 7.08 | 5.863 | top with a third ECO stage |
| top clock tree, flops, combinational, hold buffers | | 3.317, 2.110, 1.412, 0.240 | 2.562, 1.468, 1.387, 0.227 before the ECO stages | power profile, release 1.1 with light tree buffers, before ECO |
| top setup at SS, hold at FF, extracted before ECO | 0 or better after ECO | +53.3 ps, -29.4 ps (release 1.0's first routed top) | +8.9 ps, -27.9 ps | power closure, second attempt: light tree buffers |
| top setup at SS, hold at FF, sign-off | 0 or better | +75.4 ps, +0.6 ps | +70.8 ps, +5.0 ps | top with a third ECO stage |
| top port skew at SS, `afe_rx_clk` | at most 62.5 ps | within the limit | 32.9 ps | top with a third ECO stage |

Every power figure rests on the SRAM views (typical only, abstract) and on
the workload's activity without cell delays, so each is an estimate. The lane
at release 1.0's outline (133.056 x 63.45 um, so the block keeps its outline
of 579.312 x 196.83 um) passed its sign-off (SIGNOFF PASS with both goals met),
its utilization check (53.05%), its scan shift and its four-state run. A first
gated lane at the size that its netlist derives (130.734 x 61.83 um) also
passed its sign-off, at 11.09 mW, but came out at 55.16% utilization.
The top of release 1.1 has no sign-off yet. A rehearsal of the release run
on `f27768d` (a clean clone, `make signoff`) passed the lane's sign-off with
the figures above, routed the top in 154 minutes with 2 violations left, and
was stopped at the session's end in the first ECO stage, whose slew repair no
longer stops. Its routed top, taken through the final stage without the ECO
stages, drew 95.15 mW in all, which meets its goal, but 6.107 mW in its own
cells against the goal of 6.0. The gating took 0.64 mW from the top's flops
and only 0.28 mW from its clock tree, which is now half of its own power:
the tree builder makes an H-tree for each of 271 gates and gate clones, and
283 tree buffers that drive only one or two other buffers take 0.51 mW. A
smaller tree buffer (BUFx4) saved 0.12 mW at the tree stage and cost 25 ps
of setup, so it was not taken (*Power closure, release 1.1*, section
*Release rehearsal of f27768d*). The second attempt (`2b39763`) makes the tree's light
loads BUFx4: the root buffer that the tree builder puts below each of the 263
clock gates, and the 530 leaves of at most eight registers. At the tree stage
the clock power fell from 2.64 to 2.20 mW (SS, the timer's default activity)
with setup +34.1 ps against +32.7 and 702 hold buffers against 705. The top
of `2b39763`, routed in 201 minutes with 3 violations left and taken through
the final stage without the ECO stages, draws 94.686 mW in all and 5.644 mW
in its own cells, its clock tree 2.562 mW on the workload (*Power closure,
release 1.1*, section *Second attempt: light tree buffers*). On the
extracted wires before ECO it reads +8.9 ps of setup at SS and -27.9 ps of
hold at FF on the AFE sample inputs, which the ECO stages repair; those
stages were not finished in that run. The same build, taken on through both
ECO stages by hand, passed 26 checks of the top's sign-off with hold at
+5.2 ps, and failed on setup (-7.9 ps from `scan_in[10]` into lane 6, where
the sign-off's input-delay reference register arrives 9.2 ps after the ECO
stage's), on slew (0.46 ns at two repeaters that the ECO stages put before two
loads at the end of a 140 um net) and on the port skew of `afe_rx_clk`
(67.8 ps against 62.5 ps at SS, the RX FIFO's gated branches being
unbalanced). The flow after it spaces repeaters towards loads that stand
together, which cleared those two pins when the second ECO stage ran again,
and repairs setup in the ECO stages with a 10 ps margin, which did not help:
the stage rerouted the `scan_in[10]` path's long wire and missed by 32.3 ps.
The skew stays open. The top's detailed route ends after iteration 4 and the
ECO stages' marker steps stop after six steps without fewer markers. With rows
in the band above the keep-out, the run of `929a7ce` left 372 markers there
and its first ECO stage had not ended after 18 steps of about ten minutes.
`0020519` cuts those rows: its detailed route took 43 minutes and left 2
markers, and the two ECO stages took 29 and 37 minutes and left none. The tree
stage of `642c6ee` to `5c66266` splits clock nets across the keep-out,
balances the RX FIFO's clock gates on global routes, splits the channel
groups by span and gives far registers leaf buffers of their own, which
cleared the port skew of `afe_rx_clk`, the clock slew and the hold at FF, but
its 229 new clock buffers took the top's own power from 5.688 to 6.575 mW
(*Top with the register handshake mended*). `71136bf` makes the branch leaves,
the tree builder's single-load delay links and the leaves of up to ten
registers BUFx4s and the port delays BUFx2s, and balances `afe_tx_data` as
well, which brought the top's own power to 5.864 mW (*Top with the handshake
run to the end*). Its sign-off missed setup by 45.2 ps on the credit path of
port 0, whose buffers stood over lanes 2 and 3 so that their wires ran to the
column channel and back, and kept twelve ECO repeaters over the slew limit
and one M2 marker. `d8b5073` adds a third ECO stage of the top's own edits,
named cell by cell, on that routed database, which met all three (*Top with
a third ECO stage*). No ECO script or metal patch became unused: the ECO
stages are the flow's own scripted stages, and the third stage's edits stop
it when a cell that they name is missing or otherwise. A release
run must start with `signoff/pending` matching its outcome, since a pending
row under which nothing fails fails the goals check. Release 1.1's own
sign-off run from a clean checkout has not been made.

Weak points found so far: the third ECO stage's edits name the cells of one
routed database, so any change upstream of it stops that stage until its
edits are written again for the new database; the flow keeps hold repair off
the `pcs_tx_valid` net behind each input buffer only, so the ECO's hold
repair put a buffer on port 0's net ahead of it (22 ps), which stays; the
flow's own repair places buffers on nets that cross the lane rows on the
straight line over the lanes, where their wires cannot run, and puts one slew
repeater in for each pin of loads that stand together; the top's own power
meets its goal by 0.137 mW; the port skews of `dsp_clk` (53.9 ps against
58.8 ps, `transfer_sym[14]` the earliest) and `afe_tx_clk` (52.0 ps against
62.5 ps) pass by less than 11 ps; the worst signal slew at SS is 0.313 ns
against 0.32 ns; the top's functional setup at SS reads back 8.7 ps from
flat timing, against a tolerance of 10 ps, since the input delay of the
`scan_in[10]` path hangs on a mean-arrival reference register that the two
sessions resolve apart; the first ECO stage's marker steps
took 64 minutes for the last 39 markers; an
`apb_presetn` that falls within the setup window of the `apb_clk` edge that
loads an access can leave the request and the access registers apart, as it
can any register with a synchronous reset, and no simulation covers that
window; an access cut by `apb_presetn` after its request rose waits for
`dsp_clk`, and so does every later access to a `dsp_clk` register; the stopped-clock tests go on at the end of the
runs `reset_dsp`, `reset_afe_rx` and `reset_afe_tx_apb`, because the sign-off
takes at most 12 bench runs, and they sweep six phases and whole `dsp_clk`
periods only; the top's mutants leave two survivors in the new
enables, `~scan_en` inverted in lane 2's deskew write enable (the top bench
never reads lane 2's deskew ring, whose delay is 0 there; the lane bench does)
and the read answer's mark inverted in lane 4 (it keeps an old answer on the
lane's `cfg_rdata`, which the bank reads only behind an acknowledge); the
lane's clock network fell less than its sinks, since every gate drives its
registers through a leaf buffer of its own and four delay buffers lead the
ungated registers; and the lane took 2,003 hold buffers against 1,141 (2,259
at release 1.0's outline). At the top, the placement stage inserts 733 hold
buffers (release 1.0: 120), the global route's repair judges the nets that it
changes on placement estimates until the route afresh, and the top's global
route keeps no routing reserve on M4 to M7. The top's stages of `71136bf`
took 2 h 42 min from floorplan to GDS on 15 cores, the detailed route and the
ECO stages at 14 threads, the third ECO stage of `d8b5073` 34 to 47 minutes,
and the sign-off 22 minutes.

## Building

The project needs these installed tools: the sign-off command `signoff`, which
is the project's sign-off and whose verdict alone counts, OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command is

    make ci

It runs the reference model's and the scripts' self-checks, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition through global
placement with the flow's checks and the floorplan check, and `signoff run
--early` on both levels.

| Target | Builds |
|---|---|
| `make BLOCK-STAGE` | one stage of `eq_lane` or `visor_eq` and those before it, for example `make visor_eq-place`; each stage saves a database in `build/BLOCK/` |
| `make eq_lane-views` | the lane's abstract and one Liberty view a corner, which the top reads |
| `make signoff` | both levels to GDS, the sign-off run of each, flat timing, the scan shift and four-state simulations and the own checks |
| `make flat-timing` | timing of the top with its eight lanes, from the sign-off runs' netlists and parasitics |
| `make own-checks` | the targets that the sign-off command does not measure (`scripts/own_checks`) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make handoff-readback` | reads the hand-off views into a fresh sta session and compares them with flat timing |
| `make bench-parity-fault` | the lane bench with a parity fault injected into the deskew SRAM model, which the sign-off bench may not reach |
| `make output-compare` | every output of both levels against release 1.0, cycle for cycle, on every bench run (`scripts/output_compare`) |
| `make power-profile` | power by unit and group, register hold shares and SRAM access rates from a sign-off build (`scripts/power_profile`) |
| `make bumps` | the top's supply bumps for the drop analysis (`signoff/visor_eq_bumps.toml`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/` the partition, `top/` the top, `common/` synchronizer wrappers, `models/` the SRAMs' behavioral simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate Python reference model and the case generator |
| `tests/cases/` | the generated test cases that the testbench reads |
| `constraints/` | SDC by block and mode |
| `flow/` | the Tcl flow library (`lib/`) and each block's setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks: floorplan targets, scan shift and four-state simulations, flat timing, target checks, supply bumps |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, bus plan, design review |
| `runs/` | the run table and run records |
