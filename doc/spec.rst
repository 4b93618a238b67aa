Frame store specification
=========================

The frame store sits on the logic die of the inspection sensor, behind the readout. It takes a 256 x 256 frame of 8-bit pixels at 8 pixels a clock, keeps a running background of every 8x8 block, and stores only the blocks that changed. Each stored block is predicted inside the block, coded with one residual width, and appended as a slot to a ring of 2,048 words in four SRAM banks, which the serializer drains one 64-bit word a clock. The block is one flat level, ``frame_store``, on IHP SG13G2 at 133 MHz (7.5 ns) from release 2.0 and at 118 MHz (8.47 ns) in release 1.x, with eight single-port SRAM macros and about 30,000 placed instances, built from the approved cell list.

What is seen at the ports and registers is specified in the Frame store interface. This page gives the plan behind it: the units, the schedule, the memories and why they are that size, the clocks and modes, the timing budgets and the floorplan.

Data flow
---------

A beat is one row of one block, because a beat is 8 aligned pixels: block column = beat in line, row = line mod 8. A strip is 8 lines (256 beats) and holds 32 blocks. The units follow the data from west to east.

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - storage
   * - ``pix_ingress``
     - pin register, beat, line and strip counters, framing checks, frame context, strip buffer write
     - --
   * - ``quad_accum``
     - region sums of the 32 open blocks of the strip
     - 32 x ``BG_POINTS`` sums
   * - ``strip_buffer``
     - ping-pong strip store, one strip per macro, address = column x 8 + row
     - 2 x 256x64
   * - ``bg_update``
     - background read, one-cycle compare and update, write-back, significance
     - 2 x 512x64 (even, odd columns)
   * - ``block_coder``
     - reads significant blocks back, median edge predictor, width per block
     - residual ping-pong in flops
   * - ``slot_packer``
     - header then packed payload words, up to 2 words a cycle, map words
     - --
   * - ``slot_alloc``
     - ring pointers, map reservation, full check, commit and drop
     - --
   * - ``burst_store``
     - 2,048-word ring in four word-interleaved banks, per-bank arbitration
     - 4 x 512x64
   * - ``drain``
     - reads committed words in order, output FIFO at the east pins
     - 4-word FIFO
   * - ``apb_bridge``
     - APB3 slave on ``pclk``, held request, reset flag
     - --
   * - ``csr``
     - registers and counters on ``clk``
     - --

SRAMs, clock gates, synchronizers and reset synchronizers sit behind wrappers (``sram_256x64``, ``sram_512x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``). The SRAM wrappers tie the BIST pins off, tie ``A_DLY`` to 1 as the macro datasheet asks, tie ``A_BM`` high because every write is a whole word, hold ``A_MEN`` low when idle, and register ``A_DOUT`` with nothing in between.

Memory sizes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - size and reason
   * - strip buffer
     - a strip is 256 beats of 64 bits, so one 256x64 macro holds one strip; the coder reads strip s while strip s+1 is written into the other macro
   * - background
     - 1,024 blocks of up to four 16-bit points = one 64-bit word a block, split by column parity into two 512x64 macros so that one bank reads while the other writes back
   * - burst store
     - 2,048 words in four 512x64 banks, bank = address bits 1:0, so the packer's two consecutive words always fall in two different banks
   * - region sums
     - 32 blocks x ``BG_POINTS`` sums of 12 bits (quadrant) or 13 bits (half), in flops
   * - residuals
     - 2 x 64 residuals of 9 bits in flops: one block is coded while the previous one is packed

Schedule
--------

.. list-table::
   :header-rows: 1

   * - step
     - when
   * - pixel beat registered
     - at the pin
   * - region sum final
     - 1 cycle after the block's last beat
   * - background read
     - issued so that its registered data meets the final sum
   * - significance registered
     - at most 6 cycles after the block's last beat
   * - background write-back
     - 3 cycles after the read, in the bank's next free cycle
   * - strip s coded
     - in the 256 cycles after strip s ends, one read a cycle, no idle cycle between blocks
   * - slot appended
     - head advance and full check in one cycle, payload at up to 2 words a cycle
   * - drain
     - one word a cycle when its bank is free and a FIFO entry is free, counting reads in flight

During the last line of a strip one block completes every cycle. Even block columns use background bank 0 and odd columns bank 1, so in every cycle one bank reads and the other writes back. The compare and update from a bank's registered read data to its write-back register therefore has exactly one cycle. A gap in ``pix_valid`` during the last line moves the read phase, so a write-back that meets a read of its bank waits one cycle in a one-entry buffer of that bank.

Each cycle of a macro is a read, a write or idle, never a read and a write together, although the macro would pass a written word through to its output. In the last line of a strip a background bank therefore reads a block and writes back another in different cycles, and over a run each bank reads once for every block of its column parity and writes back once for each of those blocks whose means differ from the stored word, or for every block of a seeding frame. The simulator's runs of the testbench check both at the pins of every macro: the first in every test, the counts in the workload. The sign-off bench may not reach inside the design, so the same checker runs there as a bench of its own for coverage and mutants.

The strip buffer gives one read a cycle and the coder needs 8 reads a significant block, so a strip of 32 significant blocks fills the 256 cycles exactly. The strip that ends in cycle W is read in cycles W+1 to W+256, because with no gap the strip after next starts writing the same macro in cycle W+257. The coder therefore starts each strip without a bubble, and a block is read as soon as its significance is registered. Block 31's decision comes at most 6 cycles after the strip ends and is needed 248 cycles later at the earliest.

Bandwidth
~~~~~~~~~

A width-9 block gives a header and 9 payload words, 10 words in the 8 cycles of its reads. That is why the packer writes up to two consecutive words a cycle, which always land in two different banks. Packer writes win a bank over drain reads, so the strip schedule never slips and the drain only waits. With every block of a frame significant at width 9 a frame would need 16 + 1,024 x 10 = 10,256 words, five times the ring, so heavy frames are dropped by design. The drain moves at most 8,192 words in a frame time, and a frame of up to about 2,000 words is stored with room to spare when the serializer keeps up.

The sustained workload of the testbench measures the pixel rate. It sends a seeding frame and four frames with 50 to 80 blocks repainted at random, back to back and with ``drn_ready`` held at 1. The rate counts only the pixels of frames that were committed and drained exactly as the reference model expects, over the cycles from the first beat to the last, and the run fails unless all five frames are. A dropped frame therefore lowers the figure instead of passing as processed. The drain rate that the same run prints is the words drained over the cycles in which the drain was busy with committed records.

Drain loop
~~~~~~~~~~

A read issued in cycle k is in the wrapper register in k+1 and in the output FIFO in k+2. ``drn_ready`` pops the FIFO directly, because a registered ready would either send a word twice or drop one: the serializer takes a word at the edge where valid and ready are both 1, and the FIFO must advance at that same edge. Only the count of freed entries returns to the read issue logic through a register. A read is issued only against an entry that is free after the reads in flight and the late return, which makes four entries the least that sustains one word a cycle.

Frame record
~~~~~~~~~~~~

Frame start markers travel in block order through coder and packer, behind the previous frame's last block. The allocator takes, in this order, the previous frame's last slot, that frame's commit, and then the new frame's reservation of 16 words for its map. Slots follow in block order. Map word j covers strips 2j and 2j+1 and is sent once both strips are coded. The frame commits when its last slot and its last map word are written, and only committed words are drained. If the reservation or a slot does not fit, the head returns to the frame's first word, which is the commit pointer, and the rest of the frame is discarded. An abort travels the same path as a frame marker, so an abort of frame f+1 can never drop frame f, whose commit is already ahead of it. The ring protocol was model-checked before its RTL was written, as Ring protocol models describes.

Frame context
~~~~~~~~~~~~~

The thresholds, averaging shift, seeding flag and sequence number are latched at each frame start and travel with the frame. Every stage switches to the new values when the first block of the new frame reaches it, so the last blocks of a frame, which finish after the next frame has begun, still use their own frame's settings. The seed request stays pending until a seeding frame has received all 8,192 beats, so an aborted seeding frame never leaves part of the background unseeded.

Unit timing and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle numbers below count from the edge that takes a beat at the pins (E0).

