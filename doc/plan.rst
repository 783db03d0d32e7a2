Plan
====

The ``tte`` block is a PCIe-over-UniPro transport engine for the storage bridge chiplet. The chiplet carries two engines, one per UniPro link, and this is one of them. It takes TLPs from the PCIe transaction layer on its north edge, orders them, cuts them into T-PDUs for 16 UniPro CPorts and stripes them over four 32-bit transmit lanes on its south edge. In the other direction it takes T-PDUs from four receive lanes, each on its own clock, reassembles the completions of the requests it sent and hands TLPs back north.

The block is built flat in ASAP7 with ``core_clk`` at 1.1 GHz (909 ps), about 50,000 placed instances and eight SRAM macros. What is seen at the ports and in the registers is specified in the Interface document.

Units and data flow
-------------------

Every unit runs on ``core_clk`` unless the table says otherwise. The transmit path runs from the north-west corner down to the south edge, and the receive path from the south edge up to the north-east.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``tte_ingress``
     - Registers ``tlp_in``, cuts writes and reads into pieces inside one aligned 64-byte block, and drives ``tlp_in_ready``, ``tlp_in_np_ok`` and ``tlp_in_cpl_ok``
   * - Classifier
     - ``tte_classify``
     - Sorts posted, non-posted and completion TLPs and maps requests to a CPort by 16 address windows, completions by 16 requester-ID windows
   * - Ordering engine
     - ``tte_order``
     - Sequence numbers, the posted tracking queue with its age matrix, the non-posted and completion queues, the completion release and the per-CPort picks
   * - Staging buffer
     - ``tte_stage``
     - Payload of transmit writes and completions, allocated by 16-byte beat from a free list of 128
   * - Tag table
     - ``tte_tags``
     - Tag free list, one 64-bit entry for each of 256 tags, the generation bits and the completion timeout sweep
   * - Segmenter
     - ``tte_segment``
     - Per-CPort end-to-end credits, T-PDU headers with credit updates, alignment beats and striping over the four lanes
   * - Transmit lane (4)
     - ``tte_tx_lane``
     - Launch flops and forwarded ``tx_lclkN`` of one lane, placed at its pins
   * - Receive lane (4)
     - ``tte_rx_lane``
     - Capture flops on ``rx_lclkN`` and the asynchronous FIFO into ``core_clk``
   * - Deskew
     - ``tte_rx_deskew``
     - Reads the four lane FIFOs in lockstep and realigns them on alignment beats
   * - Parser
     - ``tte_rx_parse``
     - Decodes T-PDUs, takes credit updates, steers completions to reassembly and far-end requests to the request queue
   * - Reassembly
     - ``tte_reasm``
     - Tag lookup, completion data in a 64-byte slot per tag, byte counting and release
   * - Receive request queue
     - ``tte_rx_reqq``
     - Far-end requests in a 24-beat queue, with a separate queue of 8 non-posted headers
   * - Egress
     - ``tte_egress``
     - Merges received requests and released completions onto ``tlp_out``
   * - Register slice
     - ``tte_ring``, ``tte_regs``
     - The slice of the chiplet's register ring (on ``ring_clk``) and the configuration and status registers

The size moves most with ``POSTED_TRACK_DEPTH``, the depth of the posted tracking queue. Each entry holds a full posted header, its sequence number, CPort and four staging beat indices, and the entries carry an age matrix that grows with the square of the depth. We plan 32 entries, and the accepted range is 16 to 48. The growth from synthesis to placement (scan, repair and hold buffers, the clock tree) is read from the first trial placement, and the depth is then set once so that the placed instance count, taps and fill excluded, comes nearest 50,000.

Transmit pipeline
-----------------

A posted write must reach the lane pins within 9 core cycles of the ingress register when nothing contends for the lanes. We count the cycle in which its header beat is at the pins. Cycle 0 is the cycle in which the ingress register holds the header sideband and the first data beat.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Cycle
     - Stage
     - Unit
   * - 0
     - Ingress register (header sideband and first data beat)
     - ``tte_ingress``
   * - 1
     - Address window compare, class and CPort registered
     - ``tte_classify``
   * - 2
     - Sequence number, tracking entry and staging beats allocated, first beat written to staging
     - ``tte_order``, ``tte_stage``
   * - 3
     - Tracking entry valid, CPort head and credit check registered
     - ``tte_order``, ``tte_segment``
   * - 4
     - Round-robin grant registered
     - ``tte_order``
   * - 5
     - Fields selected into the pick register
     - ``tte_order``
   * - 6
     - T-PDU header built, staging read of the first data beat issued
     - ``tte_segment``, ``tte_stage``
   * - 7
     - Lane distribution register, which crosses the block to the four lane slots
     - ``tte_segment``
   * - 8
     - Launch flops, header beat at the pins
     - ``tte_tx_lane``
   * - 9 to 12
     - Data beats at the pins
     - ``tte_tx_lane``

The header beat is at the pins in cycle 8, which leaves one cycle of the 9 in reserve. The round-robin grant is registered first and the fields are selected a cycle later. The grant register also keeps the class and CPort of the grant, and per-CPort copies of the held grant and of the pick register. The field select, the request masks and the credit check therefore all start from flops. The credit check subtracts a pick held in either register.

We split the pick because a single stage at cycle 4 did not fit. With the 48-way round-robin, the fan-out of its select to about 140 bits and the class multiplexer in one cycle, a placed trial of ``tte_order`` missed it by 470 ps at SS.

