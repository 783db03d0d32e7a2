Interface
=========

The ``tte`` block moves PCIe transactions between the PCIe transaction layer on its north edge and a UniPro link of four lanes on its south edge. This document specifies what is seen at the block's ports and in its registers, fully enough to build a testbench and a reference model from it. The internals are in the Plan.

All north-side ports and all registers of the core run on ``core_clk``. Each receive lane runs on its own ``rx_lclkN``, and the register ring on ``ring_clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low
   * - ``scan_clk``
     - in
     - 1
     - Scan clock, 100 MHz, used only when ``test_mode`` is 1
   * - ``test_mode``
     - in
     - 1
     - 0 in functional mode, 1 in scan shift
   * - ``scan_en``
     - in
     - 1
     - Scan enable, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chain inputs and outputs. ``scan_out`` is 0 before scan insertion. After it, each bit shows the last flop of its chain, which may hold no reset value, so ``scan_out`` is not defined in functional mode
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - Register ring, upstream side
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - Register ring, downstream side
   * - ``tlp_in_valid``, ``tlp_in_ready``
     - in, out
     - 1, 1
     - Handshake of the inbound TLP stream
   * - ``tlp_in_sop``, ``tlp_in_eop``
     - in
     - 1, 1
     - First and last beat of a TLP
   * - ``tlp_in_hdr``
     - in
     - 128
     - TLP header, valid on the first beat
   * - ``tlp_in_data``
     - in
     - 128
     - Payload beat
   * - ``tlp_in_np_ok``, ``tlp_in_cpl_ok``
     - out
     - 1, 1
     - Room for a non-posted request, for a completion
   * - ``tlp_out_valid``, ``tlp_out_ready``
     - out, in
     - 1, 1
     - Handshake of the outbound TLP stream
   * - ``tlp_out_sop``, ``tlp_out_eop``, ``tlp_out_hdr``, ``tlp_out_data``
     - out
     - 1, 1, 128, 128
     - As on ``tlp_in``
   * - ``tlp_out_np_ok``
     - in
     - 1
     - The transaction layer has room for a non-posted request
   * - ``tx_laneN_data``, ``tx_laneN_valid``
     - out
     - 32, 1
     - Transmit lane N (N = 0 to 3)
   * - ``tx_lclkN``
     - out
     - 1
     - Forwarded clock of transmit lane N, the same frequency as ``core_clk``
   * - ``rx_laneN_data``, ``rx_laneN_valid``
     - in
     - 32, 1
     - Receive lane N, sampled on the rising edge of ``rx_lclkN``
   * - ``rx_lclkN``
     - in
     - 1
     - Clock of receive lane N, 1.1 GHz within 300 ppm, asynchronous
   * - ``rx_laneN_rst_n``
     - in
     - 1
     - Reset of receive lane N, active low

PCIe streams
------------

Handshake
~~~~~~~~~

Both streams use valid and ready. A beat transfers on a rising edge of ``core_clk`` at which valid and ready are both 1. Once the sender asserts valid it holds the beat unchanged until it transfers. The first beat of a TLP has ``sop`` set and carries the header on ``hdr``, and the last beat has ``eop`` set. A TLP without payload is one beat with both set. The transaction layer may leave gaps between the beats of a TLP, each shorter than 1,000 cycles, because a link reset's start waits for the T-PDU on the lanes (see "Link reset").

``hdr`` holds the TLP header as four doublewords: DW0 in bits 31:0, DW1 in 63:32, DW2 in 95:64 and DW3 in 127:96. Inside each doubleword the bits are numbered as in the PCIe specification, so the Fmt field of DW0 is ``hdr[31:29]`` and the Length field is ``hdr[9:0]``. A 3DW header leaves bits 127:96 unused.

Payload is address aligned. Beat k of a TLP carries the 16-byte block that holds the address of its first byte plus 16k, and byte b of a beat sits in bits 8b+7 to 8b. Bytes outside the payload are don't care. A completion's first byte has the address given by its Lower Address field, so a completion with Lower Address 0x24 carries its first byte in byte 4 of its first beat.

Supported TLPs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - TLP
     - Fmt, Type
     - On ``tlp_in``
     - On ``tlp_out``
   * - Memory write, 3DW or 4DW
     - 010 or 011, 00000
     - Length up to 64 DW (256 bytes)
     - Up to 16 DW, inside one aligned 64-byte block
   * - Memory read, 3DW or 4DW
     - 000 or 001, 00000
     - Length up to 128 DW (512 bytes)
     - Up to 16 DW, inside one aligned 64-byte block
   * - Completion with data
     - 010, 01010
     - Up to 16 DW, inside one aligned 64-byte block
     - As many as the read needs, one per 64-byte block
   * - Completion without data
     - 000, 01010
     - Yes
     - Yes

