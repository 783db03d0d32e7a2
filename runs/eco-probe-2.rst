ECO route probe 2: a route of the touched nets that holds every other wire
=========================================================================

The ECO route of the flow (flow/eco_route.tcl) destroys every wire and routes the block again, and
in full pass 14 that cost the worst path about 127 ps against the ECO's own figure (run records
Full pass 14 and ECO route probe 1). Earlier partial reroutes, where the untouched nets kept their
wires as ordinary routing, stopped on DRT-1231 at pins of untouched cells (run records Full passes
12 and 13). This probe tries the kit notes' other method: every held net becomes a special net
whose special wires are its own shapes, so that neither router moves it; only the touched nets
(and, in later runs, the nets next to their cells) are routed; then the held nets get their
ordinary wires back. ``scripts/eco_held_route_probe.tcl`` does this in one OpenROAD session on
5_3_eco_func. It stays outside the flow and CI.

Input: 5_3_eco_func of ECO route probe 1 (the frozen RTL and the flow of release 1.0, which repeated
full pass 14 to that stage): 156,883 routed nets, and 1,422 touched nets in the two lists of the
ECO (166 shift, 1,257 functional, one in both), none of them a clock net. The runs were on 3
threads (the release run of the mended RTL had the other 12 cores), except run 3 on 7.

What was found
--------------

=====  ========================================  =================================================
Run    Setting                                   Outcome
=====  ========================================  =================================================
1      touched nets only                         Global route of the 1,422 nets in 5.5 s (40,996
                                                 um, no overflow). Detailed route stopped on
                                                 DRT-0218 (a guide not connected to its net) for
                                                 held nets: the database keeps the first route's
                                                 guides, and the router read them for the special
                                                 nets. The probe now clears a held net's guides.
2      touched nets only, guides cleared         Pin access took 17 minutes at 3 threads and
                                                 passed, with no DRT-1231. Iteration 0 reached
                                                 37,790 violations at 80% of the die; stopped.
3      as 2, with the router's patches held      The path iterator of the database leaves out the
       (7 threads, two iterations)               router's patches: 296,550 RECT patches in 101,853
                                                 of the 156,883 wires. The probe now decodes them
                                                 (291,743 on held nets). Iteration 0 ended with
                                                 48,610 violations, iteration 1 with 38,170;
                                                 the router then stopped with DRT-0300
                                                 (preferred access point not found).
4      nets with wires on M1 to M4 within 1 um   42,994 nets freed, so 44,416 routed (866,899 um of
       of a cell on a touched net freed          global route, over half of the block's wire);
                                                 stopped in pin access as too wide a reroute.
5      nets with wires on M1 and M2 within       30,045 nets freed, 31,467 routed. With the held
       0.5 um freed; held segments made          segments as obstructions the global router's
       obstructions for the global route         resources fell (M2 1,385,870 to 877,027, M3
                                                 1,905,588 to 1,218,532) and it routed 719,427 um
                                                 with no overflow after extra iterations (484 s).
                                                 Detailed routing reached 20% of iteration 0 in
                                                 9 minutes at 19.3 GB and was stopped, so that
                                                 the release run's detailed route kept its memory.
=====  ========================================  =================================================

Runs 3 to 5 are the committed probe (commit 495768e) with ``FREE_LEVEL=0 GRT_OBSTRUCTIONS=0
ECO_END_ITER=1`` (run 3, no net freed), ``GRT_OBSTRUCTIONS=0`` (run 4) and ``FREE_LEVEL=2
FREE_HALO=0.5`` (run 5). Runs 1 and 2 ran earlier states of it: run 1 without the guide clearing
and the patches, run 2 without the patches.

The DRC report that run 3 wrote before it stopped held 25,939 markers: 24,328 between a touched net and
a held net, 1,250 between two touched nets, 325 between a touched net and a cell, and 36 on a
touched net alone; none between two held nets. By type: shorts 9,724, end-of-line keep-out 9,164,
metal spacing 2,307, end-of-line spacing 1,859, cut spacing 709 and cut shorts 563 among the
touched-held pairs. The global route of runs 1 to 4 reported the same resources as the first
route (M2 1,385,870, derated 997,358), so it did not see the held special wires at all: it laid
the touched nets through full tiles, and the detailed route then met held wires that it could not
move. The obstructions of run 5 give the global route the held wires' tracks.

What it shows
-------------

With the first route's wires held as special nets, pin access found no pin without an access
point in runs 2, 3 and 5, where the earlier partial reroutes stopped on DRT-1231. No run reached
the end, so the step that gives the held nets their wires back and the saved database were not
exercised. With the touched nets alone the detailed route does not converge (48,610 to 38,170 in
one iteration), because the global
route ignores the held wires and the ECO's new and moved cells sit under held M2 wires. Freeing the
nets next to the touched cells and giving the global route the held segments as obstructions is
the variant to judge next; its convergence and its timing were not measured here. The probe's
global route also lacks the flow's ``-resistance_aware`` and the SDC's clock nets, which ECO route
probe 1 found to matter for the whole-block route (-149.7 against -531.3 ps); the next run should
add both. A detailed-route iteration takes about as long on this die whatever the number of nets
(about 13 minutes at 3 threads), and the router needed 14 to 20 GB, so the probe needs the
machine's memory to itself: it cannot run beside a whole-block detailed route (30 GB).

Nothing from this probe is in the flow, and the release flow's ECO route is unchanged.
