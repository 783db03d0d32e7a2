Pass 13: the ECO route and the swaps on full pass 12's ECO database
===================================================================

Pass 13 works on full pass 12's build, whose stages up to the first detailed route are full pass
12's (runs/full-12.rst). In full pass 12's own folder, make on commit bb709f1 reran the extraction
of the first route (extract.tcl had changed) and both ECO sessions: the shift session again
listed 238 nets and the functional one 1,345, and its 5_3_eco_func.odb was bit-identical to full
pass 12's (md5). The ECO route attempts below ran in a second folder that holds a copy of that
database, at 12 threads. No attempt reached sign-off in this session, so the latest sign-off is
still full pass 12's.

Lane window before the ECO
--------------------------

``make lane-report`` on full pass 12's first detailed route (5_route.odb with its SPEF, before
any ECO) read transmit lane 3 outside the window at SS: hold -0.5 ps on tx_lane3_data[21] to
[31] and tx_lane3_valid, whose setup slack is +5.0 to +5.6 ps. Lanes 0 to 2 pass at SS, and every
lane passes at FF (lane 3: hold +6.6 ps, setup +7.3 ps). Each of those pins has only about 5 ps
between its hold and setup slack, against about 13 ps for data[0] to [15], since its flop hangs on
the lane clock's east branch, which the clock gate does not share (review row L1). The miss
therefore comes from the first route and the lane stack, not from the ECO route.

ECO route
---------

Pass 13a (commit bb709f1) read the SDC in the ECO route, so that the global router finds the
2,930 clock nets (pass 12b's fresh route had found none, GRT-0019), ran the incremental global
route over the 1,581 touched nets, and then destroyed every wire and routed the block in detail.
It ended as full pass 12's whole-block attempt did: 0 violations, 1,356,922 um, and 638 nets
without wires, which the new check stopped on. The incremental route (0.0 s) gave the ECO's new
nets no guides: 646 nets of 5_3_eco_func.odb have none.

Pass 13b (commit 23c8a38) keeps the first global route's guides of every untouched net (1,679,276
guides of 156,142 nets), runs a global route of the whole block with the flow's settings, and
then restores the kept guides, so that only the touched and new nets take the new route's. With
the old nets' wires still in place, the global route routed only the 876 nets without wires
(GRT-0014: 876 routed nets, 99,726 um, 21.4 minutes) and reported 1,563 overflowed edges.

Its detailed route ran, at 12 threads:

=========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========
0          87,663      7          1,604
1          30,347      8          1,339
2          28,732      9          1,074
3          7,164       10         765
4          4,096       11         560
5          2,547       12         514
6          1,877       13         496
=========  ==========  =========  ==========

Iterations 12 and 13 took 8.6 and 12.5 minutes and cleared 18 violations, and the wire had grown
to 1,443,116 um (full pass 12's whole-block attempt: 1,356,922 um). The run was stopped there, 2 h
15 min after it started. Where the remaining violations lie was not read, since the router writes
its report only at the end.

Pass 13c (commit dedfa6d) destroyed every wire before that global route. The route then covered
all 157,723 nets with no overflow (1,708,483 um, 17.2 minutes), and the kept guides of the
156,142 untouched nets were restored. Its detailed route read 86,984 violations after iteration 0
and 34,148 after iteration 1 (12.9 minutes each), against 72,528 and 19,660 in full pass 12's
whole-block attempt and 80,625 and 23,297 in pass 12b. It was stopped there, as it followed pass
13b's course. Both passes mix two global routes: the touched and new nets take paths that a
different route of the old nets left free, so they meet the old nets' guides in the same tiles.

Pass 13d (commit 1c379e7) destroys every wire and routes the whole block globally afresh with the
SDC's 2,930 clock nets, and takes every net's guides from that route. It differs from pass 12b
only in the clock nets. Its global route covered all 157,723 nets with no overflow (1,708,483 um,
15.5 minutes, the same route as pass 13c's). Its detailed route read 82,898, 26,182, 25,471, 4,716
and 1,930 violations after iterations 0 to 4 (12.9, 12.7, 10.7 and 2.4 minutes for the last),
against 80,625, 23,297, 21,882, 1,949 and 352 in pass 12b, and was still routing when these
records were written. make goes on from it to the
extraction, the swap stage, the GDS and sign-off in that folder; none of it has a result here.

Swap stage
----------

In scratch sessions on pass 12b's 5_3_eco, repair_timing -sequence vt_swap stopped with the same
segmentation fault without the SPEF and with every guide cleared. On full pass 12's 5_route it
made no move and no fault. The swap stage therefore makes its own swaps (commit 0d6422e): each
round takes the worst path of every endpoint under the 5 ps margin, and every cell that drives a
pin of its data part takes the next faster flavor, unless its output has under 10 ps of hold
slack. A round that leaves the worst or the total slack worse is undone. On pass 12b's database:

=========================================  =========  ==========  ============  ===========
Step                                       Setup      TNS         Slew misses   SLVT share
=========================================  =========  ==========  ============  ===========
before the swaps                           -561.9 ps  -184.8 ns   1,078         15.06%
first version, eight rounds               -781.8 ps  -212.1 ns   1,051         16.75%
round 1 (4,354 cells)                      -543.2 ps  -113.4 ns
round 2 (2,482 cells)                      -536.1 ps  -93.1 ns    1,056         16.62%
round 3 (219 cells), undone                -536.3 ps  -92.3 ns
slew swaps (70 drivers to SLVT)            -536.1 ps  -93.0 ns    910           16.66%
=========================================  =========  ==========  ============  ===========

The first version also swapped registers and clock gates and undid no round; it ended 220 ps
worse after eight rounds. Which of the two made it worse was not separated. The stage changed no
cell's place, footprint or nets in either version, and no fault occurred.

Excerpts and picture
--------------------

runs/full-13_excerpts.txt holds the tool's lines behind the figures above: the lane report of
full pass 12's first route at SS and FF, each ECO route attempt's global-route summary and
congestion table and its detailed route's violations by iteration, and the swap stage's and
repair_timing's scratch sessions. No attempt of pass 13 saved a database, so there is no pass 13
picture; the latest layout picture is full pass 12's final database (runs/full-12_final.png),
whose worst paths, slew violators, congestion and utilization are in runs/full-12_paths.txt and
runs/full-12_utilization.txt.
