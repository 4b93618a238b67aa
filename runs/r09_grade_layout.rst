R09 Release 2.0: the layout at 7.5 ns
=====================================

Three runs of the flow at 7.5 ns led to the signed 2.0 layout. Each ran from synthesis to GDS in about five minutes at a fixed thread count (4, and 8 for detailed routing), so we read every result at global route and after routing rather than stopping early.

First run: the placer's pins
----------------------------

The first run (commit ca7a0f5, after the drain select change of R08) placed the pins with the pin placer as release 1.0 had done. It routed clean, and the router's timer read +0.385 ns setup at slow and +0.104 ns hold at fast. The clock tree led the SRAMs by 0.59 to 0.62 ns at slow. Sign-off was stopped when the review of the plan found that 192 of the 238 signal pins stood elsewhere than in release 1.0, so the die could not have taken the layout (design review G5). The views check would also have failed on any new layout, since it compared the pins' antenna figures (G6).

Second run: the 1.0 pins
------------------------

The floorplan now reads every signal pin's layer and shape from the committed 1.0 abstract (commit d516486). Placement and the tree were as good as before (+0.323 ns setup after the tree), but global routing stopped with overflow::

    [WARNING GRT-1285] 611 nets must cross the edge of the area from (1648.8, 194.4) to (2457.1, 331.2) um,
      but at these settings the router counts 500 tracks across it, so the route can't finish.
    [INFO GRT-9011] Tightest area (1656.0, 489.6) (1684.8, 518.4) um: 146% of what detailed routing can fill
    [ERROR GRT-0116] Global routing finished with congestion.

The area is channel A between BURST0 and BURST1. Every net between the channel and the drain band or the south band enters it from the corridor at its west end, since no vertical layer crosses a macro. The count of nets that cross the channel's edge was the same within 2% on the 1.0 layout (1,220 against 1,239 nets with pins on both sides), so the demand had not grown. Release 1.0's global route had converged on the same structure with 144% at its tightest gcell, and this one did not. The router reserves half of Metal3, the horizontal layer that the channel mouth needs most, for pin access, and the mouth holds few cells.

We tried two fixes at global route from the same tree database. A region adjustment of 0.3 on Metal2 and Metal3 over the four channels moved the overflow to the east end of channel B (161%) and still stopped. Keeping 0.45 of Metal3 back everywhere instead of 0.5 converged with 150% at its tightest gcell and 2 antenna violations, which the repair then removed.

Third run: Metal3 at 0.45
-------------------------

With that setting (commit 698a661) the run routed with no violation after the repair on extracted wires (744 violations in its first pass, 0 at the end), and the ECO round touched 862 nets in two rounds of slew and load repair. The router's figures::

    Final setup: WNS 0.179 ns, TNS 0.000 ns at slow; 2.561 ns at fast
    Final hold: WNS 0.241 ns at slow, 0.103 ns at fast
    ECO setup: WNS 0.181 ns, TNS 0.000 ns at slow
    ECO hold: WNS 0.244 ns at slow, 0.103 ns at fast

Sign-off passed on both configurations from the same layout::

    SIGNOFF PASS frame_store_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      period_ns=7.5 setup_slack_ns=0.19396 hold_slack_ns=0.12201 power_mw=18.634
    SIGNOFF PASS frame_store: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      period_ns=8.47 setup_slack_ns=1.164 hold_slack_ns=0.12201 power_mw=16.507

The worst setup path at 7.5 ns is the BURST0 read into ``read_data[56]`` (+0.194 ns), and the worst hold path at fast runs from ``u_pix_ingress.in_data[52]`` to ``write_data[25]`` (+0.122 ns).

