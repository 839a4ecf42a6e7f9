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

Both levels are signed off. In one run from an empty build folder, `eq_lane`
and `visor_eq` each gave SIGNOFF PASS, flat extracted timing of the top with
its eight lanes met every target in both modes at SS and FF, and every own
check passed (*Top sign-off, fifth*; *Flat timing, fifth*). That run began on
a clean clone of `3a8bace`, and its checkout moved to `01a8f3f` before the
top's ECO stage, which that commit changes (*Top route, sixth* says which
files each stage read). `signoff/pending` is empty. Release 1.0 is not
declared yet: it needs `make signoff` and `make handoff` from a clean
checkout at one commit. The release run of `ae10554` repeated the sixth run
through the top's detailed route, with the lane's SIGNOFF PASS to the last
digit, but on a machine about 2.5 times slower it had not reached the top's
verdict in the time it had (*Top route, seventh*). Runs and their records
are in `runs/`.

## RTL freeze

The RTL was frozen at commit `f64e2ad`. Three changes followed, each with its
reason from a report or a review and with the bench, mutants, coverage and
equivalence run again: the transmit entry registered at the north edge
(`0997c77`, from the top's setup miss of -78.3 ps), the register answer held
through a `dsp_clk` reset (`6415a2b`, from the crossing review), and the lane
answers registered beside each column (`8dba5fc`, from the global route's
-243.8 ps). The last commit that changed `rtl/` is `8dba5fc`.
At 53% utilization the lane is 133.056 x 63.45 um (8,442.4 um2), and the die
that it yields is 579.312 x 196.830 um (114,026.0 um2, 2.94:1).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| receive latency, FIFO output to `pcs_rx_sym` | at most 17 cycles | 15 on every lane | top sign-off, fifth (bench) |
| transmit latency, `pcs_tx_sym` to TX FIFO | at most 11 cycles | 10 on every lane | top sign-off, fifth (bench) |
| latency spread over the eight lanes | 0 | 0 and 0 | top sign-off, fifth (bench) |
| receive throughput per lane | 799 Msym/s at least | 799.99 | top sign-off, fifth (bench) |
| lane size | about 25,000 cells | 24,913 at synthesis, 25,183 placed (`PRECODER_TAPS` = 16) | lane sign-off, sixth |
| top size | about 14,000 cells of its own | 12,373 at synthesis, 19,760 placed | top sign-off, fifth |
| setup at SS, lane | 0 or better | +43.5 ps (hold +8.0 ps at FF) | lane sign-off, sixth |
| setup at SS, top | 0 or better | +75.4 ps | top sign-off, fifth |
| hold at FF, top | 0 or better | +0.6 ps; +18.1 ps at SS, +11.1 ps at TT | top sign-off, fifth |
| flat extracted timing across both levels | met | setup +43.5 ps at SS (functional), +750.6 ps (shift); hold at FF +1.6 ps in both modes | flat timing, fifth (run again with the clock gates released) |
| lane utilization | 53% | 52.87% | lane sign-off, sixth (`make own-checks`) |
| channels between lanes | at most 12 um | 11.664 um (columns), 9.990 um (rows) | top sign-off, fifth (`make own-checks`) |
| outline | about 3:1 | 579.312 x 196.830 um, 2.94:1 | top sign-off, fifth (`make own-checks`) |
| SLVT share | at most 28% per level | 0.06% lane, 1.03% top | top sign-off, fifth (`make own-checks`) |
| static IR drop, lane | 1% of the 3% per rail | 0.51% VDD, 0.69% VSS | lane sign-off, sixth (`make own-checks`) |
| static IR drop, top | 2% of the 3% per rail | 1.42% VDD, 1.35% VSS | top sign-off, fifth |
| static IR drop, both levels | at most 3% per rail | 1.93% VDD, 2.04% VSS | top sign-off, fifth (`make own-checks`) |
| PLL keep-out | no cell, routing or grid | none in the database or on any of the GDS's 43 layers | top sign-off, fifth (`make own-checks`) |
| lane DRC, LVS, equivalence, gate simulation | pass | pass | lane sign-off, sixth |
| top DRC, LVS, router markers | pass, pass, none | pass, pass, none | top sign-off, fifth |
| top equivalence, gate simulation, crossings | pass | pass | top sign-off, fifth |
| signal slew | Liberty's limits, 80 ps at the lanes' data inputs | no pin over; worst 78.5 ps at `u_lane7/cfg_wdata[28]` at SS | top sign-off, fifth |
| clock slew at TT | at most 60 ps | 45.6 ps | top sign-off, fifth |
| coverage, lines and branches | 90% | lane 99.64%, 99.49%; top 99.79%, 99.48% | lane sign-off, sixth; top sign-off, fifth |
| scan shift of the final netlists, four-state simulation | pass | 12 of 12 chains, 256 bits each, no wrong bit; 654 cycles (top) and 192 (lane) with no unknown control output | top sign-off, fifth (`make visor_eq-scan-shift`, `make visor_eq-four-state`) |

The top's sign-off counts 194,885 cells of both levels (`all_levels_cells`).
That figure takes logic cells alone, buffers and ties aside: 22,913 in each of
the eight lanes and 11,581 in the top. The placed counts in the table (25,183
a lane, 19,760 in the top) also hold the buffers, ties, hold buffers and clock
tree, with taps and macros apart.

Figures that rest on the fakeram and fakeregfile views (typical only, abstract)
are estimates. Each run record in `runs/` names the commit that made it.

The signed-off run took 3 h 0 min to the top's verdict on an otherwise idle
machine: the lane's flow 17 min, the top to global route 15 min, its detailed
route 51 min at 14 threads and the two ECO passes 42 and 24 min. Flat timing,
the scan shift and four-state simulations and the own checks took another
30 min. Its hand-off (`make handoff`) wrote every view, and the read-back
agreed with flat timing within 10 ps on all 18 comparisons, the largest
difference 1.0 ps (*Hand-off*, signed-off run).

## Building

The project needs these installed tools: the sign-off command `signoff`, which
is the project's sign-off and whose verdict alone counts, OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command is

    make ci

It runs the reference model's and the scripts' self-checks, `signoff run --only
lock,design,bench,mutants` on both levels, the partition through global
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
