Frame store integration notes
=============================

The frame store goes to die integration as one hard block, ``frame_store``, taken from the signed database of the ECO round. ``make views`` writes the hand-off set to build/views/ from that database and then reads the set back in clean sessions with the views check (``scripts/check_views.tcl`` in the timer, then ``scripts/check_views.py``). What is seen at the ports and registers is given in the Frame store interface. The figures on this page come from run R05b, whose database is the current one, unless another run is named.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner or mode
   * - ``frame_store.gds``
     - layout with the kit's cell and SRAM layouts merged in, no metal fill
     - --
   * - ``frame_store.lef``
     - abstract: outline, pins, obstructions, supply straps
     - --
   * - ``frame_store.v``
     - signed netlist without fill cells, scan stitched
     - --
   * - ``frame_store_slow.lib``
     - timing view
     - slow (1.08 V, 125 C), func mode
   * - ``frame_store_fast.lib``
     - timing view
     - fast (1.32 V, -40 C, SRAMs at -55 C), func mode
   * - ``frame_store_slow.spef``
     - parasitics
     - slow, max RC
   * - ``frame_store_fast.spef``
     - parasitics
     - fast, min RC
   * - ``frame_store_func.sdc``, ``frame_store_shift.sdc``, ``frame_store_capture.sdc``
     - constraints
     - one mode each
   * - ``frame_store_scan.txt``
     - scan chain order
     - --

The die can time the block as one Liberty cell or flat, from its netlist. Flat, the timer reads the kit's cell and SRAM libraries of one corner, the netlist, the SPEF of the same corner and the SDC of one mode. At the slow corner in the func mode, for example::

    read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    read_verilog frame_store.v
    link_design frame_store
    read_spef frame_store_slow.spef
    read_sdc frame_store_func.sdc

Each timing view was written in a session with its corner alone, because several loaded corners mix their delays in the model, and from the func mode's constraints without driving cells, so that the die's own drivers count once. The views leave out the paths that end inside the block on a bounded clock crossing, which makes them slightly pessimistic at the ports. In them ``test_mode`` and ``scan_en`` are held at 0 and have no arcs, and neither have the 19 inputs that the logic does not read (``apb_paddr[1:0]``, ``apb_penable``, ``apb_pwdata[31:16]``).

The parasitics are extracted from the signed layout as sign-off extracts them, with the kit's rules, and the capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one. The 19 unread inputs have no wire inside the block and so no entry in the SPEF. Every loaded net has one.

Each SDC holds sign-off's constraints of one mode (see the Frame store specification, Clocks, resets and modes), written out from the signed database. Its port delays are plain numbers against a reference register (``-reference_pin``), the register whose clock arrival lies nearest the mean at both corners, so the budgets count from the mean register arrival as at sign-off. The files keep sign-off's port drivers (``sg13g2_buf_4``, with no library named, so that each corner takes its own) and loads of 10 fF, which the die's own replace when the block is timed in place. The first line of each file names the script, the source and the mode.

Outline, keep-out and pins
--------------------------

The block is 2457.12 x 1500.66 um with its origin at the lower left corner. The TSV keep-out to the sensor die is the rectangle from (944.64, 525.42) to (1512.96, 1500.66) um, 568.32 x 975.24 um, which runs up to the north edge. The block has no cell, wire, via or supply shape inside it, and the die must keep it clear on every layer as well.

In the abstract, Metal1 to TopMetal1 are obstructed over the whole outline, which covers the keep-out. TopMetal2 and the via layers Via1 to TopVia2 are obstructed over the keep-out rectangle alone, so TopMetal2 stays open for the die grid to land on the supply straps.

Every signal pin is a 0.2 x 0.72 um rectangle at the edge, on Metal2 or Metal4 along the south edge and on Metal3 along the west and east edges. Signal wires stay on Metal5 and below.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - pin centres (um)
   * - ``pix_data``, ``pix_valid``, ``pix_line_start``, ``pix_frame_start``
     - west
     - y = 378.4 to 608.6
   * - ``drn_valid``, ``drn_ready``, ``drn_data``
     - east
     - y = 615.3 to 751.4
   * - APB, ``pclk``, ``rst_n``, ``presetn``, ``test_mode``
     - south
     - x = 820.3 to 907.7, with ``apb_pwdata[31:25]`` (unread) at x = 1630.6 to 1633.4
   * - ``scan_en``
     - south
     - x = 1521.1
   * - ``scan_out``
     - south
     - x = 1199.5 to 1266.7
   * - ``clk``
     - south
     - x = 1228.8
   * - ``scan_in``
     - south
     - x = 1633.4 to 1637.3

Power
-----

``VDD`` and ``VSS`` are the block's supply pins. They are TopMetal2 straps 5 um wide that run east-west, 48 um apart for each net and alternating every 24 um (``VSS`` from y = 24.84 um, ``VDD`` from y = 48.84 um). Below the keep-out a strap spans the core from x = 10.08 to 2447.04 um. Level with the keep-out each strap is split into a west part that ends at x = 942.64 um and an east part that starts at x = 1514.96 um. The abstract lists them as 50 ``VDD`` and 51 ``VSS`` shapes. The die grid must land on every one of them, both parts of a split strap included, with TopMetal2 rails on the same tracks that overlap the straps along their length.

