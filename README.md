# overhang-tte

`tte` is the PCIe-over-UniPro transport engine of the storage bridge chiplet. It takes TLPs from the PCIe transaction layer on its north edge, orders them, cuts them into T-PDUs for 16 UniPro CPorts and stripes them over four forwarded-clock transmit lanes on its south edge. In the other direction it takes T-PDUs from four receive lanes, each on its own clock, reassembles the completions of its reads and hands TLPs back north. It is built flat in ASAP7 with `core_clk` at 1.1 GHz, eight SRAM macros, and two modes, `func` and `shift`.

<img src="runs/full-14_final.png" alt="tte final layout, full pass 14" width="420">

**The block is not signed off.** Release 1.0 is full pass 14 (runs/full-14.rst): the flow of commit e3d2132 from an empty build folder on the frozen RTL of commit 6dc18bb, and `signoff run` on commit eb7aa6a, which ended in SIGNOFF OPEN (not signed off). Since then eight defects of that RTL have been mended, each with a test that fails on 6dc18bb, and a review of the changed architecture found six more faults, which were mended too (run record runs/mends-1.rst, rows N1 to N6 of doc/design_review.rst). The mended RTL has been taken to global route but not routed in detail or signed off, so **no layout of the current RTL exists**. The layout figures below are release 1.0's and describe the RTL of 6dc18bb. The next `make signoff` builds the mended RTL from an empty folder. Figures of the mended RTL (bench, coverage, mutants, synthesis, placement, tree and global route) come from commits a8f7fe8 and 315f35d, which hold the same RTL; layout and sign-off figures come from full pass 14 (e3d2132 and eb7aa6a). CI passed on commit 7dbf105 (26 min 31 s on 3 cores, most of it the mutants; run ci-19); later commits change records only.

## Targets and results

The bench, coverage and mutant figures are of the mended RTL, from `signoff run --only lock,design,bench,coverage,mutants` on commit a8f7fe8 (run `mends-1-cm` in runs/runs.csv). Every other figure is full pass 14's, the flow of commit e3d2132 on the frozen RTL of 6dc18bb with `signoff run` on commit eb7aa6a: sign-off on the extracted final layout, and the project's own checks on the same database (runs `full-14-*`).

| Target (SS 0.63 V 100 C unless noted) | Limit | Measured | Source |
|---|---|---|---|
| Posted / completion throughput, lane cycles per 64 bytes | 5.0 or less | 5.000 / 5.000 | signoff bench, `test=workload` |
| Posted latency, ingress register to header at the lane pins | 9 cycles or less | 8 cycles | bench assertion, every run |
| Line and branch coverage; mutants caught, all / control | 90% / 90%; 85% / 70% | 99.845% / 99.626%, three exclusions with reasons; 26 of 30 / 18 of 20 | signoff coverage, mutants |
| Setup slack, `core_clk`, func | 0 or more | **-122.2 ps at SS** (48 of 47,280 endpoints, 1.86 ns in all); TT and FF pass | signoff slack |
| Hold slack, func / shift | 0 or more | **-5.1 ps / -7.1 ps at FF** (10 and 17 endpoints); SS and TT pass | signoff slack |
| TX data and valid against `tx_lclkN` at the pins, SS and FF | within 25 ps | **lane 3 hold -0.1 ps at SS** (tx_lane3_data[25]); lanes 0 to 2 pass at SS, every lane at FF | signoff slack, `make lane-report` |
| `core_clk` insertion delay / skew | 350 / 80 ps | 340.7 / 64.1 ps | `make clock-figures` |
| `tx_lclk0-3` spread / root to lane pin | 60 / 480 ps | 15.7 / 371.2 to 386.9 ps | `make clock-figures` |
| RX insertion delay / skew of each `rx_lclkN` | 150 / 25 ps | **161.7** ps on rx_lclk0, 115.8 to 132.8 ps on the others; skew 3.0 to 22.8 ps | `make clock-figures` |
| RX capture slack, hold / setup, SS and FF | not negative | 86.8 to 291.9 / 52.8 to 354.3 ps | `make lane-report` |
| `core_clk` port register skew | 45.45 ps | 22.8 ps at SS, 19.3 at TT and 18.1 at FF from the mean arrival; 0 of 1,218 port registers over | signoff clocks |
| Slew / load | Liberty limits | **slew: 291 pins at SS, 95 at TT, 73 at FF** (worst 667.6 ps); no load miss | signoff electrical |
| Routing, LVS, parasitics, DRC | clean, every net | clean: no open, short or rule violation of 157,644 signal nets, parasitics on every loaded net, the GDS equal to the database; the DRC deck (258 rules, 98 of 486 windows) judged no marker | signoff routing, lvs, parasitics, drc |
| Equivalence, gate simulation, crossings | clean | pass (gatesim 24 of 24) | signoff |
| Static IR drop per rail | 3% | 0.99% (6.93 mV) on VSS, 0.987% (6.91 mV) on VDD | signoff ir |
| Power, the workload (TT) | none set | 140.40 mW (estimate: the macros' power is their Liberty's) | signoff power |
| PCIe / ring port budgets | 410 ps / 2.0 ns | in the SDC; sdc (28 of 28) and constrained (19 of 19) pass | signoff sdc, constrained |
| SLVT share of cells | 28% or less | 15.17% of 158,622 cells | `make cell-mix` |
| Starting utilization, aspect | 53%, 3:2 | 52.93%, core 262.06 x 174.69 um (62.80% final, fill and decap left out) | `make cell-mix` |
| Die area | 47,700 um2 or less | 266.38 x 179.01 um, 47,685 um2 | signoff goals |
| Placed instances | about 50,000 (first estimate) | 158,622 standard cells at the end, 138,388 synthesized (frozen RTL). The mended RTL synthesizes to 142,076 cells, and the plan takes that measured size ("Area and outline") | signoff size, `make synth` |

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

