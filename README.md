# overhang-tte

`tte` is the PCIe-over-UniPro transport engine of the storage bridge chiplet, one of its two engines. It takes TLPs from the PCIe transaction layer on its north edge, orders them, cuts them into T-PDUs for 16 UniPro CPorts and stripes them over four forwarded-clock transmit lanes on its south edge. In the other direction it takes T-PDUs from four receive lanes, each on its own clock, reassembles the completions of its reads and hands TLPs back north. It is built flat in ASAP7 with `core_clk` at 1.1 GHz and eight SRAM macros.

![Placed tte](runs/place.png)

The block is **not signed off**. It has been taken through placement. Clock tree, routing, GDS and the full sign-off run have not been run on it yet.

## Targets and results

Bench figures come from commit 63f9080. Placement figures come from run place-3 in runs/, on the RTL of commit 8e24939 (before the tag-allocation fix of 97b4f31, which was not placed). "Not run" means that no run has measured the figure yet.

| Target (SS 0.63 V 100 C unless noted) | Limit | Measured | Run |
|---|---|---|---|
| Posted throughput, lane cycles per 64-byte write | 5.0 or less | 5.000 | bench `test=workload` |
| Completion throughput, lane cycles per 64-byte completion | 5.0 or less | 5.000 | bench `test=workload` |
| Posted latency, ingress register to header at the lane pins | 9 cycles or less | 8 cycles (bench assertion) | every bench run |
| Mutants caught, all / control | 85% / 70% | 26 of 30 (86.7%) / 18 of 20 (90%) | `signoff --only mutants` |
| Setup slack at placement, `core_clk`, func, 5% OCV, 30 ps uncertainty | 0 (issue target: -45 ps at placement) | -74.5 ps (TNS -12,729 ps), hold -9.6 ps with ideal clocks | runs/place-3.rst |
| `core_clk` insertion delay / skew | 350 / 80 ps | not run | |
| TX data and valid against `tx_lclkN` at the pins, SS and FF | within 25 ps | not run (needs the clock tree) | |
| `tx_lclk0-3` spread / root to lane pin | 60 / 480 ps | not run | |
| RX capture: insertion delay / skew of each `rx_lclkN` | 150 / 25 ps | not run | |
| PCIe port budgets / ring port budgets | 410 ps / 2.0 ns | in the SDC, held by `signoff --early` | build/signoff-ci-early |
| Setup uncertainty 1.1 GHz / ring / scan, hold | 30 / 100 / 300, 8 ps | in the SDC, held by `signoff --early` | |
| SLVT share of cells | 28% or less | 10.2% of placed cells | runs/place-3.rst |
| Starting utilization, aspect | 53%, 3:2 | 53.0% at start (58.2% placed), core 258.0 x 172.0 um | runs/place-3.rst |
| Routing layers | M1 to M7 | M1 to M7 in the flow settings | |
| Static IR drop per rail | 3% | not run | |
| Placed instances | about 50,000 (estimate) | 135,354 placed, 131,884 synthesized | runs/place-3.rst |

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the Murphi models of the ordering rules (`make model`), the full RTL with the posted tracking depth set to 16, the testbench with its reference model, the constraints of both modes, the flow through placement, and the floorplan and scan check. All twelve bench runs pass on the RTL of commit 63f9080. They found three RTL faults on the way, each fixed in its own commit: a tag allocated twice (97b4f31), register writes that Yosys read as zero (5ac3099), and a far-end read passing a far-end write on `tlp_out` (63f9080). The mutant check on that commit catches 26 of 30 mutants (26 needed) and 18 of 20 in control logic (14 needed), and runs in CI.

Known weaknesses of the bench, from the mutants that survive: two cannot show at the ports in functional mode (the second stage of lane 3's reset synchronizer, and the test input of a receive clock mux), and four need tests that have not been found yet (the count of earlier writes that a read waits for, two in the age matrix, and the alignment-due flag that holds back picks).

Open, each with its reason in signoff/pending:

- The multicycle paths of the transmit lane window (constraints/tte.sdc) carry a written reason, but the proof or bench assertion that sign-off asks for has not been written.
- The design is far larger than the estimate. The first synthesis gave 130,506 cells at the lowest accepted tracking depth, against about 50,000 planned. Most of it is state that the plan asks for: 256 tags with per-tag state in flops, the 24-beat receive request queue, and the tracking, read and completion queues.
- Placement timing misses the -45 ps goal: core_clk ends at -74.5 ps at SS. The remaining paths are logic depth in the RTL (the egress advance behind `tlp_out_ready`, the 256-way tag decodes, the grant-to-credit path), and runs/place-3.rst names the pipelining that would remove each.
- The clock tree, routing, the lane window, IR drop, DRC and LVS have not been run on the full design. Coverage is not yet part of CI.
- Eight `tlp_in_hdr` bits drive nothing (10, 11, 14 to 17, 96 and 97). Sign-off's structure check will need them listed with their reason.
- The locked limits set `cells = 100000`, twice the specification's 50,000, so sign-off's size check allows 150,000 synthesized cells. The locked uncertainty of `tx_lclk0-3` is 8 ps on both sides, where the specification states 30 ps setup on every 1.1 GHz clock. The plan derives why the window is a same-edge check, but both items are listed as pending until the specification and the limits agree.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/tte.toml --only lock,design,bench,mutants,coverage`, the flow through placement and legalization with the floorplan and scan check (and the check's own failing case), and `signoff run --early` on the placed database.

Other targets: `make synth`, `make place` (with setup repair), `make model` (Murphi models, needs the Debian package rumur), `make bench`, `make picture`.

Tools the project needs: `signoff` (the project's sign-off, installed in /opt/signoff), Yosys with read_slang, OpenROAD, Verilator, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only a `signoff run` that ends in SIGNOFF PASS signs the block off.

The block is flat, so no separate flat-timing script is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the macros' behavioural models |
| tb/ | testbench, reference model, far-end and host models |
| model/ | Murphi models |
| constraints/ | SDC: tte.sdc by clock and interface, tte_func.sdc and tte_shift.sdc by mode |
| flow/ | Tcl flow, one file per stage |
| scripts/ | floorplan and scan check |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | plan, interface, models, review table, integration notes |
| runs/ | run table and run records |
| tests/cases/ | inputs that the project's own checks must fail on |
