Full pass 7 (partial): full pass 6 rebuilt, the tag region's wall, a second placement
=====================================================================================

The build folders of earlier passes were lost with their machine, full pass 6's in global
routing. Full pass 7 rebuilt the same flow from synthesis in an empty build folder at 8 threads
(flow of d435926, equal to 24c4c30's up to routing; RTL frozen at 6dc18bb). It had not left
global routing when this record was written, so nothing below comes from a routed or extracted
layout, and sign-off did not run.

Stage figures
-------------

Flow reports at SS with the fitted wire estimate (plan, "Wire parasitics of the estimates").
Every figure equals the one read off full pass 6's stage logs before they were lost
(runs/runs.csv, full-6-place and full-6-cts-2), so the flow repeats exactly at 8 threads.

======================  ==========================================================================
Stage                   Figure
======================  ==========================================================================
synthesis               138,388 cells (10.7% SLVT)
placement repair        core_clk -31.5 ps, 36.4 ns of negative slack; 26,946 um2, 59% utilization
lane window             late +1.6 to +2.0 ps, early +1.1 to +1.7 ps at SS on the four lanes,
                        estimated
after the tree          slew misses 141 and load misses 17 to none (642 and 19 found with the
                        repair's margins, 1,458 buffers); setup repair 18.5 min to -29.2 ps
                        (372 buffers); hold repair of 4,828 endpoints with 5,451 buffers;
                        core_clk -29.5 ps setup and +14.7 ps hold
shift mode              hold repair after the tree: setup slack +842.4 ps, hold +15.0 ps
global route            still in its extra iterations against overflow, the 33rd of 50 after
                        2 h 20 min (full pass 4 needed 14 and 18 min)
======================  ==========================================================================

Diagnosis: the tag region's wall
--------------------------------

A five-iteration global route of full pass 7's legalized placement (``make probe-grt``)
overflowed 633 edges, 61% of them in the west half of the tag region and the rest in the
10 um just west of it (runs/full-7_congestion.txt). The cell maps of the same placement show
why. The tag cells fill the region's west 70 um at about 36% and leave its east 20 um, next to
the tag table macros, almost empty: their nets pull west, to the ordering and reassembly logic,
and hardly any go to the macros. The placer keeps other cells out of the region, so those that
connect to the tag logic pile up against its west edge: tag and other cells together fill 70 to
79% of the 10 um beside it, against the 62% density target. The wall, not the tag logic's own
wiring, is where routing overflows.

Three placements were probed against it, each from the same synthesized netlist:

=================================================  =============  ============  ================
Legalized placement                                Overflow       Wire length   Tag logic
=================================================  =============  ============  ================
region alone (full pass 7)                         633 on 494     1,826,563 um  x 60-160,
                                                   edges                        y 20-130 um
region typed SUGGESTED in place of INCLUSIVE       633            same          same (the placer
                                                                                reads no type)
tag group grown by the cells on its nets of up to  1,496 on 924   1,805,229 um  behind a wall
16 pins (1,902 cells, 92.0 um square)              edges                        at x 69.4 um
second global placement without the region, from   12 on 12       1,627,815 um  x 20-160,
the first one's result                             edges                        y 60-130 um
=================================================  =============  ============  ================

The second placement starts from the region's result, skips the initial placement and lets the
density force relax the wall. The tag logic stays together at about 50% of its area, 11% less
wire is routed, and the overflow falls from 633 to 12 edges. flow/place.tcl runs it from commit
1e52b37 on. Its timing after placement repair is judged in full pass 8, below.

Full pass 8
-----------

Started from synthesis in an empty build folder at 8 threads on the flow of 1e52b37, beside
full pass 7's global route. Its legalized placement equals the probe's (overflow 12 edges).
Placement repair then read -43.4 ps on core_clk and 36.8 ns of negative slack, against -31.5 ps
and 36.4 ns with the region alone, in 37.8 min against 31.7 (run rows full-7-place and
full-8-place). The worst path now runs from u_tags.release_group[0] to
u_tags.release_timed_out, through three buffers that each drive 30 to 36 fF. The second
placement thus costs 12 ps at the worst endpoint and nothing in total, for a global route that no
longer fights a wall; the repair after the tree and the global-route timing of the next pass
decide whether it stays.

Both passes were stopped by hand at the end of the session's time: full pass 7 at its 43rd extra
global-route iteration after 3 h 30 min, full pass 8 in its lane stage.

Not run
-------

Detailed routing, extraction, the routed-layout ECO, finish, the hand-off views, ``make
signoff`` and the own checks on either pass. No layout figure of the README changes with this
record.

Pictures and excerpts
---------------------

runs/full-7_cts.png is full pass 7's tree database: the region's square, with its empty east
side against the tag table and the dense strip along its west edge. runs/full-8_place.png is
full pass 8's placement after repair, with no wall. runs/full-8_paths.txt has both passes' slack
by group after placement repair, full pass 8's worst path and failing endpoints by unit, the
utilization of both, and full pass 7's repair lines after the tree. runs/full-7_congestion.txt
has the overflow and cell maps.
