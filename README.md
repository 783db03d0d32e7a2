# overhang-tte

`tte` is the PCIe-over-UniPro transport engine of the storage bridge chiplet, one of its two engines. It takes TLPs from the PCIe transaction layer on its north edge, orders them, cuts them into T-PDUs for 16 UniPro CPorts and stripes them over four forwarded-clock transmit lanes on its south edge. In the other direction it takes T-PDUs from four receive lanes, each on its own clock, reassembles the completions of its reads and hands TLPs back north. It is built flat in ASAP7 with `core_clk` at 1.1 GHz and eight SRAM macros.

![tte routed, after fill, full pass 4](runs/route.png)

The picture shows the routed block after fill, from full pass 4 (runs/full-4.rst), with the supply nets hidden; the long nets over the tag table now run on M6 and M7. runs/cts.png is full pass 2 after its clock trees, and runs/place.png is placement 6.

The block is **not signed off**. The RTL is frozen at commit 6dc18bb. Full pass 4, on the frozen RTL with the flow of commit 3f352f2, was rebuilt from synthesis in an empty build folder at 8 threads, went through every stage to the GDS, and `make signoff` ran on it: **SIGNOFF FAIL**, with 24 checks passed and drc, slack, clocks and electrical failed. drc and clocks failed only on pending rows of full pass 3 that nothing fails under any more (the M5.W.3 markers and core_clk port skew); those rows are now removed, and sign-off has not been run again with the new pending list (runs/full-4.rst, runs/full-4_signoff.txt, runs/signoff.csv). Full pass 3 (runs/full-3.rst) is the pass before.

## Targets and results

Bench figures come from commit 6dc18bb (the same-edge check of the lanes from 2bd9752). Layout figures come from full pass 4 (runs/full-4.rst: flow of 3f352f2 on the RTL of 6dc18bb, `make signoff` at 8 threads), measured by `signoff run` on the extracted layout unless noted; the clock, lane and utilization figures come from the project's own checks on the same 6_final. The figures are those of the records committed in c9e484c and 625c9a7; the commits after 3f352f2 change records and docs only, not the flow.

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
| `core_clk` insertion delay / skew | 350 / 80 ps | 354.2 / 50.5 ps | full-4, `make clock-figures` |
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

Die 266.38 x 179.01 um (47,685 um2), core 262.06 x 174.69 um (45,780 um2).

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the Murphi models of the ordering rules (`make model`), the full RTL with the posted tracking depth set to 16, the testbench with its reference model, coverage, the constraints of both modes, and the flow from synthesis to the GDS. All twelve bench runs pass on the frozen RTL, and on the routed block sign-off's bench, coverage, mutants, equiv, gatesim, lvs, crossings, power, ir, routing and sdc checks pass. CI runs the bench, coverage and mutant checks through `signoff --only`. Since commit 2bd9752 the lane window's multicycle paths stand on the bench's same-edge check, which CI also sees fail on a turned lane bit (`make test-lane-edge`).

Records of what was seen: runs/runs.csv lists every run; runs/full-4.rst is the latest, with runs/route.png, runs/full-4_route.txt (congestion, hold repair at global route, worst endpoints, detailed routing, the ECO's rounds), runs/full-4_signoff.txt (every check's line and every failing item), runs/full-4_paths.txt (worst setup paths at SS), runs/full-4_utilization.txt, runs/full-4_clock_figures.txt and runs/full-4_lane_report.txt. The rows full-4a to full-4 of runs/runs.csv are the tree tries, the ECO probe, global route, the ECO and the sign-off run of full pass 4, and probe-ra2 the probe that took slew repair out of global routing; runs/full-3.rst and its excerpts hold the pass before. runs/signoff.csv holds the figures that `signoff run --record` wrote.

RTL freeze: the RTL is frozen at commit 6dc18bb. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