Any other TLP on ``tlp_in``, and a supported one beyond its limit, is taken from the stream and dropped, and the UNSUPPORTED counter counts it. A 4DW header with address bits 63:32 all zero is accepted. On ``tlp_out`` the engine uses a 3DW header when address bits 63:32 are zero and a 4DW header otherwise.

Ingress cutting
~~~~~~~~~~~~~~~

The ingress cuts every memory write and every memory read into pieces, each inside one aligned 64-byte block. A piece keeps the original's requester ID, 10-bit tag, traffic class and attributes. Its address is that of its first byte. The first piece takes the original's First BE, the last piece takes its Last BE, and every other doubleword is fully enabled. A piece of one doubleword puts its enables in First BE and has Last BE 0. For example, a 128-byte write at 0x1020 becomes three pieces: 32 bytes at 0x1020, 64 bytes at 0x1040 and 32 bytes at 0x1080. A zero-length write is one piece of one doubleword with First BE 0 and one data beat.

Each piece is a transaction of its own. It has its own sequence number, its own tracking entry and credit when posted, and its own tag when non-posted. The far end sees only pieces.

CPort mapping
~~~~~~~~~~~~~

Each request is mapped to one of 16 CPorts by its address bits 31:16. Window n matches when ``(address[31:16] XOR ADDR_BASE[n]) AND ADDR_MASK[n]`` is zero, and the lowest matching n is the CPort. With the reset values, address bits 31:28 select the CPort. A completion from ``tlp_in`` is mapped the same way by its Requester ID against RID_BASE and RID_MASK, whose reset values select the CPort by Requester ID bits 3:0. A TLP that matches no window goes to CPort 0 and is counted in UNMATCHED. All pieces of one TLP use the CPort of its first piece.

A request on a CPort without credit waits until the far end grants some, and completions accepted after such a write wait with it, so software maps requests only to CPorts that the far end grants credit.

Flow control on tlp_in
~~~~~~~~~~~~~~~~~~~~~~

``tlp_in_ready`` is low while the core is in reset and while the ingress is full. Memory writes are never held back by reads or completions waiting for credit.

The transaction layer may start a memory read (transfer its ``sop`` beat) only on an edge at which ``tlp_in_np_ok`` is 1, and a completion only on an edge at which ``tlp_in_cpl_ok`` is 1. A ``sop`` beat of a read or completion may be offered only in a cycle in which ``tlp_in_ready`` and the matching signal are both 1. The engine lowers each signal while it still has room for every TLP of that kind already started. A TLP whose ``sop`` beat transfers while the matching signal is 0 is dropped and counted in UNSUPPORTED. ``tlp_in_np_ok`` is 1 in at most every other cycle, so at most one read starts in two cycles. It is low while tags are quarantined after a core reset.

Completions may hold at most 32 of the 128 staging beats, so posted writes always find room.

Flow control on tlp_out
~~~~~~~~~~~~~~~~~~~~~~~

The engine asserts ``tlp_out_valid`` with the ``sop`` beat of a memory read only if ``tlp_out_np_ok`` was 1 at the edge before the one that raises ``tlp_out_valid``, so the transaction layer lowers it while it still has room for one more read. Memory writes and completions ignore ``tlp_out_np_ok``.

Ordering at the ports
~~~~~~~~~~~~~~~~~~~~~

Every accepted piece gets the next 16-bit sequence number. The rules below are what the far end's ``tlp_out`` and this engine's lanes show.

1. Writes on one CPort leave in the order they were accepted. Writes on different CPorts may pass each other.
2. A completion leaves only after every write accepted before it, on every CPort, has left. Completions on one CPort leave in order.
3. A read leaves only after every write accepted before it on its own CPort has left. Reads on one CPort leave in order.
4. Writes are never held back by reads or completions.
5. The engine stops numbering pieces while the oldest unsent write is 32,767 or more sequence numbers behind the next one. ``tlp_in`` then takes at most three more beats, which wait in the ingress until the window opens.
6. On ``tlp_out``, received writes are served ahead of completions and received reads, so a completion never passes a write that arrived on the lanes before it.

Where several CPorts have a T-PDU ready and the credit to send it, the order between them is free (the engine uses a round-robin). Reads and completions on different CPorts may pass each other.

T-PDUs lost on the link are not sent again. A completion sent after a write that was lost during a link reset can therefore reach the far end's host without that write, so rules 2 and 6 hold for the writes that arrive.

Latency
~~~~~~~