The block's own static drop is 0.037% of the supply at the workload's 16.7 mW (run R05b), with every strap fed along its length. The limit of 3% per rail covers the block and the die grid above it together, because their drops add, which leaves 2.963% to the die between its supply pads or bumps and the block's straps. A die grid that touches the straps only at the block's edges would raise the block's own share.

Clocks and resets
-----------------

``clk`` (7.5 ns in release 2.0, 8.47 ns in release 1.x) and ``pclk`` (20 ns) are asynchronous to each other. In functional use ``clk`` must run at 7.5 to 12 ns (8.47 to 12 ns in release 1.x) whenever ``rst_n`` is released, because a slower or stopped ``clk`` at that moment can leave the APB port unanswered until the next core reset. The figures in this section are those of release 1.0; section Release 2.0 gives the 2.0 tree. The insertion delay from the pin to the registers is given below (``make clock-report``). The SRAM clock pins are clocked ahead of the register mean, by 0.49 to 0.56 ns at the slow corner and 0.22 to 0.29 ns at the fast corner (run R05b), to cover the SRAM input hold times. 94.2% of the ``clk`` registers and 84.3% of the ``pclk`` registers sit behind one of the 134 clock gates. The timing views contain the clock tree delays.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean (ns)
     - earliest to latest (ns)
   * - ``clk``
     - slow
     - 5,656
     - 1.658
     - 1.493 to 1.843
   * - ``clk``
     - fast
     - 5,656
     - 0.774
     - 0.723 to 0.922
   * - ``pclk``
     - slow
     - 70
     - 0.735
     - 0.722 to 0.744
   * - ``pclk``
     - fast
     - 70
     - 0.321
     - 0.311 to 0.326

Both resets are active low, may be asserted at any time, and are asserted at once. Each is released inside the block through a two-flop synchronizer on its own clock, so the die needs no reset synchronizer of its own. The Frame store interface (section Resets) gives the whole behaviour. The bench tests ``core_reset``, ``apb_reset`` and ``reset_coding`` cover it in run R05b.

.. list-table::
   :header-rows: 1

   * - reset
     - first access after the release
   * - ``rst_n``
     - Pixel beats are taken from the first beat with ``pix_frame_start`` = 1 after the core leaves reset. ``drn_valid`` is 0 until a frame has been committed. APB accesses fail with ``apb_pslverr`` = 1 until the bridge has acknowledged the reset (Frame store interface, Core reset alone), and complete normally after that.
   * - ``presetn``
     - The first APB access completes normally, with extra wait states if the core is still finishing the previous handshake. The core's traffic does not see the APB reset.

Scan
----

The block has nine scan chains: chains 0 to 7 on ``clk`` with 707 flops each, and chain 8 on ``pclk`` with 70. In release 1.0 every one of the 5,726 functional flops is on a chain, and the 24 spare flops are not, with their scan enable and scan data inputs tied low. In release 1.1 one spare flop holds ``STATUS.OVERFLOW_SEEN``, so 5,727 flops are functional and one of them, ``spare_coder_4_flop_0``, is not tested by scan (see Release 1.1 below). Joining it to a chain would have cut a chain's wiring and re-timed that chain's hold, which the metal-only change avoided. Off the chains are the latches of the 134 clock gates (``sg13g2_lgcp_1``), which pass the clock during shift because each gate's enable is ORed with ``scan_en``, and the SRAM arrays, whose BIST pins are tied off. No chain crosses between the clocks, because the approved list has no lockup latch, and no chain ends on a synchronizer's first stage.

In test, hold ``test_mode`` at 1, shift with ``scan_en`` at 1, capture with ``scan_en`` at 0, and run both clocks at 25 MHz (40 ns). The resets come from the pins in test mode, because the reset synchronizers are bypassed. ``frame_store_scan.txt`` gives each chain's clock, scan-in and scan-out ports and length, then its flops in shift order from scan-in to scan-out, named as in the netlist without the Verilog escape. Every link of it was traced through the signed netlist when the view was written, and ``make scan-shift`` shifted a pattern through every chain of the placed netlist in run R05b.

Spare cells
-----------

The block holds 312 spare cells for metal-only changes, in 24 clusters of 13: 8 clusters each in the ingress band, the coder area south of the keep-out and the drain band, on a grid of 4 by 2 over each area (see the Frame store specification, section Spare cells, and the layout picture of run R05b, where they show as red marks). Each cluster holds three ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, two ``sg13g2_mux2_2``, one ``sg13g2_sdfrbpq_2`` and three ``sg13g2_tielo``. Every spare instance is named ``spare_AREA_N_KIND_M`` (for example ``spare_drain_5_nand2_1``), with AREA one of ``ingress``, ``coder`` and ``drain``, and the tie nets ``spare_AREA_N_tie_M_net``.

Every spare input is tied low, at most 8 inputs to a tie cell, and every output is left open, so a spare draws only leakage. The spare flop is already clocked from ``clk`` through the tree, and its reset is held low. A spare NAND2 with its inputs tied gives a constant 1, which a change can take.

