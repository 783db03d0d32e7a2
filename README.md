# overhang-tte

`tte` is the PCIe-over-UniPro transport engine of the storage bridge chiplet. It takes TLPs from the PCIe transaction layer on its north edge, orders them, cuts them into T-PDUs for 16 UniPro CPorts and stripes them over four forwarded-clock transmit lanes on its south edge. In the other direction it takes T-PDUs from four receive lanes, each on its own clock, reassembles the completions of its reads and hands TLPs back north. It is built flat in ASAP7 with `core_clk` at 1.1 GHz, eight SRAM macros, and two modes, `func` and `shift`.

<img src="runs/full-12_final.png" alt="tte final layout, full pass 12" width="420">

**The block is not signed off, and there is no release 1.0 yet.** The latest `make signoff` is full pass 12 (runs/full-12.rst), the release candidate rebuilt from an empty build folder on the flow of commit 3215c37. It ended in SIGNOFF FAIL: the ECO's whole-block route left 638 new nets without wires, which failed routing, lvs and parasitics; setup at SS missed by 56.7 ps on 37 endpoints; the lane window's output hold at SS missed by 0.2 ps on 2 endpoints; and 17 pins missed the slew limit at SS. The other 23 checks passed. Since then the ECO route has been tried four more ways on full pass 12's ECO database (pass 13, runs/full-13.rst). Keeping the first route's guides for untouched nets either gave the new nets none or left the detailed route stalled near 500 violations, so the whole-block attempt now routes every net globally afresh with the SDC's clock nets (commit 1c379e7). The swap stage after it now makes its own threshold swaps, since repair_timing stopped with a segmentation fault there. Pass 13d, that ECO route, was in detailed routing when these records were written (1,930 violations after iteration 4, against 352 in pass 12b) and has no result here. CI passed last on 1c379e7 (21 min 32 s on 3 cores beside a global route); later commits change records only.

## Targets and results

Figures are `signoff run` on the extracted layout of full pass 12 (commit 3215c37), unless the row names another run. Bench figures come from the frozen RTL of commit 6dc18bb, whose bench, coverage and mutants also passed in full pass 12.

| Target (SS 0.63 V 100 C unless noted) | Limit | Measured | Run |
|---|---|---|---|
| Posted / completion throughput, lane cycles per 64 bytes | 5.0 or less | 5.000 / 5.000 | bench `test=workload`, full-12 |
| Posted latency, ingress register to header at the lane pins | 9 cycles or less | 8 cycles (bench assertion) | every bench run |
| Line and branch coverage; mutants caught, all / control | 90% / 90%; 85% / 70% | pass, three exclusions with reasons; pass | full-12 |
| Setup slack, `core_clk`, func | 0 or more | **-56.7 ps at SS** (37 of 47,280 endpoints, 0.43 ns in all); +4.9 ps at TT, +6.5 ps at FF | full-12 |
| Hold slack, func / shift | 0 or more | func +4.3 ps at TT and +7.0 at FF, **-0.2 ps at SS** (lane window, below); shift +31.3 / +18.3 / +10.5 ps at SS / TT / FF | full-12 |
| TX data and valid against `tx_lclkN` at the pins, SS and FF | within 25 ps | output setup passes at every corner; **output hold -0.2 ps at SS** on 2 of 410 endpoints (tx_lane3_data[25]); -19.0 ps in full-4. On full-12's first detailed route, before any ECO, `make lane-report` read lane 3 at -0.5 ps (data[21] to [31] and valid) | full-12, signoff slack; lane-13-route |
| `core_clk` port register skew | 45.45 ps | passes (signoff clocks check, 25 of 25 items) | full-12 |
| `core_clk` insertion delay / skew | 350 / 80 ps | **354.2** / 50.5 ps (full-4, extracted); 328.4 / 53.5 ps estimated after the tree (full-10) | full-4, full-10, `make clock-figures` |
| `tx_lclk0-3` spread / root to lane pin | 60 / 480 ps | 17.9 / 427.5 to 445.4 ps | full-4, `make clock-figures` |
| RX insertion delay / skew of each `rx_lclkN` | 150 / 25 ps | **169.8** ps on rx_lclk0 estimated after the tree (full-10); skew within 24.5 ps | full-10, `make clock-figures` |
| RX capture slack, hold / setup, SS and FF | not negative | 110.5 to 275.5 / 98.5 to 345.8 ps | full-4, `make lane-report` |
| Slew / load | Liberty limits | **17 pins over 320 ps at SS** (worst 460.8 ps), none at TT and FF; no load miss | full-12 |
| Routing, LVS, parasitics | clean, every net | **638 nets open**; otherwise clean | full-12 |
| DRC | clean | no marker in the 98 windows that the deck ran | full-12 |
| Equivalence, gate simulation, crossings | clean | pass (gatesim 24 of 24) | full-12 |
| Static IR drop per rail | 3% | 0.99% (6.93 mV) | full-12 |
| Power, the workload (TT) | none set | 140.19 mW (estimate: the macros' power is their Liberty's) | full-12 |
| Global routing overflow / detailed routing violations | 0 / 0 | 0 / 0 (detailed route 61 min at 12 threads) | full-12 |
| PCIe / ring port budgets | 410 ps / 2.0 ns | in the SDC; signoff sdc and constrained pass | full-12 |
| SLVT share of cells | 28% or less | 15.03% of 158,713 cells | full-12, `make cell-mix` |
| Starting utilization, aspect | 53%, 3:2 | 52.93%, core 262.06 x 174.69 um (62.83% final, fill and decap left out) | full-12, `make cell-mix` |
| Placed instances | about 50,000 (first estimate) | 158,713 standard cells at the end, 138,388 synthesized: the design synthesizes to about 138,000 cells at the smallest accepted tracking depth, and the plan takes that measured size ("Area and outline") | full-12 |

