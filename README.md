# overhang-tte

`tte` is the PCIe-over-UniPro transport engine of the storage bridge chiplet, one of its two engines. It takes TLPs from the PCIe transaction layer on its north edge, orders them, cuts them into T-PDUs for 16 UniPro CPorts and stripes them over four forwarded-clock transmit lanes on its south edge. In the other direction it takes T-PDUs from four receive lanes, each on its own clock, reassembles the completions of its reads and hands TLPs back north. It is built flat in ASAP7 with `core_clk` at 1.1 GHz and eight SRAM macros.

![tte after the clock trees and hold repair of full pass 2](runs/cts.png)

The picture shows full pass 2 after its clock trees and hold repair (runs/full-2.rst), on the frozen RTL with the tag table stacked beside reassembly bank 0 (runs/place-7.rst). runs/place.png is placement 6, with the tag table back to back.

The block is **not signed off**. The RTL is frozen at commit 6dc18bb, and its placement meets the timing goal set for placement. Full pass 2, on the frozen RTL with the flow of commit 4a1aa56, went through scan, the clock trees, the lane window stage and hold repair in both modes, and reached global routing with 210 overflowed edges; the routing stage then failed in its incremental global route after hold repair (GRT-0116), so there is no GDS yet and `make signoff` has not been run (runs/full-2.rst).

## Targets and results

Bench figures come from commit 6dc18bb (the same-edge check of the lanes from 2bd9752). Placement figures come from runs place-5 and place-7 (runs/place-5.rst and runs/place-7.rst, RTL of 6dc18bb, place-7 with the floorplan of 2bd9752). Clock and lane figures come from full pass 2 (runs/full-2.rst, flow of 4a1aa56 on the RTL of 6dc18bb), timed on 4_cts.odb at SS with placement parasitics, since nothing was extracted. "Not run" means that no run has measured the figure yet.

| Target (SS 0.63 V 100 C unless noted) | Limit | Measured | Run |
|---|---|---|---|
| Posted throughput, lane cycles per 64-byte write | 5.0 or less | 5.000 | bench `test=workload` |
| Completion throughput, lane cycles per 64-byte completion | 5.0 or less | 5.000 | bench `test=workload` |
| Posted latency, ingress register to header at the lane pins | 9 cycles or less | 8 cycles (bench assertion) | every bench run |
| Line and branch coverage | 90% / 90% | 100% / 100%, three exclusions with reasons | `make coverage` |
| Mutants caught, all / control | 85% / 70% | 27 of 30 / 19 of 20 | `signoff --only mutants` |
| Setup slack at placement, `core_clk`, func, 5% OCV, 30 ps uncertainty | goal -45 ps at placement | -8.2 ps (TNS -90.8 ps), hold -7.9 ps with ideal clocks; +9.3 ps after the tree and setup repair, -200.9 ps read with global-route parasitics | place-7, full-2 |
| `core_clk` insertion delay / skew | 350 / 80 ps | 406.4 / 97.1 ps (the lane launch flops are the latest sinks) | full-2, `make clock-figures` |
| TX data and valid against `tx_lclkN` at the pins, SS and FF | within 25 ps | every lane misses: window slack -1.9 to -18.7 ps at SS, -0.5 to -6.6 ps at FF | full-2, `make lane-report` |
| RX capture slack, hold / setup, SS and FF | not negative | 16.9 to 72.1 / 352.8 to 438.5 ps, every lane passes | full-2, `make lane-report` |
| `tx_lclk0-3` spread / root to lane pin | 60 / 480 ps | 58.7 / 452.2 to 510.9 ps (lanes 2 and 3 miss) | full-2, `make clock-figures` |
| RX: insertion delay / skew of each `rx_lclkN` | 150 / 25 ps | 138.1 to 171.2 (rx_lclk1 misses) / 2.4 to 4.6 ps | full-2, `make clock-figures` |
| PCIe port budgets / ring port budgets | 410 ps / 2.0 ns | in the SDC, held by `signoff --early` | CI |
| Setup uncertainty 1.1 GHz / ring / scan, hold | 30 / 100 / 300, 8 ps | in the SDC, held by `signoff --early` | CI |
| SLVT share of cells | 28% or less | 10.7% after synthesis (place-5), 13.27% after the SLVT tree and hold repair | full-1, `make cell-mix` |
| Starting utilization, aspect | 53%, 3:2 | 52.92% at start, core of 45,070 um2 in 3:2 | full-1, `make cell-mix` |
| Routing layers | M1 to M7 | M1 to M7 in the flow settings | |
| Global routing overflow | none before detailed routing | 112 edges after placement, 210 after the tree and hold repair, with five extra iterations (5,430 at placement with the tag table back to back) | place-7, full-2 |
| Static IR drop per rail | 3% | not run (no routed layout) | |
| Placed instances | about 50,000 (estimate) | 142,241 placed, 138,388 synthesized | place-5 |

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the Murphi models of the ordering rules (`make model`), the full RTL with the posted tracking depth set to 16, the testbench with its reference model, coverage, the constraints of both modes, and the flow through placement with the floorplan and scan check. Placement meets its timing goal since the pipelining of runs/place-4.rst and runs/place-5.rst. All twelve bench runs pass on the frozen RTL, the mutant check passes, and coverage reaches every line and branch that an input can reach. CI runs all of these. Since commit 2bd9752 the lane window's multicycle paths stand on the bench's same-edge check, which CI also sees fail on a turned lane bit (`make test-lane-edge`). The flow now also runs from placement through the clock trees, the lane window stage and hold repair in both modes to global routing (full pass 2, commits 2bd9752 to 4a1aa56); detailed routing onward is open.