Without contention, the header beat of a write reaches the lane pins no more than 9 core cycles after its first beat transferred on ``tlp_in``. Contention here means a lack of credit, a T-PDU or alignment beat already on the lanes, or an older T-PDU chosen by the round-robin.

Lanes
-----

Lane words
~~~~~~~~~~

The four transmit lanes together carry one 128-bit beat per lane cycle. Lane N carries beat bits 32N+31 to 32N, and the four lanes always change valid together. Each lane cycle on each lane is one of these:

.. list-table::
   :header-rows: 1

   * - valid
     - data
     - Meaning
   * - 1
     - any
     - A word of a beat
   * - 0
     - 0x00000000
     - Idle
   * - 0
     - 0xBC5AC35A (ALIGN)
     - Alignment word
   * - 0
     - any other
     - Not sent. A receiver treats it as idle

Because the alignment word has valid low, no payload can be mistaken for it.

Transmit lane data is launched on the rising edge of ``tx_lclkN`` and is meant to be captured by the far end on the next rising edge. A receive lane samples ``rx_laneN_data`` and ``rx_laneN_valid`` on the rising edge of ``rx_lclkN``.

A receive lane writes a word into its FIFO on the edge after the one that captured it, and an alignment beat's mark on the second edge after. Outside resets ``rx_lclkN`` may therefore stop, but it must first rise once more after the edge that captures a word and twice more after the edge that captures an alignment beat. The lane takes what it captures on those extra edges like any other lane cycle, so the far end should send idle there. ``rx_lclkN`` must run during its own lane reset and for 8 cycles after its pin rises. During a core reset it may stop, but the receive lanes may then lose what arrives until ``rx_lclkN`` has risen 8 times after ``core_rst_n`` rises, alignment beats included. Every reset of this end ends in a start (see "Link reset"), and an engine of this kind keeps its ``tx_lclkN`` running for the whole of its own link reset, whatever ``CONTROL`` bit 1 says. It sends the alignment beat of a link reset no earlier than 8 lane cycles after its clocks start again, so the far end's receive lanes have left their reset before the beat arrives. Between link resets, with ``CONTROL`` bit 1 set, this engine's ``tx_lclkN`` rise only on the edges given above, so two engines of this kind work together with their clocks stopped. With bit 1 at 0 the clocks never stop and the beat is not delayed.

T-PDUs
~~~~~~

A T-PDU is a header beat followed by 0 to 4 data beats. Idle cycles may stand between its beats. A T-PDU waits on the lanes while its TLP pauses on ``tlp_in``, and credit T-PDUs, alignment beats and other T-PDUs wait for its end. The header's beat count says how many data beats follow. A posted or non-posted T-PDU carries one piece, and a completion T-PDU carries one completion.

Every header beat starts with these fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - type
     - 1 posted, 2 non-posted, 3 completion, 4 credit, 5 link reset, 6 credit init. 0 and 7 are not sent
   * - 6:3
     - cport
     - CPort of the T-PDU
   * - 9:7
     - beats
     - Number of data beats, 0 to 4
   * - 10
     - credit_valid
     - 1 when bits 21:11 carry a credit update
   * - 11
     - credit_class
     - 0 posted, 1 non-posted
   * - 15:12
     - credit_cport
     - CPort of the update
   * - 21:16
     - credit_total
     - Running total of credit granted for that class and CPort, modulo 64

Posted (type 1) and non-posted (type 2) headers add these fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 83:22
     - address[63:2]
   * - 88:84
     - length in doublewords, 1 to 16
   * - 92:89
     - First BE
   * - 96:93
     - Last BE
   * - 112:97
     - Requester ID
   * - 115:113
     - traffic class
   * - 118:116
     - attributes {ID-based ordering, relaxed ordering, no snoop}
   * - 126:119
     - Posted, the TLP's tag bits 7:0. Non-posted, the engine tag
   * - 127
     - Posted, 0. Non-posted, the tag generation

A completion (type 3) header adds these fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 37:22
     - Completer ID
   * - 40:38
     - status
   * - 41
     - BCM
   * - 53:42
     - byte count
   * - 69:54
     - Requester ID
   * - 79:70
     - tag, 10 bits as the PCIe header carries it (bit 8 is T8, bit 9 is T9)
   * - 86:80
     - lower address
   * - 91:87
     - length in doublewords, 0 to 16
   * - 94:92
     - traffic class
   * - 97:95
     - attributes

All unused header bits are 0. Data beats are address aligned, as on the PCIe streams, and a T-PDU carries only the beats that hold payload. A piece of 64 bytes at an aligned address has four data beats, and one of 8 bytes has one.

