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

The partition `eq_lane` is signed off (SIGNOFF PASS). The top `visor_eq` is
**not signed off**. Both were built and judged in one release run of
`make signoff` on a clean checkout at commit `2df9dd1`. The top's setup, clock
slew, port skew, drop, crossings, equivalence, bench, LVS and DRC pass, while
hold at FF misses by 33 ps on 133 endpoints, 18 pins miss their slew limits
and one router marker stands at the PLL keep-out's halo, as the table shows.
The run's verdict was SIGNOFF FAIL and not OPEN, because the commit still
listed three misses of the run before that this run no longer had. Open items
stand in `signoff/pending`, runs in `runs/`.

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
| receive latency, FIFO output to `pcs_rx_sym` | at most 17 cycles | 15 on every lane | top sign-off, third (bench) |
| transmit latency, `pcs_tx_sym` to TX FIFO | at most 11 cycles | 10 on every lane | top sign-off, third (bench) |
| latency spread over the eight lanes | 0 | 0 and 0 | top sign-off, third (bench) |
| receive throughput per lane | 799 Msym/s at least | 799.99 | top sign-off, third (bench) |
| lane size | about 25,000 cells | 24,913 at synthesis, 25,183 placed (`PRECODER_TAPS` = 16) | lane sign-off, fourth |
| top size | about 14,000 cells of its own | 12,373 at synthesis, 19,283 placed | top sign-off, third |
| setup at SS, lane | 0 or better | +43.5 ps (hold +8.0 ps at FF) | lane sign-off, fourth |
| setup at SS, top | 0 or better | +80.3 ps | top sign-off, third |
| hold at FF, top | 0 or better | -33.2 ps over 133 endpoints, TNS -1.544 ns; -11.2 ps at SS and -17.3 ps at TT on `pcs_tx_sym[10]` (miss) | top sign-off, third |
| flat extracted timing across both levels | met | functional mode: setup +43.5 ps at SS; hold -31.1 ps at FF, RX FIFO into lanes 3 and 1 (miss); shift mode not run to the end | flat timing, third |
| lane utilization | 53% | 52.9% | lane sign-off, fourth |
| channels between lanes | at most 12 um | 11.664 um (columns), 9.990 um (rows) | top route, second |
| outline | about 3:1 | 579.312 x 196.830 um, 2.94:1 | top route, second |
| SLVT share | at most 28% per level | 0.06% lane, 1.00% top | top sign-off, second |
| static IR drop, lane | 1% of the 3% per rail | 0.51% VDD, 0.69% VSS | lane sign-off, third; 0.69% on the worse rail in lane sign-off, fourth |
| static IR drop, top | 2% of the 3% per rail | 1.42% on the worse rail | top sign-off, third |
| static IR drop, both levels | at most 3% per rail | 1.93% VDD, 2.04% VSS | top sign-off, second (`make own-checks`) |
| PLL keep-out | no cell, routing or grid | none in the database or the GDS | top sign-off, second (`make own-checks`) |
| lane DRC, LVS, equivalence, gate simulation | pass | pass | lane sign-off, fourth |
| top DRC, LVS | pass | pass (DRC on 232 of the die's 1,160 windows); 1 router marker, an M5 spacing to the keep-out's blockage (miss) | top sign-off, third |
| top equivalence, gate simulation, crossings | pass | pass | top sign-off, third |
| signal slew | Liberty's limits, 80 ps at the lanes' data inputs | 18 pins over at SS, worst 0.497 ns against 0.32 ns on a top net; 14 lane register bus inputs at up to 0.106 ns (miss) | top sign-off, third |
| clock slew at TT | at most 60 ps | 45.6 ps | top sign-off, third |
| coverage, lines and branches | 90% | lane 99.64%, 99.49%; top 99.79%, 99.48% | lane sign-off, fourth; top sign-off, third |
| scan shift of the final netlists, four-state simulation | pass | 12 of 12 chains, with register outputs 50 ps after the clock (the zero-delay run failed chain 1); 654 cycles with no unknown control output | top sign-off, scan shift of chain 1; `make visor_eq-four-state` on top sign-off, second |

Figures that rest on the fakeram and fakeregfile views (typical only, abstract)
are estimates. Each run record in `runs/` names the commit that made it.

The release run took close to six hours at 8 threads, with other runs
beside it, 3 h 14 min of it in the top's detailed route, whose last
iterations work on one thread. Release 1.0 is
not declared. The top's hold was repaired on global route parasitics, and the
ECO stage, which repairs on the routed wires, is off at the top. Its detailed
route now keeps the wires of the nets that its repair leaves alone (*ECO
route*, measured on the lane), and turning it on for the top is the next
change. The release's hand-off wrote the top's Liberty models and stopped at
the notched LEF, so the latest full hand-off is that of the first routed top
(*Hand-off*).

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