Data beats follow the header back to back when the transaction layer sends its TLP without gaps. The segmenter reads a beat only after its write, so a gap on ``tlp_in`` becomes an idle cycle inside the T-PDU and never sends stale data.

Ordering
--------

Every accepted piece gets the next 16-bit sequence number, compared with wraparound. The engine keeps these rules.

1. Posted writes on one CPort leave in order. Posted writes on different CPorts may pass each other.
2. A completion leaves only when its sequence number is older than that of every unsent posted write on every CPort. Completions on one CPort leave in order.
3. A non-posted request leaves only after every earlier posted write on its own CPort. This uses a per-CPort count of posted writes taken when the request is queued, not the sequence compare.
4. Posted writes are never blocked by non-posted requests or completions. ``tlp_in_np_ok`` and ``tlp_in_cpl_ok`` fall while there is still room for every TLP of their kind already in the ingress pipeline, and completions may hold at most 32 of the 128 staging beats.
5. The ingress stops assigning sequence numbers while the oldest unsent posted write is 2^15 - 1 or more numbers behind the next one, which keeps the wraparound compare exact. Non-posted requests take no part in this window, so a read waiting for credit never stops posted writes.
6. On ``tlp_out``, received posted writes are served ahead of released completions and received non-posted requests, so a completion never passes a posted write that arrived before it.

The completion release takes one cycle, because a second cycle would halve completion throughput behind posted traffic. The oldest unsent posted sequence number is kept in a register, found from the age matrix as a one-hot oldest entry in a few gate levels. When no posted write waits, the register holds the next number to assign. Each cycle every CPort compares its head completion against the register and sets its request flop for the round-robin pick. The main hazard of the pipeline is that the register must already cover a posted write when any later completion is first compared.

A CPort's request flops are cleared in the cycle it is granted, and the credit check subtracts grants and picks still in flight, so a second one-beat T-PDU on the same CPort is never sent on stale state. Credits are counted apart for each class and CPort, and travel as running totals in a field of every header beat, so a lost update heals at the next header. A standalone credit T-PDU is sent only when no header has carried an update for ``CREDIT_IDLE`` lane cycles. Completions need no credit, because the requester reserved their space.

Before ``tte_order`` is written, two Murphi models check the rules, the ownership of tags and staging beats, and freedom from deadlock. They run with ``make model``. ``model/tte_messages.m`` models the messages between two engines. ``model/tte_order_pipeline.m`` models the ordering pipeline cycle by cycle, with its tables and only the stalls and bypasses given above. The Ordering models document gives their sizes and run times, what they leave out, what writing them forced us to decide and the counterexamples that became bench runs.

Receive path
------------

Each receive lane captures data and valid on ``rx_lclkN`` at its pins and writes valid words into an 8-word asynchronous FIFO with Gray pointers and two-flop synchronizers. The deskew unit reads all four FIFOs in the same ``core_clk`` cycle once each holds a word, which gives one 128-bit beat. An alignment beat is not stored. It marks the next word, or an empty entry written in place of the idle cycle after it, so its mark is in the FIFO two lane clock edges after the beat and no mark waits in a lane. After a flush the deskew unit drops entries until no mark has arrived for six cycles, and then realigns the four lanes on the next marks. A periodic beat of the far end in that time starts the six cycles again, which is why the Interface's "Link reset" bounds how soon a far end may send the alignment beat ahead of its answer, and how soon this engine sends its own. The lane reset reaches the write pointer through a second two-flop synchronizer on ``rx_lclkN``, so the pointer freezes on a lane clock edge. The parser routes credit updates to the segmenter, completions to reassembly and far-end requests to the request queue.

A completion looks up its tag's state, writes its data into the tag's 64-byte slot and subtracts its length from the tag's remaining byte count. When the count reaches zero the tag joins the release queue, the egress reads the beats and rebuilds the completion header, and the tag is freed. The parser keeps each tag's state in per-tag flops. The release logic is the only reader of the tag table macros (``tte_tags``), and the fields that the egress needs travel with the release queue entry.

The lookup is registered, addressed by the parser's tag register, and the reassembly holds each beat for a cycle to meet it. The registered lookup can therefore miss the ends of the two completions before (the one in the end register and the one that the tag state took at the last edge). For a matching tag the reassembly takes the state from those two registers instead, the newer first. The end register also carries the tag decoded to one bit per tag, so the tag state needs no decode behind it.

The reassembly macros have no write mask, so each completion writes its address-aligned 16-byte words whole. This is safe because each read piece lies inside one aligned 64-byte block and a far end may split a piece's answer only at 16-byte boundaries (Interface, "Completions north"), which means that every 16-byte word of a slot is written by exactly one completion. A PCIe completer splits only at its read completion boundary, so a piece normally comes in one completion.

A completion for a tag that is not outstanding, or of the wrong generation, is dropped and counted. A tag's timeout starts when its request is sent, and tags in the release queue do not time out. A timed-out tag returns a Completer Abort completion north and stays out of use for a further period before it is freed. The Interface document gives the bounds in its section "Completion timeout". Every piece carries a link to the next piece of its read. After the first unsuccessful completion of a read goes north, its remaining pieces are discarded as they complete or time out, and their tags are freed by the normal rules.

