Frame store release 3.0
=======================

Release 3.0 is the 4K derivative, the first release of the frame store with a 4,096-word ring. It is made for the die of the next product of the inspection line, which shares its serializer with another stream, so the drain is away for part of each frame and heavier scenes must wait in the ring. The top module, RTL, function, register map, ports, clocks, modes and scan chains are release 2.1's, with the ring size set by the design description ``design_4k.json``. It runs at 118 MHz (8.47 ns) only and is signed off against its own limits (``signoff/frame_store_4k.toml``). Its layout is the one recorded in R14, rebuilt from a clean clone in R15.

For the die
-----------

3.0 is a block of its own, not a drop-in for 2.1. The die must take its new outline, pin places, supply straps, abstract, timing views and power.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 3.0
   * - core clock
     - 7.5 ns (133 MHz grade) and 8.47 ns
     - 8.47 ns only
   * - ring, ``RING_LEVEL``
     - 2,048 words, ``[11:0]``
     - 4,096 words, ``[12:0]``
   * - ``ID``
     - 0x4653_0204
     - 0x4653_1204
   * - burst banks
     - four ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - four ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
   * - background store and strip buffer
     - two 512x64 and two 256x64
     - the same
   * - outline
     - 2,457.12 x 1,500.66 um, 3,687,302 um2
     - 2,779.68 x 1,701.00 um, 4,728,236 um2, 1.634:1
   * - TSV keep-out, no cells or routing on any layer
     - 568 x 975 um
     - 888.96 x 801.36 um from (945.60, 899.64) to the north edge, 15.1% of the die
   * - pins
     - release 1.0's places
     - 238 pins with 2.1's names, edges, layers and order, at new places; the 66 drain pins at 0.84 um
   * - supply straps on TopMetal2
     - 5 um wide, 48 um apart for each net
     - the same pitch on the new outline, split level with the keep-out
   * - power in the workload, typical corner, sign-off's figure and counted
     - 14.86 and 21.14 mW at 8.47 ns
     - 15.06 and 21.82 mW
   * - heat planning
     - 25.6 mW at 7.5 ns in the workload
     - 23.0 mW in the workload; 64.2 mW at the fast corner in scenes that keep the ring full

The Frame store integration notes, section The 4K derivative, give the pin places, the straps, the clock arrivals, the views and the power in full. The Frame store interface, section The 4K derivative, gives the register differences.

Figures
-------

Slacks are sign-off's, at the slow corner for setup and the worst corner for hold. Power is in the locked workload at the typical corner. The figures come from the release run on a clean clone of commit e74fbbf (R15), whose layout is R14's byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 3.0 (R15)
   * - setup slack at 8.47 ns, slow corner with 5% OCV, every mode
     - 0
     - +0.603 ns
   * - hold slack, every mode and corner
     - 0 with 50 ps uncertainty
     - +0.106 ns
   * - power in the workload, sign-off's figure
     - not a limit of the derivative
     - 15.062 mW
   * - power in the workload, SRAM accesses counted
     - 23.0 mW (heat planning)
     - 21.821 mW
   * - static IR drop, worst rail
     - 3%
     - 0.034%
   * - placed instances without fill, spare cells
     - about 30,000
     - 31,085, 312 of them spare
   * - cell area
     - --
     - 642,390 um2
   * - hold buffers
     - under 8% of the cell area
     - 1.63% (1,462)
   * - unapproved instances in the netlist and the layout
     - 0
     - 0 of 31,093 and 0 of 158,122
   * - ``clk`` insertion delay and register spread, slow
     - spread at most 0.40 ns
     - 1.618 ns, 0.206 ns
   * - SRAM clock lead over the register mean, slow; derated over its own read registers
     - 0.4 to 0.8 ns; at least 0.30 ns
     - 0.478 to 0.521 ns; 0.321 to 0.418 ns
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
     - 27 of 30 (90%), 19 of 20 (95%)
   * - DRC, LVS, antennas
     - no marker, no waiver
     - pass, pass, pass

Hand-off set
------------

