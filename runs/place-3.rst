Placement 3: re-pipelined pick and ingress, clock input buffers, macro straps
=============================================================================

This run took the RTL with the two-stage pick in tte_order and the registered address decode in
tte_ingress through synthesis, floorplan, power grid, legalization and the setup repair of
placement 2. Synthesis gave 131,884 cells with 21,926 flops (17.9% LVT, 73.3% RVT, 8.7% SLVT).
The core is 258.01 x 171.99 um (die 262.33 x 176.31 um), and 135,354 cells are placed at 58%
utilization with taps and macros. The repair made 2,706 threshold swaps and 737 upsizes and added
144 buffers::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -582.700 |  -104303.8 |  -825507.0 |   9698
      final   |       2 |    3443 |      144 |      1 |    79 |    +0.1% |  -74.120 |   -28372.2 |   -12728.6 |   1018
    step repair_timing took 717.8 s

    core_clk                 setup     -74.5 ps  hold      -9.6 ps

core_clk ends 29.5 ps short of the -45 ps aimed for at placement. The repaired paths now fall in a
few groups, all in the RTL (runs/place_paths.txt):

==================================  ========  ====================================================
Start                               Worst     Cause and the pipelining that would remove it
==================================  ========  ====================================================
tlp_out_ready (port, 143 paths)     -74.5 ps  410 ps of the period are outside the block, and the
                                              ready then passes nine levels of the egress advance
                                              logic into all 256 tlp_out_hdr and tlp_out_data
                                              flops. A two-entry skid buffer at the egress output
                                              lets tlp_out_ready load only one flop.
u_reasm.end_ok (8)                  -64.4 ps  The end register decodes end_tag to 256 tag entries
                                              in tte_tags (end_select, end_hit). Registering the
                                              decoded one-hot with end_ok removes the decode.
u_order.grant_q (65)                -56.1 ps  The registered grant still selects the picked fields
                                              and feeds the credit check (room, request_next) in
                                              the same cycle. The credit subtraction can use a
                                              per-CPort registered copy of the grant.
u_tags.release_tag (10),            -54.9 ps  release_tag is decoded to 256 entries
u_tags.ready_group_any (10)                   (release_hit, link_hit) in phase 2, and
                                              ready_group_any picks a group and selects 16 of 256
                                              ready bits in one cycle. The decode can be
                                              registered in phase 1, and the group pick can get
                                              a cycle of its own.
u_segment.u_link_control.in_reset   -52.9 ps  link_hold reaches the pick through take_blocked and
(6)                                           the eligible mask. A registered link_hold would do.
u_segment.pending_valid (11)        -52.3 ps  Inside the segmenter. These paths were not read in
                                              detail yet.
u_tags.sweep_index (12)             -48.1 ps  The sweep decodes a 7-bit index into 128 visit pairs
                                              every cycle. A rotating one-hot register removes it.
u_rx_parse.cpl_tag (7)              -47.5 ps  The tag lookup selects waiting, generation and
                                              missing out of 256 entries and compares them in the
                                              same cycle (header_ok, end_ok). The lookup can be
                                              registered, addressed by the tag field one beat
                                              earlier, with the end bypass covering both ends in
                                              flight.
u_tags.tag_alloc_tag (13)           -35.8 ps  The allocated tag is decoded to 256 take_hit bits
                                              that mask the free vector before the group pick. A
                                              registered one-hot copy of the candidate removes the
                                              decode.
==================================  ========  ====================================================

The ingress paths into u_order.u_posted, the worst group of placement 2 at -30.8 ps, are now at
-27.5 ps, and the reset no longer appears.

Flow changes in this run
------------------------

Clock inputs. ``buffer_ports`` leaves clock nets alone, so core_clk, ring_clk, scan_clk and
rx_lclk0-3 went straight into the AO22 test muxes. Each now gets a BUFx4_ASAP7_75t_L just inside
its pin by ``insert_buffer`` in flow/place.tcl, which the port report of this run confirms. The
transmit lane outputs and tx_lclk0-3 each get one BUFx2 from ``buffer_ports`` behind the RTL's
BUFx4, so data and clock stay matched.

Macro straps. With the macro grid's M5 straps at an offset of 0.3 um, pdngen reported 327 times::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (260.0640, 109.8720) - (260.1040, 109.9680) on VDD

All of them lay on the east edge of bank 3, which ends at the core edge. The core boundary clips
the strap there, so it overlaps only the last 0.04 um of each rail and no via fits. The rails were
still joined by the other straps, and ``check_power_grid`` passed for VDD and VSS. At an offset
of 1.0 um every strap crosses whole rails, the warnings are gone and the grid check still passes.

CI split. The repair takes 12 minutes, so ``make ci-place`` stops at 3_2_legalized.odb (global
placement, port buffers, ``repair_design``, legalization, the supply and constraint checks, the
floorplan check, the faulty floorplan case and early sign-off). ``make place`` adds the repair.
On 8 threads the CI part took 4 min 18 s of synthesis, 17 s of floorplan, 1 min 28 s of power
grid and 5 min 0 s of placement and legalization, the floorplan check 17 s and the early run
2 min 54 s, about 15 minutes in all. The whole ``make place`` took 25 min 56 s.

The floorplan check passed on the repaired database too (95 passed, 0 failed), with 58.2%
utilization including taps and macros and 10.2% SLVT after the threshold swaps.

==========================  ==============  ==============  ==============
Figure                      Placement 2     Placement 3,    Placement 3,
                                            legalized       repaired
==========================  ==============  ==============  ==============
Cells after synthesis       131,780         131,884         131,884
Placed cells                134,998         135,211         135,354
core_clk WNS                -51.8 ps        -582.7 ps       -74.5 ps
TNS (lane window out)       -8,521 ps       -825,507 ps     -12,729 ps
Hold (ideal clocks)         -9.9 ps         -9.6 ps         -9.6 ps
Design area                 25,724 um2      25,779 um2      25,810 um2
PDN-0110 warnings           327             0               0
==========================  ==============  ==============  ==============

Not judged here: the lane window (tx_lclk0-3 at -156 to -325 ps with ideal clocks), hold, which
is repaired after the tree, and routing congestion, since global routing was not run. The netlist
was 26e9be6 with the reset gating of the PCIe handshake outputs in rtl/tte.sv. The tag
allocation change of 97b4f31 and the later tte_regs edit came after it and were not placed.
