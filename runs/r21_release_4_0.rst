R21 Release 4.0: the compact derivative released, with reproducible views
=========================================================================

This run releases the compact layout of R19 and R20 as 4.0. Before the release run, the hand-off views were made reproducible, the checks that had never run on the compact layout were run, and the routing reserve and spare cells that a later ECO would use were measured. ``make signoff`` on a clean clone of commit b4fc275 beside the lock, with an empty build folder, then built all three layouts in 114 min (6,857 s) and ended in SIGNOFF PASS on all six configurations. No layout changed: the three DEFs are R20's byte for byte. The picture of R20 (``images/r20_compact_signed.png``) shows the released layout.

Views that repeat
-----------------

Release note 3.1 gave SHA-256 sums for its SPEF views, but each SPEF carries a ``*DATE`` line that the writer took from the clock, so a rebuild of the same commit gave other sums with the same sizes. R18 and R20 gave DEF digests without naming them, and they were MD5. Every other view was already byte-stable: the rebuild of R20's compact layout at the start of this run gave the same GDS, abstract, netlist, Liberty, SDC and scan files as R20's release run, and only the two SPEF files differed, in that one line.

The parasitics script now replaces the date with the commit's (``SOURCE_DATE_EPOCH``, which make takes from ``git log``), and fails when no date is given. A second clean clone of b4fc275 built the three layouts' views (``make views`` for each ``LAYOUT``) beside the release run. All 33 files equal the release run's byte for byte, and so do the three DEFs:

.. list-table::
   :header-rows: 1

   * - layout
     - DEF SHA-256
     - views equal in both builds
   * - 2,048-word (release 2.1's, MD5 ``31335fa5...``)
     - ``c8c6719c8cc1d451db0ca4a8ad1d8eb9153e9b437161f4275818d84b571cd867``
     - 11 of 11
   * - 4K (release 3.1's, MD5 ``f2a7c3dd...``)
     - ``4dc752f90e36766e6820bc6bc128a029366a590ccab1dab8725de8b5c2e62648``
     - 11 of 11
   * - compact (R20's, MD5 ``131b3873...``)
     - ``4df9638e72242cfdf72927b8450903ed3216a6a510d3332d9c07f92b2f95f769``
     - 11 of 11

The 4K SPEF files differ from those of release 3.1's own release run in the date line alone, and the 4K set's nine other files repeat 3.1's sums. Release notes 2.1 and 3.1 gain a correction with the sums of commit b4fc275, release note 4.0 lists its set, and every digest from here on is a named SHA-256. The SPEF sums belong to a commit: a build of a later commit writes that commit's date.

Checks that had not run on the compact layout
---------------------------------------------

``make extra-rules LAYOUT=compact`` (a new configuration, ``signoff/frame_store_compact_133_extra_rules.toml``) ran the kit's 862 extra rules on the compact GDS in 1,064 s beside the release run and found no marker (``PASS drc 3 of 3 items passed``), so the flow is unchanged. The pin antenna table of the compact abstract is ``doc/pin_antenna_compact.rst``, written by ``scripts/pin_antenna.py``. The largest figures are ``scan_in``'s, 146.85 um2 of metal and an area ratio of 195.9.

``make power-estimates LAYOUT=compact`` ran on the sign-off folder of R20's ``frame_store_compact_133``, whose layout this run rebuilt byte for byte. The workload on the signed netlist reads 17.152 mW against sign-off's 17.163 mW (``PASS ... 0.07% apart``), and each of its checks failed on its bad input. Counted figures, in mW:

.. list-table::
   :header-rows: 1

   * - scene
     - typical
     - fast
     - slow
     - release 2.1, fast
   * - workload
     - 24.25
     - 30.46
     - 20.26
     - 29.97
   * - bench ``random`` run
     - 25.92
     - 32.56
     - 21.64
     - --
   * - busy frames
     - 45.93
     - 58.51
     - 38.31
     - 57.91
   * - one busy frame, steady state
     - 47.54
     - 60.57
     - 39.67
     - --

The busy scene is the busiest, and the die should plan heat and supply with 60.6 mW where such scenes last. Scaled from sign-off's IR run of the workload (0.403 mV at 17.163 mW and 1.2 V) by the supply current, 60.6 mW at 1.32 V gives about 1.3 mV, 0.10% of the supply. The integration notes give the method and its caveat.

Power and routing reserve
-------------------------

The compact layout draws 0.386 mW more than 2.1 by sign-off's measure, all in the clock tree (1,492 tree buffers against 1,142), because the clock gates are held from the channel taps on. R20 gives the split. It is within the budget, so the flow stays as it is, and release note 4.0 names it as the first item for a later power job.

``make eco-reserve`` is a new report among the signed checks. It reads the routed DEF and lists the spare clusters with their kinds, their distances from the east escape beside BURST1 and from the compare-and-update's write-back registers, and the free tracks of Metal2 to Metal5 at cuts 1 um apart across the east corridor and escape. It fails on a layout without spares (``FAIL no spare cell named spare_* in the DEF``). The release run gave, against 2.1's layout from the same run:

::

    region                       layer      tracks  supply   signal    free   least least at
    east corridor beside BURST1  Metal2        281       0    182.6    97.0      74 y 425.6
    east corridor beside BURST1  Metal4        281       0    221.8    83.2      69 y 402.6
    east escape beside BURST1    Metal2         52       0     42.9     8.7       5 y 421.6
    east escape beside BURST1    Metal4         52       0     51.7     6.6       1 y 334.6
    nearest to east escape beside BURST1:   drain_3 166 um; drain_7 305 um; drain_2 365 um
    nearest to compare-and-update registers: ingress_5 316 um; ingress_6 316 um; ingress_7 316 um

    2.1: escape Metal2 17.4 (least 8), Metal4 11.4 (least 8); corridor Metal2 161.2 (least 81), Metal4 108.7 (least 62)

The escape beside BURST1 has one free Metal4 track at its tightest cut, where the router's estimate after the repairs saw 663 edges short of tracks, up to 200% near (2361.6, 374.4) um. A later ECO should cross that stretch in the corridor or on Metal5. The note gives the full table.

README
------

The README went from 9,304 to 7,052 characters. It keeps one figures table for the three layouts and adds release 4.0 to the release table, and the register clock rows moved to the release notes.

Release run
-----------

::

    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frame_store: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS counted total 23.868 mW within the limit of 25.600 mW
    SIGNOFF PASS frame_store_133: 30 passed; not applicable: frozen, rebuilt, levels, faults   (release bars)
    SIGNOFF PASS frame_store_4k_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frame_store_4k: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS counted total 24.538 mW within the limit of 26.000 mW
    SIGNOFF PASS frame_store_4k_133: 30 passed; not applicable: frozen, rebuilt, levels, faults   (release bars)
    SIGNOFF PASS frame_store_compact_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frame_store_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS counted total 24.254 mW within the limit of 25.600 mW
    SIGNOFF PASS frame_store_compact_133: 30 passed; not applicable: frozen, rebuilt, levels, faults   (release bars)
    make signoff exit 0 after 6857 s

.. list-table::
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - power, sign-off
     - power, counted
   * - ``frame_store_133``, ``frame_store``
     - +0.558, +1.528 ns
     - +0.102 ns
     - 16.777, 14.864 mW
     - 23.868 mW
   * - ``frame_store_4k_133``, ``frame_store_4k``
     - +0.384, +1.354 ns
     - +0.112 ns
     - 16.904, 14.978 mW
     - 24.538 mW
   * - ``frame_store_compact_133``, ``frame_store_compact``
     - +0.652, +1.622 ns
     - +0.104 ns
     - 17.163, 15.207 mW
     - 24.254 mW

Every configuration matched its record, so no record was renewed. The own checks passed on all three layouts, each also failing on its bad inputs, and the views check met 20 of 20 items on the 2,048-word and 4K sets and 19 of 19 on the compact set. At the release bars the 2,048-word and compact grades caught 29 of 30 and 19 of 20 (survivors 3 and 107), and the 4K grade 28 of 30 and 19 of 20 (survivors 3, 15 and 107).

Each group's worst path at 7.5 ns (``make path-groups GROUPS_STAGE=7_eco`` in the second clone, the router's timer and extraction at slow), setup in ns:

.. list-table::
   :header-rows: 1

   * - group
     - 2,048-word
     - 4K
     - compact
     - compact's worst endpoint
   * - SRAM read
     - +0.530
     - +0.367
     - +0.654
     - ``u_bg_update.u_bank1.read_data[63]``
   * - background update
     - +0.850
     - +0.610
     - +0.725
     - ``u_bg_update.g_bank[0].writeback_data[15]``
   * - coder
     - +0.899
     - +1.081
     - +0.949
     - ``u_block_coder.column_mask[21]``
   * - burst entry
     - +1.271
     - +1.018
     - +1.172
     - ``u_burst_store.u_bank2.read_data[60]`` reset
   * - ingress
     - +1.268
     - +0.518
     - +1.338
     - ``u_quad_accum.g_point[3].g_column[20].value[11]``
   * - allocator
     - +1.401
     - +0.969
     - +1.418
     - ``u_slot_alloc.slot_event``
   * - APB
     - +1.552
     - +0.627
     - +1.466
     - ``u_csr.ack_rdata[10]``
   * - drain
     - +1.541
     - +0.934
     - +1.512
     - ``u_drain.entry_full[1]`` reset
   * - strip buffer read
     - +1.496
     - +0.593
     - +1.678
     - ``u_strip_buffer.u_buffer1.read_data[0]`` reset
   * - pixel inputs
     - +1.919
     - +1.882
     - +1.692
     - ``u_pix_ingress.in_frame_start``

The 4K layout's ingress, strip, APB and drain figures are reset paths from ``test_mode``, which sign-off's functional mode holds constant.

Release 3.1 stays buildable: a clone of 9e2d64b in a folder of its own passed ``signoff run signoff/frame_store_4k_133.toml --only design,bench`` (``PASS design 14 of 14``, ``PASS bench 16 of 16``, lock not run).

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 6cb035e, which holds every document of this record but this line, in 767 s, with ``LOCK PASS``.

What failed or went unchecked
-----------------------------

- Nothing failed in the release run.
- The power estimates ran on R20's sign-off folder, not on this run's, whose layout is the same byte for byte. The IR figure of the busy scene is scaled, not run.
- The density rules and the die-level antenna check were not run.
- Only the default seed's layout is signed off, and seed 4 of R19 had the least margin.
- The clock tree's extra 0.47 mW was not worked on, by choice for this release.
- The free-track figures count signal wires, supply shapes and jogs on each layer's tracks. Cell pins, via landings and spacing to wires of other widths are not counted, so the true room is somewhat less.