Far-end requests wait in the receive request queue, whose separate non-posted header queue keeps a read held by ``tlp_out_np_ok`` from blocking posted writes. Far-end requests are not on the throughput targets.

The egress chooses each ``tlp_out`` beat from its own flops and hands it to the output register, which has one skid entry behind it. A beat chosen while the output stalls waits in the skid entry, and no beat is chosen while the skid entry is full, so ``tlp_out_ready`` steers only these two registers and the credit return. A read starts only into an empty output register, because it must be offered in the cycle after the ``tlp_out_np_ok`` sample that allowed it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 16 24 22 24

   * - Instances
     - Macro
     - Organisation
     - Use
     - Placement
   * - Staging, 2
     - ``fakeregfile_128x64``
     - 128 x 128 bits, bits 63:0 and 127:64 side by side, write mask tied
     - Written by the ingress, read by the segmenter
     - West edge, stacked, MY so that the pins face the ordering logic
   * - Tag table, 2
     - ``fakeregfile_128x64``
     - 256 x 64 bits, tag bit 7 selects the macro
     - Written when a read piece is accepted, read by the parser
     - Centre, stacked at the west end of the macro row, R0 with pins toward the ordering engine
   * - Reassembly, 4
     - ``fakeram_256x128``
     - Bank is address bits 5:4, word is the tag
     - Single port. A parser write wins and an egress read of the same bank waits one cycle
     - East, two pairs facing across a pin channel, the pairs back to back

Each macro sits behind a wrapper (``tte_rf_128x64``, ``tte_ram_256x128``) with a behavioural model that has the LEF's pins. The kit gives the macros a typical view only, so their timing is derated by 10% and every figure below that rests on it is an estimate. Both macros have their signal pins on the west edge in R0 (M4), with 218 ps clock to output, 50 ps setup and 50 ps hold in the typical view.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 16 32

   * - Clock
     - Source
     - Period
     - Uncertainty, setup / hold
     - Tree
   * - ``core_clk``
     - West pin, from the chiplet PLL
     - 909 ps
     - 30 / 8 ps
     - Insertion delay 350 ps or less, skew 80 ps or less at SS. All core logic and the macros
   * - ``tx_lclk0`` to ``tx_lclk3``
     - Generated from ``core_clk`` at the output pins
     - 909 ps
     - 8 / 8 ps
     - Within 60 ps of each other, 480 ps or less from the ``core_clk`` root
   * - ``rx_lclk0`` to ``rx_lclk3``
     - South pins, from the PHY
     - 908.8 ps (1.1 GHz + 300 ppm)
     - 30 / 8 ps
     - Local tree in the lane region, insertion delay 150 ps or less, skew 25 ps or less
   * - ``ring_clk``
     - West pin
     - 5 ns
     - 100 / 8 ps
     - Drives the ring slice at the west edge
   * - ``scan_clk``
     - West pin
     - 10 ns
     - 300 / 8 ps
     - Scan shift only, through the clock mux at each root

The four receive clocks are asynchronous to ``core_clk`` and to each other, and ``ring_clk`` is asynchronous to ``core_clk``. The crossings are the receive FIFOs, the four-phase handshake between the ring slice and the core with held data, and the reset synchronizers. Each crossing is bounded by a ``set_max_delay`` of at most 0.9 ns with ``set_false_path -hold``.

Resets and modes
----------------

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, the clock mux at each root (``tte_clock_mux``) selects ``scan_clk``, every reset is held inactive and the clock gates are open. Only ``scan_clk`` is defined in ``shift``.

Flops are swapped for scan flops and stitched by location into 16 chains, and no chain crosses a clock domain. Chains 0 to 10 are on ``core_clk``, 11 to 14 on ``rx_lclk0`` to ``rx_lclk3`` and 15 on ``ring_clk``. Reset synchronizers stay off the chains, and no chain ends on a synchronizer's first stage.

Every reset asserts asynchronously and is released through a two-flop synchronizer (``tte_reset_sync``) in its own domain. The core reset has a second one on ``ring_clk``, so that the ring slice sees its assertion at once and can turn a response into an error up to the edge that launches it. All other flops have a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset. A core reset clears the core and holds every port closed. A ring reset clears only the ring slice. A lane reset clears one lane's capture logic and freezes its FIFO write pointer, so that no multi-bit jump reaches the synchronizer. The core then flushes all four FIFOs by loading each read pointer from its synchronized write pointer.

A core reset or a lane reset starts a link reset, or restarts the one that runs, by which both ends replace their credit counts and count the T-PDUs lost. Link-reset T-PDUs are starts or answers, so that an end that lost the far end's link-reset T-PDU or credit init in a reset gets them again. Each start carries a 16-bit session number, which counts the starts that have left, and an answer carries the number of the start that it answers, so an answer to an older start is never taken for one to the newest. Lane resets at both ends close together can make each end's deskew drop the other's start, so a link reset that has heard neither a start nor an answer to its own start for 2,048 cycles sends a new start. After a core reset every tag stays out of use for two timeout periods with ``tlp_in_np_ok`` low, so that completions sent before the reset are dropped as not outstanding. The behaviour of each reset alone, the minimum lengths and the link reset sequence are given in the Interface document, sections "Resets" and "Link reset".

Floorplan
---------

The figure shows the first floorplan. The core is a 3:2 rectangle with its long edges north and south, 257.2 x 171.45 um as set from the first synthesis (derived in "Area and outline").

