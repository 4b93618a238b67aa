R03 First clock tree, route and layout sign-off checks
======================================================

The 06:44 netlist (the R01 RTL before the ring back end was finished, md5 3d6e4a47) was taken through clock tree, routing and finish with the scripts of commit 6a3be47, and the layout groups of the sign-off command were run on it (``signoff run --only placement,grid,antenna,routing,parasitics,electrical,macros,slack,clocks`` and ``--only drc,lvs``). The rest of sign-off (function, logic, power, IR drop) was not run on this layout.

The first sign-off run failed ``electrical``:

::

    20 slew violations, worst 1.154 ns, at reset pins behind a tie tree
    8 ports that switch have no buffer

Synthesis drove 4,550 constant pins (the reset pins of registers without a reset) through 824 buffers and inverters behind two tie cells. The router's timer treats those nets as constant and never repaired them, while sign-off times them. The clock tree stage now replaces the trees with 1,756 local tie cells and puts a buffer on every switching port that met logic directly. Two slew misses (1.107 ns) remained on nets that detour around a macro, which came out about a third longer after detailed routing than global routing had estimated. The route stage now repairs slew, load and hold on the extracted wires and reroutes the nets it touched. The platform's RC script also gave vias a tenth of the technology LEF's resistance, which sign-off uses, so the stage scripts now take the LEF values.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fixes
   * - electrical
     - 20 slew, 8 ports
     - pass (28 of 28)
   * - setup slack, sign-off (slow)
     - --
     - +0.878 ns
   * - hold slack, sign-off
     - --
     - +0.111 ns
   * - hold buffers
     - --
     - 1,631, 1.86% of cell area
   * - router DRC, KLayout DRC, LVS
     - --
     - 0, pass (27 min), pass (18 min)

Clock tree at the slow corner: register arrivals have a mean of 1.535 ns and a spread of 0.212 ns over 5,668 registers. The SRAM clock pins, on their own branch, lead the register mean by 0.53 to 0.57 ns, inside the planned 0.4 to 0.8 ns. Every clock and ``scan_en`` net has at most 8 loads. A hold margin of 0.1 ns after detailed routing doubled the hold buffers (2,892, 3.2%), so the margin is 0.1 ns at the clock tree and 0.05 ns after routing.

Open from this run: no metal fill and no density check; the register skew is not bounded by a setting; the Liberty views drop exceptions that end inside the block.
