R19 Compact derivative: trial at 62% and the closing flow on four placements
============================================================================

This run takes release 2.1's netlist into the compact outline (specification, The compact derivative) and decides its floorplan and flow. The 2.1 rules at 62% overflowed the east corridor beside BURST1 at the route stage's first global route. Keeping the corridor's stretches beside BURST1 and BURST2 free of cells and giving their Metal2 to the router fixed it, and the layout routed with no violation. Four placements then showed three ways for a clock branch to run round BG0, each fixed at its cause, and the settled flow passed every own bound on all four. Figures are the router's timer with its own extraction at the slow corner with 5% OCV and 0.25 ns of uncertainty, at 7.5 ns, unless a line names sign-off.

.. image:: images/r19_compact_trial.png
   :width: 600

The picture shows the settled flow's placement at the default seed, with the cell density in three shades and the spare cells in red. The hatched strips beside BURST1 and BURST2 are the corridor stretches kept for wires.

Floorplan
---------

``make LAYOUT=compact floorplan`` on release 2.1's netlist, with the compact's targets (62%, aim 1.8, keep-out 15%) and 2.1's margins, escapes and snapping:

::

    Standard cells after scan replacement: 533544 um2, macros: 1086975 um2
    Outline from the netlist: 2418.59 x 1310.54 um
    Outline frozen at 2413.44 x 1307.88 um
    Channel bg (BG1 over BG0): 280 live pins, 120.96 um
    Channel sb (SB1 over SB0): 278 live pins, 117.18 um
    Channel burst_b (BURST3 over BURST2): 280 live pins, 120.96 um
    Channel burst_a (BURST1 over BURST0): 280 live pins, 120.96 um
    Ingress band 368.26 to 790.02 um, drain band 516.42 to 790.02 um
    Keep-out 524.64 x 903.42 um at (944.64 404.46), corridors 134.72 and 134.40 um
    Die 2413.44 x 1307.88 um, core 2393.28 x 1285.20 um
    Keep-out 473970 um2, 15.0% of the die
    Utilization 62.1% over the core less the keep-out, 52.7% over the whole core

The outline is frozen at the one that the formula gives from the netlist that fixed release 2.1's outline (526,230 um2 of cells). Today's 2,048-word netlist, proved equal to 2.1's RTL, has 533,544 um2, which would give 2,418.59 x 1,310.54 um. The first floorplan came out one site and one row larger (2,413.92 x 1,311.66 um), because the frozen width and height, already on the grid, were rounded up once more by a floating-point remainder. The rounding now allows for that. The 2,048-word and 4K floorplans are unchanged byte for byte.

Pins by edge: 67 west (the pixel pins, centred on the ingress band), 66 east (the drain pins at 0.84 um from y 625.80 to 680.40 um, level with the drain band) and 105 south (APB, clocks, resets and test, centred between the columns), each on release 1.0's layer and in its order. The floorplan check met 29 of 29 items on the placement, and it missed on the compact layout held to release 2.1's settings:

::

    MISS outline                  2413.44 x 1307.88 um, 1.845:1 east-west (1.60 +- 0.05)
    MISS frozen outline           2413.44 x 1307.88 um, 3156490 um2, against the frozen 2457.12 x 1500.66 um
    MISS utilization              64.6% of the core less the keep-out (53 +- 3), 54.8% of the whole core; cells 598483 um2, macros 1086975 um2

The utilization of the placed design, with the repairs, the tie cells and the spares, is 64.6% against 62 +- 3, so it has 0.4 points in hand.

First attempt: release 2.1's rules at 62%
-----------------------------------------

The placement's own congestion estimate put 3% of the die over what detailed routing can fill, up to 163% at (1598.4, 432.0) um, which is the east corridor beside BURST1. The tree stage met its bounds (setup +0.695 ns, hold +0.100 ns at fast), and the route stage's first global route, with the flow's reserves, stopped the stage:

::

    Metal2          128531         52858           41.12%             0 / 12 / 6987
    Metal3          243817         96282           39.49%             9 /  0 / 641
    Metal4          369471         86351           23.37%             0 /  4 / 2238
    Metal5          607059        111246           18.33%             3 /  0 / 198
    Total          1348878        346737           25.71%            12 / 16 / 10064
    1% of the die asks for more than detailed routing can fill, up to 142% near (1598.4, 475.2) um,
    with 404 gcell edges short of free tracks

Release 2.1's first global route exceeds the reserves too (4,628 tracks on 1,793 edges), but every such edge still has free tracks. Here 404 had none.