::

                  north: tlp_in (west half)                    tlp_out (east half)
      +------------------------------------------------+-------------------------------------------+
      | ingress, classifier, ring slice, registers     | egress, header rebuild, request queue     |
   W  +------+                                         +------+----+----+----+----+----+----+-----+
   e  | stg0 |  ordering engine                        | tag0 | B0 | ch | B1 | B2 | ch | B3 |     |
   s  |  MY  |  (tracking queue, age matrix,           |  R0  | MY |    | R0 | MY |    | R0 |     |
   t  +------+   NP and completion queues)             +------+    |    |    |    |    |    |     |
      | stg1 |  segmenter and credits                  | tag1 |    |    |    |    |    |    |     |
      |  MY  |                                         |  R0  |    |    |    |    |    |    |     |
      +------+                                         +------+----+----+----+----+----+----+-----+
      | transmit striping, lane distribution           | parser, reassembly control, deskew        |
      +------------------------+-----------------------+------------------------+------------------+
      | lane 0:  TX  |  RX     | lane 1:  TX  |  RX    | lane 2:  TX  |  RX     | lane 3: TX | RX  |
      +------------------------+-----------------------+------------------------+------------------+
                          south: lanes 0 to 3, west to east

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Edge
     - Layer
     - Pins, in order from west to east or from south to north
   * - North, west half
     - M5
     - ``tlp_in`` control, then ``tlp_in_hdr`` and ``tlp_in_data`` in the transaction layer's bit order, 262 pins
   * - North, east half
     - M5
     - ``tlp_out`` control, then ``tlp_out_hdr`` and ``tlp_out_data`` in the same order, 261 pins
   * - South, quarter N
     - M5
     - Transmit lane N in the west part (data bits 0 to 15, ``tx_lclkN``, bits 16 to 31, ``tx_laneN_valid``), then receive lane N in the east part (bits 0 to 15, ``rx_lclkN``, bits 16 to 31, ``rx_laneN_valid``, ``rx_laneN_rst_n``)
   * - West
     - M4
     - Ring ports and ``ring_clk`` above the staging macros, ``core_clk`` at mid-height, resets, ``scan_clk``, ``test_mode``, ``scan_en`` and the 16 scan ports above and below the staging macros, 73 pins

The north edge carries 523 pins on 257 um, about one pin per 0.49 um, or ten M5 tracks each. Each lane clock sits among its bits, so that the wire from its launch or capture flops to any bit differs little from the clock's own.

Regions and macros
~~~~~~~~~~~~~~~~~~

Each lane's cells are kept in a region at its pins, a band about 12 um tall and one quarter of the width, with transmit in the west half and receive in the east half. Every output of a transmit lane, ``tx_lclkN`` included, has the same column of cells centred on its pin: the port buffer, then the inverter (the matching buffer for the clock), then the launch flop (the clock gate for the clock). The flops alternate between two rows, because a flop is wider than the pin pitch. Receive-lane regions of the same kind made global placement diverge (GPL-0305), so the receive lanes have no region. Their test muxes are placed at their clock pins instead.

The tag logic is about a quarter of the design. Tracing every cell on a path from one tag register to another finds 31,500 cells in 3,587 um2. We place it in two steps. A first global placement keeps it in a square region of 7,970 um2 (89.3 um on a side) at 45% cell density, against the tag table's pin face and above the lane band. A second placement without the region starts from that result. The tag logic stays together, at about 50% density between x 20 and 160 um and y 60 and 130 um. The region serves global placement only and is lifted before legalization, so that repair and clock buffers can go anywhere.

Left free in full pass 4, the tag logic spread 140 um along the lane band, and the decode nets of its worst paths crossed the densest routing. On full pass 4's netlist with the fitted wire estimate, a first region of 6,520 um2 at 55% density, reaching halfway into the lane band, took setup after placement repair from -70.0 to -40.6 ps and the total negative slack from 56.0 to 39.5 ns, for 18% more wire length (probe-rc-region and probe-rc-free in the run table). Global routing could not clear its overflow, though. The table gives the router's total overflow on the legalized placements with five extra iterations (probe-grt rows).

.. list-table::
   :header-rows: 1

   * - Tag region
     - Total overflow
     - Edges
   * - First region, 6,520 um2 at 55%
     - 4,576
     - 3,016
   * - None
     - 141
     - 119
   * - Present region, 7,970 um2 at 45%
     - 558
     - 446

With the present region, placement repair reads -31.5 ps on core_clk and 36.4 ns of negative slack (full-6-place in the run table), but the global route of the placed design still ran over two hours against overflow. The overflow lay along the region's west edge. The tag cells crowd the side that their nets pull towards, the placer keeps other cells out of the region, and the cells that connect to the tag logic pile up against it at 70 to 79% density (run record "Full pass 7"). The second placement relaxes this wall, and the legalized placement's overflow falls from 633 to 12 edges with 11% less wire (probe-grt-leg7 and probe-gpl-second in the run table).

The staging macros sit at the west edge, stacked either side of mid-height and mirrored (MY) so that their pins face the ordering engine. The ``core_clk`` trunk passes over them on M6, since the macros block only M1 to M4. The two tag table macros stand stacked in R0 at the west end of the macro row, against the pinless west side of B0 with two halos between them, so their pins face the tag logic and the ordering engine to the west. The reassembly banks run east from there in the order B0 (MY), channel, B1 (R0), B2 (MY), channel, B3 (R0). Each pair faces a 12 um pin channel and the pairs stand back to back. Every macro has a 2 um halo. The east row then needs about 111 um, which sets a floor on the width of any outline that the first synthesis may suggest.

