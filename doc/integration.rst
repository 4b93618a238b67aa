Frame store integration notes
=============================

The frame store is handed to die integration as one hard block, ``frame_store``, with its GDS, an abstract, timing views at the slow and fast corners, the signed netlist with its parasitics, and the constraints. ``make views`` writes them to build/views/ from the signed database, which is the ECO round's. This page gives what the integrator needs beyond the Frame store interface.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``frame_store.gds``
     - the kit's cell and SRAM layouts merged in, no metal fill
   * - abstract
     - ``frame_store.lef``
     - pins, obstructions on Metal1 to Metal5 over the whole block, supply pins on TopMetal2
   * - timing, slow corner
     - ``frame_store_slow.lib``
     - 1.08 V, 125 C, written in a session with that corner alone
   * - timing, fast corner
     - ``frame_store_fast.lib``
     - 1.32 V, -40 C, written in a session with that corner alone
   * - netlist
     - ``frame_store.v``
     - the signed netlist without fill cells, scan stitched
   * - parasitics
     - ``frame_store.spef``
     - extracted from the signed layout
   * - constraints
     - ``frame_store.sdc``
     - all modes, selected by ``SIGNOFF_MODE`` (func, shift, capture)

The timing views were written from constraints without the input driving cells, so that the integrator's own drivers are counted once. They leave out the paths that end inside the block on a bounded clock crossing, which makes them slightly pessimistic at the ports.

Outline, keep-out and pins
--------------------------

The die is 2457.12 x 1500.66 um. The TSV keep-out to the sensor die is the rectangle from (944.64, 525.42) to (1512.96, 1500.66) um, which runs up to the north edge. The block draws no cell, wire or supply shape inside it on any layer, and the integrator must keep it clear too. Pixel pins are on the west edge between y = 368 and 983 um, drain pins on the east edge between y = 516 and 983 um, and the APB, clock, reset and test pins on the south edge with ``clk`` near the middle. Signal pins are on Metal2 to Metal4 and no signal wire is above Metal5.

Power
-----

``VDD`` and ``VSS`` are the block's supply pins, on TopMetal2 straps that cross the block north to south, split by the keep-out. The die grid should land on every strap. The block's own static drop is 0.042% at the workload's power of 17.5 mW (run record R04), against a limit of 3% per rail for the block. The drop of the die grid above comes on top of it, so the die's own share is 3% less the block's.

Clocks and resets
-----------------

``clk`` (8.47 ns) and ``pclk`` (20 ns) are asynchronous to each other. The block's registers see ``clk`` 1.7 ns after the pin at the slow corner, and the SRAM clock pins are clocked about 0.55 ns ahead of the register mean. The port budgets in the constraints count from the mean register arrival. ``rst_n`` and ``presetn`` may be asserted at any time. Each is released inside the block through a two-flop synchronizer, so the integrator needs no reset synchronizer of its own.

Scan
----

The block has nine scan chains: chains 0 to 7 on ``clk`` with 707 flops each and chain 8 on ``pclk`` with 70 flops. In test mode hold ``test_mode`` at 1, shift with ``scan_en`` at 1, and run both clocks at 25 MHz. The resets come from the pins in test mode. The chain order is written by the flow to build/pnr/scan_chains.txt.
