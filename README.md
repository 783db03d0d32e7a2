# overhang-tte

`tte` is the PCIe-over-UniPro transport engine of the storage bridge chiplet. It takes TLPs from the PCIe transaction layer on its north edge, orders them, cuts them into T-PDUs for 16 UniPro CPorts and stripes them over four forwarded-clock transmit lanes on its south edge. In the other direction it takes T-PDUs from four receive lanes, each on its own clock, reassembles the completions of its reads and hands TLPs back north. It is built flat in ASAP7 with `core_clk` at 1.1 GHz, eight SRAM macros, and two modes, `func` and `shift`.

<img src="runs/full-15_final.png" alt="tte final layout, full pass 15" width="420">

**The block is not signed off.** Full pass 15 (runs/full-15.rst) is the layout of the mended RTL: the flow of commit b06ef86 from an empty build folder on the mended RTL, whose eight defect mends (each with a test that fails on the frozen RTL of 6dc18bb) and six review mends (rows N1 to N6 of doc/design_review.rst) are in run record Mends 1. Its layout is routed with no open, short or rule violation, but its `signoff run` on commit efcd6b8 ended in **SIGNOFF FAIL**: the die grew to 48,556 um2 against the outline's 47,700, because the floorplan sizes the core from the synthesized cells at 53% starting utilization and the mended RTL has 3,688 more cells. Setup at SS (-117.7 ps), shift-mode hold at FF (-14.4 ps), slew at every corner and the `rx_lclk0` insertion delay stay open, each in signoff/pending with the die area. So full pass 15 is **not released**: release 1.0 (tag v1.0, the frozen RTL) stays the last release, and the next layout holds the die at release 1.0's outline. Figures of the RTL (bench, coverage, mutants) come from commit a8f7fe8, which holds the same RTL; layout and sign-off figures from full pass 15. CI passed on commit 7dbf105 (26 min 31 s on 3 cores, most of it the mutants; run ci-19); later commits change records, documents and signoff/pending only.

## Targets and results

The bench, coverage and mutant figures are from `signoff run --only lock,design,bench,coverage,mutants` on commit a8f7fe8 (run `mends-1-cm` in runs/runs.csv), which holds the mended RTL of full pass 15. Every other figure is full pass 15's, the flow of commit b06ef86 with `signoff run` on commit efcd6b8: sign-off on the extracted final layout, and the project's own checks on the same database (runs `full-15-*`).

