R18 Release 3.1: the 4K derivative at the grade, tried on four placements and released
======================================================================================

This run takes the 4K layout closed at 7.5 ns in R16 and R17 to release 3.1. The layout was rebuilt at three more placer seeds before the release. Two of the three missed own bounds with R17's settings, so the clock tree and routing stages were changed at the causes, and the changed flow then built four layouts that pass every own bound. The release signs the layout of the default seed. The run also estimates the serializer-away scene, runs the kit's extra DRC rules on both layouts and shortens the README. Figures are the router's timer with its own extraction at the slow corner with 5% OCV and 0.25 ns of uncertainty, unless a line names sign-off.

.. image:: images/r18_release_3_1.png
   :width: 600

The picture shows the released layout with the spare cells in red. Its floorplan, macros and pins are release 3.0's.

Placements
----------

Each trial layout was built in a build folder of its own with ``make RING=4k BUILD=build/NAME PLACE_SEED=N eco``, which changes only the seed of the placer's two global placements (the Tools page gives the mechanism). Each was then read with ``make clock-report``, ``make path-groups`` at the placement and at the ECO round, ``make late-branch`` and ``make hold-area``.

With R17's settings, seed 2 missed the strip buffer's read lead bound (``MISS SB1 leads its read registers by 0.291 ns derated, less than 0.30 ns at slow``) and seed 3 missed it on both strip buffer macros (0.254 and 0.260 ns). Seed 3 also had a clock branch round BG0 (``MISS clock net clknet_leaf_6_clk from clkbuf_leaf_6_clk to u_bg_update.g_bank\[1\].u_writeback_gate.u_cell CLK goes round u_bg_update.u_bank0.u_macro``). Every timing group met on all three.

.. list-table::
   :header-rows: 1

   * - R17's settings
     - seed 1 (R17)
     - seed 2
     - seed 3
   * - setup at 7.5 ns, ECO round (ns)
     - +0.439
     - +0.420
     - +0.372
   * - compare-and-update, placed and routed (ns)
     - +0.651, +0.606
     - +0.631, +0.729
     - +0.715, +0.735
   * - register mean and spread, slow (ns)
     - 1.708, 0.250
     - 1.663, 0.206
     - 1.657, 0.170
   * - SRAM leads over the register mean, slow (ns)
     - 0.536 to 0.575
     - 0.455 to 0.485
     - 0.417 to 0.535
   * - strip buffer read lead, derated (ns, bound 0.30)
     - 0.372
     - 0.291 (miss)
     - 0.254 (miss)
   * - late read leads, derated (ns, bound 1.05)
     - 1.194 to 1.288
     - 1.171 to 1.203
     - 1.125 to 1.188
   * - hold buffers
     - 1,728 (1.91%)
     - 1,873 (2.06%)
     - 1,634 (1.81%)
   * - clock branches round a macro
     - 0
     - 0
     - 1 (miss)

Causes and fixes
~~~~~~~~~~~~~~~~

The SRAM leads are set at the tree stage on wires estimated from the placement. Routed, the register trees came 0.15 to 0.20 ns earlier than estimated, and the SRAM trunks only 0.05 to 0.10 ns, so every lead shrank in routing. The strip buffer pair lost most, 0.07 to 0.17 ns of its read lead against 0 to 0.07 ns for the background pair, because its branch delay is five or six buffer stages, whose delay does not change with the wires. At the tree stage its read lead was 0.42 to 0.47 ns on every seed. Two changes in the clock tree stage follow from this:

- The branch delay stops before a buffer that would leave a pair's lead over its own read registers under 0.47 ns at the tree stage (``sram_read_lead_floor``), where those registers are not on a late branch. The bound is 0.30 ns, and 0.17 ns was the largest loss seen.
- The aim of the branch delay and the floor of the register tree delay rose from 0.6 and 0.55 ns to 0.7 and 0.65 ns (``sram_lead_aim``, ``sram_lead_floor``). A first try with the read lead floor alone passed every bound, but seed 3 then kept only 0.013 ns over the 0.4 ns bound on the burst pairs, which had lost 0.14 ns in routing.

