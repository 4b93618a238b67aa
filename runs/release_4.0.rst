Frame store release 4.0
=======================

Release 4.0 is the compact derivative: release 2.1's function in an outline 14.4% smaller, made for the die's lower slot. The RTL, register map, ``ID`` (0x4653_0204), ports, clocks, modes, scan chains and port budgets are release 2.1's, and the locked bench is unchanged. The outline, keep-out, pin positions and supply straps are new, so the die takes a new abstract and new timing views, and 4.0 is not a drop-in for 2.1's slot. The layout is closed at 7.5 ns and signed off at 7.5 ns against the grade's limits (``signoff/frame_store_compact_133.toml``) and at 8.47 ns against the specification's limits (``signoff/frame_store_compact.toml``). The floorplan trial is recorded in R19, the first sign-off in R20 and the release in R21.

For the die
-----------

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 4.0
   * - core clock
     - 7.5 ns (133 MHz grade) and 8.47 ns
     - the same
   * - outline
     - 2,457.12 x 1,500.66 um (3,687,309 um2), 1.64:1
     - 2,413.44 x 1,307.88 um (3,156,490 um2), 1.85:1
   * - TSV keep-out, up to the north edge
     - (944.64, 525.42) to (1512.96, 1500.66) um, 568.32 x 975.24 um
     - (944.64, 404.46) to (1469.28, 1307.88) um, 524.64 x 903.42 um
   * - pixel and framing pins, west edge, pin centres
     - y = 378.4 to 608.6 um
     - y = 463.3 to 693.4 um
   * - drain pins, east edge
     - y = 615.3 to 751.4 um
     - y = 625.8 to 680.4 um, every 0.84 um
   * - APB, clock, reset, test and scan pins, south edge
     - x = 820.3 to 1,637.3 um, ``clk`` at 1,228.8 um
     - the same order 22.1 um further west, x = 798.2 to 1,615.2 um, ``clk`` at 1,206.7 um
   * - abstract and timing views
     - R12's
     - new (hand-off set below); pin names, layers, shapes and order are 2.1's
   * - ``clk`` register insertion delay and spread at slow (clock report)
     - 1.712 ns, 0.178 ns
     - 1.692 ns, 0.166 ns
   * - port arcs at slow, 4.0 less 2.1 (first table entry)
     - --
     - ``pix_*`` setup +0.001 to +0.554 ns and hold -0.505 to -0.023 ns, ``apb_*`` outputs +0.298 to +0.528 ns, ``drn_*`` outputs -0.104 to +0.082 ns; the largest single move is a pixel input's setup, +0.554 ns
   * - power in the workload at 7.5 ns, sign-off's figure and counted
     - 16.777 and 23.868 mW
     - 17.163 and 24.254 mW (15.207 mW by sign-off at 8.47 ns)
   * - heat planning in the workload
     - 25.6 mW
     - 25.6 mW, held by ``make signoff``
   * - busy scene, one frame in steady state, counted (estimate)
     - busy frames 45.5 mW typical, 57.9 mW fast
     - 47.5 mW typical, 60.6 mW fast (busy frames 45.9 and 58.5 mW)
   * - static IR drop, worst rail
     - 0.040% in the workload
     - 0.034% in the workload, about 0.10% scaled to the busy scene at the fast corner (estimate)
   * - clock tree power (sign-off's split)
     - 3.460 mW in 1,142 tree buffers
     - 3.929 mW in 1,492 tree buffers (Power against release 2.1)
   * - routing reserve for a later ECO
     - --
     - the east escape beside BURST1 is nearly full on Metal2 and Metal4 (Routing reserve and spare cells)
   * - spare cells
     - 312 in 24 clusters
     - 312 in 24 clusters, the nearest 166 um from the east escape

The Frame store integration notes, section The compact derivative, give the port arcs by group, the scenes and the IR estimate in full.

Figures
-------

Slacks are sign-off's, at the slow corner with 5% OCV for setup and the worst corner for hold, and power is in the locked workload at the typical corner. The figures come from the release run on a clean clone of commit b4fc275 (R21).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 4.0 (R21)
   * - setup slack at 7.5 ns, every mode
     - 0
     - +0.652 ns
   * - setup slack at 8.47 ns, every mode
     - 0
     - +1.622 ns
   * - hold slack, every mode and corner
     - 0 with 50 ps uncertainty
     - +0.104 ns
   * - power in the workload at 7.5 ns, sign-off's figure
     - 18.1 mW (grade)
     - 17.163 mW (15.207 mW at 8.47 ns)
   * - power in the workload at 7.5 ns, SRAM accesses counted
     - 25.6 mW (heat planning)
     - 24.254 mW
   * - static IR drop, worst rail
     - 3%
     - 0.034% (0.403 mV)
   * - die area
     - 3,156,500 um2 (frozen outline)
     - 3,156,490 um2
   * - placed instances without fill, spare cells
     - about 30,000
     - 31,948, 312 of them spare
   * - cell area
     - --
     - 649,486 um2
   * - hold buffers
     - under 8% of the cell area
     - 1.94% (1,763)
   * - unapproved instances in the netlist and the layout
     - 0
     - 0 of 31,956 and 0 of 97,017
   * - ``clk`` insertion delay and register spread, slow
     - spread at most 0.40 ns (own bound)
     - 1.692 ns, 0.166 ns
   * - SRAM clock lead over the register mean, slow; derated over its own read registers
     - 0.4 to 0.8 ns; at least 0.30 ns (own bounds)
     - 0.655 to 0.729 ns; 0.498 to 0.638 ns
   * - clock branches round a macro
     - 0 (own check)
     - 0 of 7,450
   * - functional flops on the scan chains
     - every flop
     - 5,775 in 9 chains, shift simulated on the routed netlist
   * - pixels a cycle in the workload
     - at least 8.0
     - 8.0 (drain 0.992 words a cycle)
   * - mutants caught at the release bar, all and control
     - 85%, 70%
     - 29 of 30 (96.7%), 19 of 20 (95%)
   * - DRC, LVS, antennas
     - no marker, no waiver
     - pass, pass, pass; the kit's extra rules: 862 rules, no marker (R21)

Power against release 2.1
-------------------------

4.0 draws 0.386 mW more than 2.1 by sign-off's measure in the workload at 7.5 ns, and the whole rise is in the clock tree. The split is sign-off's power check taken apart by ``make power-breakdown`` (R20):

.. list-table::
   :header-rows: 1

   * - part at 7.5 ns, typical
     - 2.1
     - 4.0
   * - tree buffers and wires
     - 3.460 mW (1,142 buffers)
     - 3.929 mW (1,492 buffers)
   * - SRAM clock branch
     - 0.472 mW
     - 0.414 mW
   * - register clock pins, clock gates
     - 2.998, 0.321 mW
     - 3.004, 0.322 mW
   * - logic, repair buffers, registers' data side
     - 1.079, 1.086, 1.670 mW
     - 1.047, 1.092, 1.665 mW
   * - SRAM by the timer, SRAM accesses counted
     - 5.477, 11.851 mW
     - 5.477, 11.851 mW
   * - sign-off total, counted total
     - 16.777, 23.868 mW
     - 17.163, 24.254 mW

The 350 extra tree buffers come from holding the clock gates in place from the channel taps on. Without that hold the tree builder moved the finish gate into the background channel on one of four placements, and a clock branch then ran round BG0 (R19). Holding the gates only from the tree stage's repairs on gave 350 fewer clock nets on seed 1, but on seed 3 the tree builder still moved the gate, so that cheaper hold was not kept (R20). The rise is within the grade's budget of 18.1 mW with 0.94 mW to spare and within the counted limit with 1.35 mW. A hold that keeps the gates where they stand without the extra buffers is the first item for a later power job. Its gain is about 0.47 mW, the tree buffers' share over 2.1's.

Routing reserve and spare cells
-------------------------------

The keep-out's foot stands at 404 um, below BURST1's top at 516 um, so every net between channel A or the south band and the drain band passes BURST1 either in the east corridor, between the keep-out and the burst column, or in the east escape between the burst column and the east edge (x = 2,388.16 to 2,413.44 um, 15 um of it inside the core). The corridor's stretch beside BURST1 takes no cells. After the repairs on global routes, the router's last estimate left 663 gcell edges with more wires than free tracks at the east escape beside BURST1, up to 200% near (2361.6, 374.4) um, and detailed routing closed them with no violation. On seed 4 of R19 that estimate gave 2,042 edges. A later metal or spare-cell ECO must route in this corner.

``make eco-reserve LAYOUT=compact`` counts the free tracks of each signal layer on the routed layout, at cuts 1 um apart across the layer's direction. A track is taken where a signal wire or a supply shape runs on it, or a jog crosses it at the cut. The table gives the mean and the least number of free tracks over the cuts, against release 2.1's layout (R21):

.. list-table::
   :header-rows: 1

   * - region
     - layer
     - tracks
     - free, mean and least (4.0)
     - free, mean and least (2.1)
   * - east escape beside BURST1
     - Metal2
     - 52
     - 8.7, least 5
     - 17.4, least 8
   * - east escape beside BURST1
     - Metal4
     - 52
     - 6.6, least 1
     - 11.4, least 8
   * - east escape beside BURST1
     - Metal3, Metal5
     - 456
     - 312.8 and 323.0, least 210 and 211
     - 432.2 and 425.8, least 409 and 360
   * - east corridor beside BURST1
     - Metal2
     - 281
     - 97.0, least 74
     - 161.2, least 81
   * - east corridor beside BURST1
     - Metal4
     - 281
     - 83.2, least 69
     - 108.7, least 62
   * - east corridor beside BURST1
     - Metal3, Metal5
     - 456
     - 377.5 and 383.3, least 329 and 288
     - 344.4 and 382.8, least 265 and 281
   * - east corridor, whole height
     - Metal2, Metal4
     - 281
     - 194.4 and 178.5, least 72 and 69
     - 229.6 and 190.4, least 70 and 55

The escape has almost no north-south track left, so an ECO net between the south band and the drain band should pass BURST1 in the corridor, which keeps some 70 free tracks on each vertical layer at its tightest cut, or go over the burst column on Metal5, which runs east-west there. East-west wires have room in both.

The 312 spare cells stand in 24 clusters of 13, eight each in the ingress band (two rows at y = 474 and 685 um, x = 124 to 712 um), the coder area south of the keep-out (y = 110 and 307 um, x = 909 to 1,505 um) and the drain band (y = 581 to 587 and 722 um, x = 1,702 to 2,290 um). A cluster holds three inverters, two each of ``nand2``, ``nor2`` and ``mux2`` at drive 2, one scan flop clocked by ``clk`` and held in reset, and three tie cells for its inputs. The nearest clusters to the places a later change is most likely to touch:

.. list-table::
   :header-rows: 1

   * - place
     - nearest clusters, Manhattan distance from the cluster's centre
   * - east escape beside BURST1
     - ``drain_3`` 166 um, ``drain_7`` 305 um, ``drain_2`` 365 um (2.1: ``drain_3`` 215 um)
   * - east corridor beside BURST1
     - ``coder_7`` 18 um, ``drain_0`` 163 um, ``coder_6`` 182 um (2.1: ``coder_7`` beside it)
   * - compare-and-update write-back registers (128, in the background channel)
     - ``ingress_5``, ``ingress_6`` and ``ingress_7``, 316 um each (2.1: 365 um)

Hand-off set
------------

``make views LAYOUT=compact`` writes the set to build/compact/views/ and reads it back with the views check, which holds every file to the signed DEF and database. The abstract is held to the signed layout alone, since no earlier abstract has this outline. Each corner's timing view is written in a session that knows only that corner. The SPEF files are dated by the commit, so every view of a rebuild of one commit has the same bytes. The sizes and SHA-256 sums are those of the release run, and a second build of the same commit in another clone gave the same sums for every file (R21).

The views check met 19 of 19 items in the release run (``Views check of build/compact/views: 19 of 19 items met``).

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
     - contents
     - what the views check reads back
   * - ``frame_store.gds``
     - 44,272,424
     - ``6d301a9ab98e9eea8dbc31fbf2735cd19f4f670dab792be0ab78ba5177c1103f``
     - layout with the kit's cell and SRAM layouts merged in, no metal fill
     - present (sign-off's DRC and LVS check the same layout)
   * - ``frame_store.lef``
     - 110,284
     - ``cf3e7ebd961d9a3443931ea02cc923d7f9d70f4d36f1254c1570079ecdd9ded0``
     - abstract: outline, pins, keep-out and macro obstructions, supply straps, pin antenna figures
     - outline 2,413.44 x 1,307.88 um, 238 pins at their places and sides, keep-out closed on 13 of 13 layers, 44 VDD and 46 VSS straps on TopMetal2
   * - ``frame_store.v``
     - 4,360,670
     - ``67c52458dd4bb0e872fb82c4fecdb9bfa091c77a90724de2b47563624102da5e``
     - signed netlist without fill cells, scan stitched
     - linked at each corner, 31,956 instances and 238 ports
   * - ``frame_store_slow.lib``
     - 591,014
     - ``854b33850e6ed20a0221a5f4ebd611acf578886bc4be00f03556341a8d735a94``
     - timing view in the func mode at 1.08 V and 125 C
     - 217 ports with an arc or check, 21 unread or held
   * - ``frame_store_fast.lib``
     - 604,502
     - ``93782c611af8073f3a5e0495384fe50ef3769d7d61ce41de32eda98bf1533326``
     - timing view in the func mode at 1.32 V and -55 C
     - 217 ports with an arc or check, 21 unread or held
   * - ``frame_store_slow.spef``
     - 35,591,299
     - ``04d4a0582ec6e32d0a560c0ae2dff47a84c79802fa13d33c87745e73ae8c7aea``
     - parasitics at max RC, dated by the commit
     - every loaded driver annotated, no message
   * - ``frame_store_fast.spef``
     - 35,615,404
     - ``ac556cefc51f5ac0203a937e44efd5629922171cd2655430271e3578ff00dd5c``
     - parasitics at min RC, dated by the commit
     - every loaded driver annotated, no message
   * - ``frame_store_func.sdc``
     - 146,962
     - ``8abc5802f7e041ab003508f4ad24d382bffb75ef75ee2e947432ab1de12f1c07``
     - constraints of the func mode
     - read at each corner, clocks clk and pclk, no message
   * - ``frame_store_shift.sdc``
     - 146,982
     - ``b905d68ca382b5f59f8cd3fdd062c9eb2abda8e295dc73f021830d29d09b466a``
     - constraints of the shift mode
     - the same
   * - ``frame_store_capture.sdc``
     - 146,984
     - ``be17800648d24c5a4919bc09ba68e7f044db243304e8b249adf0f6e9e3985610``
     - constraints of the capture mode
     - the same
   * - ``frame_store_scan.txt``
     - 266,080
     - ``c7f022ac9507c03d6e62ca4afb0be7e588a796b4e28b941e10cf15ad36cb3a03``
     - scan chain order
     - 9 chains of 713 (seven chains), 714 and 70 flops

The check is shown missing on two bad abstracts: one whose TopMetal2 obstruction over the keep-out is dropped, and one with ``drn_ready`` moved.

::

    MISS keep-out                 (944.64 404.46) to (1469.28 1307.88) um obstructed on 12 of 13 routing and via layers, open on TopMetal2
    MISS pins                     238 signal pins for 238 RTL port bits; drn_ready placed apart from the signed layout; drn_data[28] and drn_ready overlap on Metal3

The abstract's antenna figures are new for every pin, since the wiring behind each pin is new, and the die's antenna check must read them from this abstract. For each port the table gives the largest metal area that the block's own wiring hangs on a pin, the largest gate area behind an input, the smallest diffusion area that drives an output and the largest area ratio that the router left inside the block. Ports without figures are the inputs that no logic reads.

.. include:: ../doc/pin_antenna_compact.rst

The kit's extra DRC rules
-------------------------

``make extra-rules LAYOUT=compact`` runs the grade's configuration with ``extra_rules = true`` under ``[decks]`` (``signoff/frame_store_compact_133_extra_rules.toml``), with ``--only drc`` and an output folder of its own. On the released layout (DEF SHA-256 ``4df9638e72242cfdf72927b8450903ed3216a6a510d3332d9c07f92b2f95f769``) it ran 862 rules in 1,064 s and found no marker, so nothing in the flow changed for it::

    PASS  drc          3 of 3 items passed, 1064 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The density rules were not run, since fill is the die's.

Mutants at the release bar
--------------------------

The release bars count the design's own bench alone, and the SRAM pin check, which the configuration runs as an extra bench, counts only in ordinary runs. The release run of ``frame_store_compact_133`` caught 29 of 30 mutants of the whole design (96.7%, bar 85%, four more proved equivalent) and 19 of 20 of the control logic (95%, bar 70%). Each survivor is caught outside that count:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 3 (all)
     - ``u_quad_accum.group_live[0]`` stuck at 1 (``rtl/quad_accum.sv``), which changes power and not function
     - the power assertion in the simulator's bench runs (``make assert-selftest``)
   * - 107 (control)
     - ``u_bg_update.writeback_pending`` never reset (``rtl/bg_update.sv``)
     - the SRAM pin check, in every ordinary sign-off run

The ordinary runs of both configurations caught 29 of 30 and 20 of 20, mutant 107 by the SRAM pin check. The margin at the release bar is three mutants of the whole design: 26 of 30 (86.7%) still meets the bar, and a fourth survivor would miss it. A proof that ends undecided counts its mutant as a survivor, so three of the four equivalence proofs left undecided would leave 29 of 33 (87.9%) and all four 29 of 34 (85.3%), both still met. The control bar keeps five mutants in hand.

Rebuilding
----------

Clone commit b4fc275 into a folder of its own with an empty ``build/`` and run ``make signoff``. It builds release 2.1's layout, release 3.1's and release 4.0's from the RTL, runs sign-off on all six configurations and every own check on the three layouts, and ends each layout with the release bars on its grade's configuration. ``make signoff-compact`` builds and signs release 4.0 alone in ``build/compact``, and ``make views LAYOUT=compact`` writes its hand-off set. Outside a git checkout, ``SOURCE_DATE_EPOCH`` must be given for the SPEF date (the commit's time, 1798018495 for b4fc275). Beside the lock the clone's lock check passes as long as the locked limits stay those of R21.

Closed in this release
----------------------

- The compact outline routes with the east corridor's stretches beside BURST1 and BURST2 kept free of cells and their Metal2 given to the router (R19).
- Three clock branches round BG0, seen on four placements, are fixed at their causes, and the settled flow met every own bound on all four (R19).
- The kit's extra DRC rules, the scene power estimates and the pin antenna table were run or written for the compact layout (R21).
- The hand-off views are reproducible: the SPEF date comes from the commit, and every digest is a named SHA-256 (R21).

Known limitations
-----------------

- 4.0 is not a drop-in: the die needs the new abstract, floorplan slot, timing views and antenna figures.
- Sign-off's power figure reads the SRAM accesses low, as for release 2.1, since its timer takes ``A_MEN``, ``A_WEN`` and ``A_REN`` as independent. The die must plan heat with the counted figure, which ``make signoff`` holds to 25.6 mW in the workload.
- The workload is light. The busy scene draws 60.6 mW counted at the fast corner over one frame in steady state (estimate). The IR drop of that scene (0.10%) is scaled from the workload's, and the drop near a burst macro, where the counted SRAM current enters, can be higher.
- The clock tree costs about 0.47 mW more than 2.1's (Power against release 2.1).
- The east escape beside BURST1 has almost no free vertical track, so a later ECO there must take the corridor or Metal5 (Routing reserve and spare cells).
- Margins that stay thin on other placements: seed 4 of R19 had a register spread of 0.278 ns (bound 0.40 ns) and 2,042 estimate edges short of tracks. Only the default seed's layout is signed off.
- Single port arcs moved against release 2.1's by up to 0.554 ns, so the die's timing must read release 4.0's views.
- The skipped background write-back of release 2.1 is in this RTL too, and is covered by the bench and three assertions, not by a proof.
- The timing views leave out the crossing paths that end inside the block, as for releases 2.1 and 3.1.
- The ring protocol models were not run again, since nothing in the ring's protocol changed.

Not checked: the metal density rules (fill is the die's) and the die-level antenna ratios of the pins.