Records of what was seen: runs/runs.csv lists every run; runs/place-7.rst and runs/full-2.rst are the latest, with the picture runs/cts.png (full pass 2 after hold repair) and the excerpts runs/full-2_clock_figures.txt, runs/full-2_lane_report.txt and runs/full-2_route.txt (congestion table and repair). runs/place.png, runs/place_paths.txt and runs/place_utilization.txt are from placement 6. The README's figures come from commit d2b351e's records, that is the flow of 4a1aa56 on the RTL of 6dc18bb.

RTL freeze: the RTL is frozen at commit 6dc18bb. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

Known weaknesses of the bench, from the mutants that survive: two cannot show at the ports in functional mode (the second stage of lane 3's reset synchronizer, and the test input of a receive clock mux), and two change no figure that the specification bounds (the count of earlier writes that a read waits for, which only delays a later piece of a read, and the alignment-due flag stuck at 1, which only slows back-to-back one-beat T-PDUs).

Open, each with its reason in signoff/pending:

- Full pass 2 (runs/full-2.rst) reached global routing with 210 overflowed edges, but the routing stage failed in the incremental global route after hold repair (GRT-0116), since that call has no -allow_congestion. Detailed routing, the GDS, extraction, every timing check with parasitics, power, IR drop, DRC, LVS and the netlist checks of sign-off have not run on a final layout. With global-route parasitics setup read -200.9 ps over 1,997 endpoints, against +9.3 ps with placement parasitics after the tree.
- The clock tree misses its insertion delay (406.4 ps) and skew (97.1 ps) because the lane leaf buffers are fed from tree nets far from the pins; lanes 2 and 3 miss the 480 ps from root to pin, and rx_lclk1 misses 150 ps by 21 ps. The lane window misses by up to 18.7 ps at SS and 6.6 ps at FF, from the spread between a lane's pins.
- The design is far larger than the estimate: 142,241 placed instances at the lowest accepted tracking depth, against about 50,000 planned. Most of it is state that the plan asks for: 256 tags with per-tag state in flops, the 24-beat receive request queue, and the tracking, read and completion queues.
- The locked limits set `cells = 100000`, twice the specification's 50,000, so sign-off's size check allows 150,000 synthesized cells. The locked uncertainty of `tx_lclk0-3` is 8 ps on both sides, where the specification states 30 ps setup on every 1.1 GHz clock. The plan derives why the window is a same-edge check, but both items are listed as pending until the specification and the limits agree.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/tte.toml --only lock,design,bench,mutants,coverage`, the flow through placement and legalization with the floorplan and scan check (and the check's own failing case), and `signoff run --early` on the placed database.

`make signoff` builds the block from a clean checkout to GDS and the hand-off views (`make handoff`: GDS, LEF, netlist, SPEF, Liberty at SS and FF, and the SDC of both modes), runs every check of `signoff run signoff/tte.toml`, and then the project's own checks (`make own-checks`). It takes hours. `SIGNOFF_FLAGS=--record` writes runs/signoff.csv. The flow stages are also targets of their own: `make synth`, `place` (with setup repair), `cts` (tree, lane window, hold repair by mode), `route`, `finish`. Each saves its database in build/tte/.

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
