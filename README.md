# overhang-tte

`tte` is the PCIe-over-UniPro transport engine of the storage bridge chiplet. It takes TLPs from the PCIe transaction layer on its north edge, orders them, cuts them into T-PDUs for 16 UniPro CPorts and stripes them over four forwarded-clock transmit lanes on its south edge. In the other direction it takes T-PDUs from four receive lanes, each on its own clock, reassembles the completions of its reads and hands TLPs back north. It is built flat in ASAP7 with `core_clk` at 1.1 GHz, eight SRAM macros, and two modes, `func` and `shift`.

<img src="runs/full-19_final.png" alt="tte final layout, full pass 19" width="420">

**The block is not signed off.** Full pass 19 (runs/full-19.rst) lays out the RTL with every link reset mend, commit a297838 (review rows N7 to N10: the settle cycle, the retry and the 16-bit session number), with the flow of commit 95047dd from an empty build folder, in release 1.0's 266.382 x 179.010 um die. `signoff run -j 10 --record` on commit 7a8ade8 ended in **SIGNOFF FAIL**: 25 checks passed, and routing (one M3 corner-spacing marker that the router does not judge), slack (setup -78.8 ps at SS, and hold -7.6 ps in functional mode and -9.0 ps in scan shift at FF on `tlp_in_data` input paths) and electrical (slew at SS, TT and FF) failed; the hold, FF slew and routing items were not on the pending list when it ran, and signoff/pending now lists them. Of the own checks, `clock-figures` fails on `rx_lclk0` (169.0 ps of insertion delay and 32.5 ps of skew), where full pass 17 met every clock figure and hold in both modes. Full pass 17 (runs/full-17.rst, SIGNOFF OPEN on commit f1ffcfb) is the last layout whose failures were all on the pending list, and it is of the RTL before the three link reset mends. Figures of the RTL (bench, coverage, mutants) come from CI run ci-23 on commit 06642ff. Release 1.0 (tag v1.0, commit c232fa2, the frozen RTL) stays the last release.

## Targets and results

The bench, coverage and mutant figures are from CI run ci-23 (`signoff run --only lock,design,bench,mutants,coverage` inside `make ci`) on commit 06642ff, the current RTL and testbench. Every other figure is full pass 19's, of the current RTL (sign-off on the extracted final layout and the project's own checks on the same database, runs `full-19-*` in runs/runs.csv), with full pass 17's in parentheses where it differs.

| Target (SS 0.63 V 100 C unless noted) | Limit | Measured | Source |
|---|---|---|---|
| Posted / completion throughput, lane cycles per 64 bytes | 5.0 or less | 5.000 / 5.000 | signoff bench, `test=workload` |
| Posted latency, ingress register to header at the lane pins | 9 cycles or less | 8 cycles | bench assertion, every run |
| Line and branch coverage; mutants caught, all / control | 90% / 90%; 85% / 70% | 99.847% / 99.633%, three exclusions with reasons; 26 of 30 / 18 of 20 | signoff coverage, mutants |
| Setup slack, `core_clk`, func | 0 or more | **-78.8 ps at SS** (45 of 48,173 endpoints, 1.35 ns in all); TT and FF pass (-50.3 ps on 33) | signoff slack |
| Hold slack, func / shift | 0 or more | **-7.6 ps (func) and -9.0 ps (shift) at FF** on 5 and 9 endpoints, input paths from `tlp_in_data` into the ingress skid register; SS and TT pass (full pass 17 passed in both modes at every corner) | signoff slack |
| TX data and valid against `tx_lclkN` at the pins, SS and FF | within 25 ps | every lane meets it: 1.0 to 2.8 ps of slack at SS (lanes 1 and 3 hold 1.0 ps) | signoff slack, `make lane-report` |
| `core_clk` insertion delay / skew | 350 / 80 ps | 337.8 / 60.4 ps (322.5 / 52.0) | `make clock-figures` |
| `tx_lclk0-3` spread / root to lane pin | 60 / 480 ps | 12.7 / 379.4 to 392.2 ps | `make clock-figures` |
| RX insertion delay / skew of each `rx_lclkN` | 150 / 25 ps | **rx_lclk0 169.0 / 32.5 ps** (134.5 / 10.0); 120.6 to 137.1 ps and 4.7 to 5.2 ps on the others | `make clock-figures` |
| RX capture slack, hold / setup, SS | not negative | 183.4 to 241.4 / 135.7 to 179.3 ps | `make lane-report` |
| `core_clk` port register skew | 45.45 ps | 23.8 ps at SS, 19.3 at TT and 17.6 at FF from the mean arrival; 0 of 1,218 port registers over | signoff clocks |
| Slew / load | Liberty limits | **slew: 143 pins at SS, 60 at TT, 57 at FF** (worst 632.2 ps; 113, 11 and none); no load miss | signoff electrical |
| Routing, LVS, parasitics, DRC | clean, every net | **one M3 corner-spacing marker** (clock leaf net and net4693); no open or short of 164,320 signal nets, parasitics on every loaded net, the GDS equal to the database; the DRC deck (98 of 486 windows) judged no marker | signoff routing, lvs, parasitics, drc |
| Equivalence, gate simulation, crossings | clean | pass (gatesim 24 of 24) | signoff |
| Static IR drop per rail | 3% | 1.01% (7.06 mV) on VSS, 1.05% (7.38 mV) on VDD | signoff ir |
| Power, the workload (TT) | none set | 141.5 mW (estimate: the macros' power is their Liberty's) | signoff power |
| PCIe / ring port budgets | 410 ps / 2.0 ns | in the SDC; sdc (pass, 28 items) and constrained (pass, 19 items) | signoff sdc, constrained |
| SLVT share of cells | 28% or less | 21.95% of 165,313 cells (14.57%) | `make cell-mix` |
| Starting utilization, aspect | 53%, 3:2 | 53.16%, core 264.222 x 176.850 um (ratio 1.494); 63.22% final (fill and decap left out) | `make cell-mix` |
| Die area | 47,700 um2 or less | 266.382 x 179.010 um, 47,685 um2 | signoff goals |
| Placed instances | about 50,000 (first estimate) | 165,313 standard cells at the end, 144,274 synthesized; the plan takes that measured size ("Area and outline") | signoff size, `make synth` |

