Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported only faults they could show. A second round read the plan again for crossings, handshakes and error paths. A closure round after the first sign-off looked for what the bench and its figures could miss, a round read the release 1.1 ECO plan before its script was written, and later rounds read the timing plan of the 133 MHz grade, its power plan, the 4K derivative, the 4K derivative at the grade and the compact derivative. Each row gives the failing case, its severity, the fix now in the specification, and the bench run or flow run that covers it. Bench runs are named by their plusargs.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 40 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Frame N's strip 31 has 32 width-9 blocks and is coded while frame N+1's strip 0 arrives. Reserving N+1's map at N+1's first strip put 16 unwritten words inside N's record, and a drop of N+1 moved the head below N's committed slot.
     - serious
     - A frame-start marker travels in block order through coder and packer. The allocator takes N's last slot, commits N, then reserves N+1's map. A drop returns the head to the commit pointer.
     - bench ``test=worst_strip``, fitting and overflowing; both ring models
   * - R2
     - With a toggle handshake, ``presetn`` alone after an odd number of accesses loses the next write, and ``rst_n`` alone replays the last write, even one the bridge had already failed.
     - serious
     - Four-phase level handshake. The core acts only after the bridge has acknowledged its reset. The bridge sees every core reset, fails a pending access with ``apb_pslverr`` and drops the request. ``presetn`` keeps the held address and data.
     - bench ``test=core_reset`` and ``test=apb_reset``
   * - R3
     - Blocks of strip 31 are decided after the next frame's first beat, so settings switched at the port applied frame N+1's threshold and seed state to frame N's last blocks. After reset the seeding frame compared them against an unseeded background.
     - serious
     - Thresholds, averaging shift, seed flag and sequence number are latched per frame and travel with its blocks.
     - bench ``test=config``; ``test=workload`` from random and all-ones starts at gate level
   * - R4
     - A drain read reaches the output stage two cycles after issue, so with ready registered at the pin a two-entry skid buffer loses two words when ``drn_ready`` drops.
     - serious
     - Output FIFO of four words at the east pins. Reads are issued against free entries less the reads in flight.
     - bench ``test=backpressure`` (ready low for 1, 2, 3 and 5 cycles); drain figure of ``test=workload``
   * - R5
     - An early frame start at beat 5,000 left frame N neither committed nor dropped. The strip buffer chosen by strip index was overwritten while being read. A gap in the last line put a background read on a pending write-back.
     - serious
     - Framing errors are defined. The open frame is aborted through the drop path and counted, and the ingress resynchronizes on the next frame start. The strip buffer toggles per completed strip. Each background bank has a one-entry write-back buffer.
     - bench ``test=malformed``
   * - R6
     - Upper macros in MX and lower ones in R0 put four macros' pin edges on the core boundary, with no tracks beyond.
     - serious
     - The upper macro of each pair is R0 (pins down) and the lower one MX (pins up), both facing a shared channel.
     - floorplan check in CI; placed layout picture
   * - R7
     - A keep-out spanning the whole gap between the macro columns cut the north macro pairs off from the south band.
     - serious
     - The keep-out is an explicit rectangle narrower than the gap by a corridor of about 130 um on each side.
     - floorplan check (corridor widths); global route
   * - R8
     - 53% over the core less the keep-out is not the figure the tools report, and a stock 53% setting gives a core too small for the keep-out and its corridors.
     - minor
     - Both figures are stated, the die and core are set explicitly, and the floorplan check computes the project's measure.
     - floorplan check prints both figures

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 40 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With ``drn_ready`` registered at the pin, a word taken at edge 1 is offered again at edge 2, or, if the FIFO advances on the previous ready, a word is removed that the serializer did not take.
     - serious
     - The output FIFO pops on the unregistered ``drn_ready``, which leaves about 4.8 ns inside. Only the return of freed entries to the read issue logic is registered.
     - bench ``test=backpressure``; ring pipeline model
   * - S2
     - Frame F ends with 32 significant blocks in strip 31 and frame F+1 is aborted at beat 40. An abort applied to the allocator's open frame would drop F, which was still being coded.
     - serious
     - Aborts travel through coder and packer in order, behind the previous frame's last block, so the allocator has committed F before it sees F+1's abort.
     - bench ``test=malformed``, abort after a full strip 31
   * - S3
     - A seeding frame aborted after four strips leaves 896 blocks of the background unseeded, and the next frame compares against power-up contents.
     - serious
     - The seed request stays pending until a seeding frame has received all 8,192 beats, and every frame that starts before then seeds.
     - bench ``test=malformed``, aborted seeding frame
   * - S4
     - ``rst_n`` sets the bridge's reset synchronizer asynchronously, and its output feeds the request, state and ready flops, so a reset near a ``pclk`` edge can leave the bridge idle with the access unfinished.
     - serious
     - ``rst_n`` sets only a capture flop. The bridge sees the flag through two ordinary ``pclk`` flops, and the core waits for that flag to rise and fall.
     - crossings check at sign-off; bench ``test=core_reset``
   * - S5
     - After a 1 ns core reset the core's request synchronizer reads 0 and then samples the old request, so a write that the bridge reported as failed is performed.
     - serious
     - The synchronizer's reset value is not taken as a low request. After each reset the core takes no request until the bridge's flag has risen and fallen, by which time the bridge has dropped the request.
     - bench ``test=core_reset``, short reset with a write pending

