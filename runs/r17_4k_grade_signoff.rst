R17 The 4K derivative at the 133 MHz grade: make signoff from a clean clone
===========================================================================

``make signoff`` ran on a clean clone of commit 04f0b06 beside the lock, with an empty build folder, and took 74 min (4,466 s). It rebuilt the 2,048-word layout and the 4K layout from the RTL, signed each off on both of its configurations side by side, ran every own check on both signed layouts, held the counted power to each layout's heat-planning figure and ran the release bars on both grades' configurations. All four configurations ended in SIGNOFF PASS with the record compared, and ``signoff/pending`` stays empty. The picture of R16 (``images/r16_4k_grade_routed.png``) shows the 4K layout.

Both layouts repeat the ones already built in main byte for byte: the 2,048-word DEF is the one that main built at 2684e03, which R14 found equal to release 2.1's, and the 4K DEF is R16's closing layout.

Sign-off lines
--------------

::

    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frame_store: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frame_store_4k_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frame_store_4k: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    PASS counted total 23.868 mW within the limit of 25.600 mW
    PASS counted total 24.733 mW within the limit of 26.000 mW

The release bars, with ``--release`` on both grades' configurations:

::

    frame_store_133:    survivor 3 (all): rtl/quad_accum.sv:57: u_quad_accum.group_live[0] stuck at 1
                        survivor 107 (control): rtl/bg_update.sv:219: u_bg_update.writeback_pending is never reset
    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    frame_store_4k_133: survivor 3 (all): rtl/quad_accum.sv:57: u_quad_accum.group_live[0] stuck at 1
                        survivor 15 (all): rtl/sram_512x64.sv:18: '~write' stuck at 1, in the logic of u_bg_update.u_bank0.read
                        survivor 107 (control): rtl/bg_update.sv:219: u_bg_update.writeback_pending is never reset
    SIGNOFF PASS frame_store_4k_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - power (sign-off)
     - counted power
     - mutants (all, control)
   * - ``frame_store_133`` (7.5 ns)
     - +0.558 ns
     - +0.102 ns
     - 16.777 mW
     - 23.868 mW (limit 25.6)
     - 29 of 30, 20 of 20
   * - ``frame_store`` (8.47 ns)
     - +1.528 ns
     - +0.102 ns
     - 14.864 mW
     - --
     - 29 of 30, 20 of 20
   * - ``frame_store_4k_133`` (7.5 ns)
     - +0.442 ns
     - +0.112 ns
     - 17.099 mW
     - 24.733 mW (limit 26.0)
     - 29 of 30, 20 of 20
   * - ``frame_store_4k`` (8.47 ns)
     - +1.412 ns
     - +0.112 ns
     - 15.150 mW
     - --
     - 29 of 30, 20 of 20

The mutant figures count the SRAM pin check's extra bench, as ordinary runs do; four mutants of each draw of 34 were proved equivalent and are not counted. At the release bars, where sign-off counts the design's own bench alone, the 4K grade's configuration gave 28 of 30 (survivors 3 and 15) and 19 of 20 (survivor 107), and mutant 14 was proved equivalent, where R15's release run left it undecided. The 2,048-word grade gave 29 of 30 and 19 of 20 there, as in R15.

The 4K layout at 7.5 ns
-----------------------

Each group's worst path on the signed 4K layout, by ``make path-groups GROUPS_STAGE=7_eco RING=4k`` (the router's timer and extraction, slow corner):

