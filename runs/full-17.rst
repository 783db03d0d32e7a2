Full pass 17: the receive clock ECO on full pass 16
===================================================

Full pass 17 mends three figures of full pass 16 at their causes: the ``rx_lclk1`` skew, the
``rx_lclk0`` insertion delay and hold in scan shift at FF and TT. It reuses full pass 16's build
folder up to its functional ECO (5_3_eco_func, the flow of commit 43a9aac, whose files are unchanged
since) and runs the new stage 5_3_eco_clock (commit 546bc0e) and every stage after it with
``make finish THREADS=8 ROUTE_THREADS=12``. The RTL, the die and the floorplan are full pass 16's.

Causes
------

Read from full pass 16's extracted layout at SS and FF (own sessions on 6_final with its SPEF):

* ``rx_lclk1`` skew 28.9 ps. The tree builder left one register of lane 1's FIFO
  (``words[5][2]``) on the level-2 branch net ``clknet_2_1__leaf``, one buffer stage ahead of the
  lane's 318 other sinks (104.6 ps against 132.6 to 133.5 ps). It was so already at 4_1_tree.
* ``rx_lclk0`` insertion 162.1 ps. Lane 0's write side lies about 100 um east of its clock pin.
  The tree builder reached it through a repeater (``wire5053``, BUFx6f) and a top buffer that
  drives only the two branch buffers, so five buffer stages follow the mux where the other lanes
  have four. Every clock buffer on the path was already SLVT.
* Shift hold -20.6 ps at FF. In shift mode ``scan_clk`` reaches each receive lane through a delay
  chain at its test mux, sized after the tree on the FIFO words' paths into the deskew unit. The
  write pointer's path into its synchronizer is shorter (clock to output, one hold buffer and an
  inverter, 52 ps at FF), and lanes 1 to 3 missed by 12.0, 20.6 and 15.2 ps.

Threshold swaps alone were tried first on full pass 16's final database: the scan trunk's three
SLVT buffers to RVT left -7.6 ps at FF, and slower lane trees that closed the gap pushed lanes 2
and 3 to 160.6 and 166.4 ps of insertion. A partial route of the three touched clock nets on a copy
of 5_4_swap (scripts/eco_clock_route_probe.tcl) stopped in the detailed router, on an assertion in
its pin access table with ``-no_pin_access`` and on DRT-0218 for the guides of untouched nets. The
mend therefore goes ahead of the whole-block ECO route.

Stage 5_3_eco_clock
-------------------

The stage runs in shift mode on 5_3_eco_func, against the first route's extraction with the
placement estimate's change added. With placement estimates in func mode at SS, its tree edits
took ``rx_lclk0`` from 168.9 to 148.1 ps and the ``rx_lclk1`` skew from 29.7 to 4.8 ps (the
estimate reads about 7 ps above the extraction). It logged::

    lane 0: g_rx_clock\[0\].u_rx_clock_mux.clk_out drives 2 branch buffers, wire5053, clkbuf_0_g_rx_clock\[0\].u_rx_clock_mux.clk_out removed
    lane 1: g_rx_lane\[1\].u_rx_lane.u_fifo.words\[5\]\[2\]$_DFFE_PP_ moves from clknet_2_1__leaf_g_rx_clock\[1\].u_rx_clock_mux.clk_out to clknet_leaf_7_g_rx_clock\[1\].u_rx_clock_mux.clk_out (1.1 um)
    lane 0 shift: 1 delay buffers added, hold from the lane 32.5 to 43.2 ps, into the lane 16.1 ps (expected)
    lane 1 shift: 2 delay buffers added, hold from the lane 18.8 to 40.3 ps, into the lane 14.4 ps (expected)
    lane 2 shift: 3 delay buffers added, hold from the lane 14.2 to 46.6 ps, into the lane 10.6 ps (expected)
    lane 3 shift: 2 delay buffers added, hold from the lane 19.5 to 40.9 ps, into the lane 13.3 ps (expected)

Each delay buffer is an RVT BUFx2 and adds about 11 ps at FF. The hold into a lane (paths from
registers off its tree) falls by as much, so the chains stop at 40 ps on the lane's side.
The eight buffers were legalized with every other cell held (largest move 2.7 um). Four earlier
runs of the stage were stopped, three by its own checks (a removed net that still drove the next
trunk buffer; a lane whose hold did not rise, because the measure then took paths inside the lane;
supply pins of the new buffers, which global_connect skipped while they were frozen) and one by
hand, after slack had been read in the wrong unit. Each was mended before this run.

ECO route and swap stage
------------------------

The whole-block route (flow/eco_route.tcl) destroyed the wires of 162,981 nets and routed globally
afresh in 9.2 minutes: 1,674,698 um, no overflow (M2 57.1%, M3 53.2%). The detailed route at 12
threads reached 0 violations:

=========  ==========
Iteration  Violations
=========  ==========
0          56,250
1          15,972
2          13,981
3          689
4          36
5 to 6     3, 2
7          0
=========  ==========

It laid 1,374,350 um of wire and 2,061,549 vias, peak 27.1 GB. The stage took 68 minutes.

The swap stage on the rerouted block's own extraction at SS:

