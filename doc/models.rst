Ordering models
===============

The ordering rules, the link reset and the ownership of tags and staging beats are checked in two Murphi models before ``tte_order`` is written. ``tte_messages.m`` follows T-PDUs between two engines. ``tte_order_pipeline.m`` follows the transmit pick of one engine cycle by cycle.

Both models use plain Murphi. Every field of a free entry, an empty queue slot or an idle stage is undefined, so free entries do not multiply the states.

Message model
-------------

Two engines, A (engine 0) and B (engine 1), are joined by a link that carries T-PDUs in order in each direction. Each engine keeps the structures below at the smallest size at which requests meet.

.. list-table::
   :header-rows: 1

   * - Structure
     - Link reset configuration
     - Order configuration
     - Design size
   * - CPorts
     - 2
     - 2
     - 16
   * - Tags, with a generation bit
     - not used (no host reads)
     - 2
     - 256
   * - Staging beats (one per write or completion)
     - 2, writes only
     - 2, completions at most 1
     - 128, completions at most 32
   * - End-to-end credit per class and CPort
     - 1
     - 1
     - CREDIT_GRANT
   * - Credit totals wrap at
     - 2
     - 2
     - 64
   * - Receive queue
     - 2 writes
     - 2 writes, 2 read headers
     - 24 beats, 8 read headers
   * - T-PDUs in flight per direction
     - 3
     - 3
     - not bounded by the design
   * - Session numbers counted modulo
     - SESSIONS (4)
     - SESSIONS (4)
     - 65,536
   * - Resets after power-up
     - RESETS (1): a core reset, a lane reset or a register write of either engine. Two, both of A, in the two resets configuration
     - one core reset of A
     - any number

The message model is checked in three configurations, because the whole model runs past five minutes. Nearly all of its states come from host reads that meet resets. Every configuration starts at power-up, with both engines in core reset, no credit on either side and both session numbers at 0, so the first link reset has crossed starts.

* The link reset configuration has no host reads, so tags and completions stay idle. Both hosts write, and one core reset, lane reset or register write of either engine comes on top of power-up, at any time. It checks credit, beat ownership, write order, the restart bound, deadlock and the liveness of the link. Every counterexample of the link reset but one runs in this configuration.
* The two resets configuration is the link reset configuration with two resets or register writes after power-up, both at A, for example two lane resets of A back to back. It makes the same checks, and the counterexample of the session bit runs in it.
* The order configuration has A's reads, B's completions and both hosts' writes. Its one reset after power-up is a core reset of A, which brings A's tags back with generation 0 while older requests and completions may still be on the link. It checks every invariant, order, completion data, credit, the restart bound and deadlock, but not liveness.

``make -C model`` sets the constants HOST_READS (false for both link reset configurations), RESETS (2) and BOTH_ENGINES_RESET (false) for the two resets configuration, and ALL_RESETS and LINK_LIVENESS (both false) for the order configuration, in a copy of the model for each configuration. With every flag at true the file is the whole model.

A reads and B answers, and engine e writes on CPort e. B's host can therefore write on CPort 1 and then complete A's read on CPort 0, which is the producer-consumer case, and A can write on CPort 0 and then read on CPort 0 (rule 3) or on CPort 1 (free order).

A host write takes a staging beat and a tracking entry. A read takes the lowest free tag, inverts its generation and waits in the read queue with the tracking entries of its CPort that it must follow. A completion takes a beat and waits for every tracking entry that was occupied when it arrived. Writes and reads leave only with credit and never during a link reset. Completions need no credit and may leave at any time. Every header carries the lowest credit counter that changed since it was last reported, and a standalone credit T-PDU is sent only on an idle link. The engine rotates among the changed counters instead, which only bounds how long each one waits, and the model does not check that bound.

On receive, writes and read headers go to the receive queue, and a completion is accepted only if its tag is sent and its generation matches. ``tlp_out`` serves received writes first, then completions and reads in any order. A read that is sent may time out at any time. The read then gets a Completer Abort, and the tag stays in quarantine for one step before it is freed.

