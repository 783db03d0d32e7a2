Integration
===========

``tte`` is one of the chiplet's two PCIe-over-UniPro transport engines, and both are instances of this one hardened block. The PCIe transaction layer sits against its north edge and the UniPro PHY's four transmit and four receive lanes against its south edge. These notes are for the owners of the chiplet top and of the PHY. The ports and registers are specified in the Interface document, and the plan derives the budgets quoted here.

Every measured figure below comes from full pass 17 (runs/full-17.rst), the layout of the RTL before the link reset's settle-cycle and retry mends, in release 1.0's die: full pass 16's flow (commit 43a9aac, from an empty build folder) to its functional ECO, then the receive clock ECO and the stages after it (commit 546bc0e). The block is not signed off; the last section lists what is open.

Hand-off views
--------------

``make handoff`` copies the views of the final database into ``build/tte/handoff``, with a README that lists them. The table lists them as full pass 17 delivered them.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``tte.gds``
     - The routed block after fill, macros included
   * - ``tte.lef``
     - Outline, signal pins, the M7 supply straps and obstructions on M1 to M7
   * - ``tte.v``
     - Final netlist with the scan ports
   * - ``tte.spef``
     - Parasitics of the routed block from one OpenRCX extraction, read at every corner
   * - ``tte_slow.lib``, ``tte_fast.lib``
     - Timing model at SS and at FF, functional mode only
   * - ``tte.sdc``, ``tte_func.sdc``, ``tte_shift.sdc``
     - Constraints by clock and interface, and the two mode files that read them
   * - doc/lane_report.rst
     - Each transmit lane's data-to-clock offsets and each receive lane's capture slack at SS and FF

The lane report stays in doc/. The mode files read ``constraints/tte.sdc`` relative to the working directory, and ``tte.sdc`` reads ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so they are read from the repository's root in a session that has the sign-off tools installed.

Pins
----

The die is 266.382 x 179.010 um (47,685 um2, the outline of release 1.0) and the core 264.222 x 176.850 um, with the long edges north and south. Every signal pin is a 0.024 x 0.4 um shape on the die edge, placed by ``flow/floorplan.tcl`` in list order, evenly spread over its span. The east edge has no pins. Positions in the table are pin centres along the edge, from the west end for north and south and from the south end for west.

.. list-table::
   :header-rows: 1
   :widths: 10 8 54 14 14

   * - Edge
     - Layer
     - Pins, in order
     - Span, um
     - Count
   * - North
     - M5
     - ``tlp_in_valid``, ``tlp_in_ready``, ``tlp_in_sop``, ``tlp_in_eop``, ``tlp_in_hdr[0]`` to ``[127]``, ``tlp_in_data[0]`` to ``[127]``, ``tlp_in_np_ok``, ``tlp_in_cpl_ok``
     - 1.36 to 132.92
     - 262
   * - North
     - M5
     - ``tlp_out_valid``, ``tlp_out_ready``, ``tlp_out_sop``, ``tlp_out_eop``, ``tlp_out_hdr[0]`` to ``[127]``, ``tlp_out_data[0]`` to ``[127]``, ``tlp_out_np_ok``
     - 133.45 to 265.07
     - 261
   * - South, lane N
     - M5
     - ``tx_laneN_data[0]`` to ``[15]``, ``tx_lclkN``, ``tx_laneN_data[16]`` to ``[31]``, ``tx_laneN_valid``, then ``rx_laneN_data[0]`` to ``[15]``, ``rx_lclkN``, ``rx_laneN_data[16]`` to ``[31]``, ``rx_laneN_valid``, ``rx_laneN_rst_n``
     - 65.1 each, every 66.05 from 1.55
     - 69 a lane
   * - West, low
     - M4
     - ``scan_out[15]`` to ``[0]``, ``scan_in[15]`` to ``[0]``, ``scan_en``, ``test_mode``, ``core_clk``, ``core_rst_n``, ``ring_rst_n``, ``ring_clk``, ``scan_clk``
     - 28.48 to 93.85
     - 39
   * - West, high
     - M4
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``[15]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[15]``
     - 165.08 to 176.75
     - 34

