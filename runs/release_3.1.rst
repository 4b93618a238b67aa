Frame store release 3.1
=======================

Release 3.1 is release 3.0's product at the 133 MHz grade: the 4K derivative with its 4,096-word ring, closed at 7.5 ns and signed off at 7.5 ns against the grade's limits (``signoff/frame_store_4k_133.toml``) and at 8.47 ns against the derivative's limits (``signoff/frame_store_4k.toml``). The RTL, register map, ``ID`` (0x4653_1204), function, ports, clocks, modes and scan chains are release 3.0's, and so are the outline, keep-out, pins in their places and order, and supply straps, so the die takes 3.1 as a drop-in for 3.0's slot. The layout differs inside. The 256 read registers of the burst macros hang on late clock branches of their own, since the 1024x64 read does not fit 7.5 ns with 3.0's clocking, and the design is placed and repaired at 7.5 ns. The trial and the first closing layout are recorded in R16 and R17, and the settings tried on four placements and the release in R18.

For the die
-----------

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
     - release 3.1
   * - core clock
     - 8.47 ns
     - 7.5 ns (133 MHz grade) and 8.47 ns
   * - outline, keep-out, pins, supply straps
     - 2,779.68 x 1,701.00 um, keep-out 888.96 x 801.36 um, 238 pins
     - the same
   * - abstract
     - R15's
     - equal to 3.0's in every line but the pin antenna figures (views check)
   * - ``clk`` register insertion delay at slow (clock report, router's extraction)
     - 1.618 ns
     - 1.726 ns, and 2.533 ns for the 256 late read registers
   * - port arcs at slow, this layout less 3.0 (first table entry)
     - --
     - ``drn_*`` outputs -0.43 to +0.46 ns (mean +0.06), ``pix_*`` setup -0.31 to -0.02 ns, ``apb_*`` outputs up to +0.70 ns, the largest single move
   * - power in the workload, typical corner, sign-off's figure and counted
     - 15.06 and 21.82 mW at 8.47 ns
     - 16.90 and 24.54 mW at 7.5 ns, 14.98 mW by sign-off at 8.47 ns
   * - heat planning in the workload
     - 23.0 mW
     - 26.0 mW at 7.5 ns, held by ``make signoff``
   * - busy scene, one frame in steady state, counted (estimate)
     - 50.2 mW typical, 64.2 mW fast at 8.47 ns
     - 56.5 mW typical, 72.1 mW fast
   * - serializer-away scene, one frame in steady state, counted (estimate)
     - not run
     - 52.9 mW typical, 67.5 mW fast
   * - static IR drop, worst rail
     - 0.034% in the workload
     - 0.035% in the workload, about 0.12% scaled to the busy scene at the fast corner (estimate)

The Frame store integration notes, section The 4K derivative at the 133 MHz grade, give the arcs by port group, the scenes and the IR estimate in full.

Figures
-------

Slacks are sign-off's, at the slow corner with 5% OCV for setup and the worst corner for hold, and power is in the locked workload at the typical corner. The figures come from the release run on a clean clone of commit 9e2d64b (R18), unless a row names another run.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 3.1 (R18)
   * - setup slack at 7.5 ns, every mode
     - 0
     - +0.384 ns
   * - setup slack at 8.47 ns, every mode
     - 0
     - +1.354 ns
   * - hold slack, every mode and corner
     - 0 with 50 ps uncertainty
     - +0.112 ns
   * - power in the workload at 7.5 ns, sign-off's figure
     - 18.1 mW (grade)
     - 16.904 mW (14.978 mW at 8.47 ns)
   * - power in the workload at 7.5 ns, SRAM accesses counted
     - 26.0 mW (heat planning)
     - 24.538 mW
   * - static IR drop, worst rail
     - 3%
     - 0.035% (0.031% at 8.47 ns)
   * - placed instances without fill, spare cells
     - about 30,000
     - 30,750, 312 of them spare
   * - cell area
     - --
     - 634,951 um2
   * - hold buffers
     - under 8% of the cell area
     - 1.32% (1,182)
   * - unapproved instances in the netlist and the layout
     - 0
     - 0 of 30,758 and 0 of 157,874
   * - ``clk`` insertion delay and register spread, slow
     - spread at most 0.40 ns
     - 1.726 ns, 0.163 ns; late read registers 2.533 ns, 0.807 ns behind the mean
   * - SRAM clock lead over the register mean, slow; derated over its own read registers
     - 0.4 to 0.8 ns; at least 0.30 ns, 1.05 ns on late branches
     - 0.507 to 0.641 ns; 0.367 to 0.514 ns, burst macros 1.122 to 1.149 ns
   * - clock branches round a macro
     - 0 (own check)
     - 0 of 7,155
   * - functional flops on the scan chains
     - every flop
     - 5,783 in 9 chains, shift simulated on the routed netlist
   * - pixels a cycle in the workload
     - at least 8.0
     - 8.0 (drain 0.992 words a cycle)
   * - coverage, lines and branches
     - 90%, 90%
     - 99.714%, 97.333%
   * - mutants caught at the release bar, all and control
     - 85%, 70%
     - 28 of 30 (93.3%), 19 of 20 (95%)
   * - DRC, LVS, antennas
     - no marker, no waiver
     - pass, pass, pass; the kit's extra rules pass in R18

Hand-off set
------------

``make views RING=4k`` writes the set to build/4k/views/ and reads it back with the views check, which holds every file to the signed DEF and database and the abstract to release 3.0's but for the antenna figures. Each corner's timing view is written in a session that knows only that corner. The sizes and SHA-256 sums are those of the release run.

The views check met 20 of 20 items in the release run (``Views check of build/4k/views: 20 of 20 items met``).

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
     - contents
     - what the views check reads back
   * - ``frame_store.gds``
     - 48,291,790
     - ``13b2de2380888aa94952af320dbdba7377b13069dd0387fcd0d34b953fc014ab``
     - layout with the kit's cell and SRAM layouts merged in, no metal fill
     - present (sign-off's DRC and LVS check the same layout)
   * - ``frame_store.lef``
     - 116,244
     - ``f34e8d17ec42f0aa4c526310e238a3e9eaa9013231860f2f88f70b70e495b988``
     - abstract: outline, pins, keep-out and macro obstructions, supply straps, pin antenna figures
     - outline, 238 pins at their places and sides, keep-out closed on 13 of 13 layers, 52 VDD and 51 VSS straps, equal to 3.0's abstract in 2,062 lines but the antenna figures
   * - ``frame_store.v``
     - 4,262,564
     - ``372413599224f2f782bbce17607db9922e39ba23539b3cfe239c257fe7f5ea26``
     - signed netlist without fill cells, scan stitched
     - linked at each corner, 30,758 instances and 238 ports
   * - ``frame_store_slow.lib``
     - 578,776
     - ``5e75b0f259eb19578773f8c5fadd133c056ab8d4b71b1591d794c3cc8c5dd08d``
     - timing view in the func mode at 1.08 V and 125 C
     - 217 ports with an arc or check, 21 unread or held
   * - ``frame_store_fast.lib``
     - 586,314
     - ``7294e5c14ab6c76218a71567e7cd1ec6022ee66c2d2a493724a94f425ed13611``
     - timing view in the func mode at 1.32 V and -55 C
     - 217 ports with an arc or check, 21 unread or held
   * - ``frame_store_slow.spef``
     - 34,555,398
     - ``641d6d22e4131d6668ff44d29677a888b9674b448bb534c8295ba385ec08c513``
     - parasitics at max RC
     - every loaded driver annotated, no message
   * - ``frame_store_fast.spef``
     - 34,577,145
     - ``da6d1756b575a0c124db7cc11c77df8cdff0631ec2d6166565ca5a0f7bd4f4f4``
     - parasitics at min RC
     - every loaded driver annotated, no message
   * - ``frame_store_func.sdc``
     - 146,542
     - ``0e6b79932478bb31a2804d124a32506b96bc59249432996f1b4b70831632f37d``
     - constraints of the func mode
     - read at each corner, clocks clk and pclk, no message
   * - ``frame_store_shift.sdc``
     - 146,562
     - ``4d68d8270b06953aeeb6dc7de19ee49ee14d764798261632816682b23bb5d1fb``
     - constraints of the shift mode
     - the same
   * - ``frame_store_capture.sdc``
     - 146,564
     - ``b8de76629aa69f4b537c101fba5b87de3f878aa0768824bce125ea706d222d44``
     - constraints of the capture mode
     - the same
   * - ``frame_store_scan.txt``
     - 266,380
     - ``89ceae3f58789a9753a7efac69b5abdf9be4df5095ac3bf6530bf913d50d1c0a``
     - scan chain order
     - 9 chains of 714 (seven chains), 715 and 70 flops

Correction (R21). The two SPEF sums above covered the file's ``*DATE`` header line, which the writer took from the clock, so no rebuild could repeat them, and the sizes alone still matched. Since R21 the SPEF date is the commit's, and the release run of 4.0 rebuilt this layout from commit b4fc275 with the same DEF (SHA-256 ``4dc752f90e36766e6820bc6bc128a029366a590ccab1dab8725de8b5c2e62648``). Its SPEF files differ from those of 3.1's release run in the date line alone, and a second build of the same commit gave the same bytes. Their sums, which hold for a build of commit b4fc275:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, commit b4fc275
   * - ``frame_store_slow.spef``
     - 34,555,398
     - ``6951325e7e536cea7f72127cf6c7cf409188b634405d6e08992b2ac4f5420596``
   * - ``frame_store_fast.spef``
     - 34,577,145
     - ``89ec2dbffe139237eea9dfc21c057be2c6ed8bebafce489d5aa7a5aef36afb93``

Every other file of the set, and the DEF, is unchanged, and the same builds repeat the sums in the table above.

The check is shown missing on two bad abstracts: one whose TopMetal2 obstruction over the keep-out is dropped, and one with a pin moved, which it must miss against the signed layout and against release 3.0's abstract.

::

    MISS keep-out                 (945.60 899.64) to (1834.56 1701.00) um obstructed on 12 of 13 routing and via layers, open on TopMetal2
    MISS pins                     238 signal pins for 238 RTL port bits; drn_ready placed apart from the signed layout; drn_data[28] and drn_ready overlap on Metal3
    MISS same abstract            2062 lines but antenna figures against tests/reference/frame_store_3.0_abstract.lef, first difference at line 1991

The abstract's antenna figures are new for every pin, since the wiring behind each pin is new. The die's antenna check must read them from this abstract. For each port the table gives the largest metal area that the block's own wiring hangs on a pin, the largest gate area behind an input, the smallest diffusion area that drives an output and the largest area ratio that the router left inside the block. Ports without figures are the inputs that no logic reads.

.. include:: ../doc/pin_antenna_4k.rst

Mutants at the release bar
--------------------------

The release bars count the design's own bench alone, and the SRAM pin check, which the configuration runs as an extra bench, counts only in ordinary runs. The release run of ``frame_store_4k_133`` caught 28 of 30 mutants of the whole design (93.3%, bar 85%, four more proved equivalent) and 19 of 20 of the control logic (95%, bar 70%). Each survivor is caught outside that count:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 3 (all)
     - ``u_quad_accum.group_live[0]`` stuck at 1 (``rtl/quad_accum.sv``), which changes power and not function
     - the power assertion in the simulator's bench runs (``make assert-selftest``)
   * - 15 (all)
     - ``~write`` stuck at 1 in the background bank 0 read enable (``rtl/sram_512x64.sv``), so the bank reads during its write-back
     - the SRAM pin check, in every ordinary sign-off run and in the simulator's bench runs
   * - 107 (control)
     - ``u_bg_update.writeback_pending`` never reset (``rtl/bg_update.sv``)
     - the SRAM pin check, in every ordinary sign-off run

The ordinary run of the same configuration caught 29 of 30 and 20 of 20. The margin at the release bar is two mutants of the whole design: two more survivors would leave 26 of 30 (86.7%), met with nothing to spare, and a third would miss the bar. A proof that ends undecided counts its mutant as a survivor, so two of the four equivalence proofs left undecided would leave 28 of 32 (87.5%), met with nothing to spare, and a third would miss. The strip buffer's ``data_select`` proof, mutant 14, has been undecided in earlier runs (release 3.0). The control bar keeps five mutants in hand.

Rebuilding
----------

Clone commit 9e2d64b into a folder of its own with an empty ``build/`` and run ``make signoff``. It builds release 2.1's layout and release 3.1's from the RTL, runs sign-off on all four configurations and every own check on both layouts, and ends each layout with the release bars on its grade's configuration. ``make signoff-4k RING=4k`` builds and signs release 3.1 alone in ``build/4k``, and ``make views RING=4k`` writes its hand-off set. Beside the lock the clone's lock check passes as long as the locked limits stay those of R18.

Closed in this release
----------------------

- The burst read closes at 7.5 ns on late clock branches of the burst macros' read registers, which their macros lead by 1.12 to 1.15 ns derated (bound 1.05 ns), and the compare-and-update by placing and repairing at 7.5 ns (R16, R18).
- The grade's clock settings were tried on four placements, and every own bound held on each (R18). Two other placements had missed the strip buffer's read lead bound with R17's settings, and one had a clock branch round BG0. The flow now keeps a read lead floor on the strip buffer's branch, aims the SRAM leads higher at the tree stage, places the background write-back gates in their channel and repairs setup again after the slew rounds on global routes.
- The serializer-away scene is estimated at three corners, and the busy scene is the busiest (R18).
- The kit's extra DRC rules ran on both layouts with no marker (R18).
- The bench is back in the lock, and every configuration runs the locked bench (R16).

Known limitations
-----------------

- Sign-off's power figure reads the SRAM accesses low, as for releases 2.1 and 3.0, since its timer takes ``A_MEN``, ``A_WEN`` and ``A_REN`` as independent. The die must plan heat with the counted figure, which ``make signoff`` holds to 26.0 mW in the workload.
- The workload is light for this product. The busy scene draws 72.1 mW counted at the fast corner in steady state and the serializer-away scene 67.5 mW (estimates, Frame store integration notes, The 4K derivative at the 133 MHz grade). Those are frame averages. The window in which the serializer-away scene drains while the packer appends was not estimated on its own, and the IR drop of the busy scene (0.12%) is scaled from the workload's.
- Single port arcs moved against release 3.0's by up to 0.70 ns and the register insertion delay rose from 1.618 to 1.726 ns, so the die's timing must read release 3.1's views.
- The abstract's antenna figures are new, so the die's antenna check must take them.
- Margins that stay thin: the late read lead keeps 0.044 ns over its bound on one of the four placements of R18, and the compare-and-update ranges from +0.38 to +0.81 ns routed between them.
- The skipped background write-back of release 2.1 is in this RTL too, and is covered by the bench and three assertions, not by a proof.
- The timing views leave out the crossing paths that end inside the block, as for releases 2.1 and 3.0.
- The ring protocol models were not run again, since nothing in the ring's protocol changed.

Not checked: the metal density rules (fill is the die's) and the die-level antenna ratios of the pins.
