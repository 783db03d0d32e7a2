# overhang-tte

`tte` is the PCIe-over-UniPro transport engine of the storage bridge chiplet. It takes TLPs from the PCIe transaction layer on its north edge, orders them, cuts them into T-PDUs for 16 UniPro CPorts and stripes them over four forwarded-clock transmit lanes on its south edge. In the other direction it takes T-PDUs from four receive lanes, each on its own clock, reassembles the completions of its reads and hands TLPs back north. It is built flat in ASAP7 with `core_clk` at 1.1 GHz, eight SRAM macros, and two modes, `func` and `shift`.

<img src="runs/full-16_final.png" alt="tte final layout, full pass 16" width="420">

**The block is not signed off.** Full pass 16 (runs/full-16.rst) is the layout of the RTL with every mend (run records Mends 1 and Mends 2): the flow of commit 43a9aac from an empty build folder, with the die held at release 1.0's 266.382 x 179.010 um. It is routed with no open, short or rule violation. `signoff run --only slack,electrical` on its final database failed only on setup at SS (-39.7 ps on 12 endpoints), shift-mode hold at FF and TT (-20.6 and -6.3 ps, on lane 2's FIFO write pointer) and slew at every corner (92, 17 and 9 pins), and signoff/pending lists each of them; the full `signoff run -j 12 --record` on commit 3dd8e7a then ended in **SIGNOFF OPEN** (not signed off): 26 checks passed, and all that failed is on the pending list. Figures of the RTL (bench, coverage, mutants) come from CI run ci-20 on commit 118bfe4, which holds the same RTL and testbench; layout and sign-off figures from full pass 16. CI passed on commit 118bfe4 (40 min 38 s on 3 cores beside a detailed route, most of it the mutants); later commits change records, documents and signoff/pending only. Release 1.0 (tag v1.0, commit c232fa2, the frozen RTL) stays the last release.

## Targets and results

The bench, coverage and mutant figures are from CI run ci-20 (`signoff run --only lock,design,bench,mutants,coverage` inside `make ci`) on commit 118bfe4. Every other figure is full pass 16's, the flow of commit 43a9aac: sign-off on the extracted final layout, and the project's own checks on the same database (runs `full-16-*` in runs/runs.csv).