Two earlier arrangements set the tag table macros apart in the middle of the core, first facing each other across a pin channel and then back to back. In both, tag logic lay on both sides and the traffic between the sides had only M6 over the macros. Global routing overflowed there by 7,844 and 5,430 edges at placement, and by 112 with the macros stacked at the row's west end (run records "Placement 6" and "Placement 7").

Channels and long wires
~~~~~~~~~~~~~~~~~~~~~~~

The 128-bit streams run north and south through the pin channels and past the macro columns. The receive beat goes from the deskew unit north through the channels to the bank write pins, and the read data goes on north to the egress. A stream gets a register stage wherever it crosses more than about 100 um. The lane distribution register is such a stage on the transmit side, because lane 3 lies about 200 um from the segmenter.

Clock tree
----------

``core_clk`` enters on the west edge near mid-height and passes its test mux beside the pin. The input buffer follows the mux, so that the mux drives only a short wire and the strong SLVT buffer the long one to the centre of the core, where the tree builder takes over. With the buffer ahead of the mux, the mux and a repeater on that wire took 77 ps at SS, and the insertion delay read 361.7 ps on full pass 9's tree with placement estimates. Behind it, the same tree reads 333.0 ps (probe-tree-mux-first in the run table). Each ``rx_lclkN`` has its buffer behind its mux in the same way. The tree uses LVT or SLVT clock buffers and routes on M4 to M7. With RVT buffers the 277 um from the pin to the far corners would already take about 345 ps at SS, with no room under the 350 ps target.

The four lane clusters hang on one balanced branch to hold the spread of ``tx_lclk0`` to ``tx_lclk3`` (see "Forwarded clock window"). Each lane's leaf buffer sits mid-lane and drives two branch buffers of 17 sinks each, and the clock gate is on the west branch. The clock leaves through the gate, an RVT BUFx4 in the inverter's place and a port buffer like the data's. The launch flop and inverter on the data side take 15.4 ps at SS and 7.5 ps at FF more than the gate, and the RVT buffer takes 15.0 and 7.3 ps more than an SLVT one, so the two sides track each other at both corners without a delay chain. Row L1 of the Design review lists what this arrangement still leaves open: the mixed threshold voltage, the east branch that the gate does not share, and the margin at SS. The clock gate also serves ``CONTROL`` bit 1, which stops the forwarded clocks while the lanes are idle, one edge after a word and two after an alignment beat.

Each ``rx_lclkN`` has a small local tree in its lane region. The capture flops and the FIFO write side are its only sinks. The tree builder can leave a register on a branch net, a buffer stage ahead of its lane's leaves, and it reaches lane 0's write side, about 100 um east of its pin, through a repeater and a top buffer in series. Either costs a lane its 25 ps skew or 150 ps insertion budget, so an ECO stage after the first route moves such registers to the nearest leaf and lets the input buffer drive lane 0's two branch buffers itself. In shift mode ``scan_clk`` reaches each receive lane through a chain of delay buffers at its test mux, because its tree is far shorter than the core's and the lane's registers would otherwise be clocked well before the core registers that read them. The chains are set after the tree on the FIFO words' paths and lengthened in the same ECO stage on every path between a lane and the core, up to 40 ps of hold slack at FF on the first route's extraction. ``ring_clk`` drives the ring slice near the west edge. The macros' clock pins hang on the register tree of ``core_clk``.

Power grid
----------

The grid uses the M1 and M2 follow-pin rails, vertical straps on M5 and M7 and horizontal straps on M6. The block's supply pins are the M7 straps, and no signal or supply runs above M7. The macros connect through M5 straps that cross their M4 rails. Signals route on M2 to M7.

Sizes and margins
-----------------

Setup and hold uncertainty
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification sets setup uncertainty to the PLL's peak-to-peak period jitter, with the random terms combined in quadrature and taken at a bit-error-rate crest factor rather than as one-sigma RMS. A timing budget subtracts the peak-to-peak jitter from the period before slack is checked (13.3 Clock Jitter: Cycle-to-Cycle Timing Variation, section "Budgeting jitter into timing margins"), and this is what ``set_clock_uncertainty -setup`` does. Random jitter spans about 14 times its RMS value peak to peak at a bit-error rate of 1e-12 (Clock Tree Jitter Budget Calculator, "Assumptions" item 3). The calculator itself applies no crest factor and so budgets one-sigma jitter, and its "Common mistakes" converts peak-to-peak figures to RMS by a factor of 6, which is a much lower confidence level. We use 14 throughout.

On the 1.1 GHz clocks, 30 ps peak to peak allows a total of 30 / 14 = 2.14 ps RMS. Independent random terms add in quadrature (Clock Tree Jitter Budget Calculator, "Assumptions" item 1), so the terms must satisfy

   J_pll^2 + J_chip^2 + J_tree^2 <= 2.14^2 = 4.59 ps^2

where J_pll is the PLL's output jitter with its reference, J_chip the chip-level distribution to our pin and J_tree our own tree. The table shows one allocation that fits. It is a budget for the owners of those parts, not a measured or datasheet figure.

