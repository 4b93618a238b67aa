R12 Release 2.1: the closing layout of the 133 MHz grade
========================================================

Release 2.1 is the layout that carries the two power changes of R11 and is signed off within the grade's power budget of 18.1 mW. R11's routed trial had reached 17.224 mW with setup +0.123 ns, but it took 5,092 hold buffers against 2.0's 2,439, and global routing only converged with 0.40 of Metal3 kept back for the mouth of channel A. Both came from the layout scripts, not from the new logic, and the fixes below took the closing layout to 1,408 hold buffers, Metal3 at its planned 0.50 and 16.777 mW, with setup +0.558 ns at 7.5 ns.

Hold repair doubled in R11
--------------------------

On R11's clock tree, timed on the placement estimates, the register clocks spread by 0.09 ns, and the tree stage added 1,513 hold buffers. On the global routes the same tree spread by 0.60 ns at slow, and hold repair on the global routes added 3,371 more. A probe of the global routes before repair read the clock arrival of every register at both corners. The late registers were all in or near the background channel: its read registers came at 2.38 ns against a median of 1.97 ns, the mean register and its copy behind ``u_mean_gate`` at 2.30 ns, the context registers behind ``u_context_gate`` at 2.28 ns. Their launching registers in the ingress band came at 1.80 to 2.00 ns. These branches were late at both corners, so this was not a corner effect of the tree but a routing one.

The cause was the channel taps. The clock tree stage hangs every clock pin of a channel on a tap buffer at the channel's mouth, so that the tree builder never joins a channel to the band across a macro (R05b). The tree builder then moved the taps: on R11's layout, and on every layout since R05b, all four sat in the middle of their channels (``channel_clock_BG1`` at x = 432 um, where the mouth is at 812 um). The tree above them followed, and one branch went from the ingress band into the background channel, back to the band and into the channel again, crossing BG0 three times. Measured as the crow flies it looked short; routed round the end of the macro it was 1,454 um on one net and 1,699 um on another. Two clock gates in the band also had a few registers in the channel (four copies of the mean behind ``u_mean_gate``, one context register), so their gated branches crossed the macro too.

The taps are now fixed once they are legal at the mouth, and every gated clock whose gate stands outside a channel and which has registers inside it gets a tap of its own at the mouth (two in the background channel on the closing placement). On global routes before any repair:

.. list-table::
   :header-rows: 1

   * - figure
     - R11 trial
     - release 2.1
   * - register clock arrival at slow, median and latest (ns)
     - 1.965, 2.395
     - 1.778, 1.889
   * - register clock spread at slow, 1st to 99th percentile (ns)
     - 0.57
     - 0.17
   * - hold WNS at fast (ns)
     - -0.235
     - +0.019
   * - hold endpoints under the 0.1 ns margin at fast
     - 902
     - 109
   * - setup WNS (ns)
     - +0.231
     - +0.589

The arrivals, spreads and endpoint counts come from a script that read each register's clock arrival and every hold path under the margin after a global route of the tree stage's database, with the flow's routing settings; the slacks are the flow's own. The tapped tree on R11's own placement gave 0.20 ns of spread and 188 endpoints under the margin, so the taps alone account for most of the change. Hold repair then inserted 1,513 buffers at the tree stage, 3,371 on global routes and 208 on extracted wires in R11, and 1,072, 180 and 177 in 2.1, of which 1,408 stay in the signed netlist.

The hold buffers of the signed layouts, by the endpoint they delay (traced through each chain of buffers in the netlist):

.. list-table::
   :header-rows: 1

   * - endpoint
     - R11 trial
     - release 2.1
   * - background SRAM ``A_DIN`` and ``A_ADDR``
     - 819
     - 836
   * - other SRAM inputs
     - 57
     - 68
   * - context thresholds and settings (data and scan inputs)
     - 692
     - 14
   * - accumulator scan inputs
     - 625
     - 31
   * - mean register and its copy
     - 530
     - 0
   * - packer shift chains, scan inputs
     - 412
     - 44
   * - SRAM read registers, scan inputs
     - 271
     - 0
   * - pixel input registers (from the ``pix_*`` ports)
     - 224
     - 175
   * - every other endpoint
     - 1,462
     - 240
   * - all
     - 5,092 (5.47% of the cell area)
     - 1,408 (1.57%)

The background SRAM inputs need most of what is left, because those macros are clocked 0.62 ns ahead of the register mean and their write registers sit next to them. That is the plan's SRAM hold cost. The scan order was left as it was: with the tree balanced, the accumulator and packer scan inputs needed 75 buffers in all, and ordering the chains by gated branch would only have lengthened the scan wires.

Read registers away from their pins
-----------------------------------

