Placement 6: tag table back to back
===================================

The first full pass overflowed global routing around the tag table (runs/full-1.rst). Its two
macros faced each other across a 10.8 um pin channel under a soft blockage, with the tag and
non-posted queue logic on both sides. A global route of each database with five extra
iterations (the probe of runs/full-1.rst) located the overflow, almost all of it horizontal, in
the columns from 78 to 130 um and from the lanes up to 86 um, that is around the two macros and
below them.

All runs here are on the frozen RTL (6dc18bb), synthesized once (138,388 cells) and placed on
14 threads. The first run turned routability-driven global placement on. Its estimate stayed
under its target (weighted congestion 0.976 against 1.01), so it inflated nothing and changed
nothing, and the option was taken out again. The second run stood the macros back to back, the
west one in R0 and the east one in MY, 4 um apart (their halos), so that each faces the logic
on its own side and no pin channel is left between them.

=====================================  ================  ================
Figure                                 Facing, channel   Back to back
                                       (legalized)       (legalized /
                                                         repaired)
=====================================  ================  ================
Global route overflow, total           7,844             5,265 / 5,430
Horizontal / vertical                  6,555 / 1,272     4,813 / 452 /
                                                         4,989 / 441
Wire length after global route         1,793,851 um      1,760,617 um /
                                                         1,760,808 um
core_clk WNS at SS after repair        not repaired      -18.8 ps
TNS (lane window out)                  not repaired      -40.8 ps
Floorplan check                        not run           95 of 95
=====================================  ================  ================

The repair of the second run took 2 minutes on 14 threads and left 3 failing endpoints::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -426.024 |   -57279.6 |  -198826.1 |   3659 | u_tags.release_code\[0\]$_DFFE_PP_/D
    final |       9 |    2101 |      108 |      3 |    37 |    +0.1% |  -18.328 |   -24043.7 |      -40.8 |      3 | u_tags.release_code\[0\]$_DFFE_PP_/D

The overflow after repair, summed over tenths of the core as in runs/full-1.rst::

    y 68-86 um      0    0    0    2   53    0    0    0    0    0
    y 51-68 um      0    0    0   68  394    0    0    0    0    0
    y 34-51 um      0    0    0  323  843   13    8    1    0    0
    y 17-34 um      0    0    2  225  807   60   24    0    0    0
    y  0-17 um      0    0    0  467 1123   73    5    0    0    0
                    x 0  26   52   78  104  130  156  182  208  234 um

Back to back takes a third off the overflow, but 5,430 edges are still over, in the same two
columns. The vertical layers have room (M7 at 14%), and the horizontal ones run at 49 to 55%
on average, so the overflow is the local wiring of the tag and non-posted queue logic rather than the
outline. In the first pass, 1,237 of the 1,705 flops in that area were tag entries and
non-posted queue entries, with the 256-way decodes behind them. The
next step is to spread that logic: a lower density target inside the area, or padding on its
cells, judged again by the same probe. Neither was tried in this run, and the clock tree,
hold repair and detailed routing were not run on this placement.

The picture of this placement is runs/place.png, its worst path is in runs/place_paths.txt, and
runs/place_utilization.txt has its cell mix (52.93% at the floorplan, 58.33% placed, 11.13%
SLVT) and the floorplan check's outline and macro lines.
