# Visor-EQ

Visor-EQ is the receive equalizer and Tomlinson-Harashima precoder of two
10GBASE-T ports, built in ASAP7 for a `dsp_clk` of 850 MHz. Eight pair lanes,
each a hardened `eq_lane` partition placed eight times from one database, carry
an 8-tap fractionally spaced FFE with sign-data LMS, a PAM-16 modulo slicer, a
16-tap auxiliary DFE for training, the transmit precoder, a deskew buffer and a
capture buffer. The top `visor_eq` holds the AFE clock-crossing FIFOs, the
startup sequencers, the deskew control and the APB register bank. A quad-port
PHY carries two Visor-EQ blocks.

![Placed top: eight lanes in two rows, the south strip and the PLL keep-out](runs/visor_eq_place.png)

The design is **not signed off**. The partition is routed to GDS and passes
its whole sign-off run except the static IR drop (2.25% against its 1% share).
The top is placed at 850 MHz; its clock tree, routing, GDS, sign-off run and
flat timing across both levels are the next work. Open items stand in
`signoff/pending`, runs in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| receive latency, FIFO output to `pcs_rx_sym` | at most 17 cycles | 15 on every lane | bench `workload` |
| transmit latency, `pcs_tx_sym` to TX FIFO | at most 11 cycles | 9 on every lane | bench `workload` |
| latency spread over the eight lanes | 0 | 0 and 0 | bench `workload` |
| receive throughput per lane | 799 Msym/s at least | 799.99 | bench `workload` |
| lane size | about 25,000 cells | 24,915 at synthesis (`PRECODER_TAPS` = 16) | lane trial synthesis |
| top size | about 14,000 cells of its own | 11,160 at synthesis | top placement |
| setup at SS, lane routed and extracted | 0 or better | +42.2 ps (hold +8.2 ps at FF) | lane sign-off |
| setup at SS, top placed (ideal clocks) | no worse than -59 ps at placement | +101.1 ps (hold +10.0 ps at FF) | top placement |
| lane utilization | 53% | 52.9% routed | lane sign-off |
| channels between lanes | at most 12 um | 11.99 um (columns), 11.88 um (rows) | top placement |
| outline | about 3:1 | 604.3 x 201.7 um, 3.00:1 (from the first lane; the routed lane gives 580.2 x 193.9 um) | top placement |
| SLVT share | at most 28% per level | 0.1% lane, 0.02% top | lane sign-off, top placement |
| static IR drop, lane | 1% of the 3% per rail | 2.25% VDD, 2.23% VSS (miss) | lane sign-off |
| static IR drop, top | 2% of the 3% per rail | not run yet | |
| lane DRC, LVS, equivalence, gate simulation | pass | pass | lane sign-off |
| lane coverage, lines and branches | 90% | 98.5%, 97.5% | lane sign-off |
| flat extracted timing across both levels | met | not run yet | |

Figures that rest on the fakeram and fakeregfile views (typical only, abstract)
are estimates. Runs are recorded in `runs/`, with the commit that made them.

## Building

The project needs these installed tools: the sign-off command `signoff`, which
is the project's sign-off and whose verdict alone counts, OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command is

    make ci

It runs the reference model's self-check, `signoff run --only lock,design,bench,mutants`
on both levels, the partition through global placement with the flow's checks
and the floorplan check, and `signoff run --early` on both levels. Stages of a
block are built by `make BLOCK-STAGE`, for example `make eq_lane-place` or
`make visor_eq-place`; each stage saves a database in `build/BLOCK/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/` the partition, `top/` the top, `common/` synchronizer wrappers, `models/` the SRAMs' behavioral simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate Python reference model and the case generator |
| `tests/cases/` | the generated test cases that the testbench reads |
| `constraints/` | SDC by block and mode |
| `flow/` | the Tcl flow library (`lib/`) and each block's setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks: floorplan targets, scan shift and four-state simulations |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and run records |
