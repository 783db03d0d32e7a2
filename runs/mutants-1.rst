Mutants 1: from the first passing bench to the bar
==================================================

The first mutant check after all twelve bench runs passed stopped at its run without mutants,
because ``test=reset_lane`` failed on the RTL as Yosys reads it::

    error run: with no mutant on, run test=reset_lane of tte_tb does not pass on the RTL as Yosys
    reads it: BENCH FAIL at 4974.060 ns, core cycle 5466: credit init for cport 2 grants 0/0,
    CREDIT_GRANT says 1/1

tte_regs wrote its 16-bit registers through a variable part-select of 256-bit arrays, which
Yosys turned into a select below bit 0 that reads as zero. The writes now loop over constant
slices (commit 5ac3099). The check then judged every mutant and caught 19 of 30.

Better tests for the survivors followed: reads holds about 200 tags and answers them out of
order and checks CONTROL bit 1, large_posted writes and reads back every register, starve
checks that credit updates stay on their own CPort, and reset_lane sends up to the new grants.
The last found a far-end read passing an earlier far-end write on tlp_out, fixed in commit
63f9080.

=========================  ==========  ==========  ==========
Figure                     first run   after fix   63f9080
=========================  ==========  ==========  ==========
All modules, of 30         not judged  19          26
Control logic, of 20       not judged  17          18
=========================  ==========  ==========  ==========

Six mutants survive on 63f9080. Two cannot show at the ports in functional mode (the second
stage of lane 3's reset synchronizer, and the test input of a receive clock mux). Four wait for
tests: the count of earlier writes that a read waits for (tte_order_nonposted.sv), two in the
age matrix, and the alignment-due flag that holds back picks (tte_segment.sv).