.. list-table::
   :header-rows: 1

   * - Term
     - Allocation, ps RMS
     - Square, ps^2
   * - PLL with its reference
     - 1.90
     - 3.61
   * - Chip-level distribution
     - 0.70
     - 0.49
   * - This block's tree (10 stages at 0.2 ps)
     - 0.63
     - 0.40
   * - Sum in quadrature
     - 2.12
     - 4.50
   * - Times 14
     - 29.7 ps peak to peak
     -

Added linearly the same terms would give 3.23 ps RMS, or 45 ps peak to peak, which is the error that the calculator's "Common mistakes" warns of. A deterministic term, such as supply ripple at a fixed frequency, would add linearly to the RMS total (Clock Tree Jitter Budget Calculator, "Assumptions" item 2) and would come off the 30 ps before the random terms. The specification names none.

On ``ring_clk``, 100 ps allows 100 / 14 = 7.1 ps RMS, 2% of its 5 ns period. On ``scan_clk``, 300 ps allows 21.4 ps RMS, 3% of 10 ns. The worked example of the textbook section is the same case, in which 300 ps of peak-to-peak jitter leaves 9.7 ns of a 10 ns period.

Skew is not jitter. It is a fixed spatial difference that the built tree has and that is measured from it, while jitter is a variation in time that no balancing removes (13.3 Clock Jitter: Cycle-to-Cycle Timing Variation, sections "Core concept: skew is spatial, jitter is temporal" and "Important Rules"). The clocks are propagated once the tree is built, so skew enters every check through the real arrivals, and we keep it out of the uncertainty to avoid counting it twice.

Hold uncertainty is 8 ps on every clock. A hold check launches and captures on the same edge, so the source's period jitter is common to both ends and cancels. What remains is the jitter picked up on the unshared branches of the tree. With the allocation above and three unshared stages on each side, that is sqrt(2 x 3) x 0.2 = 0.49 ps RMS, or 6.9 ps at the crest factor, within the 8 ps.

The forwarded clocks ``tx_lclk0`` to ``tx_lclk3`` carry 8 ps on both sides, and the specification's limits carry the same. Their only checks are the pin window, and both sides of it compare data and forwarded clock launched by the same ``core_clk`` edge (multicycle 0 for setup, -1 for hold). The period jitter is common to data and clock there, just as in a hold check, and the far end sees it in both alike, which is the point of forwarding the clock. A 30 ps setup uncertainty would count period jitter in a check that spans no period, and would close the window to -17 to -5 ps of data-to-clock difference before any derate.

Area and outline
~~~~~~~~~~~~~~~~

The first estimate takes about 8,600 um2 of standard cells for 50,000 instances. The figure from the first synthesis, grown by the factor read from the first placement, replaces it, and the outline is then set once from the same sum.

The first synthesis of the full design (commit b368076, tracking depth 16) gave 130,506 cells in 16,567 um2, almost three times the estimate. The count is far above 50,000 at every accepted depth, so the depth is set to its lowest value, 16. The frozen RTL (6dc18bb) synthesized to 138,388 cells (full passes 4 and 5), and the mended RTL synthesizes to 142,076, mostly because of the tags' quarantine counts and the rotating credit choice (run record Mends 1). The planned size is therefore the measured one, about 142,000 synthesized cells, and 50,000 stays only as the first estimate. The specification's ceiling of 100,000 cells is intended. Sign-off's size ratio turns it into 150,000 synthesized cells, so the synthesized netlist can grow by about 5% more at most. Most of the cells hold state: the 256 tags' flops and their lookups, the 24-beat request queue, and the tracking, read and completion queues with their selects.

.. list-table::
   :header-rows: 1

   * - Item
     - Area, um2
   * - Standard cells, first synthesis
     - 16,567
   * - ``fakeram_256x128``, 4 x 16.72 x 84.0 um
     - 5,617.92
   * - ``fakeregfile_128x64``, 4 x 8.36 x 33.6 um
     - 1,123.58
   * - Macros
     - 6,741.50
   * - Cells and macros
     - 23,308.5
   * - Core at 53% utilization
     - 43,978

A 3:2 rectangle of 43,978 um2 is 256.8 x 171.2 um. On the ASAP7 grid (0.054 um sites, 0.27 um rows) the floorplan script rounds this to a core of 257.2 x 171.45 um (44,097 um2 at 52.9% utilization) in a die of 261.5 x 175.8 um. The first estimate of 8,600 um2 would have given 208.4 x 138.9 um. The east macro row needs about 111 um of width, which both outlines leave.

The outline is fixed at the frozen RTL's: a die of 266.382 x 179.010 um (47,685 um2), which the locked limits hold at 47,700 um2 and which integration already has. Sizing the core from the cells at each run would grow the die with the RTL, and the mended RTL's 18,037 um2 of cells would then need a die of about 268.8 x 180.6 um. Inside the fixed die, a core margin of eight rows (2.16 um) would start the mended RTL at 54.13%, outside the floorplan check's 53 +- 1%. The margin is therefore four rows (1.08 um), which still clears the 0.4 um pins on the die edge, and the core of 264.222 x 176.850 um (4,893 sites by 655 rows, a ratio of 1.494) starts at 53.03%.

