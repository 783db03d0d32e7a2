Full pass 3: routed to GDS, first full sign-off run
===================================================

Flow of commits d8fcba1 to 4f8381c on the frozen RTL (6dc18bb), from the tree and hold repair
of full pass 2 (4_cts.odb of runs/full-2.rst, build folder pass4, 14 threads). This is the first
pass to reach detailed routing, the GDS and `make signoff`.

Global routing (flow/route.tcl)
-------------------------------

Three routing runs were started from the same 4_cts.odb.

1. Stock limit of 50 extra congestion iterations, with -allow_congestion at both ends of the
   incremental route: overflow fell to 0 after 15 iterations (9 min; five iterations had left
   210 edges in full pass 2). Hold repair then went through (788 endpoints, -54.5 ps, 15
   buffers, stopped at -39.6 ps, RSZ-0064), but setup read -409.9 ps with global-route
   parasitics. The worst path showed why: a scan flop's output buffer and an inverter drove
   68 and 61 fF of tag-compare wiring at 289 and 813 ps of slew. The run was stopped in
   detailed routing, since its timing was far from met.
2. The same with repair_design at global route: it crashed in sta::max_fanout_violation_count
   (CheckFanouts, segmentation fault) before the repair. The fanout count was taken out.
3. Slew and load repair at global route (commit d8fcba1): slew violations 3,311 to 66, load
   violations 30 to 0, 1,539 buffers in 650 nets (+1.0%), setup -414.2 to -260.1 ps
   (TNS -94,703 ps after the repair; it was not printed before). Hold repair then found 802 endpoints and inserted 1,189
   buffers; after the incremental route setup read -419.7 ps (TNS -119,413 ps) and hold
   -6.8 ps. Detailed routing ran from this database.

The worst paths at global route (runs/full-3_route.txt) are long wires: on the receive
deskew paths a BUFx16f stage takes 220 ps for 15 fF, and on the tag lookup path (cpl_tag to
lookup_waiting) a chain of BUFx3 fans out to the 256 tag compares and ends in a 220 ps wire stage.
Global routing places these long nets on the resistive lower layers.

A probe on the same 4_cts.odb with `global_route -resistance_aware` (single thread, 22 min)
read setup -104.8 ps and TNS -7,280 ps before any repair, against -414.2 ps for the stock
layer assignment in run 3 at the same point. It was not used for this pass, which was already in
detailed routing; it is the first change for the next routing run.

Detailed routing
----------------

37 minutes on 14 threads, 82,398 violations after the first iteration and 0 at the end.
1,429,956 um of wire (M2 250,176, M3 440,433, M4 366,403, M5 184,760, M6 142,055, M7 46,126)
and 2,027,086 vias. No antenna repair ran in the flow.

Extraction and ECO (flow/extract.tcl, flow/eco.tcl)
----------------------------------------------------

OpenRCX extracted the routed database in 59 s. With that SPEF, in functional mode with both
corners loaded, setup read -613.9 ps (TNS -221,266.5 ps over 3,023 endpoints) and hold -9.7 ps.
The threshold-voltage ECO first stopped with RSZ-0089 (no wire resistance for the repair), and
with the layers' resistance set, its setup repair crashed at iteration 0 (segmentation fault in
grt::GlobalRouter::addDirtyNet, called from the resizer on a routed database). The ECO was taken
out of the chain to the GDS (commit 4f8381c), and 6_final was written from 5_route. On the placed
database, the same stage had swapped 195 cells and moved none (setup -49.9 to -21.6 ps, placement
parasitics).

Sign-off
--------

`make signoff SIGNOFF_FLAGS=--record THREADS=14` on the flow of commit 4f8381c: the GDS and
hand-off views, then `signoff run signoff/tte.toml -j 14 --record` (47 minutes), then the project's
own checks. Verdict: **SIGNOFF FAIL, not signed off**; 24 checks passed, and drc, slack, clocks
and electrical failed (runs/full-3_signoff.txt, runs/signoff.csv).

Passed: lock, size, placement, structure, grid, design, bench, equiv, coverage, gatesim (24 of
24), crossings, macros, mutants, lvs, rtl, parasitics, corners, power (140.47 mW), ir, exceptions,
constrained, sdc, routing and goals. Not applicable: frozen, rebuilt, antenna (the kit has no
antenna rules), levels, faults, record.

=====================  ===============================================================
Check                  Worst figure
=====================  ===============================================================
slack, setup           func SS -613.9 ps (2,871 of 47,280 endpoints, 216.5 ns in all),
                       TT -296.7 ps, FF -109.3 ps; cpl_tag to lookup_waiting
slack, hold            shift FF -73.9 ps (200 endpoints), shift TT -58.2, shift SS -34.9
                       (receive FIFO words to deskew beats); func FF -9.7 ps (37)
slack, lane outputs    output setup -23.4 ps, output hold -20.5 ps at SS
clocks, port_skew      core_clk 114.7 ps at SS against 45.45 (lane 3 launch flops latest)
electrical, slew       2,376 pins at SS, worst 1.069 ns against 0.32
electrical, load       1 pin, 54.2 fF against 46.08
drc, M5.W.3            284 markers, the south-edge pins on M5 at twice the minimum width
=====================  ===============================================================

Own checks in the same `make signoff`: scan-shift passed (16 chains, 3,980 shifts on the final
netlist), xcheck passed, cell-mix passed (start 52.93%, final 61.85% without fill and decap,
SLVT 13.46% of 156,923 cells). check-floorplan passed 94 of 95 items and failed
settings/thread_count, since the run used 14 threads where the project pins 8. clock-figures
and lane-report stopped with STA-0100 in their SPEF annotation check, which passed a port to
get_nets -of_objects; that was their first run on an extracted layout. The check was mended after
the run (scripts/clock_figures_session.tcl), and both were run again on the same 6_final:

clock-figures (runs/full-3_clock_figures.txt), SS, extracted: core_clk insertion delay 508.4 ps
and skew 169.9 ps (406.4 and 97.1 ps with placement parasitics in full pass 2), core_clk port to
tx_lclk0-3 pins 528.7 / 533.9 / 607.4 / 611.7 ps, spread 83.0 ps, rx_lclk0-3 insertion delay
137.5 / 176.8 / 140.6 / 134.4 ps, rx skew 3.6 to 6.3 ps. Eight figures fail; the rx skews and
rx_lclk0, 2 and 3 pass.

lane-report (runs/full-3_lane_report.txt), window slack hold / setup in ps: at SS tx0 -9.7 /
-2.5, tx1 -4.0 / -4.3, tx2 -20.5 / -16.8, tx3 -13.2 / -23.3; at FF tx0 -3.3 / 5.6, tx1 0.6 / 6.1
(pass), tx2 -7.5 / 2.5, tx3 -3.0 / -1.0. Every RX lane passes at both corners (hold 13.0 to 76.7
ps).

Layout
------

runs/route.png is 6_final after fill, with the supply nets hidden. runs/full-3_paths.txt holds the
worst setup paths at SS from sign-off's timing report, and runs/full-3_utilization.txt the
cell-mix report. The rows full-3a, full-3b, full-3c, probe-eco and probe-ra of runs/runs.csv are
the routing runs and probes described above.
