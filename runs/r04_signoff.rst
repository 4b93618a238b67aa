R04 Whole sign-off run and RTL freeze
=====================================

Two whole runs of the sign-off command were made on the routed design. The first (07:57 layout of the complete RTL, commit 7e80530 scripts) failed four checks. This record is mostly about the causes and the second run.

First whole run (``signoff run signoff/frame_store.toml -j 8``, 23.6 min):

::

    ERROR mutants      Yosys cannot read the RTL ... unknown module 'slot_alloc'
    ERROR rtl          read_slang: yosys exited with 1
    FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst load_slew14268/A 1.508 ns (at most 1)
    ERROR record       runs/signoff.csv has no row for frame_store
    SIGNOFF FAIL frame_store (not signed off): 26 passed; failed: mutants, rtl, electrical, record

The design description still listed the RTL from before the ring back end was added, so the mutant and RTL checks could not elaborate it; the list now follows rtl/. The slew misses were a buffer chain at the dead east end of the BURST0/BURST1 channel, which reached the drain band only around BURST1, since no vertical signal layer crosses a macro. A first ECO repair made it worse (4 pins, 1.51 ns), because the repair judged the nets on estimates while the detours appear only once routed. The fix was in the floorplan and the flow: each macro column stands 15 um off its side edge as a wires-only escape, and the flow's layout mode repairs slew to 0.75 ns, a quarter under the limit, because sign-off reads the slow corner with a tenth more wire capacitance. Hold is repaired again after the slew buffers on global routes, which the first try of the tighter limit had broken (-0.098 ns at fast, where the route stage stops).

Second whole run (commit f73730c RTL and bench, scripts of 67e902b, ``--record``, 26.9 min):

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS frame_store: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, slow corner
     - +0.499 ns
     - +0.209 ns
   * - hold slack
     - +0.123 ns
     - +0.116 ns
   * - slew misses
     - 2 pins, 1.508 ns
     - none
   * - placed instances
     - 31,058
     - 31,004
   * - cell area
     - 626,765 um2
     - 630,573 um2
   * - outline
     - 2427.4 x 1519.6 um
     - 2457.1 x 1500.7 um
   * - static IR drop
     - 0.047%
     - 0.042%
   * - power, workload
     - 16.9 mW
     - 17.5 mW
   * - lines, branches covered
     - 99.7%, 99.1%
     - 99.7%, 99.3%
   * - mutants caught (all, control)
     - could not run
     - 93.3%, 95.0%
   * - DRC, LVS
     - pass, pass
     - pass, pass

The project's own checks on the same layout (``make conformance hold-area clock-report check-floorplan scan-shift reset-xcheck``) all passed: no unapproved instance in the netlist or the DEF, hold buffers 2.24% of the cell area, every SRAM clock 0.4 to 0.8 ns ahead of the register mean at the slow corner, 22 of 22 floorplan items, all nine chains shifting, and no unknown control output after reset. The layout that these checks read was rebuilt after a script edit that changes no result, and its 131,131 placed components are identical to those the sign-off run read.

The setup slack fell from +0.50 to +0.21 ns, the cost of the extra slew buffers; the worst paths are still the 512x64 read data into the wrapper registers.

Mutant survivors of the second run, each worked through without a proof:

- ``u_strip_buffer.data_select`` never reset: it copies the reset read select at every clock edge, and no strip-buffer read happens for about 200 cycles after a reset.
- ``u_bg_update.writeback_pending`` never reset: the leftover write-back lands a few cycles after reset, before any beat is taken, and the seeding frames that follow every reset overwrite all 1,024 background words before any is read.
- ``u_block_coder`` with ``free`` ignoring ``active``: a strip task can only arrive in or after the cycle the previous strip's reads end, because strips are at least 256 beats.

A release run then rebuilt everything from a clean clone of commit b4021ba with ``make signoff`` (33 min in all, 4 threads for the layout and 8 for the sign-off command): the same figures, ``SIGNOFF PASS frame_store: 30 passed``, the record check within its 2% of runs/signoff.csv, and every one of the project's own checks passed, each also failing on its bad input.

RTL freeze was declared after this run. The outline is fixed at 2457.12 x 1500.66 um (die area 3,687,302 um2) from the approved-list netlist of commit f73730c (526,230 um2 of standard cells after scan replacement and 1,086,975 um2 of SRAM), at 52.8% of the core less the keep-out.

Not checked by this run: metal density (no fill is drawn), the inside of the SRAM macros, glitch power, and the crossing from ``rst_n`` into the bridge's capture flop, which is listed with its reason rather than verified.
