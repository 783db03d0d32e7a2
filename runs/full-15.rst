Full pass 15: the mended RTL from an empty build folder (not released)
=====================================================================

Full pass 15 is ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`` on commit
b06ef86 in a fresh checkout with an empty build folder, pinned to 12 of the 15 cores. The RTL is
the mended one of run record Mends 1 (the same RTL as a8f7fe8 and 315f35d), and the flow files are
those of release 1.0 (full pass 14) except the transmit lane's renamed flop. make ran to the GDS
in 4 h 45 min. ECO route probe 2 and CI (run ci-19) ran on the other 3 cores beside it.

Stages to global routing
------------------------

The run repeated the mended RTL's earlier stages exactly (runs mends-1-tree and mends-1-grt):
synthesis 142,076 cells and 23,567 flops (SLVT 17.3%); placement 27,466 um2 of cells with
-355.8 ps and TNS -64.2 ns on placement estimates; the lane stage's window at SS 1.1 to 2.0 ps
in every lane; after the tree and functional hold repair (5,756 buffers) -84.9 ps and TNS
-104.2 ns; shift hold repair 1,472 buffers. The global route had no overflow (1,658,859 um, 11.1
minutes; M2 at 54.2%), and hold repair on its parasitics put 788 buffers: setup -50.9 ps, TNS
-484.5 ps, hold +14.0 ps, 160,885 cells. From the start of synthesis to the saved global route
took 1 h 50 min, 18 minutes more than full pass 14, with the probes beside it.

Detailed route
--------------

Detailed routing at 12 threads took 54 min 53 s and reached 0 violations at iteration 16:

=========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========
0          73,899      8          22
1          19,164      9          22
2          16,912      10         6
3          1,582       11 to 12   3
4          404         13 to 15   1
5          141         16         0
6          83
7          33
=========  ==========  =========  ==========

It laid 1,360,866 um of wire and 2,039,461 vias; peak memory 25.8 GB.

ECO
---

The shift-mode session repaired hold from -28.5 to +10.1 ps and listed 221 nets to route again.
The functional session, on the extracted layout at SS:

=============================  =========  ==========  ============  ============
Step                           Setup      TNS         Slew misses   SLVT share
=============================  =========  ==========  ============  ============
before the ECO                 -157.9 ps  -17.14 ns   813           20.26%
slew and load repair           -152.1 ps  -13.72 ns   3             20.21%
threshold swaps                -29.5 ps   -0.10 ns    3             20.65%
setup repair                   -17.3 ps   -0.02 ns    3             20.66%
hold repair                    -17.3 ps   -0.02 ns    3             20.63%
=============================  =========  ==========  ============  ============

Unlike full pass 14 (+5.1 ps), the ECO ended below zero on one endpoint. It listed 1,225
functional nets to route again.

ECO route
---------

The ECO route (flow/eco_route.tcl, whole-block attempt alone) found 2,973 clock nets, destroyed
the wires of 160,352 nets and routed the block globally afresh: no overflow, 1,668,257 um, 10.6
minutes. The detailed route at 12 threads took 47 min 22 s (peak 29.7 GB):

=========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========
0          74,267      5          141
1          19,059      6          70
2          16,574      7 to 8     3
3          1,396       9 to 13    1
4          405         14         0
=========  ==========  =========  ==========

It laid 1,369,571 um of wire and 2,038,955 vias and left no net without wires. The stage took
1 h 14 min.

Swap stage
----------

The swap stage (flow/swap.tcl) read the rerouted block's own extraction at SS:

=================================  =========  ==========  ============  ===========
Step                               Setup      TNS         Slew misses   SLVT share
=================================  =========  ==========  ============  ===========
before the swaps                   -117.7 ps  -13.11 ns   299           20.63%
setup round 1 (1,297 cells)        undone: -118.5 ps, TNS -6.93 ns
slew rounds (20 drivers to SLVT)   -117.7 ps  -12.45 ns   245           20.64%
=================================  =========  ==========  ============  ===========

Hold read -6.9 ps (the worse of SS and FF, both loaded). The setup round halved the TNS but made the worst slack 0.8
ps worse, and the stage undoes any round that leaves either figure worse, so its 1,297 swaps were
undone; the stage's rule costs the TNS here, and that rule was left as it is in this run. As in
full pass 14, the whole-block reroute took the ECO's figure (-17.3 ps) about 100 ps down. From the
start of synthesis to the GDS took 4 h 45 min (extraction and ECO 25 min, ECO route 1 h 14 min, swaps 17 min,
finish 4 min).