| Target (SS 0.63 V 100 C unless noted) | Limit | Measured | Source |
|---|---|---|---|
| Posted / completion throughput, lane cycles per 64 bytes | 5.0 or less | 5.000 / 5.000 | signoff bench, `test=workload` |
| Posted latency, ingress register to header at the lane pins | 9 cycles or less | 8 cycles | bench assertion, every run |
| Line and branch coverage; mutants caught, all / control | 90% / 90%; 85% / 70% | 99.845% / 99.626%, three exclusions with reasons; 26 of 30 / 18 of 20 | signoff coverage, mutants |
| Setup slack, `core_clk`, func | 0 or more | **-117.7 ps at SS** (384 of 47,989 endpoints, 12.46 ns in all); TT and FF pass | signoff slack |
| Hold slack, func / shift | 0 or more | func passes; **shift -14.4 ps at FF** (8 of 47,960 endpoints, lane 2's FIFO write pointer into its synchronizer); SS and TT pass | signoff slack |
| TX data and valid against `tx_lclkN` at the pins, SS and FF | within 25 ps | every lane meets it: 1.7 to 2.7 ps of slack at SS, 6.6 to 9.2 ps at FF | signoff slack, `make lane-report` |
| `core_clk` insertion delay / skew | 350 / 80 ps | 330.4 / 55.3 ps | `make clock-figures` |
| `tx_lclk0-3` spread / root to lane pin | 60 / 480 ps | 18.5 / 368.9 to 387.4 ps | `make clock-figures` |
| RX insertion delay / skew of each `rx_lclkN` | 150 / 25 ps | **153.5** ps on rx_lclk0, 121.9 to 131.9 ps on the others; skew 3.3 to 16.6 ps | `make clock-figures` |
| RX capture slack, hold / setup, SS and FF | not negative | 96.8 to 299.7 / 40.4 to 354.5 ps | `make lane-report` |
| `core_clk` port register skew | 45.45 ps | 23.5 ps at SS, 19.9 at TT and 18.4 at FF from the mean arrival; 0 of 1,218 port registers over | signoff clocks |
| Slew / load | Liberty limits | **slew: 245 pins at SS, 36 at TT, 5 at FF** (worst 462.6 ps); no load miss | signoff electrical |
| Routing, LVS, parasitics, DRC | clean, every net | clean: no open, short or rule violation of 161,192 signal nets, parasitics on every loaded net, the GDS equal to the database; the DRC deck (258 rules, 103 of 513 windows) judged no marker | signoff routing, lvs, parasitics, drc |
| Equivalence, gate simulation, crossings | clean | pass (gatesim 24 of 24) | signoff |
| Static IR drop per rail | 3% | 1.29% (9.00 mV) on VSS, 1.09% (7.63 mV) on VDD | signoff ir |
| Power, the workload (TT) | none set | 141.44 mW (estimate: the macros' power is their Liberty's) | signoff power |
| PCIe / ring port budgets | 410 ps / 2.0 ns | in the SDC; sdc (28 of 28) and constrained (19 of 19) pass | signoff sdc, constrained |
| SLVT share of cells | 28% or less | 20.61% of 162,166 cells | `make cell-mix` |
| Starting utilization, aspect | 53%, 3:2 | 52.87%, core 264.49 x 176.31 um (62.62% final, fill and decap left out) | `make cell-mix` |
| Die area | 47,700 um2 or less | **268.81 x 180.63 um, 48,556 um2** (release 1.0: 266.38 x 179.01 um, 47,685 um2) | signoff goals |
| Placed instances | about 50,000 (first estimate) | 162,166 standard cells at the end, 142,076 synthesized; the plan takes that measured size ("Area and outline") | signoff size, `make synth` |

## Build, test and hand-off

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,mutants,coverage`, the bench's lane-edge fault case, the lane pointer check (`make lane-pointer`, a lane reset inside the setup and hold window of the edge that writes the lane FIFO, on the lane's netlist with timed flops) with its faulty case, the flow to the legalized placement with the floorplan check and its fault case, and `signoff run --early` on that placement (26.5 minutes on 3 cores in run ci-19, over the 20 that CI aims at, because the mutants take 21 of them) |
| `make signoff` | The block from a clean checkout to the GDS and the hand-off views, then `signoff run signoff/tte.toml` and the project's own checks; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv. About 5.5 hours on 15 cores |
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

In full pass 15, check-floorplan, scan-shift, xcheck, cell-mix, lane-report and model-check passed; clock-figures failed on `rx_lclk0` insertion delay, open in signoff/pending. The bench's known weaknesses, from the six mutants that survive on the mended RTL (run record Mends 1): three cannot show at the ports in functional mode (the second stage of lane 3's reset synchronizer, a lane write pointer clear inside the core's flush, and the scan clock mux), two change no figure that the specification bounds (the count of earlier writes that a read waits for, and the segmenter's every-other-cycle pick promise), and one (a tag's age reset value) is equivalent by inspection but not proved. The defect test of a T-PDU between a link reset's alignment beat and its link-reset T-PDU hits its window in 2 of 15 attempts, and one deep-deskew test uses alignment beats closer together than a far end of this kind sends them.

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the Murphi models, the RTL (mended after release 1.0, run record Mends 1, with the review rows N1 to N6), the testbench with its reference model, coverage and mutants, the constraints of both modes, the flow from synthesis to the GDS, and the hand-off views. The layout of the mended RTL (full pass 15) exists and is clean, but is not released, since its die is over the outline. Against full pass 14, full pass 15 has closed functional hold at FF, the lane outputs' hold at SS and the lane window (every transmit lane meets it at SS and FF, doc/lane_report.rst), and cut the slew misses (291 to 245 pins at SS, 73 to 5 at FF) and the `rx_lclk0` insertion delay (161.7 to 153.5 ps).

The ECO on the first route ended at -17.3 ps on one endpoint (full pass 14: +5.1 ps), and the whole-block reroute after it took setup to -117.7 ps, as it took full pass 14's +5.1 to -122.2 ps. The worst path runs from `u_tags.release_group[3]` through five BUFx2 of fanout 10 (28 to 36 fF each) into `u_tags.release_select[5]` (runs/full-15_paths.txt). The swap stage's one setup round halved the TNS (-13.11 to -6.93 ns) but left the worst slack 0.8 ps worse, and the stage undoes any round that makes either figure worse, so it was undone. ECO route probe 1 (runs/eco-probe-1.rst) found that the fresh global route lays the nets that fail later 30 to 100% longer than the first route did; ECO route probe 2 (runs/eco-probe-2.rst) held every untouched wire as a special net, which lets pin access pass where earlier partial reroutes stopped, but its detailed route did not converge with the touched nets alone, and its variant that frees the nets next to the touched cells and gives the global route the held wires has not been run to the end. That variant, with the flow's `-resistance_aware`, is the next step.

A reset of the core and all four receive lanes together after power-up clears the link reset's session bit. If the far end is still answering this engine's last start, credit can then be exceeded once, as the Interface's "Resets" says. The message model leaves that reset out.

Open, each with its figure and cause in signoff/pending:

| Class | Full pass 4 | Full pass 14 (release 1.0) | Full pass 15 (not released) | Cause and next step |
|---|---|---|---|---|
| Setup, `core_clk`, SS | -137.8 ps, 254 endpoints | -122.2 ps, 48 | -117.7 ps, 384 | The ECO repairs against the first route (-17.3 ps), and the whole-block reroute after it lays weak drivers' nets longer. Next: the held-wire ECO route of probe 2, or margins in the ECO that cover the reroute |
| Hold at FF, shift | -7.9 ps on scan_out[15] | -7.1 ps | -14.4 ps, 8 endpoints | The same reroute, after the shift ECO's hold repair (+10.1 ps) |
| Slew | 3,675 pins at SS | 291 at SS, 95 at TT, 73 at FF | 245 at SS, 36 at TT, 5 at FF | The same reroute; the swap stage's SLVT drivers took 299 to 245 |
| `rx_lclk0` insertion | 160.4 ps on rx_lclk1 | 161.7 ps | 153.5 ps | Lane 0's FIFO write side sits east of its clock pin; three placements that moved it failed |
| Die area | goals passed | 47,685 um2, pass | 48,556 um2 | The floorplan sizes the core at 53% from the grown cell count. Next: hold the die at release 1.0's outline (53.85% starting utilization) |
| Antennas | not applicable | not applicable | not applicable | The kit's LEF has no antenna rules and the platform no diode cell |

Records: runs/runs.csv lists every run and probe; runs/mends-1.rst holds the RTL mends, their tests, the model runs and the review of the mends, with the global-route picture of the mended RTL (runs/mends-1_grt.png) and its report excerpts (runs/mends-1_excerpts.txt), runs/eco-probe-1.rst the ECO route probe of the fresh global route, and runs/eco-probe-2.rst the probe of a route that holds the untouched wires; runs/full-15.rst is the layout of the mended RTL (not released), with its sign-off excerpt (runs/full-15_signoff.txt), worst paths and slew violators (runs/full-15_paths.txt), congestion, ECO and swap rounds (runs/full-15_excerpts.txt), utilization (runs/full-15_utilization.txt), clock figures (runs/full-15_clock_figures.txt) and the final picture (runs/full-15_final.png); runs/full-14.rst is release 1.0's, on the frozen RTL, with the same kinds of excerpt. runs/full-13.rst, full-12, full-10, full-9, full-7 and full-4 hold the earlier passes. Probes outside the build and CI stay in scripts/ with the commit at which they ran: scripts/layer_rc_fit.py (dc543f9), scripts/layer_rc_probe.tcl (3215c37), scripts/eco_route_probe.tcl (23a92ee) and scripts/eco_held_route_probe.tcl (495768e).

## Tools

`signoff` (the project's sign-off, installed in /opt/signoff; only a `signoff run` that ends in SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 (NumPy for scripts/layer_rc_fit.py, outside CI), rumur for `make model`, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Release notes

**Full pass 15, not released.** Full pass 15 is the layout of the mended RTL: the flow of commit b06ef86 from an empty build folder on a fresh checkout, with `signoff run signoff/tte.toml -j 8 --record` on commit efcd6b8, which changed signoff/pending, the README and records only. Verdict: SIGNOFF FAIL, on the goal die_area_um2 (48,556 um2 against at most 47,700); slack and electrical failed only on pending rows. The die area row was added to signoff/pending after that run, and no full run has read it. Its figures are in the tables above; it is not tagged, because its outline differs from release 1.0's, which the chip floorplan holds. Open rows of signoff/pending:

| Row | Figure |
|---|---|
| tte:goals:die_area_um2 | 48,556 um2 against 47,700 |
| tte:slack:setup/func/SS | -117.7 ps, 384 of 47,989 endpoints, 12.46 ns in all |
| tte:slack:hold/shift/FF | -14.4 ps on 8 endpoints |
| tte:electrical:slew, both modes | 245 pins at SS, 36 at TT, 5 at FF, worst 462.6 ps |
| clock_rx_insertion | rx_lclk0 153.5 ps against 150 |
| lane_stack_review | review row L1: the lane stack passes (1.7 ps at SS, 6.6 ps at FF at worst) with little margin |
| eco_route | the reroute after the ECO, the cause of the setup, hold and slew rows |
| antenna_repair | no antenna rules in the kit |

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