Closure review
--------------

The signed layout of run R04b was reviewed as a production hand-off, with the same rules.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 40 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The layout has no spare cells. A logic fault found once the base layers are made can only be mended with a new full mask set.
     - serious
     - 24 clusters of 13 spare cells (312) in the ingress band, the coder area and the drain band, placed before legalization, inputs tied low and outputs open. Their flops are on no chain.
     - floorplan check (spare flops off the chains), conformance check (spares counted apart), run R05b
   * - H2
     - No figure shows the required clock gating, and the register clock spread grew from 0.212 ns (R03) to 0.42 ns (R04b) while setup slack fell to +0.209 ns. The latest sinks and the worst path were the read registers of BURST0 and BURST1, placed across BURST1 in the drain band, with their gated branch following them round the macro.
     - serious
     - The placement stage keeps every read register beside its ``A_DOUT`` pin. Five register groups with a shared enable that were on the free clock are now gated. The clock report gives the gated share, insertion delay and spread, and misses a spread over 0.40 ns.
     - ``make clock-report``, run R05b
   * - H3
     - Three mutants survived sign-off on an argument alone: the strip buffer's data select without its reset, the coder's ``free`` term ignoring ``active``, and the background write-back pending flag without its reset. With the coder mutant, a frame aborted while strip 3 is coded sends its abort ahead of strip 3's slots, so SLOT_COUNT reads 32 where 64 is right, and the bench accepted any count from zero for an aborted frame.
     - minor
     - An aborted frame is expected to append the slots of every strip it completed, and the slot count is exact while the ring is nearly empty. Directed tests abort a frame by each framing error while a strip is coded, and reset the core where a write-back is pending and a strip read is in flight, with a frame start and an APB access in the first cycle after the release. The coder mutant is caught. Sign-off proved in run R05b that the strip-buffer select mutant changes no output, and the write-back flag mutant survives, unobservable at the ports as run record R05a explains.
     - bench ``test=abort_coding`` and ``test=reset_coding``; mutants at sign-off
   * - H4
     - ``BG_POINTS`` accepts 2 to 4, but the bench, the vector generator and synthesis had only run at 4, so a fault in the half-block points or the unused lanes would go unseen.
     - minor
     - The bench takes ``BG_POINTS`` from a define and the vector generator from an option. A short bench set runs at 2 and 3 points in CI, and both counts were synthesized.
     - ``make bench-points`` (``test=workload``, ``test=worst_strip``, ``test=config`` and ``test=random`` at 2 and 3 points); run record R01
   * - H8
     - The workload's pixel rate counted overflowed frames as processed and asserted no outcome. With one frame of 400 changed blocks added, three frames are dropped and the figure still read 8.0.
     - serious
     - Only frames that commit and match the reference model count, and the workload fails unless all five do. The same case now reads 3.2 and fails.
     - bench ``test=workload``, pixel rate and drain figures