Credit (type 4) and link reset (type 5) T-PDUs have no data beat, and a link-reset header carries the two fields given in "Link reset". A credit init (type 6) has two. Byte n of the first data beat is the posted credit granted to CPort n, and byte n of the second is the non-posted credit. The update in a credit init's header is taken before the totals of its data beats, which replace it.

Far-end requests on tlp_out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A received posted T-PDU goes north as a memory write with the T-PDU's fields and tag. A received non-posted T-PDU goes north as a memory read whose 10-bit tag is the engine tag in bits 7:0, the generation in bit 8 (T8) and 0 in bit 9 (T9). The host answers with a completion that returns the same Requester ID and tag, and the engine sends it back unchanged in a completion T-PDU. This is how the far end recognises its own tag and generation.

Credits
~~~~~~~

Posted and non-posted T-PDUs need end-to-end credit, counted apart for each class and CPort. One credit is one T-PDU, whatever its size. Completions need no credit, because the requester reserved their space.

The receiving end keeps, for each class and CPort, a running total of the credit that it has granted, modulo 64. The total grows by one each time a received T-PDU of that class and CPort has left its request queue for ``tlp_out``. A write has left when its last beat transferred, and a read when its header beat transferred. The sending end keeps the last total it received and a count of T-PDUs it has sent since the last credit init, and may send while the two differ modulo 64.

Every header beat carries one update. The 32 counters are taken in a ring, posted counters 0 to 15 and then non-posted counters 0 to 15. The engine sends the first counter that changed since it was last sent, searching from the counter after the last changed counter that it sent, or else, when none has changed, the next counter in a round of all 32. A counter that changes is therefore carried by one of the 32 headers chosen after the cycle in which its total grows, however often the others change. Three headers are already on their way to the pins at that time, so at the pins it is at most the 35th header beat after the transfer. For example, when the last changed counter sent was posted CPort 15, and posted CPort 3 and non-posted CPort 2 have changed since, non-posted CPort 2 goes first. The search starts at posted CPort 0 after a core reset, and neither a credit init nor the round moves it. A total that grows in the cycle whose header carries it stays changed, because the header took the old total. A lost update heals at a later header. When a counter has changed and no header beat has been sent for CREDIT_IDLE lane cycles, the engine sends a credit T-PDU to carry it.

This engine grants the credits in CREDIT_GRANT. Its receive request queue holds 24 beats of writes and 8 read headers. The posted grants times 5 should therefore not exceed 24, and the non-posted grants should not exceed 8. A received T-PDU that does not fit is dropped and counted in LOST_PDU.

Alignment beats
~~~~~~~~~~~~~~~

An alignment beat is one lane cycle with the alignment word on all four lanes. It is sent only between T-PDUs. A free-running count makes a beat due every 1,024 lane cycles, and it goes at the first T-PDU boundary after that. Beats keep this period while the clocks are stopped, each with its own edge and the two edges after it. One is also the first beat after a core reset ends, and one the first beat of every link reset.

The receiving lane does not store the beat, which absorbs the difference between the two ends' clocks. It marks the word that follows, or, when an idle cycle follows, stores an empty marked entry in place of that idle cycle. The words of one beat must reach the four receive lanes' pins within 3 lane cycles of each other.

After a flush the deskew unit drops every entry as it arrives until no marked entry has arrived for 6 core cycles. It then realigns the four lanes on the next marks, which come from a beat that all four lanes received after the flush, so a beat that a lane reset hid from some lanes is never used. While the lanes are aligned, marks that disagree start the same settling time again, and so does a marked entry that waits 6 cycles for the other lanes before alignment. A beat of empty marked entries is not passed on, and its mark goes to the next beat. When the parser meets a marked beat while a T-PDU is unfinished, it discards that T-PDU, counts it in LOST_PDU and takes the marked beat as a header. An unfinished T-PDU has never sent anything north.

Link reset
~~~~~~~~~~

A link reset recovers from T-PDUs lost on the way. Each end sends a link-reset T-PDU, stops sending posted and non-posted T-PDUs, and grants fresh credit with a credit init. A link-reset T-PDU is either a start or an answer, and its header beat carries two fields besides the common ones.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 22
     - answer
     - 0 start, 1 answer
   * - 38:23
     - session
     - A start carries the sender's session number. An answer carries the session number of the start that it answers