While the placement was checked for the channel work below, the SRAM read registers turned out to stand up to 430 um from their ``A_DOUT`` pins (median 230 um). The placement stage moves every wrapper's read register beside its pin after global placement, but its pattern ``read_data\[N\]`` matched no instance, because the database keeps the netlist's escaped brackets (``read_data\[5\]``). Every read register was therefore moved to the middle of its pin edge, the only place the script gives the read flag and the gate, and legalization spread the 64 registers along the row. The pattern now allows the escape, and the synthesis buffers between a pin and its register go one row further into the channel beside it. The read registers now stand 13 to 21 um from their pins (median by macro, at most 39 um), and the SRAM read group's slack at placement, with ideal clocks, went from -0.21 to -0.06 ns.

Channel A's mouth
-----------------

Channel A, between BURST0 and BURST1, is reached only from the corridor at its west end and through the 15 um escape at its east end, since no vertical layer crosses a macro. R09 and R11 each lowered the Metal3 reserve for that mouth (0.5 to 0.45 to 0.40). On R11's placement, with the taps fixed, global routing stopped again at 0.40: the router counted 603 nets that had to cross the edge of channel A against 531 tracks across it.

Listing the cells in the channel answered it: besides the two read registers' rows, 84 of the packer's write registers (``pk_wr_data0`` and ``pk_wr_data1``, 42 each) and about 550 synthesis and repair buffers stood there. The write registers take their data from the packer south of the keep-out and feed the burst store's even and odd registers in the drain band, so each put two nets through the mouth. The placer had used the channel's free rows as the nearest room to the crowded coder area. The strip buffer and burst channels are now blocked while the placer runs and opened again for the read registers and the repairs. The background channel stays open, since the compare and update belong there.

