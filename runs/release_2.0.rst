Frame store release 2.0
=======================

Release 2.0 is the 133 MHz grade of the frame store: a new base-layer layout of the release 1.1 function, closed with ``clk`` at 7.5 ns and taken by the die as a drop-in for 1.x. The function and register map are those of 1.1 (``ID`` 0x4653_0204), and the flag ``STATUS.OVERFLOW_SEEN`` is now an ordinary register on a scan chain. The outline, pins, pin order, keep-out and supply straps are those of release 1.0, so the abstract equals 1.0's apart from the pins' antenna figures. The one layout is signed off twice: against the grade's limits at 7.5 ns (``signoff/frame_store_133.toml``) and against the specification's limits at 8.47 ns (``signoff/frame_store.toml``). The layout runs are recorded in R09, and the release run on a clean clone of d0ecd4d in R10.

Figures
-------

Release 1.1 at 7.5 ns is its signed layout timed at that period in R08, with nothing else run. Slacks are sign-off's, at the slow corner for setup and the worst corner for hold.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R07, R08)
     - release 2.0 (R09)
   * - setup slack at 7.5 ns
     - +0.262 ns
     - +0.194 ns
   * - setup slack at 8.47 ns
     - +1.232 ns
     - +1.164 ns
   * - hold slack, every mode and corner
     - +0.097 ns
     - +0.122 ns
   * - power in the workload, typical corner
     - 16.7 mW at 8.47 ns (not run at 7.5 ns)
     - 18.6 mW at 7.5 ns, 16.5 mW at 8.47 ns
   * - static IR drop, worst rail
     - 0.037%
     - 0.043% at 7.5 ns, 0.038% at 8.47 ns
   * - placed instances without fill
     - 31,407
     - 32,051
   * - cell area
     - 636,374 um2
     - 641,911 um2
   * - hold buffers
     - 2.62% of the cell area (2,355)
     - 2.71% (2,439)
   * - ``clk`` insertion delay and register spread, slow
     - 1.658 ns, 0.350 ns
     - 1.713 ns, 0.258 ns
   * - ``clk`` insertion delay and register spread, fast
     - 0.774 ns, 0.199 ns
     - 0.796 ns, 0.215 ns
   * - SRAM clock lead over the register mean, slow
     - 0.49 to 0.56 ns
     - 0.42 to 0.51 ns
   * - SRAM clock lead over the register mean, fast
     - 0.22 to 0.29 ns
     - 0.18 to 0.26 ns
   * - SRAM lead over its own read registers, derated, slow
     - not measured
     - 0.31 to 0.44 ns
   * - functional flops on the scan chains
     - 5,726 of 5,727 (the flag's spare flop off them)
     - 5,727 of 5,727
   * - pixels a cycle in the workload
     - 8.0
     - 8.0
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Hand-off set
------------

``make views`` writes the 2.0 set to build/views/, with the same files as release 1.0: GDS, abstract, netlist, Liberty at slow and fast, SPEF at slow and fast, an SDC for each mode and the scan order (see Frame store release 1.0, Hand-off set). The timing views and SDC files are written at 7.5 ns, the grade's period. The Frame store integration notes, section Release 2.0, give what changed for the die.

Closed in this release
----------------------

- The 1.1 function is folded into the RTL, the reference model and the bench, and the bench files equal the locked ones. Before any timing change the equivalence tool proved the folded RTL equal to the signed 1.1 netlist (R08).
- The grade's configuration and the 118 MHz configuration sign off the same layout. Each configuration sets the core period for its modes, and no period is written into the flow (R09, design review rows G1 and G2).
- ``drn_ready`` reaches only the four gate enables of the drain FIFO instead of 192 mux selects, because each entry now selects the word above it by ``full_above`` (R08).
- The floorplan reads every signal pin from the release 1.0 abstract, and the floorplan check and the views check compare the pins with it (R09, design review row G5).
- The clock report gives each SRAM's derated lead over its read registers and misses below 0.30 ns (R09, design review row G7).
- Rows G1 to G9 of the Design review, section Release 2.0, 133 MHz grade, are closed.

Known limitations
-----------------

Those of release 1.0 stand, except that every functional flop is on a chain again. 2.0 adds these:

- The pins' antenna figures changed on 179 of 240 pins, because the wiring inside the block is new. The die's antenna check must be run with the 2.0 abstract.
- The read of the 512x64 macros keeps +0.19 ns at 7.5 ns. It is the one path that limits the grade, and it depends on the SRAM clock lead that the tree gives (specification, Release 2.0).
- Global routing needed 0.45 of Metal3 kept back instead of 0.5 to converge with the pins where 1.0 has them. The channel mouths of the east column are the tightest part of the layout.

Not checked: the metal density rules, and the die-level antenna ratios of the changed pins.