The engine keeps a 16-bit session number, which is the number of the newest start that it has sent. Each start carries the number after it, modulo 65,536, and the session number takes that value in the cycle in which the start leaves for the lanes. A restart whose start never leaves, because another restart or a core reset comes first, therefore leaves the number as it was. The core's registers take a core reset on the second ``core_clk`` edge after its assertion, the edge from which the lanes fall idle (see "Resets"), and a start is launched on the two edges after the one on which it leaves, so a core reset asserted in the cycle before the edge on which a start leaves for the lanes, or in the cycle after it, lets the start take its number and then cuts it at the pins, its alignment beat too in the first case. Its number then stays unused, and since no far end can answer a number that never reached it, the first start after the reset simply carries the next one. A core reset alone keeps the number, so the first start after the reset carries the number after the last start before it. A core reset that overlaps a reset of all four receive lanes for at least 2 ``core_clk`` cycles, as at power-up, clears it to 0, and a shorter overlap may or may not clear it.

An answer matches the newest start when its session number equals the engine's and that start has left. An answer that arrives while the start of a restart is still waiting to leave answers an older start. Every start goes behind its own alignment beat, so the engine sends at most one start in any two ``core_clk`` cycles, and an answer to an older start could carry the number of the newest only if 65,536 starts, at least 131,072 cycles (119 us at 1.1 GHz), had been sent since. A far end must therefore send its answer to a start within 100 us of the start's header leaving this engine's pins, or not at all, which the bound below of 1,000 lane cycles meets on any link whose flight time is well under that.

The engine starts a link reset, or restarts the one that is running, and sends a start when

* its core reset ends,
* a receive lane's reset has ended and the lane FIFOs have been flushed, also while a link reset runs,
* CONTROL.link_reset is written with 1 while the link is up (during a link reset the write is ignored),
* it receives a credit init while the link is up. That credit init is not taken,
* its link reset has received neither a start nor an answer that matches its newest start 2,048 ``core_clk`` cycles after it started or last restarted.

When it receives a start, at any time, it starts or restarts the link reset and sends an answer. A restart clears everything that the link reset had received and sent, and begins again at step 1 below. A start that has not gone out yet is never turned into an answer, because a start also serves as one.

After a start or restart the engine

1. finishes the T-PDU that it is sending (not after a core reset, which ended it), then sends an alignment beat and its link-reset T-PDU. With ``CONTROL`` bit 1 set, the beat waits until the forwarded clocks have run for 8 lane cycles (see "Lane words"),
2. stops sending posted and non-posted T-PDUs,
3. once it has received, since the restart, a start or an answer that matches its newest start, and its receive request queue is empty, sends one credit init that grants the CREDIT_GRANT values,
4. takes a received credit init as the credit it may now use, and sets its sent counts to 0, only when it has received such a start or answer since the restart. It discards any other credit init received during the link reset,
5. leaves the link reset when it has both sent and taken a credit init.

Completion T-PDUs may be sent throughout.

For example, CONTROL.link_reset is written with 1 at end A, whose session number is 6. A sends an alignment beat and a start with session 7, and its number becomes 7 as the start leaves. End B, which was up, stops, sends an answer with session 7 and, once its request queue is empty, a credit init. A has received the answer to its newest start, so it sends its credit init and takes B's. B takes A's credit init, because it received A's start. Both ends are up again.

A received start tells the engine that the far end has stopped sending posted and non-posted T-PDUs, so every T-PDU that the far end sent under the old credit is already in the receive request queue, or lost, before the credit init grants new credit. An answer that matches the engine's newest start shows that the far end received that start before it sent what follows, so its credit init grants credit for T-PDUs that the engine has not yet sent. An answer to an older start can arrive after the engine has restarted. The far end may have been up again since it sent it, and T-PDUs that it sent under that credit may still be on the way. The engine therefore neither sends its credit init on such an answer nor takes the credit init behind it. This holds however many starts the engine has sent since the older one, for example after three lane resets back to back, each of which restarts it once its last start has left.

Note that the two ends' starts can cross, for example when both leave a core reset together. Each end then restarts on the other's start and answers it. Suppose B then has a lane reset whose flush comes after B's credit init has left and before A's answer arrives. B restarts, sends a new start and receives A's answer to its old start. B must not send a credit init on it, because A may already be up and sending writes under B's earlier credit init. B waits for A's answer to its new start, which comes behind those writes.

A reset of either end, at any time, is recovered in this way, provided that a far end sends the alignment beat ahead of its answer no sooner than 9.3 lane cycles after the header beat of the start has reached all four of its receive lane pins. This engine sends it at least 9.7 lane cycles after.

