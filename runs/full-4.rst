Full pass 4: lane leaves, slew and receive-clock repair after the tree, resistance-aware routing, ECO
======================================================================================================

Flow of commits f558219 to 3f352f2 on the frozen RTL (6dc18bb), rebuilt from synthesis in an empty
build folder (pass5) at 8 threads, the project's pinned count. Every change answers a miss of full
pass 3 (runs/full-3.rst). Figures with placement or global-route parasitics are the flow's own
reports; the sign-off figures are `signoff run` on the extracted layout.

Synthesis to placement
----------------------

Synthesis, floorplan and placement repeat full pass 3 exactly (138,388 cells; placement setup
-8.2 ps and hold -7.9 ps on core_clk with placement parasitics), save that the north and south
pins are drawn at the M5 minimum width (commit bb02ba8), against the M5.W.3 markers of full pass 3.

Tree, lane window and repair after the tree (flow/lanes.tcl, flow/cts_repair.tcl)
---------------------------------------------------------------------------------

Lane leaves (commit f558219): each lane's leaf buffer, once at its pins, is fed from the output
net of a tree buffer one level higher, at the tree pin nearest the leaf: 12.0, 10.6, 20.0 and
51.5 um away for lanes 0 to 3. Window slack at SS after the delay buffers, placement parasitics:

======  =================  =================
Lane    late (setup)       early (hold)
======  =================  =================
tx 0    -1.7 ps            -12.4 ps
tx 1    -3.8 ps            -3.0 ps
tx 2    -8.0 ps            -18.9 ps
tx 3    -18.3 ps           -14.1 ps
======  =================  =================

Functional mode (commit d07c071): repair_design with a 100 um wire bound found 68 slew, 17 load
and 542 long-wire violations and put 730 buffers on 543 nets (slew misses 204 to 50, load 17 to
0, placement parasitics). Setup repair then read 9.8 ps, and hold repair put 6,657 buffers on
5,982 endpoints (setup 5.5 ps, hold 14.3 ps).

Shift mode (commit d07c071): delay buffers on scan_clk's branch to each receive lane, until the
FIFO words' hold slack to the deskew registers is 90 ps with placement parasitics:

======  ======================  ===========  ======================
Lane    before                  buffers      after
======  ======================  ===========  ======================
rx 0    -13.8 ps                10           99.8 ps
rx 1    -4.7 ps                 8            91.9 ps
rx 2    11.8 ps                 7            96.3 ps
rx 3    19.7 ps                 6            90.4 ps
======  ======================  ===========  ======================

Shift hold repair then put 1,524 buffers on 253 endpoints.

Two tries of this stage stopped before the one above. Both measured from every register of the
lane, and the lane's read side, on the core tree, held the figure at 58.9 / 68.5 / 63.0 / 76.0 ps
whatever was added: two rounds put 13 / 11 / 11 / 8 buffers and stopped on 86 unconnected supply
pins (the buffers were frozen before global_connect, which skips frozen cells); three rounds put
19 / 15 / 17 / 10 and stopped in hold repair with EST-0104 (parasitics stale after global_connect).
The figure is now taken from the FIFO words alone, the lane's registers on its own clock that the
deskew reads, the supplies are connected before the buffers are frozen, and parasitics are
estimated again after.

Routing (flow/route.tcl, commit d133512)
-----------------------------------------

Global routing with `-resistance_aware` reached 0 overflow in 17 min 54 s. Setup read -124.7 ps
(TNS -6,224 ps) with global-route parasitics before any repair, and 1,941 slew and 3 load misses;
slew and load are counted there and not repaired: in a probe on full pass 3's tree (row probe-ra2
of runs/runs.csv) repair_design after the resistance-aware route took 59 minutes and took setup from
-104.8 to -290.0 ps, so slew, load and wire length are repaired after the tree instead. Functional hold repair put 314 buffers on 309
endpoints; after the incremental route setup read -194.8 ps (TNS -6,468 ps) and hold 10.3 ps. At
the same point full pass 3 read -419.7 ps and TNS -119,413 ps. The worst endpoints are in the tag
table (release_age, expired_seen, release_timed_out).

Detailed routing ran 89 min at 8 threads: 77,434 violations after the first iteration, 20,939,
19,934, then 22 after the eleventh and 0 after the twelfth. 1,405,133 um of wire (M2 246,483,
M3 419,878, M4 353,350, M5 156,485, M6 157,165, M7 71,769; full pass 3 had 46,126 on M7) and
2,037,871 vias.

Extraction and ECO (flow/extract.tcl, flow/eco.tcl, commit 3f352f2)
---------------------------------------------------------------------

OpenRCX extracted the routed database. With that SPEF at both corners, in functional mode, setup
read -323.4 ps (TNS -79,933 ps) and hold 0.6 ps, against -613.9 ps at the same point of full pass 3.
The ECO swaps cells to their SLVT twins by odb, since the resizer's swap crashed on the routed
database of full pass 3. Six rounds over the worst 4,000 paths that miss 5 ps:

=====  ==============  ==============  =======
Round  paths missing   worst           swapped
=====  ==============  ==============  =======
1      1,376           -323.4 ps       3,858
2      384             -176.7 ps       355
3      306             -168.3 ps       157
4      303             -137.8 ps       121
5      299             -137.8 ps       104
6      295             -137.8 ps       72
=====  ==============  ==============  =======