The cause is the keep-out's foot. In release 2.1 it stands at 525 um, above the drain band's foot (BURST1's top at 516 um), so nets between channel A or the south band and the drain band turn north anywhere across the 794 um of the south band. In the compact it stands at 404 um, and between 404 and 516 um the only way north past BURST1 is the east corridor's 134 um and the 15 um east escape. Counting the nets whose pins all lie east of the keep-out and on both sides of y = 460 um gave 593 on the first placement: 275 between channel A and the drain band (burst read data into the drain FIFO, write data from the even and odd registers), 286 between the south band and the drain band (the packer's store data and addresses) and the rest to corridor cells. The corridor itself held 52,295 um2 of cells at 47% (2.1: 26%), whose pins took its Metal2.

Two ideas did not serve and were undone:

- A density limit of 20% on both corridors. The placer took the partial blockage as a full one, emptied the corridors, and the bands filled to 55 to 61%. The estimate's tightest gcell rose to 181% at the same place and the placement's worst slack fell from -0.07 to -0.64 ns.
- The burst write registers moved from the drain band's west end to channel A's west mouth in the south band, to keep the packer's store data and the south pair's ``A_DIN`` south of the keep-out's foot. The crossing count at y = 460 um rose to 823, since the burst store's address and enable logic stayed in the drain band, and the first global route had 7,918 edges short of free tracks, up to 450%.

Second attempt: corridor stretches kept for wires
-------------------------------------------------

The east corridor's stretches beside BURST1 (404.46 to 516.42 um) and BURST2 (790.02 to 981.36 um) take no cells (``corridor_clear_beside`` in the compact's settings), and the route stage gives their Metal2 the 0.15 reserve of the layers above, since no pin needs it there. The first global route of the same flow then exceeded the reserves by 10,718 tracks on 4,076 edges with free tracks on every edge, as release 2.1's does. Detailed routing ended with no violation and the ECO round with +0.625 ns of setup and +0.099 ns of hold at fast.

The settled flow's placement and routes at the default seed (``make LAYOUT=compact band-density congestion``):

.. list-table::
   :header-rows: 1

   * - region
     - rows (um2)
     - cells at placement (um2)
     - density
     - 2.1 at placement
   * - ingress band
     - 320,256
     - 164,064
     - 51%
     - 41%
   * - south band
     - 307,207
     - 160,419
     - 52%
     - 35%
   * - drain band
     - 204,608
     - 95,671
     - 47%
     - 34%
   * - west corridor
     - 113,400
     - 54,617
     - 48%
     - 17%
   * - east corridor (open rows)
     - 71,668
     - 29,898
     - 42%
     - 26%
   * - channels, escapes and the rest
     - 331,139
     - 93,814
     - 28%
     - 26%
   * - all
     - 1,348,278
     - 598,483
     - 44%
     - 33%

The quadrant accumulators keep 108,290 um2 in the ingress band; the west corridor takes 17,338 um2 of the control registers' logic and 9,449 um2 of the background update. The packer (90,471 um2) fills most of the south band.

::

    route stage, first global route      placement estimate
    layer    resource  demand  overflow  resource  demand  overflow
    Metal2     127421   53283      7041    395238   61777       373
    Metal3     243817  100294      1233    504996  112671       146
    Metal4     369471   89895      2171    450813   88899       482
    Metal5     607059  113717       384    746959  128936         0
    total     1347768  357189     10829   2098006  392283      1001

    densest Vertical (1591.2 403.2)-(1598.4 410.4) um: usage 18 of 8 (the corridor at the keep-out's foot)
    densest Vertical (1591.2 511.2)-(1598.4 518.4) um: usage 18 of 8 (the corridor at BURST1's top)
    densest Vertical (1504.8 403.2)-(1512.0 410.4) um: usage 28 of 13
    squares of 100 um with most tracks over the reserves: (1500 400) 2000, (1500 300) 879, (1400 400) 737

The overflow is against the reserves, and every edge of this route has free tracks. After the repairs on global routes, the incremental route leaves some edges with more wires than free tracks at the east escape beside BURST1 (663 edges, up to 200% at (2361.6, 374.4) um on this placement), which detailed routing resolved on all four placements below.

Each group's worst path at placement, ideal clocks, against release 2.1's placement built by the same flow (``make path-groups GROUPS_STAGE=3_place``):

.. list-table::
   :header-rows: 1

   * - group
     - compact
     - 2.1
     - compact, routed (ECO round)
     - 2.1, routed (R12)
   * - SRAM read
     - -0.072
     - -0.065
     - +0.654
     - +0.530
   * - background update
     - -0.417
     - -0.009
     - +0.725
     - +0.850
   * - coder
     - +0.458
     - +0.378
     - +0.949
     - +0.899
   * - ingress
     - +0.832
     - +1.088
     - +1.338
     -
   * - allocator
     - +1.131
     - +1.350
     - +1.418
     -
   * - drain
     - +2.124
     - +1.371
     - +1.512
     -
   * - strip buffer read
     - +1.184
     - +0.877
     - +1.678
     -
   * - APB
     - +1.333
     - +1.421
     - +1.466
     -

At placement the clocks are ideal, so the SRAM read and the compare-and-update read short of the SRAM lead and the tree's skew, which the tree stage gives back. The compare-and-update is 0.41 ns worse than on 2.1's placement, on ``u_bg_update.sig_map0[25]`` from the compare column register. That path was not traced further, since routed the group has +0.725 ns.

Placements
----------

Each trial layout was built in a build folder of its own with ``make LAYOUT=compact BUILD=build/NAME PLACE_SEED=N eco hold-area clock-report``. A first set of checks was lost: the checks ran without the seed, which rewrote the seed stamp and rebuilt those folders at the default seed, so every later check names the seed too.

With the second attempt's settings, three of the four placements had a clock branch round BG0, each of a different kind:

- Seed 4: ``clknet_leaf_4_clk`` from a leaf south of BG0 to ``u_quad_accum.u_mean_gate``. The mean gate's 96 registers stand in the background channel beside the compare, and the gate, placed south of BG0, was drawn into the channel's mouth in the tree stage after the taps were chosen, keeping its leaf in the band. The gate now stands just inside the channel's mouth from placement on (``mean_gate_in_channel``), like the write-back gates.
- Seed 3: the finish gate's net ``_00652_``, whose tree ran from the background channel to a buffer south of BG0. The placer put the finish gate beside its registers in the ingress band, and the tree stage moved it 300 um into the channel. Clock gates now keep their places once the channel taps are chosen (``clock_gates_stay``).
- Seed 2: ``clknet_leaf_0_clk``, a leaf buffer that the tree builder stood in the background channel and that fed both the channel's tap and a leaf south of BG0. A tree buffer in a channel that feeds a load beyond the channel's macros now moves out to the channel's mouth (on seed 2 one buffer moved).

A first form of the second rule moved any gate in a channel with registers outside it to the corridor. It changed the 2,048-word and 4K trees (their write-back gates have a few registers just beyond the mouth) and left a leaf south of BG0 clocking a write-back gate in the corridor on seed 3. It was replaced. Every rule is a setting of the compact layout, and the 2,048-word and 4K tree stages are byte for byte those of releases 2.1 and 3.1.

With the settled flow, all four placements pass every own bound:

.. list-table::
   :header-rows: 1

   * - settled flow
     - seed 1 (default)
     - seed 2
     - seed 3
     - seed 4
   * - setup, ECO round, layout mode with scan paths (ns)
     - +0.654
     - +0.648
     - +0.612
     - +0.462
   * - hold at fast, ECO round (ns)
     - +0.105
     - +0.105
     - +0.102
     - +0.109
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - register mean at slow, spread (ns)
     - 1.692, 0.166
     - 1.774, 0.193
     - 1.715, 0.142
     - 1.689, 0.278
   * - SRAM leads over the mean at slow, least to most (ns)
     - 0.655 to 0.729
     - 0.682 to 0.750
     - 0.618 to 0.657
     - 0.589 to 0.670
   * - least read lead, derated (ns)
     - 0.498 (BG1)
     - 0.489 (BURST3)
     - 0.466 (BURST3)
     - 0.418 (BURST0)
   * - clock branches round a macro
     - 0
     - 0
     - 0
     - 0
   * - hold buffers (share of cell area)
     - 1,763 (1.94%)
     - 1,465 (1.62%)
     - 1,932 (2.10%)
     - 2,432 (2.59%)
   * - edges short of free tracks after the repairs
     - 663
     - 0
     - 0
     - 2,042

The bounds are 0.4 to 0.8 ns for the SRAM leads, 0.30 ns derated for the read leads, 0.40 ns for the spread and 8% for the hold buffers. The setup figure includes the paths from ``scan_en`` and ``test_mode``, which the layout's constraints leave free and sign-off's functional mode holds constant. On an earlier form of the flow, seed 2 read -0.586 ns there, on ``scan_en`` into ``u_burst_store.u_bank0.read_data[56]/SCE`` after the ECO round rerouted that branch; the functional groups met. Seed 4 has the least margin: its register spread is 0.278 ns and its repairs left 2,042 edges short of free tracks at the east escape beside BURST1, which detailed routing still closed.

First sign-off and the record
-----------------------------

The default seed's layout was signed off on both configurations with ``--record``, which wrote their rows into ``runs/signoff.csv``: both configurations are new, so there was nothing to compare with, and later runs of this layout are held to these rows. Each run took about 27 min at ``-j 7``, side by side:

::

    SIGNOFF PASS frame_store_compact_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... die_area_um2=3.1565e+06 core_area_um2=3.0758e+06 cell_area_um2=6.4949e+05 wire_length_um=2.6124e+06
             power_mw=17.163 period_ns=7.5 setup_slack_ns=0.65248 hold_slack_ns=0.10437 ...
    SIGNOFF PASS frame_store_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=15.207 period_ns=8.47 setup_slack_ns=1.6225 hold_slack_ns=0.10437 ...

Against release 2.1's layout the wires are 3.2% shorter (2.612 against 2.700 m) and the cell area 2.3% larger (649,486 against 635,129 um2), and sign-off's power in the workload is 0.386 mW higher (17.163 against 16.777 mW at 7.5 ns), within the grade's 18.1 mW. R20 breaks the power down.

What was not run
----------------

- The counted power and its breakdown were not made in this run (R20).
- No placement other than the default seed was signed off, and no view or scan shift was made of seeds 2 to 4.
- The attempt with a density limit on the corridors was judged at placement and not routed.
