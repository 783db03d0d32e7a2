Full pass 18: the RTL with the link reset mends, from an empty build folder
===========================================================================

Full pass 18 lays out the RTL of commit 3dbd5fa, which carries both link reset mends (review rows
N7 and N8), with ``make finish THREADS=8 ROUTE_THREADS=12`` from an empty build folder on a
checkout of commit 36bd2b8. Its flow is that of commit 51a05e1, whose routed-layout ECO aims 40 ps
above zero for setup and keeps a 25% slew margin, because in full passes 16 and 17 the
whole-block route after the ECO took 45 to 50 ps off the worst setup slack and made 140 to 176
slew misses. The die, floorplan and every other setting are full pass 17's.

A first start of this pass (full pass 18a in runs/runs.csv), on the RTL of commit 2c209f2 with
only the settle-cycle mend, was stopped in its global route when the retry changed the RTL.

Stages
------

Figures from the stage logs (placement estimate up to the tree stage, global-route estimate at
5_1, the first route's extraction at 5_3; setup and hold at SS and FF in functional mode):

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Full pass 18
     - Full pass 16
   * - 1_synth
     - 01:17
     - 144,164 cells, 23,614 flops
     - 143,792 cells, 23,603 flops
   * - 4_3_hold_func (after the trees and repair)
     - 02:13
     - setup -28.8 ps, TNS -170.9 ps, hold +14.7 ps
     - setup -40.1 ps, TNS -1,062.6 ps, hold +14.8 ps
   * - 5_1_global_route (after repair)
     - 02:43
     - setup +1.2 ps, hold +10.8 ps, no overflow, 1,640,652 um
     - setup -23.9 ps, TNS -68.4 ps, hold +13.0 ps
   * - 5_route (detailed route, 12 threads)
     - 03:23
     - 0 violations in 39.7 min (peak 25.4 GB), 1,347,333 um
     - 0 violations in 1 h 12 min
   * - 5_3_eco_func, before the ECO
     - 03:39
     - setup -123.3 ps, TNS -11,869.5 ps, 294 slew misses
     - setup -147.5 ps, TNS -4,556.0 ps, 519 slew misses
   * - 5_3_eco_func, after the ECO
     - 03:39
     - setup -8.7 ps, TNS -37.4 ps, hold +10.1 ps, no slew miss, SLVT 16.06%
     - setup -15.7 ps, TNS -41.4 ps, hold +10.0 ps, no slew miss

The ECO's slew and load repair inserted 626 buffers on 381 nets and took setup from -123.3 to
-62.1 ps; its threshold swaps (988 cells to a faster flavour) took it to -10.4 ps, and its setup
repair (9 buffers, 144 cells resized) to -8.7 ps. The shift-mode ECO before it added 198 hold
buffers and marked 430 nets for the route again; the functional ECO marked 1,269.

Receive clock ECO
-----------------

The stage (5_3_eco_clock) removed lane 0's repeater and top buffer again (``wire4797`` and the
mux's top buffer); no register of this tree hung on a branch net. Its first run stopped: lane 0's
second ``scan_clk`` delay buffer gave 45.4 ps of expected shift hold from the lane but left 1.2 ps
into it, under the 10 ps ECO margin. Commit 95047dd takes such a buffer out again and lets the
lane keep the hold that the buffers before it gave, with a warning when that is under the 40 ps
target. The second run logged (expected hold at FF, shift mode)::

    lane 0 shift: buffer 2 removed, hold into the lane would fall under 10.0 ps
    lane 0 shift: 1 delay buffers added, hold from the lane 24.0 to 34.7 ps, into the lane 13.4 ps (expected)
    WARNING lane 0: shift hold from the lane 34.7 ps expected, under the 40.0 ps target
    lane 1 shift: buffer 3 removed, hold into the lane would fall under 10.0 ps
    lane 1 shift: 2 delay buffers added, hold from the lane 11.4 to 32.7 ps, into the lane 10.6 ps (expected)
    WARNING lane 1: shift hold from the lane 32.7 ps expected, under the 40.0 ps target
    lane 2 shift: 3 delay buffers added, hold from the lane 9.9 to 42.3 ps, into the lane 23.8 ps (expected)
    lane 3 shift: 2 delay buffers added, hold from the lane 12.5 to 41.0 ps, into the lane 45.7 ps (expected)

In full pass 16 the hold from the lanes fell by up to 30.7 ps from this estimate to sign-off, so
lanes 0 and 1 may miss shift hold at FF; the delay buffers come in steps of about 11 ps, and a
finer step (a smaller delay cell, or a buffer placed farther along the net) has not been tried.

ECO route
---------

The whole block was routed again after the two ECO stages, as in full passes 14 to 17: a fresh
global route (no overflow, 1,655,911 um, 8.8 min) and a detailed route at 12 threads from
55,274 violations through 15,215, 12,997, 421 and 48 to none (1,354,748 um, 2,053,455 vias, peak
29.7 GB). The stage took about 58 minutes, against 67 in full pass 17.

Swap stage
----------

Against the rerouted block's extraction (5_4_extract), at SS and FF in functional mode::

    == before the swaps
    worst slack max -78.5
    worst slack min -1.6
    tns max -1621.9
    electrical violations before the swaps: slew 75 cap 0
    setup round 1: 94 endpoints under the margin, 135 cells swapped, 0 kept for hold, worst -78.5 to -73.6 ps, TNS -1621.9 to -802.2 ps
    setup round 2: 31 endpoints under the margin, 30 cells swapped, 0 kept for hold, worst -73.6 to -46.9 ps, TNS -802.2 to -705.1 ps
    setup round 3: 30 endpoints under the margin, 15 cells swapped, 0 kept for hold, worst -46.9 to -41.8 ps, TNS -705.1 to -661.1 ps
    setup round 4 undone
    slew round 1: 5 drivers swapped to SLVT
    == after slew swaps
    worst slack max -41.8
    worst slack min -1.6
    electrical violations after slew swaps: slew 52 cap 0
    SLVT share after slew swaps 16.06%

.. list-table::
   :header-rows: 1

   * - After
     - Full pass 18
     - Full pass 17
     - Full pass 16
   * - the ECO, first route's extraction
     - -8.7 ps, no slew miss
     - (full pass 16's)
     - -15.7 ps, no slew miss
   * - the reroute
     - -78.5 ps, 75 slew misses, hold -1.6 ps
     - -60.6 ps, 176 slew misses
     - -65.3 ps, 140 slew misses
   * - the swap stage
     - -41.8 ps, 52 slew misses, hold -1.6 ps
     - -50.3 ps, 113 slew misses
     - -39.7 ps

The ECO's margins halved the slew misses that the reroute leaves, but not the setup loss: the
reroute still took about 70 ps off the worst path, more than in full passes 16 and 17, and left a
hold miss of 1.6 ps in functional mode that the ECO had held at +10.1 ps. These are the flow's own
estimates on the stage's extraction; sign-off has not run on this pass.

Not done at this commit
-----------------------

The finish stage (fill, GDS and extraction) ended without an error at 05:23, so full pass 18 has a
GDS (picture: runs/full-18_final.png). On its extracted database, scripts/final_paths.tcl (one
OpenSTA session a corner, functional mode) reads setup -41.8 ps at SS, from the tags'
``release_group[1]`` to ``release_failed``, and hold -15.4 ps at FF, from the input
``tlp_in_data[113]`` to the ingress skid register, a miss that the swap stage's reading did not
show (runs/full-18_paths.txt). ``make cell-mix`` passes: 53.13% at the floorplan, 62.84% at the
end, SLVT 16.04% of 164,621 cells (runs/full-18_utilization.txt). Sign-off, the hand-off views and
the other own checks have not run on it, and its slew violators have not been listed. Full pass 17 stays the last
layout with a sign-off record.
