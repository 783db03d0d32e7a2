# overhang-tte

`tte` is the PCIe-over-UniPro transport engine of the storage bridge chiplet, one of its two engines. It takes TLPs from the PCIe transaction layer on its north edge, orders them, cuts them into T-PDUs for 16 UniPro CPorts and stripes them over four forwarded-clock transmit lanes on its south edge. In the other direction it takes T-PDUs from four receive lanes, each on its own clock, reassembles the completions of its reads and hands TLPs back north. It is built flat in ASAP7 with `core_clk` at 1.1 GHz and eight SRAM macros.

![tte routed, after fill, full pass 3](runs/route.png)

The picture shows the routed block after fill, from full pass 3 (runs/full-3.rst), with the supply nets hidden. runs/cts.png is full pass 2 after its clock trees, and runs/place.png is placement 6.

The block is **not signed off**. The RTL is frozen at commit 6dc18bb. Full pass 3, on the frozen RTL with the flow of commit 4f8381c, went through every stage to the GDS, and `make signoff` ran on it: **SIGNOFF FAIL**, with 24 checks passed and drc, slack, clocks and electrical failed (runs/full-3.rst, runs/full-3_signoff.txt, runs/signoff.csv).

## Targets and results

Bench figures come from commit 6dc18bb (the same-edge check of the lanes from 2bd9752). Layout figures come from full pass 3 (runs/full-3.rst: flow of 4f8381c on the RTL of 6dc18bb, `make signoff` at 14 threads), measured by `signoff run` on the extracted layout unless noted. The clock and lane figures come from `make clock-figures` and `make lane-report` on the same 6_final, run again after the fix of their annotation check (commit after 4f8381c). The README's figures come from the records of commit 5e42bb3, whose flow is that of 4f8381c; the pin width fix of bb02ba8 and the annotation fix of 5ac2707 came after the sign-off run.