The die is release 1.0's, but the spans follow the core's edges, so each pin lies up to 1.10 um from where release 1.0 had it. The north and south buses start with bit 0 at their west end, so the north pins follow the transaction layer's bit order, at a pitch of about 0.5 um. On the west edge the ring buses start with bit 0 at their south end and the scan buses with bit 15. The lanes lie west to east in the order 0 to 3. The lane clocks sit between bits 15 and 16 of their lanes, at 16.86, 82.91, 149.00 and 215.05 um for ``tx_lclk0`` to ``tx_lclk3`` and at 49.40, 115.50, 181.55 and 247.60 um for ``rx_lclk0`` to ``rx_lclk3``. ``core_clk`` enters at 86.94 um, near mid-height.

The supply pins are 25 ``VDD`` and 25 ``VSS`` straps on M7, 0.544 um wide and running the full height of the die, one pair every 10.8 um. No signal or supply of the block lies above M7.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 46

   * - Clock
     - Frequency
     - Uncertainty, setup / hold
     - What the top or the PHY provides
   * - ``core_clk``
     - 1.1 GHz (909 ps)
     - 30 / 8 ps
     - The chiplet PLL's clock, with no more than 30 ps of peak-to-peak period jitter at our pin
   * - ``tx_lclk0`` to ``tx_lclk3``
     - As ``core_clk``
     - 8 / 8 ps
     - Outputs. The top routes each with its lane's bits to the PHY
   * - ``rx_lclk0`` to ``rx_lclk3``
     - 1.1 GHz within 300 ppm (908.8 ps)
     - 30 / 8 ps
     - One from the PHY with each receive lane, asynchronous to each other and to ``core_clk``
   * - ``ring_clk``
     - 200 MHz
     - 100 / 8 ps
     - The register ring's clock, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 100 MHz
     - 300 / 8 ps
     - The tester's shift clock, in scan shift only

The plan's section "Setup and hold uncertainty" shares the 30 ps of ``core_clk`` out between the PLL, the chip-level distribution and our tree.

Balancing core_clk
~~~~~~~~~~~~~~~~~~

The specification caps our ``core_clk`` insertion delay at 350 ps at SS, and the top balances the transaction layer's registers and the PHY's ``core_clk`` domain to our pin plus that figure. In full pass 17 our 22,241 ``core_clk`` pins see the rising edge 270.6 to 322.5 ps after our pin at SS, from the extracted layout with the SDC's derates (``make clock-figures``), so the skew is 52.0 ps and the cap holds with 27.5 ps to spare.

The PCIe budgets count from the mean clock arrival at our 1,218 ``core_clk`` port registers rather than from our pin, so that mean is the point to which the transaction layer's registers are balanced. In full pass 17 it is 274.9 ps at SS, 215.1 ps at TT and 184.2 ps at FF, and no port register is more than 21.9 ps from it, against the bound of 45.45 ps in sign-off's clocks check. Every picosecond of imbalance comes off the setup margin on one side of the interface and the hold margin on the other.

