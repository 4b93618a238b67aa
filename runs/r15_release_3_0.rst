R15 Release 3.0: the 4K derivative released from a clean clone
===============================================================

This run releases the derivative of R14 as 3.0. The outline went into the derivative's locked limits, the bench gained a check of the bank schedule at every SRAM macro's pins (K1), the derivative's power was estimated beyond the workload (K2), its hand-off set and pin antenna figures were written down (K3), and ``make signoff`` on a clean clone of commit e74fbbf beside the lock, with an empty build folder, ended in SIGNOFF PASS on all three configurations with every own check passed, in 82 min. No layout changed: the 4K layout is R14's, and release 2.1's layout is R12's. ``signoff/pending`` stays empty. The picture of R14 (``images/r14_4k_routed.png``) shows this layout.

Lock
----

The lock was copied into the project, which put a goal on ``die_area_um2`` of at most 4,728,300 um2 into ``signoff/frame_store_4k.limits.toml``. The same goal was taken out of ``signoff/frame_store_4k.toml`` so that it is judged once, and ``signoff validate`` read both files without a fault. The bench stays out of the lock for this release, since K1 adds to it.

K1, the bank schedule at the SRAM pins
--------------------------------------

R13 left mutant 15 (``~write`` stuck at 1 in the 512x64 wrapper's read enable, so a background bank is read in every write-back cycle) as a survivor on the derivative. The new checker, bound to every SRAM model, stops the bench when a macro is read and written in one cycle or strobed without its enable, and at the end of the workload compares each background bank's reads and write-backs with the counts that the reference model gives for the blocks it saw (2,560 reads on each bank, 815 and 756 write-backs). On the mutant the workload stops at its first write-back::

    BENCH FAIL at 2585.350 ns: bank schedule: frame_store_tb.dut.u_bg_update.u_bank0.u_macro reads and writes in one cycle (A_REN and A_WEN both 1)
    background bank 0 made 3375 reads and 815 write-backs, expected 2560 and 815

``make schedule-selftest`` applies the same fault by sed to a copy of the RTL and must see this failure, and CI runs it on both ring sizes. Sign-off refuses a bind in the main bench (it reaches inside the design), so the checker runs in an ``[[extra_bench]]`` of each configuration with the workload test. The count also kills mutant 107 (the write-back flag never reset, a survivor since R05a): from an all-ones start bank 1 makes 757 write-backs against 756.

.. list-table::
   :header-rows: 1

   * - configuration and run
     - all
     - control
     - survivors
   * - ``frame_store_4k``, R14 record
     - 28 of 30
     - 19 of 20
     - 3, 15, 107
   * - ``frame_store_4k``, with the checker, ``--only design,bench,mutants,coverage``
     - 29 of 30
     - 20 of 20
     - 3
   * - ``frame_store_4k``, release run (``--release``)
     - 27 of 30 (2 proved equivalent)
     - 19 of 20
     - 3, 14, 15, 107
   * - ``frame_store_133``, R12 record
     - 29 of 30
     - 19 of 20
     - 3, 107
   * - ``frame_store_133`` and ``frame_store``, release run
     - 29 of 30
     - 20 of 20
     - 3
   * - ``frame_store_133``, release run (``--release``)
     - 29 of 30
     - 19 of 20
     - 3, 107

Sign-off does not count an extra bench at a release, so mutants 15 and 107 survive the release bars, and the derivative's bar (85%) is met there with one mutant to spare. Mutant 14 (``u_strip_buffer.data_select`` never reset) was proved equivalent in the R14 record run and in the K1 runs and left undecided as a survivor in the release run; it is listed as the sign-off command's behaviour with both outcomes. Coverage did not move: 99.714% of lines and 97.333% of branches on the derivative, 99.71% and 97.297% on the 2,048-word layout.

K2, power beyond the workload
-----------------------------

``make power-estimates RING=4k`` on this layout (222 s) gave, counted at the typical, fast and slow corners, 21.82, 27.43 and 18.13 mW in the workload, 45.67, 58.29 and 37.45 mW over the four busy frames of a scene that fills the ring with 3,984-word records, and 50.24, 64.20 and 41.20 mW for one busy frame in steady state (36.45 mW by sign-off's measure at the typical corner). The workload run on the signed netlist gives 15.052 mW against sign-off's 15.062 mW. These are estimates. The Frame store integration notes, Power of the derivative, give the whole table and say that the die plans heat with 23.0 mW for workload-like scenes and with 64.2 mW wherever ring-full scenes can last. The serializer-away scene was not run, since it moves at least 17% fewer words a frame.

K3, the hand-off set
--------------------

``make views RING=4k`` wrote eleven files and the views check met 19 of 19 items. It missed on both bad abstracts::

    MISS keep-out   (945.60 899.64) to (1834.56 1701.00) um obstructed on 12 of 13 routing and via layers, open on TopMetal2
    MISS pins       238 signal pins for 238 RTL port bits; drn_ready placed apart from the signed layout; drn_data[28] and drn_ready overlap on Metal3

The pin antenna figures of the abstract are a generated table in the documents. The release run's abstract gave it unchanged.

Release run
-----------

``make signoff`` on a clean clone of e74fbbf with ``build/`` empty, 82 min (an earlier clean clone of bf7583a, which differs only in the documents and a tools page, passed in 55 min with the same figures and the same DEF files as R14)::

    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frame_store: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS counted total 23.868 mW within the limit of 25.600 mW
    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS frame_store_4k: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)
    PASS counted total 21.821 mW within the limit of 23.000 mW

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ns)
     - hold (ns)
     - power by sign-off, counted (mW)
     - record
   * - ``frame_store_133`` at 7.5 ns
     - +0.558
     - +0.102
     - 16.777, 23.868
     - 18 of 18, not renewed
   * - ``frame_store`` at 8.47 ns
     - +1.528
     - +0.102
     - 14.864, 21.142 (R12)
     - 18 of 18, not renewed
   * - ``frame_store_4k`` at 8.47 ns
     - +0.603
     - +0.106
     - 15.062, 21.821
     - 18 of 18, not renewed