::

    group            setup     hold  worst setup endpoint <- startpoint
    sram_read        0.439    0.438  u_burst_store.u_bank0.read_data[39]$_DFF_PP0_/D <- u_burst_store.u_bank0.u_macro/A_DOUT[39]
    sram_write       3.686    0.233  u_strip_buffer.u_buffer0.u_macro/A_MEN <- u_block_coder.sb_rd_buffer$_DFF_PP0_/Q
    burst_out        3.023    0.479  u_drain.g_entry[1].word[41]$_DFF_P_/D <- u_burst_store.u_bank1.read_data[41]$_DFF_PP0_/Q
    burst_entry      0.692    0.479  u_burst_store.u_bank1.read_data[55]$_DFF_PP0_/RESET_B <- test_mode
    bg_update        0.606    0.399  u_bg_update.g_bank[0].writeback_data[63]$_DFF_P_/D <- u_bg_update.compare_column[0]$_DFF_P_/Q
    alloc            1.339    0.467  u_slot_alloc.u_head_gate.u_cell/GATE <- u_drain.tail[0]$_DFF_PP0_/Q
    ingress_in       1.859    0.500  u_pix_ingress.in_data[2]$_DFF_P_/D <- pix_data[2]
    ingress          1.159    0.383  u_quad_accum.g_point[2].g_column[6].value[11]$_SDFF_PP0_/D <- u_pix_ingress.write_data[18]$_DFF_P_/Q
    coder            0.839    0.372  u_block_coder.column_mask[23]$_DFFE_PP0P_/D <- u_pix_ingress.task_buffer$_DFF_P_/Q
    strip            1.850    0.480  u_strip_buffer.u_buffer0.read_data[4]$_DFF_PP0_/D <- u_strip_buffer.u_buffer0.u_macro/A_DOUT[4]
    drain            0.896    0.387  u_drain.g_entry[1].u_entry_gate.u_cell/GATE <- drn_ready
    drain_out        2.354    0.581  drn_data[1] <- u_drain.g_entry[0].word[1]$_DFF_P_/Q
    apb              1.691    0.355  u_csr.cfg_avg_shift[0]$_DFF_PP0_/RESET_B <- test_mode

Sign-off's own worst setup path at 7.5 ns has +0.442 ns. The burst leads and the late read registers, by the clock report and ``make late-branch RING=4k``:

.. list-table::
   :header-rows: 1

   * - burst macro
     - macro clock, slow (ns)
     - read registers' clock, slow (ns)
     - derated lead (ns, bound 1.05)
     - entry hold at fast (ns)
     - hold buffers on entry paths
   * - BURST0
     - 1.172
     - 2.565
     - 1.194
     - +0.290
     - 0
   * - BURST1
     - 1.172
     - 2.584
     - 1.204
     - +0.223
     - 0
   * - BURST2
     - 1.133
     - 2.624
     - 1.288
     - +0.384
     - 0
   * - BURST3
     - 1.133
     - 2.619
     - 1.279
     - +0.252
     - 0

The other registers of ``clk`` arrive at 1.708 ns on average at slow and spread by 0.250 ns, and the late read registers 0.890 ns behind them. The SRAM clocks lead the register mean by 0.536 to 0.575 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - 2,048-word layout
     - 4K layout
   * - conformance
     - 0 of 30,512 and 0 of 129,958
     - 0 of 30,640 and 0 of 157,728
   * - hold buffers
     - 1,408 (1.57%)
     - 1,728 (1.91%)
   * - clock report, branches across a macro
     - pass, 0 of 7,109
     - pass with the late read bounds, 0 of 7,276
   * - floorplan and pins
     - 24 of 24, pins as in release 1.0's abstract
     - 28 of 28, pins as in release 3.0's abstract
   * - scan shift on the routed netlist
     - 9 chains pass
     - 9 chains pass
   * - reset X-check
     - pass
     - pass
   * - views
     - 20 of 20, abstract equal to release 1.0's
     - 20 of 20, abstract equal to release 3.0's but the antenna figures

Each check also missed on its bad inputs, among them the 4K arrivals with the late branches' delay taken out (``MISS BURST0 leads its read registers by 0.304 ns derated, less than 1.05 ns at slow``).

CI
--

``.ci/run`` with an empty HOME passed on a clean clone of 46b889b in 799 s, while this run was building beside it, and on a clean clone of 8009a5f, which adds this record and the README, in 756 s, with LOCK PASS. It runs the bench on all four configurations, coverage and mutants on both grades' configurations, and places both layouts with their own checks and an early sign-off.

What failed or was not checked
------------------------------

- Nothing failed.
- The density rules, the kit's extra DRC rules beyond sign-off's and the die-level antenna check were not run.
- The serializer-away scene was not estimated. After this run, ``make power-estimates RING=4k`` on main's build of the same layout gave 56.77 mW counted at the typical corner and 72.54 mW at the fast corner for one busy frame in steady state (estimates, in the Frame store integration notes).
- Release 3.0 was not rebuilt from e74fbbf in this run; it rebuilds in a folder of its own.
