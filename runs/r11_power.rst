R11 Power of the 133 MHz grade: breakdown, changes and a routed trial
=====================================================================

Release 2.0 draws 18.634 mW in the locked workload at 7.5 ns, the same 139.8 pJ a cycle as release 1.x at 8.47 ns. This run split that figure by part of the design, tried the reductions on routed layouts and derived the budget that the Frame store specification (Power) recommends for release 2.1.

Breakdown of the signed 2.0 layout
----------------------------------

``make power-breakdown`` ran on the sign-off folder of the 2.0 layout (the working build of R10, whose DEF is byte-identical to the release clone's), from a checkout of the 2.0 RTL with the new scripts, so that the SRAM counts are of the design that sign-off measured. The script refuses counts whose enable rates differ from sign-off's activity by more than 1%, which it did when first given counts of the changed RTL. Its parts add up to sign-off's figure exactly::

    workload 320153.713 ns at 7.5 ns, 42687 cycles
    sign-off power_mw 18.634, instance sum 18.634, leakage 0.0116
    clock: tree buffers and wires                           3.426   18.4%    1125
    clock: SRAM clock branch                                0.493    2.6%      31
    clock: register clock pins                              3.002   16.1%    5727
    clock: clock gates and their gated nets                 0.322    1.7%     134
    registers: data side                                    3.193   17.1%    5727
    logic: logic cells                                      0.976    5.2%   12897
    logic: repair buffers                                   1.280    6.9%    6996
    sram: eight macros (timer)                              5.665   30.4%       8
    all eight                              timer 5.665  access 4.929  pins 0.736  counted 12.738
    counted total 26.443 mW, 198.3 pJ a cycle

The same split with a sign-off total 5% off (``tests/cases/power_total_off.sed``) stopped with ``FAIL the parts add up to 18.634 mW, sign-off reports 19.566 mW``.

Two things stood out. The timer reads the SRAMs at 5.67 mW, while their accesses counted at the Liberty energies give 12.74 mW: the timer multiplies the probabilities of ``A_MEN``, ``A_WEN`` and ``A_REN`` as if they were independent, and the same product computed by the script from the activity gives 4.93 mW, the timer's access term, the rest being the macros' pin power. The first version of the counted total took out the timer's whole SRAM figure and lost that pin power (25.71 mW); the review found it (P1), and the total now replaces the access term alone. And the quadrant sums' registers had 2.11 mW on their data side, 1.94 mW of it in the 1,536 accumulators whose data pins follow the shared adder on every beat.

Changes at placement
--------------------

Each RTL change was synthesized and placed alone first, and the placed slack was read by group against release 2.0's worst of -0.22 ns (an SRAM read, which the tree's lead closes later).

.. list-table::
   :header-rows: 1

   * - change
     - worst setup at placement (ns)
     - where
   * - accumulator inputs held by column group
     - -0.23
     - SRAM read, as 2.0
   * - skip test on the selected word (first form), with the accumulator change
     - -1.85
     - ``u_bg_update.sig_map1[23]``, the significance path
   * - skip test per bank on ``region_mean``
     - -0.65
     - ``u_bg_update.g_bank[1].writeback_data[31]``, the compare-and-update
   * - skip test per bank on a copy of the mean register
     - -0.24
     - SRAM read, as 2.0

In the first form synthesis merged the 64-bit equality into the threshold compare, and the significance path went through the equality's AND tree. Testing each bank's own word kept the logic apart, but the extra loads on the shared mean register spread the compare-and-update over long wires (three buffers on 0.15 pF nets in its path). A copy of the mean register, loaded with it, left the compare-and-update as it was.

Equivalence with release 2.0
----------------------------

Each change was synthesized on release 2.0's RTL alone and compared with 2.0's RTL by the equivalence tool, from a reset of both domains (``make equivalence EQ_RESET=1 EQ_SCAN=1`` with ``EQ_RTL_FILES`` the 2.0 sources)::

    accumulator inputs: Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0;
      the run starts from a reset ... boxes, compared at their pins alone: 8
    skipped write-back: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
      its share at 830 s; no-proof no relation between the registers was found

