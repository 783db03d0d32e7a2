Placement 2: setup repair at placement
======================================

Placement 1 left core_clk 474 ps short with ideal clocks, which said little about the design,
because the netlist still had the drive strengths that synthesis picked without wires. The
placement stage now ends with its own step (flow/place_repair.tcl, ``make place``), which runs
``repair_timing -setup`` with a 10 ps margin after ``repair_design`` and legalization, then
legalizes again and saves 3_place.odb. CI stops before it, at 3_2_legalized.odb.

The transmit lane window is a same-edge check of each lane's data against its own forwarded
clock. With ideal clocks tx_lclk0-3 reach their pins with no delay, so those outputs miss by
300 to 420 ps whatever is done to the data path. They are kept out of the repair and are judged
after the clock tree. This run did so with a setup false path, and afterwards the run showed that
``unset_path_exceptions`` also removes the window's multicycle, so the stage now gives the lane
clocks one period of ideal latency during the repair and unsets it before the reports.

The repair ran on the netlist of placement 1::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -473.862 |   -63704.8 |  -651977.3 |   8252
      final   |       1 |    2556 |      129 |      0 |    67 |    +0.1% |  -57.163 |   -26462.1 |    -8504.8 |   1038
    [INFO RSZ-0051] Resized 2556 instances: 662 up, 1 up match, 0 down, 1893 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    step repair_timing took 677.0 s

After the second legalization core_clk ended at -51.8 ps. Nearly all of the gain came from sizing
and threshold swaps, for 0.1% of area, so placement 1 had mostly measured weak drivers. What is
left is logic depth in the RTL:

=================================  ========  ======================================
Start register                     Worst     End
=================================  ========  ======================================
u_rx_parse.cpl_tag                 -51.8 ps  u_reasm.end_ok
u_tags.sweep_index                 -46.9 ps  u_tags
u_order.grant_q                    -46.5 ps  u_order
u_tags.release_bits                -44.5 ps  u_tags
tlp_out_ready (port)               -43.3 ps  u_egress
u_tags.release_tag                 -41.7 ps  u_tags.g_tag
u_tags.tag_alloc_tag               -39.1 ps  u_tags
u_ingress.piece_class              -30.8 ps  u_order.u_posted
=================================  ========  ======================================

========================  ==============  ==============
Figure                    Before repair   After repair
========================  ==============  ==============
core_clk WNS              -473.9 ps       -51.8 ps
TNS (lane window out)     -651,977 ps     -8,521 ps
Failing endpoints         8,252           1,038
Design area               25,696 um2      25,724 um2
Hold (ideal clocks)       -9.9 ps         -9.9 ps
========================  ==============  ==============

The repair takes 11 minutes on 8 threads, so CI stays at legalization. The ordering engine and
ingress were re-pipelined in the meantime, and placement 3 repeats this on the new RTL.
