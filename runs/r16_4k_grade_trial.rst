R16 The 4K derivative at the 133 MHz grade: trial and closing layout
====================================================================

This run takes the 4K derivative to 7.5 ns on release 3.0's floorplan, pins and outline. It timed 3.0's layout at 7.5 ns by group, placed the frozen RTL at 7.5 ns with the clock plan's latencies and a setup repair, built the trees with the burst read registers on late branches, and routed. The first routed layout met timing but left three clock branches running round BG0, and fixing those on a second placement left the background pair short of its lead bound. The register trees then got a floor on the SRAM lead, and the third layout passed every own check. It is the layout that main builds for ``frame_store_4k_133`` and ``frame_store_4k``. Figures are the router's timer with its own extraction at the slow corner with 5% OCV and 0.25 ns of uncertainty, unless a line names sign-off.

.. image:: images/r16_4k_grade_routed.png
   :width: 600

The picture shows the grade's routed layout with the spare cells in red. Its floorplan, macros and pins are release 3.0's.

Release 3.0's layout at 7.5 ns
------------------------------

The 3.0 layout was rebuilt from main at 2684e03 (it equals R14's) and timed with ``make path-groups GROUPS_STAGE=7_eco RING=4k CLK_PERIOD=7.5``:

::

    group            setup     hold  worst setup endpoint <- startpoint
    sram_read       -0.393    0.428  u_burst_store.u_bank0.read_data[60]$_DFF_PP0_/D <- u_burst_store.u_bank0.u_macro/A_DOUT[60]
    bg_update       -0.045    0.396  u_bg_update.g_bank[1].writeback_data[15]$_DFF_P_/D <- u_bg_update.seeding$_DFF_P_/Q
    coder            0.268    0.373  u_block_coder.column_mask[18]$_DFFE_PP0P_/D <- u_pix_ingress.task_buffer$_DFF_P_/Q
    ingress          0.699    0.395  u_quad_accum.g_point[0].g_column[25].value[11]$_SDFF_PP0_/D <- u_pix_ingress.write_data[16]$_DFF_P_/Q
    apb              0.835    0.387  u_csr.g_counter[0].low[9]$_DFF_PP0_/RESET_B <- test_mode
    alloc            0.988    0.435  u_slot_alloc.write_pointer[11]$_DFF_P_/D <- u_drain.tail[0]$_DFF_PP0_/Q
    drain            1.231    0.400  u_drain.g_entry[3].u_entry_gate.u_cell/GATE <- drn_ready

These are the gaps that the plan named: the burst read 0.39 ns short and the compare-and-update 0.045 ns short. Every other group keeps +0.27 ns or more.

Placement at 7.5 ns
-------------------

Synthesis at 7.5 ns reported the whole netlist 0.02 ns short by its estimate, on the burst read, which ideal clocks cannot close. A placement like 3.0's then gave the compare-and-update -0.129 ns (ideal clocks), short of the plan's +0.15 ns. A setup repair after legalization went by the worst end, the burst read, and left the compare-and-update at -0.006 ns. The placement stage therefore times the design with the clock plan's latencies in place of the trees (the macros 0.6 ns ahead, the burst read registers 0.7 ns behind), which the timing-driven placer also sees, and repairs setup with 0.1 ns of margin. The margin was tried at 0.2, 0.15 and 0.1 ns, each on one placement and before the register tree floor described below. All three put the compare-and-update at +0.60 to +0.69 ns at placement. Routed, 0.2 ns left the register mean at 1.722 ns and 0.15 ns missed the strip buffer's read lead bound (0.264 ns derated), so the flow keeps 0.1 ns, the least margin of the three. The closing layout's placement, by ``make path-groups RING=4k`` (ideal clocks, without the latencies, so the burst read shows its ideal-clock gap):

::

    group            setup     hold  worst setup endpoint <- startpoint
    sram_read       -0.741        -  u_burst_store.u_bank0.read_data[55]$_DFF_PP0_/D <- u_burst_store.u_bank0.u_macro/A_DOUT[55]
    sram_write       3.838        -  u_strip_buffer.u_buffer1.u_macro/A_MEN <- u_block_coder.sb_rd_buffer$_DFF_PP0_/Q
    burst_out        4.147        -  u_drain.g_entry[2].word[41]$_DFF_P_/D <- u_burst_store.u_bank0.read_data[41]$_DFF_PP0_/Q
    burst_entry      1.150        -  u_burst_store.u_bank3.read_data[40]$_DFF_PP0_/RESET_B <- u_core_reset_sync.stage2$_DFF_PN0_/Q
    bg_update        0.651        -  u_bg_update.g_bank[1].writeback_data[63]$_DFF_P_/D <- u_bg_update.compare_column[0]$_DFF_P_/Q
    coder            0.828        -  u_block_coder.column_mask[23]$_DFFE_PP0P_/D <- u_pix_ingress.task_buffer$_DFF_P_/Q
    ingress          1.135        -  u_quad_accum.g_point[2].g_column[14].value[11]$_SDFF_PP0_/D <- u_pix_ingress.write_address[0]$_DFF_P_/Q
    drain            1.513        -  u_drain.entry_full[2]$_DFFE_PP0P_/D <- drn_ready

The compare-and-update has +0.651 ns at placement, over the plan's +0.15 ns. The repair removed 2,278 buffers, inserted 1,237 and resized 3,478 cells. Each burst bank's 64 read registers stand in one run of chain 5, 256 in a row.

Clock trees and the late read branches
--------------------------------------

Each burst wrapper's capture gate took nine buffers in front of its clock pin. At the tree stage (estimated wires) the late read leads were 1.233 to 1.256 ns derated, the registers 0.85 to 0.87 ns behind the mean. On the routed layout, by ``make late-branch RING=4k`` (both corners, extracted):

::

    branch    macro    regs   macro    regs    lead    entry    entry    reset    drain   hold    entry
               slow    slow    fast    fast derated  hold sl  hold fa  hold fa    setup   bufs    paths
    BURST0    1.172   2.565   0.521   1.144   1.194    0.834    0.290    0.397    3.186      0        1
    BURST1    1.172   2.584   0.521   1.151   1.204    0.670    0.223    0.589    3.023      0        1
    BURST2    1.133   2.624   0.519   1.185   1.288    1.084    0.384    0.411    3.035      0        1
    BURST3    1.133   2.619   0.519   1.183   1.279    0.739    0.252    0.640    3.314      0        2

The entry paths are each capture gate's enable and, for BURST3, whose run comes first in the chain, the scan input of the run's first flop. They kept +0.22 to +0.38 ns of hold at fast with no hold buffer, because the read flag and the scan path leave their registers late enough. The plan had expected a few hold buffers there. The paths that the late registers launch into the drain FIFO keep +3.02 ns or more, and the removal checks of their resets +0.40 ns or more at fast. The clock report of the routed layout:

::

    scene  clock registers   gated      mean  earliest    latest    spread spares
    slow   clk        5457   93.9%     1.708     1.591     1.841     0.250     24
    fast   clk        5457   93.9%     0.770     0.726     0.832     0.106     24

    SRAM       slow clock  slow lead   fast clock  fast lead  read lead
    SB0             1.147      0.562        0.503      0.267      0.372
    BG0             1.145      0.563        0.531      0.239      0.440
    BURST0          1.172      0.536        0.521      0.249 1.194 (late)
    BURST2          1.133      0.575        0.519      0.251 1.288 (late)

    scene  clock      late      mean  earliest    latest    spread  behind mean
    slow   clk         256     2.598     2.553     2.664     0.111        0.890
    fast   clk         256     1.166     1.139     1.202     0.063        0.396

    PASS every SRAM clock leads the register mean by 0.4 to 0.8 ns at slow and its own read registers by 0.30 ns or more derated (4 on late read branches by 1.05 ns or more), and the registers of each clock spread by 0.40 ns at most

The same table with the late branches' delay taken out (``tests/cases/clock_late_removed.awk``) gives ``MISS BURST0 leads its read registers by 0.304 ns derated, less than 1.05 ns at slow`` and the same for the other three banks, so the report fails as it must.

Three layouts
-------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup (ns)
     - hold fast (ns)
     - register mean (ns)
     - least SRAM lead (ns)
     - late read leads (ns)
     - clock branches round a macro
   * - first
     - late read branches, clock plan at placement, repair margin 0.1 ns
     - +0.382
     - +0.100
     - 1.539
     - 0.434
     - 1.134 to 1.206
     - 3
   * - second
     - write-back address registers in the background channel
     - +0.343
     - +0.100
     - 1.476
     - 0.306 (miss)
     - 1.167 to 1.238
     - 0
   * - closing
     - register trees delayed to an SRAM lead floor of 0.55 ns
     - +0.439
     - +0.098
     - 1.708
     - 0.536
     - 1.194 to 1.288
     - 0

On the first layout the clock crossing check found three branches running round BG0: ``clknet_leaf_6_clk`` to ``u_bg_update.g_bank[0].u_writeback_gate.u_cell`` and two branches of the gated clock of ``g_bank[1]``. Each write-back gate clocks its bank's 64 data registers, which stand in the background channel, and 9 address registers, which the placer put in the band south of BG0. The repairs drew the gates from the band to their channel tap at the mouth, and the branch from there to the address registers ran round the macro's end. Release 3.0 had the same split and no crossing only because its gates stood a few um east of the macro's end. Fixing the gates in place did not help, since the tree builder then put a buffer for all ten loads in the channel. The address registers now stand with their bank's data registers in the channel (``Write-back bank 0: 9 address registers moved to its data registers at (450.1 1439.0)``).

That second placement grew shallower register trees (mean 1.476 ns routed), and the background pair, which has no delay stage on the west trunk's far end, led the mean by only 0.306 ns: ``MISS BG0 leads the registers by 0.306 ns, outside 0.4 to 0.8 ns at slow``. Across the trial's placements the register mean moved by 0.25 ns, while the north pairs' clock is fixed by their trunk at about 1.1 to 1.3 ns. The register trees are therefore held to a floor: buffers go in front of their root until every pair leads the mean by 0.55 ns at the tree stage. The closing layout took two (``Register tree delay: 2 buffers, register mean 1.862 ns, least SRAM lead 0.575 ns``).

Stage by stage, closing layout
------------------------------

The whole flow from the floorplan to the ECO round took 43 s on four threads (detailed routing on eight).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - what happened
   * - placement (clock plan's latencies)
     - 0.00 (met)
     - --
     - compare-and-update +0.651 ns without the latencies
   * - clock tree
     - +0.478
     - +0.100
     - 1,275 hold buffers; SRAM leads 0.58 to 0.62 ns, late read leads 1.23 to 1.26 ns
   * - global route
     - +0.383
     - +0.100
     - no overflow of the real capacity
   * - detailed route and repair on extracted wires
     - +0.439
     - +0.098
     - 0 router violations
   * - ECO round
     - +0.439
     - +0.098
     - 0 DRC markers, 0 antenna violations

Sign-off of the closing layout
------------------------------

Both configurations were run once each with ``--record`` on the closing layout, which wrote their rows of ``runs/signoff.csv`` (new for ``frame_store_4k_133``, renewed for ``frame_store_4k``, whose layout is new). The record item is then not compared, and every other item passed:

::

    PASS  slack        57 of 57 items passed, 111 s
    PASS  power        4 of 4 items passed, 358 s
    PASS  mutants      2 of 2 items passed, 452 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 3 (all): rtl/quad_accum.sv:57: u_quad_accum.group_live[0] stuck at 1
    PASS  drc          3 of 3 items passed, 1426 s
    SIGNOFF PASS frame_store_4k_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS frame_store_4k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``frame_store_4k_133`` (7.5 ns)
     - ``frame_store_4k`` (8.47 ns)
     - release 3.0 (R15, 8.47 ns)
   * - setup slack
     - +0.442 ns
     - +1.412 ns
     - +0.603 ns
   * - hold slack
     - +0.112 ns
     - +0.112 ns
     - +0.106 ns
   * - power in the workload
     - 17.099 mW
     - 15.150 mW
     - 15.062 mW
   * - cell area
     - 635,559 um2
     - 635,559 um2
     - 642,390 um2

Own checks on the closing layout
--------------------------------

Every own check passed (``make signed-checks RING=4k``): 0 unapproved instances of 30,640 in the netlist and of 157,728 in the DEF, 1,728 hold buffers (1.91% of the cell area), the clock report above with 0 clock branches across a macro among 7,276, the floorplan check 28 of 28 with every pin where release 3.0's abstract has it, the scan shift of all nine chains on the routed netlist, and the reset X-check. The views check passed 20 of 20 items with the abstract equal to release 3.0's from line 2 on, antenna figures apart, and missed on the two bad abstracts.

Port arcs against release 3.0, ``scripts/compare_arcs.py`` on the slow timing views of 3.0's layout (rebuilt from 2684e03) and this one: ``drn_*`` clock to output -0.444 to +0.430 ns (mean +0.041), ``pix_*`` setup -0.236 to -0.001 ns (mean -0.095), ``apb_*`` clock to output -0.095 to +0.647 ns (mean +0.034). The late registers and the root delay together move the register mean from 1.618 to 1.748 ns, and the arcs move much less on average because the paths behind them are new too.

Power
-----

The first whole sign-off run of the closing layout on ``frame_store_4k_133`` (with ``--record``, 33 min at -j 14) measured 17.099 mW in the locked workload at the typical corner, within the grade's 18.1 mW. ``make power-breakdown RING=4k`` split it and counted the SRAM accesses:

::

    sign-off power_mw 17.099, instance sum 17.099, leakage 0.0130
    clock: tree buffers and wires                           3.745   21.9%    1304
    clock: register clock pins                              3.007   17.6%    5783
    sram: eight macros (timer)                              5.501   32.2%       8
    all eight                                                    5.501   4.782  0.719   12.416    13.135
    counted total 24.733 mW, 185.5 pJ a cycle

Release 3.0's 15.062 and 21.821 mW at 8.47 ns scale to about 17.0 and 24.6 mW at 7.5 ns, so the grade costs about 0.1 mW beyond the clock ratio. The specification sets the grade's heat-planning figure at 26.0 mW (24.733 mW with 5%, rounded up to 0.1 mW), and ``make signoff`` holds the counted figure to it.

What failed or was not checked
------------------------------

- The first trial layout's sign-off run was stopped after its timing, power, IR, LVS and gate-level checks had passed, when the crossing check failed. Its DRC and mutant runs did not finish.
- The second attempt (register trees delayed at the root by 0.7 ns) and the third (a read stage in the RTL) were not needed and not built.
- The placement's setup repair margin was tried at 0.2, 0.15 and 0.1 ns on one placement each, and the register tree floor only at 0.55 ns. No second placement of the closing settings was measured.
- The 2,048-word layout was rebuilt with the changed flow and is release 2.1's DEF byte for byte.