=================================  =========  ==========  ============  ===========
Step                               Setup      TNS         Slew misses   SLVT share
=================================  =========  ==========  ============  ===========
before the swaps                   -60.6 ps   -1.89 ns    176           14.56%
setup round 1 (614 cells)          -50.3 ps   -0.52 ns
setup round 2 (79 cells, undone)   -50.4 ps   -0.28 ns
slew rounds (29 drivers to SLVT)   -50.3 ps   -0.52 ns    113           14.59%
=================================  =========  ==========  ============  ===========

Round 2 left the worst path 0.1 ps worse, so the stage undid it by its rule, although it halved
the total. Setup and slew end worse than in full pass 16 (-39.7 ps, 92 pins), where the same
reroute had taken the ECO's -15.7 ps to -65.3 ps before the swaps.

Clock figures and shift hold
----------------------------

On the rerouted block (5_3_eco with its own extraction, before the swaps, which touch no clock
cell), ``scripts/clock_figures.tcl`` at SS read ``rx_lclk0`` at 134.5 ps (162.1 in full pass 16)
and the ``rx_lclk1`` skew at 4.2 ps (28.9). The shift-mode hold of the write pointers into their
synchronizers at FF read 11.1 ps or more, where full pass 16 had -20.6 ps.

Own checks
----------

``make own-checks THREADS=4`` on the final database, beside sign-off:

=================  ======================================================================
Check              Result
=================  ======================================================================
check-floorplan    pass, 95 items (53.0% at the start)
scan-shift         pass, 16 chains, 4,042 shifts
xcheck             pass, every control output known in 831 samples up to 400 ns
clock-figures      pass: ``rx_lclk0`` to ``rx_lclk3`` insertion 134.5, 134.4, 122.2 and
                   125.7 ps, skew 5.2, 4.2, 4.0 and 10.0 ps; ``core_clk`` 322.5 ps, skew
                   52.0 ps; ``tx_lclk`` spread 14.1 ps, root to lane pin 374.6 to 388.7 ps
                   (runs/full-17_clock_figures.txt)
cell-mix           pass: 53.03% at the floorplan, 62.67% final, SLVT 14.57% of 164,425 cells
                   (runs/full-17_utilization.txt)
lane-report        pass: every transmit lane meets the window at SS (hold and setup 1.0 to
                   3.0 ps) and at FF (5.8 to 8.4 ps); every receive lane captures (setup
                   36.8 ps or more, hold 105.6 ps or more) (doc/lane_report.rst)
model-check        pass at SS and FF: every port group within 6 ps of the block; the lanes'
                   shared-tree credit up to 13.9 ps
=================  ======================================================================

``make handoff THREADS=4`` built every view. doc/lane_report.rst was generated from this run's lane
reports (``make lane-report-doc LANE_RUN=full-17 LANE_COMMIT=546bc0e LANE_REPORT_RUN=no``).
runs/full-17_final.png is the final database after fill (``make picture PICTURE_STAGE=6_final``).

Sign-off
--------

``signoff run signoff/tte.toml --only slack,electrical -j 8`` on the final database (25 minutes,
its own output folder, commit 885b6bf) gave the failing items, and signoff/pending took them
(commit f1ffcfb): shift hold at FF and TT and slew at FF now pass and their rows went; setup at SS
and slew at SS and TT took this pass's figures. ``signoff run signoff/tte.toml -j 10 --record``
then ran on f1ffcfb, beside ``make own-checks``, with the locked limits in place (54 minutes):

==============  ==========================================================================
Verdict         SIGNOFF OPEN (not signed off)
Passed (26)     lock, size, placement, structure, design, grid, equiv, bench, coverage,
                lvs, macros, gatesim, crossings, drc, mutants, rtl, power, parasitics,
                corners, ir, exceptions, clocks, constrained, sdc, routing, goals
Open            slack: setup/func/SS -50.3 ps on 33 of 48,061 endpoints (0.52 ns in all),
                worst ``u_tags.release_group[0]`` to ``u_tags.release_timed_out``;
                electrical: slew at SS and TT in both modes (113 and 11 pins, worst
                483.2 ps)
N/A             rebuilt, frozen, antenna, levels, faults, record
==============  ==========================================================================

Hold passes in both modes at every corner (worst +1.0 ps, the transmit window's hold at SS;
register to register +1.9 ps in shift at FF, where full pass 16 had -20.6 ps). Power 140.34 mW,
IR drop 1.07% (7.51 mV) on VSS and 1.08% (7.55 mV) on VDD, port register skew 21.9 ps at SS;
routing, LVS and DRC clean on 163,481 signal nets. The check lines are in runs/full-17_signoff.txt
and the worst paths and slew violators of the probe in runs/full-17_paths.txt.

The worst setup path leaves ``release_group[0]`` through a BUFx4f and four BUFx3 stages of fanout
10 (38 to 49 fF each, 0.11 to 0.15 ns of slew) before its logic, a fan-out tree that the reroute
left on weak buffers. It is outside what this pass set out to mend.

What was not done
-----------------

The pass did not rebuild from an empty build folder: stages up to 5_3_eco_func are full pass 16's,
on files unchanged since. The partial route of the receive clock ECO did not work, so the pass
paid the whole-block reroute again, and setup and slew came out worse than in full pass 16. The
stage's 40 ps target of shift hold and its estimate-based prediction were not checked against an
extraction before the route; the final extraction and sign-off show hold met.
