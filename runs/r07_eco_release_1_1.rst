R07 Release 1.1: metal-only ECO with spare cells
================================================

Release 1.1 adds the sticky ``STATUS.OVERFLOW_SEEN`` flag and ``ID`` version 2 to the signed 1.0 layout, in the metal layers alone (Frame store specification, Release 1.1 change). The 1.0 RTL, scripts and database stay as they were. The patched RTL, model and benches come from ``eco/frame_store_1.1.patch``, and the ECO stage ``flow/eco1.tcl`` runs on the 1.0 signed database (``build/pnr/7_eco.odb``) and writes ``build/eco/pnr/eco1``. Its sign-off configuration ``signoff/frame_store_eco1.toml`` holds the 1.0 layout's pins, pin order, outline, clock tree, base layers and the wiring of TopMetal1 and TopMetal2 frozen, and bounds added, removed and moved cells at 0.

The change
----------

The stage first runs a functional query of the 1.0 netlist (``scripts/eco_nets.py``), which evaluates every net that depends only on the ten held address registers over all 1,024 addresses. It found the two decodes that the change needs, in true polarity::

    FOUND id _02229_ true sg13g2_nor2_2 _16339_
    FOUND status _02250_ true sg13g2_nor2b_1 _16360_

Every spare is then taken from the free cluster nearest to the pins it joins, and every input net from the nearest copy with room under the fanout limit of 8::

    Drop taken from net1882 (2 loads)
    Reset taken from net6340, scan enable from net5628
    Spare spare_coder_4_mux2_0 sg13g2_mux2_2 at 914.40 400.68
    Spare spare_coder_4_mux2_1 sg13g2_mux2_2 at 922.56 400.68
    Spare spare_coder_0_mux2_0 sg13g2_mux2_2 at 914.88 143.64
    Spare spare_coder_4_flop_0 sg13g2_sdfrbpq_2 at 930.72 400.68
    Spare spare_coder_4_inv_2 sg13g2_inv_2 at 914.40 396.90
    Spare spare_coder_4_nor2_1 sg13g2_nor2_2 at 906.72 400.68
    Spare spare_coder_4_nor2_0 sg13g2_nor2_2 at 898.56 400.68
    Spare spare_coder_4_inv_1 sg13g2_inv_2 at 906.72 396.90

The three muxes sit in front of ``u_csr.ack_rdata[2]``, ``[8]`` and ``[9]``, whose D pins are at about (855, 318), (857, 306) and (869, 287). The flop holds the flag, with its reset moved from the tie to the core reset leaf ``net6340`` and its scan enable to the ``scan_en`` leaf ``net5628``. ``net1882`` is the output of an inverter pair behind ``u_slot_alloc.overflow_event``, about 0.3 mm from the flag. The 21 rerouted nets are ``_02229_``, ``_02250_``, the three old read-value nets ``_02292_``, ``_02383_`` and ``_02398_``, the eight new nets ``eco1_*``, ``net1882``, ``net5628``, ``net6340``, ``u_csr.clear_counters`` and four tie nets of the two clusters. The stage ran in 6 s plus routing, with no router DRC marker, no antenna violation and no slew, load or fanout violation on a changed net.

``scripts/eco_masks.py`` compares the 1.0 and 1.1 DEFs shape by shape (``make eco-masks``) and holds the rewired nets to the list that the stage reconnected. It fails on a copy with one spare moved by one site (``tests/cases/eco_moved_cell.sed``) and on a list with one reconnected net left out::

    components: 130710 after, 0 added, 0 removed, 0 changed
    mask          shapes removed  shapes added    nets
    Metal1                    24            32      21
    Metal2                    98           121      21
    Metal3                    53            93      21
    Metal4                    13            61       8
    Metal5                     1            15       6
    Via1                      24            32      21
    Via2                      35            57      21
    Via3                      12            23       8
    Via4                       2            26       6
    masks changed: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    nets with changed wiring: 21
    nets rewired outside the 21 reconnected: 0
    PASS only metal and via masks changed, none of TopVia1 TopMetal1 TopVia2 TopMetal2

