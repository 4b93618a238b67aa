R06 Release 1.0 from a clean clone
==================================

The release was made from a clean clone of commit 6132936, whose RTL and scripts are those of run R05b, with an empty build folder. Two runs were made in the clone, one after the other on the same build.

``make signoff`` rebuilt every result from the committed files (setup, synthesis, floorplan to the ECO round, GDS and the hand-off views with their check), ran the sign-off command whole and then the project's own checks. It ended with exit 0 after 2,600 s of wall time. The layout stages ran at 4 threads and detailed routing at 8 (464 s for the route stage and 262 s for the ECO round), the sign-off command at ``-j 8`` (1,747 s, most of it DRC) and the gate-level simulations at 4::

    PASS  equiv        6 of 6 items passed, 132 s
    PASS  slack        57 of 57 items passed
    PASS  electrical   28 of 28 items passed
    PASS  lvs          11 of 11 items passed, 865 s
    PASS  mutants      2 of 2 items passed, 966 s
    PASS  drc          3 of 3 items passed, 1747 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS frame_store: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check found every main figure within 2% of R05b's, and the ECO round gave the same slacks to the picosecond (setup +1.228 ns, hold +0.104 ns at fast by the router's own timer). The lock check had nothing to compare in the clone's folder and was not applicable there. It passed in the working build of R05b and in the release run below. The project's own checks passed::

    Views check of build/views: 19 of 19 items met
    0 of 31415 instances outside the approved list in build/pnr/7_eco.v (31103 for the function, 312 spare)
    0 of 130710 instances outside the approved list in build/pnr/7_eco.def (130398 for the function, 312 spare)
    hold buffers 2355, area 17750 um2, 2.62% of the cell area (limit 8%)
    slow   clk        5656   94.2%     1.658     1.493     1.843     0.350     24
    fast   clk        5656   94.2%     0.774     0.723     0.922     0.199     24
    Floorplan check of build/pnr/3_place.def: 23 of 23 items met
    SCAN SHIFT PASS: 9 chains, 76480 ns simulated
    RESET XCHECK PASS:   4501.64 ns simulated

``make release`` then ran ``signoff run signoff/frame_store.toml --release -j 8`` on the same build::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  electrical   28 of 28 items passed, 261 s
    PASS  slack        57 of 57 items passed, 263 s
    PASS  lvs          11 of 11 items passed, 760 s
    PASS  drc          3 of 3 items passed, 798 s
    PASS  mutants      2 of 2 items passed, 954 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS frame_store: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 959 s of wall time at ``-j 8``. Frozen, rebuilt, levels and faults have nothing to judge in this configuration (no frozen start, no committed view, no hardened block and no listed fault).

The figures of the README's table are those of R05b, which this run repeated. Nothing was left in a pending list, and no extra bench exists. Not checked: the density rules (no fill), and what the release note lists as known limitations.

Confirmation on the final commit
--------------------------------

After the release, the stages were made to depend on checksum stamps of their committed inputs instead of their dates, and the README was edited. A clean clone of commit 054a94e, with those changes, ran ``make signoff`` once more (2,576 s, same thread counts)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1538 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS frame_store: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed again with the same figures (hold buffers 2.62%, ``clk`` spread 0.350 ns at slow, floorplan 23 of 23, views 19 of 19, scan shift and reset X-check). The release bars were not run again on this commit.
