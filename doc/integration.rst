Integration
===========

The ``tte`` block is one of the chiplet's two PCIe-over-UniPro transport engines, and both are instances of this one hardened block. It sits between the PCIe transaction layer on its north edge and the UniPro PHY's four transmit and four receive lanes on its south edge. These notes are for the owners of the chiplet top and of the PHY. The ports and registers are specified in the Interface document, and the plan gives the derivations of the figures below.

Hand-off views
--------------

The Makefile builds every view from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The routed block, macros included
   * - LEF
     - Outline, pins and obstructions, with the supply pins on M7. Nothing of the block's own is routed above M7
   * - Liberty
     - Timing model at SS, TT and FF, one corner per file. It is written without the drivers and loads of our own SDC, so the top's own drivers and loads apply
   * - Netlist
     - The final Verilog netlist, with the scan ports
   * - SPEF
     - Parasitics at each corner, for flat timing of the top with our netlist
   * - SDC
     - One file for ``func`` and one for ``shift``
   * - Lane report
     - Each transmit lane's data-to-clock spread and each receive lane's capture slack, from extracted timing at SS and FF

The top is timed against our Liberty, which leaves out the paths inside the block. Flat timing of the top should read our netlist and SPEF once per corner.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Pin
     - What the top or the PHY provides
   * - ``core_clk``
     - West, mid-height, M6
     - 1.1 GHz from the chiplet PLL, with at most 30 ps peak-to-peak period jitter at our pin
   * - ``rx_lclk0`` to ``rx_lclk3``
     - South, centred in each receive lane
     - 1.1 GHz within 300 ppm from the PHY, one per receive lane, asynchronous to each other and to ``core_clk``
   * - ``ring_clk``
     - West
     - 200 MHz, asynchronous to ``core_clk``
   * - ``scan_clk``
     - West
     - 100 MHz, in scan shift only

The 30 ps on ``core_clk`` is a peak-to-peak figure at a bit-error rate of 1e-12, which allows 2.14 ps RMS for all random terms in quadrature. Our own tree is allocated 0.63 ps RMS, which leaves 2.05 ps RMS for the PLL, its reference and the chip-level distribution together.

Balancing core_clk
~~~~~~~~~~~~~~~~~~

Our registers see ``core_clk`` up to 350 ps after our pin at SS, with up to 80 ps of skew among them. The port budgets on ``tlp_*`` (410 ps outside the block, in and out) count from the mean clock arrival at our registers. The top must therefore balance the transaction layer's registers and the PHY's ``core_clk`` domain to our pin plus this insertion delay. Every picosecond of imbalance comes out of the setup margin on one side of the interface and the hold margin on the other.

The clock tree has not yet been built on the full design, so the insertion delay and skew are still to be measured.

Forwarded transmit clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

``tx_lclkN`` leaves with transmit lane N and has the frequency of ``core_clk``. Data and valid of lane N change within 25 ps of rising ``tx_lclkN`` at our pins, early and late, at SS and at FF, and are meant to be captured by the PHY on the next rising edge. The four lane clocks leave within 60 ps of each other, and no lane pin is more than 480 ps from our ``core_clk`` pin. The route from our pins to the PHY must keep each lane's bits matched to its clock, and the PHY sets its deskew range from the spreads in the lane report. Writing 1 to ``CONTROL`` bit 1 stops all four clocks while the lanes are idle.

Receive lanes
~~~~~~~~~~~~~

At our pins, receive data and valid of lane N must change between 100 and 450 ps after rising ``rx_lclkN``, and are captured on the next rising edge. This window includes the PHY's launch and its route to our pins. Inside the block each lane clock has 150 ps or less of insertion delay and 25 ps or less of skew, and the lane report gives each lane's capture slack.

IR drop
-------

The block holds its static drop within 3% of the supply on each rail, measured from its own M7 supply pins inward. It draws 24 mW in its eight macros at full rate, plus its standard cells.

The block's total power and its drop have not been measured yet.

The top's grid adds its own drop between its supply sources and our pins, and the two add up at every cell. Because the block's share is the whole 3%, the top must hold its own drop to our pins within the chip's allowance less 3%, state that share in its own limits, and check the sum itself, since sign-off does not compare the levels' budgets. Our supply pins are M7 straps, which the top's grid reaches from the layers above.

Resets
------

Every reset must be asserted at power-up. Each receive lane reset must overlap the core reset there, because that is how the lane's FIFO write pointer gets a known value. ``core_rst_n`` must stay low for at least 20 ns with ``core_clk``, ``ring_clk`` and every ``rx_lclkN`` running, ``ring_rst_n`` for 20 ns with ``ring_clk`` and ``core_clk`` running, and ``rx_laneN_rst_n`` for 8 cycles of its lane clock with ``core_clk`` running. Resets may be released in any order.

After a core reset the block refuses reads (``tlp_in_np_ok`` low) for two completion timeout periods, about 93 us with the reset value of ``TIMEOUT``, and the far end must answer every read within that time. A core reset or a lane reset also starts a link reset with the far end. The Interface document gives each reset's behaviour in its section "Resets".

Scan
----

In scan shift the top drives ``test_mode`` and ``scan_en`` to 1 and runs ``scan_clk``, which the clock mux at each root passes to every domain. In functional mode both must be 0. There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``, and no chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
   * - 0 to 10
     - ``core_clk``
   * - 11 to 14
     - ``rx_lclk0`` to ``rx_lclk3``, one chain each
   * - 15
     - ``ring_clk``

The scan ports are timed 0 to 3.0 ns against ``scan_clk`` in ``shift``. Reset synchronizers are not on any chain.

After stitching on the first placement, chains 0 to 10 hold 1,860 or 1,861 flops each, chains 11 to 14 hold 307 each and chain 15 holds 88.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Edge
     - Layer
     - Pins
   * - North, west half
     - M5
     - ``tlp_in_*``, in the transaction layer's bit order
   * - North, east half
     - M5
     - ``tlp_out_*``, in the same order
   * - South
     - M5
     - Lanes 0 to 3 from west to east, one quarter each. In each quarter the transmit lane is in the west part and the receive lane in the east part, with each lane clock centred in its bits
   * - West
     - M4, ``core_clk`` on M6
     - Clocks, resets, ring ports and test ports
   * - Supply
     - M7
     - ``VDD`` and ``VSS`` straps across the block

The die is 261.5 x 175.8 um and the core 257.2 x 171.45 um, long edges north and south, as set from the first synthesis.