``make views RING=4k`` writes the set to build/4k/views/ and reads it back with the views check, which holds every file to the signed DEF and database. In the release run it met 19 of 19 items.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - what the views check reads back
   * - ``frame_store.gds``
     - layout with the kit's cell and SRAM layouts merged in, no metal fill
     - present (the GDS is otherwise checked by sign-off's DRC and LVS on the same layout)
   * - ``frame_store.lef``
     - abstract: outline, pins, keep-out and macro obstructions, supply straps, pin antenna figures
     - outline against the signed layout, 238 pins for 238 port bits at their places, pin sides, the keep-out closed on 13 of 13 routing and via layers, 52 ``VDD`` and 51 ``VSS`` straps on TopMetal2
   * - ``frame_store.v``
     - signed netlist without fill cells, scan stitched
     - linked in the timer at each corner, 31,093 instances and 238 ports
   * - ``frame_store_slow.lib``, ``frame_store_fast.lib``
     - timing views in the func mode, each written in a session with its corner alone
     - 217 ports with an arc or check against their clock and 21 unread or held by the func mode, at 1.08 V and 125 C, and at 1.32 V and -55 C
   * - ``frame_store_slow.spef``, ``frame_store_fast.spef``
     - parasitics at max and min RC
     - read onto the netlist at each corner, every loaded driver annotated, no message
   * - ``frame_store_func.sdc``, ``frame_store_shift.sdc``, ``frame_store_capture.sdc``
     - constraints of each mode
     - read at each corner with clocks ``clk`` and ``pclk`` and no message
   * - ``frame_store_scan.txt``
     - scan chain order
     - 9 chains of 714 (seven chains), 715 and 70 flops

The check is shown missing on two bad abstracts made from the 3.0 abstract: one whose TopMetal2 obstruction over the keep-out is dropped, and one with ``drn_ready`` moved two tracks north, where it overlaps ``drn_data[28]``.

::

    MISS keep-out   (945.60 899.64) to (1834.56 1701.00) um obstructed on 12 of 13 routing and via layers, open on TopMetal2
    MISS pins       238 signal pins for 238 RTL port bits; drn_ready placed apart from the signed layout; drn_data[28] and drn_ready overlap on Metal3

The abstract's antenna figures are new for every pin, since the outline and the wiring behind each pin are new. The die's antenna check must read them from this abstract. For each port the table gives the largest metal area that the block's own wiring hangs on a pin, the largest gate area behind an input, the smallest diffusion area that drives an output and the largest area ratio that the router left inside the block. Ports without figures are the inputs that no logic reads.

.. include:: ../doc/pin_antenna_4k.rst

Rebuilding
----------

Clone commit e74fbbf into a folder of its own with an empty ``build/`` and run ``make signoff``. It builds release 2.1's layout and the derivative's from the RTL, runs sign-off on all three configurations and every own check, and ends with the release bars on ``signoff/frame_store_133.toml`` and ``signoff/frame_store_4k.toml``. ``make signoff-4k RING=4k`` builds and signs the derivative alone in ``build/4k``, and ``make views RING=4k`` writes its hand-off set.

Closed in this release
----------------------

- ``make signoff`` on a clean clone of commit e74fbbf rebuilt release 2.1's layout and the derivative's in 82 min. It ended in SIGNOFF PASS on all three configurations with the project's checks passed on both layouts and the counted power within 25.6 mW and 23.0 mW, and the release bars passed on ``signoff/frame_store_133.toml`` and ``signoff/frame_store_4k.toml`` (R15).
- The outline is held by a goal in the derivative's locked limits, a die area of at most 4,728,300 um2 (R15).

Known limitations
-----------------

- Sign-off's power figure reads the SRAM accesses low, as for release 2.1, since its timer takes ``A_MEN``, ``A_WEN`` and ``A_REN`` as independent. The die must plan heat with the counted figure, which ``make signoff`` holds to 23.0 mW in the workload.
- The workload is light for this product. A scene that keeps the 4,096-word ring full draws 50.2 mW counted at the typical corner and 64.2 mW at the fast corner in steady state (estimates, Frame store integration notes, Power of the derivative). A scene with the serializer away was not run; it moves fewer words a frame than that scene.
- 7.5 ns is out of reach without another read stage, because the 1024x64 reads about 0.85 ns slower than the 512x64. The derivative has no 133 MHz grade.
- Its mutant bar at a release is met with one mutant to spare (27 of 30, bar 85%). Three mutants survive the release run, which counts the main bench alone: the accumulator input mutant of release 2.1 (power only, caught by an assertion in the simulator), the background read enable held during a write-back and, in the control set, the write-back flag without reset. The SRAM pin check kills the last two in every ordinary sign-off run, where it counts as an extra bench, but sign-off does not count an extra bench at a release. A strip buffer mutant (``data_select`` never reset) was proved equivalent in some runs and left as a survivor with an undecided proof in others, this one included. The bar then rests on that proof.
- The bench is out of the lock for this release, because the SRAM pin check was added to it. It must go back into the lock before any later job on speed, power or area.
- The skipped background write-back of release 2.1 is in this RTL too, and is covered by the bench and three assertions, not by a proof.
- The abstract is new. It is checked against its own signed DEF and not against an earlier abstract, and the die's antenna and pin checks must take it with the figures above.
- The timing views leave out the crossing paths that end inside the block, as for release 2.1.
- The ring protocol models were not run again for the 4,096-word ring, whose protocol does not depend on the ring size.

Not checked: the metal density rules (fill is the die's), the die-level antenna ratios of the new pins, and the kit's extra DRC rules, which sign-off leaves out at a release of over 10,000 cells.