* A core reset clears the link reset with the rest of the core but keeps the session number. The receive lanes discard what arrives during the reset, and the deskew unit then drops every entry until it has settled and realigned on an alignment beat (see "Alignment beats"). When the reset ends the engine sends a start with the next session number, also when a restart just before the reset had not yet sent its start, and the far end answers it and sends a new credit init. An answer that the far end sent to a start before the reset does not match it.
* A lane reset loses the words that arrive until the lanes have realigned, which can hold the far end's link-reset T-PDU or credit init. The engine restarts its link reset with a start, even while one runs, and the far end answers and sends a new credit init.
* When both ends have a lane reset at nearly the same time, each end's deskew can drop the other's start while it settles. Each end then restarts with a new start 2,048 ``core_clk`` cycles after its last restart, the two starts cross, and each answers the other's. The retry needs every end to send its link-reset T-PDU within 1,000 lane cycles of its start or restart, which this engine does while the gaps inside a TLP on ``tlp_in`` stay under 1,000 cycles.
* A reset of the far end, which loses what the engine sent, ends with a start from the far end. The engine restarts and sends an answer and a new credit init.
* If the far end takes an older credit init of the engine and leaves its link reset while the engine restarts, the engine's new credit init reaches the far end while it is up. The far end does not take it and starts a new link reset, so both ends agree on the credit again. Until then the far end sends under the totals that the engine carried before that credit init, which still match the engine's receive request queue.

LINK_RESETS counts the link resets that start while the link is up or when the core reset ends. A restart of a running link reset is not counted. Reads whose completions were lost time out, and the tag generation rejects completions from before the reset.

Tags and completions
--------------------

Tags
~~~~

Each read piece holds one of 256 engine tags from the cycle its tag is allocated until the egress has taken its completion from the reassembly slot, or its timeout has ended. Each tag has a generation bit, which is inverted at every allocation and sent in the non-posted T-PDU. A completion whose tag is not outstanding, or whose generation does not match, is dropped and counted in DROPPED_CPL.

A read that finds no free tag waits, and ``tlp_in_np_ok`` falls before that can happen.

Completions north
~~~~~~~~~~~~~~~~~

A piece is complete when completions have brought all of its bytes. A far end answers a piece with completions in increasing address order, each ending at a 16-byte boundary except the last, that never repeat a byte. Other splits and repeated bytes are forbidden, and the piece's data north is then undefined. The pieces of one read go north in address order, each as one completion whose header carries the original Requester ID, tag, traffic class and attributes, the piece's lower address (address bits 6:0 of its first enabled byte, as the PCIe specification defines it), and the byte count that remains of the original read from that piece on. Completer ID is the COMPLETER_ID register, and status is Successful Completion. A zero-length read (Length 1, no byte enabled) is answered as PCIe requires, with one doubleword and Byte Count 1.

A piece fails when a completion for it has a status other than Successful Completion, or when it times out. A failed piece goes north in its turn as a completion without data, with the piece's lower address, the received status (Completer Abort after a timeout) and the byte count that remains. Nothing more goes north for that read, and its remaining pieces are discarded as they complete or time out. Their tags are freed by the normal rules.

Completion timeout
~~~~~~~~~~~~~~~~~~

T is TIMEOUT times 256 core cycles. A timeout tick comes every T/2, from a counter that restarts at each tick and ticks when it reaches or has passed the TIMEOUT value in force, so lowering TIMEOUT gives a tick at once. A tag times out no earlier than T/2 and no later than T + 256 core cycles after the header beat of its read was sent. Tags whose pieces are complete do not time out. A timed-out tag is not taken again before 2T after the header beat of its read, with T as it was when the read was sent, whatever is written to TIMEOUT later, and a completion that arrives for it in the meantime is dropped. The tag stays out of use until the timeout sweep has passed it at three more counted ticks. While TIMEOUT is not lowered every tick counts, so the wait is at least 3T/2 after a timeout that came at least T/2 after the header beat. The engine also holds the largest TIMEOUT value in force since the last cycle in which no tag was waiting or timed out. Once a lower value has been in force in that time, a tick counts only if it comes at least T of the held value after the last counted tick, so the wait is at least 2T of the held value after the timeout, however early that came. TIMEOUTS counts timeouts.

After a core reset every tag is out of use, and ``tlp_in_np_ok`` is low, for four ticks (2T), so that a completion sent before the reset is dropped as not outstanding. The far end must answer every read within 2T. These four ticks are counted at the TIMEOUT value in force, so a lower value written during them shortens the wait, and the far end must then answer a read sent before the reset within 2T of the lower value.

Register ring
-------------

A ring frame is two words on consecutive ``ring_clk`` cycles with valid high: a command word and a data word.

.. list-table::
   :header-rows: 1

   * - Bits of the command word
     - Field
     - Values
   * - 15:14
     - op
     - 1 read, 2 write
   * - 13:12
     - status
     - 0 request, 1 OK, 2 error
   * - 11:8
     - hop
     - Slices still to pass
   * - 7:0
     - address
     - Register address

