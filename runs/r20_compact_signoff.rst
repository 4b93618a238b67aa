R20 make signoff on a clean clone: the three layouts and six configurations
==========================================================================

This run decides the compact layout. ``make signoff`` ran on a clean clone of f847dc3 beside the lock, with an empty build folder, and built and signed off release 2.1's layout, release 3.1's layout and the compact layout of R19, in that order, each on both of its configurations with every own check, its counted power and the grade's release bars. It took 121 min (7,248 s). Main at the time of this record differs from f847dc3 only in comments of three flow files (the finish gate's mover) and in documents, and a rebuild of the compact layout from those comments gave the same DEF byte for byte. Figures are sign-off's unless a line names the router's timer.

.. image:: images/r20_compact_signed.png
   :width: 600

The picture shows the signed compact layout with the spare cells in red and the corridor stretches kept for wires hatched beside BURST1 and BURST2.

Sign-off
--------

::

    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frame_store: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS counted total 23.868 mW within the limit of 25.600 mW
    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS frame_store_4k_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frame_store_4k: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS counted total 24.538 mW within the limit of 26.000 mW
    SIGNOFF PASS frame_store_4k_133: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS frame_store_compact_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frame_store_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS counted total 24.254 mW within the limit of 25.600 mW
    SIGNOFF PASS frame_store_compact_133: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

The 2,048-word DEF is release 2.1's (MD5 31335fa5...) and the 4K DEF release 3.1's (MD5 f2a7c3dd...) byte for byte, and both layouts' figures equal their record rows. The compact layout's DEF is R19's (MD5 131b3873...), and its figures equal the rows that R19 wrote.

.. list-table::
   :header-rows: 1

   * - compact layout
     - ``frame_store_compact_133`` (7.5 ns)
     - ``frame_store_compact`` (8.47 ns)
     - release 2.1 at the same periods
   * - setup slack
     - +0.652 ns
     - +1.622 ns
     - +0.558 ns, +1.528 ns
   * - hold slack
     - +0.104 ns
     - +0.104 ns
     - +0.102 ns
   * - power in the workload, typical corner
     - 17.163 mW (limit 18.1)
     - 15.207 mW
     - 16.777 mW, 14.864 mW
   * - die area
     - 3,156,490 um2 (limit 3,156,500)
     - same
     - 3,687,309 um2
   * - static IR drop, worst rail
     - 0.034% (0.403 mV)
     - same layout
     - 0.040%

Own checks on the compact layout, in the same run:

- Conformance: 0 of 31,956 instances outside the approved list in the netlist and 0 of 97,017 in the DEF, 312 of them spare.
- Hold buffers: 1,763, 13,385 um2, 1.94% of the cell area (limit 8%).
- Clock report: ``clk`` registers at 1.692 ns on average at slow, spread 0.166 ns; SRAM leads over the register mean 0.655 to 0.729 ns at slow, read leads 0.498 to 0.638 ns derated; no clock branch round a macro, of 7,450 branches on 1,648 clock nets.
- Floorplan check on the routed DEF: 28 of 28 items met against the compact's targets, including the frozen outline (2,413.44 x 1,307.88 um); utilization after the tree and repairs 66.6% by the specification's measure, 56.5% over the whole core. Held to release 2.1's settings the check missed on the outline, the frozen outline and the utilization.
- Scan shift through all nine chains of the routed netlist (713 flops on chains 0 to 6, 714 on chain 7, 70 on chain 8), and the shift failed on the three bad netlists.
- Reset X-check: no control output unknown after reset on the synthesized and routed netlists, and the check caught the netlist without reset and the known start.
- Counted power: 24.254 mW against the limit of 25.6 mW (181.9 pJ a cycle), and the split failed on the doctored total and on a limit just under the count.
- Views: the hand-off set written and read back, the abstract held to the signed layout alone. Its comparison with an earlier abstract is left out, because no earlier abstract has this outline. The check missed on the abstract with the keep-out open on TopMetal2 and on the one with ``drn_ready`` moved.
- Release bars on ``frame_store_compact_133``: PASS, 29 of 30 mutants caught against the 85% bar and 19 of 20 of the control logic against the 70% bar, the survivors being 3 (``u_quad_accum.group_live[0]`` stuck at 1) and 107 (``u_bg_update.writeback_pending`` never reset), as on the 2,048-word layout. The 4K grade gave 28 of 30 and 19 of 20, as in R18.

Timing by group
---------------

Each group's worst path on the signed compact layout at 7.5 ns (``make path-groups LAYOUT=compact GROUPS_STAGE=7_eco``, the router's timer and extraction, slow corner), against release 2.1 (R12) where R12 gives the group:

