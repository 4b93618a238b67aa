R14 The 4K derivative: first full pass, RTL freeze, and release 2.1 rebuilt beside it
=====================================================================================

This run takes the derivative from the trial placement of R13 to a routed layout with GDS, hand-off views, a whole sign-off run and every own check, declares its RTL freeze with the outline, and rebuilds release 2.1's layout from main in the same ``make signoff``. The derivative's first whole sign-off run failed on one item, the record, because ``runs/signoff.csv`` had no row for ``frame_store_4k``; every other check passed. A second run with ``--record`` wrote the row and ended in SIGNOFF PASS, so ``signoff/pending`` stays empty.

.. image:: images/r14_4k_routed.png
   :width: 600

The picture shows the routed derivative, with the spare cells in red and the drain logic reaching west from the drain band below the keep-out.

RTL freeze and outline
----------------------

No run called for an RTL change, so the derivative's RTL was frozen as R13 built it (commit 4fc0f73's RTL), and its outline was fixed from the 53% starting utilization over that restricted-list netlist (specification, Floorplan of the derivative):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after scan replacement, SRAM
     - 534,960 um2, 1,542,350 um2
   * - keep-out share of the die, aspect, side escapes
     - 15%, 1.6:1, 15 um
   * - die
     - 2,779.68 x 1,701.00 um, 4,728,236 um2, 1.634:1
   * - core
     - 2,759.52 x 1,678.32 um, 4,631,358 um2
   * - keep-out
     - 888.96 x 801.36 um at (945.60, 899.64), 15.1% of the die
   * - utilization at the start
     - 52.9% over the core less the keep-out, 44.9% over the whole core
   * - utilization of the routed layout
     - 55.6% and 47.2% (after the tree and repairs, without fill)

The outline is a goal on ``die_area_um2`` (at most 4,728,300 um2). It stood in ``signoff/frame_store_4k.toml`` for this run and has since moved into the derivative's locked limits file (R15).

Stage by stage
--------------

Slow corner with 5% OCV and 0.25 ns of uncertainty; hold is the worse corner. The layout needed no change of its own after R13 beyond the write registers' place, and the whole flow from the floorplan to the ECO round took 69 s on four threads (detailed routing on eight).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - what happened
   * - placement (ideal clocks)
     - -0.201
     - --
     - SRAM read group without the clock lead (R13)
   * - clock tree
     - +0.649
     - +0.100
     - SRAM leads 0.48 to 0.52 ns; 1,133 hold buffers
   * - global route
     - +0.605
     - +0.098
     - no overflow of the real capacity; 78 hold buffers
   * - detailed route and repair on extracted wires
     - +0.577
     - +0.108
     - 0 router violations; 251 hold buffers
   * - ECO round
     - +0.577
     - +0.108
     - 24 nets repaired for slew, 0 DRC markers, 0 antenna violations
   * - sign-off, every mode and corner
     - +0.603
     - +0.106
     - every check passed but the record (first run)

Sign-off
--------