- ``pix_ingress`` decides at E1 whether the beat ends a block, loads the strip buffer write registers, and in the same cycle issues the background read and, for a strip's last beat, the STRIP task to the coder.
- The region sum is final at E2, and the registered background word meets it two cycles after the read. Significance and the write-back register are set at E4, so a decision is visible 5 cycles after the beat, within the 6 allowed. The write-back goes to the macro 3 cycles after the read, or one cycle later if its bank reads in that cycle.
- ``bg_update`` tests ``|d| > T`` as two carry-outs, of ``mean - stored - T - 1`` and ``stored - mean - T - 1``, each from a carry-save sum, so no difference or magnitude is formed on the one-cycle path. The update is formed as ``stored + (mean >> k) - (stored >> k) - borrow``, with the borrow from the k low bits, which keeps the shifters off the carry chain. A seeding frame writes the mean directly.
- ``bg_update`` keeps one copy of the frame context and switches it at the first block of a frame. Blocks of two frames always complete at least 224 cycles apart, which an assertion checks.
- If a new strip starts in a strip buffer within 2 cycles of a block completing, which can only follow an abort, that block's decision is not recorded. Its background write-back still happens.
- ``RELEARN`` written in the frame-start beat's cycle or the cycle after counts as before that frame starts.
- The allocator needs no frame-base register, because an open frame always starts at the commit pointer. It counts an overflow when the dropped frame's end arrives, so a frame that overflows and is then aborted is counted once, as malformed. The packer keeps one slot in flight, so a commit never covers unwritten words.
- The bridge holds ``paddr[11:2]`` and ``pwdata[15:0]``, which are all the registers use. It answers from ``psel`` with a registered ``pready``, which lets a failed access complete in its first access-phase cycle, so ``apb_penable`` is not read by the logic.
- The bridge's flag and acknowledge synchronizers are not reset by ``presetn``, so an APB reset during a long core reset cannot lose the flag and leave the core waiting for ever. A ``running`` flop keeps the held registers from loading while the bridge is in reset.
- The 32-bit counters are split into two 16-bit halves with a registered carry.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - registers
   * - ``clk``
     - 7.5 ns (release 2.0), 8.47 ns (release 1.x)
     - everything but the APB bridge
   * - ``pclk``
     - 20 ns
     - APB bridge, asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - mode
     - setting
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``clk`` 7.5 ns (8.47 ns in release 1.x), ``pclk`` 20 ns
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1, both clocks 40 ns (25 MHz), chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0, both clocks 40 ns

The crossings are few and all of them are handshakes. The APB bridge holds each access in flops and uses a four-phase level handshake: it raises the request only while the synchronized acknowledge is low, and completes when the acknowledge rises. The core samples the held address, data and direction only after its synchronized request is high, and holds its read data and error stable while the acknowledge is high. ``rst_n`` sets one capture flop in the bridge asynchronously, and the rest of the bridge sees that flag only through two ordinary ``pclk`` flops, so no bridge state flop changes asynchronously. The flag is returned to the core through another synchronizer, and after each reset the core takes no request until it has seen the flag rise and fall. This keeps a stale request in the core's synchronizer from being performed after a short reset. The flag falls 40 to 60 ns after ``rst_n`` rises, and the core first samples it at the third ``clk`` edge after the release, so in functional use the core sees it only with ``clk`` running at 12 ns or faster when ``rst_n`` rises (Frame store interface, Ports). Each crossing is bounded in the constraints by a maximum delay of one core clock period in both directions (7.5 ns in release 2.0). The held data is sampled two receiving edges after its qualifier reaches the first synchronizer stage, so one core period is well inside what the handshake needs.

Clock gates use ``sg13g2_lgcp_1`` with the enable ORed with ``scan_en``. In ``test_mode`` the reset synchronizers are bypassed, so scan controls the resets from the pins. No scan chain crosses clocks, because the approved list has no lockup latch.

Cell list
---------

The approved list is built by ``scripts/cell_list.py`` from the installed slow Liberty at setup. A cell is removed if it is a drive-1 cell with three or more input pins (every input pin counts, including clock, reset and scan pins), a 4:1 mux, a tri-state buffer or inverter, a latch other than the integrated clock gate, a delay cell, or a flop with both asynchronous set and reset. On the installed library this leaves every flop at drive 2, ``sg13g2_lgcp_1`` as the only clock gate and ``sg13g2_mux2_2`` as the only mux. The platform's stock dont-use list, which bars ``sg13g2_lgcp_1``, is replaced by this list. ``scripts/check_cells.py`` reports every instance outside the list in a netlist or DEF.

Timing budgets
--------------

All figures are at the slow corner (1.08 V, 125 C) with 8.47 ns, 0.25 ns setup uncertainty and 5% derate early and late, as planned for release 1.0. Release 2.0 gives its budgets at 7.5 ns below.

.. list-table::
   :header-rows: 1

   * - path
     - figure
     - design answer
   * - 512x64 clock to ``A_DOUT``
     - 6.4 to 6.6 ns
     - register at the macro, no logic before it
   * - 256x64 clock to ``A_DOUT``
     - about 5.2 ns
     - same
   * - ``A_DIN`` hold
     - 1.05 ns slow, 0.41 ns fast
     - SRAM clock pins on their own branch, 0.4 to 0.8 ns ahead of the registers at slow
   * - ``A_ADDR`` hold
     - 0.85 ns slow, 0.34 ns fast
     - same
   * - pixel input
     - 4.2 ns outside
     - first register at the west pins
   * - drain output and ``drn_ready``
     - 3.4 ns outside each
     - FIFO registers at the east pins; ready pops the FIFO with about 4.8 ns left inside
   * - APB
     - 10 ns of 20 ns
     - bridge registers at the south pins
   * - background compare and update
     - one cycle
     - parallel differences and magnitudes, no drive-1 complex gates
   * - head advance with full check
     - one cycle
     - pointers with a wrap bit

Hold buffers must stay under 8% of the cell area. Without delay cells the SRAM inputs are the main cost, which is why the SRAMs are clocked early. Static IR drop must stay under 3% on each rail.

Size
----

``BG_POINTS`` sets the size: four points are planned, and two to four are accepted. The first estimate at four points was about 5,300 flops and 13,500 other cells after synthesis, and about 30,000 placed instances after scan, clock tree and repair. The region sums (1,536 flops) and the residual buffers (1,152 flops) are the largest parts. The synthesized counts and the choice of ``BG_POINTS`` are recorded in runs/.

Floorplan
---------

The outline is a rectangle of about 1.6:1 with the long side east-west, sized at 53% utilization. We define utilization as the standard-cell area after scan replacement plus the macro area, over the core area less the keep-out. Sign-off's own utilisation figure counts the keep-out in the core and reads lower on the same outline, so the die and core are set explicitly and the floorplan check prints both. With 0.55 mm2 of cells and 1.09 mm2 of SRAM the outline is about 2.41 x 1.51 mm. Until RTL freeze the outline follows the current netlist, and it is fixed at freeze from the restricted-list netlist.

::

    north
    +-----------------------------------------------------------------+
    |  BG1 (R0, pins down)  |   |               |   | BURST3 (R0)      |
    |  -- BG channel --     | c |  TSV keep-out | c | -- channel B --  |
    |  BG0 (MX, pins up)    | o |  about 15%,   | o | BURST2 (MX)      |
  W |  ingress, region sums | r |  no cells,    | r | drain, FIFO      | E
    |  SB1 (R0, pins down)  | r |  no routing   | r | BURST1 (R0)      |
    |  -- SB channel --     |   +---------------+   | -- channel A --  |
    |  SB0 (MX, pins up)    |  coder, packer, allocator | BURST0 (MX)   |
    |                             APB                                  |
    +-----------------------------------------------------------------+
    south

The SRAMs are 784.5 um wide with every signal pin on the Metal2 bottom edge, and they block Metal1 to Metal4. They stand in a west and an east column, only in R0 or MX, in facing pairs: the upper macro of a pair is R0 with its pins down and the lower one is MX with its pins up, so both pin edges face one shared channel and no pin edge faces the core boundary. Each channel carries about 280 live nets (two macros of 64 data in, 64 data out and 12 address and control pins, less the outputs of the idle side), which at a Metal2 and Metal3 track pitch near 0.5 um and about half the tracks usable gives roughly 110 to 135 um.

Each wrapper's read register stands in the channel beside its macro's ``A_DOUT`` pins, with its read flag and clock gate at the middle of the pin edge. The SRAM read path takes most of the cycle (6.8 ns at slow for the 512x64), so the wire from ``A_DOUT`` to the register must stay short, and the wire from the register on to the logic in the band has a whole cycle. The burst store's even and odd write registers each feed one macro of the south pair and one of the north pair, so they stand in the drain band between the two channels.

The channels of the strip buffer and burst pairs hold the read registers and nothing else of the logic: the placer runs with them blocked, the read registers and the buffers in front of them are then moved beside their pins, and the blockages are removed for legalization and repair. Left open, the placer filled channel A with logic whose inputs and outputs both lie in the bands, and every such net crossed the channel's mouth twice. The background channel stays open, since the compare and update sit there beside the background store's read registers.

Each column stands 15 um off its side edge. No vertical signal layer crosses a macro (Metal5 runs east-west and Metal1 to Metal4 are blocked), so a net from the outer end of a channel to the band beyond the next macro would otherwise detour some 2 mm around it. The escape is narrower than a strip that takes cells, so it carries wires only, and the die is widened at the same area, which makes the outline 1.64:1.

The west column holds the strip buffers and the background store around the ingress band, level with the pixel pins, with the background compare in the background channel. The east column holds the burst store around the drain band, level with the drain pins. The keep-out for the TSV field is an explicit rectangle of about 15% of the outline, centred east-west between the columns with its centre north of the die centre. It is narrower than the gap by a routing corridor on each side, sized from the nets that pass (about 130 um each), which gives roughly 570 x 960 um. The coder, packer and allocator sit south of it, so the data flows west to east along the south half, and the north channels reach the south band through the corridors.

Power grid
~~~~~~~~~~