In full pass 14, check-floorplan, scan-shift, xcheck, cell-mix and model-check passed; clock-figures failed on `rx_lclk0` insertion delay and lane-report on lane 3 at SS, both open in signoff/pending. The bench's known weaknesses, from the six mutants that survive on the mended RTL (run record Mends 1): three cannot show at the ports in functional mode (the second stage of lane 3's reset synchronizer, a lane write pointer clear inside the core's flush, and the scan clock mux), two change no figure that the specification bounds (the count of earlier writes that a read waits for, and the segmenter's every-other-cycle pick promise), and one (a tag's age reset value) is equivalent by inspection but not proved. The defect test of a T-PDU between a link reset's alignment beat and its link-reset T-PDU hits its window in 2 of 15 attempts, and one deep-deskew test uses alignment beats closer together than a far end of this kind sends them.

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the Murphi models, the RTL (mended after release 1.0, run record Mends 1, with the review rows N1 to N6), the testbench with its reference model, coverage and mutants, the constraints of both modes, the flow from synthesis to the GDS, and the hand-off views. Against full pass 4, full pass 14 has closed the `core_clk` insertion delay (354.2 to 340.7 ps), the load misses, the lane window at FF and in lanes 0 to 2 at SS, and shift-mode output hold; and full pass 12's open nets are gone.

The layout of the mended RTL is open (signoff/pending, row layout_mended_rtl). The mended RTL has been taken through synthesis, placement, the tree and global route only, and the open rows below are full pass 14's, on the frozen RTL. ECO route probe 1 (runs/eco-probe-1.rst) found that the ECO route's fresh global route already lays the nets that fail later 30 to 100% longer than the first route did. The next step is an ECO route that keeps the first route's wires for the nets that the ECO did not touch.

After the tree, the mended RTL read -84.9 ps and -104.2 ns of TNS at SS on placement estimates, against -17.8 ps and -0.22 ns for the frozen RTL, almost all of it from one register, `u_order.window_full`, into the posted tracking entries, whose placement moved. At global route it read -50.9 ps and -0.48 ns with no overflow, against -45.7 ps and -0.23 ns for the frozen RTL (run record Mends 1).

A reset of the core and all four receive lanes together after power-up clears the link reset's session bit. If the far end is still answering this engine's last start, credit can then be exceeded once, as the Interface's "Resets" says. The message model leaves that reset out.

Open, each with its figure and cause in signoff/pending:

| Class | Full pass 4 | Full pass 12 | Full pass 14 | Cause and next step |
|---|---|---|---|---|
| Setup, `core_clk`, SS | -137.8 ps, 254 endpoints | -56.7 ps, 37 | -122.2 ps, 48 | The ECO repairs against the first route (+5.1 ps), and the whole-block reroute after it lays weak drivers' nets up to 70% longer. Next: repair on the rerouted block, or margins in the ECO that cover the reroute |
| Hold at FF, func / shift | -6.4 ps on lane outputs / -7.9 ps on scan_out[15] | pass / pass | -5.1 / -7.1 ps, inside the block | The same reroute, after the ECO's hold repair (+10.0 ps) |
| Slew | 3,675 pins at SS | 17 at SS | 291 at SS, 95 at TT, 73 at FF | The same reroute; the swap stage's SLVT drivers took 389 to 291 |
| TX lane window | -19.0 ps hold at SS | -0.2 ps, 2 endpoints | -0.1 ps, 1 endpoint | Lane 3's east-branch flops do not share the clock gate's branch, which costs 4.8 ps of reconvergence credit (review row L1) |
| `rx_lclk0` insertion | 160.4 ps on rx_lclk1 | not measured | 161.7 ps | Lane 0's FIFO write side sits 110 um east of its clock pin; three placements that moved it failed |
| Antennas | not applicable | not applicable | not applicable | The kit's LEF has no antenna rules and the platform no diode cell |

Records: runs/runs.csv lists every run and probe; runs/mends-1.rst holds the RTL mends, their tests, the model runs and the review of the mends, with the global-route picture of the mended RTL (runs/mends-1_grt.png) and its report excerpts (runs/mends-1_excerpts.txt), runs/eco-probe-1.rst the ECO route probe of the fresh global route, and runs/eco-probe-2.rst the probe of a route that holds the untouched wires; runs/full-14.rst is the release run, with its sign-off excerpt (runs/full-14_signoff.txt), worst paths and slew violators (runs/full-14_paths.txt), congestion, swap rounds and probes (runs/full-14_excerpts.txt), utilization (runs/full-14_utilization.txt), clock figures (runs/full-14_clock_figures.txt) and the final picture (runs/full-14_final.png). runs/full-13.rst, full-12, full-10, full-9, full-7 and full-4 hold the earlier passes.

## Tools

`signoff` (the project's sign-off, installed in /opt/signoff; only a `signoff run` that ends in SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 (NumPy for scripts/layer_rc_fit.py, outside CI), rumur for `make model`, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Release notes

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