The new settings on seed 1 then failed the route stage's go or no-go at -0.317 ns on global routes. The setup repair had left +0.417 ns, but the three slew rounds after it rerouted the reset branch from ``test_mode`` to BURST2's late read registers along two wires that went round a macro (0.68 and 0.75 ns each), and no setup repair followed them. The route stage now repairs setup again after the slew rounds when the worst slack is under its 0.05 ns margin (``Before the last setup repair: setup WNS -0.311 ns`` and then ``Repaired on global routes: setup WNS 0.417 ns``). On the other seeds the extra repair does not run.

The branch round BG0 came from the write-back gates of the background pair. The placer left them south of BG0, since their enables come from there, and the channel taps of the tree stage therefore left them on the free tree. The tree stage's repairs then drew both gates to the channel's mouth, next to the only load they had left, the gated tap, while the leaf that clocked them stayed south of BG0 on seed 3. The placement now puts both gates just inside the channel's mouth (``Write-back gates moved into the background channel at (789.9 1435.7)``), so the channel tap takes their clock pins and their branch stays in the channel.

Four placements with the new settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed flow built four layouts. Seed 1 is the released one, and ``make signoff`` builds it (DEF MD5 ``f2a7c3dd...``). The 2,048-word layout, whose settings leave the new floors empty and whose write-back gates stay where the placer puts them, is still release 2.1's byte for byte (DEF MD5 ``31335fa5...``).

.. list-table::
   :header-rows: 1

   * - new settings
     - seed 1 (released)
     - seed 2
     - seed 3
     - seed 4
     - spread
   * - setup at 7.5 ns, ECO round (ns)
     - +0.367
     - +0.334
     - +0.432
     - +0.371
     - 0.098
   * - hold at fast, ECO round (ns)
     - +0.096
     - +0.104
     - +0.094
     - +0.094
     - 0.010
   * - compare-and-update, placed (ns)
     - +0.675
     - +0.699
     - +0.667
     - +0.691
     - 0.032
   * - compare-and-update, routed (ns)
     - +0.610
     - +0.382
     - +0.807
     - +0.677
     - 0.425
   * - register mean, slow (ns)
     - 1.726
     - 1.722
     - 1.736
     - 1.805
     - 0.083
   * - register spread, slow (ns, bound 0.40)
     - 0.163
     - 0.177
     - 0.198
     - 0.197
     - 0.035
   * - SB, BG and BURST pair leads over the register mean, slow (ns, bound 0.4 to 0.8)
     - 0.534, 0.641, 0.507 and 0.529
     - 0.540, 0.647, 0.604 and 0.649
     - 0.561, 0.664, 0.544 and 0.565
     - 0.566, 0.673, 0.627 and 0.664
     - least 0.507, most 0.673
   * - strip buffer and background read leads, derated (ns, bound 0.30)
     - 0.367, 0.514
     - 0.372, 0.520
     - 0.444, 0.561
     - 0.406, 0.550
     - least 0.367
   * - late read leads BURST0 to BURST3, derated (ns, bound 1.05)
     - 1.122, 1.126, 1.149, 1.140
     - 1.103, 1.094, 1.170, 1.169
     - 1.184, 1.187, 1.194, 1.193
     - 1.124, 1.136, 1.173, 1.175
     - least 1.094
   * - late registers behind the mean, slow (ns)
     - 0.807
     - 0.688
     - 0.826
     - 0.694
     - 0.138
   * - entry paths' hold at fast, hold buffers on them
     - +0.249 to +0.447, 0
     - +0.312 to +0.507, 0
     - +0.312 to +0.474, 0
     - +0.219 to +0.617, 4
     - least +0.219
   * - hold buffers, share of the cell area (bound 8%)
     - 1,182 (1.32%)
     - 1,216 (1.34%)
     - 1,172 (1.31%)
     - 1,273 (1.41%)
     - 101
   * - clock report, clock branches round a macro
     - PASS, 0
     - PASS, 0
     - PASS, 0
     - PASS, 0
     -