Signals route on Metal1 to Metal5. The core grid uses Metal1 rails, TopMetal1 straps and TopMetal2 rails, which are the block's supply pins. Over the macros, Metal5 and TopMetal1 straps reach the macros' Metal4 supply pins. Nothing of the grid enters the keep-out. The die's rails feed the block from above, so the block's own static drop is held to 3% per rail, and the share left for the die above it is the integrator's.

Clock tree
~~~~~~~~~~

The clock enters at the south edge near the middle and is built as a trunk to the two macro columns and the middle band, with the SRAM clock pins on a separate branch clocked 0.4 to 0.8 ns ahead of the registers at the slow corner. The library's fanout limit of 8 binds the tree too. No vertical layer crosses a macro, so a branch that joined a channel to the band beyond its macro would run round the macro's end, which the tree builder does not foresee. Every clock pin in a channel therefore hangs on one tap buffer at the channel's mouth, the end that faces the middle of the die, and the tree behind the tap stays inside the channel. A gated clock whose gate stands in a band and which has registers in a channel gets a tap of its own at the mouth. The taps are fixed once placed, because the tree builder otherwise draws them toward the middle of their channels, where the branch to them crosses the lower macro. A gate that stands in a channel keeps its whole branch, which in release 2.1 reaches a few registers just outside the background channel's mouth, with no macro between. The registers of each clock must arrive within 0.40 ns of each other at slow, and the project's clock report checks this together with the SRAM lead.

Every group of registers that shares an enable in the RTL sits behind a ``clock_gate`` wrapper, which also takes the gated registers' share of the tree off the free clock. Registers that load every cycle (the pixel input register, the region sums) and counters or flags of five bits or fewer stay on the free clock, because a gate costs about as much as it would save there. The clock report gives the share of registers behind a gate for each clock.

Spare cells
~~~~~~~~~~~

A metal-only change needs cells already in the base layers. The placement stage adds 24 clusters of 13 spare cells (312, about 1% of the instances) after global placement and before legalization, 8 clusters each in the ingress band, the coder area south of the keep-out and the drain band, on a grid of 4 by 2 over each area. Those are the three areas where logic sits, and a point in them is then within about 170 um of a cluster.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - why
   * - ``sg13g2_inv_2``
     - 3
     - inversions and small repairs of polarity
   * - ``sg13g2_nand2_2``
     - 2
     - any logic function, with the NOR2 and inverters
   * - ``sg13g2_nor2_2``
     - 2
     - same
   * - ``sg13g2_mux2_2``
     - 2
     - a changed data select
   * - ``sg13g2_sdfrbpq_2``
     - 1
     - a missing pipeline stage or state bit
   * - ``sg13g2_tielo``
     - 3
     - ties the other inputs, at most 8 each

Every spare input is tied low, and every output is left open. The spare flop is clocked from ``clk`` through the tree, so a change can use it without new clock wiring, and its reset is held low, so its output is a constant 0. Spare flops are on no scan chain, and their scan enable is tied low. A spare NAND2 also gives a constant 1 for a change that needs one. Every spare instance name starts with ``spare_``, and the conformance check, the scan checks and the clock report count them apart from the function. Sign-off's structure check finds no constant output among them, because their outputs drive no net, so the sign-off configuration lists none.

Scan
~~~~

Full scan with nine chains: chains 0 to 7 on ``clk`` (including the gated branches) and chain 8 on ``pclk``. The flops are swapped for their scan twins after the floorplan and stitched by location after the first global placement. No chain ends on a synchronizer's first stage. ``scan_en`` has its own buffer tree. The 24 spare flops are the only flops off the chains. In release 1.1 one of them held a functional flag (see Release 1.1 change); in release 2.0 that flag is an RTL register and a scan flop, and every functional flop is on a chain again.

Release 1.1 change
------------------

Release 1.1 adds the sticky ``STATUS.OVERFLOW_SEEN`` flag and raises the ``ID`` version to 2, as the Frame store interface describes. The base layers of release 1.0 are fixed, so the change is made in the metal layers alone, with the spare cells that 1.0 carries. The 1.0 RTL, scripts and database stay as they are, and the patched RTL, model and bench are built from a patch applied to a copy. This section describes release 1.1 as it was built, from its release commit. From release 2.0 on the flag is an ordinary register of the RTL in ``csr`` (see Release 2.0), on a scan chain like every other functional flop.

In the RTL the flag is one register of ``csr`` on ``clk`` with the core reset, whose next state is ``overflow_event | (overflow_seen & ~clear_counters)``. Both inputs are registers already (``u_slot_alloc.overflow_event`` and ``u_csr.clear_counters``), so a drop that meets a clear sets the flag while the counter's own clear still wins. The flag joins bit 2 of the ``STATUS`` read value, and the version byte of ``ID`` changes from 0x01 to 0x02, which moves bits 8 and 9 of the read value at the ``ID`` address.

At the gates, the change is made where the read value enters the answer register ``u_csr.ack_rdata``:

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
     - inputs taken from the 1.0 netlist
   * - flag register
     - ``sdfrbpq_2``, D from the flag logic, reset pin and scan enable moved from their tie to the core reset and ``scan_en``
     - the nearest reset net of the ``csr`` registers and the nearest leaf of the ``scan_en`` tree, each with fewer than 8 loads
   * - flag logic
     - 2 ``inv_2`` and 2 ``nor2_2``: Q is inverted, NORed with the clear (``Q & ~clear``), NORed with the drop and inverted
     - the nearest true copy of ``u_slot_alloc.overflow_event`` through the buffers and inverters behind it, and ``u_csr.clear_counters``
   * - bit 2
     - ``mux2_2``, select on the ``STATUS`` decode, 1 takes the flag
     - the net that is 1 for address 0x008 alone
   * - bit 8
     - ``mux2_2``, select on the ``ID`` decode, 1 takes the tie-low it already has
     - the net that is 1 for address 0x000 alone
   * - bit 9
     - ``mux2_2``, select and 1 input both on the ``ID`` decode
     - same

The old read-value net of each of the three bits moves from the register's D pin to the mux's 0 input. Because the old value of bit 2 is 0 at the ``STATUS`` address, and the other addresses keep their old value, the three muxes give exactly the 1.1 read value. The decode nets are found by a functional query of the 1.0 netlist (every net that depends only on the ten address registers is evaluated over all 1,024 addresses). Every spare is taken from the free cluster nearest to the pins it joins, and a net is joined only where its driver keeps to the library's fanout limit of 8. A spare inverter pair buffers a long net only if the extracted slew or capacitance of the change breaks a limit.

The flag register keeps its clock pin on the ``clk`` tree, so the tree is unchanged. It stays off the chains, so one functional flop is not tested by scan in 1.1. It cannot join a chain without cutting a chain's metal and re-timing that chain's hold, which is more change than one flag justifies. Its scan input stays tied low, but its scan enable joins the ``scan_en`` tree, so every shift clock loads a 0 into it. A capture therefore starts from a known flag, and the mux input and gates behind it stay observable through ``ack_rdata[2]``, which is on a chain. With the scan enable tied low the flag would keep taking the shifted data's drop and clear terms, and a pattern generator would have to mask it.

The drop is taken from the nearest true copy of ``overflow_event``, the output of an inverter pair about 0.3 mm from the flag, and not from the register 1.1 mm away. A first trial with the register's own net ran a new branch down the east corridor, and the router then rewired 121 nets that the change did not touch, two clock nets among them. With the copy, exactly the 21 changed nets were rewired.

The layout change is a scripted stage on the 1.0 signed database. The spares are reconnected, the wires of every net whose pins changed are removed, and the router routes those nets again incrementally on Metal1 to Metal5. A mask report then compares the two layouts shape by shape and fails if a cell moved or if a net outside the reconnected ones was rewired. The supply grid, TopMetal1 and TopMetal2 are not touched. No cell is added, removed or moved. Sign-off runs on both layouts, and the ECO's configuration holds the 1.0 layout's pins, outline, clock tree, base layers and top metals frozen.

Release 2.0, the 133 MHz grade
------------------------------

Release 2.0 is a new base-layer implementation of the release 1.1 function, closed with the core clock at 7.5 ns (133.3 MHz) at the slow corner (1.08 V, 125 C) with 5% derate early and late and 0.25 ns setup uncertainty. Every other limit is the specification's: ``pclk`` 20 ns, both clocks 40 ns in the scan modes, the port budgets in ns as before (the readout's delay beyond the TSV field does not shrink with the period), static IR drop under 3% per rail, signals on Metal1 to Metal5 and the same outline. The die takes it as a drop-in for release 1.x: the outline, pins, pin order, keep-out and supply straps are those of release 1.0, and the views check holds the abstract equal to 1.0's. The one layout is signed off twice: against the grade's limits at 7.5 ns and against the specification's limits at 8.47 ns. The register map is that of 1.1 (``ID`` 0x4653_0204).

The core period is not written into the flow. The constraints take it from ``CLK_PERIOD``, which each sign-off configuration sets for its modes and which the build reads from the grade's design description, and every budget that follows the period (the bounds on crossings and static inputs, the scan ports' quarter period in functional mode) is computed from it.

What limits the grade
~~~~~~~~~~~~~~~~~~~~~

