Design review
=============

The plan was reviewed by reading it against the requirements, working concrete cases through it step by step and recomputing its budgets. The later changes to the link reset, the receive lanes' realignment and forwarded clocks, the tag quarantine, the credit choice and the ring slice's reset response were reviewed in the same way, against the requirements, the plan and the Interface, and their faults are rows N1 to N6. Row N7 was found by a bench probe that measured the link reset's answer times against the testbench's far-end model, and row N8 by the two-engine testbench (``make pair``). Rows N9 and N10 were found by working back-to-back resets of one engine through the link control against the Interface's recovery rule, and row N11 by the message model with one reset at each end. Each fault below was shown by a failing case, and the plan and the Interface document now carry the fix. Bench runs are plusargs runs of ``tb/tte_tb.sv``, and the Murphi models run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - CPort 5 has one non-posted credit and reads R1 and R2 queued behind posted write P. The check registered a cycle earlier lets the pick take R1, and the same stale check then takes R2 without credit and ahead of P. Back-to-back one-beat completions fail the same way
     - Serious
     - A CPort's request flops clear in the cycle it is granted, and the credit check subtracts grants and picks in flight
     - ``model/tte_order_pipeline.m``, ``test=starve``
   * - R2
     - With a 10-bit sequence window, a read waiting for credit on one CPort stops the ingress after 512 numbers, and posted writes on other CPorts then wait on the read
     - Serious
     - 16-bit sequence numbers. Reads take no part in the window or the compare, and rule 3 uses a per-CPort posted count. The guard stops at 2^15 - 1
     - ``model/tte_messages.m``, ``test=starve``
   * - R3
     - The transaction layer pauses before beat 2 of a 64-byte write, and beats 2 and 3 are read in the cycle of their own writes and leave with old contents
     - Serious
     - The segmenter counts beats written and reads a beat only after its write. A gap becomes an idle cycle inside the T-PDU
     - ``test=mixed,seed=1``, ``test=mixed,seed=2``
   * - R4
     - The far end sends posted write P, then completion C. With ``tlp_out_ready`` low both wait, and a round-robin merge sends C first
     - Serious
     - Received posted writes go ahead on ``tlp_out`` (Plan, "Ordering", rule 6)
     - ``model/tte_messages.m``, ``test=mixed,seed=1``, ``test=mixed,seed=2``
   * - R5
     - A sustained read stream returns one credit per read in a one-beat credit PDU, so a completion costs six lane cycles
     - Serious
     - Credits travel as running totals in every header beat. A credit PDU is sent only after an idle interval
     - ``test=workload``
   * - R6
     - A read at 0x1038, split by the completer at 0x1040, writes word 0 of its slot twice, and the macro has no write mask
     - Serious
     - The ingress cuts reads at 64-byte boundaries, one tag per piece. The bank is address bits 5:4
     - ``test=reads``
   * - R7
     - Tag 17 times out and is reused, and the late completion of the first read fills the new read's slot
     - Serious
     - Timeout runs from the send. Released tags do not time out, a timed-out tag is held out of use, and a generation bit travels with the tag
     - ``test=timeout``
   * - R8
     - A lane reset in mid-burst loses T-PDUs, their credits never return and the CPort stops
     - Serious
     - A lane reset starts a link reset with credit init, losses are counted and lost reads time out
     - ``test=reset_lane``
   * - R9
     - A core reset alone loses queued far-end writes with their credits, the lanes keep taking T-PDUs, and an old completion fills the first new read
     - Serious
     - The lanes are idle and receive data is discarded during core reset. Release starts a link reset
     - ``test=reset_core``
   * - R10
     - A lane reset clears the Gray write pointer from 0111 to 0000 in one edge, and the core's synchronizer can capture any of eight codes
     - Serious
     - The lane reset freezes the write pointer and blocks writes. The core flushes by loading its read pointer from the synchronized write pointer
     - ``test=reset_lane``, ``test=reset_min``, crossings check
   * - R11
     - With 30 ps setup uncertainty on ``tx_lclk`` the pin window shrinks to -17 to -5 ps, and the derates on real paths take more than that at SS
     - Serious
     - Both sides of the window are same-edge checks and carry 8 ps. Launch flops and clock gate share one leaf net with matched paths
     - Sign-off timing at SS and FF, lane report
   * - R12
     - A compare-select tree over 32 tracking entries takes about 1.6 ns at SS
     - Moderate
     - An age matrix gives the oldest entry one-hot in a few gate levels
     - Placed timing at SS
   * - R13
     - Growth after synthesis is larger than the depth's whole range moves, and entries past 32 could never get a 64-byte slot
     - Moderate
     - Staging is allocated by beat from a free list of 128. The depth is set from the trial placement's count
     - Trial placement count in ``runs/``
   * - R14
     - The parser's tag lookup and the egress header rebuild share one read port, and the lane FIFOs fill
     - Moderate
     - The release logic is the only reader of the tag table. The parser checks a tag's state, generation and remaining length in per-tag flops and never waits on the macros
     - ``test=workload``
   * - R15
     - RVT clock buffers from the west pin reach about 345 ps at the far corners at SS
     - Moderate
     - LVT or SLVT buffers on an M6 and M7 trunk
     - Clock script at SS
   * - R16
     - With one credit count per CPort, reads can take all of it while a posted write waits
     - Moderate
     - Credits are counted apart for each class and CPort
     - ``model/tte_messages.m``, ``test=starve``
   * - R17
     - The plan did not say which beat the 9-cycle latency counts, and the raw throughput is 5.005 with alignment beats
     - Moderate
     - The header beat counts. Alignment beats are left out of the figures and counted apart
     - Latency assertion in every bench run, ``test=workload``
   * - S1
     - A reset in the middle of a T-PDU makes the far end take the following link-reset PDU as write data
     - Serious
     - Alignment beats go only between T-PDUs, with one first after a core reset. At each one the receiver discards any unfinished T-PDU, which has sent nothing north, and expects a header
     - ``test=reset_core``, ``test=align``
   * - S2
     - A payload word equal to the alignment word makes one receive lane slip by a word
     - Serious
     - The alignment beat has valid low and a fixed non-zero data code, and data is driven to zero in idle cycles
     - ``test=align``
   * - S3
     - A posted write longer than 64 bytes has no place in its tracking entry
     - Serious
     - The ingress cuts posted writes into pieces of up to 64 bytes inside one aligned block, each with its own byte enables, sequence number, tracking entry and credit. ``tlp_in`` accepts writes of up to 256 bytes
     - ``test=large_posted``
   * - S4
     - After one piece of a cut read times out, its later pieces can answer a different read
     - Serious
     - Each piece links to the next piece of its read. After the first unsuccessful completion goes north, the remaining pieces are discarded and their tags freed by the normal rules
     - ``test=timeout``
   * - S5
     - A core reset clears the generation state, so an old completion matches a new read
     - Serious
     - After a core reset every tag stays out of use for two timeout periods with ``tlp_in_np_ok`` low, so old completions are dropped as not outstanding
     - ``test=reset_core``
   * - L1
     - Full pass 4 missed the transmit window by up to 19.0 ps at SS. The new launch stack puts the same column of cells at every pin (port buffer, inverter or matching buffer, flop or gate) and drops the delay chain. It uses an RVT buffer on the clock side so that the clock tracks the flop and inverter at SS and FF, and it feeds the lane from two leaf branches. A fresh reading against the requirements and the plan alone rejected it as proposed, for three reasons. The RVT buffer against an all-SLVT data side tracks only at the two corners that sign-off checks. The east branch does not share the gate's leaf net, so its pins carry branch skew and derate that the plan's window does not allow. An SS margin of 1.1 to 2.0 ps on placement estimates lies within the estimate's error. The reading also found a 16 ps mismatch, which came from buffer delays misstated in the description it was given
     - Serious
     - Open. On full pass 17's extracted layout every lane meets the window at SS, with 1.0 to 3.0 ps of hold and setup slack (1.0 ps of hold in lane 3 and of setup in lane 1), and at FF with 5.8 ps or more; on full pass 14's, lane 3 missed by 0.1 ps of hold at SS on an east-branch pin, and the east branch got 4.8 ps less reconvergence credit than the gate's branch at SS. Acceptance needs a matching cell of the data side's threshold voltage, one shared leaf net or its skew counted in the window, and several ps of extracted margin
     - ``make lane-report``
   * - N1
     - Both ends' starts cross at power-up, and B answers and sends its credit init CI1 at once. A takes CI1, goes up and sends write W1. B has a lane reset after CI1 has left, restarts with a new session and receives A's answer to its old start, on which it sends CI2 with an empty queue while W1 is still on the way. A restarts, takes CI2, zeroes its sent count and sends a second write against the same credit
     - Serious
     - A credit init is sent only after a start, or an answer with the engine's own session, received since the last restart, the condition for taking one
     - model variant ``FRESH_CREDIT_INIT``, ``test=reset_lane``
   * - N2
     - A core reset set the session bit back to 0, so the first start after it carried session 1 again. A stale answer with session 1 still on its way then counted as fresh, with the stale credit init behind it, and a write of the far end was counted against the new grant
     - Serious
     - A core reset alone keeps the session bit. A core reset over all four lane resets, as at power-up, clears it, and the Interface states the limit that this leaves for a later reset of the whole block
     - model variant ``KEPT_SESSION``, ``test=reset_core``
   * - N3
     - B idles with ``CONTROL`` bit 1 set while A has a long core reset that spans one of B's periodic alignment beats. No edge comes between the end of A's reset and B's answer, so A's receive lanes miss the beat ahead of it and drop B's answer and credit init, and both ends wait for good
     - Moderate
     - An engine keeps its forwarded clocks running for its whole link reset and sends the link reset's alignment beat no earlier than 8 lane cycles after they start again
     - ``test=reset_core`` (a far-end core reset across the engine's periodic beat with ``CONTROL`` bit 1 set), ``test=reads``
   * - N4
     - A changed counter is carried by one of the next 32 headers chosen, but three headers are already in registers between the choice and the pins, so at the pins it can come in the 35th header beat
     - Minor
     - The bound is stated at the choice and at the pins
     - the reference model's header check in every run (35 header beats at the pins)
   * - N5
     - A core reset that hits an acknowledged read gave an error response carrying the read data, not the request's data word
     - Minor
     - The error response takes the request's data word, chosen by the same flop as its status
     - ``test=reset_ring``
   * - N6
     - The Interface's edges at which a lane reset blocks writes were one edge off against the synchronizer
     - Minor
     - The Interface gives the last write, the first write after release and the last unmarked alignment beat by edge
     - ``test=reset_lane``, on a lane instance of its own in the testbench
   * - N7
     - Two starts cross, and the far end's start reaches the engine a few lane cycles after the engine's own start has left. The engine restarts its link reset without the settle cycle that a restart from up takes, so the alignment beat ahead of its answer leaves 8.78 lane cycles after the start's header reached its receive lane pins, where the deskew of an engine of this kind needs 9.25 once a periodic beat has restarted its settling
     - Moderate
     - Every restart except the one at the end of a core reset waits one cycle before the link reset's requests. The Interface gives both bounds, 9.3 lane cycles for a far end and 9.7 for this engine
     - the testbench's answer-time check in every run, ``test=reset_lane`` (crossed starts at 16 phases of ``core_clk``)
   * - N8
     - Both ends have a lane reset a few lane cycles apart, just before a periodic alignment beat. Each deskew is still settling when the other's start arrives and drops it, and since neither end sends another start, both links stay in link reset for good
     - Serious
     - A link reset that has received neither a start nor an answer with its own session 2,048 ``core_clk`` cycles after it started or last restarted sends a new start. Every end must send its link-reset T-PDU within 1,000 lane cycles of a start or restart, so gaps inside a TLP on ``tlp_in`` stay under 1,000 cycles
     - ``make pair`` (seed 13, round 30) and ``make test-pair``, the testbench's retry check in every run, ``test=reset_lane`` and ``test=reset_core`` (lost and late starts), model variant ``RETRY``
   * - N9
     - The link is up, and three lane resets at their minimum length restart the engine back to back, each after the start of the one before has left, so it sends starts S0, S1 and S2. The far end's answer to S0 and its credit init arrive after S2 has left. With one session bit inverted at each start, the answer to S0 carries the bit of S2, the engine sends its credit init on it and takes the far end's, and a far end that has restarted on S1 and S2 sends a second grant of writes while those under the first still wait, so a write is lost
     - Serious
     - The session is a 16-bit number that counts the starts that have left, and an answer matches only the newest start, once that start has left. The engine sends at most one start in two cycles, so an answer cannot alias within 100 us of its start, which the Interface asks of a far end
     - ``test=reset_lane`` (three starts, and crossed starts with a second grant), ``make test-session``, model variants ``SESSION_NUMBER`` (two resets configuration) and ``SENT_START``
   * - N10
     - A lane reset restarts the engine, and a core reset comes before the restart's start has left. The bit was inverted at the restart, without a start to carry it, and the start at the end of the core reset inverted it back, so that start carried the session of the last start before the reset and a late answer to that start matched it
     - Serious
     - The session number moves only when a start leaves for the lanes, and a core reset keeps it. A start that a core reset cuts at the pins after it has left leaves its number unused, which no far end can answer
     - ``test=reset_core`` (20 rounds at 0 to 12 cycles between the lane reset and the core reset), ``make test-session``, the session check on every start
   * - N11
     - Both ends have a lane reset just after power-up. B sends start SB1 and credit init CI1 and then restarts. While A's new start waits, A receives SB1, takes CI1 behind it, sends its start, goes up and sends write W0. B takes A's start as the sign that A has stopped and sends credit init CI2 while W0 is on the way, and A, restarted by B's new start, takes CI2 and sends W1 against the same credit
     - Serious
     - Open. A received start makes the far end's credit init acceptable even when that credit init was sent before the far end's own restart. Whether the reset lengths and the time that a start takes to leave allow this in the design has not been checked
     - model probe (link reset configuration with two resets at either engine, outside ``make model``)