A slice takes a frame whose status is 0 and hop is 0. It forwards a request with a non-zero hop with hop lowered by one, and a response (status 1 or 2) or a frame with status 3 unchanged. Forwarding takes two ``ring_clk`` cycles.

A taken frame is answered by a response frame in its place on the ring. Its command word has status OK, hop 0 and the request's op and address, and its data word holds the read data for a read or the written data for a write. An error response keeps the request's op, address and data word. The response follows after the access has crossed into the core and back. A write whose response is OK has taken effect.

The chiplet's ring master has at most one access in flight on the ring. If a request reaches this slice while it still has one, it is forwarded at once as an error response and is not performed. A frame whose op is neither read nor write is answered with error. While the core is in reset, an access is answered with error and not performed.

Registers
~~~~~~~~~

All registers are 16 bits. Reading an address that is not listed returns 0 with status OK, and writing one has no effect. Counters stop at 0xFFFF, and writing any value to a counter clears it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x7E01
     - Block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0
     - Bit 0 starts a link reset when written with 1, and reads 0. Bit 1 set to 1 stops ``tx_lclk0`` to ``tx_lclk3`` while the lanes are idle and the link is up, after one more rising edge following a word and two following an alignment beat. Other bits read 0
   * - 0x02
     - STATUS
     - RO
     - n/a
     - Bit 0 is 1 while the link is up (no link reset in progress). Bit 1 is 1 while tags are quarantined after a core reset
   * - 0x03
     - TIMEOUT
     - RW
     - 200
     - Completion timeout T in units of 256 core cycles. 0 acts as 1
   * - 0x04
     - CREDIT_IDLE
     - RW
     - 64
     - Lane cycles before a standalone credit T-PDU, 1 to 65,535. 0 acts as 1
   * - 0x05
     - COMPLETER_ID
     - RW
     - 0
     - Completer ID of completions sent north
   * - 0x08
     - DROPPED_CPL
     - RO, cleared by any write
     - 0
     - Completions dropped as not outstanding or of the wrong generation
   * - 0x09
     - LOST_PDU
     - RO, cleared by any write
     - 0
     - T-PDUs discarded unfinished, of type 0 or 7, or without room
   * - 0x0A
     - TIMEOUTS
     - RO, cleared by any write
     - 0
     - Completion timeouts
   * - 0x0B
     - UNSUPPORTED
     - RO, cleared by any write
     - 0
     - TLPs dropped at ``tlp_in``
   * - 0x0C
     - UNMATCHED
     - RO, cleared by any write
     - 0
     - TLPs that matched no window
   * - 0x0D
     - LINK_RESETS
     - RO, cleared by any write
     - 0
     - Link resets started
   * - 0x20 + n
     - ADDR_BASE[n]
     - RW
     - n << 12
     - Address window n, compared with address bits 31:16
   * - 0x30 + n
     - ADDR_MASK[n]
     - RW
     - 0xF000
     - Bits of the address window that are compared
   * - 0x40 + n
     - RID_BASE[n]
     - RW
     - n
     - Requester ID window n
   * - 0x50 + n
     - RID_MASK[n]
     - RW
     - 0x000F
     - Bits of the Requester ID window that are compared
   * - 0x60 + n
     - CREDIT_GRANT[n]
     - RW
     - 0x0201 for n < 4, else 0
     - Bits 4:0 posted credit and bits 12:8 non-posted credit granted to CPort n at the next credit init. Other bits are kept and have no effect

Resets
------

Each reset is asserted asynchronously and released in its own domain through a two-flop synchronizer. In scan shift (``test_mode`` 1) every reset is held inactive.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What a reset of this domain alone does
   * - ``core_rst_n``
     - 20 ns, with ``core_clk`` and ``ring_clk`` running (for ``rx_lclkN`` see "Lane words")
     - Clears the core and every register, but not the session number of the link reset. ``tlp_in_ready``, ``tlp_in_np_ok``, ``tlp_in_cpl_ok`` and ``tlp_out_valid`` fall as soon as it is asserted, so no PCIe transfer takes place on any edge after assertion. Every ``tx_laneN_valid`` is 0, and lane data idle, from the second ``core_clk`` edge after assertion, so a T-PDU being sent is cut. The receive lanes discard what arrives. Ring accesses are answered with error. Two to eight core cycles after the reset ends for the block ``tlp_in_ready`` rises, an alignment beat is sent and a link reset starts. Tags stay quarantined for 2T
   * - ``ring_rst_n``
     - 20 ns, with ``ring_clk`` and ``core_clk`` running
     - Clears the ring slice. ``ring_out_valid`` is 0 from the first ``ring_clk`` edge after assertion until release, so a frame being sent is cut and the ring master discards a frame of one word. Registers in the core keep their values. An access in flight is lost without a response, and a write in it may or may not take effect
   * - ``rx_laneN_rst_n``
     - 8 cycles of ``rx_lclkN``, with ``core_clk`` running
     - Clears lane N's capture logic and blocks its writes. The last write is on the second ``rx_lclkN`` edge after assertion and the first on the fifth edge after release, and an alignment beat captured on the third edge after release or earlier is not marked. The write pointer is frozen on an ``rx_lclkN`` edge and keeps its value, so no pointer jump reaches the core. The core flushes all four lane FIFOs, realigns on an alignment beat that all four lanes receive after the flush (see "Alignment beats") and starts a link reset