The SRAM read. At the slow corner the 512x64 macro's clock-to-``A_DOUT`` is about 6.5 ns, 6.84 ns with the 5% late derate, and the read register stands beside the pins with nothing in between. On the 1.1 layout at 7.5 ns the read had +0.258 ns, and the block coder came next with +0.450 ns, 0.19 ns more (R08, the router's timer).

The budget of the 512x64 read at 7.5 ns, from the worst read path of the 1.1 layout timed at 7.5 ns (R08, BURST2 ``A_DOUT[3]``):

.. list-table::
   :header-rows: 1

   * - part
     - ns
   * - clock to ``A_DOUT``, slow, derated
     - 6.84
   * - ``A_DOUT`` wire and the buffer pair that isolates the macro pin
     - 0.29
   * - read register setup (``sdfrbpq_2``, D)
     - 0.32
   * - setup uncertainty
     - 0.25
   * - needed
     - 7.70
   * - period
     - 7.50
   * - lead of the macro clock over the register clock needed
     - at least 0.20

So the macro clock pins must lead the capture registers by design, as in release 1.0 (0.49 to 0.56 ns at slow there): without a lead the read misses by about 0.2 ns. The lead that counts is the derated one, from the macro's late clock to the early clock of its own read registers. The SRAM branch shares no clock buffer with the registers, so the 5% derates take about 0.14 ns of a nominal lead. The flow aims the nominal lead over the register mean at 0.6 ns at slow (0.55 to 0.65 after the tree), which leaves a derated lead of about 0.47 ns and some 0.27 ns of read slack once routed. The clock report holds the nominal lead between 0.4 and 0.8 ns and the derated lead over each macro's read registers at 0.30 ns or more (0.20 ns needed and 0.1 ns for the ``A_DOUT`` wires that routing lengthens). The 256x64 macros of the strip buffer read in about 5.2 ns and have about 1 ns more.

The lead costs the write side little. A write register launches at the register clock and the macro captures a lead earlier, so every macro input loses the lead from its setup slack. The macro's setup times are small (``A_WEN`` and ``A_MEN`` about 0.3 to 0.5 ns at slow, ``A_DIN`` and ``A_ADDR`` negative), and the write paths had 2.3 ns of slack at 7.5 ns on the 1.1 layout. Hold at the macro inputs is large (``A_DIN`` about 1.05 ns at slow and 0.41 ns at fast, ``A_ADDR`` 0.85 and 0.34), and the lead pays part of it: data launched a lead after the macro's edge needs that much less delay. A smaller lead is what would put write-side hold at risk, at both corners, so the lead is held from below as well as from above.

Plan by group
~~~~~~~~~~~~~

Each group's worst setup path at the slow corner, from the trial (R08): the 1.1 routed layout timed at 7.5 ns, and the folded RTL synthesized and placed at 7.5 ns with scan, clock gates, derates and uncertainty in (ideal clocks, wires estimated from placement). Both are the router's timer in the layout mode, except the crossings on the 1.1 layout, which are sign-off's. Figures in ns.

.. list-table::
   :header-rows: 1

   * - group
     - 1.1 layout at 7.5 ns
     - placed at 7.5 ns
     - budget and fix
   * - SRAM read into the wrapper registers
     - +0.258
     - -0.20
     - the macro clock lead above; no logic may enter the path
   * - write side into the macros
     - +2.343
     - +3.68
     - loses the lead; nothing to fix
   * - background compare-and-update
     - +0.550
     - +0.28 (after the drain fix)
     - one cycle, as 1.0; carry-save compare and shift-free update kept
   * - allocator, head advance with full check
     - +1.081
     - +1.31
     - one cycle, as 1.0
   * - ingress from the pins and quad sums
     - +1.650 / +1.090
     - +2.52 / +1.15
     - first register at the west pins, as 1.0
   * - block coder and slot packer
     - +0.450
     - +0.33
     - as 1.0; the repairs of the flow hold it
   * - drain and ``drn_ready``
     - +0.717
     - -0.618
     - RTL change below; +2.231 after it
   * - drain outputs
     - +2.863
     - +3.33
     - FIFO registers at the east pins
   * - crossings ``pclk`` to ``clk`` and back
     - +1.435 / +6.137
     - +1.51 / --
     - bounded by one core period (7.5 ns), held data settles within it

The logic bounds of the specification are kept without a new pipeline stage: the compare-and-update stays in one cycle, a block's last pixel reaches its decision in 5 cycles (6 allowed), and the head advances with its full check in one cycle.

RTL and clock-structure changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Drain FIFO entry select. The placed folded RTL missed by 0.618 ns from ``drn_ready`` into ``u_drain.g_entry[0].word``. ``drn_ready`` has 3.4 ns outside, and the pop term fanned out to the data select of all three shifting entries (192 mux selects) through a chain of eight buffers. Each entry now selects the word above it when that entry is full (``full_above``) and the fetched word otherwise. While the entry's gate is open this equals the old select (``shift``), because the FIFO fills from entry 0 up: an entry that lands a word has no full entry above it unless a pop moves that entry down. Two assertions in the RTL state both facts (``fifo_fills_from_bottom``, ``select_follows_shift``), and every bench run checks them. ``drn_ready`` now reaches only the four gate enables. The function is unchanged.
- Clock structure: unchanged. The SRAM clock pins keep their own branch, with the flow's aim of 0.6 ns at slow as in release 1.0, and every other rule of the tree stands. The clock report gained the derated lead over each macro's own read registers.
- Pins: the floorplan no longer chooses pin places. It reads every signal pin's layer and shape from the release 1.0 abstract, and the floorplan check fails on any pin that differs from it. Before this, the pin placer had put 192 of 238 pins elsewhere on the 2.0 netlist.

The 2.0 layout met the plan (R09). At 7.5 ns the BURST0 read keeps +0.194 ns at sign-off and stays the worst path, the compare-and-update has +0.43 ns and the coder +0.71 ns by the router's timer, and the macros lead their own read registers by 0.31 to 0.44 ns derated. Hold is +0.122 ns at fast with 2.71% of the cell area in hold buffers.

Power
-----

Power is judged as sign-off judges it: the timer's power of the final netlist with the typical corner's parasitics, at the configuration's period, with the activity of the locked bench's whole ``workload`` run (a seeding frame and four frames with 50 to 80 blocks repainted, 42,687 cycles at 7.5 ns). Release 2.0 draws 18.634 mW there at 7.5 ns, 139.8 pJ a cycle, and 16.507 mW at 8.47 ns. The block sits under the pixel array, so its heat adds to the sensor's dark current, and this section finds where the power goes, what can be saved with the function, both grades' timing and the abstract unchanged, and what budget release 2.1 can hold.