In full pass 14 the Liberty model gave the clock tree path of ``core_clk`` as 247.9 to 321.1 ps for a rising edge at SS and 165.1 to 222.2 ps at FF (later passes' models were not read for this figure). These were lower than the measured figures of that run, most likely because the models carry no OCV derate and the measured figures carry the SDC's; this was not checked path by path. The top should balance to the measured figures.

Forwarded transmit clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``tx_lclkN`` is launched by the same ``core_clk`` edge as its lane's data and valid, through a clock gate and output buffer that match the lane's launch flops. At our pins, data and valid must change within 25 ps of rising ``tx_lclkN``, early and late, at SS and FF, and the PHY captures them on the next rising edge. The four lane clocks must leave within 60 ps of each other, and no lane clock pin may be more than 480 ps from our ``core_clk`` pin. In full pass 17 the lane clocks left 374.6 to 388.7 ps after ``core_clk``, 14.1 ps apart. Each lane's data and valid spread over 30.0 to 31.4 ps at SS and 18.6 to 19.8 ps at FF against its clock, and every lane meets the window at both corners, with 1.0 ps or more of hold and setup slack at SS (lane 3's hold and lane 1's setup) and 5.8 ps or more at FF. The lane report gives each pin's offset, and the PHY sets its deskew range from it. The top keeps each lane's bits matched to its clock from our pins to the PHY. Setting ``CONTROL`` bit 1 stops all four clocks in idle lane cycles. They still rise once after each word and twice after each alignment beat, which is what a receive lane of this design needs (see "Receive clocks").

Receive clocks
~~~~~~~~~~~~~~

At our pins, each receive lane's data and valid must change 100 to 450 ps after rising ``rx_lclkN``. We capture them on the next rising edge. The window includes the PHY's launch and the top's route. Inside the block each lane clock drives only its lane's capture flops and FIFO write side, with an insertion delay of at most 150 ps and at most 25 ps of skew. Full pass 17 measured 122.2 to 134.5 ps and 4.0 to 10.0 ps. Every receive lane captures at both corners, with 36.8 ps or more of setup slack and 105.6 ps or more of hold slack. The four receive clocks are the far end's forwarded clocks, at one frequency within 300 ppm of ``core_clk`` and with any phase between lanes. The words of one beat must reach our pins within 3 lane cycles of each other, which is the skew between lanes that the FIFOs and the deskew absorb. Each ``rx_lclkN`` must run during its own lane reset and for 8 cycles after its pin rises. During a core reset it may stop, and the lanes may then lose what arrives until it has risen 8 times after ``core_rst_n`` rises, which the link reset that follows recovers. At other times it may stop, but only after it has risen once more after the edge that captured a word and twice more after the edge that captured an alignment beat. The lane writes a word into its FIFO on the edge after capture and an alignment beat's mark on the second edge, so a clock that stops earlier holds the word or mark back until the next burst.

Port budgets
------------

The budgets are the SDC's, and the locked limits hold the same figures. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF. A budget is the time that the outside takes, at SS and FF alike.

.. list-table::
   :header-rows: 1
   :widths: 10 28 28 34

   * - Mode
     - Ports
     - Reference
     - Outside the block, min / max
   * - func
     - ``tlp_*`` inputs
     - ``core_clk``, mean arrival at our registers
     - 0 / 410 ps input delay
   * - func
     - ``tlp_*`` outputs
     - ``core_clk``, mean arrival
     - 0 / 410 ps output delay
   * - func
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``, mean arrival
     - 0 / 2.0 ns input and output delay
   * - func
     - ``tx_laneN_data``, ``tx_laneN_valid``
     - Rising ``tx_lclkN`` at its pin, the same edge
     - Output delay 25 ps for hold and -25 ps for setup, multicycle 0 for setup and -1 for hold
   * - func
     - ``rx_laneN_data``, ``rx_laneN_valid``
     - Rising ``rx_lclkN`` at its pin
     - 100 / 450 ps input delay
   * - func
     - ``scan_in[i]``, ``scan_out[i]``
     - Mean arrival of chain i's clock
     - 0 / 410 ps, because the chains' end flops also serve functional logic
   * - func
     - ``core_rst_n``, ``ring_rst_n``, ``rx_laneN_rst_n``
     - None
     - At most 900 ps to the synchronizers, no hold check
   * - shift
     - Every port but the clocks, the resets, ``test_mode`` and ``scan_en``, so ``tx_lclkN`` too
     - ``scan_clk``, mean arrival
     - 0 / 3.0 ns input and output delay

``test_mode`` and ``scan_en`` are held at 0 in ``func`` and at 1 in ``shift`` by case analysis, and the resets are untimed in ``shift``, where they are held inactive.

Resets
------

Each reset asserts asynchronously and is released through a two-flop synchronizer on its own clock, so it ends for the block on the second edge of that clock after the pin rises. Every reset must be asserted at power-up, and each lane reset must overlap the core reset there for at least 2 ``core_clk`` cycles with ``rx_lclkN`` running, which is how the lane's FIFO write pointer and the link reset's session bit get a known value. The core and all four lanes should be reset together only at power-up, or when the far end is reset too, because that overlap clears the session bit (Interface, "Resets"). Resets may be released in any order. The Interface document, section "Resets", is the specification.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Reset
     - Minimum low time
     - A reset of this domain alone
   * - ``core_rst_n``
     - 20 ns, with ``core_clk`` and ``ring_clk`` running
     - ``tlp_in_ready``, ``tlp_in_np_ok``, ``tlp_in_cpl_ok`` and ``tlp_out_valid`` fall at once. The lanes go idle from the second ``core_clk`` edge and the receive lanes drop what arrives. Ring accesses are answered with error. Two to eight cycles after the reset ends for the block ``tlp_in_ready`` rises, an alignment beat goes out and a link reset starts, and reads stay refused for two timeout periods (about 93 us at the reset value of ``TIMEOUT``)
   * - ``ring_rst_n``
     - 20 ns, with ``ring_clk`` and ``core_clk`` running
     - Clears the ring slice only. ``ring_out_valid`` stays low, and an access in flight is lost without a response. The core's registers keep their values. The ring master starts no frame before the third ``ring_clk`` edge after release
   * - ``rx_laneN_rst_n``
     - 8 cycles of ``rx_lclkN``, with ``core_clk`` running
     - Stops lane N's writes and freezes its FIFO write pointer on an ``rx_lclkN`` edge. The core flushes all four lane FIFOs, realigns on an alignment beat that all four lanes receive after the flush and starts a link reset

In scan shift every reset is held inactive by ``test_mode``.

Scan
----

In scan shift the top drives ``test_mode`` and ``scan_en`` to 1 and runs ``scan_clk``, which the test clock mux at each clock root passes to every domain. In functional mode both must be 0. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, no chain crosses a clock domain, and the reset synchronizers are on no chain. The lengths below were stitched by location after placement (``flow/scan.tcl``) and read from ``build/tte/reports/scan_chains.txt`` of full pass 16, whose placement full pass 17 keeps. ``make scan-shift`` shifted a pattern through all 16 chains of full pass 17's final netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops in each chain
   * - 0 to 10
     - ``core_clk``
     - 2,021
   * - 11 to 14
     - ``rx_lclk0`` to ``rx_lclk3``, one each
     - 317
   * - 15
     - ``ring_clk``
     - 90

A full load takes 2,021 ``scan_clk`` cycles, 20.2 us at 100 MHz.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Full pass 17
     - Source and limit
   * - Power on the testbench's workload, TT
     - 140.34 mW (estimate)
     - Sign-off's power check with the final netlist and parasitics. No limit is set
   * - Static IR drop, ``VSS``
     - 1.07% (7.51 mV)
     - Sign-off's ir check, at most 3% by the locked limits
   * - Static IR drop, ``VDD``
     - 1.08% (7.55 mV)
     - As for ``VSS``

Both drops are taken at the workload's power against the TT supply of 0.7 V, with ideal supplies on our M7 straps; in full pass 17 both peak at a ``core_clk`` tree buffer near (161.8, 37.5) um. Sign-off marks power and IR drop as estimates, because the macros' power is only what their Liberty and the specification's figures (4 mW for each ``fakeram_256x128`` and 2 mW for each ``fakeregfile_128x64`` at full rate) state.

The 3% is the block's own share, from its M7 pins inward. The top's grid adds its own drop between the supply sources and our pins, and the two add at every cell. So the top must keep its own drop to our pins within the chip's allowance less 3%, state that share in its own limits and check the sum, because sign-off checks each level against its own share only.

Timing model and lane report
----------------------------

The Liberty models are written by ``flow/views.tcl`` from the final database and its SPEF in functional mode, one corner a session, so ``tte_slow.lib`` holds only SS delays and ``tte_fast.lib`` only FF delays. There is no TT model, and scan shift has no model. ``write_timing_model`` keeps only each output's latest delay, which would hide hold at the top, so each corner also has an early model (``tte_slow_early.lib``, ``tte_fast_early.lib``) with the earliest arrivals, to be read with ``read_liberty -min``. The models are written without our SDC's driving cells and output loads and without OCV derates, so the top's own drivers, loads and derates apply. ``tx_lclk0`` to ``tx_lclk3`` are plain outputs timed from ``core_clk``. No port arc passes through a macro, so the models do not rest on the macros' typical-only view.

``make model-check`` reads the models back in OpenSTA with our port constraints and compares each port group's worst setup and hold slack with the extracted block's, within 6 ps, at SS and FF. The transmit lanes differ from flat timing by the part of the ``core_clk`` tree that a lane's data and its forwarded clock share, which only flat timing credits (up to 13.9 ps in full pass 17, where every port group agreed within 6 ps at SS and FF). The model is therefore pessimistic for the lane window, and the PHY team should take the window from the lane report.

The lane report (doc/lane_report.rst) is generated by ``make lane-report-doc`` from the extracted timing at SS and FF. For each transmit lane it gives the data-to-clock offsets of every data and valid pin against ``tx_lclkN`` at our pins, for rising and falling data, the earliest and latest pin, and the spread. For each receive lane it gives the capture slacks against the 100 to 450 ps window, and the range in which the lane's data may change. Its section "Reading a deskew range" shows how the PHY team reads its deskew range from the offsets. The current report is from full pass 17.

Open items
----------

The block is not signed off. Full pass 17's ``signoff run`` (runs/full-17.rst) ended in SIGNOFF OPEN (not signed off): 26 checks passed, and slack and electrical failed only on items that signoff/pending lists. These classes are open on full pass 17:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Class
     - Full pass 17
   * - Setup at SS, functional mode
     - -50.3 ps on 33 of 48,061 endpoints, in the tags' release select. TT and FF pass
   * - Slew
     - 113 pins over the limit at SS and 11 at TT, in both modes; none at FF and no load miss
   * - Link reset answer
     - Full pass 17 is the layout of the RTL before the link control's settle-cycle mend. After a start that arrives during its own link reset, it can send the alignment beat ahead of its answer 8.7 lane cycles after the start's header, short of the 9.3 that the Interface's "Link reset" asks of a far end. The RTL of this revision sends it 9.7 lane cycles or more after, as the Interface states. Full pass 19 lays out that RTL, and its sign-off ended in SIGNOFF FAIL on hold at FF, slew and one routing marker (runs/full-19.rst), so these notes keep full pass 17's figures
   * - Link reset retry
     - Full pass 17 has no retry, so two such blocks can both stay in link reset for good after lane resets at both ends a few lane cycles apart. The RTL of this revision sends a new start after 2,048 cycles, as the Interface's "Link reset" states
   * - Link reset session
     - Full pass 17 keeps one session bit, inverted at every restart of its own, so after three starts before the far end's answer to the first, or a restart whose start a core reset cut, it can take an answer to an older start as fresh and lose a far-end write (review rows N9 and N10). The RTL of this revision counts its starts in a 16-bit session number, as the Interface's "Link reset" states
   * - Antennas
     - Not checked, because the kit's technology LEF has no antenna rules and the platform has no diode cell

Setup and slew come from the route after the ECO: the ECO repairs against the first route's parasitics, and the whole block is then routed again, which lays some weak drivers' nets longer. Besides these, the power and IR-drop figures and every timing figure that rests on a macro path are estimates, since the macros have typical-only views.