Own checks
----------

``make own-checks`` on the final database, beside sign-off:

=================  ======================================================================
Check              Result
=================  ======================================================================
check-floorplan    pass, 95 items
scan-shift         pass, 16 chains, 4,036 shifts
xcheck             pass, every control output known in 831 samples up to 400 ns
clock-figures      fail on ``rx_lclk0`` insertion delay, 153.5 ps against 150 (pending);
                   ``core_clk`` 330.4 ps, skew 55.3 ps; ``tx_lclk`` spread 18.5 ps, root to
                   lane pin 368.9 to 387.4 ps (runs/full-15_clock_figures.txt)
cell-mix           pass: 52.87% at the floorplan, 62.62% final, SLVT 20.61% of 162,166 cells
                   (runs/full-15_utilization.txt)
lane-report        pass: every transmit lane meets the window at SS (hold and setup 1.7 to
                   2.7 ps) and at FF (6.6 to 9.2 ps); every receive lane captures (setup 40.4
                   ps or more, hold 96.8 ps or more) (doc/lane_report.rst)
model-check        pass at SS and FF: every port group within 6 ps of the block; the lanes'
                   shared-tree credit up to 13.8 ps at SS
=================  ======================================================================

``make handoff`` built every view: tte.gds, tte.lef, tte.v, tte.spef, the SS and FF models with
their early variants, the two mode files with tte.sdc, and a README. doc/lane_report.rst was
generated from this run's lane reports (``make lane-report-doc LANE_RUN=full-15
LANE_COMMIT=b06ef86 LANE_REPORT_RUN=no``). runs/full-15_final.png is the final database after fill
(``make picture PICTURE_STAGE=6_final``).

Sign-off
--------

``make signoff`` ran to the GDS and the hand-off views; its own ``signoff run``, which had started
on b06ef86's pending list, was stopped. A first ``signoff run --only slack,electrical -j 4`` on the
final database (18 minutes, its own output folder) gave the failing items, and signoff/pending
took them with their figures (commit efcd6b8): setup at SS and shift hold at FF with the new
figures, slew in both modes, and the removal of the functional hold and lane output hold rows,
which pass now. ``signoff run signoff/tte.toml -j 8 --record`` then ran on efcd6b8, beside ``make
own-checks``, with the locked limits in place:

=============  ==========================================================================
Verdict        SIGNOFF FAIL (not signed off), exit 1, about 60 min
Passed (25)    lock, size, placement, structure, design, grid, equiv, bench, coverage,
               macros, crossings, lvs, gatesim, power, drc, ir, rtl, parasitics, corners,
               mutants, exceptions, clocks, constrained, sdc, routing
Failed         goals: die_area_um2 48,556 um2 (at most 47,700)
Open           slack: setup/func/SS -117.7 ps, hold/shift/FF -14.4 ps; electrical: slew at
               SS, TT and FF in both modes (245, 36 and 5 pins)
N/A            frozen, rebuilt, antenna, levels, faults, record
=============  ==========================================================================

The die is 268.81 x 180.63 um. The floorplan sizes the core from the synthesized cell area at the
requirements' 53% starting utilization (52.87% measured), and the mended RTL has 142,076 cells
against the frozen RTL's 138,388, so the core grew from 262.06 x 174.69 to 264.49 x 176.31 um and
the die from 47,685 to 48,556 um2. The goal's 47,700 is the outline at the RTL freeze. At that
outline the same cells give 53.85% starting utilization, inside the floorplan check's 53 +- 1%, so
the next layout holds the die there. signoff/pending took the die area as an open row after this
run; no full run has read that row yet (``signoff run --only goals`` cannot judge it alone, since
it measures no figure).

Routing, LVS, parasitics and the DRC deck are clean: no open, short or rule violation of 161,192
signal nets, and the deck (258 rules, 103 of 513 windows) judged no marker. Power is 141.44 mW on
the workload at TT (estimate), IR drop 1.29% on VSS and 1.09% on VDD, and the ``core_clk`` port
registers lie within 23.5 ps of their mean arrival (281.2 ps at SS). runs/full-15_signoff.txt
holds the check lines and failing items, and runs/signoff.csv its figures. The worst setup path
(runs/full-15_paths.txt) runs from ``u_tags.release_group[3]`` through five BUFx2 of fanout 10
(28 to 36 fF each) and two AND3 into ``u_tags.release_select[5]``; the worst shift hold path runs
from lane 2's FIFO ``write_gray[3]`` into its pointer synchronizer's first stage.