Breakdown of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` splits sign-off's figure for the signed 2.0 layout. It reads sign-off's per-instance power, times each register once more with every pin but its clock held still (which separates the clock pins from the data side), sorts the clock network by what each buffer drives, and gives each logic and repair cell to the units whose registers, macros or ports it feeds. The parts add up to sign-off's ``power_mw`` exactly, because every instance is counted once (run R11).

.. list-table::
   :header-rows: 1

   * - part
     - mW
     - share
   * - SRAM macros, as the timer reads them (strip buffer 5.173, background 0.324, burst 0.168)
     - 5.665
     - 30.4%
   * - clock tree buffers and wires ahead of the SRAM branch and inside gated branches
     - 3.426
     - 18.4%
   * - SRAM clock branch
     - 0.493
     - 2.6%
   * - clock gates and their gated nets
     - 0.322
     - 1.7%
   * - register clock pins
     - 3.002
     - 16.1%
   * - registers, data side
     - 3.193
     - 17.1%
   * - logic cells
     - 0.976
     - 5.2%
   * - repair buffers on data nets
     - 1.280
     - 6.9%
   * - hold buffers
     - 0.140
     - 0.8%
   * - spare cells (the 24 spare flops' clock pins)
     - 0.137
     - 0.7%
   * - total
     - 18.634
     - 100%

Leakage is 0.012 mW of it, so the block's power is dynamic and follows the clock. Scaled by the clock ratio, the 7.5 ns figure gives (18.634 - 0.012) x 7.5 / 8.47 + 0.012 = 16.501 mW at 8.47 ns, within 0.04% of the 16.507 mW that sign-off measured, whose run differs only in its cycle count. The clock network is 7.24 mW (38.9%) and the always-running part of the tree, the 197 buffers ahead of the clock gates including the SRAM branch, is 3.21 mW of it.

By unit, with each register's clock pin and data side and the logic that feeds it:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - clock pins (mW)
     - data side (mW)
     - logic (mW)
   * - quadrant sums
     - 1,681
     - 0.394
     - 2.109
     - 0.635
   * - background update
     - 550
     - 0.476
     - 0.206
     - 0.779
   * - ingress
     - 289
     - 0.789
     - 0.385
     - 0.074
   * - packer
     - 1,583
     - 0.631
     - 0.249
     - 0.128
   * - burst store control
     - 444
     - 0.185
     - 0.089
     - 0.242
   * - coder
     - 381
     - 0.280
     - 0.064
     - 0.105
   * - strip buffer control
     - 132
     - 0.050
     - 0.025
     - 0.200
   * - drain
     - 275
     - 0.070
     - 0.061
     - 0.087
   * - bridge and registers
     - 348
     - 0.095
     - 0.002
     - 0.000
   * - allocator
     - 44
     - 0.034
     - 0.004
     - 0.005

The quadrant sums stand out. One shared adder per point writes the selected column's accumulators, but its output reaches the data pins of all 32 columns, so 1,536 accumulator registers see their data pins move on every beat while one column at most is clocked. Their data side alone is 1.94 mW.

SRAM access energy
~~~~~~~~~~~~~~~~~~

The macros' typical Liberty gives the energy of a clock edge by the state of ``A_MEN``, ``A_WEN`` and ``A_REN``: 80.0 pJ a write and 68.9 pJ a read for the 512x64, 63.4 pJ and 49.6 pJ for the 256x64, and nothing for an idle cycle with all three low. The other pins (``A_DIN``, ``A_ADDR``, the enables themselves) have energies of their own per transition. Counting every access of the workload run (``tb/sram_access_count.sv``, bound to the SRAM wrappers beside the locked bench) gives the access energy as the Liberty has it:

.. list-table::
   :header-rows: 1

   * - macros
     - writes
     - reads
     - idle cycles
     - timer, all (mW)
     - timer, access term (mW)
     - counted access (mW)
   * - strip buffer, two 256x64
     - 20,480 each
     - 2,160 and 2,216
     - 20,047 and 19,991
     - 5.173
     - 4.566
     - 8.795
   * - background, two 512x64
     - 2,560 each
     - 2,560 each
     - 37,567 each
     - 0.324
     - 0.292
     - 2.382
   * - burst store, four 512x64
     - 840 (839 in bank 3)
     - 840 (839)
     - 41,007 (41,009)
     - 0.168
     - 0.072
     - 1.563
   * - all eight
     -
     -
     -
     - 5.665
     - 4.929
     - 12.738

The timer weighs each state of the three enables by the product of their separate probabilities, as if they were independent. They are not: ``A_REN`` is ``A_MEN`` without ``A_WEN`` in every wrapper, and the enables of a background bank are high in 12% of cycles but always together. The breakdown computes that product from sign-off's activity, and it is the timer's access term shown above; the remaining 0.736 mW of the timer's figure is pin power. The product under-reads the accesses 1.9 times for the strip buffer, 8.2 times for the background and 22 times for the burst store. With the counted access energy in place of the timer's access term and the pin power kept, the block draws 26.44 mW in the workload at 7.5 ns (198.3 pJ a cycle), which is the figure to plan heat with. Sign-off's figure stays the measure that the grade's limits lock, and every saving below is given in both where they differ.

The strip buffer's writes are the largest single term, 2 x 20,480 writes of 63.4 pJ, 8.1 mW counted. Every pixel must be written before its block's significance is known, so no change with the function unchanged can reach them, nor the reads of coded blocks (8 a coded block) and the burst store's writes and reads (one each per drained word).

What a change can reach
~~~~~~~~~~~~~~~~~~~~~~~

Before any trial, the parts that a change can reach with the function, both grades' timing and the abstract unchanged were bounded from the breakdown, by sign-off's measure:

.. list-table::
   :header-rows: 1

   * - part
     - reachable at most (mW)
   * - accumulator data pins that follow the shared adder, and the adder's wide output nets
     - 2.57
   * - clock pins of registers outside any gate (366 with the spares), less those loaded on every beat and the spares
     - 1.13
   * - the always-running tree ahead of the gates, by buffer sizing only
     - about 1.0
   * - logic of the coder and packer while idle
     - 0.23
   * - cells upsized by the flow (drive 4 and more)
     - 0.15
   * - gate enables wider than the data needs
     - 0.06
   * - the 3,549 background write-backs that repeat the stored word
     - 0.10 (0.89 counted)

That is about 5.2 mW of 18.6 by sign-off's measure, and about 6.0 mW counted. The rest is SRAM access that the function needs, the clock to every register that takes data, and the data itself.

Candidates
~~~~~~~~~~

Each candidate with its cause, its saving in the workload by sign-off's measure (counted SRAM energy in parentheses where it differs), its cost and its risk. The savings of the two RTL changes are the differences of their parts between release 2.0 and the routed trial of R11, which has both; the tree's is between two trees on one placement. The dropped ones were not tried on a layout, and their savings are the bounds above.

.. list-table::
   :header-rows: 1

   * - candidate
     - cause
     - saving (mW)
     - cost and risk
     - decision
   * - quadrant accumulator inputs held at zero outside the written column group
     - 1,536 data pins follow the adder on every beat
     - 1.66 (data side 2.109 to 0.582, logic 0.635 to 0.499)
     - 192 AND gates (4 groups of 8 columns, 48 bits) and 421 more cells after synthesis; placed slack unchanged; proved equal
     - taken
   * - skip a background write-back whose means equal the stored word
     - 3,549 of the workload's 5,120 write-backs repeat the word (5,042 of 10,304 in the bench's ``random`` run)
     - 0.15 (0.89 counted); nil with noise on every pixel
     - two 64-bit compares and a copy of the mean register (48 registers at four points); its first two forms cost 1.85 and 0.9 ns at placement
     - taken in its third form
   * - register trees without drive-16 buffers
     - the running tree's 197 buffers take 3.21 mW, 61 of them of drive 16
     - 0.24 tree, 0.32 in all, on one placement
     - sign-off's clock skew 0.36 ns against 0.40 (0.25 with them); the BURST1 read +0.035 ns (+0.124)
     - dropped: the saving is the size of the tree's spread between placements
   * - gate the registers outside any gate
     - 366 clock pins at 4.4 uW each
     - under 0.2
     - the busy ones (pin register, look-ahead sums) load on every beat; the compare stage's tags start the compare-and-update path
     - dropped
   * - narrower gate enables
     - the context gate of the background update loads 85 registers per block with unchanged settings
     - 0.06
     - an 85-bit compare in its place
     - dropped
   * - a unit gate ahead of the coder's and packer's gates
     - their 30 gates' clock pins and the tree to them run while the units idle
     - under 0.3
     - cascaded gates in a tree whose balance and SRAM lead carry the grade
     - dropped
   * - background reads skipped in a seeding frame
     - the seeding frame reads 1,024 words that it masks
     - nil (0.22 counted in the workload, nil in service)
     - one gate; only the workload's seeding frame gains
     - dropped
   * - downsizing cells on paths with slack
     - 9 logic cells above drive 2; repair buffers of drive 4 and more take 0.10 mW
     - under 0.15
     - the wires they drive stay
     - dropped

Changes for release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

- Quadrant accumulator inputs. Each point's adder output now reaches the 32 columns through four groups of eight, and a group sees it only while the beat being written is in that group and in the point's half of the block (upper points in rows 0 to 3, lower points in rows 4 to 7). Otherwise the group's inputs are held at zero. A column's clock gate opens only for such a beat, so every value that a column takes is unchanged. Assertions state that a column's gate opens only in a beat of its half and group (``upper_input_live``, ``lower_input_live``) and that a group that holds no written column stays at zero (``group_input_held``). The last guards the power saving itself, since a group left live changes no value that the bench can see. The equivalence tool proved the block equal to release 2.0's RTL at the ports from a reset of both domains, with ``scan_en`` at 0 (R11). With ``scan_en`` free the proof fails, as it must: ``scan_en`` opens every gate, and the held columns then take zero where 2.0's took the adder output. In the netlist those registers take their scan inputs in shift mode, so the difference has no function to break.
- Skipped background write-back. A block whose four means equal the stored word writes nothing back, since the update would give the same word: with the mean equal to the background, the difference and the borrow are zero at any averaging weight. A seeding frame always writes. The test compares a copy of the mean register (``skip_mean``, loaded with ``region_mean``; 48 registers at four points, 37 at three and 26 at two) with each bank's own registered read word. The mean register's nets get no new load, and each read register's output gets one. The decision is made in the compare cycle and reaches the bank's enable and write registers, which are registered one cycle ahead of the macro as before, so the macro pins still see registers only and the bank schedule is unchanged: a skipped write-back leaves its bank idle in the cycle that it would have used, and a held one is not affected. Three assertions cover it: a skipped update equals the stored word (``skip_keeps_word``), the copy equals the mean (``skip_copy_equal``), and a block whose means equal the stored word is not written back (``skip_taken``). The first form compared ``region_mean`` with the selected bank word and cost 1.85 ns on the significance path at placement, because synthesis merged the equality into the threshold compare. The second, with per-bank compares on the shared mean register, cost 0.9 ns on the compare-and-update. The copy removed both (R11). The equivalence tool did not decide this change, so the locked bench and the assertions are its cover.
- Layout. The strip buffer and burst channels are blocked while the placer runs, so that only the read registers and the repairs stand in them, and the read registers stand beside their own ``A_DOUT`` pins again (see Floorplan). The channel clock taps are fixed at the mouths, and gated branches that reach into a channel get taps of their own (see Clock tree). Global routing keeps its planned 0.5 of Metal3 back. The ECO round gives a slow net between a channel and the band beyond its macro a buffer at the channel's mouth, because the repair places its buffers on the straight line across the macro and the routed net stays over the slew limit. R11's trial had lowered the Metal3 reserve to 0.40 for the mouth of channel A, and the closing layout of R12 found the cause in the packer registers that the placer had put in the channel.

Routed trial
~~~~~~~~~~~~

The two RTL changes and the layout changes were built from the RTL to GDS by the flow of main, and sign-off ran every check of the function, logic, layout, decks and timing groups on the result at 7.5 ns (R11). A second layout, from the same placement with the register trees built without drive-16 buffers, measured the tree change alone.

.. list-table::
   :header-rows: 1

   * - layout
     - power (mW)
     - counted (mW)
     - setup (ns)
     - hold (ns)
     - clock skew (ns)
     - hold buffers
     - placed cells
   * - release 2.0 (R09)
     - 18.634
     - 26.443
     - +0.194
     - +0.122
     - 0.271
     - 2,439
     - 32,051
   * - RTL and layout changes, main's flow (R11)
     - 17.224
     - 24.315
     - +0.123
     - +0.095
     - 0.249
     - 5,092
     - 35,447
   * - the same with trees of drive 2 to 8, dropped
     - 16.899
     - 23.990
     - +0.035
     - +0.078
     - 0.358
     - 2,348
     - 32,829
   * - release 2.1 (R12)
     - 16.777
     - 23.868
     - +0.558
     - +0.102
     - 0.178 by the clock report (the ``clk`` registers' spread at slow)
     - 1,408
     - 30,504

The changes save 1.410 mW (7.6%) by sign-off's measure and 2.13 mW counted, 129.2 pJ a cycle against 139.8. At 8.47 ns the same layout draws 15.261 mW with setup +1.093 ns, which the clock ratio gives within 0.05% (15.253 mW). The savings of the two RTL changes add up to 1.81 mW; the rest went the other way with the new placement: the tree with 2.0's settings took 0.305 mW more than 2.0's, and hold buffers 0.046 mW more. Hold repair on the new placement took 5,092 buffers, most of them on register-to-register paths into the background channel (``final_sum`` to ``mean_sum`` and to its new copy, the context registers). The closing layout of release 2.1 found the cause in the channel clock taps, which the tree builder had moved from the channel mouths to the middle of the channels, so that the branches to them crossed a macro (R12). With the taps fixed, release 2.1 takes 1,408 hold buffers (1.57% of the cell area) and draws 16.777 mW at 7.5 ns.

Budget for release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The recommended budget is 18.1 mW in the locked workload at 7.5 ns, by sign-off's power check at the typical corner. It is the trial's 17.224 mW with 5% added and rounded up to 0.1 mW, and release 2.0's 18.634 mW would not meet it. The margin covers the closing layout of release 2.1, which will have its own placement, tree and repairs. Between the layouts of this work the tree with unchanged settings moved by 0.305 mW from one placement to the next, two tree settings on one placement differed by 0.24 mW, and hold and repair buffers moved by 0.15 to 0.22 mW, about 0.53 mW (3.1%) in all. The 5% (0.86 mW) is 1.6 times that. No second placement of the changed netlist was measured, so the spread of the closing layout itself is not known.

At 8.47 ns the same budget is 16.1 mW (the trial's 15.261 mW with 5%, rounded up). With the SRAM accesses counted, the trial draws 24.3 mW at 7.5 ns, and the die should plan heat with 25.6 mW for release 2.1 (the counted figure with the same 5%).

The 4K derivative
-----------------

The second product of the inspection line pairs the frame store with a serializer that it shares with another stream, so the drain is away for part of each frame and heavier scenes must wait in the ring. The derivative doubles the ring to 4,096 words in four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` banks and keeps everything else of release 2.1: the pixel rate, the strip schedule, the coder, the slot format, the map reservation of 16 words, the drop rule and the resets. Release 3.0 was built and signed off at 118 MHz only (``clk`` 8.47 ns, configuration ``signoff/frame_store_4k.toml``), in a build folder of its own (``make ... RING=4k``). Main now builds the derivative's layout at the 133 MHz grade (The 4K derivative at the 133 MHz grade), which is signed off against both periods.

