Clock tree 1: SLVT tree, own leaves for macros and lanes, the lane window stage
===============================================================================

This run built the clock trees on the placed database of commit 8f8a777 (RTL of 63f9080, 135,265
cells after synthesis, core_clk -201.5 ps after setup repair at placement). It took five tries
of the tree stage, each stopped once its first figures were read. The figures below are at SS
with placement parasitics and the clock wires at the M5 value, in a session with SS alone.

Tree
----

The first tree used LVT buffers. It reached the bulk of the flops at 380 to 440 ps, with 78 ps
in the AO22 test mux alone, which drove the wire to the first tree buffer at a slew of 121 ps::

     1   14.7  120.9   78.1  106.9 ^ u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
     2   15.0   23.4   42.5  149.5 ^ wire3630/Y (BUFx12f_ASAP7_75t_SL)
    ...  nine BUFx12f_ASAP7_75t_L levels of 23 to 44 ps each
     9    5.5   16.9   30.0  393.2 ^ clkbuf_leaf_1884_core_clk_root_regs/Y (BUFx8_ASAP7_75t_L)

With SLVT clock buffers and SLVT test muxes the mux takes 42 ps and the bulk of the flops sits at
320 to 360 ps. The tree builder also hung each forwarded clock's gate high up the tree (one
buffer follows it, so it balanced it against the leaves there), and it spread each lane's 33
launch flops over up to seven leaf nets. Each lane and each macro clock pin now gets a leaf
buffer of its own, fed from the parent of its nearest leaf, so it sits at the depth of its
neighbours.

Lane window
-----------

With both corners loaded, a generated clock's latency mixes them, so the first attempt to
balance the lanes inside the tree session read the window wrongly (clock reconvergence
pessimism of 0 ps where the single-corner session gives 60 ps). The window is now set in its
own stage, flow/lanes.tcl, with SS alone. Before it, the late side of the window missed by 285 to
443 ps. The data side was 190 ps from the shared leaf (a weak SDFHx1, its inverter, up to three
wire buffers that placement had put between flop and port buffer, the RTL buffer and a second
port buffer), and the clock side 75 ps. The stage removes the second port buffer on data and
clock alike, removes the wire buffers, puts flop and inverter straight above the port buffer,
takes SDFHx4 and INVx2 in SLVT, and then delays each forwarded clock with BUFx2 SLVT cells
to the middle of the window.

========  ====================  ====================  ==========
Lane      Before the stage      After the stage       Delay
          (late / early, ps)    (late / early, ps)    buffers
========  ====================  ====================  ==========
0         -51.2 / 26.0          -8.4 / -22.5          3
1         -63.9 / 20.6          -23.8 / -25.0         3
2         -65.3 / 8.8           -37.1 / -23.3         2
3         -73.7 / -2.2          -45.7 / -33.9         2
========  ====================  ====================  ==========

"Before the stage" is already after the leaf change and the removal of the second port buffer.
Both sides now miss, so the spread between the 33 bits of a lane is wider than the window
itself. The remaining spread is in the leaf net (34 sinks over about 32 um), and in the scan
input loads of the launch flops. Lanes 2 and 3 are also the lanes whose leaf arrives last.

Open after this run
-------------------

Late arrivals sorted from the same database: the lane leaves reach their flops at 430 to 450 ps,
about 100 ps after the bulk, because the new leaf buffer stays where the flops were before the
lane stage moved them to the pins. That alone puts core_clk skew above 80 ps and insertion
delay above 350 ps. rx_lclk0 reaches its flops at 163 to 175 ps against 150 ps, most of it in the
input buffer and test mux. Both need another pass of the tree: leaf buffers placed after the
lane stage, and the receive trees rooted after a faster mux.

Hold repair after the tree stopped twice with RSZ-3009. The first time the flow's SDC, with
scan_en free, timed capture paths between the domains' trees under scan_clk (5,828 hold misses,
-160 ps), which belong to no mode of the block. Hold is now repaired in each mode with its case
analysis. The second time the worst endpoint was the scan input of a frozen launch flop, which
hold repair can't buffer, so the launch flops are no longer frozen. The full setup pass after
the tree (21 minutes, -229 to -203 ps, again the free-list loop of the tag table) was dropped
from this stage and left to global route.