Hand-off views
--------------

The hand-off views of the signed database were read as die integration reads them, with the integrator's own timer and router and without the sign-off installation.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 40 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H5
     - The delivered SDC was a copy of the constraints source. In the integrator's timer its ``source`` of the sign-off helper fails, and without ``SIGNOFF_MODE`` set it gives the func mode alone, so neither the port budgets nor the shift and capture modes can be read.
     - serious
     - One SDC a mode (func, shift, capture), written from the signed database after the mode's constraints are loaded. Port delays are numbers against a named reference register, the driving cells name no library, and the first line names the generator, source and mode.
     - views check, constraints items: every mode read at both corners with no timer message
   * - H6
     - The abstract carried only what the abstract writer closes. With obstructions on Metal1 to Metal5 alone, the die grid can run TopMetal1 or TopMetal2 over the TSV field. On the signed database the writer closed TopMetal2 over the whole die instead, on top of the supply straps that the die grid must land on.
     - serious
     - The keep-out is found in the database and obstructed on every routing and via layer. Metal1 to TopMetal1 stay closed over the whole die, and TopMetal2 is closed over the keep-out alone, so the supply straps stay open.
     - views check, keep-out and supply pins items; the abstract with the keep-out open on TopMetal2 (``views_open_keepout.sed``) must miss
   * - H7
     - One SPEF named no corner. It was the router's own extraction, which gives 3% more wire capacitance in all than sign-off's nominal and up to 2.9 times on single nets, so the die timed the block with parasitics that were never signed at either corner.
     - serious
     - ``frame_store_slow.spef`` (max RC) and ``frame_store_fast.spef`` (min RC), extracted from the signed DEF as sign-off extracts, with the nominal capacitance times 1.12 and 0.88. Each corner's timing view is written with its own SPEF.
     - views check, parasitics items: the netlist and each SPEF load together with every loaded net annotated

Release 1.1 ECO
---------------