Either engine can have a core reset and a lane reset at any time, also during a link reset, and can start a link reset by register while its link is up. Together these are bounded to RESETS (1) per run after power-up, so that the state space is finite, and in the order configuration the only one is a core reset of A. A core reset clears every structure of the engine: its staging beats, tracking entries, tags (which come back with generation 0 and are reused only when nothing of that generation is in flight, the model's form of the quarantine), credit counts, receive queue and link reset state, apart from the session number. The host's writes that are already on the link stay live. The T-PDU that the engine was sending when the reset came may be cut, and the far end never receives it. A lane reset restarts the engine's link reset.

Both resets open a loss window at the receiving engine, in which every arriving T-PDU is dropped. After a flush the deskew unit drops every entry until it has settled, so link-reset T-PDUs are lost in the window like any other. The window ends when the deskew unit keeps an alignment beat, which may be a periodic beat or the beat ahead of a link-reset T-PDU. The model does this in one step at any time outside a core reset (rule ``periodic alignment``), and a link-reset T-PDU that arrives after it is received. In a core reset the window stays open until the reset ends. A link-reset T-PDU or a credit init can therefore be lost in any reset, and at any point of a link reset. The engine sends its link-reset T-PDU from a pending flag once the link has room, so a restart can replace one that has not gone out yet.

Each link-reset T-PDU carries start or answer and a session number. The engine's number moves by one when its start is sent, not when it restarts, so a restart whose start is replaced by another restart or cut by a core reset leaves the number as it was. A start carries the new number, and an answer carries the number of the start that it answers. An answer is fresh, so that the credit init behind it may be taken, only when it carries the engine's number and no start of the engine waits to be sent. While a start waits, the number is still that of the start before it, whose answers are old.

The design counts sessions modulo 65,536 and the model modulo SESSIONS (4). The retry can send starts without end, so no modulus keeps the count from wrapping. What matters is that no start takes a number that an earlier start of its engine still has on the way, as a start on the link, as an answer that waits at the far end or as an answer on the link. The model asserts this whenever a start is sent ("session number reused while in flight"). A retry fires only when nothing is on the way, and every other start needs a reset, a register write or a credit init received while up, so only a few numbers of one engine are ever on the way at once. The link reset and order configurations pass with SESSIONS at 2 and the two resets configuration with 3, so at most two or three are, and 4 leaves one to spare. With SESSIONS at 1 the check fails at once, and with 2 the two resets configuration fails it. Only equality between numbers matters, so the model counts every number of an engine from its newest start (procedure ``Rebase``). This removes the copies of a state that differ in the number only, which each retry would add, and the newest number is 0 in every trace. Without ``KEPT_SESSION`` a core reset clears the number, which gives its value a meaning, so that variant keeps whole numbers and has no reuse check.

A link reset that has received neither a start nor a fresh answer since its last restart (``answered`` is false) can retry. The retry sends a new start with the next number, as the restart of a lane reset does, but opens no loss window. The design's retry timer runs far longer than the link latency and than any wait of a link-reset T-PDU for the lanes, so in the model the retry fires only when both directions of the link are empty and neither engine has a link-reset T-PDU waiting to be sent. The retry draws on neither RESETS nor RESTARTS, because the link can need it after the last reset. A retry can follow a retry without end, but each one only sets the link reset state of its engine, so the state space stays finite.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Configuration
   * - Every staging beat has exactly one owner while it is busy, and none while free
     - invariant ``beat ownership``
     - all
   * - A read id is busy while its tag is queued, sent or released, and no two tags carry one read
     - invariant ``tag ownership``
     - order
   * - A completion reaching the host carries the data of the read it answers, for a read still outstanding
     - ``deliver completion``
     - order
   * - A write or read reaching the far host has no earlier write on its CPort still on the way
     - ``deliver write``, ``deliver read``
     - all (reads in order only)
   * - A completion reaching the far host has no earlier write of that side still on the way, on any CPort
     - ``deliver completion``
     - order
   * - A received write or read never exceeds the credit granted for its class and CPort
     - ``receive``
     - all (reads in order only)
   * - A credit init received while up restarts the link reset at most RESTARTS (2) times after each reset or register write, so the two ends never restart each other for ever
     - ``receive``
     - all
   * - No start takes a session number that an earlier start of its engine still has on the way
     - ``send link reset``
     - all
   * - From every state, both engines can get back to the link up, once no reset or register write comes
     - liveness ``link comes back up``
     - link reset, two resets
   * - No state is stuck
     - rumur deadlock detection (stuttering)
     - all

For the order checks every request carries a ghost mask of the writes of the sending host that were issued before it and not yet delivered. A write that is lost in a loss window leaves every mask, because a lost write is counted but never replayed (see "Findings for the specification").

Pipeline model
--------------

The pipeline model is ``tte_order`` of one engine, with one rule firing per ``core_clk`` edge. In each edge the rule takes one new TLP at cycle 2 (or none) and at most one credit return from the far end, and updates every register at once.

.. list-table::
   :header-rows: 1

   * - Structure
     - Model size
     - Design size
   * - Posted tracking entries, with age matrix
     - 3
     - POSTED_TRACK_DEPTH (32)
   * - Sequence number
     - 3 bits, guard at 3 behind
     - 16 bits, guard at 32,767 behind
   * - Completion queue
     - 1, on CPort 0 only
     - per CPort
   * - Read queue with posted count
     - 1, on CPort 1 only
     - per CPort
   * - Credit per class and CPort
     - 1
     - CREDIT_GRANT
   * - Round-robin positions
     - 6 (2 CPorts times 3 classes)
     - per CPort
   * - Grant register and pick register
     - 1 each
     - 1 each

Posted writes arrive on both CPorts. Every T-PDU is one pick, as for a one-beat write, read or completion, which is the case where a stale request flop can pick twice. In every cycle the segmenter may or may not be ready (``seg_pick_ready``), so a grant can wait in its register for any number of cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work in the model
   * - 2
     - Sequence number, tracking entry and age row allocated. A read takes the posted count of its CPort
   * - 3
     - Tracking entry valid, entry into its queue. Request flops registered from the CPort heads, with the stage 3 entry taken as head of an empty queue. A completion compares its sequence number with the registered oldest unsent
   * - 4
     - Round-robin grant into the grant register, when it is empty or its grant moves on at the same edge
   * - 5
     - The granted head leaves its queue and enters the pick register, at the first edge at which the segmenter is ready
   * - 6
     - Header built, credit taken

The model checks these properties:

* the picked completion has no earlier posted write unsent on any CPort,
* the picked read has no earlier posted write unsent on its own CPort,
* credit is never taken below zero,
* every pick finds an entry,
* the posted counts agree with the tracking entries,
* every allocated sequence number stays inside the exact half of the wraparound compare.

Deadlock detection is as in the message model.

Decisions
---------

The plan left these points open. The models pass with every one of them.

Link reset
~~~~~~~~~~

Every engine that enters a link reset sends a link-reset T-PDU, also when a received link-reset T-PDU started it. A received link-reset T-PDU tells the engine that the far end has stopped sending writes and reads. The credit init is sent only when a start or a fresh answer has been received since the last restart and the receive request queue is empty.

Without this (``MARKED_LINK_RESET`` false), the far end's writes that were already on the link when the link reset started arrive after the credit init and are counted against the new credit. In the counterexample, after the power-up link reset A sends write W0 on its CPort, which has one posted credit. B starts a link reset by register and sends its credit init before W0 arrives. A takes it, sets its sent count to 0 and sends W1 while W0 still holds the only credit at B ("write received without credit"). In the design this overflows the queue when the other CPorts are busy, and the write is dropped.

Link reset after a reset
~~~~~~~~~~~~~~~~~~~~~~~~

The link reset must survive the loss of either T-PDU in a reset of either end. The rules below make it do so, and the model fails without each of them.

* A start is always answered, also during a link reset, and a lane reset restarts a running link reset. Without this (``ANSWERED_LINK_RESET`` false, the earlier rule), the model deadlocks in the power-up link reset. B leaves its core reset first, and its link-reset T-PDU is lost because A is still in its core reset. A then sends its own, which B takes as the sign that A has stopped, so B sends its credit init and A takes it. A never received a link-reset T-PDU from B, so it never sends a credit init, and both ends stay in link reset.
* A credit init is taken only after a start, or an answer that carries the engine's session number, received since the last restart. With any answer as the condition (``SESSION_LINK_RESET`` false), the model finds this run from power-up with one reset. The two starts cross, each end answers the other's start and sends its credit init, and A takes B's credit init CI1, goes up and sends write W0. B has a lane reset after CI1 has left and restarts. It receives A's answer to its old start, takes it and A's credit init behind it, sends its new start and then a new credit init CI2 while W0 is still on the way. A restarts on B's new start, takes CI2, sets its sent count to 0 and sends W1 while W0 still holds the only posted credit of its CPort at B ("write received without credit").
* The session number moves when a start is sent. With one session bit that is inverted at every restart of the engine's own, and that matches an answer with the same bit also while a start waits (``SESSION_NUMBER`` false, the earlier design), the two resets configuration finds this run. The power-up starts cross, and B answers A's start S1, which carried bit 1. A's credit init reaches B. A then has two lane resets back to back, so its bit goes to 0 and back to 1 before its new start S2 leaves, and S2 carries 1 like S1. A receives B's answer to S1, takes it as fresh and sends its credit init CI2 behind S2. B goes up on A's first credit init and sends write W0. B restarts on S2, takes CI2, sets its sent count to 0 and sends W1 while W0 still holds the only posted credit of its CPort at A ("write received without credit"). The link reset and order configurations pass with the bit.
* An answer is fresh only once the newest start has been sent. When an answer with the engine's number is taken while a start waits (``SENT_START`` false), the model finds the run given above for ``SESSION_LINK_RESET``, with one reset. A's answer to B's old start arrives after B's lane reset and before B's new start has left, when B's number is still that of the old start.
* A credit init received while up is not taken and starts a link reset, because the far end may have reset its totals while we send under the earlier credit.
* A credit init is sent only after a start or a fresh answer received since the last restart, the same condition as for taking one. With any received link-reset T-PDU as the condition (``FRESH_CREDIT_INIT`` false), the model finds this run from power-up with one reset. The two starts cross, and B sends its answer and credit init CI1 at once. A takes CI1, answers, goes up and sends write W1. B has a lane reset after CI1 has left and restarts. It then receives A's answer to its old start and sends CI2 while W1 is still on the way. A restarts on B's new start, takes CI2, sets its sent count to 0 and sends a second write against the same credit ("write received without credit").
* A link reset that has received neither a start nor a fresh answer 2,048 cycles after it started or last restarted sends a new start. Without this (``RETRY`` false), the model deadlocks from power-up with one lane reset. A sends its start when its core reset ends and then has a lane reset, which restarts it with a new start. B leaves its core reset, and both of A's starts arrive while B's deskew unit is still settling, so B loses them. A has received B's start, so it sends its credit init, which B discards. A then waits for B's credit init and B for a start or answer from A, and neither end sends again. With deadlock detection off, the same variant fails the liveness property ``link comes back up``.
* A core reset alone keeps the session number. When every core reset clears it (``KEPT_SESSION`` false), the model finds a run from power-up with one reset in which B, after a core reset, sends a start with number 1, as its last start before the reset did. It takes A's answer to that older start as fresh, with the credit init behind it, and a write that A sent under B's credit init from before the reset is counted against the new one ("write received without credit").

Oldest unsent register
~~~~~~~~~~~~~~~~~~~~~~

At every edge the oldest unsent register is loaded over the tracking entries that are still allocated after that edge's pick, from cycle 2 on, not only over valid ones. When none is allocated it takes the next number as it stands before that edge's assignment. A posted write is therefore covered from the edge that allocates it, one edge before any later completion is first compared.

If the register is loaded over valid entries and takes the next number after the edge, a write still in cycle 2 is invisible to it. The counterexample (4,609 states) is a read on CPort 1, a write W on CPort 1 and a completion C on CPort 0 in three consecutive cycles, with the segmenter not ready in the cycle after. In the edge that allocates C, W is not yet valid, so the register loads a number newer than C. C then compares as older than every unsent write and is picked ahead of W.

Request flops and credit in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pick takes two edges. The grant register is loaded by the round-robin at cycle 4, and the pick register takes the fields of the granted head at cycle 5, when the segmenter is ready. The head stays in its queue until then, so the request flops of the granted CPort are masked for as long as the grant waits. At the edge where the head moves on, the request flops are taken over the entries that remain, so the next entry of that CPort can be requested at once. A CPort can therefore be granted at most every second cycle, which costs nothing for a 64-byte write (five lane cycles).

The credit check of cycle 3 reads the sent count, the grant register and the pick register as they stand before the edge, and it subtracts a pick of the same class and CPort in either register. A pick takes its credit at the edge after the pick register, so at some edge each of the two registers holds the only record of a pick in flight.

With the grant register left out of the check, the counterexample (3,959 states) is three one-beat writes back to back (W0 on CPort 0, W1 on CPort 1, W2 on CPort 0) with one posted credit on CPort 0. The edge that moves W0 from the grant register to the pick register also sets the request flop of CPort 0 for W2, because W0 is then in neither the sent count nor the pick register. W2 is granted one edge later and sent without credit.

With the pick register left out, the counterexample (741 states) is two one-beat writes on CPort 1 one cycle apart, with one posted credit. W2 is requested in the cycle where W1 sits in the pick register and has not yet taken its credit.

Without the mask and the check (``CLEAR_ON_PICK`` false), a request flop that still sees the granted head grants it a second time, and the pick finds no entry (80 states).

Posted count of a read
~~~~~~~~~~~~~~~~~~~~~~

A read takes the posted count of its CPort at cycle 2, after that edge's credit is taken. The count goes down by one when a posted pick of its CPort takes its credit, while it is above zero. A write that arrives after the read on the same CPort then never holds it back, because writes on one CPort leave in order.

Tag reuse
~~~~~~~~~

A tag is reallocated only when no request or completion with the generation it would take is still in flight. With one generation bit this is the model's form of the rule that the far end answers every read within 2T. A late completion of the previous generation is dropped by the generation check. The engine keeps this guard by time: a timed-out tag is not taken again before 2T after the header beat of its read, by which time the far end has answered it.

Findings for the specification
------------------------------

Writes lost in a loss window are counted in LOST_PDU but not replayed. A completion that was sent after them can still reach the far host, so producer-consumer order holds only for writes that arrive. The Interface document says so in "Ordering at the ports".

The section "Link reset" of the Interface document follows the link reset decisions above.

A start shows the far end only that we had stopped when we sent it. We can still take a credit init that the far end sent before its own restart, go up and send writes after our start. The far end takes our start as the sign that we have stopped and grants fresh credit while those writes are on the way. The model finds this in two cases that it otherwise leaves out, each time as a write received without credit with the session number in place.

* A reset at each end. In the link reset configuration with RESETS at 2 for either engine, the power-up starts cross. B sends its start SB1 and its credit init CI1, and then has a lane reset. A has a lane reset too, and while its new start SA2 waits, A receives SB1 and takes CI1 behind it, because it has received a start since its restart. A sends SA2 and its credit init, goes up and sends write W0 under CI1. B has received SA2 since its lane reset, so it sends its new credit init CI2 as soon as its receive queue is empty, while W0 is still on the link. A restarts on B's new start, takes CI2, sets its sent count to 0 and sends W1 while W0 holds the only posted credit of its CPort at B (404,958 states, 13 s on two threads).
* A retry that fires while the far end still holds its start back (rule ``retry`` without its condition on the far end's pending flag). B sends start SB1, and A receives it while its own start SA1 waits. B retries, and its new start SB2 waits in turn. B receives SA1 and takes A's credit init CI1 behind it, and A has a lane reset after CI1 has left. A receives SB2, sends its new start and a new credit init CI2 at once, while B goes up on CI1 and sends write W0 after SB2. B restarts on A's new start, takes CI2 and sends W1 while W0 holds the only posted credit (link reset configuration, 343,424 states, 9 s). The order configuration finds the same kind of run with a core reset of A in place of the lane reset (2,627,262 states, 79 s).

The Interface bounds how long an end may hold its link-reset T-PDU back, to 1,000 lane cycles, which this engine keeps while its transaction layer keeps each gap inside a TLP under 1,000 cycles, and the model's retry fires only when neither end has one waiting. The model does not show that this bound is enough. Whether the minimum lengths of the resets and the time that a start takes to leave allow either run in the design has not been checked.

Run figures
-----------

``make model`` (``make -C model``) translates both models with rumur, compiles the verifiers with ``cc -O2 -mcx16`` and runs them on four threads unless ``THREADS`` is set. It is not part of CI. ``make -C model counterexamples`` rebuilds each model with one of the decisions above turned off and expects every one of them to fail.

The figures are from ``make -C model THREADS=2`` on the model with session numbers, with rumur v2025.02.02 on two threads. The whole run takes 7 min 44 s, compilation included, and compiling the four verifiers takes about 100 s of that.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Time
   * - tte_messages, link reset configuration
     - no error
     - 756,685
     - 2,765,580
     - 43 s
   * - tte_messages, two resets configuration
     - no error
     - 1,870,472
     - 8,342,486
     - 129 s
   * - tte_messages, order configuration
     - no error
     - 3,395,556
     - 12,752,465
     - 112 s
   * - tte_order_pipeline
     - no error
     - 1,857,934
     - 9,130,217
     - 78 s

About half of the time of each link reset configuration is rumur's liveness pass. The order configuration leaves out liveness and a core reset of B. With the session bit it had 11,975,560 states (220 s on three threads), its liveness pass proved only about 600 states a second, and a core reset of B as well about doubled its states and took it past five minutes. Counting session numbers from the newest one has cut its states to less than a third, and neither liveness nor a core reset of B has been tried on it since. Earlier, the message model ran with credit totals wrapping at 4, four T-PDUs in flight and writes on both CPorts from both engines, and was stopped at five minutes after more than 25 million states without an error.

The pipeline model with reads and completions on both CPorts was stopped at five minutes after 18.6 million states without an error. With the grant register added, the model with two completion entries on CPort 0 finished without an error at 14,808,079 states and 74,814,962 rules in 689 s on two threads. That is over the limit, so the completion queue was cut to one entry.

Each variant of the decisions above fails from power-up with one reset, apart from ``SESSION_NUMBER``, which needs the two resets configuration. In ``make -C model counterexamples THREADS=2`` (6 min 1 s in all, mostly compilation), a write arrives without credit without ``MARKED_LINK_RESET`` (70,980 states, 2 s), without ``SESSION_LINK_RESET`` (43,310 states), without ``FRESH_CREDIT_INIT`` (41,342 states), without ``KEPT_SESSION`` (573,444 states, 15 s), without ``SENT_START`` (45,400 states) and without ``SESSION_NUMBER`` (1,069,976 states, 33 s). Without ``ANSWERED_LINK_RESET`` the model deadlocks (2,587 states). Without ``RETRY`` the liveness property fails after 526,507 states and its liveness pass (31 s). That variant deadlocks too (3,017 states with deadlock detection on), so deadlock detection is on only for the variant that is expected to deadlock. The pipeline variants fail within a second: ``COVER_AT_ALLOCATION`` with a completion that passed a posted write (1,999 states), ``CLEAR_ON_PICK`` with a posted pick that finds no posted write (212), and ``GRANT_IN_FLIGHT`` and ``PICK_IN_FLIGHT`` with a pick sent without credit (8,460 and 756). Make checks that each variant fails with its own error. With more than one thread the state counts at which an error is found change from run to run.

What the models leave out
-------------------------

* Liveness apart from the link coming back up. Deadlock detection finds only states from which nothing can move. A CPort that is stuck while link resets and timeouts can still fire is not caught.
* More than one core reset, lane reset or register write after power-up in one run (RESETS 1), apart from two of A in the two resets configuration. With two that may come to either engine, the link reset configuration finds a write received without credit (see "Findings for the specification"), so the model passes only with the second reset left out or put at the same engine.
* A far end that holds a link-reset T-PDU back for as long as the retry time. The retry fires only when neither engine has one waiting, and without that condition the model fails (see "Findings for the specification").
* Host reads and completions together with a lane reset, a register write or a core reset of B. The link reset configuration has no reads, and the only reset of the order configuration is a core reset of A. A read whose request or completion is lost in such a reset times out in the design, as after A's own core reset.
* Liveness with host reads. The order configuration has deadlock detection only.
* A core reset that overlaps a reset of all four lanes after power-up, which clears the session number. Only the power-up start has one. A core reset that overlaps a reset of fewer lanes keeps the number, as a core reset alone does, and the model leaves the lane reset out of it, because the core reset already drops what arrives and ends in a start.
* The time between the assertion of a lane reset and its end. The model opens the loss window and restarts the link reset in one step.
* The host's side of a core reset. Completions that the host still owes for reads delivered before the reset are dropped with the reset.
* The round of unchanged credit counters on header beats, and the CREDIT_IDLE interval. A lost update heals at the credit init of the link reset that comes with every loss.
* Multi-beat TLPs, the segmenter, alignment beats apart from their end of a loss window, and the 64-byte split of reads. A completion is one T-PDU for one tag.
* Completions on one CPort in the message model (one completion beat), reads on CPort 0 and completions on CPort 1 in the pipeline model, and a second queued completion in the pipeline model.
* ``link_hold`` in the pipeline model. The RTL cancels a posted or non-posted grant while ``link_hold`` is high and leaves its head in the queue.
* A completion whose request flop stays set for half the sequence space while it waits for the round-robin. With 16 bits that would need 32,768 numbers assigned during one wait.
