Full pass 12: the release candidate from an empty build folder
==============================================================

Full pass 12 is ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads, and detailed routing at 12,
in an empty build folder on a new machine. Synthesis to global routing ran on commit 6a95069, and
the rest from commit 3215c37, whose changes (the ECO route's attempts, ``ROUTE_THREADS`` and a
probe script) touch no input of the earlier stages. The RTL is the frozen one of commit 6dc18bb.

Stages to global routing
------------------------

Synthesis gave 138,388 cells, as in full passes 9 to 11. After the tree, setup read -17.8 ps
(TNS -216.7 ps) with placement estimates, and hold repair put 5,983 functional and 1,485 shift
hold buffers. Lane window slack at SS after the lane stage, placement estimates: lane 0 late 1.9
/ early 1.7 ps, lane 1 2.0 / 1.2, lane 2 1.6 / 1.2, lane 3 2.0 / 1.2. The global route had no
overflow (1,693,537 um) and took 10.8 minutes, and hold repair on its parasitics put 863 buffers
(hold +13.8 ps, setup -60.4 ps and TNS -289.5 ps, 157,396 cells). The figures differ from full
pass 11's (-45.7 ps, 5,980 hold buffers) since the lane stage names its nets apart (commit
1bd8e92). From the start of synthesis to the saved global route took 1 h 35 min.

Detailed route
--------------

Detailed routing ran at 12 threads (``ROUTE_THREADS``, commit 62ce8d4) in 61 min 15 s, against 2 h
36 min at 8 threads for full pass 10:

=========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========
0          78,428      8          206
1          24,677      9          121
2          24,252      10         38
3          3,673       11, 12     27
4          1,348       13 to 15   1
5          710         16         0
6          366
7          273
=========  ==========  =========  ==========

It laid 1,396,664 um of wire (M2 245,280, M3 437,196, M4 363,609, M5 166,726, M6 136,143, M7
47,708 um) and 2,048,043 vias. runs/full-12_final.png is the final database after the ECO route and fill.

ECO
---

The shift-mode session repaired hold from -18.9 to +10.1 ps and listed 238 nets to route again.
The functional session, on the extracted layout at SS:

=============================  =========  ==========  ============  ============
Step                           Setup      TNS         Slew misses   SLVT share
=============================  =========  ==========  ============  ============
before the ECO                 -209.3 ps  -17.55 ns   1,245         14.78%
slew and load repair           -136.0 ps  -7.29 ns    2             14.72%
threshold swaps (560 cells)    -22.2 ps   -0.06 ns    0             15.07%
setup repair (22 cells)        +5.0 ps    0           0             15.07%
hold repair                    +5.0 ps    0           0             15.06%
=============================  =========  ==========  ============  ============

Slew repair put 514 buffers on 433 nets and resized 42 cells. The ECO listed 1,345 functional
nets to route again.

ECO route
---------

The ECO route now starts from the touched nets alone and adds the nets around a pin that stopped
an attempt (commit 62ce8d4). Both partial attempts stopped within minutes on a scan-enable pin of
an untouched flop::

    attempt 1, 1,581 nets:  [ERROR DRT-1231] Pin u_ingress.piece_fields\[25\]$_DFFE_PP_/SE does not have access point
    attempt 2, 1,658 nets:  [ERROR DRT-1231] Pin u_tags.g_tag\[12\].u_entry.missing\[1\]$_DFFE_PP_/SE does not have access point

That makes seven partial reroutes on this block that stopped on DRT-1231. The last three stopped
at the SE or SI pin of a flop that the ECO did not change. The third attempt destroyed the wires of all 155,970
routed signal nets and routed the whole block from the guides:

=========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========
0          72,528      7          26
1          19,660      8, 9       14
2          18,649      10         5
3          1,821       11, 12     3
4          339         13         0
5          114
6          87
=========  ==========  =========  ==========

It ended with no violation after iteration 13. The attempts took 6.6, 8.6 and 43.4 minutes at 12
threads, 58.6 minutes in all, from the end of the functional ECO session to the saved 5_3_eco. The block then has 1,356,922 um of wire (M2 242,026, M3 431,091, M4 357,058, M5
155,626, M6 128,956, M7 42,163 um), 39,742 um less than after the first detailed route, and
2,008,529 vias. The finish stage renamed no net, since the lane stage now names its nets apart.

Global-route estimate with a fitted layer RC
--------------------------------------------

scripts/layer_rc_probe.tcl routed this pass's 5_1_global_route again with the flow's settings
and timed the same routes twice (runs/full-12_layer_rc_probe.txt, 3 threads beside the detailed
route). With the kit's layer values the worst path read -56.3 ps (TNS -273.2 ps, 398 slew misses);
with the fit of runs/full-10_layer_rc.txt, -147.5 ps (TNS -3.19 ns, 779 slew misses). The
extracted layout read -209.3 ps with 1,245 slew misses, so the fit takes the estimate about 91 of
the 153 ps towards the extraction. The worst endpoint is u_tags.expired_seen[0] in all three.

