Frame store release 2.1
=======================

Release 2.1 is the 133 MHz grade with its power cut by two RTL changes and a new layout, signed off within the grade's locked budget of 18.1 mW in the workload at 7.5 ns. The function, the register map and ``ID`` (0x4653_0204) are those of release 2.0, and the locked bench is unchanged. The outline, pins, pin order, keep-out and supply straps are those of release 1.0, so the die takes 2.1 as a drop-in for 2.0. The one layout is signed off against the grade's limits at 7.5 ns (``signoff/frame_store_133.toml``) and against the specification's limits at 8.47 ns (``signoff/frame_store.toml``). The power work is recorded in R11, the closing layout and its sign-off in R12.

What changed since 2.0
----------------------

- The quadrant accumulators' inputs are held at zero outside the written column group, so 1,536 accumulator registers no longer see their data pins follow the shared adder on every beat. The equivalence tool proved the block equal to 2.0's RTL from a reset of both domains with ``scan_en`` at 0.
- A background write-back whose means equal the stored word is skipped. The bank schedule is unchanged. The equivalence tool left this change undecided, and the locked bench and three assertions cover it.
- Layout: the SRAM read registers stand beside their own ``A_DOUT`` pins again, the strip buffer and burst channels hold no other logic, the channel clock taps stay at the channel mouths, and global routing keeps its planned Metal3 reserve (R12).

What the die gains is a cooler block and more timing margin at the same period: 1.86 mW less by sign-off's figure and 2.58 mW less counted in the workload at 7.5 ns, and 0.36 ns more setup slack on the path that limits the grade.

Figures
-------

Slacks are sign-off's, at the slow corner for setup and the worst corner for hold. Power is in the locked workload at the typical corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (R09, R10)
     - release 2.1 (R12)
   * - setup slack at 7.5 ns
     - +0.194 ns
     - +0.558 ns
   * - setup slack at 8.47 ns
     - +1.164 ns
     - +1.528 ns
   * - hold slack, every mode and corner
     - +0.122 ns
     - +0.102 ns
   * - power at 7.5 ns, sign-off's figure (budget 18.1 mW)
     - 18.634 mW
     - 16.777 mW
   * - power at 7.5 ns, SRAM accesses counted (heat plan 25.6 mW)
     - 26.443 mW
     - 23.868 mW
   * - power at 8.47 ns, sign-off's figure (the specification's 16.1 mW, not locked)
     - 16.507 mW
     - 14.864 mW
   * - power at 8.47 ns, counted
     - about 23.4 mW
     - 21.142 mW
   * - static IR drop, worst rail
     - 0.043% at 7.5 ns
     - 0.040% at 7.5 ns, 0.035% at 8.47 ns
   * - placed instances without fill
     - 32,051
     - 30,504
   * - cell area
     - 641,911 um2
     - 635,129 um2
   * - hold buffers
     - 2.71% of the cell area (2,439)
     - 1.57% (1,408)
   * - ``clk`` insertion delay and register spread, slow
     - 1.713 ns, 0.258 ns
     - 1.712 ns, 0.178 ns
   * - SRAM clock lead over the register mean, slow
     - 0.42 to 0.51 ns
     - 0.50 to 0.62 ns
   * - functional flops on the scan chains
     - 5,727 of 5,727
     - 5,775 of 5,775
   * - pixels a cycle in the workload
     - 8.0
     - 8.0
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20

Hand-off set
------------

``make views`` writes the 2.1 set to build/views/, with the same files as release 2.0: GDS, abstract, netlist, Liberty at slow and fast, SPEF at slow and fast, an SDC for each mode and the scan order (see Frame store release 1.0, Hand-off set). Each corner's timing view is written in a session of its own that knows only that corner. The views check reads the set back and holds the abstract equal to 1.0's apart from the pins' antenna figures. The Frame store integration notes, sections Release 2.1 and Power of release 2.1, give what changed for the die.

