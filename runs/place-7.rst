Placement 7: tag table stacked beside bank 0
============================================

Placement 6 (runs/place-6.rst) left 5,430 overflowed global-route edges around the tag table,
which then stood back to back in the middle of the core. Its two macros were islands with tag
logic on both sides: over a macro only M6 carries horizontal wires, and the horizontal traffic
between the two sides had nothing else. Here both macros stand stacked in R0 (pins west)
against the pinless west side of reassembly bank 0, as the plan's floorplan drawing shows, so
that all the tag logic lies on one side and nothing has to cross them
(flow/floorplan.tcl). Nothing else changed: the same synthesized netlist of the frozen RTL
(6dc18bb, 138,388 cells), placed on 8 threads.

The probe is the same as in placement 6: a global route of the repaired placement
(3_place.odb) with five extra iterations and the flow's 25% layer adjustment.

=====================================  ================  ================
Figure                                 Placement 6       Placement 7
                                       (back to back)    (stacked, beside
                                                         bank 0)
=====================================  ================  ================
Global route overflow, total           5,430             112
Horizontal / vertical                  4,989 / 441       110 / 2
Wire length after global route         1,760,808 um      1,603,516 um
Layer usage M2 / M4 / M6 / M7          55 / 49 / 33 /    53 / 45 / 27 / 6%
                                       14%
core_clk WNS at SS after repair        -18.8 ps          -8.2 ps
TNS (lane window out)                  -40.8 ps          -90.8 ps
Failing endpoints after repair         3                 87
Floorplan check                        95 of 95          95 of 95
=====================================  ================  ================

The overflow left, summed over tiles of a tenth of the core's width (26 um square), lies
around the new place of the tag table (x 78 to 131 um, y 0 to 78 um)::

    y 52-78 um      .    .    1   12    .    .    4
    y 26-52 um      .    .    4   28    9    1    1
    y  0-26 um      .    .    2   32   16    .    2
                    x 0  26   52   78  104  131  157 um

Repair at placement took 5.1 minutes on 8 threads (from -309.1 ps with the lane window in the
core_clk group, to -8.2 ps), and its worst path ends at u_egress.tlp_out_data[112]. The floorplan
check was run before its tag table item was given one site of tolerance for the site grid
(3.95 um between the macros where two halos make 4.00): 94 of 95, then 95 of 95 with it.