The plan for the metal-only change (specification, Release 1.1 change) was reviewed before the ECO script was final, by a reviewer who had no part in the change and was given the requirements, the specification and the plan. The hunt covered the timing of new nets without new buffers, the reset and scan of the spare flop, the clear-and-drop edge and the crossing of the read data.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 40 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The patch in ``eco/`` was still empty and the interface specification still gave ``ID`` as 0x4653_0104 with no ``STATUS[2]``. The ECO netlist reads version 2 and the flag, so equivalence with the patched design would fail at the next state of ``ack_rdata[2]``, ``[8]`` and ``[9]``, and the flag would match no RTL register.
     - serious
     - The patch holds the flag register in ``csr``, ``STATUS`` bit 2 and version 2, with the reference model and bench. The interface specification gives the register, its resets and the drop-and-clear row.
     - sign-off equiv and rtl of the ECO configuration; patched bench runs with the directed flag tests
   * - E2
     - The plan listed 2 INV2, 1 NOR2 and 1 NAND2 for ``drop | (Q & ~clear)``. An exhaustive search over those four gates with the three inputs and constants finds no circuit for it.
     - minor
     - The flag logic is 2 INV2 and 2 NOR2: Q inverted, NORed with the clear, NORed with the drop, inverted. The table in the plan says so.
     - sign-off equiv of the ECO configuration
   * - E3
     - A core reset of 5 ns just after the core has answered a ``STATUS`` read with the flag set. ``ack_rdata`` has no reset and keeps the 1, the bridge's synchronized acknowledge completes the access about 33 ns after the reset ended, and that read shows ``OVERFLOW_SEEN`` = 1.
     - minor
     - No metal fix at a reasonable cost. The access was performed before the reset, and the rule of release 1.0 already holds for it: a read performed before ``rst_n`` fell may complete with its pre-reset value up to three ``pclk`` cycles after the fall. The interface specification states it for the flag too. An access that starts after the reset window reads 0.
     - bench directed test: core reset in mid-traffic, then an access in the first cycle after the reset window reads the flag as 0
   * - E4
     - With its scan enable tied low the flag keeps taking ``drop | (Q & ~clear)`` from chain flops that carry shift data. A capture of a ``STATUS`` read then loads an uncontrolled value into ``ack_rdata[2]``, and the pattern generator must mask it, so the mux input and the four new gates become untestable, more than the one flop the plan admitted.
     - serious
     - The flag's scan enable joins the nearest leaf of the ``scan_en`` tree that has room for a load. Its scan input stays tied low, so every shift clock loads 0 and a capture starts from a known flag. It stays off the chains.
     - ECO stage log (scan enable net); floorplan check of the ECO layout (spare flop in use); scan shift simulation of the ECO netlist
   * - E5
     - The drop was taken from the register's own net 1.1 mm away. Its new branch ran down the east corridor and the router rewired 121 nets outside the change, two clock nets among them (``clknet_2_2_0_clk`` lost its taper, up to 5 ps at its sinks), although the plan called the tree unchanged.
     - minor
     - The drop is taken from the nearest true copy through the buffers and inverters behind the register, an inverter-pair output about 0.3 mm from the flag. Exactly the 21 changed nets are then rewired, and no clock net.
     - mask report of the ECO, which fails when a net outside the reconnected list is rewired; sign-off frozen check (clock tree, nets rerouted)

Checked and found to hold:

- The decode nets equal the full 10-bit decodes of word addresses 0 and 2 over all 1,024 addresses, and the other addresses keep their old read value.
- The counter's clock-gate enable is ``overflow_event | clear`` on the same edge as the flag, so a drop and a clear at one edge leave the counter at 0 and the flag at 1.
- ``ack_rdata`` loads only on ``perform`` and is held while ``ack`` is high, so a change of the flag cannot reach a held answer.
- The longest new net (the drop, then 1.28 mm long) had a slew of 0.65 ns at slow against the 1.0 ns limit even before it was shortened.
- The reset net is a leaf of the core reset tree, so an APB reset alone leaves the flag as it is.

Release 2.0, 133 MHz grade
--------------------------