For a metal-only change, pick spares near the logic to be changed, take their inputs off the tie nets, and connect them with new wiring on the metal and via layers alone, leaving the cells' own layers and every other cell where they are. A spare flop that is used needs its reset pin moved from the tie to the reset net of its neighbours. The changed netlist is then proved equal to the changed RTL, and the changed layout goes through sign-off, as in any ECO round. Spare flops are on no scan chain, so a flop taken into use stays off the chains unless the change also stitches it in.

Release 1.1
-----------

Release 1.1 is a metal-only change of release 1.0 and is delivered as the same set of views, written by ``make signoff`` (or ``make eco-views``) to build/eco/views/ from the ECO database. Its abstract equals the 1.0 abstract line for line, which the views check of the 1.1 set confirms, so a die floorplanned with 1.0 takes 1.1 unchanged. The timing views, SPEF files, netlist, GDS and SDC files are new.

At the registers, ``STATUS[2]`` is the sticky ``OVERFLOW_SEEN`` flag and ``ID`` reads version 2 (0x4653_0204), as the Frame store interface gives in its section Changes from release 1.0. The ports, their timing budgets and the drained data are unchanged.

The change uses 8 of the 312 spare cells, all in two clusters of the coder area south of the keep-out: three ``sg13g2_mux2_2`` in front of the answer register's bits 2, 8 and 9, one ``sg13g2_sdfrbpq_2`` for the flag, and two ``sg13g2_inv_2`` and two ``sg13g2_nor2_2`` for its next state. No cell was added, removed or moved. The changed masks are Metal1 to Metal5 and Via1 to Via4, on the 21 nets whose pins changed and on no other net. TopVia1, TopMetal1, TopVia2 and TopMetal2, the supply grid and every base layer are those of 1.0. The 304 spares left are 70 ``sg13g2_inv_2``, 48 ``sg13g2_nand2_2``, 46 ``sg13g2_nor2_2``, 45 ``sg13g2_mux2_2``, 23 ``sg13g2_sdfrbpq_2`` and the 72 tie cells. The clusters used are ``spare_coder_4`` and ``spare_coder_0``, whose other cells stay free.

The flag's flop is a functional flop off the scan chains, so scan does not test it. Its scan enable is on the ``scan_en`` tree and its scan input is tied low, so it holds 0 after every shift and a capture starts from a known value. The chains, their order and ``frame_store_scan.txt`` are those of 1.0.

Release 2.0
-----------

Release 2.0 is the 133 MHz grade, a new layout of the 1.1 function, and is delivered as the same set of views by ``make views`` to build/views/. The die takes it in place of 1.x without a change to its floorplan. The outline, the keep-out, the supply straps and every signal pin's layer and shape are those of the 1.0 abstract, which the floorplan reads and the views check compares line by line. The one difference in the abstract is the pins' antenna figures, which follow the new wiring inside the block: 179 of the 240 pins have new ones, so the die's antenna check must be run again with the 2.0 abstract. The timing views and the SDC files are written at the grade's period, 7.5 ns. The same layout is signed off at 8.47 ns too, so a die that keeps ``clk`` at 8.47 ns can take 2.0 as well.

The clock tree is new. Its figures on the signed layout (``make clock-report``, run R09):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean (ns)
     - earliest to latest (ns)
   * - ``clk``
     - slow
     - 5,657
     - 1.713
     - 1.614 to 1.873
   * - ``clk``
     - fast
     - 5,657
     - 0.796
     - 0.738 to 0.953
   * - ``pclk``
     - slow
     - 70
     - 0.620
     - 0.612 to 0.623
   * - ``pclk``
     - fast
     - 70
     - 0.271
     - 0.262 to 0.273

The SRAM clock pins lead the register mean by 0.42 to 0.51 ns at slow and 0.18 to 0.26 ns at fast, and each 512x64 macro leads its own read registers by at least 0.348 ns with the derates on. 94.1% of the ``clk`` registers and 84.3% of the ``pclk`` registers sit behind a clock gate.

All 5,727 functional flops are on the nine chains (707 flops on chains 0 to 6, 708 on chain 7 and 70 on chain 8), the overflow flag's among them, and the 24 spare flops are off them as in 1.0. The order in ``frame_store_scan.txt`` is new. The 312 spare cells stand in the same 24 clusters as in 1.0, all of them free.

Power of release 2.0
--------------------

For the die's power and thermal plan, release 2.0's power in the locked workload at 7.5 ns, at the typical corner (1.20 V, 25 C) with the workload's activity on the signed layout and its typical parasitics (``make power-breakdown``, run R11). The workload is a seeding frame and four frames with 50 to 80 of the 1,024 blocks changed, at the full pixel rate and with the drain never held.

.. list-table::
   :header-rows: 1

   * - part
     - sign-off's figure (mW)
     - with SRAM accesses counted (mW)
   * - strip buffer SRAMs
     - 5.17
     - 9.40
   * - background SRAMs
     - 0.32
     - 2.41
   * - burst store SRAMs
     - 0.17
     - 1.66
   * - clock network (tree, SRAM branch, gates, register clock pins)
     - 7.24
     - 7.24
   * - registers, data side
     - 3.19
     - 3.19
   * - logic and repair buffers
     - 2.26
     - 2.26
   * - hold buffers and spare flops
     - 0.28
     - 0.28
   * - total
     - 18.63
     - 26.44

