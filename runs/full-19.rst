Full pass 19: the RTL with the 16-bit link-reset session, from an empty build folder
====================================================================================

Full pass 19 lays out the RTL of commit a297838, which carries every link reset mend (review rows
N7 to N10: the settle cycle, the retry and the 16-bit session number), with
``make finish THREADS=8 ROUTE_THREADS=12`` from an empty build folder on a new machine. The flow,
die, floorplan and settings are full pass 18's (flow of commit 95047dd), so only the RTL differs.
Full pass 18's build did not survive the change of machine, so its database could not take the
session mend as an ECO.

Stages
------

Figures from the stage logs (placement estimate up to the tree stage, global-route estimate at
5_1, the first route's extraction in the ECO; setup and hold at SS and FF in functional mode):

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Full pass 19
     - Full pass 18
   * - 1_synth
     - 15:19
     - 144,274 cells, 23,659 flops (the session number adds 110 cells and 45 flops)
     - 144,164 cells, 23,614 flops
   * - 4_3_hold_func (after the trees and repair)
     - 16:28
     - setup -14.4 ps, TNS -697.7 ps, hold +14.7 ps
     - setup -28.8 ps, TNS -170.9 ps, hold +14.7 ps
   * - 5_1_global_route (after repair)
     - 17:10
     - setup -10.0 ps, TNS -42.6 ps, hold +12.7 ps, no overflow, 1,739,117 um
     - setup +1.2 ps, hold +10.8 ps, no overflow, 1,640,652 um
   * - 5_route (detailed route, 12 threads)
     - 18:25
     - 1 marker left at the iteration limit of 40 (2 from iteration 22 on), 1 h 15 min, peak 25.9 GB
     - 0 violations in 39.7 min (peak 25.4 GB)
   * - 5_3_eco_func, before the ECO
     - 18:56
     - setup -157.1 ps, TNS -10,711.1 ps, 1,025 slew misses (25% margin)
     - setup -123.3 ps, TNS -11,869.5 ps, 294 slew misses
   * - 5_3_eco_func, after the ECO
     - 18:56
     - setup +9.5 ps, hold +5.7 ps, no slew miss, SLVT 21.94%
     - setup -8.7 ps, TNS -37.4 ps, hold +10.1 ps, no slew miss, SLVT 16.06%

The ECO's slew and load repair inserted 941 buffers on 668 nets (-118.5 ps), its threshold swaps
and sizing (1,502 cells, 1,471 of them to a faster flavour) took setup to -9.6 ps, and its setup
repair to +9.5 ps. The shift-mode ECO added 10 hold buffers and marked 203 nets for the route
again; the functional ECO marked 2,222. The detailed route stopped at its iteration limit with one
marker, which the ECO route clears, as the flow intends (flow/detail_route.tcl).

Receive clock ECO
-----------------

No register hung on a branch net and no trunk buffer was removed. The stage logged (expected hold
at FF, shift mode)::

    lane 0 shift: 0 delay buffers added, hold from the lane 48.3 to 48.3 ps, into the lane 32.6 ps (expected)
    lane 1 shift: 2 delay buffers added, hold from the lane 25.5 to 47.0 ps, into the lane 13.3 ps (expected)
    lane 2 shift: buffer 3 removed, hold into the lane would fall under 10.0 ps
    lane 2 shift: 2 delay buffers added, hold from the lane 10.8 to 32.5 ps, into the lane 18.1 ps (expected)
    WARNING lane 2: shift hold from the lane 32.5 ps expected, under the 40.0 ps target
    lane 3 shift: 2 delay buffers added, hold from the lane 13.9 to 42.3 ps, into the lane 23.5 ps (expected)

A probe outside the flow (the core_clk port registers' clock arrivals against their mean and the
input hold paths, one OpenSTA session at FF) read every port register within 15.2 ps of the mean
on the first route's extraction, and input hold at +6.1 ps, so the register 50 ps late that gave
full pass 18's input hold miss had not appeared by then.

ECO route
---------

The whole block was routed again, as in full passes 14 to 18: a fresh global route (no overflow,
1,754,911 um, 13.6 min) and a detailed route at 12 threads from 79,856 violations through 23,850
to none in 51 min (peak 30.1 GB), with the first route's one marker and the 95 nets at it.

Swap stage
----------

Against the rerouted block's extraction (5_4_extract), at SS and FF in functional mode::

    == before the swaps
    worst slack max -120.7
    worst slack min -4.8
    tns max -3036.4
    electrical violations before the swaps: slew 170 cap 0
    setup round 1: 132 endpoints under the margin, 262 cells swapped, 0 kept for hold, worst -120.7 to -91.9 ps, TNS -3036.4 to -1666.6 ps
    setup round 2: 64 endpoints under the margin, 49 cells swapped, 0 kept for hold, worst -91.9 to -80.5 ps, TNS -1666.6 to -1491.2 ps
    setup round 3: 60 endpoints under the margin, 37 cells swapped, 0 kept for hold, worst -80.5 to -78.8 ps, TNS -1491.2 to -1435.7 ps
    setup round 6 undone
    slew round 1: 14 drivers swapped to SLVT, 0 violating names not found as pins
    == after slew swaps
    worst slack max -78.8
    worst slack min -4.8
    tns max -1346.9
    electrical violations after slew swaps: slew 143 cap 0

.. list-table::
   :header-rows: 1

   * - After
     - Full pass 19
     - Full pass 18
     - Full pass 17
   * - the ECO, first route's extraction
     - +9.5 ps, no slew miss, hold +5.7 ps
     - -8.7 ps, no slew miss, hold +10.1 ps
     - (full pass 16's)
   * - the reroute
     - -120.7 ps, 170 slew misses, hold -4.8 ps
     - -78.5 ps, 75 slew misses, hold -1.6 ps
     - -60.6 ps, 176 slew misses
   * - the swap stage
     - -78.8 ps, 143 slew misses, hold -4.8 ps
     - -41.8 ps, 52 slew misses, hold -1.6 ps
     - -50.3 ps, 113 slew misses

The reroute took 130 ps off the worst setup path, the most of any pass so far, although the ECO
had reached +9.5 ps with the 40 ps setup margin of full pass 18. The hold miss after it is on an
input path at FF, from ``tlp_in_data`` into the ingress skid register (``skid_data[103]``); the
probe above read the port registers within 15.1 ps of the mean on this extraction, so the miss
comes from a data path that the reroute made shorter, not from a late clock as in full pass 18.
The flow has no hold repair after the reroute.

The finish stage (fill, GDS and extraction) ended at 20:51 without an error, 5 h 40 min after the
start.

A probe of threshold swaps to slower flavours on the data cells of hold misses
(scripts/hold_swap_probe.tcl, both corners loaded, on 6_final with its SPEF) stopped with a
segmentation fault in OpenSTA's path expansion (``sta::PathExpanded::expand``) in its first
round, after reading -4.8 ps of hold, so it gave no figure.

Sign-off
--------

``signoff run signoff/tte.toml -j 10 --record`` on commit 7a8ade8 took 62 minutes and ended in
SIGNOFF FAIL (runs/full-19_signoff.txt): 25 checks passed, and three failed.

* slack: setup -78.8 ps at SS (45 endpoints, on the pending list), hold -7.6 ps in functional
  mode and -9.0 ps in scan shift at FF, on 5 and 9 endpoints, from ``tlp_in_data[103]`` and
  its neighbours into the ingress skid register.
* electrical: slew at SS (143 pins), TT (60) and FF (57) in both modes, worst 632.2 ps at SS.
* routing: one M3 corner-spacing marker between ``clknet_leaf_1996_core_clk_root`` and
  ``net4693`` at (136.719, 52.404) um, which the router's own check does not judge.

The hold, FF slew and routing items were not on the pending list when the run started, and
signoff/pending lists them now. Every port register lies within 23.8 ps of its clock's mean
arrival at every corner, IR drop is 1.05% on VDD and 1.01% on VSS, and power 141.5 mW on the
workload at TT. LVS, DRC (98 of 486 windows), gate simulation (24 of 24), equivalence and
crossings pass.

Own checks
----------

``make handoff`` wrote every view. Of ``make own-checks``, check-floorplan, scan-shift (16
chains), xcheck, cell-mix (53.16% at the floorplan, 63.22% at the end, SLVT 21.95% of 165,313
cells) and lane-report (every transmit lane within the window at SS with 1.0 ps or more) passed.
clock-figures failed::

    core_clk insertion delay                          337.8     <= 350 ps  pass
    core_clk skew                                      60.4      <= 80 ps  pass
    tx_lclk0-3 spread at the pins                      12.7      <= 60 ps  pass
    rx_lclk0 insertion delay                          169.0     <= 150 ps  FAIL
    rx_lclk0 skew                                      32.5      <= 25 ps  FAIL

The receive clock ECO found nothing to mend on lane 0 in this pass, where in full pass 17 it
removed a repeater and a top buffer in series; the lane 0 tree of this pass has not been read.
model-check was stopped before it finished, so it has no result on this pass.

Excerpts: runs/full-19_excerpts.txt (stage logs, congestion), runs/full-19_signoff.txt,
runs/full-19_paths.txt (worst setup and hold paths, slew violators), runs/full-19_utilization.txt,
runs/full-19_clock_figures.txt and the picture runs/full-19_final.png.

What the pass gives back against full pass 17: hold at FF in both modes, the ``rx_lclk0``
insertion delay and skew, slew at FF and the routing marker. Setup (-78.8 ps) and slew (143, 60
and 57 pins) stay inside release 1.0's figures (-122.2 ps; 291, 95 and 73 pins). The hold
misses come from the whole-block reroute, after which the flow repairs no hold.