Every own bound held on the four placements. The settings no longer rest on one placement's luck, but two margins stay thin: the late read lead of BURST1 on seed 2 keeps 0.044 ns over its bound, since the late branches also lose 0.08 to 0.13 ns in routing from the 1.20 ns aim, and the compare-and-update ranges from +0.38 to +0.81 ns routed. The worst path of every group on the released layout at 7.5 ns:

::

    group            setup     hold  worst setup endpoint <- startpoint
    sram_read        0.367    0.475  u_burst_store.u_bank0.read_data[58]$_DFF_PP0_/D <- u_burst_store.u_bank0.u_macro/A_DOUT[58]
    sram_write       3.561    0.272  u_strip_buffer.u_buffer0.u_macro/A_MEN <- u_block_coder.sb_rd_buffer$_DFF_PP0_/Q
    burst_out        2.874    0.514  u_drain.g_entry[0].word[43]$_DFF_P_/D <- u_burst_store.u_bank0.read_data[43]$_DFF_PP0_/Q
    burst_entry      1.018    0.514  u_burst_store.u_bank2.read_data[11]$_DFF_PP0_/RESET_B <- test_mode
    bg_update        0.610    0.392  u_bg_update.g_bank[1].writeback_data[15]$_DFF_P_/D <- u_bg_update.seeding$_DFF_P_/Q
    alloc            0.969    0.454  u_slot_alloc.head[10]$_DFF_PP0_/D <- u_drain.tail[0]$_DFF_PP0_/Q
    ingress_in       1.882    0.474  u_pix_ingress.in_data[26]$_DFF_P_/D <- pix_data[26]
    ingress          0.518    0.389  u_pix_ingress.in_frame_start$_DFF_PP0_/RESET_B <- test_mode
    coder            1.081    0.370  u_block_coder.column_mask[21]$_DFFE_PP0P_/D <- u_block_coder.sb_rd_buffer$_DFF_PP0_/Q
    strip            0.593    0.478  u_strip_buffer.data_select$_DFF_PP0_/RESET_B <- test_mode
    drain            0.934    0.412  u_drain.entry_full[1]$_DFFE_PP0P_/RESET_B <- test_mode
    drain_ready      1.112    0.742  u_drain.g_entry[1].u_entry_gate.u_cell/GATE <- drn_ready
    drain_out        2.382    0.521  drn_data[1] <- u_drain.g_entry[0].word[1]$_DFF_P_/Q
    crossing_in      2.233        -  u_csr.ack_rdata[3]$_DFF_P_/D <- u_apb_bridge.req_address[5]$_DFF_P_/Q
    crossing_out     6.518        -  u_apb_bridge.apb_prdata[25]$_DFF_PP0_/D <- u_csr.ack_rdata[25]$_DFF_P_/Q
    apb              0.627    0.350  u_csr.cfg_thresh3[3]$_DFF_PP0_/RESET_B <- test_mode

The four groups whose worst path starts at ``test_mode`` (``ingress``, ``strip``, ``drain``, ``apb``) are recovery checks through the reset bypass, which the layout mode times at the core period and sign-off times in the scan modes. The burst read keeps +0.367 ns with its late branches.

Serializer-away scene
---------------------

The scene is written from the ring ceiling of the specification (The 4K derivative, Ring ceiling) by ``model/gen_busy_scene.py --serializer-away``: after the seeding frame, five busy frames at residual width 2 (records of 2,992 words), with the serializer leaving at each commit for 2,944 cycles. Width 3 (3,984 words) does not fit with any absence of 2,048 cycles or more. The model's ring estimate allows 3,200 cycles at width 2, and the scene keeps one strip (256 cycles) less, since the bench committed every record at 3,136 cycles and dropped every other at 3,168 cycles:

::

    3136 6 frame starts, 6 committed, 0 overflowed, 0 malformed, slots 4960 SERIALIZER_AWAY absences 6 cycles 3136
    3168 6 frame starts, 4 committed, 2 overflowed, 0 malformed, slots 3704 SERIALIZER_AWAY absences 4 cycles 3168