| Target (SS 0.63 V 100 C unless noted) | Limit | Measured | Run |
|---|---|---|---|
| Posted throughput, lane cycles per 64-byte write | 5.0 or less | 5.000 | bench `test=workload`, signoff bench |
| Completion throughput, lane cycles per 64-byte completion | 5.0 or less | 5.000 | bench `test=workload`, signoff bench |
| Posted latency, ingress register to header at the lane pins | 9 cycles or less | 8 cycles (bench assertion) | every bench run |
| Line and branch coverage | 90% / 90% | signoff coverage passes, three exclusions with reasons | full-3 |
| Mutants caught, all / control | 85% / 70% | signoff mutants passes | full-3 |
| Setup slack, `core_clk`, func, SS / TT / FF | 0 or more | -613.9 / -296.7 / -109.3 ps; 2,871 of 47,280 endpoints miss at SS, 216.5 ns in all | full-3 |
| Hold slack, func / shift | 0 or more | func FF -9.7 ps; shift SS / TT / FF -34.9 / -58.2 / -73.9 ps | full-3 |
| `core_clk` port register skew | 45.45 ps | 114.7 ps at SS (lane 3's launch flops latest) | full-3 |
| `core_clk` insertion delay / skew | 350 / 80 ps | 508.4 / 169.9 ps (lane 3 launch flops latest) | full-3, `make clock-figures` |
| `tx_lclk0-3` spread / root to lane pin | 60 / 480 ps | 83.0 / 528.7 to 611.7 ps (every lane misses) | full-3, `make clock-figures` |
| RX: insertion delay / skew of each `rx_lclkN` | 150 / 25 ps | 134.4 to 176.8 (rx_lclk1 misses) / 3.6 to 6.3 ps | full-3, `make clock-figures` |
| TX data and valid against `tx_lclkN` at the pins, SS and FF | within 25 ps | output setup -23.4 ps and output hold -20.5 ps at SS, -1.0 and -7.5 ps at FF; lane report: every TX lane misses at SS (worst hold -20.5, setup -23.3 ps), lanes 0, 2 and 3 at FF (worst -7.5 ps); lane 1 passes at FF | full-3, signoff slack, `make lane-report` |
| RX capture slack, hold / setup, SS and FF | not negative | 13.0 to 76.7 / 258.1 to 437.1 ps, every lane passes | full-3, `make lane-report` |
| Slew / load | Liberty limits | 2,376 pins over the 320 ps slew limit at SS; 1 pin at 54.2 fF against 46.08 | full-3, signoff electrical |
| DRC | clean | 284 M5.W.3 markers at the south-edge pins in the 98 windows that ran; the rest of the deck clean | full-3, signoff drc |
| LVS, equivalence, gate simulation | clean | pass (gatesim 24 of 24) | full-3 |
| Static IR drop per rail | 3% | signoff ir passes | full-3 |
| Power, SS workload | none set | 140.47 mW | full-3 |
| Global routing overflow | none before detailed routing | 0, after 15 extra iterations | full-3 |
| Detailed routing violations | 0 | 0 (37 min at 14 threads) | full-3 |
| PCIe port budgets / ring port budgets | 410 ps / 2.0 ns | in the SDC; signoff sdc and constrained pass | full-3 |
| SLVT share of cells | 28% or less | 13.46% of 156,923 cells | full-3, `make cell-mix` |
| Starting utilization, aspect | 53%, 3:2 | 52.93% at start (61.85% final, fill and decap left out), core 262.06 x 174.69 um | full-3, `make cell-mix` |
| Routing layers | M2 to M7 | M2 to M7 | full-3, signoff routing |
| Placed instances | about 50,000 (estimate) | 156,923 standard cells at the end, 138,388 synthesized | full-3 |

Die 266.38 x 179.01 um (47,685 um2), core 262.06 x 174.69 um (45,780 um2).

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the Murphi models of the ordering rules (`make model`), the full RTL with the posted tracking depth set to 16, the testbench with its reference model, coverage, the constraints of both modes, and the flow from synthesis to the GDS. All twelve bench runs pass on the frozen RTL, and on the routed block sign-off's bench, coverage, mutants, equiv, gatesim, lvs, crossings, power, ir, routing and sdc checks pass. CI runs the bench, coverage and mutant checks through `signoff --only`. Since commit 2bd9752 the lane window's multicycle paths stand on the bench's same-edge check, which CI also sees fail on a turned lane bit (`make test-lane-edge`).

Records of what was seen: runs/runs.csv lists every run; runs/full-3.rst is the latest, with runs/route.png, runs/full-3_route.txt (congestion, repair at global route, worst endpoints, detailed routing), runs/full-3_signoff.txt (every check's line and every failing item), runs/full-3_paths.txt (worst setup paths at SS), runs/full-3_utilization.txt, runs/full-3_clock_figures.txt and runs/full-3_lane_report.txt. The routing tries and probes that decided the flow are rows full-3a to probe-ra of runs/runs.csv, described in runs/full-3.rst. runs/signoff.csv holds the figures that `signoff run --record` wrote.

RTL freeze: the RTL is frozen at commit 6dc18bb. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

Known weaknesses of the bench, from the mutants that survive: two cannot show at the ports in functional mode (the second stage of lane 3's reset synchronizer, and the test input of a receive clock mux), and two change no figure that the specification bounds (the count of earlier writes that a read waits for, which only delays a later piece of a read, and the alignment-due flag stuck at 1, which only slows back-to-back one-beat T-PDUs).

Open, each with its figure and reason in signoff/pending:

- Setup misses by 613.9 ps at SS on the extracted layout. The worst paths are long nets that global routing laid on the resistive lower layers, where one buffer stage takes about 220 ps. A probe with `global_route -resistance_aware` on the same tree read -104.8 ps before repair, against -414.2 ps with the stock layer assignment, and is the first change for the next routing run. The threshold-voltage ECO on the routed database crashed in the resizer, so it is not in the chain to the GDS.
- Hold misses by up to 73.9 ps in shift mode, and 9.7 ps in functional mode at FF. Hold was repaired at global route in functional mode only.
- Clocks, from the extracted layout at SS: core_clk insertion delay 508.4 ps and skew 169.9 ps (350 and 80), core_clk to the tx_lclk pins 528.7 to 611.7 ps (480) with a spread of 83.0 ps (60), and rx_lclk1 insertion delay 176.8 ps (150). The lane launch flops are clocked last, behind lane leaf buffers fed from tree nets far from the pins, so core_clk port register skew is 114.7 ps against 45.45 and the TX lane outputs miss the window by up to 23.4 ps at SS.
- 2,376 slew misses and one load miss remain after routing.
- DRC: the north and south pins were drawn at twice the M5 minimum width, which M5.W.3 forbids (284 markers in the windows that ran). The floorplan now draws pins at the minimum width (after full pass 3; it has not been routed yet).
- The flow has no antenna repair, and `signoff` has no antenna rules for the kit; no own check stands in yet.
- check-floorplan fails its thread-count item, since full pass 3 ran at 14 threads where the project pins 8.
- The design is far larger than the estimate: 156,923 standard cells at the end against about 50,000 planned. Most of it is state that the plan asks for: 256 tags with per-tag state in flops, the 24-beat receive request queue, and the tracking, read and completion queues.
- The locked limits set `cells = 100000`, twice the specification's 50,000, so sign-off's size check allows 150,000 synthesized cells. The locked uncertainty of `tx_lclk0-3` is 8 ps on both sides, where the specification states 30 ps setup on every 1.1 GHz clock. The plan derives why the window is a same-edge check, but both items are listed as pending until the specification and the limits agree.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/tte.toml --only lock,design,bench,mutants,coverage`, the flow through placement and legalization with the floorplan and scan check (and the check's own failing case), and `signoff run --early` on the placed database.

`make signoff` builds the block from a clean checkout to GDS and the hand-off views (`make handoff`: GDS, LEF, netlist, SPEF, Liberty at SS and FF, and the SDC of both modes), runs every check of `signoff run signoff/tte.toml`, and then the project's own checks (`make own-checks`). It takes hours. `SIGNOFF_FLAGS=--record` writes runs/signoff.csv. The flow stages are also targets of their own: `make synth`, `place` (with setup repair), `cts` (tree, lane window, hold repair by mode), `route` (global route with slew, load and hold repair, detailed route), `finish` (fill, GDS, extraction). `make eco` extracts the routed layout and runs the threshold-voltage ECO (flow/eco.tcl); it is not in the chain to the GDS, since it crashed on the routed database of full pass 3. Each saves its database in build/tte/.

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