The timing plan of the grade (specification, Release 2.0) was reviewed after the trial and before the full layout run, by a reviewer who had no part in the plan and was given the requirements, the specification and the plan. The hunt covered the SRAM read and write budgets under the macro clock lead at both corners, hold with the led macro clocks, the compare-and-update path, the port budgets at 7.5 ns, the crossing bounds and the 118 MHz configuration on the same layout. G1 to G4 were found while the plan was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 40 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The shared sign-off settings gave the ``scan_*`` ports 2.12 ns in functional mode, a quarter of 8.47 ns. The constraints give a quarter of the period, 1.875 ns at 7.5 ns, so the sdc check of the grade fails on 16 ports.
     - serious
     - The shared settings give the budget as 25% of the port's clock period (``input_pct``, ``output_pct``), which holds at both periods.
     - the early check at 7.5 ns in CI; the sdc check of both configurations
   * - G2
     - With the grade's limits and the specification's limits merged into one configuration, the first ``clk`` entry binds, so one of the two grades would be judged at the other's period.
     - serious
     - Each configuration includes its own limits file and one shared file that includes no limits. The modes of each pass its own ``CLK_PERIOD``.
     - the grade's slack report showing 7.5 ns (``period_ns`` 7.5), the 118 MHz report showing 8.47 ns
   * - G3
     - A clone of a 1.x release commit beside the project's lock fails its lock check, since the lock now holds the grade's limits and the 1.1 bench. A release re-signed there can never pass.
     - minor
     - A release is re-signed from a clone in a folder of its own, with its own copy of the limits it was signed against. The README gives the recipe.
     - the recorded run of ``lock,design,bench`` on a clone of ec906b5 (R08)
   * - G4
     - The bench is locked, so a mutant that survives a timing change of the RTL cannot get a better test in the bench.
     - minor
     - A survivor is recorded in the run record while both mutant bars are met. If a bar is missed, the miss goes into ``tb/pending`` and the better test is kept as a patch of the bench that is seen to catch the mutant.
     - the mutants check in CI at both bars (30 of 30 and 19 of 20 on the 2.0 RTL)
   * - G5
     - The floorplan placed the pins with the pin placer, which chooses from the netlist. On the 2.0 netlist 192 of 238 signal pins differed from 1.0 in place or layer (``drn_ready`` at y 610.26 um instead of 627.90 um, ``apb_paddr[0]`` on Metal4 instead of Metal2), so the die could not take 2.0 as a drop-in.
     - serious
     - The floorplan reads every signal pin's layer and shape from the committed 1.0 abstract and stops on a pin it cannot place there. The floorplan check compares each pin with that abstract.
     - the floorplan check in CI, which misses on a copy with ``drn_ready`` moved; the views check on the 2.0 views
   * - G6
     - The views check compared the whole abstract, antenna figures included. Those follow the wiring inside the block, so any new layout fails it even with every pin in place (39 pins differed only there on an earlier layout of the same outline).
     - serious
     - The abstract is compared without its ``ANTENNA`` lines. The changed antenna figures of the pins go to the die's antenna check, as the integration notes say.
     - the views check on the 2.0 views, which misses on an abstract with a pin moved
   * - G7
     - The clock report measured the SRAM lead at the midpoint of early and late arrival against the mean of all registers. The read needs 0.20 ns from the macro's late clock to the early clock of its own read registers. A macro 0.40 ns ahead of the mean with one read register 0.10 ns early has 0.156 ns of derated lead, and its read misses by about 0.05 ns while the report passes.
     - minor
     - The report also measures each macro's derated lead over its own read registers and misses below 0.30 ns. The plan gives the read margin in those terms.
     - the clock report on the routed 2.0 layout, and its bad case with a macro that leads the mean but not its registers
   * - G8
     - Figures of the plan disagreed with their reports: the coder's margin over the read was 0.19 ns, not 0.45 ns; the core-to-bridge figures were ``scan_en`` paths; the ``pclk``-to-core figure was the router's (+1.708 ns) against sign-off's +1.435 ns; release 1.0's lead was 0.49 to 0.56 ns, not 0.6 ns.
     - minor
     - The plan says which timer gave each figure and quotes sign-off's crossings. The path groups time crossings from registers only.
     - the path groups of each 2.0 run record against sign-off's slack
   * - G9
     - The interface and the specification's clock tables still gave 8.47 ns alone, and the specification bounded each crossing by the receiving clock's period while the constraints use one core period both ways.
     - minor
     - Both grades' periods are given, and the crossing bound is stated as one core period both ways, with why that is safe.
     - not covered by a run

Power of the 133 MHz grade
--------------------------

