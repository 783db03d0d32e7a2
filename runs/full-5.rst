Full pass 5 (partial): fitted wire estimate, tag region, lane stack, routed ECO
===============================================================================

Flow of commits 80fc9a0 to c1e6b0d on the frozen RTL (6dc18bb), built from synthesis in an empty
build folder (pass6) at 8 threads. The pass did not reach the GDS in this session, so sign-off did
not run on it. It was stopped at global routing, and its figures below are the flow's own reports
with estimated or global-route parasitics. The ECO stage was tried on full pass 4's routed layout
instead (probe-eco rows of runs/runs.csv).

Diagnosis and fixes
-------------------

Full pass 4 missed setup by 137.8 ps at SS. Its worst path read +5.5 ps after the tree, -194.8 ps
at global route and -323.4 ps on the extracted layout, so every repair before routing saw wires far
kinder than the routed ones. We fitted the placement estimate to full pass 4's extraction (plan,
"Wire parasitics of the estimates"): 47.9 ohm and 0.220 fF per um for signal wires, in place of the
kit's 32.3 ohm and 0.173 fF. With it, placement repair of the same netlist reads -70.0 ps where it
read -8.2 ps before, so the repairs now see the misses that routing used to reveal.

The tag logic (31,520 cells on paths between tag registers) is kept in an 80.8 um square beside
the tag table's pin face during global placement (flow/floorplan.tcl). On the same netlist and
estimate, placement repair then reads -40.6 ps and 39.5 ns of negative slack, against -70.0 ps and
56.0 ns without the region, for 18% more wire length.

The lane clock gates are taken off core_clk's tree while the builder runs. The builder had counted
them as macros and split the root into two trees, which cost every register one buffer stage.

The transmit lanes have one cell stack at every pin and no delay chain (review row L1, which is
open).

Stage figures (pass6, SS)
-------------------------

======================  ==========================================================================
Stage                   Figure
======================  ==========================================================================
synthesis               138,388 cells, as full pass 4
legalization            worst -520.6 ps (lane outputs before the tree), TNS -1,358,987 ps
placement repair        core_clk -42.5 ps, receive crossing +72.8 ps (full pass 4: -8.2 ps with
                        the kit's estimate)
lane window             +1.0 to +2.0 ps late and early on every lane, estimated
after the tree          slew misses 111 to 8, load 8 to 0 (15% margins); setup repair to -5.9 ps;
                        core_clk -6.5 ps after hold repair (8,004 buffers)
global route            stopped at its 20th extra iteration against overflow, ten minutes an
                        iteration by then (full pass 4 cleared it after 14, in 18 minutes)
======================  ==========================================================================

Congestion
----------

A five-iteration global route of the tree database left 9,169 overflowed edges, 60% of them
inside the tag region and 27% in the lane band below it, between x = 60 and 120 um
(runs/full-5_congestion.txt). runs/cts.png shows the tree database, with the region's square west of the tag table. The same router on legalized placements left 141 overflowed edges
without a region and 4,576 with this one. The region packed a quarter of the design at 55%
density and reached halfway into the lane band, where lane 1 and its pins sit. With the region
at 45% and above the lane band it left 558, so the flow now uses that (commit after e8a41e6). A
placement from synthesis with that region and the corrected mux placement (pass7 folder, run rows
full-6-place, full-6-lanes and full-6-cts) read
-31.5 ps on core_clk and 36.4 ns of negative slack after placement repair, against -42.5 ps with
the first region, and the receive crossing +111.7 ps. Its lane stage read window slack of +1.1
to +2.0 ps at SS on every lane, as before. After the tree its slew and load repair took
141 slew and 17 load misses to none on the fitted estimate, and the run was stopped in setup
repair at the end of the session.

What failed
-----------

The first placement moved every test mux to the scan_clk pin, because scan_clk feeds all five
muxes and the placement step took each clock's loads. The receive clocks then ran from the west
edge to their lanes: rx_lclk3 reached its capture flops 462 ps after its pin, hold repair put up
to 28 buffers on each receive input, and setup on those inputs read -147.6 ps after the tree.
flow/place.tcl now moves a mux only for the clock that alone feeds it; a legalization probe put all
four receive muxes at their pins. The pass was not rerun with that fix.

Receive-lane regions like the tag region made global placement diverge (GPL-0305) and were taken
out.

The first ECO probes on full pass 4's routed layout stopped in the resizer on global routes rebuilt
from the routed database (RSZ-0074, GRT-0703). The ECO now repairs before incremental routing
starts and estimates the nets that it changes from placement. On that layout, shift-mode hold
repair touched 238 nets, and the functional repair took setup at SS from -323.4 to -183.9 ps
(slew and load) and to -55.9 ps (setup, 599 s at 4 threads), with TNS -1,055 ps, slew misses from
4,073 to 122 and load misses from 9 to 0. The route of the 6,162 touched nets then stopped in the
detailed router on a pin without an access point (DRT-1231), on the scan-enable pin of a flop
that the ECO had not touched (u_ingress.skid_address[38]). The stage reruns the route with that
pin's net added. The second attempt stopped the same way on another untouched flop's scan-enable
pin (u_rx_reqq.posted_beats[13][0]), at 60% of the first router iteration, about 12 minutes into
each attempt at 4 threads. A third attempt, with both nets added, stopped the same way at 90%. A retry per pin will not finish in reasonable time. The next step is
to route again, from the start, the nets of every untouched cell that abuts a new or resized
one, or at least their scan-enable nets.

Not run
-------

Detailed routing, extraction, finish, the views, `make signoff` and the own checks on this pass.
CI (`.ci/run` with an empty HOME) passed on commit 24c4c30 in 25 min 40 s and on 697b083 in
22 min 25 s.

Excerpts
--------

runs/full-5_paths.txt (slack by group after placement repair in both folders, worst endpoints
after the tree, the receive path that the misplaced mux broke, utilization),
runs/full-5_congestion.txt (overflow map and the routing probes) and runs/cts.png (tree database
of the pass6 folder). runs/runs.csv rows probe-rc-free to ci-3 are this session's runs and probes.
