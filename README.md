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
**not signed off**. Both were built and judged in one run of the targets of
`make signoff` on a clean checkout at commit `a01eb37`, the first with the
ECO stage's repair on the routed top. The top's sign-off verdict was SIGNOFF
OPEN: setup, clock slew, port skew, drop, crossings, equivalence, bench, LVS
and DRC pass, while hold at FF misses by 5.1 ps on one endpoint, three pins
miss their slew limits and one router marker stands at the PLL keep-out's
halo. The commits after that run add a second pass of the ECO repair, which
on a copy of that run's database met hold and cleared the marker, and which
has not yet been in a whole run. Two slew pins on long nets are left by both
passes of the ECO repair, likely because its buffering of a net rests on
placement estimates of it. A floorplan that keeps wires further from the
keep-out's halo cleared the marker in a trial route but left 21 slew pins, up
to 0.98 ns, and is not committed (*Top route*, keep-out halo trial). Open items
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
| receive latency, FIFO output to `pcs_rx_sym` | at most 17 cycles | 15 on every lane | top sign-off, fourth (bench) |
| transmit latency, `pcs_tx_sym` to TX FIFO | at most 11 cycles | 10 on every lane | top sign-off, fourth (bench) |
| latency spread over the eight lanes | 0 | 0 and 0 | top sign-off, fourth (bench) |
| receive throughput per lane | 799 Msym/s at least | 799.99 | top sign-off, fourth (bench) |
| lane size | about 25,000 cells | 24,913 at synthesis, 25,183 placed (`PRECODER_TAPS` = 16) | lane sign-off, fifth |
| top size | about 14,000 cells of its own | 12,373 at synthesis, 19,709 placed | top sign-off, fourth |
| setup at SS, lane | 0 or better | +43.5 ps (hold +8.0 ps at FF) | lane sign-off, fifth |
| setup at SS, top | 0 or better | +78.0 ps | top sign-off, fourth |
| hold at FF, top | 0 or better | -5.1 ps on 1 endpoint, `pcs_tx_sym[4]` (miss); +16.3 ps at SS, +4.2 ps at TT | top sign-off, fourth |
| flat extracted timing across both levels | met | setup +43.5 ps at SS (functional), +954.3 ps (shift); hold at FF -5.1 ps in functional mode (miss), +3.4 ps in shift mode | flat timing, fourth |
| lane utilization | 53% | 52.87% | lane sign-off, fifth (`make own-checks`) |
| channels between lanes | at most 12 um | 11.664 um (columns), 9.990 um (rows) | top sign-off, fourth (`make own-checks`) |
| outline | about 3:1 | 579.312 x 196.830 um, 2.94:1 | top sign-off, fourth (`make own-checks`) |
| SLVT share | at most 28% per level | 0.06% lane, 1.03% top | top sign-off, fourth (`make own-checks`) |
| static IR drop, lane | 1% of the 3% per rail | 0.51% VDD, 0.69% VSS | lane sign-off, fifth (`make own-checks`) |
| static IR drop, top | 2% of the 3% per rail | 1.42% VDD, 1.35% VSS | top sign-off, fourth |
| static IR drop, both levels | at most 3% per rail | 1.93% VDD, 2.04% VSS | top sign-off, fourth (`make own-checks`) |
| PLL keep-out | no cell, routing or grid | none in the database or on any of the GDS's 43 layers | top sign-off, fourth (`make own-checks`) |
| lane DRC, LVS, equivalence, gate simulation | pass | pass | lane sign-off, fifth |
| top DRC, LVS | pass | pass; 1 router marker, an M5 spacing to the keep-out's halo obstruction (miss) | top sign-off, fourth |
| top equivalence, gate simulation, crossings | pass | pass | top sign-off, fourth |
| signal slew | Liberty's limits, 80 ps at the lanes' data inputs | 3 pins over at SS, 0.373 ns against 0.32 ns on a top net and 0.096 ns at `u_lane0/cfg_wdata[11]` (miss) | top sign-off, fourth |
| clock slew at TT | at most 60 ps | 45.6 ps | top sign-off, fourth |
| coverage, lines and branches | 90% | lane 99.64%, 99.49%; top 99.79%, 99.48% | lane sign-off, fourth; top sign-off, fourth |
| scan shift of the final netlists, four-state simulation | pass | 12 of 12 chains, 256 bits each, no wrong bit; 654 cycles (top) and 192 (lane) with no unknown control output | top sign-off, fourth (`make visor_eq-scan-shift`, `make visor_eq-four-state`) |

Figures that rest on the fakeram and fakeregfile views (typical only, abstract)
are estimates. Each run record in `runs/` names the commit that made it.

The run at `a01eb37` took about four hours on an otherwise idle machine: the
lane's flow 22 min, the top to global route 33 min, its detailed route 62 min
at 14 threads and the ECO stage 50 min. Release 1.0 is not declared. Its
hand-off (`make handoff`) wrote every view, and the read-back agreed with flat
timing within 10 ps on every comparison once the comparison was limited to
the paths that the top's views can time (*Hand-off*, release candidate).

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