The ring size is the RTL parameter ``RING_WORDS``. A build for the 4,096-word ring defines ``FRAME_STORE_RING_4K``, which the derivative's design description sets; the parameter then defaults to 4,096 and the burst store takes the ``sram_1024x64`` wrapper under the same instance names. Ring pointers carry 13 bits with the wrap bit, the bank address 10 bits, and ``RING_LEVEL`` reads ``[12:0]``. The ``ID`` gives the ring in bits 15:12 (0x4653_1204 with four points). Without the define the synthesized netlist is byte for byte that of release 2.1, and the equivalence tool proves it equal to the RTL of release 2.1's commit 246b2f7 (``make equivalence-2.1``). The ring protocol models are independent of the ring size and were not run again.

Ring ceiling
~~~~~~~~~~~~

A frame's record commits if, at every append, the words not yet drained fit in the ring. While the serializer is away after frame f commits, frame f's record, frame f+1's 16 map words and the slots that f+1 has appended so far must all fit in 4,096 words. With the serializer taking each record as soon as it commits, only f+1's map and its first strips come on top, and records of up to about 4,000 words commit, where release 2.1 drops records over about 2,000 words. The ceiling falls with the time that the serializer is away: after the coder's lag of about a strip, slots arrive at about half a word a cycle in a heavy scene, so 2,048 cycles away let some 840 words of frame f+1 in, and the ceiling is about 3,240 words.

.. list-table::
   :header-rows: 1

   * - serializer after a commit
     - record ceiling
     - bench case
   * - present
     - about 4,000 words
     - ``test=overflow,...``: a record of 3,996 words commits (and is dropped on the 2,048-word ring)
   * - away for 2,048 cycles
     - about 3,240 words
     - ``test=backpressure``: back-to-back records of 2,896 words both commit, records of 3,472 words drop the second

SRAM read
~~~~~~~~~

The 1024x64 is slower than the 512x64 only in its read. Its clock-to-output at slow is 7.27 to 7.58 ns against 6.42 to 6.73 ns, and every input setup and hold table of the two macros is the same, so the write side and its hold cost are those of release 2.1. With the read budget of this specification (clock-to-output with the 5% derate, about 0.29 ns of wire and buffers to the read register, 0.32 ns of register setup and 0.25 ns of uncertainty) the read needs 8.49 to 8.60 ns before any clock lead, 0.02 to 0.13 ns more than the period. The SRAM clock lead, 0.4 to 0.8 ns over the register mean at slow and at least 0.30 ns derated over each macro's own read registers, turns that into some 0.2 to 0.5 ns of slack. The read therefore stays the critical path: its registers stand at their pins with nothing before them, and the lead bounds are kept. With this clocking 7.5 ns is out of reach, and the grade's layout clocks the burst read registers late instead (The 4K derivative at the 133 MHz grade).

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps release 2.1's topology: a west column with the strip buffer pair and the background pair around the ingress band, an east column with the two burst pairs around the drain band, each pair facing one channel (upper macro R0, lower MX), the TSV keep-out between the columns toward the north, and corridors beside it sized from the nets that pass. The outline comes from the floorplan script's formula at the 53% starting utilization over the frozen restricted-list netlist, with the 15 um side escapes, and is fixed at the derivative's RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after scan replacement
     - 534,960 um2
   * - SRAM (two 256x64, two 512x64, four 1024x64)
     - 1,542,350 um2
   * - outline from the formula, before rounding to sites and rows
     - 2,779.46 x 1,699.86 um
   * - die, fixed at RTL freeze
     - 2,779.68 x 1,701.00 um (4,728,236 um2), 1.634:1
   * - core
     - 2,759.52 x 1,678.32 um
   * - TSV keep-out
     - 888.96 x 801.36 um at (945.60, 899.64), 15.1% of the die
   * - corridors
     - 135.68 um west and 135.36 um east
   * - utilization
     - 52.9% over the core less the keep-out, 44.9% over the whole core
   * - channels (live pins)
     - background 120.96 um (280), strip 117.18 um (278), burst A and B 120.96 um (282 each)
   * - ingress band
     - 368.26 to 1,183.14 um
   * - drain band
     - 808.96 to 888.30 um, 79.34 um and 17 rows

The east column is four 336.46 um macros and two channels, 1,674.6 um of a 1,678.3 um core, so the drain band between the burst pairs is 79 um. The drain FIFO, the burst store's write registers and their clock gates need about 26,000 um2, half of the band's 50,000 um2 of rows, and the band's west end lies below the keep-out, so the drain logic extends west into the south band. The even and odd write registers stand west of the column, in the corridor below the keep-out, since in the band they took 13 columns and their 128 ``A_DIN`` nets left through its mouth over the tracks it has. On the frozen placement the band holds cells at a density of 0.41 against the placement density of 0.60, and half of the drain's registers stand west of it (run R13).

The pins keep release 2.1's names, edges, layers and order, and the derivative has an abstract of its own. The pixel pins keep their spacing and are centred on the ingress band, the south pins keep theirs and are centred between the columns with the clock in the middle, and the 66 drain pins close up to 0.84 um (every other Metal3 track), 55 um in all, level with the drain band. The power grid is release 2.1's, scaled to the outline.

