Full pass 16: the RTL with every mend, in the outline of release 1.0
====================================================================

Full pass 16 is ``make handoff THREADS=8 ROUTE_THREADS=12`` from an empty build folder, pinned to
12 of the 15 cores, on the flow of commit 43a9aac; no file that the flow reads changed after it.
The RTL holds the mends of run records Mends 1 and Mends 2. The floorplan now holds the die at
release 1.0's 266.382 x 179.010 um and lets the core fill it up to a four-row margin, where full
pass 15 had sized the core from the cells at 53% and grown the die to 48,556 um2. The run was
started at the synthesis of the tags' mend, before the testbench for it had run, so that the
layout could finish in the session; the bench then passed on the same RTL (run mends-2-bench).
CI (run ci-20) ran on the other 3 cores during the first detailed route.

Stages to global routing
------------------------

Synthesis gave 143,792 cells and 23,603 flops (SLVT 9.7%, against 17.3% in full pass 15), and
18,037 um2 of cells, 53.03% of the core at the start. A first floorplan with the old margin of
eight rows started at 54.13%, outside the floorplan check's 53 +- 1%, and was stopped at the
power grid; the margin was then set to four rows.

=============================  ==========  ===========  ===================================
Stage                          Setup, SS   TNS          Notes
=============================  ==========  ===========  ===================================
legalized placement            -652.7 ps   -2,150 ns    27,425 um2 of cells
placement repair               -292.4 ps   -54.3 ns     27,494 um2 (full pass 15: -355.8 ps)
tree and functional hold       -40.1 ps    -1.06 ns     6,288 hold buffers (-84.9 ps and
                                                        -104.2 ns in full pass 15)
shift hold                     --          --           1,427 hold buffers
global route and hold repair   -23.9 ps    -0.07 ns     no overflow, 1,668,464 um, 924 hold
                                                        buffers (-50.9 ps in full pass 15)
=============================  ==========  ===========  ===================================

The lane stage left every transmit lane's window at SS between 1.2 and 2.0 ps. The global route
found 2,978 clock nets and took 9.5 minutes (M2 at 56.8%, M3 at 53.0%). From the start of synthesis
to the saved global route took 2 h 1 min.

Detailed route
--------------

Detailed routing at 12 threads took 1 h 12 min, 17 minutes more than in full pass 15, with CI on
the other cores during its first iterations. It reached 0 violations at iteration 7:

=========  ==========
Iteration  Violations
=========  ==========
0          72,463
1          17,196
2          14,090
3          645
4          50
5 to 6     14
7          0
=========  ==========

It laid 1,370,635 um of wire and 2,061,265 vias; peak memory 26.1 GB.

ECO
---

The shift-mode session repaired hold from -0.8 to +10.1 ps with 31 buffers and listed 62 nets to
route again. The functional session, on the extracted layout at SS:

=============================  =========  ==========  ============  ============
Step                           Setup      TNS         Slew misses   SLVT share
=============================  =========  ==========  ============  ============
before the ECO                 -147.5 ps  -4.56 ns    519           14.44%
slew and load repair           -143.2 ps  -3.62 ns    0             14.41%
threshold swaps                -23.0 ps   -0.08 ns    0             14.52%
setup repair                   -15.7 ps   -0.04 ns    0             14.56%
hold repair                    -15.7 ps   -0.04 ns    0             14.56%
=============================  =========  ==========  ============  ============

It listed 867 functional nets to route again.

ECO route
---------

The ECO route (flow/eco_route.tcl, whole-block attempt alone) found 2,978 clock nets, destroyed
the wires of 162,983 nets and routed the block globally afresh: no overflow, 1,675,410 um, 13.1
minutes. The detailed route at 12 threads took 51 min 1 s (peak 29.8 GB):

=========  ==========
Iteration  Violations
=========  ==========
0          71,902
1          17,083
2          14,732
3          593
4          17
5 to 6     6
7          0
=========  ==========

It laid 1,373,284 um of wire and 2,061,249 vias and left no net without wires. The stage took
1 h 25 min.

Swap stage
----------

The swap stage (flow/swap.tcl) read the rerouted block's own extraction at SS:

=================================  =========  ==========  ============  ===========
Step                               Setup      TNS         Slew misses   SLVT share
=================================  =========  ==========  ============  ===========
before the swaps                   -65.3 ps   -2.26 ns    140           14.56%
setup round 1 (675 cells)          -39.7 ps   -0.54 ns
setup rounds 2 to 8 (189 cells)    -39.7 ps   -0.21 ns    131           14.62%
slew round (24 drivers to SLVT)    -39.7 ps   -0.21 ns    92            14.63%
=================================  =========  ==========  ============  ===========

Hold read +2.8 ps (the worse of SS and FF, both loaded). The whole-block reroute again took the
ECO's figure down, from -15.7 to -65.3 ps, less than in full pass 15 (-17.3 to -117.7 ps), and
this time every setup round kept the worst slack and was kept. From the start of synthesis to the
GDS took 5 h 40 min (extraction and ECO 32 min, ECO route 1 h 25 min, extraction and swaps 17 min,
finish 6 min).

Own checks
----------

``make own-checks`` on the final database, beside sign-off:

=================  ======================================================================
Check              Result
=================  ======================================================================
check-floorplan    pass, 95 items (53.0% at the start)
scan-shift         pass, 16 chains, 4,042 shifts
xcheck             pass, every control output known in 831 samples up to 400 ns
clock-figures      fail on ``rx_lclk0`` insertion delay, 162.1 ps against 150, and on
                   ``rx_lclk1`` skew, 28.9 ps against 25 (both own rows of signoff/pending);
                   ``core_clk`` 324.8 ps, skew 53.3 ps; ``tx_lclk`` spread 16.1 ps, root to
                   lane pin 374.9 to 391.0 ps (runs/full-16_clock_figures.txt)
cell-mix           pass: 53.03% at the floorplan, 62.67% final, SLVT 14.60% of 164,419 cells
                   (runs/full-16_utilization.txt)
lane-report        pass: every transmit lane meets the window at SS (hold and setup 0.3 to
                   3.0 ps, 0.3 ps of setup in lane 1) and at FF (5.5 to 8.5 ps); every
                   receive lane captures (setup 34.6 ps or more, hold 94.7 ps or more)
                   (doc/lane_report.rst)
model-check        pass at SS and FF: every port group within 6 ps of the block; the lanes' shared-tree credit up to 13.9 ps
=================  ======================================================================

``make handoff`` built every view: tte.gds, tte.lef, tte.v, tte.spef, the SS and FF models with
their early variants, the two mode files with tte.sdc, and a README. doc/lane_report.rst was
generated from this run's lane reports (``make lane-report-doc LANE_RUN=full-16
LANE_COMMIT=43a9aac LANE_REPORT_RUN=no``). runs/full-16_final.png is the final database after fill
(``make picture PICTURE_STAGE=6_final``).

The rx_lclk1 skew is new: its earliest pin (104.6 ps) and latest (133.5 ps) are both in lane 1's
FIFO words. The layout was not read further for its cause.

Sign-off
--------

``signoff run signoff/tte.toml --only slack,electrical -j 12`` on the final database (25 minutes,
its own output folder) gave the failing items, and signoff/pending took them with their figures
(commit 3dd8e7a): setup at SS, shift hold at FF and now also at TT, and slew in both modes at
every corner, and the die area row went. ``signoff run signoff/tte.toml -j 12 --record`` then ran
on 3dd8e7a, beside ``make own-checks``, with the locked limits in place:

==============  ==========================================================================
Verdict         SIGNOFF OPEN (not signed off)
Passed (26)     lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
                structure, crossings, placement, macros, grid, routing, power, ir, drc,
                lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals
Open            slack, electrical: setup/func/SS -39.7 ps, hold/shift/FF -20.6 ps,
                hold/shift/TT -6.3 ps; slew at SS, TT and FF in both modes (92, 17 and 9
                pins)
N/A             frozen, antenna, rebuilt, levels, faults, record
==============  ==========================================================================

Power 140.33 mW, IR drop 1.09% (7.61 mV) on VSS, 1.09% (7.64 mV) on VDD; routing, LVS and DRC clean on 163,475 signal nets.