``signoff run signoff/frame_store_4k.toml``, first whole run (30 min at -j 14, DRC 28 min of it):

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  goals        2 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL frame_store_4k (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record item read "runs/signoff.csv has no row for frame_store_4k: run once with --record, and commit it". The second run with ``--record`` on the same layout:

::

    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  goals        2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frame_store_4k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record was committed at 909956e. A later run on the same layout compares its figures with that row and passes within 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - 4K derivative
     - release 2.1 at 8.47 ns (R12)
   * - setup, hold (ns)
     - +0.603, +0.106
     - +1.528, +0.102
   * - placed instances, cell area
     - 31,085, 642,390 um2
     - 30,504, 635,129 um2
   * - hold buffers
     - 1,462, 1.63% of the cell area
     - 1,408, 1.57%
   * - power by sign-off, counted
     - 15.062 mW, 21.821 mW
     - 14.864 mW, 21.142 mW
   * - static IR drop
     - 0.034%
     - 0.035%
   * - DRC, LVS, antennas
     - 0 markers, pass, pass
     - the same
   * - coverage, mutants
     - 99.71% and 97.33%; 28 of 30 and 19 of 20
     - 99.71% and 97.30%; 29 of 30 and 19 of 20

Worst paths by group
--------------------

On the routed layout, at slow (``make path-groups RING=4k GROUPS_STAGE=7_eco``):

.. list-table::
   :header-rows: 1

   * - group
     - setup (ns)
     - hold (ns)
     - worst setup endpoint
   * - SRAM read
     - +0.577
     - +0.428
     - ``u_burst_store.u_bank0.read_data[60]`` from ``A_DOUT[60]``
   * - background compare-and-update
     - +0.925
     - +0.396
     - ``u_bg_update.g_bank[1].writeback_data[15]``
   * - coder
     - +1.238
     - +0.373
     - ``u_block_coder.column_mask[18]``
   * - ingress
     - +1.669
     - +0.395
     - ``u_quad_accum.g_point[0].g_column[25].value[11]``
   * - APB registers
     - +1.805
     - +0.387
     - ``u_csr.g_counter[0].low[9]`` (reset from ``test_mode``)
   * - allocator
     - +1.958
     - +0.435
     - ``u_slot_alloc.write_pointer[11]``
   * - strip buffer
     - +2.101
     - +0.480
     - ``u_strip_buffer.u_buffer0.read_data[63]`` (reset from ``test_mode``)
   * - drain and ``drn_ready``
     - +2.201
     - +0.400
     - ``u_drain.g_entry[3].u_entry_gate`` from ``drn_ready``
   * - SRAM write
     - +3.936
     - +0.290
     - ``u_strip_buffer.u_buffer1.u_macro/A_MEN``

The SRAM read is the critical path, as design review D2 expects. On the worst one the SRAM clock arrives at 1.197 ns, the macro's clock-to-output is 7.680 ns with the derate, the wire to the register adds nothing measurable and no buffer stands on it, and the read register's clock arrives at 1.560 ns after the period, so the lead over the register is 0.363 ns before uncertainty (0.250 ns) and setup (0.325 ns). The clock report gives every bank's derated lead over its own read registers:

.. list-table::
   :header-rows: 1

   * - macro
     - lead over the register mean at slow (ns)
     - derated lead over its read registers (ns)
   * - BURST0, BURST1
     - 0.478
     - 0.362, 0.376
   * - BURST2, BURST3
     - 0.506
     - 0.390, 0.386
   * - BG0, BG1
     - 0.521
     - 0.418, 0.401
   * - SB0, SB1
     - 0.503
     - 0.321, 0.333

The ``clk`` registers arrive at 1.618 ns on average at slow and spread by 0.206 ns (0.080 ns at fast); 94.2% of them sit behind a clock gate.

Drain band
----------

The band holds cells at a density of 0.45 of its 17 rows on the routed layout (0.41 at placement), against the placement density of 0.60. Of the drain's named cells 51% stand in the band and 49% west of it, and 83% of the burst write registers stand west of the column. On the global routes 256 gcell edges around the band exceed the adjusted capacity (the capacity less the layer reserves), by at most 9 tracks, all at the east edge beside the drain pins and all with free tracks; the tightest area of the die (116%) is at the west edge beside the strip channel. Detailed routing left no violation.

Clock branches across a macro
-----------------------------

R12 left open that the tree stage taps a gated branch into a channel but not out of one, and that nothing would catch a branch beyond a macro. The clock report now takes every clock net of the routed layout and every driver-to-load branch on it, and lists a branch whose two L-shaped paths both run into a macro deeper than its halo, and a net whose wires run over one. On the derivative it found none among 7,202 branches on 1,392 clock nets, and none on release 2.1's signed layout either (7,109 branches). It lists three branches when the tap of channel A is moved into the north burst channel, which is its bad case. No branch was tapped.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result on the 4K layout
   * - conformance
     - 0 unapproved instances in the netlist and in the layout; 312 spare cells
   * - hold-buffer area
     - 1,462 buffers, 1.63% of the cell area (limit 8%)
   * - clock report
     - pass (leads and spread above); 0 clock branches across a macro
   * - floorplan and pins
     - 27 of 27 items on the routed layout, with ``--pin-order`` against the 1.0 abstract
   * - scan shift
     - 9 chains (714 flops on chains 0 to 6, 715 on chain 7, 70 on chain 8 on ``pclk``), shifted on the routed netlist; three bad netlists and two bad chain lists caught
   * - reset X-check
     - pass on the synthesized and the routed netlist; a flop without reset and a known start caught
   * - counted power
     - 21.821 mW within the heat-planning figure of 23.0 mW; shown failing with a limit of 21.811 mW and on a sign-off total that the parts do not add up to (19.566 mW against 15.062 mW)

The heat-planning figure is the counted power with 5% added and rounded up to 0.1 mW (specification, Clock, power and sign-off of the derivative).

Release 2.1 rebuilt beside it
-----------------------------

``make signoff`` on a clean clone of commit 909956e beside the lock, with an empty build folder, built both layouts in their own folders and ran the three sign-offs in 74 min:

::

    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frame_store: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS counted total 23.868 mW within the limit of 25.600 mW
    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS frame_store_4k: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS counted total 21.821 mW within the limit of 23.000 mW

The 2,048-word layout from main is release 2.1's signed DEF byte for byte, and so are its GDS, netlist, abstract and timing views, since its netlist is 2.1's and the flow's changes leave that layout's path as it was. Its record was not renewed: its figures passed the record check against R12's row (18 of 18 items), and so did the derivative's against the row of 909956e. Every own check passed on both layouts: on the 2,048-word layout 0 unapproved instances of 30,512 and of 129,958, 1,408 hold buffers (1.57%), the clock report with 0 clock branches across a macro among 7,109, 24 of 24 floorplan items, the scan shift of nine chains and the reset X-check; on the derivative the same checks as in the table above, with a 4K DEF equal to the one recorded. CI (``.ci/run``, empty HOME) passed on clean clones of 20956b2 in 13 min 31 s and of 452d68a in 14 min 40 s, LOCK PASS.

What failed or went unchecked
-----------------------------

- The first whole sign-off run failed on the record alone, before the row existed.
- Density rules are not checked (sign-off notes it), as for release 2.1; fill is the die's.
- Mutants on ``frame_store_4k`` caught 28 of 30 here and 27 of 30 in R13: one strip buffer mutant is proved equivalent in one run and undecided in another, one above the bar of 26. The new survivor (the background read enable during a write-back) is argued in R13.
- The busy-scene and corner estimates (``make power-estimates``) were not run on the derivative, and a scene that uses the larger ring draws more than the workload.
- The die-level antenna check of the derivative's pins and its abstract against the die are the die's; the derivative's abstract is new and is checked only against its own DEF.
- The timing views leave out the crossing paths that end inside the block, as for release 2.1.
