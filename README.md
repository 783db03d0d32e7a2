# overhang-tte

`tte` is the PCIe-over-UniPro transport engine of the storage bridge chiplet. It takes TLPs from the PCIe transaction layer on its north edge, orders them, cuts them into T-PDUs for 16 UniPro CPorts and stripes them over four forwarded-clock transmit lanes on its south edge. In the other direction it takes T-PDUs from four receive lanes, each on its own clock, reassembles the completions of its reads and hands TLPs back north. It is built flat in ASAP7 with `core_clk` at 1.1 GHz and eight SRAM macros.

<img src="runs/route.png" alt="tte routed, full pass 4" width="420">

**The block is not signed off.** The last completed `make signoff` ran on full pass 4 (flow of commit 3f352f2, RTL frozen at 6dc18bb) and ended in SIGNOFF FAIL, with slack and electrical failing (runs/full-4.rst), and the table below gives its figures unless a row names a later pass. Full pass 10 is the first pass of the closure flow through detailed routing and the routed ECO: no routing violation after 16 router iterations, and on its extracted layout the ECO took setup at SS from -194.9 to +5.1 ps with no slew or load miss (runs/full-10.rst). Its ECO route stopped on a pin without access (DRT-1231) and was routing the whole block again when these records were landed, so no final database or sign-off exists for it. The release candidate, full pass 11, was rebuilt from an empty build folder through global routing (flow of commit 1bd8e92) and matches full pass 10 there figure for figure. Release 1.0 waits for a sign-off run. CI passed last on dc543f9 (29 min 32 s beside a flow run); later commits add records and scripts/layer_rc_fit.py, which CI does not run.

## Targets and results

Bench figures come from commit 6dc18bb. Layout figures come from full pass 4 (runs/full-4.rst, `make signoff` at 8 threads on the flow of 3f352f2), measured by `signoff run` on the extracted layout unless a project check is named.

| Target (SS 0.63 V 100 C unless noted) | Limit | Measured | Run |
|---|---|---|---|
| Posted throughput, lane cycles per 64-byte write | 5.0 or less | 5.000 | bench `test=workload`, signoff bench |
| Completion throughput, lane cycles per 64-byte completion | 5.0 or less | 5.000 | bench `test=workload`, signoff bench |
| Posted latency, ingress register to header at the lane pins | 9 cycles or less | 8 cycles (bench assertion) | every bench run |
| Line and branch coverage | 90% / 90% | signoff coverage passes, three exclusions with reasons | full-4 |
| Mutants caught, all / control | 85% / 70% | signoff mutants passes | full-4 |
| Setup slack, `core_clk`, func, SS / TT / FF | 0 or more | -137.8 ps at SS (254 of 47,280 endpoints, 10.7 ns in all); TT and FF pass | full-4 |
| Hold slack, func / shift | 0 or more | every mode and corner passes (shift FF -73.9 ps in full-3) | full-4 |
| `core_clk` port register skew | 45.45 ps | 21.6 ps at SS, 19.7 at TT, 19.0 at FF (114.7 ps at SS in full-3) | full-4 |
| `core_clk` insertion delay / skew | 350 / 80 ps | 354.2 (misses) / 50.5 ps | full-4, `make clock-figures` |
| `tx_lclk0-3` spread / root to lane pin | 60 / 480 ps | 17.9 / 427.5 to 445.4 ps (pass) | full-4, `make clock-figures` |
| RX: insertion delay / skew of each `rx_lclkN` | 150 / 25 ps | 132.2 to 160.4 (rx_lclk1 misses) / 2.7 to 5.1 ps | full-4, `make clock-figures` |
| TX data and valid against `tx_lclkN` at the pins, SS and FF | within 25 ps | output setup -18.4 ps and output hold -19.0 ps at SS, output hold -6.4 ps at FF; lane report: every TX lane misses at SS (worst hold -19.0, setup -18.4 ps, lane 2), lanes 0, 2 and 3 at FF (worst hold -6.4 ps); lane 1 passes at FF | full-4, signoff slack, `make lane-report` |
| RX capture slack, hold / setup, SS and FF | not negative | 110.5 to 275.5 / 98.5 to 345.8 ps, every lane passes | full-4, `make lane-report` |
| Slew / load | Liberty limits | 3,675 pins over the 320 ps slew limit at SS (413 at FF); 9 pins over their load limit, worst 56.95 fF against 46.08 | full-4, signoff electrical |
| DRC | clean | no marker in the 98 windows that the deck ran (284 M5.W.3 markers in full-3) | full-4, signoff drc |
| LVS, equivalence, gate simulation | clean | pass (gatesim 24 of 24) | full-4 |
| Static IR drop per rail | 3% | 0.99% (6.92 mV) on VSS, 0.985% on VDD | full-4 |
| Power, the workload (TT) | none set | 140.04 mW (TT, the workload; 140.47 in full-3) | full-4 |
| Global routing overflow | none before detailed routing | 0 (resistance-aware, 17 min 54 s) | full-4 |
| Detailed routing violations | 0 | 0 (89 min at 8 threads) | full-4 |
| PCIe port budgets / ring port budgets | 410 ps / 2.0 ns | in the SDC; signoff sdc and constrained pass | full-4 |
| SLVT share of cells | 28% or less | 16.57% of 155,977 cells | full-4, `make cell-mix` |
| Starting utilization, aspect | 53%, 3:2 | 52.93% at start (61.55% final, fill and decap left out), core 262.06 x 174.69 um | full-4, `make cell-mix` |
| Routing layers | M2 to M7 | M2 to M7 | full-4, signoff routing |
| Placed instances | about 50,000 (estimate) | 155,977 standard cells at the end, 138,388 synthesized | full-4 |


