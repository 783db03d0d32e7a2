Mends 2: tag reuse after TIMEOUT is lowered, and two limits of the Interface
===========================================================================

One defect remained in the mended RTL of Mends 1, in the tags' completion timeout. A timed-out tag
sat out three sweep visits, and the visits were counted at the TIMEOUT value in force. A value
written lower while the tag waited therefore freed it as soon as 3T'/2 after its timeout, long
before 2T of the T under which its read had been sent. A late completion for that read could then
be taken by a later read on the same tag and generation, and reached the host as that read's data.
The Interface allowed the earlier reuse in a sentence of "Completion timeout", which disagreed with
the models' "Tag reuse". The same review of the Interface found two statements that the design does
not hold: a split of a piece's answer after any doubleword, and a link reset that always recovers
however soon the far end answers.

Mend
----

The tags now hold the largest TIMEOUT value in force since no tag was last waiting or timed out,
and note when a lower value has been in force in that time. Until then every tick counts, as
before. After it, a tick counts for the quarantine (and for a release of a timed-out tag after its
visits, which includes a discarded piece's) only if it comes at least T of the held value after
the last counted tick, so that three counted ticks span 2T of the held value whenever the timeout
came. The held value goes back to the value in force at the first cycle without a waiting or
timed-out tag. The synthesized netlist grew by 36 flops to 23,603, by 1,716 cells to 143,792 and by
125 um2 of cell area to 18,037 um2 (run ``full-16-synth``).

Tests
-----

The timeout run of the testbench gained a directed round, a random round and a stricter reuse
check in the scoreboard.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - What it does
   * - Directed round
     - A 64-byte read A is held unanswered with TIMEOUT 16 (T = 4,096 cycles). Once its Completer Abort has gone north, TIMEOUT is written with 1, and 64-byte reads answered within 60 cycles keep enough tags busy that A's tag is taken again. A read B that takes A's tag with A's generation is held, and the far end then sends A's 64-byte CplD, inside 2T of A's header. A's answer must be dropped and counted, and B must get its own data
   * - Random round
     - 16,000 cycles in which TIMEOUT is written with 1 to 6 every 150 to 1,200 cycles, a fifth of the pieces are never answered and a fifth are answered late, after T + 256 of the largest value in force and before 2T of the value at their header
   * - Reuse check, every run
     - A read header on an engine tag less than 2T after the header beat of a read that timed out on that tag fails, with T the value in force at that header

On the RTL before the mend (commit 44cdfe1's tags with this testbench, run ``mends-2-old``) the
timeout run failed, the first three of its messages being::

   engine took tag 2 again with generation 1 3418 cycles after the header beat of a read that timed out on it with generation 0, 2T is 8192 (TIMEOUT 16 at that header, up to 16 since)
   engine took tag 2 again with generation 0 3491 cycles after the header beat of a read that timed out on it with generation 0, 2T is 8192 (TIMEOUT 16 at that header, up to 16 since)
   completion north with data for a read on tag 2 generation 0 that the far end has not answered, 26 cycles after its header and after the late answer to an earlier read that timed out on that tag, whose bytes it carries

With the mend (run ``mends-2-bench``, commit 0d1a4e5) all 12 runs pass. The random round sent 47
late answers among 253 reads under 25 TIMEOUT writes, and left out 69 whose window TIMEOUT 1 or a
higher value had shut.

The check first took T as the largest value in force up to 2T after the header. That flagged tags
that came back after 2T of their own T when TIMEOUT had been raised meanwhile, which the rule does
not forbid, so it takes the value at the header.

Interface
---------

"Completion timeout" now states the rule once, with T as it was when the read was sent, and the
sentence that allowed the earlier reuse is gone.

"Completions north" allowed a far end to split a piece's answer after any doubleword. The
reassembly writes each completion's address-aligned 16-byte words whole, without a byte mask, so a
split inside a 16-byte line loses the bytes that the first completion brought there (a 56-byte read
at 0x2200 answered with 40 and then 16 bytes loses 0x2220 to 0x2227). A PCIe completer splits only
at its read completion boundary, so the Interface now allows splits at 16-byte boundaries only.

"Link reset" said that a reset of either end is always recovered. After a flush the deskew drops
every entry until no alignment mark has arrived for 6 core cycles, and a periodic beat of the far
end in that time starts the wait again. A far end that answers a start at once then loses its
answer and credit init, and the link stays in link reset. A probe of the bench (run
``mends-2-answer-probe``, a scratch change of the far end model that was not kept) made the far end
answer N lane cycles after the start's header reached its pins and swept N against every position
of a periodic beat, lane skew of 0 to 3 lane cycles, +-300 ppm and 64 clock phases:

.. list-table::
   :header-rows: 1

   * - Lane skew, lane cycles
     - Largest N that failed
     - Smallest N that always came up
   * - 0
     - 6
     - 7
   * - 3
     - 9
     - 10

Only a periodic beat launched 0 to 7 lane cycles after ``core_rst_n`` rises did harm. The end of
settling comes at most 22 core cycles after the reset: the flush ends at 6, settling restarts in its
last cycle on the periodic beat's first lane, again 3 cycles later on its last lane, and runs 6
more. The start's header leaves at 8 and a far end's beat needs about 4.5 cycles from its pins to
the deskew, so the answer's beat must leave more than 9.5 lane cycles after the start's header
reaches the far end. An engine of this design answers 10.5 to 11.5 lane cycles after a start's
header reaches its pins (17.5 to 18.5 with ``CONTROL`` bit 1 set). "Link reset" now states the
limit of 10 lane cycles, and the plan's deskew paragraph points to it. Not covered by the probe:
skew above 3 cycles or changing between beats, traffic during the reset, flight time on the wires
(which only adds margin) and the netlist.

Coverage and mutants
--------------------

``signoff run signoff/tte.toml --only lock,design,bench,coverage,mutants -j 3`` on commit 0d1a4e5
(run ``mends-2-cm``) passed every check that it ran: bench 21 of 21 items, lines 99.847%, branches
99.632%, mutants 26 of 30 and 17 of 20 in control logic. One new mutant survived: 94, the
quarantine's counted-visit condition stuck at 1 in tag 54's entry, which brings back the old fault
in that tag alone. The rounds above never timed out tag 54 while TIMEOUT was lowered, because the
engine hands out the lowest free tag.

The timeout run therefore gained two more rounds (commit de0e7c7). In each, reads that are never
answered take every tag but eight spares under TIMEOUT 4, TIMEOUT is written with 1 right after
their headers, and a read of nine pieces then waits for the spares and the first timed-out tag to
come back, which the reuse check holds to 2T after that tag's header. The Completer Aborts are held
on ``tlp_out`` for 768 cycles, so that a tag freed too early comes back at its release, where the
free count sees it. The two rounds place the spares differently (tags 248 to 255, then 239 to 246),
so that every tag times out in one of them, and the run fails if one does not. With the stuck
condition put by hand into each of the 256 entries in turn, and into all of them, in a scratch copy
of the RTL, the timeout run failed every time, first on the mutated tag, for example::

   engine took tag 54 again with generation 1 1581 cycles after the header beat of a read that timed out on it with generation 0, 2T is 2048 (TIMEOUT 4 at that header, up to 4 since)

The early reuse came 1,557 to 1,646 cycles after the header, against 2,048. ``signoff run
--only mutants -j 3`` on de0e7c7 (run ``mends-2-mutants``, 1,214 s) then caught 94: 26 of 30 and
18 of 20 in control logic, one proved equivalent, and the survivors are 0, 1, 5, 28, 91 and 110,
as in Mends 1. The timeout run grew from 43,038 core cycles before this record to 76,720, and
sign-off's simulation time for all 12 runs from 12.26 s (Mends 1) to 16.1 s (CI run ci-20 on
commit 118bfe4, which also gave lines 99.847%, branches 99.632% and mutants 26 of 30 and 18 of 20).

The rounds lean on the engine's internals: a read is taken only while nine tags are free, the
lowest free tag is handed out first, and the egress holds four one-beat completions. If any of
these changes, the rounds' own checks (every tag timed out, every read given a tag in time) fail
rather than pass. In the second round the lowest few tags (about 0 to 5) are released before the
hold on ``tlp_out`` takes effect, so for those tags the catch rests on the first round.