The worst path of each group on the signed database, from ``make path-groups GROUPS_STAGE=7_eco`` (the router's timer, slow corner, layout mode), in ns:

.. list-table::
   :header-rows: 1

   * - group
     - setup
     - hold (slow)
     - worst setup endpoint
   * - SRAM read
     - +0.181
     - +0.413
     - ``u_burst_store.u_bank1.read_data[58]``
   * - write side into the macros
     - +3.077
     - +0.244
     - ``u_burst_store.u_bank2.u_macro/A_DIN[40]``
   * - background compare-and-update
     - +0.430
     - +0.399
     - ``u_bg_update.g_bank[0].writeback_data[15]``
   * - allocator
     - +0.780
     - +0.437
     - ``u_slot_alloc.commit[8]`` (from ``test_mode``)
   * - ingress from the pins / quad sums
     - +1.944 / +1.249
     - +0.417 / +0.393
     - ``u_pix_ingress.in_data[37]`` / ``u_quad_accum.g_point[1].g_column[11].value[8]``
   * - block coder and packer
     - +0.705
     - +0.391
     - ``u_block_coder.column_mask[11]``
   * - strip buffer
     - +1.278
     - +0.474
     - ``u_strip_buffer.u_buffer1.read_data[56]``
   * - drain and ``drn_ready``
     - +1.068
     - +0.406
     - ``u_drain.g_entry[1].u_entry_gate`` GATE
   * - drain outputs
     - +2.976
     - +0.368
     - ``drn_valid``
   * - ``pclk`` registers into the core
     - +2.110
     - --
     - ``u_csr.ack_rdata[4]``
   * - core registers into the bridge
     - +6.333
     - --
     - ``u_apb_bridge.apb_pslverr``

The clock report on the signed database (``make clock-report``)::

    scene  clock registers   gated      mean  earliest    latest    spread spares
    slow   clk        5657   94.1%     1.713     1.614     1.873     0.258     24
    fast   clk        5657   94.1%     0.796     0.738     0.953     0.215     24
    SRAM       slow clock  slow lead   fast clock  fast lead  read lead
    SB0             1.214      0.499        0.535      0.260      0.306
    BG0             1.200      0.513        0.547      0.248      0.425
    BURST0          1.272      0.441        0.567      0.229      0.438
    BURST2          1.295      0.418        0.617      0.178      0.348
    PASS every SRAM clock leads the register mean by 0.4 to 0.8 ns at slow and its own read registers
      by 0.30 ns or more derated, and the registers of each clock spread by 0.40 ns at most

The leads came out 0.1 to 0.2 ns below the tree's aim once the clock wires were routed, as in release 1.0, and inside both bounds. The strip buffers' 256x64 macros have the least derated lead (0.306 ns) and about 1 ns of read margin.

The project's own checks passed on the signed layout and netlist: conformance (0 of 32,059 netlist instances and 0 of 130,622 layout components outside the list), hold buffers 2,439 and 2.71% of the cell area, the floorplan check on the routed DEF with the pins against the 1.0 abstract, scan shift through all 9 chains of the routed netlist (5,727 flops, the overflow flag's among them; every bad case caught), the reset X-check, and the views check with the abstract equal to 1.0's apart from antenna figures (179 of 240 pins have new ones).

.. image:: images/r09_release_2_0.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - first run (placer's pins)
     - second run (1.0 pins, Metal3 0.5)
     - third run (1.0 pins, Metal3 0.45)
   * - setup after the tree, router
     - +0.400
     - +0.323
     - +0.323
   * - global route
     - converged, 137%
     - overflow, 146%
     - converged, 150%
   * - setup, signed database, router
     - +0.385
     - --
     - +0.181
   * - setup at 7.5 ns, sign-off
     - not run
     - --
     - +0.194
   * - hold at fast, sign-off
     - not run
     - --
     - +0.122
   * - pins as in release 1.0
     - 46 of 238
     - 238 of 238
     - 238 of 238

Not checked: the metal density rules (as in every release), and the antenna ratios at the die level of the 179 pins whose antenna figures changed, which the die's own antenna check must cover.