.. list-table::
   :header-rows: 1

   * - group
     - setup
     - hold
     - worst setup endpoint
     - 2.1 setup
   * - SRAM read
     - +0.654
     - +0.421
     - ``u_bg_update.u_bank1.read_data[63]``
     - +0.530
   * - background update
     - +0.725
     - +0.380
     - ``u_bg_update.g_bank[0].writeback_data[15]``
     - +0.850
   * - coder
     - +0.949
     - +0.396
     - ``u_block_coder.column_mask[21]``
     - +0.899
   * - burst entry
     - +1.172
     - +0.507
     - ``u_burst_store.u_bank2.read_data[60]`` reset
     -
   * - ingress
     - +1.338
     - +0.397
     - ``u_quad_accum.g_point[3].g_column[20].value[11]``
     -
   * - allocator
     - +1.418
     - +0.476
     - ``u_slot_alloc.slot_event``
     -
   * - APB
     - +1.466
     - +0.388
     - ``u_csr.ack_rdata[10]``
     -
   * - drain
     - +1.512
     - +0.379
     - ``u_drain.entry_full[1]`` reset
     -
   * - strip buffer read
     - +1.678
     - +0.481
     - ``u_strip_buffer.u_buffer1.read_data[0]`` reset
     -
   * - pixel inputs
     - +1.692
     - +0.397
     - ``u_pix_ingress.in_frame_start``
     -

The compare-and-update keeps +0.725 ns, 0.125 ns less than on release 2.1's layout, and is still the tightest register-to-register group after the SRAM read.

Density and congestion
----------------------

Each region's cells against its rows on the signed layout, with the tree, repair and hold buffers (``make band-density`` on the ECO round's DEF):

.. list-table::
   :header-rows: 1

   * - region
     - rows (um2)
     - cells (um2)
     - density
     - 2.1 signed
   * - ingress band
     - 320,256
     - 176,955
     - 55%
     - 43%
   * - south band
     - 307,207
     - 170,474
     - 55%
     - 36%
   * - drain band
     - 204,608
     - 103,755
     - 51%
     - 35%
   * - west corridor
     - 113,400
     - 60,231
     - 53%
     - 18%
   * - east corridor (open rows)
     - 71,668
     - 31,288
     - 44%
     - 26%
   * - channels, escapes and the rest
     - 331,139
     - 106,783
     - 32%
     - 30%
   * - all
     - 1,348,278
     - 649,486
     - 48%
     - 35%

The route stage's first global route exceeded the reserves by 10,829 tracks (Metal2 7,041, Metal3 1,233, Metal4 2,171, Metal5 384) with free tracks on every edge. The densest gcells are in the east corridor at the keep-out's foot and at BURST1's top, (1591.2, 403.2) and (1591.2, 511.2) um, 18 wires against a reserve of 8, and the squares with most tracks over the reserves are at (1500, 400), (1500, 300) and (1400, 400) um. After the repairs the incremental route left 663 edges with more wires than free tracks at the east escape beside BURST1, up to 200%, and detailed routing ended with no violation. Release 2.1's first route exceeded the reserves by 4,628 tracks, also with free tracks on every edge.

Area and power against release 2.1
----------------------------------

The outline is 14.4% smaller (3,156,490 against 3,687,309 um2), the cell area 2.3% larger (649,486 against 635,129 um2) and the wires 3.2% shorter (2.612 against 2.700 m). Sign-off's power in the workload rose by 0.386 mW, where the plan expected a small fall. The split (``make power-breakdown``) puts the whole rise in the clock tree:

.. list-table::
   :header-rows: 1

   * - part at 7.5 ns, typical
     - compact
     - 2.1
   * - tree buffers and wires
     - 3.929 mW (1,492 buffers)
     - 3.460 mW (1,142)
   * - SRAM clock branch
     - 0.414 mW
     - 0.472 mW
   * - register clock pins, clock gates
     - 3.004, 0.322 mW
     - 2.998, 0.321 mW
   * - logic, repair buffers, registers' data side
     - 1.047, 1.092, 1.665 mW
     - 1.079, 1.086, 1.670 mW
   * - SRAM (timer), counted SRAM accesses
     - 5.477, 11.851 mW
     - 5.477, 11.851 mW
   * - sign-off total, counted total
     - 17.163, 24.254 mW
     - 16.777, 23.868 mW

The 350 extra tree buffers come from holding the clock gates in place from the channel taps on (specification, Clock of the compact derivative). With the gates held only from the tree stage's repairs on, seed 1's tree had 1,298 clock nets instead of 1,648, but on seed 3 the tree builder still moved the finish gate into the background channel, so the hold stays where it is and costs about 0.47 mW. A hold that lets the tree builder keep the gates where they stand without extra buffers would give that back, and was not found in this run.

CI
--

CI (``.ci/run`` with an empty HOME) passed on a clean clone of c113045 beside the lock in 790 s, with LOCK PASS on every configuration. It now places the compact layout with its floorplan, pin and scan checks (the floorplan check's miss against release 2.1's settings among them), a scan shift, the placed netlist proved equal to the RTL and the early checks, and checks the lock and design description of both compact configurations. A run on e3f779f beside the two sign-off runs of R19 took 1,309 s.

What failed or went unchecked
-----------------------------

- Nothing failed in this run.
- The kit's extra DRC rules and the density rules were not run on the compact layout, and the die-level antenna check was not run.
- Only the default seed's layout was signed off. Seeds 2 to 4 of R19 passed the own bounds on the router's figures and were not signed off.
- The compact layout has no release note yet. Its release, with the hand-off set's sizes and checksums, follows in its own run.
- The power of scenes other than the workload was not estimated on the compact layout (``make power-estimates LAYOUT=compact`` was not run).