A reset ends for the block when its synchronizer releases it, on the second edge of its own clock after the pin rises. A transfer offered in the first cycle after a reset ends is handled like any other. On ``tlp_in`` it waits for ``tlp_in_ready``, and on the ring it is answered. The ring has no back-pressure, so the ring master must start no frame before the third ``ring_clk`` edge after ``ring_rst_n`` rises, and a frame that starts earlier may be lost.

Resets may overlap in any combination. A lane reset that overlaps a core reset also clears that lane's write pointer, and a core reset that overlaps all four lane resets also clears the session number, which is how they get a known value at power-up. Every reset must be asserted at power-up, the core reset and the lane resets together for at least 2 ``core_clk`` cycles with ``rx_lclkN`` running.

A reset of the core and all four lanes together after power-up clears the session number as well. If the far end is then still answering this engine's last start, and that start carried session 1, the far end's answer matches the first start after the reset, and credit can be exceeded once. The integrator should therefore reset the core and all four lanes together only at power-up, or when the far end is reset too.

Scan
----

In scan shift, ``test_mode`` and ``scan_en`` are 1, ``scan_clk`` drives every clock domain, and clock gates are open. There are 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 10 hold ``core_clk`` flops, 11 to 14 the flops of ``rx_lclk0`` to ``rx_lclk3``, and 15 the ``ring_clk`` flops. Reset synchronizers are not on any chain. In functional mode ``test_mode`` and ``scan_en`` must be 0.

Throughput
----------

Each direction moves one 128-bit beat per lane cycle. A 64-byte write at an aligned address takes five lane cycles on the transmit lanes (a header and four data beats), and a 64-byte completion five on the receive lanes. The testbench's sustained workload reports both as lane cycles per 64-byte transfer, leaving alignment beats out, and both must be 5.0 or less.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Tag
     - A completion for a tag that timed out, or arrives after a core reset
     - Dropped and counted. A reused tag has the other generation
   * - Tag
     - Two completions for one piece
     - The second finds the piece complete or released and is dropped as not outstanding
   * - Staging beat
     - A write and a completion from ``tlp_in``
     - Completions hold at most 32 beats. Each beat has one owner from ingress to transmit
   * - Reassembly bank
     - A completion's data write and the egress read of the same bank
     - The write goes first and the read waits one cycle
   * - ``tlp_out``
     - A received write, a released completion and a received read
     - Write first, then completion and read in turn
   * - CPorts with credit
     - Several T-PDUs ready in one cycle
     - Round-robin, order free
   * - Ring slice
     - A second request while one is in flight
     - The second is answered with error and not performed
   * - Ring slice
     - An access during a core reset
     - Answered with error, not performed
   * - Ring slice
     - An access in flight at a ring reset
     - No response. A write may or may not take effect
   * - Ring slice
     - An access in flight when the core reset is asserted
     - Answered with error when ``core_rst_n`` falls before the ``ring_clk`` edge that launches the response's command word, in whatever state the access is, and a fall inside that edge's setup and hold window may give either. The error response carries the request's data word, also for a read that the core has already answered. Registers then hold their reset values whatever the write did
   * - Counter
     - A write that clears it and an event in the same cycle
     - The clear comes first and the event is counted
   * - Link reset
     - A lane reset while a link reset runs
     - The link reset restarts with a start. Not counted in LINK_RESETS
   * - Link reset
     - A write of CONTROL bit 0 while a link reset runs
     - Ignored, and not counted in LINK_RESETS
   * - Link reset
     - A start received while a link reset runs
     - The link reset restarts with an answer. Not counted in LINK_RESETS
   * - Link reset
     - A credit init received while the link is up
     - Not taken. A link reset starts with a start and is counted in LINK_RESETS
   * - Forwarded clocks
     - CONTROL bit 1 set while lane words or an alignment beat are being sent
     - The clocks stop only in idle lane cycles while the link is up, and rise for the lane cycle after each word and the two lane cycles after each alignment beat