Without ``scan_en`` held at 0 the first run failed at frame 14 (``u_bg_update.u_bank0.u_macro.A_DIN[28]``), because with ``scan_en`` high every gate opens and the held columns take zero where 2.0's took the adder output. The RTL has no chains, so that mode has no function to keep. The skipped write-back cannot be proved at the macros' pins, which the tool compares, since it changes ``A_MEN`` and ``A_WEN`` of the background banks by design, and equality at the ports needs the macros' contents. The locked bench is its only cover, with its assertions.

On the changed RTL, ``signoff run signoff/frame_store_133.toml --only lock,design,bench,coverage,mutants`` passed with lines 99.71%, branches 97.30%, mutants 29 of 30 and 19 of 20 in control logic. Survivor 108 (``writeback_pending`` never reset, R05a) is as before. Survivor 3 is new: ``u_quad_accum.group_live[0]`` stuck at 1 keeps the first column group live on every beat, a power fault under which every register takes the same values, so no bench that compares data can see it. Sign-off's mutant runs read the RTL without its assertions, so the better test could only be an assertion checked elsewhere: ``group_input_held`` (a group that holds no written column stays at zero) stops the simulator's workload run on that mutant, as ``skip_taken`` does on a bank that never skips and ``upper_input_live`` on a gate opened in the wrong half, which the review showed the bench's workload missing (P6). ``make assert-selftest`` runs the three in CI.

Layouts
-------

Global routing of the changed netlist stopped at the mouth of channel A, as in R09::

    [WARNING GRT-1285] 610 nets must cross the edge of the area from (1648.8, 194.4) to (2457.1, 331.2) um,
      but at these settings the router counts 515 tracks across it, so the route can't finish.

A region adjustment of Metal3 over the mouth only lowered the count (477 tracks), since a region adjustment takes capacity away and cannot give back what the layer adjustment keeps. Keeping 0.40 of Metal3 back instead of 0.45 converged with 140% at the tightest gcell. With the accumulator change alone the placement came out differently and stopped even at 0.40 (685 nets), so the mouth stays marginal for every new placement.

The ECO round then left nets over the slew limit. The repair judged nets between channel A and the band above BURST1 on a straight wire across the macro, while the router took them out of the channel's mouth and back, up to 2 mm. One such net ran from ``load_slew16980`` at (2412, 299) um in channel A to ``load_slew16981`` at (2419, 556) um by way of x = 1520 um. The rounds went from 6 to 8 to 13 violations, and sign-off read 8 pins over, the worst at 1.587 ns against 1 ns. Upsizing the drivers of the slow pins left 6. The round now gives each such net a buffer at the channel's mouth that drives the loads on the far side; on main's layout it buffered 3, 7 and 5 nets and ended with none over the limits, no DRC marker and no antenna violation.

