R10 Release 2.0 from a clean clone
==================================

A clean clone of commit d0ecd4d, beside the project's lock, ran ``make signoff`` in 2,159 s (36 min) on 15 cores. It rebuilt the design from the RTL to GDS, with the same signed DEF as R09 byte for byte (the flow repeats exactly at its fixed thread counts), wrote the views, ran the sign-off command on both configurations side by side, the project's own checks on the signed layout and netlist, and the release bars on the grade's configuration. Every step passed::

    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
      period_ns=7.5 setup_slack_ns=0.19396 hold_slack_ns=0.12201 power_mw=18.634
    SIGNOFF PASS frame_store: 30 passed; not applicable: frozen, rebuilt, levels, faults
      period_ns=8.47 setup_slack_ns=1.164 hold_slack_ns=0.12201 power_mw=16.507
    release bars, frame_store_133:
    PASS  record       18 of 18 items passed
    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both configurations passed their record check against runs/signoff.csv, which R09's runs had written. The own checks on the signed layout gave::

    0 of 32059 instances outside the approved list in build/pnr/7_eco.v (31747 for the function, 312 spare)
    0 of 130622 instances outside the approved list in build/pnr/7_eco.def (130310 for the function, 312 spare)
    hold buffers 2439, area 18540 um2, 2.71% of the cell area (limit 8%)
    PASS every SRAM clock leads the register mean by 0.4 to 0.8 ns at slow and its own read registers
      by 0.30 ns or more derated, and the registers of each clock spread by 0.40 ns at most
    Floorplan check of build/pnr/7_eco.def: 23 of 23 items met
    SCAN SHIFT PASS: 9 chains, 76560 ns simulated
    RESET XCHECK PASS:   4101.75 ns simulated  (synthesized and signed netlists)
    ok   same abstract            2060 lines but antenna figures against tests/reference/frame_store_1.0_abstract.lef

Each own check also missed on its bad inputs in the same run: a netlist heavy with hold buffers, an SRAM clocked late and one that leads the mean but not its read registers, a flipped macro and a moved pin, a cut, an inverted and a cross-clock chain link, a reset left out and flops that start known, an abstract with the keep-out open and one with a pin moved.

The figures are those of R09, and the release note Frame store release 2.0 compares them with release 1.1. The locked bench, its vector files and the bench's run list are unchanged.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of ae6708f in 4 min 34 s, and again on f97c7fe, which adds only records and documents to the release commit, in 4 min 58 s: lock, design, bench, coverage and mutants on the grade's configuration (30 of 30, 19 of 20), the bench on the 118 MHz configuration, the bench at 2 and 3 background points, the flow through placement at 7.5 ns with the floorplan, pin and scan checks, a scan shift through every chain, the equivalence of the placed netlist (EQUIVALENT) and the early checks.

Not checked: the metal density rules, and the die-level antenna ratios of the 179 pins whose antenna figures are new.