With ``PROBE_REPAIR=1`` the same probe repaired on the fitted estimate: slew and load repair took
14 minutes and left no slew miss (-111.8 ps), and threshold swaps took 2 minutes to -5.0 ps. After
detailed placement and the incremental global route, though, it read -495.9 ps with 478 slew
misses: a reset buffer that the slew repair had added drives 132 fF
(``core_rst_n_tags`` to ``u_tags.g_tag[225].u_entry.state[2]``). Why the incremental route gave
that net so much wire has not been read yet. A repair at global routing on the fitted estimate
would leave the routed ECO far less to do, but that step must be understood first.

Sign-off
--------

``signoff run`` (runs/full-12_signoff.txt, runs/signoff.csv recorded from it) ended in SIGNOFF
FAIL: 23 checks passed, and routing, lvs, parasitics, slack and electrical failed.

================  =================================================================================
Check             Failing items
================  =================================================================================
routing, lvs,     638 nets open, without parasitics at every corner: the ECO's new nets (``netNNNNN``,
parasitics        such as the outputs of its repair buffers wire14671 and load_slew15074), never routed
slack             setup at SS -56.7 ps, 37 of 47,280 endpoints, 0.43 ns in all, worst
                  u_tags.release_group[0] to u_tags.release_age; output hold at SS -0.2 ps on 2 of 410
                  lane endpoints (tx_lane3_data[25]); every other mode, corner and kind passes
electrical        17 pins over the 320 ps slew limit at SS in both modes, worst wire14777/A at 460.8 ps;
                  no load miss, and TT and FF pass
both              pending rows of full pass 4 that no longer match a failure (load at every corner,
                  slew at TT and FF, output setup at SS and TT, output hold at TT and FF, shift-mode
                  output hold at FF)
================  =================================================================================

runs/full-12_paths.txt holds the worst setup path and the slew violators at SS and the global route's congestion by layer, and runs/full-12_utilization.txt the cell mix. The other checks passed: lock, size, design, placement, structure, grid, bench, coverage, equiv,
crossings, macros, gatesim, rtl, drc, power (140.19 mW), mutants, corners, ir, exceptions,
constrained, clocks, sdc and goals. The open nets come from the ECO route: its whole-block attempt
kept the guides of the incremental global route, which has none for a net that the ECO created,
and the detailed router routes no net without guides and counts no open. A session on 5_3_eco.odb
counted the same 638 nets without wires, and 0 on 5_route.odb. The setup and slew misses come
from the same reroute: against the first route's extraction the ECO had left +5.0 ps and no slew
miss. The whole-block attempt now routes globally again first, every net of two or more pins must
have wires after the ECO route (commit 8bfc941), and a stage of threshold swaps against the
rerouted block's own extraction follows it (5_4_swap, commit e7091ee).

Of the project's own checks, check-floorplan (95 items), scan-shift (16 chains), xcheck, cell-mix
(52.93% at the floorplan, 15.03% SLVT of 158,713 cells) and model-check (every port group within
6 ps at SS and FF) passed. clock-figures and lane-report stopped on the 638 unannotated nets, as
they must, so this pass has no extracted clock figure and no lane report.


Pass 12b
--------

The fixed ECO route (commit 8bfc941) and the threshold swaps were run from this pass's
5_3_eco_func database in a second build folder, at 8 threads and 12 for the routing. The
whole-block global route had no overflow (13.4 min), and the detailed route reached 0 violations
after iteration 8 (80,625, 23,297, 21,882, 1,949, 352, 84, 27, 27, 0), with 1,426,759 um of wire.
The check of unrouted nets passed. The rerouted block's own extraction then read far worse than
full pass 12's:

================  ==================  ==================
Figure at SS      Full pass 12        Pass 12b
================  ==================  ==================
setup             -56.7 ps, 0.43 ns   -561.9 ps, 184.8 ns
slew / load       17 / 0              1,078 / 3
hold              -0.2 ps             +2.4 ps
wire              1,356,922 um        1,426,759 um
================  ==================  ==================

The swap stage then stopped with a segmentation fault inside repair_timing, in the global
router's callback on a master swap (grt::GlobalRouter::addDirtyNet from odb::dbInst::swapMaster,
with 2,178 endpoints to repair). Neither the cause of the -561.9 ps nor the crash has been read
yet. So a fresh global route of the whole block after the ECO is no cure: full pass 12 kept the
first route's guides for the old nets and lost the new ones, and pass 12b routed every net anew
and lost the timing. The next step is to keep the first route's guides and give only the ECO's
new nets fresh ones, and to run the swaps where the global router has no callback.