Three layouts were timed by sign-off. The first two share one placement with main's layout (the synthesized netlists and placed DEFs are identical):

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off
     - power (mW)
     - setup (ns)
     - hold (ns)
     - clock skew (ns)
   * - RTL changes, 2.0 tree, ECO without mouth buffers
     - timing and power: electrical fails, 8 slew pins
     - 17.218
     - +0.124
     - +0.094
     - 0.246
   * - the same placement, trees of drive 2 to 8, mouth buffers
     - every check: 29 passed, record failed (figures differ from 2.0's row)
     - 16.899
     - +0.035
     - +0.078
     - 0.358
   * - RTL changes, 2.0 tree, mouth buffers (main's flow)
     - function, logic, layout, decks and timing: 27 passed
     - 17.224
     - +0.123
     - +0.095
     - 0.249

Main's layout on the 118 MHz configuration (``--only timing,power``)::

    figures: power_mw=15.261 period_ns=8.47 setup_slack_ns=1.0928 hold_slack_ns=0.095052

and on the grade's::

    figures: ... cell_area_um2=6.7377e+05 power_mw=17.224 period_ns=7.5 setup_slack_ns=0.12282 hold_slack_ns=0.095052
    SIGNOFF PARTIAL frame_store_133 (not signed off): 27 passed; not applicable: frozen; not run: lock, rebuilt,
      levels, goals, faults, record

The breakdown of main's layout against release 2.0 (``make power-breakdown POWER_SIGNOFF_DIR=build/signoff/r11``):

.. list-table::
   :header-rows: 1

   * - part (mW)
     - 2.0
     - main's layout
     - trees of drive 2 to 8
   * - SRAMs, timer
     - 5.665
     - 5.483
     - 5.482
   * - tree buffers and wires
     - 3.426
     - 3.731
     - 3.490
   * - SRAM clock branch
     - 0.493
     - 0.513
     - 0.473
   * - register clock pins
     - 3.002
     - 2.998
     - 3.005
   * - registers, data side
     - 3.193
     - 1.673
     - 1.659
   * - logic and repair buffers
     - 2.256
     - 2.183
     - 2.208
   * - clock gates, hold buffers, spares
     - 0.598
     - 0.643
     - 0.582
   * - total
     - 18.634
     - 17.224
     - 16.899
   * - total with SRAM accesses counted
     - 26.443
     - 24.315
     - 23.990

The accumulator change took the quadrant sums' data side from 2.109 to 0.582 mW and their logic from 0.635 to 0.499 mW, 1.66 mW. The skipped write-backs took the background SRAMs from 0.324 to 0.141 mW by the timer (2.382 to 1.495 mW counted) and the background's clock pins from 0.476 to 0.436 mW, for 0.035 mW more logic and 0.036 mW on the copy's clock pins, 0.15 mW in all. The tree with 2.0's settings took 0.305 mW more than 2.0's on the new placement, so the layout saves 1.410 mW where the two changes account for 1.81 mW.

Trees of drive 2 to 8 took 0.24 mW less than 2.0's settings on the same placement, but sign-off's clock skew rose from 0.246 to 0.358 ns against the 0.40 ns of the clock rule, port skew from 0.093 to 0.128 ns, and the BURST1 read fell to +0.035 ns, its macro clock 0.571 ns ahead of the register mean against the flow's aim of 0.6 ns. The saving is the size of the tree's spread between placements, so the change was dropped (review P2).

Hold repair on main's layout took 5,092 buffers against 2,439 in 2.0 (2,348 on the same placement with the other trees). Most sit on register-to-register paths between gated branches: ``final_sum`` to ``mean_sum`` (480 buffer stages) and to the new copy (453), ``thresholds`` (599 against 93 in 2.0), and the accumulators' scan inputs (636 against 70). ``make hold-area`` on the layout gave ``hold buffers 5092, area 39182 um2, 5.47% of the cell area (limit 8%)``, against 2.71% in 2.0.

.. image:: images/r11_power_trial.png
   :width: 600

CI
--

``.ci/run`` with an empty ``HOME`` passed on a clean clone of 10ce46c beside the locked files in 5 min 14 s: ``LOCK PASS``, the bench, coverage and mutants on the grade's configuration, the bench at 8.47 ns, every bench test in the four-state simulator, the bench at 2 and 3 background points, the assertion self-test (all three faulty copies stopped on their assertion), the placed design held to the floorplan, pin and scan targets, scan shift through the 9 chains, the placed netlist proved equal to the RTL, and sign-off's early checks.

What was not checked
--------------------

- Power at the slow and fast corners, and in a scene with every block changing in every frame. Both would read higher than the typical workload.
- The dropped candidates were not tried on a layout; their savings are bounds from the 2.0 breakdown.
- The skipped write-back is not proved equal to 2.0 (above); the bench and assertions are its cover.
- The two other layouts ran from working copies. Main's layout was rebuilt from the committed files (0ddf4b7) to the same DEF, and the project's own checks ran on it as ``make signoff`` runs them: 0 of 35,455 netlist and 0 of 132,023 layout instances outside the approved list, hold buffers 5.47%, the clock report (SRAM leads 0.46 to 0.53 ns at slow, 0.33 to 0.46 ns derated over their read registers, ``clk`` registers within 0.235 ns at slow), the floorplan and pin check on the routed DEF, scan shift through all 9 chains of the routed netlist with every bad case caught, and the reset X-check. The project group of sign-off (lock, record) was not run on it, and its record check would fail against release 2.0's figures.
- No second placement of the changed netlist was made, so the budget's margin rests on the spread between the layouts above.
- The noise scene's saving from the skip is argued (means equal to a background almost never), not measured.
