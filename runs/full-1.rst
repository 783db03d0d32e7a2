Full pass 1: scan, clock trees and hold repair, stopped at global route
========================================================================

The first pass took the RTL of commit 63f9080 through every stage up to global routing, on the
flow of branch first-pass (commit 5682562, merged into main). Synthesis gave 135,265 cells, and
placement with setup repair ended at core_clk -201.5 ps at SS (the free-list loop of the tag
table, which the later RTL of 6dc18bb removes, see runs/place-5.rst). The clock trees and the
lane window stage are described in runs/tree-1.rst. Hold was then repaired in functional mode
(6,278 buffers, +1.7% area, worst -88 ps to +15 ps) and in shift mode (2,735 buffers), which
left 152,540 cells.

The pass did not reach detailed routing, so there is no GDS, and `make signoff` was not run.
Global routing overflowed, and after 15 of its 50 extra iterations (about 25 minutes) it was
stopped because the session had no time left for detailed routing and a full sign-off run.

Global route
------------

A separate global route of the same database with five extra iterations gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              982270        549725           55.96%             7 /  1 / 1234
    M3             1387488        765662           55.18%             1 /  5 / 105
    M4             1066595        543619           50.97%             5 /  0 / 1532
    M5             1092330        370580           33.93%             2 /  4 / 85
    M6              763268        269426           35.30%             5 /  0 / 877
    M7              768180        112537           14.65%             1 /  4 / 85
    Total          6060131       2611549           43.09%            21 / 14 / 3918

    [INFO GRT-0018] Total wirelength: 1825171 um

The overflow is on the horizontal layers (3,649 of 3,918). Summed over a grid of tenths of the
core (x to the east, y to the north, 26 x 17 um per tile), it lies almost all in one area::

    y 68-86 um      0    0    1   81   60    0    0    0    0    0
    y 51-68 um      0    0    3  310  369    0    0    0    0    0
    y 34-51 um      0    1   51  496  343    0    0    0    0    0
    y 17-34 um      0    2   31  696  639    1    0    0    0    0
    y  0-17 um      0    4    7  360  418    3    0    0    0    0
                    x 0  26   52   78  104  130  156  182  208  234 um

That is the tag logic around the two tag table macros in the south centre and below them to the
lanes. The nets in the overflowed tiles are mostly the tag table's read address and the tag
state around it. The vertical layers have room (M7 at 15%), so the fix is local density rather
than the outline. The next placement is routability-driven (flow/place.tcl).

Clock figures
-------------

From `make clock-figures` on the database after hold repair, at SS, with placement parasitics
(CLOCK_PARASITICS=estimate, since nothing was extracted):

=====================================  ============  ==========
Figure                                 Measured      Target
=====================================  ============  ==========
core_clk insertion delay               450.3 ps      350 ps
core_clk skew                          134.5 ps      80 ps
core_clk port to tx_lclk0 to 3 pins    480.9 to      480 ps
                                       568.0 ps
tx_lclk0 to 3 spread at the pins       87.1 ps       60 ps
rx_lclk0 to 3 insertion delay          153.6 to      150 ps
                                       181.7 ps
rx_lclk0 to 3 skew                     4.5 to        25 ps
                                       11.4 ps
=====================================  ============  ==========

The earliest core_clk pin is at 315.8 ps and the latest are the lane 3 launch flops. The lane
leaves stay where the lane stage found their sinks before it moved the flops to the pins
(runs/tree-1.rst), so the lanes come about 100 ps after the bulk.

Lane report and other own checks
--------------------------------

`make lane-report` on the same database, with placement parasitics, one corner a session.
Transmit offsets are data minus clock at the pins (earliest and latest over the lane's pins),
and the window slacks are against 25 ps less the 8 ps uncertainty. Receive slacks are those of
capture on the next rising edge of the lane clock.

======  ==============================  ==============================
Lane    SS: offsets, hold, setup (ps)   FF: offsets, hold, setup (ps)
======  ==============================  ==============================
tx 0    -39.9 to 4.9, -22.9, 12.1       -23.5 to 5.1, -6.6, 11.9
tx 1    -40.8 to 25.3, -23.8, -8.3      -25.5 to 20.9, -8.5, -3.9
tx 2    -41.6 to 54.8, -24.6, -37.8     -25.8 to 42.7, -8.8, -25.7
tx 3    -54.8 to 62.7, -37.8, -45.6     -40.5 to 50.4, -23.5, -33.4
rx 0    hold 15.3, setup 418.7          hold 29.4, setup 441.3
rx 1    hold 15.7, setup 398.0          hold 31.5, setup 431.2
rx 2    hold 18.4, setup 416.6          hold 34.0, setup 438.7
rx 3    hold 21.3, setup 421.8          hold 33.7, setup 441.8
======  ==============================  ==============================

Every transmit lane misses, with spans of 45 to 118 ps at SS between its earliest and latest
pin, and every receive lane passes at both corners. `make cell-mix` gives 52.92% at the
floorplan (53.28% with taps), 61.28% after hold repair and 13.27% SLVT (20,247 of 152,540
cells, taps and end caps left out). `make scan-shift` on the netlist written from this database
shifted 3,764 cycles through all 16 chains (1,881 or 1,882 flops on chains 0 to 10, 307 on 11
to 14 and 88 on 15) with no mismatch and no unknown bit.

Sign-off checks that ran
------------------------

`signoff run --early` on the database after hold repair, in the first-pass checkout: lock,
placement, constrained, exceptions and sdc pass (90,627 timed endpoints, 16 exceptions). Its
note on exceptions asks for the proof or bench assertion of the lane window's multicycle paths
(constraints/tte.sdc, lines 57 and 59), which the project does not have yet.

`signoff run --only structure,crossings,placement,macros,grid` with that database as files.odb:
all five pass. Structure finds the 17 constant and 8 unread header bits that the configuration
lists, and no other, after the scan stitcher stopped leaving a second driver on scan_out.
Crossings finds every crossing under a listed scheme. The figures were a die of 46,961 um2, a
core of 45,070 um2 and a cell area of 20,716 um2.

Not run in this pass: detailed routing, antennas, fill and the GDS, the extraction and with it
every timing check at SS, TT and FF, power and IR drop, DRC and LVS, gatesim, equiv and rtl on a
final netlist, and the clock figures and lane report from extracted timing.