After it: setup -137.8 ps, TNS -10,699 ps, hold 0.6 ps, 4,667 cells swapped and none undone for
hold, SLVT share 13.60% to 16.60%. The worst endpoints are the tag table's group_second and
group_second_generation registers; from round 4 on the worst path no longer improved, since its
cells were SLVT already. A probe of the same code on the tree's database (4_cts, placement
parasitics, 150 ps margin, 2 rounds) had swapped 846 cells first.

Sign-off
--------

`make signoff SIGNOFF_FLAGS=--record THREADS=8` on the flow of commit 3f352f2: the GDS and hand-off
views, then `signoff run signoff/tte.toml -j 8 --record` (57 minutes), then the project's own checks.
Verdict: **SIGNOFF FAIL, not signed off**; 24 checks passed, and drc, slack, clocks and electrical
failed (runs/full-4_signoff.txt, runs/signoff.csv). drc and clocks failed only on pending rows of full
pass 3 that nothing fails under any more (tte:drc:rule/M5.W.3 and tte:clocks:port_skew): the deck
found no marker in the 98 windows it ran, and core_clk port register skew is 21.6 ps at SS against
45.45. Those rows, and the slack and electrical rows that named no exact item, are replaced in
signoff/pending by rows for each failing item; sign-off has not been run again with them.

=====================  ===============================================================
Check                  Worst figure
=====================  ===============================================================
slack, setup           func SS -137.8 ps (254 of 47,280 endpoints, 10.7 ns in all);
                       TT and FF pass; tag_alloc_tag to group_second_generation
slack, hold            every register hold passes, both modes, every corner
slack, lane outputs    output setup -18.4 ps, output hold -19.0 ps at SS; hold -6.4 ps
                       at FF; scan_out[15] output hold in shift mode -7.9 ps at FF
clocks, port_skew      core_clk 21.6 ps at SS (pass; 114.7 in full pass 3)
electrical, slew       3,675 pins at SS, 904 at TT, 413 at FF; worst 0.878 ns at SS on
                       the scan enables of lane 3's launch flops
electrical, load       9 pins, worst 56.95 fF against 46.08
drc                    no marker in the 98 of 486 windows that ran
=====================  ===============================================================

Passed besides: lock, size, placement, structure, grid, design, bench, equiv, coverage, gatesim
(24 of 24), crossings, macros, mutants, lvs, rtl, parasitics, corners, power (140.04 mW at TT on
the workload), ir (0.99% on VSS, 0.985% on VDD), exceptions, constrained, sdc, routing and goals.

Own checks, run with `make own-checks` on the same 6_final beside the sign-off run (the same
targets that `make signoff` runs after it): check-floorplan passed 95 of 95 items at 8 threads,
scan-shift passed (16 chains, 3,980 shifts on the final netlist), xcheck passed, cell-mix passed
(start 52.93%, final 61.55% without fill and decap, SLVT 16.57% of 155,977 cells), clock-figures
failed two figures and lane-report failed its TX lanes:

==========================================  =========  ============  ============
Figure (SS, extracted)                      Target     Full pass 3   Full pass 4
==========================================  =========  ============  ============
core_clk insertion delay                    350 ps     508.4         354.2
core_clk skew                               80 ps      169.9         50.5
core_clk port to tx_lclk0-3 pins            480 ps     528.7-611.7   427.5-445.4
tx_lclk0-3 spread                           60 ps      83.0          17.9
rx_lclk0-3 insertion delay                  150 ps     134.4-176.8   132.2-160.4
rx_lclk skew                                25 ps      3.6-6.3       2.7-5.1
==========================================  =========  ============  ============

Lane report, window slack hold / setup in ps: at SS tx0 -9.1 / 0.6, tx1 -3.5 / -6.6, tx2 -19.0 /
-18.4, tx3 -14.9 / -16.6; at FF tx0 -0.9 / 8.2, tx1 2.1 / 4.0 (pass), tx2 -6.4 / 0.9, tx3 -3.8 /
2.9. Every RX lane passes at both corners (hold 110.5 to 275.5 ps).

`make test-lane-report` failed its faulty constraints as it should, on this 6_final.
`make test-clock-figures` failed them too, but did not name its tx_lclk3 item: the 8x late derate
on the cell that drives tx_lclk3 no longer takes that pin over 480 ps on this layout. It is listed
in signoff/pending; why the derate moves the figure so little has not been read yet.

CI: `.ci/run` ran with an empty HOME on a clone of commit fa60208 in this pass's session and passed
(lock, design, bench, coverage, mutants, the same-edge check's failing case, check-floorplan and its
failing case, and the early run on the placed database). The commits of full pass 4 change no CI
target, and CI was not run on them.

Layout
------

runs/route.png is 6_final after fill, with the supply nets hidden; the long wires over the tag
table run on M6 and M7. runs/full-4_paths.txt holds the worst setup paths at SS from sign-off's
timing report, runs/full-4_route.txt the routing and ECO figures, runs/full-4_utilization.txt the
cell-mix report, runs/full-4_clock_figures.txt and runs/full-4_lane_report.txt the own checks'
reports.

What limits setup now: the worst paths in the tag table pass through BUFx2 and NOR2x1 cells that
drive 25 to 40 fF at 220 to 240 ps of slew, already SLVT, so the threshold ECO has nothing left to
swap there. Sizing them up, or bounding fanout and slew after the tree with a margin, is the next
change; a sizing ECO on the routed block needs an incremental reroute.