Wire parasitics of the estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement and the repairs after the tree time the block from estimated wires, and they can only mend what the estimate shows. The kit's default estimate is 32.3 ohm and 0.173 fF per um of Steiner length for signals. In full pass 4 the worst setup path read +5.5 ps after the tree, -194.8 ps at global route and -323.4 ps on the extracted layout. The repairs had worked on wires far kinder than the routed ones. We therefore fitted the signal estimate to that extraction. For one net in twelve (12,541 nets), we took the estimated length from the kit's estimate and the total resistance and capacitance from the extracted SPEF of the routed layout. The table holds the 7,404 of them that the fit used. The script that drew the sample was not committed and full pass 4's SPEF is gone, so which nets it left out, and why, can no longer be read back.

.. list-table::
   :header-rows: 1

   * - Estimated length, um
     - Nets
     - Extracted R, ohm per um
     - Extracted C, fF per um
   * - under 5
     - 5,525
     - 101.5
     - 0.182
   * - 5 to 10
     - 557
     - 74.2
     - 0.202
   * - 10 to 20
     - 462
     - 65.2
     - 0.204
   * - 20 to 40
     - 420
     - 52.3
     - 0.208
   * - 40 to 80
     - 341
     - 45.7
     - 0.223
   * - 80 and over
     - 99
     - 35.7
     - 0.240

Short nets carry mostly via resistance, and their wires add little delay either way. The nets that set the delay of a stage are the ones of 10 um and more, so we weight by length over those and take 47.9 ohm and 0.220 fF per um for every signal wire, 48% more resistance and 27% more capacitance than the kit's default. The clock estimate keeps the M5 values (19.3 ohm and 0.172 fF per um), which read ``core_clk`` insertion delay 366.9 ps on full pass 4's tree against 354.2 ps extracted, 3.6% on the safe side. Global-route estimates keep the kit's per-layer values. The fit is judged by the global-route timing, whose worst paths should come within about 20 ps of the estimate after the tree.

Timing budgets of the transmit pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage at SS gets the 909 ps period less the setup uncertainty, an allowance for the skew between neighbouring launch and capture registers and the derate on their unshared clock branches, and the capture setup. Because the launch and capture registers of one stage sit close together on neighbouring branches, 40 ps covers both their skew, well inside the 80 ps bound of the whole tree, and the 5% derate on their unshared branches. The data path takes the same 5% derate. The first table lists the figures we use, and the second what they leave for logic and wire in each kind of stage.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Value
   * - Period
     - 909 ps
   * - Setup uncertainty
     - 30 ps
   * - Local skew and clock derate
     - 40 ps
   * - Scan flop clock to output (``SDFHx1`` RVT, 3 fF)
     - 95 ps
   * - Scan flop setup
     - 40 ps
   * - Macro clock to output, 218 ps + 10% (estimate)
     - 240 ps
   * - Macro setup (estimate)
     - 50 ps
   * - Data path derate
     - 5%

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Path
     - Logic and wire, ps
     - Arithmetic
   * - Flop to flop
     - 665
     - (909 - 30 - 40 - 40) / 1.05 - 95
   * - Flop to macro input
     - 656 (estimate)
     - (909 - 30 - 40 - 50) / 1.05 - 95
   * - Macro output to flop
     - 532 (estimate)
     - (909 - 30 - 40 - 40 - 240) / 1.05
   * - ``tlp_in`` pin or ``tlp_out_ready`` to flop
     - 380, including the outside driver
     - (909 - 410 - 30 - 30 - 40) / 1.05
   * - Flop to ``tlp_out`` pin
     - 323
     - (909 - 410 - 30 - 30) / 1.05 - 95

Port paths take 30 ps, not 40, for the register's offset from the mean clock arrival, because sign-off counts port budgets from the mean arrival and holds port registers close to it.

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 36

   * - Cycle
     - Path
     - Budget, ps
     - What it must hold
   * - 0
     - ``tlp_in`` pins to ingress register
     - 380
     - Input buffers and about 20 um of wire from the north edge
   * - 0 to 1
     - Ingress to class and CPort register
     - 665
     - 16 masked 16-bit compares and a lowest-match select
   * - 1 to 2
     - Class register to staging write and allocation flops
     - 656 (estimate)
     - Free-list pop, staging address and about 60 um of wire to the west macros
   * - 2 to 3
     - Allocation to tracking valid, head and credit check
     - 665
     - Age matrix row update, credit compare
   * - 3 to 4
     - Check register to grant register
     - 665
     - 48-way round-robin over the request masks
   * - 4 to 5
     - Grant register to pick register
     - 665
     - Field select fanned out to about 140 bits, class multiplexer
   * - 5 to 6
     - Pick register to header register and staging read address
     - 656 (estimate), 665
     - Header field muxes, staging read address to the west macros
   * - 6 to 7
     - Header and staging read data to the lane distribution register
     - 532 (estimate), 665
     - Wire from the macro pins, beat mux and up to about 200 um of buffered wire to lane 3
   * - 7 to 8
     - Distribution register to the launch flops
     - 665
     - Short wire inside the lane region
   * - 8
     - Launch flops to the pins
     - Pin window
     - See "Forwarded clock window" below

The completion release is a flop-to-flop stage of 665 ps, which holds a 16-bit wraparound compare of each CPort's head against the oldest-unsent register and the set of its request flop. The macro figures rest on a typical-only view, and the real SS macro delay will be longer, so the two macro stages are kept short of their budgets in the RTL.