The change therefore needs nine new masks, Metal1 to Metal5 and Via1 to Via4. Metal1 and Via1 are unavoidable, because the spare pins are on Metal1.

.. image:: images/r07_eco.png
   :width: 600

The picture (``scripts/layout_picture.py`` on ``build/eco/pnr/eco1.def``) marks the 8 spares in use in black, in clusters ``spare_coder_4`` and ``spare_coder_0`` south of the keep-out, and the idle spares in red.

Directed tests
--------------

The patched bench adds five tests of the flag and checks version 2 in ``registers``. The bench allows twelve runs, so the flag tests join the 1.0 runs that they extend (``+test=overflow,flag_drop,flag_clear,flag_drop_with_clear``, ``+test=core_reset,flag_core_reset``, ``+test=apb_reset,flag_apb_reset``), each 1.0 test first so that it keeps its seed. Each was run once in the simulator against the unpatched 1.0 RTL and failed, first on ``ID`` and then on its own check:

.. list-table::
   :header-rows: 1

   * - test
     - first failure of its own on 1.0
   * - ``flag_drop``
     - STATUS after the drop: 0x008 reads 0x00000001, expected 0x00000005
   * - ``flag_clear``
     - STATUS before CLEAR_COUNTERS: 0x008 reads 0x00000001, expected 0x00000005
   * - ``flag_drop_with_clear``
     - shift 9, STATUS reads 0x00000001, expected 0x00000005
   * - ``flag_core_reset``
     - STATUS before the core reset: 0x008 reads 0x00000001, expected 0x00000005
   * - ``flag_apb_reset``
     - first access after presetn: 0x008 reads 0x00000003, expected 0x00000007
   * - ``registers``
     - ID: 0x000 reads 0x46530104, expected 0x46530204

The drop-and-clear test starts each attempt on a multiple of 2,000 ``clk`` cycles, where ``clk`` and ``pclk`` return to the same phase, so the clear always lands on the same edge. It delays the dropped frame by whole cycles, and the counter read back tells whether the drop came before, at or after the clear. Shift 9 puts them on one edge (shifts 8, 9 and 10 read counter 0 and flag 0, counter 0 and flag 1, counter 1 and flag 1). On 1.1 all 17 simulator runs of ``make eco-bench`` pass, and at sign-off the bench takes 19.7 s of the 40 s allowed, with 99.7% of lines and 97.3% of branches covered and mutants caught 30 of 30 and 19 of 20.

Trials
------

The first version took the drop from the register's own net, 1.1 mm east in the drain band. Its new branch ran down the east corridor below the keep-out, and the router rewired 141 nets for the 20 it was given, among them two clock nets at the keep-out's south-east corner (``clknet_2_2_0_clk`` lost its taper segments, up to 5 ps at its sinks). Taking the nearest true copy of the drop (review row E5) left exactly the changed nets rewired. The same review found that a flag with its scan enable tied low takes shifted data into a capture (row E4), and its scan enable now joins the ``scan_en`` tree.

A trial that lowered the router's top layer to Metal3 for the change, to spare the Metal4, Via3, Metal5 and Via4 masks, failed: the router then treated the existing Metal4 and Metal5 wiring as foreign, and extraction stopped on 8,167 nets touching metal of another net. It was not taken.

Sign-off
--------