The power plan (specification, Power) was reviewed before its budget was taken, by a reviewer who had no part in the plan and was given the requirements, the specification with the plan and the RTL changes. The hunt covered the skipped write-back against the bank schedule, resets in mid-update, the seeding frame, the first access after each reset, scan and hold on the changed registers, the column-group inputs at every row and point count, the cycle bounds and the budget's arithmetic. Beside reading, the reviewer ran the bench on the changed RTL and on the trial's synthesized netlist in the simulator, with counters of its own and two mutants.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 40 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The counted total took the timer's whole SRAM figure out and put back the counted access energy alone, so the macros' pin power (0.736 mW in 2.0, on ``A_DIN``, ``A_ADDR`` and the enables) was lost. The heat figure for 2.0 read 25.7 mW instead of 26.4 mW.
     - serious
     - The breakdown takes out only the timer's access term (the product of the enable probabilities, which it computes) and keeps the pin power. Every counted figure of the plan and the integration notes was recomputed.
     - ``make power-breakdown`` on the 2.0 layout and the trial (R11)
   * - P2
     - The candidates' savings (1.66, 0.13 and 0.32 mW) added up to 2.11 mW, while the three changes together saved 1.735 mW. The tree's 0.32 mW was measured on one placement with two tree settings, and the tree with 2.0's settings had itself moved by 0.305 mW from 2.0's placement. Its costs were not listed: sign-off's clock skew rose from 0.246 to 0.358 ns against 0.40 ns, and the worst setup fell from +0.124 to +0.035 ns.
     - minor
     - Each saving states what it was measured against. The tree change is dropped, since its saving is the size of the tree's spread between placements and it costs skew and setup margin.
     - the trials of R11
   * - P3
     - The budget's margin called two tree settings on one placement "two placements" and put the spread of hold and repair buffers at 0.1 mW, where the trials show 0.15 to 0.22 mW. The spread seen is about 0.53 mW, not half of 0.85 mW.
     - minor
     - The derivation gives the spreads seen between the layouts as they are, and says that no second placement of the 2.1 netlist was measured.
     - not covered by a run; a second placement of the 2.1 netlist is left to the release
   * - P4
     - The bound on write-backs that repeat the stored word counted all 5,120 (1.28 mW counted), seeding and changed ones included. The table's sums were 5.28 and 6.42 mW, not 5.4 and 6.5, and the background macros are under-read 7.4 times, not about 9.
     - minor
     - The row gives the 3,549 repeats (0.89 mW counted) and the sums and ratios are corrected.
     - not covered by a run
   * - P5
     - The plan called the mean copy 64 registers; it is 48 at four points (37 at three, 26 at two), since the low bits are constant. It gave the first form of the skip test 0.9 ns where the change list gave 1.85 ns, and said the test adds no load to the compare-and-update, while every read-register output gains one.
     - minor
     - The text is corrected.
     - not covered by a run
   * - P6
     - The assertion on the column-group inputs restated its own assignment and could not fail. With the upper gates' enable missing the half select, the upper accumulators took zero in rows 4 to 7 and the upper means read 0, yet ``workload``, ``worst_strip``, ``random`` and ``registers`` passed; only ``config`` and ``vectors`` failed.
     - minor
     - Each column's gate enable is asserted to open only in a beat of its half and group (``upper_input_live``, ``lower_input_live``).
     - the same mutant now fails the ``workload`` run on the assertion

4K ring derivative
------------------

