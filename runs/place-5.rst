Placement 5: free-list candidates and the dropped-completion flag
================================================================

This run took the RTL of commit 9f6bccc, with the tag table change of 6dc18bb and the enum casts
of ccd3b03, through synthesis, floorplan, power grid, legalization and setup repair, with the flow
of placement 4 unchanged. Synthesis gave 138,388 cells with 23,211 flops (18.0% LVT, 71.2% RVT,
10.7% SLVT). The repair made 1,497 threshold swaps and 722 upsizes, added 123 buffers, removed 8
and cloned 3::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -409.333 |   -74265.6 |  -378651.0 |   5585
      final   |       8 |    2219 |      123 |      3 |    40 |    +0.1% |  -20.738 |   -24227.7 |     -454.0 |    134
    step repair_timing took 781.1 s

    core_clk                 setup     -20.7 ps  hold      -9.5 ps

core_clk now ends 24 ps inside the -45 ps aimed for at placement, and no path group is worse than
-21 ps. The worst path is the release tag decode of phase 1 (u_tags.release_group into
release_select, -20.7 ps), which was at -6.0 ps in placement 4 (runs/place_paths.txt).

Causes and fixes
----------------

Free-list loop. A take compared tag_alloc_tag with the first free tag of each of the 16 groups,
and only then could the group pick start. Both the take and the candidate needed buffered wire to
reach the 16 compares, and the pick then crossed the tag flops again in the same cycle. The pick
for the next candidate is now done twice from flops, once with every group offering its first free
tag and once with the candidate's own group offering its second. The candidate's group is registered beside it as a one-hot, so the compare shrinks to the
4-bit index of one group, and the take and the compare only steer a 2-to-1 select in front of the
candidate register. The function is unchanged, because the compare could only ever match in the
candidate's own group.

Dropped-completion flag. The flag was ``end_valid`` and no bit of ``end_hit``, and ``end_hit``
carried ``end_ok`` into all 256 terms before the reduction. We now reduce
``end_select & waiting`` first and apply ``end_ok`` at the last gate. The sweep expiry had the same
shape, since a completion that ends a piece saves that tag from the sweep, so its reduction now
keeps the end tag's term apart and gates only that term with ``end_ok`` and ``end_done``.

==========================================  ==========  ==========
Path                                        Placement   Placement
                                            4           5
==========================================  ==========  ==========
u_order.tag_alloc_take to tag_alloc_gen     -94.0 ps    +27.9 ps
u_tags.tag_alloc_tag, worst start           -52.0 ps    -13.5 ps
u_reasm.end_ok to ev_dropped_cpl            -76.3 ps    +11.6 ps
u_reasm.end_ok, worst start                 -76.3 ps    +0.9 ps
u_order.tag_alloc_take, worst start         -94.0 ps    -17.8 ps
==========================================  ==========  ==========

The take's worst path now ends in the first stage of the free list (group_second_generation), where
the taken tag is masked out of the free vector before the two lowest tags of each group are
found. The sweep expiry flops end at -16.1 and -11.3 ps from the tag entry state.

==========================  ==============  ==============  ==============
Figure                      Placement 4     Placement 5,    Placement 5,
                                            legalized       repaired
==========================  ==============  ==============  ==============
Cells after synthesis       137,951         138,388         138,388
Flops after synthesis       23,195          23,211          23,211
Placed instances (1)        141,795         not counted     142,241
core_clk WNS                -94.0 ps        -409.3 ps       -20.7 ps
TNS (lane window out)       -3,507 ps       -378,651 ps     -454 ps
Failing endpoints (2)       437             5,585           134
Hold (ideal clocks)         -9.6 ps         -9.5 ps         -9.5 ps
Design area                 26,715 um2      26,721 um2      26,748 um2
==========================  ==============  ==============  ==============

(1) Counted from the repaired database (3_place.odb) of each run, standard cells and the eight
macros, without the 5,634 tap cells. The placement 4 record gave about 138,080 from the log.

(2) The last column of the repair table, with the lane clocks held a period late. The final
report of this run lists 51 failing core_clk endpoints.

Of the 437 cells added in synthesis, the 16 candidate group flops and the second group pick come
from this change. The rest, and the rise of SLVT from 8.8% to 10.7%, came with the commits between
0587016 and 9f6bccc and were not split out.

Testbench and mutants
---------------------

The twelve bench runs pass on this RTL with the testbench of 6dc18bb, which includes the reads run
that holds tags through timeout sweeps (posted_write_cycles 5.000, completion_cycles 5.000, worst
posted latency 8 core cycles in every run). The mutant check passes with 27 of 30 mutants caught
(2 others proved equivalent) and 19 of 20 in the control logic (1 equivalent, 1 set aside). The
survivors are the count of earlier writes that a read waits for (tte_order_nonposted.sv), the
second stage of lane 3's reset synchronizer, the test input of a receive clock mux and, among the
control mutants, ``align_due_next`` stuck at 1 in the segmenter's pick. Both checks ran twice, on the
working RTL with the testbench of 9f6bccc and on 6dc18bb, with the same results. Among its inputs
the mutant check lists the main build's synthesized netlist, which is not a synthesis of this RTL.

Icarus Verilog 13 (``iverilog -g2012``) elaborates the design with top ``tte``, given the macro
models and the kit's cell models for the four wrapped cells, with no error and with 75 "sorry"
notes on constant selects in ``always_*`` processes. No simulation was run in Icarus.

Not judged here: the lane window (tx_lclk0-3 at -214 to -370 ps with ideal clocks), hold, which is
repaired after the tree, and routing congestion, since global routing was not run.