``make power-estimates RING=4k`` ran the scene and the same scene one busy frame shorter, in the bench and on the signed netlist, with ``tb/serializer_away_scene.sv`` holding ``drn_ready`` low. ``scripts/check_scene_run.py`` held each run to its scene (``PASS ... the serializer left 6 times for 2944 cycles``, ``6 frames committed, none dropped, 4960 slots``) and failed on the run's log with the absence count changed (``FAIL ... the serializer left 16 times for 2944 cycles; the scene has 6 absences of 2944 cycles``). The estimates ran on the sign-off folder of the record run of ``frame_store_4k_133``, whose layout the release run rebuilt byte for byte:

::

    scene             corner            cycles  sign-off  counted total  pJ a cycle
    steady_frame      typ_1p20V_25C       8192    40.876         56.451       423.4
    steady_frame      fast_1p32V_m40C     8192    52.126         72.140       541.1
    away_steady_frame typ_1p20V_25C       8192    39.409         52.882       396.6
    away_steady_frame fast_1p32V_m40C     8192    50.159         67.494       506.2
    PASS workload_netlist at typ_1p20V_25C reads 16.893 mW, sign-off reports 16.904 mW, 0.07% apart

The busy scene stays the busiest, with 72.1 mW counted at the fast corner against 67.5 mW with the serializer away, which moves 25% fewer words a frame. The die should plan heat and its supply grid with 72.1 mW where such scenes can last. These are frame averages. The window of a frame in which the serializer-away scene drains and appends at once was not estimated on its own.

The static IR drop that the busiest scene implies was estimated from sign-off's IR run of the workload (0.421 mV, 0.035% on the worst rail at 16.904 mW and 1.2 V): scaled by the supply current, 72.1 mW at 1.32 V gives about 1.6 mV, 0.12% of the supply. The scaling takes the scene's current to spread over the grid as the workload's does, and the counted SRAM current, which enters at the macros, can make the drop near a burst macro higher than that.

The kit's extra DRC rules
-------------------------

``make extra-rules`` runs the grade's configuration of a layout with ``extra_rules = true`` under ``[decks]`` (``signoff/frame_store_133_extra_rules.toml``, ``signoff/frame_store_4k_133_extra_rules.toml``), with ``--only drc`` and an output folder of its own. Both ran beside the other runs.