Known weaknesses of the bench, from the mutants that survive: two cannot show at the ports in functional mode (the second stage of lane 3's reset synchronizer, and the test input of a receive clock mux), and two change no figure that the specification bounds (the count of earlier writes that a read waits for, which only delays a later piece of a read, and the alignment-due flag stuck at 1, which only slows back-to-back one-beat T-PDUs).

Open, each with its figure and reason in signoff/pending:

- Setup misses by 137.8 ps at SS on the extracted layout (254 of 47,280 endpoints); TT and FF pass. The worst paths are in the tag table, where BUFx2 and NOR2x1 cells drive 25 to 40 fF of wiring at 220 to 240 ps of slew; the threshold-voltage ECO took setup from -323.4 ps and cannot size cells. The first fix: size those drivers up and buffer the nets after the tree with a fanout and slew margin, or a sizing ECO on the routed database with an incremental reroute.
- The TX lane outputs miss the window by up to 19.0 ps at SS and 6.4 ps at FF: a lane's pins spread over 42.5 to 71.4 ps at SS, against a window of 50 ps less the derates on each side. scan_out[15] misses shift-mode hold by 7.9 ps at FF.
- Clocks, from the extracted layout at SS: core_clk insertion delay 354.2 ps against 350, and rx_lclk1 insertion delay 160.4 ps against 150.
- 3,675 slew misses at SS (worst 0.88 ns on the scan enables of lane 3's launch flops) and 9 load misses. Slew is repaired after the tree against placement estimates, and not again after routing.
- `make test-clock-figures` fails the faulty constraints but no longer names its tx_lclk3 item on the full pass 4 layout.
- Antennas: the kit's technology LEF carries no antenna rules and the platform has no diode cell, so the flow runs no antenna repair and `signoff` reads antenna as not applicable; no own check stands in.

The design is far larger than the first estimate of about 50,000 placed instances: 138,388 cells at synthesis and 155,977 standard cells at the end of full pass 4. Most of it is state that the plan asks for (256 tags with per-tag state in flops, the 24-beat receive request queue, and the tracking, read and completion queues), so the plan's planned size is now the measured one, and the locked ceiling of 100,000 cells (150,000 synthesized under sign-off's size ratio) bounds closure. The locked 8 ps uncertainty on both sides of `tx_lclk0-3` is the specification's own figure for the same-edge window (plan, "Setup and hold uncertainty").

Closed in full pass 4, against full pass 3: DRC (the M5.W.3 markers at the pins), hold in every mode and corner (shift FF was -73.9 ps), setup at TT and FF, the tx_lclk spread and root-to-pin figures, core_clk skew, core_clk port register skew (21.6 ps at SS against 45.45; 114.7 in full-3), the threshold-voltage ECO in the chain to the GDS, and check-floorplan at the pinned 8 threads.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/tte.toml --only lock,design,bench,mutants,coverage`, the flow through placement and legalization with the floorplan and scan check (and the check's own failing case), and `signoff run --early` on the placed database.

`make signoff` builds the block from a clean checkout to GDS and the hand-off views (`make handoff`: GDS, LEF, netlist, SPEF, Liberty at SS and FF, and the SDC of both modes), runs every check of `signoff run signoff/tte.toml`, and then the project's own checks (`make own-checks`). It takes hours. `SIGNOFF_FLAGS=--record` writes runs/signoff.csv. The flow stages are also targets of their own: `make synth`, `place` (with setup repair), `cts` (tree, lane window, then by mode: slew, load and wire-length repair, setup and hold repair in functional mode; delay buffers on scan_clk's branch to each receive lane and hold repair in shift mode), `route` (resistance-aware global route, functional hold repair, detailed route), `eco` (extraction of the routed layout and the threshold-voltage ECO against it, flow/eco.tcl), `finish` (fill, GDS, extraction), each from the one before. Each saves its database in build/tte/.

The project's own checks cover what `signoff` does not measure. Each fails on a miss and on anything it cannot read, and each has a target that runs it on a faulty input from tests/cases/ and expects it to fail (`make test-NAME`).

| Target | What it checks |
|---|---|
| `check-floorplan` | utilization, keep-outs, macro orientation and channels, pin sides and order, scan chains and routing layers of the placed design against the plan |
| `scan-shift` | shifts a pseudo-random pattern through all 16 chains of the gate netlist in Icarus and compares it at `scan_out`, taking each chain's length and inversion from the netlist |
| `xcheck` | four-state Icarus run of the synthesized netlist: no control output is unknown after each reset at its minimum length |
| `clock-figures` | `core_clk` insertion delay and skew, `tx_lclk` spread and root to lane pin, `rx_lclk` insertion delay and skew, at SS from the extracted layout |
| `cell-mix` | starting and final utilization, SLVT share of the standard cells |
| `lane-report` | each TX lane's data-to-clock offsets and each RX lane's capture slack at SS and FF, the report that the PHY team sets its deskew range from |

Other targets: `make model` (Murphi models, needs the Debian package rumur), `make bench`, `make coverage`, `make picture`.

Tools the project needs: `signoff` (the project's sign-off, installed in /opt/signoff), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only a `signoff run` that ends in SIGNOFF PASS signs the block off.

The block is flat, so no separate flat-timing script is needed.

`make test-lane-edge` runs the bench with one lane bit turned between two forwarded-clock edges and expects the far end's same-edge check to fail; that check is the bench assertion under the lane window's multicycle paths. CI runs it after the bench.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the macros' behavioural models |
| tb/ | testbench, reference model, far-end and host models |
| model/ | Murphi models |
| constraints/ | SDC: tte.sdc by clock and interface, tte_func.sdc and tte_shift.sdc by mode |
| flow/ | Tcl flow, one file per stage |
| scripts/ | the project's own checks |
| mk/ | make targets of the own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | plan, interface, models, review table, integration notes |
| runs/ | run table and run records |
| tests/cases/ | inputs that the project's own checks must fail on |