The PCIe port budget gives the transaction layer 410 ps of the 909 ps on each side, and leaves this block 499 ps less uncertainty and offset, as in the table. The ring ports take 2.0 ns of the 5 ns ``ring_clk`` period. This leaves (5000 - 2000 - 100 - 30 - 40) / 1.05 = 2,695 ps from pin to flop and (5000 - 2000 - 100 - 30) / 1.05 - 95 = 2,638 ps from flop to pin. The ring slice sits beside its pins, so its crossing into the core (0.9 ns) is the tighter bound.

Forwarded clock window
~~~~~~~~~~~~~~~~~~~~~~

Each transmit lane's data and valid must be within 25 ps of its ``tx_lclkN`` at the pins, early and late, at SS and at FF. The forwarded clock is a generated clock on its output port, and the outputs are constrained against that pin with output delay ``-min 25`` and ``-max -25`` ps, multicycle 0 for setup and -1 for hold. Let D be the data path and C the clock path, both measured from the shared leaf net. D is the launch flop's clock to output, its output buffer and the wire to the pin. C is the clock gate, the clock output buffer and the wire to the pin. Late paths take +5% and early paths -5%, and both sides carry 8 ps of uncertainty, so

   setup: 1.05 D <= 0.95 C + 25 - 8, that is 1.05 D - 0.95 C <= 17 ps

   hold: 0.95 D >= 1.05 C - 25 + 8, that is 1.05 C - 0.95 D <= 17 ps

Since 1.05 D - 0.95 C = (D - C) + 0.05 (D + C), the two conditions together read ``abs(D - C) <= 17 - 0.05 (D + C)``. For example, D = C = 100 ps gives 10 ps on each side, leaving 7 ps of slack on each. At D + C = 200 ps the mismatch allowed is 7 ps either way, at D + C = 160 ps it is 9 ps, and at 340 ps it is nothing. So the unshared paths must stay short as well as matched. We aim for D and C of about 100 ps each at SS, built from the same kinds of cell so that they scale alike at FF, where both shrink and the derate term shrinks with them.

The lane clocks must be within 60 ps of each other at the pins. We aim for 30 ps between the four lane leaf nets on their balanced branch and 20 ps between the lanes' C. The path from the ``core_clk`` root to any lane pin must be 480 ps or less. With the lane leaves at about 330 ps and C at up to 130 ps at SS, this comes to 460 ps.

Receive window
~~~~~~~~~~~~~~

Receive data and valid change 100 to 450 ps after rising ``rx_lclkN`` at the pins, and are captured on the next rising edge, with input delay ``-min 100`` and ``-max 450`` ps against the clock pin. Let L be the lane clock's insertion delay to a capture flop (150 ps or less) and d the data path from the pin to that flop. With a scan flop's 40 ps setup and about 15 ps hold at SS, and the 908.8 ps period,

   setup: 1.05 d - 0.95 L <= 908.8 - 450 - 30 - 40 = 388.8 ps

   hold: 1.05 L - 0.95 d <= 100 - 8 - 15 = 77 ps

Hold is the tight side. At L = 150 ps the data path must be at least 85 ps long. With d matched to L, both 150 ps, the setup slack is 374 ps and the hold slack 62 ps. We therefore bring each receive bit in through input buffers chosen to match the lane's two-level clock tree, and let hold repair add the rest. The lane report gives each lane's capture slack at SS and FF, from which the PHY sets its deskew range.

Throughput
~~~~~~~~~~

Each direction moves one 128-bit beat per lane cycle. A 64-byte posted write at an aligned address takes five lane cycles (one header beat and four data beats), and a 64-byte completion five lane cycles on the receive side. Both figures are counted without alignment beats, which are counted apart. One alignment beat is sent at the first T-PDU boundary after every 1,024 lane cycles, so the raw figure is 5 x 1,025 / 1,024 = 5.005 cycles. At 1.1 GHz five cycles per 64 bytes carry 14.08 GB/s of posted payload, and 14.07 GB/s with alignment beats.

The alignment beat also absorbs the clock difference between the two ends. With up to 600 ppm between them and at most 1,028 lane cycles between alignment beats, the writing side gains at most 0.62 words per interval, less than the one word that the unstored alignment beat gives back.

IR drop
~~~~~~~

The specification allows a static drop of 3% on each rail, with 4 mW for each ``fakeram_256x128`` and 2 mW for each ``fakeregfile_128x64`` at full rate. Sign-off measures the drop at the power of the typical corner and states it as a share of that corner's supply, so its limit is 3% of 0.7 V, or 21.0 mV. The specification's targets are stated at SS, where 3% of 0.63 V is 18.9 mV. We design the grid for 18.9 mV at typical power, which meets both readings.

The macros draw 24 mW together, 34.3 mA at 0.7 V. A reassembly bank takes 5.7 mA through its footprint of 1,404 um2, which makes the macro row the densest load of the block, and it gets M5 straps across every bank.

Standard-cell power and the drop it gives have not been measured yet, because the workload does not yet run clean on the RTL and the grid has not been analysed.

In a hierarchy the drops of the levels add, because the top's grid delivers the supply to our M7 pins with a drop of its own. The limit is therefore shared between the levels. This block's share, as set by the specification's limits, is the whole 3% from its own pins inward. The top must keep its own grid's drop, from its supply sources to this block's pins, within the chip's allowance less 3%, and state that share in its own limits. Sign-off does not check that the levels' shares add up, so the top's owner checks the sum.
