R01 First synthesis and the choice of BG_POINTS
================================================

The whole RTL was synthesized at ``BG_POINTS`` = 4 with the approved list as the only cells (commit 5a968e2, ``make synth``). The flat netlist has 19,926 cells, 5,726 of them registers and 129 clock gates, with 443,116 um2 of standard cells and 1,086,975 um2 of SRAM. Every cell is on the approved list. The synthesis estimate meets 8.47 ns with 0.03 ns to spare, and the netlist was proved equal to the RTL.

Cells by unit, from a second run with the units kept in place (4.6% above the flat count):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
   * - ``quad_accum``
     - 4,831
     - 1,681
     - 116,109
   * - ``slot_packer``
     - 4,480
     - 1,583
     - 114,012
   * - ``bg_update``
     - 3,894
     - 550
     - 61,998
   * - ``block_coder``
     - 3,164
     - 381
     - 47,742
   * - ``csr``
     - 1,418
     - 275
     - 26,331
   * - ``burst_store``
     - 1,170
     - 444
     - 30,760
   * - ``drain``
     - 613
     - 275
     - 19,519
   * - ``slot_alloc``
     - 453
     - 44
     - 7,399
   * - ``pix_ingress``
     - 423
     - 289
     - 16,101
   * - ``strip_buffer``
     - 237
     - 132
     - 8,548
   * - ``apb_bridge``
     - 125
     - 68
     - 4,052

The region sums and the residual buffers are the largest parts, as planned (1,681 and 1,583 registers). The first integration of the RTL gave 18,310 synthesized cells at ``BG_POINTS`` = 3 and 16,624 at 2 (not placed), and the frozen RTL was synthesized again at every count, as the table below gives. Placement added 6,296 cells (scan replacement keeps the count, repair and ties add), and the clock tree, hold repair and local tie cells brought the routed design to 29,426 placed instances (R03). At the same ratio of placed to synthesized cells (1.48), three points would give about 27,000 placed instances and two about 24,500. Four points come nearest the planned 30,000, so ``BG_POINTS`` stays at 4.

Synthesis at each accepted point count
--------------------------------------

The frozen RTL was synthesized at 2, 3 and 4 points from commit d72da0c with ``make synth BG_POINTS=N SYNTH_DIR=build/synth_bgN``. The flat netlists hold the same eight SRAM macros (1,086,975 um2) in every case, and every cell is on the approved list. The figure at 4 points repeats the first synthesis exactly.

.. list-table::
   :header-rows: 1

   * - ``BG_POINTS``
     - cells
     - registers
     - clock gates
     - standard-cell area (um2)
     - estimated setup slack (ns)
   * - 2
     - 16,580
     - 4,764
     - 129
     - 370,862
     - +0.19
   * - 3
     - 18,244
     - 5,245
     - 129
     - 407,211
     - +0.03
   * - 4
     - 19,926
     - 5,726
     - 129
     - 443,116
     - +0.03

Each point adds 481 registers and about 36,100 um2. Most of it is in ``quad_accum`` (911, 1,296 and 1,681 registers) and ``bg_update`` (390, 470 and 550), which hold one region sum and one background lane per point. The number of clock gates does not change with the point count. The slack is the synthesis estimate of the layout, and its worst path is the background compare and update into a bank's write-back register at every count. None of these netlists was placed, and the signed design stays at 4 points.