Sign-off's figure is the timer's, which takes the three SRAM enables as independent and so under-reads their accesses. The second column counts every SRAM write and read of the run at the macros' Liberty energies (80.0 and 68.9 pJ for a 512x64, 63.4 and 49.6 pJ for a 256x64), keeps the timer's power on the macros' other pins, and should be used for heat. Leakage is 0.012 mW at this corner, so the power follows the clock: at 8.47 ns it is 16.5 mW by sign-off's figure and about 23.4 mW counted. Section Power of release 2.1 gives estimates at the slow and fast corners.

The power follows the scene as well. The strip buffer's writes (8.1 mW counted) and the clock network do not depend on it, while the background and burst store accesses and the coder and packer do. A scene in which every block changes in every frame codes 32 blocks a strip and fills the burst store at its drain rate. Section Power of release 2.1 estimates its power on the 2.1 layout.

Release 2.1
-----------

Release 2.1 is the 133 MHz grade with two power changes in the RTL and a new layout, and the die takes it in place of 2.0 as it took 2.0 in place of 1.x. The function, the register map and ``ID`` (0x4653_0204) are those of 2.0, and so are the outline, the keep-out, the supply straps and every pin, which the views check holds to the 1.0 abstract. The pins' antenna figures are new again: 188 of the 240 pins differ from 1.0's, so the die's antenna check must be run with the 2.1 abstract. The timing views and SDC files are written at 7.5 ns, and the layout is signed off at 8.47 ns too. The changes inside the block are in the Frame store specification, section Power.

The clock tree is new. Its channel taps now stay at the channel mouths, and its registers spread less than 2.0's. Its figures on the signed layout (``make clock-report``, run R12):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean (ns)
     - earliest to latest (ns)
   * - ``clk``
     - slow
     - 5,705
     - 1.712
     - 1.617 to 1.795
   * - ``clk``
     - fast
     - 5,705
     - 0.774
     - 0.721 to 0.815
   * - ``pclk``
     - slow
     - 70
     - 0.630
     - 0.628 to 0.633
   * - ``pclk``
     - fast
     - 70
     - 0.275
     - 0.272 to 0.278

The SRAM clock pins lead the register mean by 0.50 to 0.62 ns at slow and 0.24 to 0.27 ns at fast, and each macro leads its own read registers by at least 0.356 ns with the derates on. 94.2% of the ``clk`` registers sit behind a clock gate.

All 5,775 functional flops are on the nine chains (713 flops on chains 0 to 6, 714 on chain 7 and 70 on chain 8), with the 48 registers of the new mean copy among them. The order in ``frame_store_scan.txt`` is new. The 312 spare cells stand in the same 24 clusters, all of them free.

Power of release 2.1
--------------------

Release 2.1's power in the locked workload, on the signed layout at the typical corner, by sign-off's figure and with the SRAM accesses counted (``make power-breakdown``, run R12):

.. list-table::
   :header-rows: 1

   * - period
     - sign-off's figure (mW)
     - with SRAM accesses counted (mW)
   * - 7.5 ns
     - 16.78
     - 23.87
   * - 8.47 ns
     - 14.86
     - 21.14

The 18.1 mW at 7.5 ns is the grade's locked budget, and 16.1 mW at 8.47 ns is the Frame store specification's recommendation (Power), which is not locked. The die should plan heat with the counted figure, which ``make signoff`` holds to 25.6 mW at 7.5 ns. Sign-off's figure reads the SRAM accesses low, as section Power of release 2.0 explains: 4.76 mW for the accesses where the Liberty energies give 11.85 mW.

Power at the corners and in a busy scene
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures are estimates, from ``make power-estimates`` on the signed 2.1 layout at 7.5 ns. The layout is timed in OpenROAD with the cell library and SRAM views of each corner and the parasitics that sign-off extracted for that corner. The fast corner's SRAM views are at -55 C, the coldest the kit has, beside cells at -40 C. The workload takes sign-off's own activity. The other scenes take theirs from a run of the locked bench on the signed netlist, and that run of the workload gives 16.766 mW at the typical corner against sign-off's 16.777 mW. The counted figures put the accesses counted in the simulator, at the corner's Liberty energies, in place of the timer's access term.

The busy scene is the busiest that the ring sustains without drops. Its generator (``model/gen_busy_scene.py``) writes a seeding frame and seven frames in which every block below the top strip changes and codes at width 1, so each record is 2,000 words (992 slots and the map). Records of 2,016 words still committed in the bench, and records of 2,032 words were dropped every other frame. The busy figures are those of the seven busy frames alone, taken as the difference between the whole run and a run of its seeding frame. Its pixels change in about half of their bits every beat, twice as often as the workload's, so its logic power is an upper figure for a real scene.

.. list-table::
   :header-rows: 1

   * - scene
     - corner
     - sign-off's measure (mW)
     - counted (mW)
     - leakage (mW)
   * - workload
     - typical, 1.20 V, 25 C
     - 16.78
     - 23.87
     - 0.011
   * - workload
     - fast, 1.32 V, -40 C
     - 21.04
     - 29.97
     - 0.025
   * - workload
     - slow, 1.08 V, 125 C
     - 14.07
     - 19.95
     - 0.058
   * - bench ``random`` run
     - typical
     - 18.73
     - 25.42
     - 0.012
   * - busy frames
     - typical
     - 35.95
     - 45.48
     - 0.011
   * - busy frames
     - fast
     - 45.52
     - 57.91
     - 0.025
   * - busy frames
     - slow
     - 29.95
     - 37.98
     - 0.058

