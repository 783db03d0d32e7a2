Full pass 10: the clock trees' input buffers behind their test muxes
======================================================================

Full pass 10 runs the flow of commit e6ddda3 at 8 threads through global routing. Its stages up
to placement have the same inputs as full pass 9's, so it starts from that pass's placed database
(3_place, copied into its own build folder). The tree stage is the first that differs. Detailed
routing and extraction ran on the flow of a9181f5 to e740542, and the ECO route and the finish
stage on flow/eco_route.tcl, flow/route_markers.tcl and flow/finish.tcl of commit 58d41a1 (the
other flow files of that commit differ from e740542's in comments only).

Cause and fix
-------------

On full pass 9's tree, with placement estimates at SS, the path from the ``core_clk`` port to its
latest register ran through the input buffer (14.3 ps), the AO22 test mux (40.7 ps, driving
12.9 fF at 74 ps of slew), a repeater that the tree's net repair had put on the long wire
(36.4 ps), and then the tree's root and eight levels of BUFx12f. The mux drove the wire to the
centre of the core, and it is the weakest cell there.

The tree stage now moves each clock's input buffer from ahead of its test mux to behind it once
the trees are built. The mux then drives only the short wire to the buffer beside it, and the
BUFx12f drives the long one. Moved before the tree, the tree builder found no clock net at all,
because it skips a root net that a buffer drives (CTS-0105). Two other ideas were probed on the
same placement and dropped: larger leaf clusters (size 30 against the builder's 10) took two
H-tree levels off but read 368.0 ps against 361.7, and global-route layer adjustments weighted
toward M2 and M3 left 48 overflowed edges after 15 iterations and 7.5% more wire (run rows
probe-tree-clusters and probe-grt-layers).

Stage figures
-------------

Clock figures and lane report are ``make clock-figures`` and ``make lane-report`` on the tree
database with placement estimates (CLOCK_PARASITICS=estimate), not on an extracted layout.

======================================  ======================  ======================
Figure at SS                            Full pass 9             Full pass 10
======================================  ======================  ======================
core_clk insertion delay / skew         357.0 / 53.5 ps         328.4 / 53.5 ps
rx_lclk0 insertion delay / skew         204.5 / 24.5 ps         169.8 / 24.5 ps
rx_lclk1 to rx_lclk3 insertion delay    173.6, 149.0, 126.8 ps  141.4, 127.9, 118.3 ps
core_clk port to tx_lclk pins           404.5 to 415.0 ps       375.8 to 386.4 ps
tx_lclk0-3 spread                       10.6 ps                 10.6 ps
TX lane window, worst hold / setup      +1.1 / +1.3 ps          +1.1 / +1.2 ps
TX lane window at FF                    +7.9 / +6.6 ps          +7.9 / +6.5 ps
after the tree, setup / TNS / hold      -20.2 ps / 0.27 ns /    -17.8 ps / 0.22 ns /
                                        +14.8 ps                +14.8 ps
hold buffers, functional / shift        6,152 / 1,309           5,980 / 1,485
shift-mode hold                         +15.0 ps                +14.9 ps
global route, no overflow in both       21.9 min, 1,693,525 um  21.6 min, 1,686,912 um
global route timing after hold repair   -57.0 ps, TNS 0.33 ns,  -45.7 ps, TNS 0.23 ns,
                                        435 slew misses         443 slew misses
======================================  ======================  ======================

``core_clk`` now meets the 350 ps target on the estimate, with 21.6 ps to spare, and the plan's
aim of 330 ps. rx_lclk1 comes under 150 ps. rx_lclk0 still misses by 19.8 ps, because its FIFO
write side lies 110 um east of its pin (full pass 9's record). Three placements that were meant
to keep it there all failed (regions, moving the write side, moving it with the read mux), so that
miss stays pending with this figure.

At global route the worst paths are again all in the tag logic, 11 endpoints below zero
(runs/full-10_paths.txt). The worst runs from a tag entry's state register to
u_tags.expired_seen[0]. An OR3x1 drives 13.9 fF at 218 ps of slew and an AOI22x1 drives 14.3 fF at
255 ps, and the launch clock arrives 47 ps after the capture clock, since the tag entries sit on
later leaves of the tree than the summary registers. The ECO's sizing and buffering against the
extracted layout is meant for the first part. The second would need the capture registers' leaves
made later by a few tens of ps (useful skew), which the flow does not do yet. A probe on the tree
database with placement estimates found room for it there (probe-useful-skew). Every endpoint
below zero at that stage is a completion-index register, u_order.u_completion.index[0][*], at -17.8
ps at worst. Paths launched from those registers have 582 to 643 ps of setup slack, and their own
inputs 88 to 97 ps of hold slack.

runs/full-10_grt.png is the global-route database: the reassembly banks in the east, the staging
register files on the west edge, and logic spread over the rest of the core without visible holes
other than the macros' channels. On that database (runs/full-10_utilization.txt) the block holds
157,952 cells at 62.58% utilization, 14.76% of them SLVT, before the ECO and fill.
runs/full-10_paths.txt has the worst paths and the congestion by layer, and
runs/full-10_clock_estimates.txt holds the clock figures and the lane summaries at SS and FF.

Detailed route
--------------

The first detailed route of this pass was stopped by hand after 28 minutes in the last session.
It was started again from the saved global route with the iteration limit lowered from 64 to 40
(commit a9181f5), stopped 11 minutes in for that change, and then ran to the end alone at 8
threads:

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

The router stopped with no violation after iteration 16, in 2 h 36 min (9,377 s). It laid
1,397,267 um of wire (M2 244,432, M3 436,053, M4 362,054, M5 168,697, M6 138,357, M7 47,671 um)
and 2,038,268 vias.

Unannotated lane nets
---------------------

``make clock-figures`` and ``make lane-report`` on the routed database stopped on the parasitic
annotation report, which listed 144 partially annotated drivers::

    [WARNING STA-1652] .../5_route.spef line 985381, pin scan_out_tx_lane2_22:34 not found.
    Found 2195 unannotated drivers.
    Found 144 partially unannotated drivers.

The lane stage had given each net it creates the name of the buffer that drives it
(``scan_out_tx_lane*``, ``lane_input_tx_lane*``, ``clock_match_tx_lane*``). OpenRCX writes a
net's inner nodes as NAME:N, and the SPEF reader took those for pins of the same-named instance,
so the 144 nets were read without parasitics. The other 2,195 drivers are the tree's dummy loads,
which drive no net, and eight unused ``tlp_in_hdr`` inputs. The lane stage now names its nets
apart (commit 1bd8e92), and the finish stage renames any net that carries an instance's name
(commit 5b4a298). On a copy of this routed database the rename touched 144 nets, and a new
extraction left no partially annotated driver. The ECO of this pass still read the first SPEF,
so it timed those 144 lane nets without wires. The lane cells are frozen, and the ECO does not
change them.

ECO
---

The shift-mode session repaired hold from -16.1 to +10.0 ps. The functional session, on the
extracted layout at SS:

=============================  =========  ==========  ============  ============
Step                           Setup      TNS         Slew misses   SLVT share
=============================  =========  ==========  ============  ============
before the ECO                 -194.9 ps  -12.19 ns   1,121         14.78%
slew and load repair           -128.9 ps  -7.05 ns    2             14.73%
threshold swaps (590 cells)    -9.5 ps    -0.02 ns    0             15.10%
setup repair (10 resized)      +5.1 ps    0           0             15.09%
hold repair (96 buffers)       +5.1 ps    0           0             15.09%
=============================  =========  ==========  ============  ============

On the worst path (runs/full-10_paths.txt) the extraction reads the OR3x1 and AOI22x1 loads at
18.2 and 20.1 fF against 13.9 and 14.3 fF at global route, which adds 24.6 and 48.7 ps to them
and 25.6 ps to the AND5x1 behind, and the launch clock arrives 18.3 ps later. Functional hold ends at +10.0 ps. Slew repair added 491 buffers on 419 nets. The global route had
read -45.7 ps, so the fitted estimate was still 149 ps kinder than the extracted layout on the
worst path. The sizing and swaps closed that gap. The ECO lists 1,257 functional and 188 shift
nets to route again.

The first ECO route stopped at once on ``[ERROR ODB-0370] Attempt to disconnect term A of
dont_touch instance u_tx_lane0.u_valid_buffer``. A neighbour net of a new cell ran to a frozen
lane cell, and the router learns of a net only through a pin reconnected after the incremental
route starts. The neighbour search now leaves frozen cells and nets as routed, and a frozen cell
or net is unfrozen only while its pin is reconnected (commit 58d41a1). The second try added
44,340 neighbouring nets, 45,784 nets to route again in all. Its detailed route left 55,716
violations after iteration 0 and 7,947 after iteration 1, and stopped in iteration 2 on::

    [ERROR DRT-1231] Pin u_order.u_posted.fields\[0\]\[1\]$_DFFE_PP_/SI does not have access point

That is the fifth partial reroute on this block to stop on a pin without access. Four on full
pass 4's layout took the touched nets alone, then with the blocked pins' nets, then with every
scan-enable net, and this one took every net within a micron of a changed cell. Each time the pin
belongs to an untouched flop whose net is routed again among wires that stay fixed. The make
recipe then started the second attempt, which destroys the wires of all 111,863 routed signal
nets and routes the whole block from the guides. It read 71,868 violations after its iteration 0
and was still running when these records were landed, so the final database, the extracted clock figures, the lane report and ``make signoff``
have not run on this pass.

Next for the ECO route: a partial reroute has now failed on five tries, and each costs about 45
minutes before it stops. The whole-block route takes about as long as the first detailed route.
The larger gain is upstream. The global-route parasitics read -45.7 ps where the extraction read
-194.9 ps, so the repair after global routing works on a picture some 150 ps too kind. Fitting
the global-route layer RC to this extraction, as the placement estimate was fitted to full pass
4's, would let that repair do the sizing, and leave the routed ECO to threshold swaps, which need
no new routing. A first fit on 4,355 nets of this layout (scripts/layer_rc_fit.py,
runs/full-10_layer_rc.txt) reads 7 to 32% more capacitance per um than the kit's layer values
that the global-route estimate uses (M2 0.197 against 0.185 fF/um, M6 0.233 against 0.176), and
12 to 32% less resistance on M2 to M4. The capacitance fits to within 9.9% per net on average
and the resistance to within 1.4%. The flow does not use these values yet.

Release candidate
-----------------

Full pass 11 runs ``make signoff`` at 8 threads in an empty build folder: synthesis to the tree
(4_1_tree) on commit 7715329, and the lane stage on from commit 1bd8e92 after a restart for the
lane nets' names. Its synthesized netlist is identical to full passes 9 and 10 (same checksum),
and every figure of its logs through global routing equals full pass 10's: -17.8 ps, TNS
-216.7 ps and 5,980 hold buffers after the tree, 1,485 shift hold buffers, and -45.7 ps, TNS
-230.4 ps and hold +14.9 ps at global route. Its global route took 19 min 40 s. The run was
stopped when its detailed route began, since that could not end within the session, and it
restarts from its saved global route.