The plan for the derivative with a 4,096-word ring (specification, The 4K derivative) was reviewed before its RTL, by a reviewer who had no part in the plan and was given the requirements, the plan, the released design, its locked limits and the macros' views. The hunt worked cases by reading only and covered the bench and its lock, the 1024x64 read, the floorplan's outline and bands, and the record ceiling.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 40 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The worst-strip test fills 1,708 + 336 = 2,044 words and expects a 26-word frame dropped with ``RING_LEVEL`` at 2,044. On a 4,096-word ring that frame fits and commits, so the locked bench fails on the derivative, and editing it fails the lock check on every configuration. The bench also expected an ``ID`` of 0x4653_02xx.
     - serious
     - The bench left the lock for the derivative and goes back before the next job on speed, power or area. Each design description gives the ring size and the expected ``ID`` as bench defines, and every case sized to the 2,048-word ring derives its sizes from the ring size. The 4K build's ``ID`` (0x4653_1204) and 13-bit ``RING_LEVEL`` are register-map changes of that build alone.
     - bench, coverage and mutants on ``frame_store_133`` and ``frame_store_4k``, the bench on ``frame_store`` (R13); the 2,048-word netlist proved equal to release 2.1's RTL (``make equivalence-2.1``)
   * - D2
     - The plan put the 1024x64 read at about 7.6 ns. With the specification's read budget (7.63 to 7.74 ns of derated clock-to-output, 0.29 ns of wire and buffers, 0.32 ns of setup, 0.25 ns of uncertainty) it needs 8.49 to 8.60 ns, 0.02 to 0.13 ns over 8.47 ns before the SRAM clock lead. A belief in 0.9 ns of margin invites a lower lead or logic before the read register.
     - serious
     - The plan gives the corrected budget, keeps the lead bounds and the read registers at their pins, and names the read as the critical path. The 1024x64's input setup and hold tables equal the 512x64's, so nothing else changes.
     - the SRAM read group at placement (R13) and on the routed layout (R14); the clock report's derated lead of each bank over its own read registers
   * - D3
     - The floorplan script's outline formula gives about 2,775 x 1,697 um, and the east column of four 1024x64 and two channels is 1,588 um tall, which leaves a drain band of about 76 um (17 rows). The drain and the burst write logic (about 38,000 um2) would fill some 75% of it.
     - minor
     - The drain logic extends west below the keep-out into the south band, and the drain pins keep their order at track pitch level with the band.
     - the floorplan check's drain band item (rows and density), the placement density and the global-route congestion at the band's mouth (R13, R14)
   * - D4
     - A record of 4,000 words in every frame, with the serializer away for 2,048 cycles after each commit, needs 4,000 + 16 + about 1,030 words, more than 4,096, so the next frame drops. The ceiling of about 4,000 words holds only with the serializer present.
     - minor
     - The specification states the ceiling against the serializer's absence: about 3,240 words with the serializer away for 2,048 cycles.
     - bench ``test=backpressure``: with the serializer away for 2,048 cycles from its first word, back-to-back records of 2,896 words both commit and records of 3,472 words drop the second

4K ring at the 133 MHz grade
----------------------------

The plan for the derivative at 7.5 ns (specification, The 4K derivative at the 133 MHz grade) was reviewed before the layout work, by a reviewer who had no part in the plan and was given the requirements, the plan, the released 4K layout's run records, its clock script and clock report, the constraints and the macros' Liberty. The hunt worked cases by reading only and covered the compare-and-update, the burst read's lead, the clock structure's drop-in, the RTL fallback's drain loop and the power budget.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 40 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - R14's groups give the compare-and-update +0.925 ns at 8.47 ns on ``u_bg_update.g_bank[1].writeback_data[15]``, so release 3.0's layout timed at 7.5 ns misses by 0.045 ns on a one-cycle register path that no clock lead moves (release 2.0's layout had +0.43 ns at 7.5 ns). The plan said only the burst read changes.
     - serious
     - The layout is placed, repaired and routed at 7.5 ns rather than 3.0's layout retimed. Release 3.0's layout is first timed at 7.5 ns by group, and the compare-and-update must show +0.15 ns or more at placement before any clock work.
     - path groups on 3.0's layout at 7.5 ns (-0.045 ns), at placement (+0.651 ns) and on the routed layout (R16); the sign-off run of both configurations (R17)
   * - V2
     - The north burst pair's clock arrives at 1.113 ns at slow (R15) with no delay stage in front of it, behind a root buffer, six trunk buffers and a channel buffer, so a derated lead of 1.05 ns would need the macro clock at 0.485 ns. Delaying the register trees at their root instead takes 0.45 to 0.7 ns, pushes the strip buffer and background leads past 0.8 ns, and, since the constraints reference the ports to the register mean, moves every port arc of the timing views by as much.
     - serious
     - The 256 read registers of the burst macros are clocked late on a branch of their own, behind their wrapper's capture gate, until their macro leads them by 1.20 ns derated at the tree stage. Everything else keeps 3.0's clocking and lead bounds. The delayed root is the second attempt and would go to die integration as a change.
     - the clock report's late read leads (1.05 ns or more) and register spread without the late registers; the late branch report's entry hold at both corners and the drain paths; the views' port arcs against 3.0's (R16, R17)
   * - V3
     - The drain loop sustains one word a cycle with four FIFO entries at today's latency (read in cycle k, wrapper register in k+1, FIFO in k+2). A read register that takes ``A_DOUT`` two cycles after the access lengthens the loop by one cycle, and four entries then allow four reads in five cycles with ``drn_ready`` high, 0.8 words a cycle.
     - serious (fallback only)
     - If the RTL fallback is taken, the drain FIFO gains a fifth entry with its credit counting three reads in flight, and the bench's drain rate is shown.
     - not needed: the late read registers closed the read without the fallback (R16), so the RTL is unchanged

