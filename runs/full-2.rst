Full pass 2: frozen RTL, tag table beside bank 0, to global routing
===================================================================

Flow of commits 2bd9752 to 4a1aa56 on the frozen RTL (6dc18bb), from the placement of
runs/place-7.rst (build folder pass4, 12 and 14 threads). Clock and lane figures are at SS
(FF where named) with placement parasitics, one corner a session, on 4_cts.odb. Nothing was
extracted, detailed routing did not run, and `make signoff` was not run.

Tree and lane window (flow/cts.tcl, flow/lanes.tcl)
----------------------------------------------------

Clock input buffers in SLVT BUFx12f, lane gates in ICGx4 SLVT, and each lane's leaf buffer moved
to its pins, driving four local BUFx8 SLVT buffers, one per quarter of the lane's 34 sinks.
`make clock-figures` (estimate) on 4_cts.odb:

==========================================  =========  ==========  ===============
Figure                                      Target     Full pass 1  Full pass 2
==========================================  =========  ==========  ===============
core_clk insertion delay                    350 ps     450.3        406.4 (lane 3)
core_clk skew                               80 ps      134.5        97.1
core_clk port to tx_lclk0 / 1 / 2 / 3 pin   480 ps     480.9-568.0  461.2 / 452.2 /
                                                                    489.3 / 510.9
tx_lclk0-3 spread                           60 ps      87.1         58.7 (pass)
rx_lclk0 / 1 / 2 / 3 insertion delay        150 ps     153.6-181.7  139.3 / 171.2 /
                                                                    140.4 / 138.1
rx_lclk skew                                25 ps      4.5-11.4     2.4-4.6 (pass)
==========================================  =========  ==========  ===============

The latest core_clk sinks are the lanes' launch flops: the lane leaf buffer took 63 to 72 ps,
fed from a tree net near where the flops were before the lane stage moved them. rx_lclk1's test
mux took 53 ps against 35 on lane 0, and drives a longer wire to its root buffer.

`make lane-report` (estimate), window slack hold / setup in ps:

======  ====================  ====================
Lane    SS                    FF
======  ====================  ====================
tx 0    -12.6 / -1.9          -6.0 / 5.7
tx 1    -4.5 / -4.7           -0.5 / 4.8
tx 2    -18.7 / -8.0          -6.6 / 6.9
tx 3    -14.2 / -18.3         -4.0 / 1.1
rx 0-3  hold 16.9 to 72.1     hold 36.7 to 60.2
======  ====================  ====================

A first try of the lane stage moved the leaf buffer to the pins alone (no local buffers) and the gate to ICGx4: late / early window slack -6.6 / -18.9, -1.7 / -7.1, -10.6 / -13.7 and -14.7 / -14.2 ps for lanes 0 to 3, with the lane's end flops clocked up to 20.6 ps after the leaf against 0.6 ps for its middle ones; the local buffers were added for that. Full pass 1 missed by up to 46 ps at SS. The clock within a lane now spreads by under 1 ps; what
is left is the spread between a lane's pins, from the flops' distance to their local buffer (0.5
to 7 ps), the wire from port buffer to pin (1.5 to 11 ps) and rise against fall, and the 5%
derates on the 100 to 135 ps of each side after the lane leaf.

Repair after the tree (flow/cts_repair.tcl)
-------------------------------------------

Functional mode: setup repair from -182.0 ps (1,082 endpoints) to +10.0 ps in 3 minutes, then
hold repair, 6,665 buffers (+1.8%), hold +14.3 ps and setup +9.3 ps. The first try of this stage
stopped with RSZ-3009 on the enable of lane 3's clock gate, which the lane stage had frozen; the
gates are now unfrozen for repair sessions. Shift mode: 796 hold buffers, hold +14.7 ps.

Global routing (flow/route.tcl)
-------------------------------

Five extra iterations left 210 overflowed edges (M2 66, M4 104, M6 33, others 7; 38.6% usage).
With global-route parasitics the functional setup read -200.9 ps over 1,997 endpoints (worst at
u_tags.ev_dropped_cpl). A setup repair of the worst path had not finished one round in 25
minutes and was stopped; the stage now leaves setup out. Hold repair at global route then found
472 endpoints (-19.2 ps, at lane 3's launch flop scan inputs) and stopped with GRT-0232, and the
incremental global route that follows it failed the stage with GRT-0116 (congestion), since it
has no -allow_congestion. A first routing try with the stock 50 extra iterations was stopped after 15 of them (about one and a half minutes each), and the stage was restarted with five. There is no 5_route.odb, so no detailed routing, GDS or sign-off run.

Excerpts: runs/full-2_clock_figures.txt, runs/full-2_lane_report.txt and runs/full-2_route.txt (global-route congestion table, hold repair and setup repair after the tree).

The picture runs/cts.png shows 4_cts.odb of this pass.