Leakage is highest at the slow corner, at 125 C, and even there it is below 0.5% of the power. The fast corner draws the most, about 25% above the typical corner, because of its 1.32 V supply. The heat-planning figure of 25.6 mW covers the workload at the typical corner only. A scene as busy as the ring allows draws about 45 mW counted at the typical corner and 58 mW at the fast corner, and the die's thermal plan should take the scene it expects from these. The bench's ``random`` run drops frames and holds the drain on purpose, so it is not a sustained scene.

The 4K derivative
-----------------

The derivative with a 4,096-word ring is a block of its own for the die of the next product, not a drop-in for release 2.1. Its ports, pin names, pin order along each edge and pin layers are release 2.1's, and so are its port timing, clocks, modes, scan chains and views. Its outline, keep-out, pin places and supply straps are new, and so is its abstract, which ``make views RING=4k`` writes to ``build/4k/views/``. Release 3.0 is signed off at 118 MHz only, and its timing views and SDC files are written at 8.47 ns. Release 3.1, which main builds, is closed at 7.5 ns (The 4K derivative at the 133 MHz grade), and the Frame store interface (The 4K derivative) gives the ``clk`` range of both. The registers differ in ``ID`` and ``RING_LEVEL`` (Frame store interface, The 4K derivative). The figures below are those of run R14.

The block is 2779.68 x 1701.00 um with its origin at the lower left corner. The TSV keep-out is the rectangle from (945.60, 899.64) to (1834.56, 1701.00) um, 888.96 x 801.36 um, which runs up to the north edge, and the abstract obstructs it as for release 2.1.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - pin centres (um)
   * - ``pix_data``, ``pix_valid``, ``pix_line_start``, ``pix_frame_start``
     - west
     - y = 659.8 to 890.0
   * - ``drn_valid``, ``drn_ready``, ``drn_data``
     - east
     - y = 821.1 to 875.7, every 0.84 um
   * - APB, ``pclk``, ``rst_n``, ``presetn``, ``test_mode``
     - south
     - x = 981.1 to 1035.8, with ``apb_pwdata[31:25]`` (unread) at x = 1791.4 to 1794.2
   * - ``scan_en``
     - south
     - x = 1681.9
   * - ``scan_out``
     - south
     - x = 1360.3 to 1427.5
   * - ``clk``
     - south
     - x = 1389.6
   * - ``scan_in``
     - south
     - x = 1794.2 to 1798.1

The pixel and south pins keep release 2.1's spacing, moved with the outline, and the drain pins close up to 0.84 um so that all 66 stand level with the drain band, which is 79 um tall. The supply straps are release 2.1's TopMetal2 straps on the new outline, 5 um wide and 48 um apart for each net (``VSS`` from y = 24.84 um, ``VDD`` from y = 48.84 um), 52 ``VDD`` and 51 ``VSS`` shapes, split level with the keep-out into a west part ending at x = 943.60 um and an east part starting at x = 1836.56 um.

Its ``clk`` registers arrive at 1.618 ns on average at slow and spread by 0.206 ns, and its SRAM clocks lead them by 0.48 to 0.52 ns.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make views RING=4k`` writes release 3.0's hand-off set to build/4k/views/ with the same files as release 2.1: GDS, abstract, netlist, Liberty at slow and fast, SPEF at slow and fast, an SDC for each of the func, shift and capture modes, and the scan order. Each corner's timing view is written in a session of its own that loads only that corner, so the fast view carries the fast clock-to-output. The views check reads the set back in clean sessions and holds the abstract to the signed DEF, since there is no earlier abstract of the derivative to match. It must miss on an abstract whose TopMetal2 obstruction over the keep-out is dropped and on one with ``drn_ready`` moved two tracks north, and it does (``make views RING=4k``).

The abstract's antenna figures are new for every pin, because the outline and the wiring inside the block are new. The die's antenna check must read them from the 3.0 abstract. The table gives, for each port, the largest metal area that the block's own wiring hangs on a pin, the largest gate area behind an input, the smallest diffusion area that drives an output, and the largest area ratio that the router left inside the block. Ports without figures are the inputs that no logic reads (``apb_penable`` and the unread ``apb_pwdata`` bits).

The table is written from the abstract by ``python3 scripts/pin_antenna.py build/4k/views/frame_store.lef > doc/pin_antenna_4k.rst``, and the release run of R15 gave it unchanged.

.. include:: pin_antenna_4k.rst

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

These figures are estimates, made as for release 2.1 (Power at the corners and in a busy scene) by ``make power-estimates RING=4k`` on the derivative's signed layout at 8.47 ns. The workload run of the bench on the signed netlist gives 15.052 mW at the typical corner against sign-off's 15.062 mW.