Die 266.38 x 179.01 um (47,685 um2, goal at most 47,700), core 262.06 x 174.69 um.

## Build, test and hand-off

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,mutants,coverage`, the bench's lane-edge fault case, the flow to the legalized placement with the floorplan check and its fault case, and `signoff run --early` on that placement (about 17 minutes) |
| `make signoff` | The block from a clean checkout to the GDS and the hand-off views, then every check of `signoff run signoff/tte.toml` and the project's own checks; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv. About four hours on 15 cores |
| `make handoff` | GDS, LEF, netlist, SPEF, the SDC of both modes and the SS and FF timing models (late and early), in build/tte/handoff |
| `make lane-report-doc LANE_RUN=... LANE_COMMIT=...` | doc/lane_report.rst from the extracted layout at SS and FF |

The flow runs at a pinned 8 threads, and detailed routing at a pinned 12 (`THREADS`, `ROUTE_THREADS`). Each stage saves its database in build/tte/ and is a target of its own:

| Target | Stage |
|---|---|
| `synth` | Yosys synthesis at SS |
| `floorplan`, `pdn` | outline, macros, pins, taps, the tag region for global placement, power grid |
| `legalize`, `place` | scan flops, global placement, scan chains, port and clock-input buffers, setup repair |
| `cts` | clock trees, the transmit lane stacks, slew, load, setup and hold repair in functional mode, receive shift-clock delay and hold repair in shift mode |
| `route` | resistance-aware global route with functional hold repair, then detailed route |
| `eco` | extraction; shift-mode hold repair; functional slew and load repair, threshold swaps, setup and hold repair against the extracted parasitics; the whole block routed again, globally and in detail; threshold swaps against its new extraction (flow/eco.tcl, flow/eco_route.tcl, flow/swap.tcl) |
| `finish` | fill, GDS, extraction |

The project's own checks cover what `signoff` does not measure. Each fails on a miss and on anything that it cannot read, and `make test-NAME` runs it on a faulty input from tests/cases/ and expects it to fail.

| Target | What it checks |
|---|---|
| `check-floorplan` | utilization, keep-outs, macro channels, pin sides and order, scan chains, routing layers |
| `scan-shift` | a pseudo-random pattern through all 16 chains of the gate netlist in Icarus |
| `xcheck` | no control output unknown after each reset, four-state, synthesized netlist |
| `clock-figures` | `core_clk` and `rx_lclk` insertion delay and skew, `tx_lclk` spread and root to lane pin, at SS |
| `cell-mix` | starting and final utilization, SLVT share |
| `lane-report` | each TX lane's data-to-clock offsets and each RX lane's capture slack, SS and FF |
| `model-check` | the Liberty models against the extracted block at the PCIe, lane, ring and scan ports, within 6 ps |

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the Murphi models, the RTL (frozen at 6dc18bb), the testbench with its reference model, coverage and mutants, the constraints of both modes, and the flow from synthesis to the GDS and the hand-off views. Since full pass 4 the closure flow has closed the load misses, the slew misses at TT and FF, the lane window at TT and FF and its output setup at SS, and shift-mode hold at every corner (full-12 against full-4).

Open, each with its figure and reason in signoff/pending:

| Class | Full pass 4 | Full pass 12 | Next |
|---|---|---|---|
| Open nets from the ECO route | none | 638 | a check of unrouted nets (8bfc941); a whole-block global route with the SDC's clock nets (1c379e7, pass 13d, no result yet) |
| Setup, `core_clk`, SS | -137.8 ps, 254 endpoints | -56.7 ps, 37 endpoints (+5.0 ps in the ECO before its reroute) | the swap stage's own threshold swaps against the rerouted block's extraction (0d6422e): -561.9 to -536.1 ps on pass 12b's database, not yet on a good route |
| Slew / load | 3,675 / 9 pins | 17 / 0 pins | the swap stage gives each such net's driver SLVT (1,078 to 910 misses on pass 12b's database) |
| TX lane window | -19.0 ps hold at SS | -0.2 ps hold at SS, 2 endpoints; -0.5 ps on the first route before any ECO | lane 3's east-branch flops have about 5 ps between hold and setup, against 13 ps on the branch that the clock gate shares (review row L1 open); a change of the lane stack needs a run from the tree |
| `core_clk` insertion | 354.2 ps | no extracted figure (328.4 ps estimated in full-10) | the own check stopped on the open nets |
| `rx_lclk0` insertion | 160.4 ps on rx_lclk1 | 169.8 ps estimated (full-10) | three placements failed; pending with this figure |
| Antennas | not applicable | not applicable | the kit's LEF has no antenna rules |

Full pass 12 reached its sign-off verdict about 5 hours after the start of synthesis, on 15 cores: 1 h 35 min to global routing, 61 min of detailed routing at 12 threads, 58 min of ECO routing, and 50 min of sign-off. Pass 13's ECO route attempts took 46 min (13a, 638 nets unrouted), over 2 h 15 min (13b, stopped at 496 violations) and 44 min to iteration 1 (13c, stopped). A probe fitted the global-route wire RC to the extraction: the estimate then reads -147.5 ps where the kit's values read -56.3 and the extraction -209.3, and slew repair and threshold swaps on it reached -5.0 ps before an incremental route that is not yet understood (runs/full-12.rst). Repair at global routing on that estimate would leave the routed ECO less to do.

The project's own checks ran after sign-off on full pass 12: check-floorplan, scan-shift, xcheck, cell-mix and model-check passed; clock-figures and lane-report stopped on the 638 unannotated nets, as they must. Known weaknesses of the bench, from the mutants that survive: two cannot show at the ports in functional mode (the second stage of lane 3's reset synchronizer, and the test input of a receive clock mux), and two change no figure that the specification bounds (the count of earlier writes that a read waits for, and the alignment-due flag stuck at 1).

Records: runs/runs.csv lists every run and probe; runs/full-13.rst records pass 13's ECO route attempts and swap sessions, with the tool's lines in runs/full-13_excerpts.txt (no pass 13 attempt saved a database, so the latest picture is full pass 12's); runs/full-12.rst is the latest sign-off record, with its sign-off excerpt (runs/full-12_signoff.txt), worst setup path, slew violators and global-route congestion (runs/full-12_paths.txt), utilization (runs/full-12_utilization.txt), the layer RC probe (runs/full-12_layer_rc_probe.txt) and the final picture (runs/full-12_final.png); runs/full-10.rst, full-9, full-7 and full-4 hold the earlier passes.

## Tools

`signoff` (the project's sign-off, installed in /opt/signoff; only a `signoff run` that ends in SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 (NumPy for scripts/layer_rc_fit.py, outside CI), rumur for `make model`, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Release notes

No release yet. Release 1.0 will carry the commit of its `make signoff` from an empty build folder, the verdict and the open rows of signoff/pending, and the tag v1.0.

## Repository

| Folder | Contents |
|---|---|
| rtl/, tb/, model/ | SystemVerilog, one module per file (rtl/models/ holds the macros' behavioural models); testbench and reference model; Murphi models |
| constraints/ | tte.sdc by clock and interface, tte_func.sdc and tte_shift.sdc by mode |
| flow/, mk/, scripts/ | Tcl flow, one file per stage; make targets of the own checks and the hand-off; the own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | plan, interface, models, review table, integration notes, lane report |
| runs/ | run table (runs.csv), run records, pictures and report excerpts |
| tests/cases/ | inputs that the own checks must fail on |