Die 266.38 x 179.01 um (47,685 um2, goal at most 47,700), core 262.06 x 174.69 um (45,780 um2). The first estimate of about 50,000 placed instances was far exceeded: the design synthesizes to 138,388 cells at the smallest accepted tracking depth, and the plan now takes that measured size (plan, "Area and outline").

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/tte.toml --only lock,design,bench,mutants,coverage`, the bench's failing lane-edge case (`make test-lane-edge`), the flow through legalization with the floorplan and scan check and its failing case, and `signoff run --early` on the placed database.

`make signoff` builds the block from a clean checkout to the GDS and the hand-off views, runs every check of `signoff run signoff/tte.toml`, and then the project's own checks (`make own-checks`). It takes hours. `SIGNOFF_FLAGS=--record` writes runs/signoff.csv. Each flow stage is a target of its own and saves its database in build/tte/:

| Target | Stage |
|---|---|
| `synth` | Yosys synthesis at SS |
| `floorplan`, `pdn` | outline, macros, pins, taps, the tag region for global placement, power grid |
| `legalize`, `place` | scan flops, global placement seeded by the tag region and placed again without it, scan chains, port and clock-input buffers, setup repair |
| `cts` | clock trees with each input buffer moved behind its test mux, the transmit lane stacks, slew, load, setup and hold repair in functional mode, receive shift-clock delay and hold repair in shift mode |
| `route` | resistance-aware global route with functional hold repair (5_1_global_route), then detailed route from its guides, stopped after iteration 40 |
| `eco` | extraction, shift-mode hold repair, functional slew and load repair, threshold swaps, then setup and hold repair against the extracted parasitics; then global routing of the touched nets and a detailed route of those nets, their neighbours' nets and the nets at any marker the router left, or of the whole block if that stops on a pin without access (flow/eco.tcl, flow/eco_route.tcl) |
| `finish` | fill, net names apart from instance names, GDS, extraction |
| `handoff` | GDS, LEF (checked by `make lef-check`), netlist, SPEF, the SDC of both modes, and late and early Liberty models at SS and FF, in build/tte/handoff |

The project's own checks cover what `signoff` does not measure. Each fails on a miss and on anything it cannot read, and each has a target that runs it on a faulty input from tests/cases/ and expects it to fail (`make test-NAME`).

| Target | What it checks |
|---|---|
| `check-floorplan` | utilization, keep-outs, macro orientation and channels, pin sides and order, scan chains and routing layers of the placed design |
| `scan-shift` | shifts a pseudo-random pattern through all 16 chains of the gate netlist in Icarus |
| `xcheck` | four-state Icarus run of the synthesized netlist: no control output is unknown after each reset |
| `clock-figures` | `core_clk` insertion delay and skew, `tx_lclk` spread and root to lane pin, `rx_lclk` insertion delay and skew, at SS from the extracted layout |
| `cell-mix` | starting and final utilization, SLVT share |
| `lane-report` | each TX lane's data-to-clock offsets and each RX lane's capture slack at SS and FF; `make lane-report-doc` writes them as doc/lane_report.rst |
| `model-check` | the Liberty models against the extracted block at the PCIe, lane, ring and scan ports, within 6 ps, at SS and FF |

`make probe-grt` global-routes a saved database (PROBE_DB, by default the legalized placement) for a few extra iterations and prints its overflow by 10 um tile.

Other targets: `make model` (Murphi models, needs the Debian package rumur), `make bench`, `make coverage`, `make picture`.

Tools the project needs: `signoff` (the project's sign-off, installed in /opt/signoff), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 (NumPy for scripts/layer_rc_fit.py, outside CI), and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only a `signoff run` that ends in SIGNOFF PASS signs the block off.

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the Murphi models (`make model`), the RTL (frozen at 6dc18bb), the testbench with its reference model, coverage and mutants, the constraints of both modes, the flow to the GDS, and the hand-off views with their checks. On full pass 4, sign-off's bench, coverage, mutants, equiv, gatesim, lvs, crossings, power, ir, routing and sdc checks pass, and drc and clocks found no miss but failed on two pending rows of full pass 3 that matched nothing, since removed.

Open, each with its figure and reason in signoff/pending. The latest column comes from full pass 10: flow of commit e6ddda3 through the tree and global routing, detailed routing and the ECO on the flow of a9181f5 to e740542 (runs/full-10.rst).

| Class | Full pass 4, extracted | Closure flow, latest (estimates unless said) | Fix in the flow |
|---|---|---|---|
| Setup, core_clk, SS | -137.8 ps, 254 endpoints | +5.1 ps after the routed ECO, before its route (full pass 10; -194.9 ps on its extracted layout before the ECO and -45.7 ps at global route) | fitted placement estimate, tag region with a second placement, slew repair, threshold swaps and sizing in the routed ECO |
| Slew / load | 3,675 / 9 pins | 0 / 0 after the routed ECO (full pass 10; 1,121 slew misses before it) | lane scan-enable buffers, repair after the tree and again in the ECO |
| TX lane window | -19.0 ps hold, -18.4 ps setup at SS | +1.1 to +2.0 ps at SS after the tree (estimates, full passes 9 and 10); not yet measured on an extracted layout | one launch structure per bit (review row L1 open) |
| core_clk insertion | 354.2 ps | 328.4 ps after the tree (estimate, full pass 10; 357.0 in full pass 9) | input buffer behind the test mux (e6ddda3) |
| rx_lclk insertion | 160.4 ps on rx_lclk1 | 169.8 ps on rx_lclk0 after the tree (estimate, full pass 10); the other lanes 118.3 to 141.4 ps | the same; the FIFO write side of lane 0 lies 110 um from its pin, and three placements that kept it there failed (pending) |
| Shift output hold, FF | -7.9 ps on scan_out[15] | shift hold +10.0 ps at SS after the routed ECO (full pass 10); FF not yet measured | shift-mode repair in the ECO |
| Antennas | not applicable (no rules in the kit's LEF) | the same | none possible |

Detailed routing of full pass 10 took 2 h 36 min at 8 threads. The ECO route's partial reroute has now stopped on DRT-1231 five times (four on full pass 4, once on full pass 10 after 45 minutes), each on an untouched flop's pin among wires that stay fixed, and the whole-block reroute takes as long as the first detailed route. A pass from synthesis to sign-off therefore takes about ten hours and spans two working sessions. The global-route parasitics read 150 ps kinder than the extraction on full pass 10, which leaves the sizing to the routed ECO; fitting them is the next step (runs/full-10.rst). The lane stage used to give its nets the names of their buffers, which left 144 lane nets without parasitics in the SPEF reader (STA-1652); since commit 1bd8e92 it names them apart, and the finish stage renames any such net.

Records: runs/runs.csv lists every run and probe. runs/full-10.rst is the latest record, for the clock-tree change, detailed routing, the routed ECO and the release candidate, with its global-route picture (runs/full-10_grt.png), worst paths and congestion at global route (runs/full-10_paths.txt), utilization (runs/full-10_utilization.txt) and clock estimates after the tree (runs/full-10_clock_estimates.txt) from flow commit e6ddda3, and its detailed-route picture (runs/full-10_route.png), the worst path on the extracted layout before the ECO (end of runs/full-10_paths.txt) and the per-layer RC fit (runs/full-10_layer_rc.txt) from the routed database of commit a9181f5. runs/full-9.rst covers the closure flow through detailed routing, with its global-route picture (runs/full-9_grt.png) and excerpts of slack, routing, utilization and clock estimates (runs/full-9_*.txt). runs/full-7.rst covers full passes 7 and 8 and the tag region's wall (runs/full-7_congestion.txt, runs/full-8_paths.txt, runs/full-7_cts.png, runs/full-8_place.png). runs/full-4.rst is the last sign-off run, with its excerpts (runs/full-4_*.txt), runs/route.png and runs/signoff.csv, and is the source of the layout figures in the table (flow commit 3f352f2).

Known weaknesses of the bench, from the mutants that survive: two cannot show at the ports in functional mode (the second stage of lane 3's reset synchronizer, and the test input of a receive clock mux), and two change no figure that the specification bounds (the count of earlier writes that a read waits for, and the alignment-due flag stuck at 1).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the macros' behavioural models |
| tb/ | testbench, reference model, far-end and host models |
| model/ | Murphi models |
| constraints/ | SDC: tte.sdc by clock and interface, tte_func.sdc and tte_shift.sdc by mode |
| flow/ | Tcl flow, one file per stage |
| scripts/ | the project's own checks |
| mk/ | make targets of the own checks and the hand-off |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | plan, interface, models, review table, integration notes, lane report |
| runs/ | run table and run records |
| tests/cases/ | inputs that the project's own checks must fail on |