Clock, power and sign-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock structure is release 2.1's: channel taps fixed at the mouths, the SRAM clocks on their own branch within the lead bounds above, and trees with a fanout of at most 8. The project's clock report also looks for clock branches that run from one side of a macro to the other, since no vertical layer crosses a macro; the derivative's tree has none. The grid is release 2.1's on the new outline, with static IR drop under 3% per rail.

Power is not a locked target of the derivative. On its first full layout (R14) it draws 15.06 mW in the locked workload at 8.47 ns and the typical corner by sign-off's figure, and 21.82 mW with the SRAM accesses counted (184.8 pJ a cycle), against release 2.1's 14.86 and 21.14 mW at the same period. The die should plan heat for the derivative with 23.0 mW, the counted figure with 5% added and rounded up to 0.1 mW as for release 2.1, and ``make signoff`` holds the counted figure to it. The workload fills the ring no further than on release 2.1. A scene that keeps the larger ring full draws about 50 mW counted at the typical corner and 64 mW at the fast corner (estimates, Frame store integration notes, Power of the derivative).

The derivative's RTL was frozen with the outline above at commit 4fc0f73's RTL. The outline stands in the derivative's limits as a goal on ``die_area_um2`` of at most 4,728,300 um2. Later RTL changes need a reason from a report, a review or a failing test.

The 4K derivative at the 133 MHz grade
--------------------------------------

The 4K product is wanted at the 133 MHz grade too, in release 3.0's die slot: the same RTL and register map (``ID`` 0x4653_1204), outline, keep-out, pins in their order and supply straps, so that the die takes it as a drop-in for 3.0. As for the 2,048-word ring, one layout is closed at 7.5 ns and signed off twice, against the grade's limits (``signoff/frame_store_4k_133.toml``, design description ``design_4k_133.json``) and against the derivative's 118 MHz limits (``signoff/frame_store_4k.toml``). The grade's power budget is release 2.1's, 18.1 mW by sign-off's measure in the locked workload at the typical corner. This layout replaces release 3.0's in main, and release 3.0 rebuilds from its own commit. The bench is the locked one, with the ring size and ``ID`` of each design description.

Timing at 7.5 ns
~~~~~~~~~~~~~~~~

Release 3.0's routed layout timed at 7.5 ns misses in two groups (R16, the router's timer with its own extraction, slow corner): the burst read by 0.393 ns and the background compare-and-update by 0.045 ns. The coder keeps +0.268 ns and every other group +0.69 ns or more. The compare-and-update is a one-cycle register path that no clock lead moves, so the layout is placed, repaired and routed at 7.5 ns.

Before the trees exist the clocks are ideal, and the burst read looks 0.7 to 1.1 ns short although the clock structure below closes it. The placement therefore times the design with the clock plan's latencies in place of the trees (the macros 0.6 ns ahead of the registers and the burst read registers 0.7 ns behind them), so that the timing-driven placer and a setup repair with 0.1 ns of margin after legalization work on the paths that the layout must close. The next stage reads the constraints again without them. Placed so, the compare-and-update has +0.651 ns and the coder +0.828 ns (R16).

The burst read
~~~~~~~~~~~~~~

The 1024x64 read does not fit a 7.5 ns cycle with release 3.0's clocking. In R15 its worst path needed 8.256 ns from the macro's clock edge to the read register's setup, with 7.680 ns of derated clock-to-output. A derated lead of 1.05 ns of the macro's clock over its own read registers gives it about +0.27 ns and keeps 0.1 ns for the ``A_DOUT`` wires that routing lengthens. The macro clock cannot come that much earlier: the north burst pair already hangs on the SRAM branch with no delay stage, behind a root buffer, the trunk and a channel buffer. Delaying the whole register tree instead would move the block's insertion delay and every port arc of the timing views, and push the other macros' leads past their bound.

So the 256 read registers of the burst macros are clocked late. They sit behind their wrapper's capture gate, so the flow puts buffers (no delay cells) in front of that gate's clock pin, one at a time, until the macro's late clock leads the earliest of its read registers' early clocks by 1.20 ns at slow at the tree stage. Routing took 0.08 to 0.13 ns of that lead on the four placements of R18. The clock report holds each burst macro to 1.05 ns over its own read registers. The macro clocks, the write side and the other macros keep release 3.0's clocking and their lead bounds of 0.4 to 0.8 ns over the register mean and 0.30 ns derated over their read registers.

.. list-table:: Late read branches at slow, routed (R18, scripts/late_branch.tcl), ns
   :header-rows: 1

   * - branch
     - delay buffers
     - macro clock
     - read registers' clock
     - derated lead
   * - BURST0
     - 8
     - 1.219
     - 2.530
     - 1.122
   * - BURST1
     - 8
     - 1.218
     - 2.537
     - 1.126
   * - BURST2
     - 8
     - 1.197
     - 2.536
     - 1.149
   * - BURST3
     - 8
     - 1.196
     - 2.530
     - 1.140

The late registers cost three things, each measured on the layout:

- The paths that they launch into the drain FIFO lose the delay. They keep about +3.0 ns at 7.5 ns.
- The paths into them other than ``A_DOUT`` need the delay as hold. Those are the capture gate's enable from the wrapper's read flag, and the scan input at the start of the run of late registers. The scan stitching keeps each bank's 64 read registers in one run of a chain (chain 5 takes all 256 in a row), so only the first flop of the run takes its scan input from the early clock. These entry paths keep +0.25 to +0.45 ns of hold at fast without any hold buffer on the released layout. One of the four placements of R18 put 4 hold buffers on one of them. Hold from ``A_DOUT`` itself is large, since the macro's clock-to-output is at least 2.6 ns at fast.
- They stand outside the register spread bound on purpose. The clock report gives the register mean and spread without them and lists them apart, 0.81 ns behind the mean at slow.

The constraints reference the ports to the mean of every register's clock arrival, so the late registers move that reference by their share of the mean, about 0.04 ns.

Clock structure of the grade's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The background pair's write-back gates clock their bank's 64 data registers in the pair's channel and also 9 address registers, which the placer put in the band south of BG0. On the grade's first placement the branch from a gate or its tap to those 9 registers ran round the macro's end three times. The address registers therefore stand with their bank's data registers in the channel, and the two gates stand just inside the channel's mouth, so that the channel's clock tap takes their clock pins and every load of each gate is in the channel. Placed by the placer south of BG0, the gates were drawn to the mouth by the tree stage's repairs after the taps were made, and on one placement in three the leaf that clocked a gate stayed behind, south of the macro (R18).

The SRAM leads are set at the tree stage, on wires estimated from the placement. Routed, the register trees come 0.15 to 0.20 ns earlier than estimated and the SRAM trunks only 0.05 to 0.10 ns, so each lead shrinks by 0.06 to 0.15 ns in routing (R18). The north pairs' clock cannot come earlier than the end of its trunk allows, about 1.1 to 1.3 ns at slow, while the register trees' insertion delay moves by 0.2 ns between placements. The register trees are therefore held to a floor: buffers go in front of their root until every SRAM pair leads the register mean by 0.65 ns at the tree stage. The SRAM branch then delays each pair that leads by more than 0.75 ns, aiming at 0.7 ns, so that the routed leads land near the middle of the 0.4 to 0.8 ns band. The strip buffer pair needs five or six of those delay stages, whose delay does not shrink with the wires, so its lead over its own read registers lost up to 0.17 ns in routing. Its branch takes no stage that would leave that read lead under 0.47 ns at the tree stage.

The released layout took one register tree buffer. Its registers arrive at 1.726 ns at slow without the late registers (1.618 ns in release 3.0), with a spread of 0.163 ns. The SRAM leads are 0.507 to 0.641 ns over the register mean, the strip buffer's read lead is 0.367 ns derated, and no clock branch crosses a macro. Four placements of these settings passed every bound of the clock report (R18).

The route stage repairs setup once more after its slew rounds when the worst slack is under the repair's 0.05 ns margin, because those rounds reroute nets round the macros after the setup repair. On one placement they had taken 0.7 ns from the reset branch of ``test_mode`` to a late read bank.

These changes, like the late read branch and the placement's clock plan, are settings of the 4K layout alone, or do nothing on the 2,048-word layout, which stays release 2.1's byte for byte.

Power of the grade
~~~~~~~~~~~~~~~~~~

The released layout draws 16.904 mW in the locked workload at 7.5 ns and the typical corner by sign-off's figure (R18), within the budget of 18.1 mW, and 24.538 mW with the SRAM accesses counted (184.0 pJ a cycle). Release 3.0's layout drew 15.06 and 21.82 mW at 8.47 ns, which scale to about 17.0 and 24.6 mW at 7.5 ns. The clock network takes 7.44 mW of sign-off's figure, 3.61 mW of it in the tree buffers and wires, and the late read branches' 32 delay buffers and the register tree's one are part of that. The die should plan heat for the grade's layout with 26.0 mW, the counted figure with 5% added and rounded up to 0.1 mW as for releases 2.1 and 3.0, and ``make signoff`` holds the counted figure to it. A scene that keeps the ring full draws about 56 mW counted at the typical corner and 72 mW at the fast corner in steady state, and the serializer-away scene 53 and 67 mW (estimates, Frame store integration notes, The 4K derivative at the 133 MHz grade).

