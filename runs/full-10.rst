Full pass 10: the clock trees' input buffers behind their test muxes
======================================================================

Full pass 10 runs the flow of commit e6ddda3 at 8 threads. Its stages up to placement have the
same inputs as full pass 9's, so it starts from that pass's placed database (3_place, copied into
its own build folder). The tree stage is the first that differs.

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

Not run in this session
-----------------------

The pass was stopped after global routing, in detailed routing, which takes three to four hours
on this layout and could not end within the session. The first stop ended only the make recipe's
wrapper, so the router ran on for 28 minutes beside full pass 9's route before it was ended too. Extraction, the ECO, the final database, the hand-off views and ``make signoff`` have
not run on it.