.. list-table::
   :header-rows: 1

   * - nets with pins both inside and outside a channel, placed (macro pins on the channel's edge count as inside)
     - R11 trial
     - release 2.1
   * - channel A (BURST1 over BURST0)
     - 692
     - 413
   * - channel B (BURST3 over BURST2)
     - 287
     - 396
   * - strip buffer channel
     - 175
     - 304
   * - background channel
     - 223
     - 273

Channel B and the strip buffer channel gained nets because the buffers in front of the read registers now sit in them, next to their registers, where before the placer had put some outside. Global routing converged with Metal3 at 0.50, the planned reserve, with no overflow (its tightest gcell is at the east escape beside BURST2, 135% of what detailed routing can fill), and the router left no violation.

Closing layout
--------------

The placement stage ran five times while the channels were blocked and the read-register move mended: three runs left the registers away from their pins and one stopped on an error in the move, whose coordinate line had never run before. Then the tree stage ran once on the closing placement and global routing twice, with Metal3 at 0.40 and at 0.50, and both converged. From placement through the ECO round the stages took 98 s on 4 threads, with detailed routing and the ECO round on 8. The ECO round buffered its channel-mouth nets and left no slew or load violation. The worst path of each group on the signed layout, timed by the router on its extracted wires (``make path-groups GROUPS_STAGE=7_eco``, slow corner, ns):

.. list-table::
   :header-rows: 1

   * - group
     - R11 setup
     - 2.1 setup
     - 2.1 hold
     - 2.1 worst setup endpoint
   * - SRAM read
     - +0.181
     - +0.530
     - +0.415
     - ``u_burst_store.u_bank1.read_data[62]``
   * - background update
     - +0.430
     - +0.850
     - +0.372
     - ``u_bg_update.g_bank[1].writeback_data[15]``
   * - coder
     - +0.705
     - +0.899
     - +0.367
     - ``u_block_coder.column_mask[27]``
   * - ingress
     - +1.249
     - +1.268
     - +0.372
     - ``u_quad_accum.g_point[3].g_column[6].value[11]``
   * - allocator
     - +0.780
     - +1.401
     - +0.417
     - ``u_slot_alloc.slot_event``
   * - APB registers
     - +0.920
     - +1.552
     - +0.398
     - ``u_csr.ack_rdata[10]``
   * - strip buffer
     - +1.278
     - +1.496
     - +0.416
     - reset of a read register
   * - drain
     - +1.068
     - +1.541
     - +0.425
     - reset of ``u_drain.entry_full[0]``

The clock report on the signed layout gave a ``clk`` insertion delay of 1.712 ns at slow with the registers within 0.178 ns (R11: 1.830 and 0.235 ns), and SRAM leads of 0.50 to 0.62 ns at slow, 0.36 ns or more over their own read registers derated.

Sign-off
--------

Both configurations were run on the one layout with ``--record``, one after the other, from the working build::

    SIGNOFF PASS frame_store_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      power_mw=16.777 period_ns=7.5 setup_slack_ns=0.55792 hold_slack_ns=0.10244 cell_area_um2=6.3513e+05
    SIGNOFF PASS frame_store: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      power_mw=14.864 period_ns=8.47 setup_slack_ns=1.5279 hold_slack_ns=0.10244

The mutant runs kept their two known survivors: 3 (``u_quad_accum.group_live[0]`` stuck at 1, power only, caught in the simulator by ``group_input_held``, see R11) and 108 (the write-back flag without reset, R05a). The own checks on the signed layout passed::

    0 of 30512 instances outside the approved list in build/pnr/7_eco.v (30200 for the function, 312 spare)
    0 of 129958 instances outside the approved list in build/pnr/7_eco.def (129646 for the function, 312 spare)
    hold buffers 1408, area 10611 um2, 1.57% of the cell area (limit 8%)
    PASS every SRAM clock leads the register mean by 0.4 to 0.8 ns at slow and its own read registers
      by 0.30 ns or more derated, and the registers of each clock spread by 0.40 ns at most
    Floorplan check of build/pnr/7_eco.def: 23 of 23 items met
    SCAN SHIFT PASS: 9 chains, 77040 ns simulated
    RESET XCHECK PASS:   4101.75 ns simulated  (synthesized and signed netlists)
    Views check of build/views: 20 of 20 items met
    PASS counted total 23.868 mW within the limit of 25.600 mW

Each own check also missed on its bad inputs in the same runs, and the counted-power check failed on a limit 0.01 mW below the measured total.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - R11 trial
     - release 2.1
   * - sign-off's power at 7.5 ns (mW)
     - 18.634
     - 17.224
     - 16.777
   * - counted, at 7.5 ns (mW)
     - 26.443
     - 24.315
     - 23.868
   * - sign-off's power at 8.47 ns (mW)
     - 16.507
     - 15.261
     - 14.864
   * - counted, at 8.47 ns (mW)
     - about 23.4
     - --
     - 21.142
   * - clock tree buffers and wires (mW)
     - 3.426
     - 3.731
     - 3.460
   * - hold buffers (mW)
     - 0.140
     - 0.186
     - 0.076
   * - repair buffers (mW)
     - 1.280
     - 1.084
     - 1.086

The counted figure at 8.47 ns takes its SRAM counts from a workload run at that period (``make CLK_PERIOD=8.47 BUILD=build/b118 build/b118/power/access/workload.log``), since the breakdown refuses counts of a run whose length differs from sign-off's. The power is 0.447 mW below the trial's, 7.3% under the budget of 18.1 mW, and 2.6% under the trial that set it. The breakdown's other parts moved little. ``make power-estimates`` gave the fast and slow corners and the busiest scene that the ring sustains on this layout; the Frame store integration notes (Power of release 2.1) give them.

Release run
-----------

A clean clone of the release commit 246b2f7, beside the project's lock and with an empty build folder, ran ``make signoff`` in 2,138 s (36 min) on 15 cores. It rebuilt the design from the RTL to the same signed DEF byte for byte, wrote and checked the views, ran the sign-off command on both configurations side by side, the own checks and the power breakdown with its counted limit, and the release bars on the grade's configuration. Both configurations passed their record check against the runs/signoff.csv that the working build had written::

    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
      power_mw=16.777 period_ns=7.5 setup_slack_ns=0.55792 hold_slack_ns=0.10244
    SIGNOFF PASS frame_store: 30 passed; not applicable: frozen, rebuilt, levels, faults
      power_mw=14.864 period_ns=8.47 setup_slack_ns=1.5279 hold_slack_ns=0.10244
    counted total 23.868 mW, 179.0 pJ a cycle
    PASS counted total 23.868 mW within the limit of 25.600 mW
    release bars, frame_store_133:
    PASS  record       18 of 18 items passed
    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks gave the lines of the working build above, and each missed on its bad inputs again.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of baa7ba3, which adds only records and documents to the release commit, in 6 min 37 s: the lock, design, bench, coverage and mutants on the grade's configuration (29 of 30 and 19 of 20), the bench on the 118 MHz configuration, every bench test in the four-state simulator and at 2 and 3 background points, the assertion self-test, the flow through placement with the floorplan, pin and scan checks, a scan shift through every chain, the placed netlist proved EQUIVALENT, and the early checks.

Not run or not checked
----------------------

- No second placement of the closing netlist was measured, so the spread of this layout's power against another placement is not known beyond R11's estimate.
- The equivalence of the skipped background write-back with release 2.0 stays undecided by the equivalence tool (R11). The locked bench and three assertions are its cover.
- Mutant 3 survives sign-off's mutant runs, which read the RTL without its assertions.
- The tree stage taps a gated branch into a channel but not out of one. The two write-back gates stand in the background channel, and each clocks six ``writeback_data`` registers (bits 58 to 63) just beyond BG0's east end, at x = 820 to 846 um in the corridor by the channel's mouth. No macro lies between, and they arrive at 1.720 to 1.733 ns against a median of 1.710 ns, so nothing was changed, but no check would catch such a branch beyond a macro.
- The metal density rules and the die-level antenna ratios of the 188 pins whose antenna figures differ from 1.0's were not checked.