## Build, test and hand-off

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,mutants,coverage`, the bench's lane-edge fault case, the link-reset session fault cases (`make test-session`, the one-bit session of commit 8638448, and `make test-session-skip`, three false skips of the session number), the lane pointer check (`make lane-pointer`, a lane reset inside the setup and hold window of the edge that writes the lane FIFO, on the lane's netlist with timed flops) with its faulty case, the two-engine test (`make pair`) with its faulty case, the flow to the legalized placement with the floorplan check and its fault case, and `signoff run --early` on that placement (19.4 minutes on 3 cores in run ci-23, beside full pass 19's ECO stages) |
| `make pair` | Two engines back to back through resets of either end (tb/tte_pair_tb.sv): clocks on an absolute time grid up to 300 ppm apart, lane skew up to 3 lane cycles each way, power-up, core, lane and register resets alone and together, posted writes both ways; both links must come up within the bound derived in the testbench, every retry start is checked for its time and cause, and every start for the session number after its engine's last. Seeds 1 to 20 in 5 min 43 s with the build on 2 jobs; `make test-pair` expects it to fail on the link control without the retry |
| `make signoff` | The block from a clean checkout to the GDS and the hand-off views, then `signoff run signoff/tte.toml` and the project's own checks; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv. About 5.7 hours to the GDS on 12 cores (full pass 16), and 12 minutes more for the receive clock ECO (full pass 17), and an hour for sign-off |
| `make handoff` | GDS, LEF, netlist, SPEF, the SDC of both modes and the SS and FF timing models (late and early), in build/tte/handoff |
| `make lane-report-doc LANE_RUN=... LANE_COMMIT=...` | doc/lane_report.rst from the extracted layout at SS and FF |
| `make model` | the Murphi models (rumur) in three configurations, 7 min 44 s on 2 threads; `make -C model counterexamples` (6 min 1 s) expects each decision's variant to fail |

The flow runs at a pinned 8 threads, and detailed routing at a pinned 12 (`THREADS`, `ROUTE_THREADS`). Each stage saves its database in build/tte/ and is a make target: `synth`, `floorplan`, `pdn`, `legalize`, `place`, `cts` (trees, lane stacks, repair in both modes), `route`, `eco` (extraction, ECO in both modes, the receive clock ECO, the whole block routed again, threshold swaps) and `finish` (fill, GDS, extraction). doc/plan.rst describes each stage.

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

In full pass 19, check-floorplan, scan-shift, xcheck, cell-mix and lane-report passed and clock-figures failed on `rx_lclk0`; model-check was stopped before it finished and has no result (in full pass 17 every own check passed, model-check within 6 ps at SS and FF). The bench's known weaknesses, from the six mutants that survive (run records Mends 1 and Mends 2): three cannot show at the ports in functional mode (the second stage of lane 3's reset synchronizer, a lane write pointer clear inside the core's flush, and the scan clock mux), two change no figure that the specification bounds (the count of earlier writes that a read waits for, and the segmenter's every-other-cycle pick promise), and one (a tag's age reset value) is equivalent by inspection but not proved. The defect test of a T-PDU between a link reset's alignment beat and its link-reset T-PDU hits its window in 2 of 15 attempts, and one deep-deskew test uses alignment beats closer together than a far end of this kind sends them. The bench's clock generators round each half period to 1 ps, so `core_clk` runs at 910 ps and the receive lane clocks at 908 ps, about 2,200 ppm apart where the requirements allow 300; the two-engine testbench and the answer probe put their clocks on an absolute time grid instead. The answer-time check pairs an answer with the far end's newest start of the same session, so it does not judge whether the session is right; the engine's least answer time (9.78 lane cycles in the probe) is only about 0.1 lane cycle above the 9.7 that it checks, and the link control before the settle-cycle mend fails it in `test=reset_core` and in the 16 crossed-start rounds of `test=reset_lane`, while a single crossed start at a favourable phase passes. The 9.25 lane cycles that the deskew needs, behind the Interface's 9.3, come from a probe outside the repository (a patch of the far-end model, runs link-reset-answer-probe and link-reset-answer-probe-2 in runs/runs.csv), which no committed test repeats. In the two-engine testbench the check against a retry start that should not have been sent has not been seen to fail, because no faulty link control that was tried sends one; the unknown-value check there is two-state (two random starting states must give the same outputs); the time to link up is read by polling STATUS, to within about 60 lane cycles; the lane skews change only across a core reset of the receiving engine; and the traffic is posted writes only. Its session check allows one skipped number after a core reset that cut a start, which no run has used; it makes no two restarts of one engine before its start leaves, and on the one-session-bit link control of commit 8638448 (variant `one_bit_session`, outside `make ci`) it fails every seed on the session check alone, without ever reaching a stale answer. In the single-engine bench only the retry rounds of `test=reset_lane` and `test=reset_core` make the engine retry (three retries in all, each 2,048 cycles after the lost start), so the check that runs in every run has met a retry only there; the far-end model never retries itself, so two retry starts that cross are tested only in `make pair`; and the retry signal is a continuous assignment, which line coverage does not count, so the evidence that it fires is the bench's own count. The link-reset session checks of the single-engine bench (each start carries its engine's last number plus one, and a credit init goes only after a far-end start, or the answer to the engine's newest start, has reached it since its last restart) have these limits. One skipped number is allowed after a core reset that cut a start, seen at the pins (the restart's alignment beat on the reset's first edge) or hidden (a start of the engine's own was due on that edge); for a lane reset the earliest edge of its start is taken as 11 cycles after the lane's reset pin rises, a measured figure with no margin that the Interface does not give, so a faster engine fails the check rather than passing it, and a skip can be allowed at a reset where the engine took none. The credit-init check places the engine's last restart up to 20 lane cycles early and counts T-PDUs that the engine's own lanes lost as received, and the check that no stale credit init is taken looks only at the first request after it. The three-start and core-reset rounds run on an idle link and give the same result on every seed, the engine's own count never wraps in any test (the far end's wraps from 0xFFF4), the two messages for a credit init with no justifying T-PDU have never been seen to fail, and `make test-session` needs commit 8638448 in the clone. The rounds that time out every tag before TIMEOUT is lowered lean on the engine's internals (nine free tags to take a read, lowest free tag first, four one-beat completions in the egress), and fail rather than pass if those change.

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the Murphi models, the RTL (mended after release 1.0, run records Mends 1 and Mends 2, with the review rows N1 to N6, and in the link reset by rows N7 to N10), the testbench with its reference model, coverage and mutants, the constraints of both modes, the flow from synthesis to the GDS, the hand-off views (written from full pass 19), the die area (held at release 1.0's outline), and, on full pass 19, the layout of the current RTL: IR drop, the port register skew, the transmit lane window, the `core_clk` and `tx_lclk` figures, LVS, DRC, gate simulation, equivalence, crossings, and the own checks check-floorplan, scan-shift, xcheck, cell-mix and lane-report. Open on full pass 19 and met on full pass 17 (the RTL before the three link reset mends): hold at FF in both modes, the `rx_lclk0` insertion delay and skew, slew at FF and a clean routing check. model-check was stopped on full pass 19 before it finished, so it has no result there.

The receive clock ECO (stage 5_3_eco_clock, runs/full-17.rst) mends three misses of full pass 16 at their causes ahead of the whole-block ECO route: it moves a register that the tree builder left on a branch net of `rx_lclk1` to a leaf (skew 28.9 to 4.2 ps), lets lane 0's input buffer drive its two branch buffers in place of a repeater and a top buffer in series (`rx_lclk0` insertion 162.1 to 134.5 ps), and lengthens the receive lanes' `scan_clk` delay chains on the write pointers' paths into their synchronizers (shift hold at FF from -20.6 ps to a pass). The whole-block reroute after the ECO then took setup from the first route's figures to -60.6 ps, and the swap stage to -50.3 ps, 10.6 ps worse than full pass 16; the worst path now runs from the tags' `release_group[0]` through four BUFx3 fan-out stages into `release_timed_out` (runs/full-17_paths.txt). The reroute lays weak drivers' nets longer than the first route did (ECO route probe 1, runs/eco-probe-1.rst). ECO route probe 2 (runs/eco-probe-2.rst) held every untouched wire as a special net, and its variant that frees the nets next to the touched cells has not been run to the end; a partial route of the receive clock ECO's three nets with the stored pin access (scripts/eco_clock_route_probe.tcl) stopped in the router.

A reset of the core and all four receive lanes together after power-up clears the link reset's session number. If the far end is still answering this engine's last start and that start carried session 1, credit can then be exceeded once, as the Interface's "Resets" says. The message model leaves that reset out.

Open, each with its figure and cause in signoff/pending (earlier passes' figures are in their run records):

| Class | Figure (full pass 19 for the layout classes) | Cause and next step |
|---|---|---|
| Setup, `core_clk`, SS | -78.8 ps on 45 endpoints (full pass 17: -50.3 on 33) | The ECO repairs against the first route (+9.5 ps in full pass 19), and the whole-block reroute after it lays weak drivers' nets longer (-120.7 ps before the swap stage). The ECO margins of full passes 18 and 19 (40 ps of setup, 25% of slew) did not hold it. The worst path is a fan-out of buffer stages from the tags' `release_group[3]`. Next: the held-wire ECO route of probe 2 |
| Slew | 143 pins at SS, 60 at TT, 57 at FF (full pass 17: 113, 11, none) | The same reroute; the swap stage took 170 to 143 at SS |
| Hold at FF, func and shift | -7.6 ps on 5 endpoints and -9.0 ps on 9, input paths from `tlp_in_data` into the ingress skid register (full pass 17 passed) | The ECO held hold at +5.7 ps on the first route, and the reroute shortened these input paths; the flow has no hold repair after it. A threshold-swap probe (scripts/hold_swap_probe.tcl) crashed in OpenSTA. Next: a scripted hold stage on the rerouted database |
| `rx_lclk0` insertion and skew | 169.0 ps and 32.5 ps (full pass 17: 134.5 and 10.0) | The receive clock ECO found no register on a branch net and no trunk buffer to remove in this pass; the lane 0 tree was not read |
| Routing rule | one M3 corner-spacing marker between a `core_clk` leaf net and net4693 | The router's own check, clean after the ECO route, does not judge it. Next: both nets rerouted in a scripted ECO on the routed database |
| Lane stack review (row L1) | passes with 1.0 ps of hold at SS in lane 3 and 1.0 ps of setup in lane 1 (up to 3.0 ps elsewhere) and 5.8 ps at FF | The stack's margin at SS stays under 3 ps; a stack on one shared branch has not been tried |
| Layout of the current RTL | full pass 19 lays it out and ended in SIGNOFF FAIL (rows above) | The open layout classes above; full pass 17, whose failures were all on the pending list, is of the RTL before the three link reset mends |
| Link reset retry, far end holding its start back | not shown safe | With session numbers too, the message model finds credit exceeded once when a retry fires while the far end's start still waits to leave. The Interface bounds that wait to 1,000 lane cycles (gaps inside a TLP on `tlp_in` under 1,000 cycles), and the model checks the retry only when no link-reset T-PDU waits; a retry just after the far end's own restart is left out (doc/models.rst) |
| Stale credit init with a reset at each end (review row N11) | not checked against the design | With one reset at each engine, the message model finds credit exceeded: an engine takes a credit init that the far end sent before its own restart, because a start received since its own restart makes it acceptable, and sends a write that the far end's next grant does not count (doc/models.rst, "Findings for the specification"). Outside the configured model; whether the reset lengths and the time a start takes to leave allow it in the design has not been checked |
| Antennas | not applicable | The kit's LEF has no antenna rules and the platform no diode cell |

Records: runs/runs.csv lists every run and probe. runs/full-19.rst records full pass 19, the layout of the current RTL, with its stage-log excerpts and congestion table (runs/full-19_excerpts.txt), sign-off excerpt (runs/full-19_signoff.txt), worst paths and slew violators (runs/full-19_paths.txt), utilization (runs/full-19_utilization.txt), clock figures and lane report summary (runs/full-19_clock_figures.txt) and final picture (runs/full-19_final.png). runs/full-18.rst records full pass 18 up to its GDS, before any sign-off, with its stage-log excerpts (runs/full-18_excerpts.txt), worst paths (runs/full-18_paths.txt), utilization (runs/full-18_utilization.txt) and final picture (runs/full-18_final.png), and runs.csv the pass 18a that stopped when the retry changed the RTL. runs/full-17.rst is the record of the last finished layout, with its causes, ECO, route and swap rounds and sign-off excerpt (runs/full-17_signoff.txt), the stage logs' congestion, route and swap lines (runs/full-17_excerpts.txt), its worst paths and slew violators (runs/full-17_paths.txt), utilization (runs/full-17_utilization.txt), clock figures (runs/full-17_clock_figures.txt) and the final picture (runs/full-17_final.png). runs/full-16.rst holds full pass 16, on which it builds, with its own excerpts. runs/mends-2.rst holds the tag reuse mend, its tests and the Interface's two new limits; runs/mends-1.rst the earlier mends, their tests, the model runs and the review of the mends; runs/eco-probe-1.rst and runs/eco-probe-2.rst the ECO route probes. runs/full-15.rst (the mended RTL in a grown die, not released), runs/full-14.rst (release 1.0) and runs/full-13.rst, full-12, full-10, full-9, full-7 and full-4 hold the earlier passes. Probes outside the build and CI stay in scripts/ with the commit at which they ran: scripts/layer_rc_fit.py (dc543f9), scripts/layer_rc_probe.tcl (3215c37), scripts/eco_route_probe.tcl (23a92ee), scripts/eco_held_route_probe.tcl (495768e) scripts/eco_clock_route_probe.tcl (a809847, on full pass 16's build) scripts/final_paths.tcl (e2de5d7, on full pass 18's final database) and scripts/hold_swap_probe.tcl (4a3acd3, on full pass 19's final database, where it crashed in OpenSTA).

## Tools

`signoff` (the project's sign-off, installed in /opt/signoff; only a `signoff run` that ends in SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 (NumPy for scripts/layer_rc_fit.py, outside CI), rumur for `make model`, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Release notes

**Full pass 19, not signed off.** Full pass 19 is the flow of commit 95047dd from an empty build folder on the RTL of commit a297838, with `signoff run signoff/tte.toml -j 10 --record` on commit 7a8ade8: SIGNOFF FAIL, 25 checks passed, routing, slack and electrical failed (runs/full-19.rst). It is not tagged.

**Full pass 18, not signed off.** Full pass 18 is the flow of commit 51a05e1 from an empty build folder on the RTL of commit 3dbd5fa, and of commit 95047dd from the receive clock ECO on; it reached the GDS, and runs/full-18.rst gives its stage figures. No sign-off, hand-off or own check has run on it.

**Full pass 17, not released.** Full pass 17 is full pass 16 (the flow of commit 43a9aac from an empty build folder) up to its functional ECO, then the receive clock ECO and every stage after it on the flow of commit 546bc0e, with `signoff run signoff/tte.toml -j 10 --record` on commit f1ffcfb, which changed signoff/pending only. Verdict: SIGNOFF OPEN, 26 checks passed, slack and electrical open on the pending rows. It is not tagged, because it is not signed off and no `signoff run --release` has judged it. Its figures are in the tables above, and signoff/pending lists what is open. Full pass 16 (runs/full-16.rst) ended in SIGNOFF OPEN too, with shift hold and the receive clock figures also open.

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