No record was renewed, since K1 moved no figure that the record holds. Own checks on the derivative: 0 of 31,093 and 0 of 158,122 instances outside the approved list, 1,462 hold buffers (1.63%), the clock report passed with 0 branches across a macro among 7,202, 27 of 27 floorplan items, the scan shift of nine chains on the routed netlist, and the reset X-check on the synthesized and the routed netlist, each with its bad cases caught. On the 2,048-word layout the same checks passed as in R14 (24 of 24 floorplan items, 20 of 20 views items).

SRAM read and burst leads
-------------------------

``make path-groups RING=4k GROUPS_STAGE=7_eco`` on the release layout gives R14's figures. The SRAM read group is worst at +0.577 ns (hold +0.428 ns), on ``u_burst_store.u_bank0.read_data[60]`` from ``A_DOUT[60]``, with the SRAM clock at 1.197 ns, a derated clock-to-output of 7.680 ns and the read register's clock at 1.560 ns after the period. The clock report gives each burst bank's leads at slow:

::

    SRAM       slow clock  slow lead   fast clock  fast lead  read lead
    BURST0          1.140      0.478        0.510      0.232      0.362
    BURST1          1.140      0.478        0.510      0.232      0.376
    BURST2          1.113      0.506        0.517      0.225      0.390
    BURST3          1.113      0.506        0.517      0.225      0.386

CI (``.ci/run``, empty HOME) passed on a clean clone of e18f8f5 in 19 min 26 s, close to its 20-minute aim.

What failed or went unchecked
-----------------------------

- At the release bars mutants 15 and 107 survive, because the extra bench does not count there, and mutant 14's proof was undecided; the derivative's bar is met by one mutant.
- The serializer-away scene was not estimated.
- Density rules and the kit's extra DRC rules were not checked (sign-off's notes), as for release 2.1.
- The DEF files of this run were not compared byte for byte with R14's, whose build folder was lost with the machine; the bf7583a run did compare them and found them equal, and this run's figures, path groups, clock leads and antenna table equal R14's.
- The die-level antenna check of the new pins is the die's.
