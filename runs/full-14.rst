Full pass 14: the release run from an empty build folder
========================================================

Full pass 14 is the flow of commit e3d2132 from an empty build folder in a fresh checkout, on a
new machine, at 8 threads and 12 for detailed routing (``THREADS``, ``ROUTE_THREADS``), pinned to
12 of the 15 cores. make ran to the GDS; then ``signoff run signoff/tte.toml -j 8 --record`` ran
beside ``make handoff`` and ``make own-checks``, which are the three parts of ``make signoff``. The
RTL is the frozen one of commit 6dc18bb. CI ran beside it on the other 3 cores.

Stages to global routing
------------------------

Synthesis gave 138,388 cells and 23,211 flops, as in full passes 9 to 12. The lane stage read the
window slack at SS on placement estimates as full pass 12 did (lane 0 late 1.9 / early 1.7 ps,
lane 1 2.0 / 1.2, lane 2 1.6 / 1.2, lane 3 2.0 / 1.2). After the tree, setup read -17.8 ps (TNS
-216.7 ps), and hold repair put 5,980 functional and 1,485 shift hold buffers, where full pass 12
recorded 5,983 functional ones. The global route had no overflow (1,686,912 um, 11.1 minutes)
against 1,693,537 um in full pass 12, and hold repair on its parasitics put 866 buffers (hold
+14.9 ps, setup -45.7 ps and TNS -230.4 ps, 157,392 cells). Full pass 12 read -60.4 ps there and
full pass 11 -45.7 ps. Which input made full pass 12 differ from this run and full pass 11 was
not traced. From the start of synthesis to the saved global route took 1 h 32 min.

Detailed route
--------------

Detailed routing at 12 threads took 56 min 21 s:

=========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========
0          77,543      8          124
1          24,005      9          87
2          23,422      10         17
3          3,886       11, 12     16
4          1,179       13 to 15   1
5          594         16         0
6          289
7          194
=========  ==========  =========  ==========

It laid 1,397,267 um of wire and 2,038,268 vias; peak memory 25.8 GB.

ECO
---

The shift-mode session repaired hold from -16.1 to +10.0 ps and listed 166 nets to route again.
The functional session, on the extracted layout at SS:

=============================  =========  ==========  ============  ============
Step                           Setup      TNS         Slew misses   SLVT share
=============================  =========  ==========  ============  ============
before the ECO                 -194.9 ps  -12.19 ns   1,121         14.78%
slew and load repair           -128.9 ps  -7.05 ns    2             14.73%
threshold swaps (590 cells)    -9.5 ps    -0.02 ns    0             15.10%
setup repair (10 cells)        +5.1 ps    0           0             15.10%
hold repair (96 buffers)       +5.1 ps    0           0             15.09%
=============================  =========  ==========  ============  ============

Slew repair put 491 buffers on 419 nets and resized 42 cells. The ECO listed 1,257 functional
nets to route again.

ECO route
---------

The ECO route (flow/eco_route.tcl, whole-block attempt alone) read the SDC, found the 2,930 clock
nets, destroyed the wires of 156,883 nets and routed the block globally afresh: no overflow,
1,709,304 um, 12.3 minutes. Every net took its guides from that route. The detailed route at 12
threads took 58 min 6 s, with a peak of 29.8 GB:

=========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========
0          82,868      8          289
1          25,443      9          188
2          24,990      10         98
3          3,953       11         33
4          1,557       12         24
5          803         13 to 15   20
6          563         16 to 28   2
7          413         29         0
=========  ==========  =========  ==========

It laid 1,407,425 um of wire and 2,065,140 vias, and left no net without wires, so the ECO's new
nets are routed, unlike full pass 12's (638 open nets). Pass 13d's route, from full pass 12's
ECO database on commit 1c379e7, had followed the same course to iteration 4 (82,898, 26,182,
25,471, 4,716, 1,930).

Swap stage
----------

The swap stage (flow/swap.tcl) read the rerouted block's own extraction at SS:

=================================  =========  ==========  ============  ===========
Step                               Setup      TNS         Slew misses   SLVT share
=================================  =========  ==========  ============  ===========
before the swaps                   -122.2 ps  -6.01 ns    389           15.09%
setup rounds 1 to 8 (912 cells)    -122.2 ps  -1.86 ns    374           15.18%
slew round (27 drivers to SLVT)    -122.2 ps  -1.86 ns    291           15.19%
=================================  =========  ==========  ============  ===========

Functional hold at SS read -7.0 ps before and after. No round was undone. The worst path did not
move, because every cell on it is SLVT already (runs/full-14_paths.txt): the reroute gave its
NAND2x1 a 33.5 fF net (369 ps slew) and two of its AND gates 21.5 and 24.7 fF. The ECO had read
+5.1 ps on the first route's extraction, so the whole-block reroute cost the worst path about
127 ps. From the start of synthesis to the GDS took 4 h 42 min (ECO 40 min, ECO route 1 h 26
min, swaps 14 min, finish 4 min).

Why the reroute costs timing
----------------------------

A query of the same nets on the first route (5_route.odb with its SPEF) and on the final layout
(6_final.odb with its SPEF), both at SS in functional mode, shows the reroute laying them longer:

==========  ===========================  ================  ================  ===========
Net         Driver, loads                Wire cap, first   Wire cap, final   Slew, first
                                         route, fF         layout, fF        / final, ps
==========  ===========================  ================  ================  ===========
_077170_    BUFx2, 10 (103 um box)       38.2              59.3              279 / 668
_074568_    BUFx2, 10 (85 um box)        25.3              41.9              190 / 568
_135673_    NAND2x1, 3 (worst path)      18.7              31.9
_078622_    AND4x1, 1 (worst path)       15.5              21.0
_078783_    AND5x1, 1 (worst path)       18.3              24.2
==========  ===========================  ================  ================  ===========

The whole block grew by only 0.7% (1,397,267 to 1,407,425 um), so the reroute moves wire between
nets rather than adding it. The ECO repaired slew, setup and hold against the first route, and
weak drivers on long nets are where a different route shows most. Which global-route setting
differs between the first route and the ECO route, or whether the congestion left by the ECO's
491 slew buffers alone moves these nets, was not traced. The ECO's threshold swaps cannot undo
this: the worst path is SLVT from end to end.

Next, two changes follow from this. Repair on the rerouted block itself, with sizing and buffers,
needs a route of the repaired nets that keeps every other wire, which no attempt so far has
achieved (runs/full-13.rst). And the ECO on the first route should leave margins that cover a
reroute: slew and capacitance with a margin, and setup and hold with tens of ps rather than 5 and
10 ps. The measured cost here is 127 ps on setup, and 17 ps on hold in shift mode, where the
ECO's +10.0 ps (worst of SS and FF) became -7.1 ps at FF.

Sign-off
--------

A first ``signoff run --only slack,electrical`` on the final database (15 minutes, its own
output folder) gave the failing items, and signoff/pending took them with their figures (commit
eb7aa6a), together with the removal of full pass 12's open-net rows. The whole ``signoff run
signoff/tte.toml -j 8 --record`` then ran on eb7aa6a, whose flow files are e3d2132's, with the
locked limits in place:

=============  ==========================================================================
Verdict        SIGNOFF OPEN (not signed off), exit 0, 45 min 51 s
Passed (26)    lock, size, structure, placement, grid, design, bench, equiv, coverage,
               macros, crossings, lvs, gatesim, rtl, drc, power, mutants, parasitics,
               corners, ir, routing, exceptions, constrained, clocks, sdc, goals
Open           slack: setup/func/SS -122.2 ps, hold/func/FF -5.1 ps, hold/shift/FF
               -7.1 ps, output_hold/func/SS -0.1 ps; electrical: slew at SS, TT and FF
               in both modes (291, 95 and 73 pins)
N/A            frozen, antenna, rebuilt, levels, faults, record
=============  ==========================================================================

Against full pass 12, routing, lvs and parasitics now pass: no net is open. Power is 140.40 mW
on the workload at TT (estimate), IR drop 0.99% on VSS and 0.987% on VDD, and the ``core_clk``
port registers lie within 22.8 ps of their mean arrival (281.8 ps at SS).

runs/full-14_signoff.txt holds its check lines and failing items, and runs/signoff.csv its
figures.

Own checks
----------

``make own-checks`` on the final database, beside sign-off:

=================  ======================================================================
Check              Result
=================  ======================================================================
check-floorplan    pass, 95 items
scan-shift         pass, 16 chains, 3,980 shifts
xcheck             pass, every control output known in 831 samples up to 400 ns
clock-figures      fail on ``rx_lclk0`` insertion delay, 161.7 ps against 150 (pending);
                   ``core_clk`` 340.7 ps, skew 64.1 ps; ``tx_lclk`` spread 15.7 ps, root to
                   lane pin 371.2 to 386.9 ps (runs/full-14_clock_figures.txt)
cell-mix           pass: 52.93% at the floorplan, 62.80% final, SLVT 15.17% of 158,622 cells
                   (runs/full-14_utilization.txt)
lane-report        fail on lane 3 at SS, hold -0.1 ps and setup +2.9 ps (pending); every lane
                   passes at FF (doc/lane_report.rst)
model-check        pass at SS and FF: every port group within 6 ps of the block; the lanes'
                   shared-tree credit up to 13.9 ps at SS
=================  ======================================================================

``make handoff`` built every view in 14 minutes: tte.gds, tte.lef, tte.v, tte.spef, the SS and
FF models with their early variants, the two mode files with tte.sdc, and a README.

Excerpts and picture
--------------------

runs/full-14_final.png is the final database after fill (``make picture
PICTURE_STAGE=6_final``). runs/full-14_paths.txt holds the worst setup path at SS, the worst
hold path at FF and the first 20 slew violators at SS from sign-off's reports; the same reports of
the first ``--only`` run were identical. runs/full-14_signoff.txt holds the check lines,
runs/full-14_utilization.txt the cell mix and runs/full-14_clock_figures.txt the clock figures.
runs/full-14_excerpts.txt holds both global routes' congestion by layer (no overflow; M2 at
54.8% in the first), the swap stage's rounds, and the tool's lines of the two probes above
(the nets of the reroute and the lane's reconvergence credit).
doc/lane_report.rst was generated from this run's lane reports (``make lane-report-doc
LANE_RUN=full-14 LANE_COMMIT=e3d2132 LANE_REPORT_RUN=no``).