The busy scene is the busiest that the 4,096-word ring sustains with ``drn_ready`` held at 1. After the seeding frame, every block below the top strip changes by 48 in every frame and codes at width 3, so each of the four busy frames leaves a record of 3,984 words (992 slots of 4 words and the map). The generator chooses the widest residual width whose records fit the ring less a margin of 32 words. In the bench, records grown by busy blocks in the top strip committed every frame up to 4,064 words and were dropped every other frame at 4,080, because the next frame's map and first strip must fit behind the record still draining. The bench's vectors test holds at most 16,384 expected words, which limits the scene to four busy frames. The row "busy frames" is the whole scene less its seeding frame run alone, and so includes the last record's drain after the pixels stop. The row "one busy frame, steady state" is the whole scene less the same scene one busy frame shorter, which is one frame time in which the ring fills and drains a full record.

A scene with the serializer away for 2,048 cycles of each frame, as in the bench's ``serializer_away`` case, draws less. The record must wait in the ring while the next frame's map and first strips arrive, so it can hold only about 3,300 words, and the drain still has 6,144 cycles a frame for it. It moves at least 17% fewer words a frame than the busy scene for the same pixels, and it was not run on release 3.0's layout. On release 3.1's layout it draws 7% less than the busy scene at the fast corner (The 4K derivative at the 133 MHz grade).

.. list-table::
   :header-rows: 1

   * - scene
     - corner
     - sign-off's measure (mW)
     - counted (mW)
     - leakage (mW)
   * - workload
     - typical, 1.20 V, 25 C
     - 15.06
     - 21.82
     - 0.013
   * - workload
     - fast, 1.32 V, -40 C
     - 18.93
     - 27.43
     - 0.029
   * - workload
     - slow, 1.08 V, 125 C
     - 12.64
     - 18.13
     - 0.069
   * - bench ``random`` run
     - typical
     - 17.06
     - 24.15
     - 0.013
   * - busy frames
     - typical
     - 32.03
     - 45.67
     - 0.013
   * - busy frames
     - fast
     - 40.78
     - 58.29
     - 0.029
   * - busy frames
     - slow
     - 26.62
     - 37.45
     - 0.069
   * - one busy frame, steady state
     - typical
     - 36.45
     - 50.24
     - 0.013
   * - one busy frame, steady state
     - fast
     - 46.48
     - 64.20
     - 0.029
   * - one busy frame, steady state
     - slow
     - 30.25
     - 41.20
     - 0.069

The die should plan heat for the derivative with two figures. 23.0 mW is the locked workload's counted power at the typical corner (21.82 mW) with 5% added, which ``make signoff`` holds the layout to, and it covers a scene as light as the workload. A scene that keeps the larger ring full draws 50.2 mW counted at the typical corner and 64.2 mW at the fast corner in steady state, 2.2 and 2.8 times that figure, and the die's thermal design must take 64.2 mW wherever such scenes can last, because the product exists to hold heavier scenes in the ring. In a cycle, the derivative's steady busy frame takes 426 pJ against 341 pJ in release 2.1's busy frames, since each frame moves 3,984 words in place of 2,000. Sign-off's own figure is 15.06 mW in the workload. It reads the SRAM accesses low, as for release 2.1 (Power of release 2.1).

The 4K derivative at the 133 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 is the 4K layout closed at 7.5 ns, which main builds and which is signed off against the grade's limits and against the derivative's 118 MHz limits. The die takes it as a drop-in for release 3.0. Its abstract equals release 3.0's in every line but the antenna figures (the views check holds it to ``tests/reference/frame_store_3.0_abstract.lef``), and its ports, registers, scan chains and modes are 3.0's. The timing views and SDC files are written at 7.5 ns. The pin antenna table above is release 3.1's (R18), and the die's antenna check must take it.

The clock structure differs inside the block, and the port arcs move a little with it. The ``clk`` registers arrive at 1.726 ns on average at slow without the burst read registers, which the grade clocks 0.81 ns later (specification, The 4K derivative at the 133 MHz grade), against 1.618 ns in release 3.0. The table compares each port arc's first table entry (least slew and load) between the slow timing views of the two layouts, as ``scripts/compare_arcs.py`` gives it, in ns, release 3.1 less release 3.0 (R18, with 3.0's view rebuilt from a clone of its commit).

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - arcs
     - least
     - mean
     - most
   * - ``drn_*``
     - ``clk`` to output
     - 130
     - -0.429
     - +0.061
     - +0.455
   * - ``drn_ready``
     - setup to ``clk``
     - 2
     - -0.193
     - -0.161
     - -0.129
   * - ``pix_*``
     - setup to ``clk``
     - 134
     - -0.308
     - -0.181
     - -0.020
   * - ``pix_*``
     - hold to ``clk``
     - 134
     - +0.045
     - +0.193
     - +0.303
   * - ``apb_*``
     - ``pclk`` to output
     - 68
     - -0.100
     - +0.014
     - +0.704
   * - ``apb_*``
     - setup to ``pclk``
     - 56
     - -0.013
     - +0.041
     - +0.180

Every port keeps its budget from the specification at both periods in sign-off (R18). The die's timing should read release 3.1's views, since single arcs moved by up to 0.70 ns against release 3.0's.

Power of release 3.1
^^^^^^^^^^^^^^^^^^^^

The figures below are estimates by ``make power-estimates RING=4k`` on the released layout at 7.5 ns, from the sign-off folder of R18's record run, whose layout the release run rebuilt byte for byte. The workload run on the netlist reads 16.893 mW against sign-off's 16.904 mW. In mW:

.. list-table::
   :header-rows: 1

   * - scene
     - corner
     - sign-off's measure
     - counted
   * - workload
     - typical
     - 16.90
     - 24.54
   * - workload
     - fast
     - 21.24
     - 30.83
   * - bench ``random`` run
     - typical
     - 19.17
     - 27.18
   * - busy, one frame in steady state
     - typical
     - 40.88
     - 56.45
   * - busy, one frame in steady state
     - fast
     - 52.13
     - 72.14
   * - busy, one frame in steady state
     - slow
     - 33.92
     - 46.28
   * - serializer away, one frame in steady state
     - typical
     - 39.41
     - 52.88
   * - serializer away, one frame in steady state
     - fast
     - 50.16
     - 67.49
   * - serializer away, one frame in steady state
     - slow
     - 32.80
     - 43.56

The busy scene is the one described above for the derivative: records of 3,984 words, each drained over the next frame with ``drn_ready`` held at 1. In the serializer-away scene the serializer leaves at each commit and comes back after the longest absence that the ring allows, so the drain then runs one word a cycle while the packer appends the next frame. Its generator (``model/gen_busy_scene.py --serializer-away``) takes the widest residual width at which the serializer can be away for the 2,048 cycles of the specification's ring ceiling table, width 2 with records of 2,992 words, and the longest absence in steps of 64 cycles at which the ring estimate keeps every record 32 words short of the ring, less one strip (256 cycles), since the estimate is optimistic. That gives 2,944 cycles. In the bench, absences of 3,136 cycles still committed every record and 3,168 cycles dropped every other, so the scene keeps 192 cycles in hand. The bench holds ``drn_ready`` low through ``tb/serializer_away_scene.sv``, and the run must show one absence for each record and every frame committed. Each steady-state row is the whole scene less the same scene one busy frame shorter.

The busy scene is the busiest that the block sustains. The serializer-away scene moves 2,992 words a frame against the busy scene's 3,984, so it draws 7% less over a frame at the fast corner. The die should plan heat and its supply grid for release 3.1 with 72.1 mW, the busy scene's counted figure at the fast corner, wherever scenes that keep the ring full can last, and with 26.0 mW in a scene as light as the workload, which ``make signoff`` holds the layout to. These figures are averages over a frame. In the serializer-away scene the drain's reads gather into 2,992 of the frame's 8,192 cycles while the packer still appends, and the power over that window, which is higher than the frame's average, was not estimated.

Sign-off's static IR run of the workload gives 0.421 mV on the worst rail, 0.035% of 1.2 V, at sign-off's 16.904 mW (R18). Scaled by the supply current, the busy scene's 72.1 mW at 1.32 V gives about 1.6 mV, 0.12% of the supply, against the 3% limit. This estimate takes the busy scene's current to spread over the grid as the workload's does. The counted SRAM accesses draw their current at the macros' supply pins, so the drop near a burst macro can be higher than the scaling gives, but it would take some 25 times the scaled drop to reach the limit.

Hand-off set of release 3.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make views RING=4k`` writes release 3.1's set to build/4k/views/ and reads it back with the views check, which holds the abstract to release 3.0's but for the antenna figures: GDS, abstract, signed netlist, Liberty at slow and fast, SPEF at slow and fast, an SDC for each of the ``func``, ``shift`` and ``capture`` modes, and the scan order. Each corner's timing view is written in a session that knows only that corner, so the fast view carries the fast delays (``clk`` to ``drn_valid`` rising 1.12 ns at fast against 2.79 ns at slow in the first table entry). Frame store release 3.1 gives each file's size and SHA-256 from the release run.

The compact derivative
----------------------

The compact derivative is release 2.1's function in the die's lower slot (Frame store specification, The compact derivative). Its ports, registers, ``ID`` (0x4653_0204), clocks, modes, scan chains and port budgets are release 2.1's. The outline, keep-out, pin positions and supply straps are new, so the die takes a new abstract and new timing views, and its floorplan must be made for them. ``make views LAYOUT=compact`` writes the set to build/compact/views/ with the same files as release 2.1 and reads it back with the views check, which holds the abstract to the signed layout. It is not compared with an earlier abstract, since none has this outline.

The block is 2,413.44 x 1,307.88 um with its origin at the lower left corner. The TSV keep-out is the rectangle from (944.64, 404.46) to (1469.28, 1307.88) um, 524.64 x 903.42 um, which runs up to the north edge, and the die must keep it clear on every layer as for release 2.1. The pins keep release 2.1's names, edges, layers, shapes and order: the 67 pixel and framing pins on the west edge centred on the ingress band (368.26 to 790.02 um), the 66 drain pins on the east edge at 0.84 um from y 625.80 to 680.40 um, and the 105 APB, clock, reset and test pins on the south edge centred between the macro columns, with ``clk`` in the middle.

The port arcs move with the new placement and tree. Each arc's first table entry (least slew and load) in the slow timing view, compact less release 2.1, in ns (``scripts/compare_arcs.py``):

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - least
     - mean
     - most
   * - ``apb_*``
     - ``pclk`` to output
     - +0.298
     - +0.413
     - +0.528
   * - ``apb_*``
     - setup
     - -0.184
     - -0.144
     - -0.012
   * - ``apb_*``
     - hold
     - +0.023
     - +0.161
     - +0.197
   * - ``drn_*``
     - ``clk`` to output
     - -0.104
     - -0.025
     - +0.082
   * - ``pix_*``
     - setup
     - +0.001
     - +0.136
     - +0.554
   * - ``pix_*``
     - hold
     - -0.505
     - -0.143
     - -0.023

