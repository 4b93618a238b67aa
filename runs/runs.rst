Runs
====

One row for each layout. Slacks are at the slow corner for setup and the worse corner for hold, in ns; area is the standard-cell area in um2 without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - R01
     - 5a968e2
     - synthesis
     - +0.03 (estimate)
     - 0
     - --
     - --
     - --
     - 443,116
     - First synthesis and the choice of BG_POINTS
   * - R02
     - 5a968e2
     - global placement
     - +0.45
     - 0
     - --
     - 0
     - --
     - 574,088
     - First placement on the designed floorplan
   * - R03
     - 6a3be47 (06:44 netlist)
     - GDS, layout sign-off groups
     - +0.878
     - 0
     - +0.111
     - 0
     - 0
     - 621,441
     - First clock tree, route and layout sign-off checks
   * - R04a
     - 7e80530
     - whole sign-off run
     - +0.499
     - 0
     - +0.123
     - 0
     - 0
     - 626,765
     - Whole sign-off run and RTL freeze
   * - R04b
     - 67e902b (RTL f73730c)
     - whole sign-off run, SIGNOFF PASS
     - +0.209
     - 0
     - +0.116
     - 0
     - 0
     - 630,573
     - Whole sign-off run and RTL freeze
   * - R04c
     - b4021ba, clean clone
     - make signoff, SIGNOFF PASS
     - +0.209
     - 0
     - +0.116
     - 0
     - 0
     - 630,573
     - Whole sign-off run and RTL freeze
   * - R05a
     - 985eb70
     - bench, coverage and mutants only
     - --
     - --
     - --
     - --
     - --
     - --
     - Bench closure: workload figure, point counts and mutant survivors
   * - R05b
     - b8467d4
     - make signoff, SIGNOFF PASS
     - +1.232
     - 0
     - +0.097
     - 0
     - 0
     - 636,374
     - Closure sign-off: spare cells, clock tree and the locked outline
   * - R06
     - 6132936, clean clone
     - make signoff and the release bars, SIGNOFF PASS
     - +1.232
     - 0
     - +0.097
     - 0
     - 0
     - 636,374
     - Release 1.0 from a clean clone
   * - R07
     - ec906b5, clean clone
     - metal-only ECO on R06's layout, make signoff on 1.0 and 1.1 and the release bars on 1.1, SIGNOFF PASS
     - +1.232
     - 0
     - +0.097
     - 0
     - 0
     - 636,374
     - Release 1.1: metal-only ECO with spare cells
   * - R08
     - 2ba2866, ca7a0f5
     - 1.1 layout timed at 7.5 ns; folded RTL to placement at 7.5 ns
     - +0.262 (1.1 at 7.5 ns); -0.61 placed, -0.24 after the drain fix
     - 0 (1.1); -25.3 placed
     - +0.097 (1.1)
     - --
     - --
     - 636,374 (1.1)
     - Release 2.0 trial: the 1.1 layout and the folded RTL at 7.5 ns
   * - R09
     - ca7a0f5, d516486, 698a661
     - three layouts at 7.5 ns to GDS; the third signed off on both configurations, SIGNOFF PASS
     - +0.194 at 7.5 ns, +1.164 at 8.47 ns
     - 0
     - +0.122
     - 0 (the second run overflowed at global route)
     - 0
     - 641,911
     - Release 2.0: the layout at 7.5 ns
   * - R10
     - d0ecd4d, clean clone
     - make signoff on both configurations and the release bars, SIGNOFF PASS
     - +0.194 at 7.5 ns, +1.164 at 8.47 ns
     - 0
     - +0.122
     - 0
     - 0
     - 641,911
     - Release 2.0 from a clean clone
   * - R11
     - a9c227a to 0ddf4b7
     - power breakdown of 2.0; two RTL changes and the layout changes to GDS; sign-off's function, logic, layout, decks and timing groups passed; a third layout with other trees, every check passed but the record
     - +0.123 at 7.5 ns (17.224 mW), +1.093 at 8.47 ns
     - 0
     - +0.095
     - 0 with Metal3 at 0.40 (0.45 overflowed)
     - 0
     - 673,768
     - Power of the 133 MHz grade
   * - R12
     - de44301 to 246b2f7
     - the closing layout of release 2.1 to GDS, views and both configurations with ``--record``, SIGNOFF PASS; release run on a clean clone
     - +0.558 at 7.5 ns (16.777 mW), +1.528 at 8.47 ns
     - 0
     - +0.102
     - 0 with Metal3 at 0.50 (R11's placement with fixed taps overflowed at 0.40)
     - 0
     - 635,129
     - Release 2.1: the closing layout of the 133 MHz grade
   * - R13
     - 4fc0f73 to cc142aa
     - 4K derivative: RTL, bench on both ring sizes, first synthesis, floorplan and trial placement; the 2,048-word build proved equal to release 2.1's RTL
     - -0.201 at placement, ideal clocks (SRAM read)
     - -0.57
     - --
     - 0 (877 before the write registers moved west)
     - --
     - 451,018 (synthesis)
     - The 4K derivative: RTL, bench and a trial placement
   * - R14
     - 1fba9ef to 909956e
     - 4K derivative to GDS and views, whole sign-off (SIGNOFF PASS after ``--record``), RTL freeze and outline; release 2.1's layout rebuilt beside it
     - +0.603 at 8.47 ns (15.062 mW)
     - 0
     - +0.106
     - 0
     - 0
     - 642,390
     - The 4K derivative: first full pass, RTL freeze, and release 2.1 rebuilt beside it
   * - R15
     - 61cde65 to e74fbbf
     - release 3.0: outline in the derivative's limits, SRAM pin check in the bench, power estimates and views of the derivative; release run on a clean clone, SIGNOFF PASS on all three configurations
     - +0.603 at 8.47 ns (15.062 mW), 4K; +0.558 at 7.5 ns, 2K
     - 0
     - +0.106
     - 0
     - 0
     - 642,390
     - Release 3.0: the 4K derivative released from a clean clone
   * - R16
     - f742e27 to 04f0b06
     - 4K derivative at 7.5 ns: 3.0's layout timed by group, placement with the clock plan, late read branches, three layouts to the closing one; first whole sign-off of both configurations (SIGNOFF PASS with ``--record``)
     - +0.442 at 7.5 ns (17.099 mW), +1.412 at 8.47 ns
     - 0
     - +0.112
     - 0
     - 0
     - 635,559
     - The 4K derivative at the 133 MHz grade: trial and closing layout
   * - R17
     - 04f0b06
     - ``make signoff`` on a clean clone: both layouts rebuilt, SIGNOFF PASS on all four configurations, every own check, release bars of both grades
     - +0.442 at 7.5 ns (17.099 mW), 4K; +0.558 at 7.5 ns, 2K
     - 0
     - +0.112
     - 0
     - 0
     - 635,559
     - The 4K derivative at the 133 MHz grade: make signoff from a clean clone
   * - R18
     - e927db4 to 9e2d64b
     - release 3.1: the grade's 4K settings on four placements, fixed at the causes of two bound misses and a clock branch round BG0; serializer-away scene; the kit's extra DRC rules on both layouts; release run on a clean clone, SIGNOFF PASS on all four configurations
     - +0.384 at 7.5 ns (16.904 mW), +1.354 at 8.47 ns, 4K; +0.558 at 7.5 ns, 2K
     - 0
     - +0.112
     - 0
     - 0
     - 634,951
     - Release 3.1: the 4K derivative at the grade, tried on four placements and released
   * - R19
     - e3f779f
     - compact derivative: 2.1's rules at 62% stopped at the first global route (404 edges short of free tracks beside BURST1); corridor stretches kept for wires routed clean; three clock branches round BG0 on four placements fixed at their causes; first sign-off of both configurations (SIGNOFF PASS with ``--record``)
     - +0.652 at 7.5 ns (17.163 mW), +1.622 at 8.47 ns
     - 0
     - +0.104
     - 0
     - 0
     - 649,486
     - Compact derivative: trial at 62% and the closing flow on four placements
   * - R20
     - f847dc3
     - ``make signoff`` on a clean clone: the three layouts rebuilt in 121 min, SIGNOFF PASS on all six configurations, every own check, the counted power of each layout and the release bars of both grades on all three
     - +0.652 at 7.5 ns (17.163 mW), +1.622 at 8.47 ns, compact; 2K and 4K as R18
     - 0
     - +0.104
     - 0
     - 0
     - 649,486
     - make signoff on a clean clone: the three layouts and six configurations
   * - R21
     - b4fc275
     - release 4.0: ``make signoff`` on a clean clone rebuilt the three layouts in 114 min with SIGNOFF PASS on all six configurations and the release bars; views reproducible (33 of 33 files equal in a second build); the kit's extra rules on the compact layout with no marker
     - +0.652 at 7.5 ns (17.163 mW), +1.622 at 8.47 ns, compact; 2K and 4K as R18
     - 0
     - +0.104
     - 0
     - 0
     - 649,486
     - Release 4.0: the compact derivative released, with reproducible views
