Placement 1: per-unit reset registers, no timing repair
=======================================================

This was the first placement of the full tte netlist after each unit got a registered copy of
the core reset (``core_rst_n_<unit>`` in rtl/tte.sv). The flow ran synthesis, floorplan, power
grid and placement with port buffering and ``repair_design``, but no setup repair. Synthesis gave
131,780 cells with 21,864 flops (18.0% LVT, 72.2% RVT, 9.7% SLVT), and placement ended at 58%
utilization in a core of 257.2 x 171.45 um::

    worst slack max -473.9
    worst slack min -9.9
    tns max -679299.9
    Design area 25696 um^2 58% utilization.

The reset no longer shows among the 400 worst core_clk endpoints. Before the change, 341 of them
started at ``u_core_reset_sync.stage2``, which drove about 20,000 synchronous resets from one flop,
and 56 at ``u_segment.u_link_control.in_reset``. The worst endpoints now group as follows
(core_clk, ideal clocks, SS with 5% derates and 30 ps of uncertainty)::

       paths     worst  start register
         134    -473.9  u_tags.tag_alloc_tag
         130    -297.4  tlp_out_ready
          67    -262.0  u_ingress.piece_beats
          28    -253.0  u_order.grant_q
          18    -277.9  u_tags.sweep_index
          13    -399.0  u_rx_parse.cpl_tag

The TNS above also counts the transmit lane window, which cannot be judged with ideal clocks
(see placement 2). Without it, core_clk and the other groups add up to -651,977 ps over 8,252
endpoints.

=========================  ==============  ==============
Figure                     Reset from one  Reset per unit
                           flop (earlier)
=========================  ==============  ==============
Cells after synthesis      130,506         131,780
Flops                      21,790          21,864
core_clk WNS               -537.8 ps       -473.9 ps
TNS                        -1,150,631 ps   -679,300 ps
Worst 400 from the reset   341             0
=========================  ==============  ==============

Most of the remaining slack was lost to weak drive strengths from synthesis, so placement 2 adds
setup repair to the placement stage.