``signoff run signoff/frame_store_eco1.toml -j 8 --record`` on the working build (commit 4756b91's scripts, the same layout as the final commit) passed and wrote the configuration's figures to ``runs/signoff.csv``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  bench        16 of 16 items passed, 55 s
    PASS  crossings    10 of 10 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  rtl          6 of 6 items passed, 144 s
    PASS  electrical   28 of 28 items passed, 167 s
    PASS  slack        57 of 57 items passed, 168 s
    PASS  frozen       7 of 7 items passed, 200 s
    PASS  ir           2 of 2 items passed, 568 s
    PASS  lvs          11 of 11 items passed, 685 s
    PASS  gatesim      24 of 24 items passed, 792 s
    PASS  mutants      2 of 2 items passed, 975 s
            note: survivor 108 (control): ../../var/cache/frame_store/build/eco/src/rtl/bg_update.sv:203: u_bg_update.writeback_pending is never reset
    PASS  drc          3 of 3 items passed, 1436 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS frame_store_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check's items all read 0 changes (pins, pin order, outline, clock tree, base layers, TopMetal1, TopMetal2), and its figures are ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 21. The equivalence of the ECO netlist with the patched design's synthesis (equiv) and with its RTL (rtl) both proved it. The equivalence tool also proved the ECO netlist equal to the patched RTL (``make eco-equivalence``), from a reset of both domains, because the flag's spare flop has no partner by name::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one),
    assuming inputs held at constants: scan_en=0; the run starts from a reset ...

Worst paths of the 1.1 layout at sign-off, all as in 1.0:

- func, setup at slow: +1.232 ns, from BURST2's ``A_DOUT[3]`` (clocked 1.26 ns after the edge, 6.85 ns access) to ``u_burst_store.u_bank2.read_data[3]``.
- shift and capture, setup at slow: +2.405 ns, from ``u_apb_bridge.req_address[8]`` to ``u_csr.ack_rdata[4]`` under the crossing bound of 8.47 ns.
- hold: +0.097 ns at fast in shift and capture, from ``u_burst_store.even_data[30]`` into BURST2's data input. In func mode at fast the worst hold is +0.305 ns.

The new paths keep wide margins (the stage's own timer): the drop to the flag's D pin has 6.4 ns of setup slack at slow, the flag's own loop 0.29 ns of hold at fast, and the reset pin 5.6 ns of recovery.

Own checks on the 1.1 layout (``make eco-checks``, ``make eco-views``)::

    0 of 31415 instances outside the approved list in build/eco/pnr/eco1.v (31103 for the function, 312 spare)
    0 of 130710 instances outside the approved list in build/eco/pnr/eco1.def (130398 for the function, 312 spare)
    hold buffers 2355, area 17750 um2, 2.62% of the cell area (limit 8%)
    scene  clock registers   gated      mean  earliest    latest    spread spares
    slow   clk        5657   94.1%     1.658     1.493     1.843     0.350     23
    fast   clk        5657   94.1%     0.774     0.723     0.922     0.199     23
    Floorplan check of build/eco/pnr/eco1.def: 22 of 22 items met
    1 spare flops in functional use, not tested by scan: spare_coder_4_flop_0
    SCAN SHIFT PASS: 9 chains, 76480 ns simulated
    3776.00 ns  read 0x008: 0x00000000, pslverr 0, 3 wait states
    RESET XCHECK PASS:   4620.36 ns simulated
    ok   same abstract            3348 lines against build/views/frame_store.lef
    Views check of build/eco/views: 20 of 20 items met

The floorplan check reads the routed DEF with ``--routed``, so the starting utilization, a placement figure, is shown and not judged (56.4% after the tree and repairs, fill not counted). The reset X-check's bench is the patched one, which reads ``ID`` (0x4653_0204) and ``STATUS`` after the resets and requires ``OVERFLOW_SEEN`` to be a known 0. The scan check's cross-clock case on the routed netlist moves a register to a ``pclk`` leaf, because no register there is clocked straight from ``clk``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (R05b, R06)
     - 1.1 (R07)
   * - setup slack, slow
     - +1.232 ns
     - +1.232 ns
   * - hold slack
     - +0.097 ns
     - +0.097 ns
   * - power, workload
     - 16.7 mW
     - 16.7 mW
   * - static IR drop
     - 0.037%
     - 0.037%
   * - placed instances
     - 31,407 (31,095 function, 312 spare)
     - 31,407, the same cells, 8 of the 312 spares now in the function
   * - spares left
     - 312
     - 304 (70 INV2, 48 NAND2, 46 NOR2, 45 MUX2, 23 flops, 72 ties)
   * - cell area
     - 636,374 um2
     - 636,374 um2
   * - hold buffers
     - 2.62% (2,355)
     - 2.62% (2,355)
   * - functional flops off the scan chains
     - 0
     - 1 (``OVERFLOW_SEEN``)

The sign-off figures of the two layouts agree to the last digit that the reports give, because the worst paths, the grid and the workload's activity are untouched by the change.

Not checked
-----------

- Density and metal fill, as in 1.0 (left to the die).
- The flag's flop is not tested by scan. Its scan enable is on ``scan_en`` and its scan input is tied low, so it is a known 0 at every capture, and the mux input behind it is observed through ``ack_rdata[2]``.
- A core reset of a few ns just after the core answered a ``STATUS`` read can let that read complete with the flag's earlier value (review row E3). The interface specification states it, as for every register in 1.0, and no bench run produces it.
- Mutant 108 survives on the patched RTL as on 1.0, argued unobservable in R05a. None of the drawn mutants fell in the new flag logic. Nine hand-made mutants of the flag (among them a lost reset, a flag that never clears and a clear that wins at the shared edge) were run once in the simulator outside sign-off and were all caught by the directed tests. They are not kept in the repository.
- The directed test of a drop and a clear at one edge depends on the bench's fixed clock periods (8.47 ns and 20 ns), which bring the two clocks back in phase every 2,000 ``clk`` cycles.

Release run from a clean clone
------------------------------

A clean clone of commit ec906b5, beside the locked limits and with an empty build folder, ran ``make signoff`` once (5,085 s of wall time, exit 0). It rebuilt release 1.0 from the RTL (route stage 474 s at 8 threads, ECO round 254 s), signed it off, ran its own checks, then built the 1.1 sources, the ECO stage (6 s plus routing), the mask report, the 1.1 GDS and views, signed off the ECO configuration, ran the own checks and the equivalence on the 1.1 layout, and ended with the release bars on the ECO configuration. The sign-off command ran at ``-j 8``.

Release 1.0 configuration::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  slack        57 of 57 items passed, 205 s
    PASS  lvs          11 of 11 items passed, 635 s
    PASS  mutants      2 of 2 items passed, 961 s
    PASS  drc          3 of 3 items passed, 1501 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS frame_store: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO configuration::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  rtl          6 of 6 items passed, 187 s
    PASS  slack        57 of 57 items passed, 228 s
    PASS  frozen       7 of 7 items passed, 269 s
    PASS  lvs          11 of 11 items passed, 737 s
    PASS  mutants      2 of 2 items passed, 1048 s
    PASS  drc          3 of 3 items passed, 1695 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS frame_store_eco1: 31 passed; not applicable: rebuilt, levels, faults

Release bars on the ECO configuration (``signoff run signoff/frame_store_eco1.toml --release -j 8``)::

    PASS  bench        16 of 16 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  frozen       7 of 7 items passed, 169 s
    PASS  slack        57 of 57 items passed, 203 s
    PASS  drc          3 of 3 items passed, 673 s
    PASS  mutants      2 of 2 items passed, 854 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS frame_store_eco1: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks gave the same lines as in the working build on both layouts: 0 unapproved instances of 31,415 and of 130,710, hold buffers 2.62%, ``clk`` spread 0.350 ns at slow (5,656 registers and 24 spares in 1.0, 5,657 and 23 in 1.1), floorplan 23 of 23 on the 1.0 placement and 22 of 22 on the 1.1 routed layout, all nine chains shifted on both, the reset X-check passed on both (the 1.1 bench read ``STATUS`` as 0x00000000), views 19 of 19 for 1.0 and 20 of 20 for 1.1 with the same abstract, and the mask report with no net rewired outside the 21 reconnected. The equivalence tool proved the 1.1 netlist equal to the patched RTL. The record check found every figure of both configurations within 2% of ``runs/signoff.csv``.

CI (``.ci/run`` on a clean clone of ec906b5 with an empty home) passed in 9 min 47 s, with the bench, coverage and mutants of both releases.