.. list-table::
   :header-rows: 1

   * - layout
     - rules
     - markers
     - time
   * - 2,048-word (release 2.1's, DEF MD5 ``31335fa5...``)
     - 862
     - 0
     - 1,267 s
   * - 4K, R17's layout
     - 862
     - 0
     - 1,365 s
   * - 4K, released layout (DEF MD5 ``f2a7c3dd...``)
     - 862
     - 0
     - 1,655 s

::

    PASS  drc          3 of 3 items passed, 1655 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL frame_store_4k_133_extra_rules (not signed off): 1 passed; not run: ...

No marker was found on either layout, so nothing is listed against release 2.1 and nothing changed in the flow. The density rules still were not run, since fill is the die's.

README
------

The README went from 21,570 to 7,761 characters. It says what the block is and what main builds, gives the release table and one figures table for main's two layouts (releases 2.1 and 3.1), and tells how to build and test. The closed and open items of each release moved into its release note, where they were not there already.

Mutant margin at the release bar
--------------------------------

Sign-off counts the SRAM pin check, an extra bench, only in ordinary runs. At the release bars of ``frame_store_4k_133`` in the release run:

::

    PASS  mutants      2 of 2 items passed, 1278 s
            survivor 3 (all): rtl/quad_accum.sv:57: u_quad_accum.group_live[0] stuck at 1
            survivor 15 (all): rtl/sram_512x64.sv:18: '~write' stuck at 1, in the logic of u_bg_update.u_bank0.read
            survivor 107 (control): rtl/bg_update.sv:219: u_bg_update.writeback_pending is never reset
    93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutant 3 changes power only and is caught by the power assertion in the simulator, and 15 and 107 by the SRAM pin check, which caught both in the ordinary run (29 of 30 and 20 of 20). The margin is two mutants of the whole design: 26 of 30 still meets the bar with nothing to spare. A proof left undecided counts its mutant as a survivor, so two undecided proofs of the four would leave 28 of 32, met with nothing to spare, and a third would miss. Release note 3.1 lists each survivor. The 2,048-word layout's release bars gave 29 of 30 and 19 of 20, with survivors 3 and 107.

Release run
-----------

``make signoff`` ran on a clean clone of commit 9e2d64b beside the lock, with an empty build folder, and took 81 min (4,860 s). It rebuilt both layouts from the RTL, signed each off on both of its configurations, ran every own check on both signed layouts, held the counted power to 25.6 and 26.0 mW and ran the release bars on both grades' configurations. The 2,048-word DEF is release 2.1's (``31335fa5...``), and the 4K DEF equals the record run's and seed 1's (``f2a7c3dd...``).

::

    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frame_store: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS counted total 23.868 mW within the limit of 25.600 mW
    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults   (release bars)
    figures: ... power_mw=16.904 period_ns=7.5 setup_slack_ns=0.38425 hold_slack_ns=0.11205 ...
    SIGNOFF PASS frame_store_4k_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=14.978 period_ns=8.47 setup_slack_ns=1.3542 hold_slack_ns=0.11205 ...
    SIGNOFF PASS frame_store_4k: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS counted total 24.538 mW within the limit of 26.000 mW
    SIGNOFF PASS frame_store_4k_133: 30 passed; not applicable: frozen, rebuilt, levels, faults   (release bars)

The own checks on the 4K layout: ``0 of 30758 instances outside the approved list`` in the netlist and ``0 of 157874`` in the DEF, ``hold buffers 1182, area 8927 um2, 1.32% of the cell area (limit 8%)``, the clock report's PASS with 0 of 7,155 clock branches round a macro, the floorplan check on the routed layout, the scan shift and the reset X-check, each also failing on its bad inputs. The views check met 20 of 20 items.

The record of ``frame_store_4k_133`` and ``frame_store_4k`` was renewed before the release run (commit 9e2d64b), because the layout changed with the settings above: setup at 7.5 ns went from +0.442 to +0.384 ns, power from 17.099 to 16.904 mW and the cell area from 635,559 to 634,951 um2. The 2,048-word rows stand. The release run compared every configuration against the record.

.. list-table::
   :header-rows: 1

   * - figure
     - R17 layout
     - release 3.1
   * - setup at 7.5 ns and 8.47 ns (sign-off)
     - +0.442, +1.412 ns
     - +0.384, +1.354 ns
   * - hold (sign-off)
     - +0.112 ns
     - +0.112 ns
   * - power at 7.5 ns, sign-off and counted
     - 17.099, 24.733 mW
     - 16.904, 24.538 mW
   * - static IR drop, worst rail
     - 0.067%
     - 0.035%
   * - hold buffers
     - 1,728 (1.91%)
     - 1,182 (1.32%)
   * - register mean, spread; late registers behind the mean (slow)
     - 1.708, 0.250; 0.890 ns
     - 1.726, 0.163; 0.807 ns
   * - SRAM leads; derated read leads; late read leads
     - 0.536 to 0.575; 0.372 to 0.440; 1.194 to 1.288 ns
     - 0.507 to 0.641; 0.367 to 0.514; 1.122 to 1.149 ns

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 9e2d64b in 807 s and on one of 13b0a60, which adds the documents of this record, in 906 s, each with ``LOCK PASS``.

Not run or left open
--------------------

- The placements were compared by the router's timer with its own extraction. Sign-off ran on the released layout alone.
- The late read lead keeps 0.044 ns over its bound on one of the four placements, and the compare-and-update moves by 0.43 ns between them.
- The power of the window in which the serializer-away scene drains and appends at once was not estimated, and the IR figure for the busy scene is a scaled estimate.
- The density rules and the die-level antenna check were not run.
- Release 3.0 was not signed off again. A clone of e74fbbf in a folder of its own passed ``signoff run signoff/frame_store_4k.toml --only design,bench`` (``PASS design 14 of 14``, ``PASS bench 16 of 16``, lock not run), and ``make views RING=4k`` in the same clone rebuilt its layout and views for the arc comparison.
