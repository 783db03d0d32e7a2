Placement 4: pipelining of the placement 3 path groups
======================================================

This run took the RTL of commits a556ed4, 953195c and 0587016 through synthesis, floorplan, power
grid, legalization and setup repair, with the flow of placement 3 unchanged. Synthesis gave
137,951 cells with 23,195 flops (17.9% LVT, 73.3% RVT, 8.8% SLVT). Global placement had 137,943
movable instances, and the repair made 1,535 threshold swaps and 782 upsizes, added 148 buffers and
removed 9::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -777.502 |  -102953.4 |  -527943.1 |   8349
      final   |       9 |    2317 |      148 |      0 |    69 |    +0.1% |  -94.138 |   -25486.2 |    -3506.7 |    437
    step repair_timing took 863.3 s

    core_clk                 setup     -94.0 ps  hold      -9.6 ps

core_clk ends 49 ps short of the -45 ps aimed for, and 19.5 ps worse than placement 3, although
the failing endpoints fell from 1,018 to 437 and the TNS without the lane window from -12,729 ps to
-3,507 ps. Every group that placement 3 named is now inside -45 ps. The worst paths are a new one,
the free-list loop of the tag table, and the dropped-completion flag (runs/place_paths.txt).

What was changed
----------------

========================================  ==========  ==========  ===================================
Group in placement 3                      Before      After       Change
========================================  ==========  ==========  ===================================
tlp_out_ready (port)                      -74.5 ps    -7.4 ps     A skid entry behind the tlp_out
                                                                  register. The beat is chosen from
                                                                  flops, and tlp_out_ready only
                                                                  steers the output and skid
                                                                  registers. A read starts only into
                                                                  an empty output register, to keep
                                                                  the tlp_out_np_ok rule.
u_reasm.end_ok into end_tag decode        -64.4 ps    -76.3 ps    The end register carries the tag
                                                                  decoded to 256 bits. The decode is
                                                                  gone, but see below.
u_order.grant_q                           -56.1 ps    -2.4 ps     Class, CPort and per-CPort copies of
                                                                  the held grant and of the pick
                                                                  register are registered with the
                                                                  grant.
u_tags.release_tag, ready_group_any       -54.9 ps    -9.7 ps     Release tag registered as a one-hot
                                                                  in phase 1, the table link
                                                                  registered and applied a cycle
                                                                  later, groups and phase-1 state
                                                                  selected by one-hots.
u_segment.u_link_control.in_reset         -52.9 ps    gone        link_hold is a flop in tte_order,
                                                                  loaded from the next state of
                                                                  in_reset, so it never differs.
u_segment.pending_valid                   -52.3 ps    -16.1 ps    The staging written flag is looked
                                                                  up for all three index sources at
                                                                  once and chosen after.
u_tags.sweep_index                        -48.1 ps    gone        A rotating one-hot of 128 pairs.
u_rx_parse.cpl_tag lookup                 -47.5 ps    -25.9 ps    Lookup registered, addressed by
                                                                  cpl_tag. The reassembly holds each
                                                                  beat a cycle and bypasses the two
                                                                  ends that the lookup can miss.
u_regs.cfg_timeout                        -45.0 ps    gone        Timeout limit registered.
========================================  ==========  ==========  ===================================

The first try of this run registered the lookup a beat earlier from the deskew output, as proposed
in placement 3. It placed at -106 ps from u_rx_deskew.beat_data, because the 256-way select then
starts at the south-east edge, so the reassembly now holds the beat instead. That try also had the
tag candidate driving the non-posted queue in tte_order directly (u_tags.tag_alloc_tag at
-116 ps), which the order engine now registers before the queue, and a group pick moved in front of
the ready_group_any register (-52.6 ps from u_tags.pending_tag), which was put back.

What is left
------------

The free-list loop (u_order.tag_alloc_take and u_tags.tag_alloc_tag into u_tags.tag_alloc_gen,
-94.0 ps, 22 paths). A take compares the candidate with each group's first free tag and then
picks the lowest group with a tag left, all in one cycle. In this placement both the take and the
candidate need about 200 ps of buffered wire to reach the 16 compares, and the group select ends in
about 250 ps of wire across the tag flops. The one-hot select (commit 0587016) did not shorten it.
The next step is to keep both a group's first and second free tag as candidates in flops and let the
take only choose between them, so the compare leaves the loop.

The dropped-completion flag (u_reasm.end_ok into u_tags.ev_dropped_cpl, -76.3 ps, 3 paths). The
flag is end_valid and no hit among the 256 end_hit bits, and end_ok gates all 256 before the
reduction. Reducing ``end_select & waiting`` first and gating it with end_ok at the last gate
removes the 256-way fan-out from this path. This was seen after the run and is not in the RTL.

Neither fix has been placed, because this was the second placement allowed for this work.

==========================  ==============  ==============  ==============
Figure                      Placement 3     Placement 4,    Placement 4,
                                            legalized       repaired
==========================  ==============  ==============  ==============
Cells after synthesis       131,884         137,951         137,951
Placed cells                135,354         137,943 (1)     about 138,080
core_clk WNS                -74.5 ps        -777.5 ps       -94.0 ps
TNS (lane window out)       -12,729 ps      -527,943 ps     -3,507 ps
Failing endpoints           1,018           8,349           437
Hold (ideal clocks)         -9.6 ps         -9.6 ps         -9.6 ps
Design area                 25,810 um2      26,681 um2      26,715 um2
==========================  ==============  ==============  ==============

(1) Movable instances at global placement. The repaired count adds the 148 buffers and takes off
the 9 removed, and was not counted from the database.

The synthesis count includes the work committed between 26e9be6 and this run, so the 6,067 added
cells are not all from the pipelining. The added registers of this work are the decoded end and
release tags (256 each), the sweep one-hot (128), the held beat of the reassembly (about 140) and
smaller copies in tte_order.

Testbench and mutants
---------------------

The twelve bench runs pass on this RTL (posted_write_cycles 5.000, completion_cycles 5.000, worst
posted latency 8 core cycles in every run). The mutant check passes with 27 of 30 mutants caught
(2 others proved equivalent) and 20 of 20 in the control logic (1 equivalent, 1 set aside). The
survivors are the count of earlier writes that a read waits for (tte_order_nonposted.sv), the
second stage of lane 3's reset synchronizer and the test input of a receive clock mux. Both checks
ran on this RTL with the testbench of bd0d64d, in an export of that commit, because the shared
working tree then held uncommitted testbench edits that failed test=reset_ring on a ring error
response, outside the RTL changed here.

Not judged here: the lane window, hold, which is repaired after the tree, and routing congestion,
since global routing was not run.
