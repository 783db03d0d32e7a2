Full pass 9: the second placement through routing
===================================================

The machine was new again and every build folder was gone. Full pass 9 ran the flow of commit
8605a8c (equal to 1e52b37's, with the second global placement) from synthesis in an empty build
folder at 8 threads, on the frozen RTL of 6dc18bb. Commit dc3c762 changed only the ECO stage's
files, before the pass reached them, so the stages up to routing have the same inputs at both
commits.

Stage figures
-------------

Flow reports at SS with the fitted wire estimate up to the tree, and with the kit's layer RC at
global route. Synthesis, legalization and placement repair equal full pass 8's, so the flow
repeats at 8 threads with the second placement too.

======================  ==============================  ==============================
Stage                   Full pass 7 (region alone)      Full pass 9 (second placement)
======================  ==============================  ==============================
synthesis               138,388 cells, 10.7% SLVT       the same
legalization            633 overflowed edges in the     12 in the same probe (full
                        five-iteration probe            pass 8)
placement repair        core_clk -31.5 ps, TNS          -43.4 ps, TNS -36.8 ns, 39 min
                        -36.4 ns
lane window (estimate)  +1.1 to +2.0 ps at SS           +1.2 to +2.0 ps at SS
after the tree          slew 141 and load 17 to none;   slew 66 to none (977 buffers);
                        setup -29.2 ps in 18.5 min;     setup -19.5 ps in 11.4 min;
                        5,451 hold buffers              6,152 hold buffers; core_clk
                                                        -20.2 ps setup, TNS -0.27 ns,
                                                        hold +14.8 ps
shift mode              hold +15.0 ps                   hold +15.0 ps (1,309 buffers)
global route            stopped at its 43rd extra       no overflow after 12 extra
                        iteration after 3 h 30 min      iterations, 21 min 54 s;
                                                        1,693,525 um
global route timing     not reached                     setup -57.0 ps, TNS -0.33 ns,
                                                        435 slew misses; 852 hold
                                                        endpoints, 834 buffers
======================  ==============================  ==============================

The second placement therefore stays. It costs 12 ps at placement, but after the tree the pass
reads -20.2 ps against -29.2, and global routing ends without overflow in 22 minutes, where
the region alone had not ended after three and a half hours.

Global route against the tree
-----------------------------

Global-route parasitics read 37 ps worse than the tree's estimate, beyond the 20 ps that the
closure aims at. The worst path (runs/full-9_paths.txt) runs from a tag entry's state register,
u_tags.g_tag[146].u_entry.state[2], to u_tags.expired_seen[0]. An OR3x1 cell there drives
20.5 fF at 318 ps of slew and takes 165 ps, and the launch clock arrives 49 ps after the
capture clock. These estimates use the kit's layer RC, which the fit of the placement estimate
left alone (plan, "Wire parasitics of the estimates").

Receive clocks
--------------

``make clock-figures`` on the tree database with placement estimates read core_clk's insertion
delay at 357.0 ps (skew 53.5 ps), and rx_lclk0 and rx_lclk1 at 204.5 and 173.6 ps against
150 ps. rx_lclk2 and rx_lclk3 read 149.0 and 126.8 ps, and the transmit clocks spread 10.6 ps.
Each receive FIFO's write side sits between its capture flops at the pins and the deskew and
reassembly logic beside the reassembly banks in the east half. Without the tag region's wall the
second placement pulled the FIFOs of lanes 0 to 2 east, 110, 77 and 38 um from their clock pins,
and lane 0's tree runs the whole way.

A probe kept a region for each lane's write side (capture flops, FIFO words and write pointer,
1,024 cells) at its clock pin through the second placement. Global placement stopped on
GPL-0305 both times, at 45% and at 30% of the region's area: the placer set each lane region's
target density to -0.06. Receive-lane regions had stopped the same way in full pass 5.

A third probe moved the same 1,024 cells of each lane into a 29.9 x 12.0 um box at its clock pin
after the second global placement, by script, and left them to legalization. Each lane's FIFO
words then legalized with their median within 1.2 um of the pin in x (run row probe-rx-move).
Setup before repair read -536.2 ps and TNS -1,232 ns at legalization, against -515.4 ps and
-1,208 ns, since the FIFOs' read paths to the deskew logic grow by up to 110 um; those paths had
176 ps or more of slack at global route in this pass. A five-iteration global route of that
placement overflowed 317 edges against 12, most of them in and beside the boxes of lanes 0 and
1: each lane's 264 FIFO word outputs now run east along the lane band to a read mux that stayed
behind (probe-rx-move-grt). The move is therefore not in the flow. The next attempt moves the
read mux with the words, so that only the 33 bits of the read data cross to the deskew logic.

Transmit lanes
--------------

``make lane-report`` on the tree database with placement estimates: every transmit lane passes
at SS (spans 30.4 to 31.5 ps, worst hold +1.1 ps and setup +1.3 ps) and at FF (spans 18.8 to
19.5 ps, worst hold +7.9 ps and setup +6.6 ps).

Detailed route
--------------

Detailed routing started at 19:40 after global routing and hold repair and ran at 8 threads.
After iterations 0 to 14 the router counted 62,513, 23,197, 23,089, 3,771, 1,579, 779, 561,
429, 348, 289, 170, 111, 73, 55 and 54 violations, 3 h 28 min in. Full pass 4 took 89 minutes in
all and reached none after its twelfth iteration. The first three iterations took about 2 h
here, and from the eleventh on the count falls only slowly. The run was still going when these
records were landed.

Detailed route, second run
--------------------------

The first detailed route ended with its machine session. The machine and its build folders
remained, so the route stage was split in two (commit 03795df) and detailed routing was run again
at 8 threads from the saved global route, whose guides the database keeps. It repeated the first
run's counts exactly: 78,540 violations after iteration 0, then 24,504, 24,132, 3,884, 1,616, 803,
572, 429, 348, 289, 170, 111, 73, 55 and 54 after iteration 14 (the counts quoted above were the
router's running counts before each iteration's last step). The count then fell to 4 after
iteration 20 and to 2 after iteration 35, and stayed at 2 through iteration 44, at about 4.5 min
an iteration. Iterations 0 to 2 took 2 h 5 min beside the probes of this session, against 1 h 50
min in the first run. The limit of 64 iterations leaves the router running until about 06:05, so
the remaining stages of this pass ran after these records were landed.

The two remaining violations are not yet located; the router writes its report at the end.

Not run
-------

Extraction, the ECO with its threshold-first stage, finish, the hand-off views, ``make signoff``
and the own checks on the routed layout. No layout figure of the README comes from this pass.
CI passed on dc3c762 (35 min 43 s) and on 3d54afe (41 min 13 s), each beside this pass.

Pictures and excerpts
---------------------

runs/full-9_grt.png is the global-route database (5_1_global_route): the tag logic spread
between the staging buffer and the reassembly banks without the region's wall. runs/full-9_paths.txt
has the core_clk endpoints and the worst path at global route, runs/full-9_route.txt the
utilization, the global route's congestion by layer and the router's violations by iteration,
and runs/full-9_clock_estimates.txt the clock figures and lane report on the tree database with
placement estimates.