Correction (R21). This note gave no sizes or sums for the hand-off set, and a SHA-256 of a SPEF file written then would not have repeated, since the writer dated each file by the clock. Since R21 the SPEF date is the commit's. The release run of 4.0 rebuilt this layout from commit b4fc275 with the same DEF (SHA-256 ``c8c6719c8cc1d451db0ca4a8ad1d8eb9153e9b437161f4275818d84b571cd867``), and a second build of the same commit gave the same bytes for every file. The sums below hold for a build of commit b4fc275. Whether these files equal those written at 2.1's release cannot be told, since no sums were recorded then.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, commit b4fc275
   * - ``frame_store.gds``
     - 45,641,270
     - ``29b9b93051d3d6765fa1543dcb34fd12a483eeadf8d0adc4a1571bffbf2ff7c5``
   * - ``frame_store.lef``
     - 104,046
     - ``272415e87d4bf923f36af2af35af537c4718933e0675543a1c432c345520e0e0``
   * - ``frame_store.v``
     - 4,231,346
     - ``9b164c03ee87620314fa7beebcebac2cd1ce5541c0ba2510bd97560bb6b98a05``
   * - ``frame_store_slow.lib``
     - 591,900
     - ``f463ec2b5ae929153c4905e9d2e7dc3029ca678bd182c52e575bef6dfcfe59e3``
   * - ``frame_store_fast.lib``
     - 599,514
     - ``ef8ca1d4aa3183db2d68f088dc8b585db59ec40ef1d051fa2e02e607be473045``
   * - ``frame_store_slow.spef``
     - 34,710,765
     - ``0ca8b8bf0a814572f4c5be6950c55602f366997c331a6da3e31d6cc1953eaa5e``
   * - ``frame_store_fast.spef``
     - 34,732,663
     - ``ecac19459a4ee195a665a6a0c6282c064c61aa05ec0716298ff6df5e06647309``
   * - ``frame_store_func.sdc``
     - 147,328
     - ``04119eeeb46f451c7d4573edb9c5f58d5385628f75596e858f261079c063a525``
   * - ``frame_store_shift.sdc``
     - 147,348
     - ``62adfe2fa94096667c1f8fd20e9b71197800e9dd4623eade09aceeb80b151b42``
   * - ``frame_store_capture.sdc``
     - 147,350
     - ``856030940cf9dc1060381e7d16effc5ed0c161a4a8b3f2ccedb511455764468d``
   * - ``frame_store_scan.txt``
     - 266,080
     - ``070d1ea72e1a307e5e3f3913af5ad489bd36a6f81a43bddf24a1595d4cfb247b``

Closed in this release
----------------------

- ``make signoff`` on a clean clone of commit 246b2f7 rebuilt the layout from the RTL to the same signed DEF in 36 min. It ended in SIGNOFF PASS on both configurations with the project's checks passed and the counted power within 25.6 mW, and the release bars passed on the grade's configuration (R12).
- The power in the workload at 7.5 ns fell from 18.63 to 16.78 mW by sign-off's figure. The two RTL changes took it to 17.22 mW on R11's trial layout, and the closing layout gave the rest (R12).
- Hold repair takes 1,408 buffers, against 5,092 on R11's trial layout, since the channel clock taps are fixed at the channel mouths (R12).
- ``make power-estimates`` gives the power at the typical, fast and slow corners and in the busiest scene that the ring sustains, as estimates (R12).

Known limitations
-----------------

Those of release 2.0 stand, except that global routing now converges with the planned Metal3 reserve. 2.1 adds these:

- Sign-off's power figure reads the SRAM accesses low. Its timer takes ``A_MEN``, ``A_WEN`` and ``A_REN`` as independent and reads the accesses at 4.76 mW, where the Liberty energies times the counted accesses give 11.85 mW. The locked budget binds on sign-off's figure, and the die must plan heat with the counted one (23.868 mW in the workload, held to 25.6 mW by ``make signoff``).
- The workload is light. A scene as busy as the ring sustains draws about 45 mW counted at the typical corner and 58 mW at the fast corner (estimates, Frame store integration notes).
- The skipped background write-back is not proved equal to release 2.0 by the equivalence tool, which stopped undecided. The locked bench and the assertions ``skip_keeps_word``, ``skip_copy_equal`` and ``skip_taken`` are its cover.
- Mutant 3 (``u_quad_accum.group_live[0]`` stuck at 1) survives sign-off's mutant runs, which read the RTL without assertions. It changes power only, and the assertion ``group_input_held`` catches it in the simulator.
- The pins' antenna figures changed on 188 of 240 pins against 1.0's. The die's antenna check must be run with the 2.1 abstract.
- No second placement of the closing netlist was measured, so the layout-to-layout spread of its power is known only from R11's estimate of 0.53 mW.
- The background write-back flag mutant (``u_bg_update.writeback_pending`` without reset) survives the release bars. Since R15 the bench's SRAM pin check kills it in ordinary sign-off runs of the 2.1 layout, but a release does not count that check (R15).
- The ring protocol models (``make model``, outside CI, with the ``rumur`` package) were last run for release 1.0. No change since then touches the ring.

Not checked: the metal density rules, and the die-level antenna ratios of the changed pins.