| Target (SS 0.63 V 100 C unless noted) | Limit | Measured | Source |
|---|---|---|---|
| Posted / completion throughput, lane cycles per 64 bytes | 5.0 or less | 5.000 / 5.000 | signoff bench, `test=workload` |
| Posted latency, ingress register to header at the lane pins | 9 cycles or less | 8 cycles | bench assertion, every run |
| Line and branch coverage; mutants caught, all / control | 90% / 90%; 85% / 70% | 99.847% / 99.632%, three exclusions with reasons; 26 of 30 / 18 of 20 | signoff coverage, mutants |
| Setup slack, `core_clk`, func | 0 or more | **-39.7 ps at SS** (12 of 48,061 endpoints, 0.21 ns in all); TT and FF pass | signoff slack |
| Hold slack, func / shift | 0 or more | func passes; **shift -20.6 ps at FF and -6.3 ps at TT** (12 and 3 of 48,032 endpoints, lane 2's FIFO write pointer into its synchronizer); SS passes | signoff slack |
| TX data and valid against `tx_lclkN` at the pins, SS and FF | within 25 ps | every lane meets it: 0.3 to 3.0 ps of slack at SS (lane 1's setup 0.3 ps), 5.5 to 8.5 ps at FF | signoff slack, `make lane-report` |
| `core_clk` insertion delay / skew | 350 / 80 ps | 324.8 / 53.3 ps | `make clock-figures` |
| `tx_lclk0-3` spread / root to lane pin | 60 / 480 ps | 16.1 / 374.9 to 391.0 ps | `make clock-figures` |
| RX insertion delay / skew of each `rx_lclkN` | 150 / 25 ps | **162.1** ps on rx_lclk0, 122.1 to 133.5 ps on the others; skew 3.6 to 10.4 ps, **28.9 ps on rx_lclk1** | `make clock-figures` |
| RX capture slack, hold / setup, SS and FF | not negative | 94.7 to 312.1 / 34.6 to 362.8 ps | `make lane-report` |
| `core_clk` port register skew | 45.45 ps | 22.3 ps at SS, 19.4 at TT and 18.5 at FF from the mean arrival; 0 of 1,218 port registers over | signoff clocks |
| Slew / load | Liberty limits | **slew: 92 pins at SS, 17 at TT, 9 at FF** (worst 451.6 ps); no load miss | signoff electrical |
| Routing, LVS, parasitics, DRC | clean, every net | clean: no open, short or rule violation of 163,475 signal nets, parasitics on every loaded net, the GDS equal to the database; the DRC deck (98 of 486 windows) judged no marker | signoff routing, lvs, parasitics, drc |
| Equivalence, gate simulation, crossings | clean | pass (gatesim 24 of 24) | signoff |
| Static IR drop per rail | 3% | 1.09% (7.61 mV) on VSS, 1.09% (7.64 mV) on VDD | signoff ir |
| Power, the workload (TT) | none set | 140.33 mW (estimate: the macros' power is their Liberty's) | signoff power |
| PCIe / ring port budgets | 410 ps / 2.0 ns | in the SDC; sdc (pass, 28 items) and constrained (pass, 19 items) | signoff sdc, constrained |
| SLVT share of cells | 28% or less | 14.60% of 164,419 cells | `make cell-mix` |
| Starting utilization, aspect | 53%, 3:2 | 53.03%, core 264.222 x 176.850 um (ratio 1.494); 62.67% final (fill and decap left out) | `make cell-mix` |
| Die area | 47,700 um2 or less | 266.382 x 179.010 um, 47,685 um2 | signoff goals |
| Placed instances | about 50,000 (first estimate) | 164,419 standard cells at the end, 143,792 synthesized; the plan takes that measured size ("Area and outline") | signoff size, `make synth` |

## Build, test and hand-off

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,mutants,coverage`, the bench's lane-edge fault case, the lane pointer check (`make lane-pointer`, a lane reset inside the setup and hold window of the edge that writes the lane FIFO, on the lane's netlist with timed flops) with its faulty case, the flow to the legalized placement with the floorplan check and its fault case, and `signoff run --early` on that placement (40.6 minutes on 3 cores in run ci-20, beside a detailed route, and 26.5 in run ci-19 on a quiet machine, over the 20 that CI aims at, because the mutants take most of it) |
| `make signoff` | The block from a clean checkout to the GDS and the hand-off views, then `signoff run signoff/tte.toml` and the project's own checks; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv. About 5.7 hours to the GDS on 12 cores (full pass 16), and an hour for sign-off |
| `make handoff` | GDS, LEF, netlist, SPEF, the SDC of both modes and the SS and FF timing models (late and early), in build/tte/handoff |
| `make lane-report-doc LANE_RUN=... LANE_COMMIT=...` | doc/lane_report.rst from the extracted layout at SS and FF |
| `make model` | the Murphi models (rumur), about 3.5 minutes; `make -C model counterexamples` expects each decision's variant to fail |

The flow runs at a pinned 8 threads, and detailed routing at a pinned 12 (`THREADS`, `ROUTE_THREADS`). Each stage saves its database in build/tte/ and is a make target: `synth`, `floorplan`, `pdn`, `legalize`, `place`, `cts` (trees, lane stacks, repair in both modes), `route`, `eco` (extraction, ECO in both modes, the whole block routed again, threshold swaps) and `finish` (fill, GDS, extraction). doc/plan.rst describes each stage.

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

In full pass 16, check-floorplan, scan-shift, xcheck, cell-mix and lane-report passed; clock-figures failed on the `rx_lclk0` insertion delay and the `rx_lclk1` skew, both open in signoff/pending; model-check passed at SS and FF, every port group within 6 ps of the block.. The bench's known weaknesses, from the six mutants that survive (run records Mends 1 and Mends 2): three cannot show at the ports in functional mode (the second stage of lane 3's reset synchronizer, a lane write pointer clear inside the core's flush, and the scan clock mux), two change no figure that the specification bounds (the count of earlier writes that a read waits for, and the segmenter's every-other-cycle pick promise), and one (a tag's age reset value) is equivalent by inspection but not proved. The defect test of a T-PDU between a link reset's alignment beat and its link-reset T-PDU hits its window in 2 of 15 attempts, and one deep-deskew test uses alignment beats closer together than a far end of this kind sends them. The rounds that time out every tag before TIMEOUT is lowered lean on the engine's internals (nine free tags to take a read, lowest free tag first, four one-beat completions in the egress), and fail rather than pass if those change.

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the Murphi models, the RTL (mended after release 1.0, run records Mends 1 and Mends 2, with the review rows N1 to N6), the testbench with its reference model, coverage and mutants, the constraints of both modes, the flow from synthesis to the GDS, the hand-off views, and the die area (held at release 1.0's outline).

The ECO on the first route ended at -15.7 ps, and the whole-block reroute after it took setup to -65.3 ps; the swap stage brought that back to -39.7 ps (runs/full-16.rst). The worst path now runs from the tags' sweep one-hot `u_tags.sweep_visit[59]` into the free count `u_tags.free_exact[3]` (runs/full-16_paths.txt). The reroute lays weak drivers' nets longer than the first route did (ECO route probe 1, runs/eco-probe-1.rst). ECO route probe 2 (runs/eco-probe-2.rst) held every untouched wire as a special net, which lets pin access pass where earlier partial reroutes stopped, but its detailed route did not converge with the touched nets alone, and its variant that frees the nets next to the touched cells and gives the global route the held wires has not been run to the end. That variant, with the flow's `-resistance_aware`, is the next step.

A reset of the core and all four receive lanes together after power-up clears the link reset's session bit. If the far end is still answering this engine's last start, credit can then be exceeded once, as the Interface's "Resets" says. The message model leaves that reset out.

Open, each with its figure and cause in signoff/pending (earlier passes' figures are in their run records):

| Class | Full pass 16 | Cause and next step |
|---|---|---|
| Setup, `core_clk`, SS | -39.7 ps on 12 endpoints | The ECO repairs against the first route (-15.7 ps), and the whole-block reroute after it lays weak drivers' nets longer (-65.3 ps before the swap stage). Next: the held-wire ECO route of probe 2, or margins in the ECO that cover the reroute |
| Hold, shift, FF and TT | -20.6 ps on 12 endpoints at FF, -6.3 ps on 3 at TT | The same reroute, after the shift ECO's hold repair (+10.1 ps), on lane 2's write pointer into its synchronizer |
| Slew | 92 pins at SS, 17 at TT, 9 at FF | The same reroute; the swap stage took 140 to 92 at SS |
| `rx_lclk0` insertion, `rx_lclk1` skew | 162.1 ps against 150 on rx_lclk0; 28.9 ps against 25 on rx_lclk1 | Lane 0's FIFO write side sits east of its clock pin, and three placements that moved it failed; lane 1's skew is new in this pass and its cause has not been read yet |
| Lane stack review (row L1) | passes with 0.3 ps of setup at SS in lane 1 (0.9 to 3.0 ps elsewhere) and 5.5 ps at FF | The stack's margin at SS stays under 3 ps; a stack on one shared branch has not been tried |
| Antennas | not applicable | The kit's LEF has no antenna rules and the platform no diode cell |

Records: runs/runs.csv lists every run and probe. runs/full-16.rst is this layout's record, with its sign-off excerpt (runs/full-16_signoff.txt), worst paths and slew violators (runs/full-16_paths.txt), congestion, ECO and swap rounds (runs/full-16_excerpts.txt), utilization (runs/full-16_utilization.txt), clock figures (runs/full-16_clock_figures.txt) and the final picture (runs/full-16_final.png). runs/mends-2.rst holds the tag reuse mend, its tests and the Interface's two new limits; runs/mends-1.rst the earlier mends, their tests, the model runs and the review of the mends; runs/eco-probe-1.rst and runs/eco-probe-2.rst the ECO route probes. runs/full-15.rst (the mended RTL in a grown die, not released), runs/full-14.rst (release 1.0) and runs/full-13.rst, full-12, full-10, full-9, full-7 and full-4 hold the earlier passes. Probes outside the build and CI stay in scripts/ with the commit at which they ran: scripts/layer_rc_fit.py (dc543f9), scripts/layer_rc_probe.tcl (3215c37), scripts/eco_route_probe.tcl (23a92ee) and scripts/eco_held_route_probe.tcl (495768e).

## Tools

`signoff` (the project's sign-off, installed in /opt/signoff; only a `signoff run` that ends in SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 (NumPy for scripts/layer_rc_fit.py, outside CI), rumur for `make model`, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Release notes

**Full pass 16, not released.** Full pass 16 is the layout of the RTL with every mend: the flow of commit 43a9aac from an empty build folder, with `signoff run signoff/tte.toml -j 12 --record` on commit 3dd8e7a, which changed signoff/pending only. Verdict: SIGNOFF OPEN, 26 checks passed, slack and electrical open on the pending rows. It is not tagged, because it is not signed off and no `signoff run --release` has judged it. Its figures are in the tables above, and signoff/pending lists what is open.

**Release 1.0, not signed off.** Version 1.0 is the layout of full pass 14: the flow of commit e3d2132 from an empty build folder on a fresh checkout, with `signoff run signoff/tte.toml --record` on commit eb7aa6a, which changed signoff/pending and the run table only. The tag v1.0 marks the commit that carries these notes; between eb7aa6a and it only the README, doc/, runs/ and the text of signoff/pending's own rows (those without a colon) change, so it rebuilds the same block. Sign-off verdict: SIGNOFF OPEN, not signed off. Open rows of signoff/pending:

| Row | Figure |
|---|---|
| tte:slack:setup/func/SS | -122.2 ps, 48 of 47,280 endpoints, 1.86 ns in all |
| tte:slack:hold/func/FF, hold/shift/FF | -5.1 ps on 10 endpoints, -7.1 ps on 17 |
| tte:slack:output_hold/func/SS | -0.1 ps on tx_lane3_data[25] |
| tte:electrical:slew, both modes | 291 pins at SS, 95 at TT, 73 at FF, worst 667.6 ps |
| clock_rx_insertion | rx_lclk0 161.7 ps against 150 |
| lane_window, lane_stack_review | lane 3 at SS, -0.1 ps (review row L1 open) |
| eco_route | the reroute after the ECO, the cause of the first three rows |
| antenna_repair | no antenna rules in the kit |

`make handoff` gives tte.gds, tte.lef, tte.v, tte.spef, tte_slow.lib, tte_fast.lib and their early variants, and the constraints of both modes; doc/integration.rst and doc/lane_report.rst are from the same run. Timing through the macros, power and IR drop are estimates, since the macros have typical-only views.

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
