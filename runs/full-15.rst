Full pass 15: release 1.1, the mended RTL from an empty build folder
===================================================================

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