Compact derivative
------------------

The plan for release 2.1's product in the lower slot (specification, The compact derivative) was reviewed before the layout work, by a reviewer who had no part in the plan and was given the requirements, the plan and the SRAM and standard-cell abstracts for sizes. The hunt worked cases by reading only and covered the bands and their density, the south band, the sign-off runs, the floorplan check's targets and the slot's outline.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 40 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With release 2.1's channels (117 to 121 um) the 1,285 um core leaves an ingress band of about 420 um and a drain band of about 275 um, not the 429 and 284 um that the plan gave, and its free-area figures counted neither the corridors nor the background channel consistently. Read by region from 2.1's release DEF, its 635,071 um2 of placed cells fill 1.63 mm2 of placeable area (39%), which becomes 1.19 mm2 (53%) in the compact outline, with the ingress band at 62% at 2.1's share.
     - serious
     - The specification gives the bands and a table of each region's area with 2.1's cells in it, and the trial shows the placement density map with each region's cells against its rows and the global-route congestion by layer with the densest gcells, before the tree.
     - ``make band-density`` and ``make congestion`` on the trial's placement and routes, and the layout picture (R19)
   * - C2
     - The south band was judged by the floorplan script's bound on the keep-out's height (25% of the core below it), not by what its logic needs. It holds 2.1's south-band cells (153,300 um2) at 49%, while the ingress band, which loses a third of its height and holds the quadrant accumulators fed from the 64-bit input, is the tight one.
     - serious (partly upheld)
     - The specification states each region's need in um2 from 2.1's placed cells and where the overflow goes, and keeps the corridors' wires for the nets that pass the keep-out.
     - the region table at the trial and on the signed layout (R19, R20)
   * - C3
     - The plan built the compact layout with a sign-off target of its own and added it to ``make signoff`` only at its release, so the runs that decide it never ran the whole ``make signoff`` and its counted power was never held.
     - serious
     - ``make signoff`` builds and signs all three layouts from the compact's first routed landing on, with the counted power held to 25.6 mW as for release 2.1. Each layout also has a target of its own (``make signoff-2k``, ``signoff-4k``, ``signoff-compact``).
     - the clean-clone ``make signoff`` of this work (R20) and of the release
   * - C4
     - The floorplan check held every layout to 53%, 1.6:1 and a keep-out share of 15%, which the compact layout (62%, 1.85:1) fails on every landing.
     - minor
     - The floorplan check reads the targets of the layout that it checks from its settings: starting utilization, aspect aim, keep-out share and frozen outline. The compact's keep-out, 15% of its outline, is the new slot's TSV field.
     - the floorplan check on each layout, and its miss on the compact layout held to release 2.1's settings (outline, frozen outline and utilization), in CI and in ``make signoff``
   * - C5
     - 2,456 x 1,285 um meets ``die_area_um2`` at most 3,156,500 and does not fit a 2,413.44 um slot.
     - minor
     - The floorplan check holds every layout to its frozen width and height as well as the area.
     - the floorplan check on the routed compact layout (R20)