Fallbacks
~~~~~~~~~

If the late read registers could not be built with the drain and hold met, the second attempt would delay the register trees at their root by the same 0.7 ns, with the other macros' branches delayed to keep their bounds, and give the new insertion delay and port arcs to die integration as a change against release 3.0. The third would be a second read stage in the RTL: the read register would take ``A_DOUT`` two cycles after the access under a two-cycle multicycle on the burst macros' ``A_DOUT`` alone, the bank would take no access in the cycle after a read, and the drain FIFO would need a fifth entry with its credit counting three reads in flight, since four entries sustain one word a cycle only at today's latency. Neither was needed.

The compact derivative
----------------------

Release 2.1's outline is set by its width, not its area: the two macro columns with their escapes and the keep-out with a corridor on each side fix it near 2.46 mm, and at 1.6:1 its height is spare. The die's next spin takes the frame store in a lower slot of about 1.85:1, and the compact derivative is release 2.1's product in that slot. Its RTL, register map and ``ID`` (0x4653_0204), bench, function, ports, clocks, modes, scan chains, port budgets and the grade's power budget are release 2.1's. The outline, keep-out, pin positions, floorplan and power grid are new, so the die takes a new abstract and new timing views rather than a drop-in. One layout is closed at 7.5 ns and signed off against the grade's limits with the compact outline (``signoff/frame_store_compact_133.toml``) and against the 118 MHz limits with the same outline (``signoff/frame_store_compact.toml``). It builds in ``build/compact`` with ``make LAYOUT=compact``, from its own synthesis of the 2,048-word RTL, whose netlist is release 2.1's byte for byte.

Floorplan of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has floorplan targets of its own: a starting utilization of 62% by this specification's measure, an aspect aim of 1.8 before the side escapes, and a keep-out of 15% of its outline, which is the TSV field of the new slot. The floorplan script's own formula, margins and snapping, which give release 2.1's 2,457.12 x 1,500.66 um at 53% and 1.6, give the outline below from the netlist that fixed 2.1's outline (526,230 um2 of cells after scan replacement, 1,086,975 um2 of SRAM). The floorplan check reads each layout's targets from its settings and holds the layout to its frozen width and height as well as its area, since a wider and lower outline of the same area would not fit the slot.

.. list-table::
   :header-rows: 1

   * - item
     - compact
     - release 2.1
   * - die, fixed
     - 2,413.44 x 1,307.88 um (3,156,490 um2), 1.845:1
     - 2,457.12 x 1,500.66 um (3,687,309 um2), 1.637:1
   * - core
     - 2,393.28 x 1,285.20 um
     - 2,436.96 x 1,477.98 um
   * - TSV keep-out
     - 524.64 x 903.42 um at (944.64, 404.46), 15.0% of the die
     - 568.32 x 975.24 um at (944.64, 525.42), 15.0%
   * - corridors
     - 134.72 um west, 134.40 um east
     - 134.72 um west, 134.40 um east
   * - south of the keep-out
     - 393.12 um, 31% of the core
     - 514.08 um, 35% of the core
   * - ingress band (SB1 to BG0)
     - 368.26 to 790.02 um, 421.76 um
     - 368.26 to 982.80 um, 614.54 um
   * - drain band (BURST1 to BURST2)
     - 516.42 to 790.02 um, 273.60 um
     - 516.42 to 982.80 um, 466.38 um
   * - utilization at the floorplan
     - 62.1% over the core less the keep-out, 52.7% over the whole core
     - 53.1%, 45.0%

The macro columns, their orientations and the channels are release 2.1's (background and burst channels 120.96 um, strip channel 117.18 um, from their live pins), so the height comes out of the bands and out of the south band. The macros and the escapes keep their places from the core's south edge, so the strip buffer pair and the south burst pair sit where they did in 2.1, and the north pairs come down by 193 um.

The pins keep release 2.1's names, edges, layers and order (67 west, 66 east, 105 south). The pixel pins keep their spacing, centred on the ingress band, the south pins keep theirs, centred between the columns with the clock in the middle, and the 66 drain pins close up to 0.84 um (every other Metal3 track), 55 um in all, level with the drain band at y 625.80 to 680.40 um.

Regions and their cells
~~~~~~~~~~~~~~~~~~~~~~~

The table puts release 2.1's placed cells, read by region from its release DEF (``make band-density`` on 2.1's signed DEF), beside the compact's regions. A region's density is its cells over its rows. The placer's density target is 0.60, so a region that would hold 2.1's share above that passes logic to its neighbours.

.. list-table::
   :header-rows: 1

   * - region
     - 2.1 rows
     - 2.1 cells
     - compact rows
     - 2.1's cells at the compact's rows
   * - ingress band (quadrant accumulators, ingress)
     - 471,488 um2
     - 203,937 um2 (43%)
     - 320,256 um2
     - 64%
   * - south band (coder, packer, allocator, APB)
     - 424,891 um2
     - 153,796 um2 (36%)
     - 307,207 um2
     - 50%
   * - drain band (drain FIFO, burst write registers)
     - 355,840 um2
     - 124,931 um2 (35%)
     - 204,608 um2
     - 61%
   * - corridors, both
     - 245,019 um2
     - 53,943 um2 (22%)
     - 226,800 um2, 71,668 um2 of it open to cells on the east side
     - 29%
   * - channels, escapes and the rest
     - 331,139 um2
     - 98,521 um2 (30%)
     - 331,139 um2
     - 30%

The ingress band is the tight one. It loses a third of its height and holds the quadrant accumulators fed from the 64-bit input, whose region sums are the largest part of the block, so part of its logic goes east into the west corridor and the south band. The south band's logic (153,800 um2) needs half of its rows, and the drain band's fills them to about the placer's target, so the drain logic spreads west into the east corridor. The routed layout's own figures are in R19 and R20.

The corridors carry every net between the north channels, the bands and the south band past the keep-out. The compact's keep-out reaches down to 404.46 um, 112 um below the top of BURST1 (516.42 um), where release 2.1's stopped above the drain band. Every net between channel A or the south band and the drain band therefore passes beside BURST1 in the east corridor's 134 um, some 500 to 600 of them, where 2.1 had the whole width of the south band. On the trial's first placement that stretch, filled with cells, overflowed the vertical layers, and the route stage's first global route had 404 gcell edges short of free tracks. The east corridor's stretches beside BURST1 and BURST2 therefore take no cells, and the global router uses their Metal2 with the reserve of the layers above (0.15 instead of 0.65), since no cell pin needs it there. With that the first global route stays within the free tracks everywhere, as release 2.1's does, and detailed routing ends with no violation (R19).

Clock of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock structure is release 2.1's, with the settings that the 4K derivative at the grade settled on four placements: the SRAM lead floor and aim at the tree stage of 0.65 and 0.7 ns, a read lead floor of 0.47 ns on each pair's branch, and the background write-back address registers in the pair's channel with their gates at its mouth. The shorter ingress band brings the background channel within reach of the tree builder's clusters in the band, and three more rules keep every clock branch off BG0 on four placements (R19):

- The quadrant accumulators' mean gate stands inside the background channel's mouth from placement on, beside its 96 mean registers. Placed south of BG0, it was drawn into the channel in the tree stage and kept its leaf in the band.
- Every clock gate keeps its place once the channel taps are chosen, since the taps depend on where each gate stands. The tree builder had moved the finish gate from the ingress band into the channel. Held so, the gates cost the trees about 350 buffers and 0.47 mW of sign-off's power (R20).
- A tree buffer that the tree builder stands in a channel, and that feeds a load beyond the channel's macros, moves out to the channel's mouth.

Power, sign-off and CI
~~~~~~~~~~~~~~~~~~~~~~

The power grid is release 2.1's on the new outline, with static IR drop under 3% per rail. The grade's power budget, 18.1 mW by sign-off's measure in the locked workload at the typical corner, holds as a locked limit, and ``make signoff`` holds the counted figure to 25.6 mW as for release 2.1. The signed layout draws 17.163 mW by sign-off's measure and 24.254 mW counted (R20), 0.39 mW more than release 2.1's, all of it in the clock tree's buffers that the held clock gates cost.

``make signoff`` builds and signs off all three layouts: release 2.1's (``frame_store_133`` and ``frame_store``), release 3.1's (``frame_store_4k_133`` and ``frame_store_4k``) and the compact layout, each with every own check and the grade's release bars, in about two hours. ``make signoff-2k``, ``signoff-4k`` and ``signoff-compact`` sign off one layout. CI places the compact layout with its own floorplan, pin and scan checks, the proof of the placed netlist and an early sign-off, and checks the lock and design description of both its configurations. Their bench is that of ``frame_store_133`` and ``frame_store``, which name the same RTL, bench and design descriptions, since sign-off runs the bench on the RTL alone.

The outline is the locked goal ``die_area_um2`` of at most 3,156,500 um2 in both configurations, and the floorplan check holds the layout to 2,413.44 x 1,307.88 um.
