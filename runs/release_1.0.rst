Frame store release 1.0
=======================

Release 1.0 is the block signed off in run R06, a clean clone of commit 6132936 on which ``make signoff`` ended in SIGNOFF PASS with the project's own checks passed, and ``make release`` then passed the sign-off command's release bars. The layout, RTL and scripts are those of run R05b.

Hand-off set
------------

``make views`` writes it to build/views/ from the signed database (the ECO round, stage 7_eco), and the views check reads it back. The Frame store integration notes describe each file.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``frame_store.gds``
     - layout, kit cells and SRAMs merged
   * - ``frame_store.lef``
     - abstract, keep-out obstructed on every layer, supply straps open on TopMetal2
   * - ``frame_store.v``
     - signed netlist, without fill
   * - ``frame_store_slow.lib``, ``frame_store_fast.lib``
     - timing views, each written in a session of its own corner
   * - ``frame_store_slow.spef``, ``frame_store_fast.spef``
     - parasitics at max RC and min RC
   * - ``frame_store_func.sdc``, ``frame_store_shift.sdc``, ``frame_store_capture.sdc``
     - constraints of each mode, self-contained, written from the signed database
   * - ``frame_store_scan.txt``
     - scan chains: clock, ports, length and flop order
   * - ``scripts/cell_list.py``, ``scripts/check_cells.py``
     - the approved-list script and the conformance check, for the die's own netlist

Closed in this release
----------------------

- The layout carries 312 spare cells in 24 clusters for later metal-only changes (R05b, design review row H1).
- Five more register groups that share an enable are behind clock gates, and the clock report gives the gated share and the register clock spread (R05b, design review row H2).
- The workload's pixel rate counts only frames that commit and match the reference model, and the workload fails unless all five do (R05a, design review row H8).

Known limitations
-----------------

- The block has no metal fill, and the kit's density rules were not checked on it. Fill and density are left to the die.
- One mutant survives at sign-off: the background write-back flag without its reset (``u_bg_update.writeback_pending``). Run record R05a argues that it cannot change an output, but this is not proved.
- ``BG_POINTS`` 2 and 3 are simulated by a short bench set only, outside sign-off, and never placed. The signed design has 4.
- The timing views leave out the paths that end inside the block on a bounded clock crossing.
- Sign-off lists the ``rst_n`` crossing into the bridge's capture flop with its reason and does not verify it.
- The register clock spread is bounded by the project's own clock report at 0.40 ns, not by a limit of the specification.
- The ring protocol models (``make model``) run outside CI and need the ``rumur`` package. They passed for this release in the working build of commit 6132936 (3 models pass and 13 seeded faults are caught, 2 min).
- The spare flops are on no scan chain.