The largest move is a pixel input's setup, +0.554 ns, against a budget with 4.2 ns outside the block. The block is signed off with the port budgets of the specification at both periods, so the die meets timing where it keeps those budgets.

Power and IR drop of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures are estimates, made as for release 2.1 (Power at the corners and in a busy scene) by ``make power-estimates LAYOUT=compact`` at 7.5 ns, from the sign-off folder of R20's run of ``frame_store_compact_133``, whose layout the release run of R21 rebuilt byte for byte. The scenes are release 2.1's, since the ring is the same: the locked workload, the bench's ``random`` run and the busy scene with its seven busy frames of 2,000-word records. The workload run of the bench on the signed netlist reads 17.152 mW at the typical corner against sign-off's 17.163 mW. The row "one busy frame, steady state" is the whole busy scene less the same scene one busy frame shorter. In mW:

.. list-table::
   :header-rows: 1

   * - scene
     - corner
     - sign-off's measure
     - counted
     - release 2.1, counted
   * - workload
     - typical
     - 17.16
     - 24.25
     - 23.87
   * - workload
     - fast
     - 21.53
     - 30.46
     - 29.97
   * - workload
     - slow
     - 14.37
     - 20.26
     - 19.95
   * - bench ``random`` run
     - typical
     - 19.22
     - 25.92
     - 25.42
   * - busy frames
     - typical
     - 36.39
     - 45.93
     - 45.48
   * - busy frames
     - fast
     - 46.13
     - 58.51
     - 57.91
   * - busy frames
     - slow
     - 30.27
     - 38.31
     - 37.98
   * - one busy frame, steady state
     - typical
     - 38.27
     - 47.54
     - --
   * - one busy frame, steady state
     - fast
     - 48.52
     - 60.57
     - --

The busy scene is the busiest. The die should plan heat and its supply grid for the compact derivative with 60.6 mW, the steady busy frame's counted figure at the fast corner, wherever scenes that keep the ring full can last, and with 25.6 mW in a scene as light as the workload, which ``make signoff`` holds the layout to. These are averages over a frame. Every scene draws 0.3 to 0.6 mW more counted than on release 2.1's layout, which is the clock tree's rise (Frame store release 4.0, Power against release 2.1).

The static IR drop that the busiest scene implies is scaled from sign-off's IR run of the workload, 0.403 mV (0.034%) on the worst rail at 17.163 mW and 1.2 V. Scaled by the supply current, 60.6 mW at 1.32 V is 45.9 mA against the workload's 14.3 mA, which gives about 1.3 mV, 0.10% of the supply, against the 3% limit that the block shares with the die grid. The scaling takes the scene's current to spread over the grid as the workload's does. The counted SRAM current enters at the macros, so the drop near a burst macro can be higher than that.

Hand-off set of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views LAYOUT=compact`` writes the set to build/compact/views/ with release 2.1's files: GDS, abstract, signed netlist, Liberty at slow and fast, SPEF at slow and fast, an SDC for each of the ``func``, ``shift`` and ``capture`` modes, and the scan order. The views check reads them back in clean sessions and holds them to the signed DEF and database, and it must miss on an abstract whose TopMetal2 obstruction over the keep-out is dropped and on one with ``drn_ready`` moved. The SPEF files carry the commit's date, so a rebuild of one commit gives every file the same bytes. Frame store release 4.0 gives each file's size and SHA-256 from the release run.

The abstract's antenna figures are new for every pin. The table is written from the abstract by ``python3 scripts/pin_antenna.py build/compact/views/frame_store.lef > doc/pin_antenna_compact.rst``, and the release run of R21 gave it unchanged.

.. include:: pin_antenna_compact.rst

Metal fill and density
----------------------

The block is delivered without metal fill, and the kit's density rules were not checked on it (run R05b). Fill and the density checks are left to the die: the die's fill covers the block's area like any other, and the die's density check covers the block. The fill must stay out of the TSV keep-out on every layer.

Approved cell list
------------------

The yield team's approved list is built by ``scripts/cell_list.py`` from the installed slow Liberty, and ``scripts/check_cells.py`` lists every instance of a netlist or DEF whose cell is not on it. The block itself has none outside the list: 0 of 31,415 instances in the netlist and 0 of 130,710 placed components in the layout, of them 312 spare cells (``make conformance``, run R05b). The integrator builds the list and checks the die's own netlist, joined with ``frame_store.v`` so that the block's instance is read as the module it is::

    python3 scripts/cell_list.py --out build/setup \
      --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    cat die.v build/views/frame_store.v > build/die_with_store.v
    python3 scripts/check_cells.py --approved build/setup/approved_cells.txt \
      --physical build/setup/physical_cells.txt build/die_with_store.v

The check exits with 1 and lists the instances when any cell is outside the list. It counts only the kit's SRAMs as macros, so on the die's DEF the block's own instance is the one entry to expect in its report.
