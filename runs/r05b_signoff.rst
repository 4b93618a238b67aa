R05b Closure sign-off: spare cells, clock tree and the locked outline
=====================================================================

This run closes the block as a production hand-off on the outline fixed at RTL freeze, which the locked limits now hold as a goal (die area at most 3,687,400 um2). It took in the spare cells, a clock tree rebuilt from its causes, five more clock gates in the RTL, the bench closure of R05a and the hand-off views with their check. ``make signoff SIGNOFF_FLAGS=--record`` ran on commit b8467d4 in the working build (24.6 min, sign-off at ``-j 8``, layout stages at 4 threads and detailed routing at 8)::

    PASS  structure    7 of 7 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  electrical   28 of 28 items passed, 149 s
    PASS  slack        57 of 57 items passed, 150 s
    PASS  clocks       24 of 24 items passed, 266 s
    PASS  ir           2 of 2 items passed, 407 s
    PASS  lvs          11 of 11 items passed, 581 s
    PASS  gatesim      24 of 24 items passed, 673 s
    PASS  mutants      2 of 2 items passed, 818 s
            note: survivor 108 (control): rtl/bg_update.sv:203: u_bg_update.writeback_pending is never reset
    PASS  drc          3 of 3 items passed, 1439 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS frame_store: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks then passed on the same layout::

    0 of 31415 instances outside the approved list in build/pnr/7_eco.v (31103 for the function, 312 spare)
    hold buffers 2355, area 17750 um2, 2.62% of the cell area (limit 8%)
    scene  clock registers   gated      mean  earliest    latest    spread spares
    slow   clk        5656   94.2%     1.658     1.493     1.843     0.350     24
    fast   clk        5656   94.2%     0.774     0.723     0.922     0.199     24
    Floorplan check of build/pnr/3_place.def: 23 of 23 items met
    SCAN SHIFT PASS: 9 chains, 76480 ns simulated
    RESET XCHECK PASS:   4501.64 ns simulated
    Views check of build/views: 19 of 19 items met

Read registers and the clock spread
-----------------------------------

In R04b the register clock arrivals spread over 0.42 ns at slow, against 0.21 ns in R03, and setup slack had fallen to +0.209 ns. Both came from one place. The worst path ran from ``A_DOUT[36]`` of BURST1 to its read register, through 1.3 ns of buffers, and the latest sinks were the read registers of BURST0 and BURST1. The placer had drawn part of those registers out of channel A across BURST1 into the drain band, toward the drain FIFO that reads them. No vertical layer crosses a macro, so their ``A_DOUT`` nets and the gated clock branch behind their capture gate both ran round the end of the macro. The placement stage now moves every wrapper's read registers beside their ``A_DOUT`` pins after global placement.

The five new clock gates (below) moved the placement, and the tree builder then joined channel A to the drain band three times across BURST1 on one branch. It measures its wires as the crow flies, so those branches looked short, and after routing the registers behind them came 0.9 ns after the mean. Every clock pin in a channel now hangs on one tap buffer at the channel's mouth, the end that faces the middle of the die. The burst store's even and odd write registers, which feed one macro in each burst channel, stand in one block at the west end of the drain band, so their ``A_DIN`` nets run down or up the corridor and along the channels. The tree builder's skew is bounded at 0.15 ns, which it reports as its floor on this tree. The clock report now misses a spread over 0.40 ns, which is that bound plus what routing round the macros added on the trial layouts.

Clock gating
------------

The clock report now gives the share of registers behind a clock gate. On the first trial it read 90.4% for ``clk``, and five register groups that share an enable in the RTL were on the free clock: the coder's column mask (32), the decision bits of each strip buffer (2 x 64), the packer's item queue (24), the ingress beat and line position (13) and the frame sequence count (16). Each now sits behind a ``clock_gate`` wrapper (134 gates in all), and the share is 94.2%. What stays free loads every cycle (the pixel input register, the region sums) or is a counter or flag of five bits or fewer. Each gated block keeps its enable inside as well, and the gate makes that enable's ``else`` branch unreachable, so six more branches stay uncovered (``rtl/bg_update.sv`` lines 277 and 289, ``block_coder.sv`` 199, ``pix_ingress.sv`` 116 and 198, ``slot_packer.sv`` 150). Branch coverage fell from 99.3% to 97.3% (286 of 294), above the bar of 90%.

Electrical repair and port buffers
----------------------------------

The first sign-off of the new tree (commit 748459c) failed one check::

    FAIL  electrical   24 of 28 items passed
            fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer11188/A 1.379 ns (at most 1), rebuffer11187/Y 1.135 ns (at most 1)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    SIGNOFF FAIL frame_store (not signed off): 28 passed; failed: electrical

The slew misses were ``A_DIN`` nets from write registers in the drain band to BURST1, routed round the macro and driven by an ``sg13g2_inv_2``. The write-register block cured their cause, and the ECO stage now repeats its slew and load repair on freshly extracted wires until nothing is over the flow's 0.75 ns limit, three rounds at most. Here it ended after three rounds with one pin at 0.78 ns against that limit, inside sign-off's 1 ns. A repair had also put the reset pin of the bridge's capture flop back on ``rst_n`` beside the port's buffer, so port nets and their buffers are now kept from later repairs. A first try at that rule buffered the 19 unread inputs too, which the views check caught in their timing views.

Trial layouts
-------------

Figures from the router's own timer at the ECO stage and from the clock report, each on the full design. The trials ran detailed routing at 4 threads, R05b at 8.

.. list-table::
   :header-rows: 1

   * - layout
     - setup, slow
     - hold, fast
     - spread, slow
     - hold buffers
   * - R04b
     - +0.26 ns
     - +0.103 ns
     - 0.423 ns
     - 2.24%
   * - read registers beside their pins, spares (1a57720)
     - +1.33 ns
     - +0.101 ns
     - 0.220 ns
     - 2,096, 2.33%
   * - with the five new gates (c83c4b3)
     - +1.17 ns
     - +0.063 ns
     - 0.353 ns
     - 4,277, 4.66%
   * - write registers pushed into the band
     - -0.60 ns
     - +0.109 ns
     - 0.832 ns
     - 3,498
   * - channel taps (748459c)
     - +1.20 ns
     - +0.107 ns
     - 0.250 ns
     - 1,752, 1.94%
   * - write-register block, ECO rounds (3ae46c3)
     - +1.35 ns
     - +0.104 ns
     - 0.364 ns
     - 2,322, 2.59%
   * - R05b (b8467d4)
     - +1.228 ns
     - +0.104 ns
     - 0.350 ns
     - 2,355, 2.62%

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R04b
     - R05b
   * - setup slack, slow corner, every mode
     - +0.209 ns
     - +1.232 ns
   * - hold slack, every corner
     - +0.116 ns
     - +0.097 ns
   * - register clock spread, slow and fast
     - 0.423 and 0.302 ns
     - 0.350 and 0.199 ns
   * - register insertion delay (mean arrival), slow and fast
     - 1.676 and 0.788 ns
     - 1.658 and 0.774 ns
   * - registers behind a clock gate (clk, pclk)
     - not reported (129 gates)
     - 94.2%, 84.3% (134 gates)
   * - synthesized cells
     - 19,918
     - 19,979
   * - placed instances without fill
     - 31,004
     - 31,407, of them 312 spare
   * - standard-cell area
     - 630,573 um2
     - 636,374 um2
   * - hold-buffer share of the cell area
     - 2.24%
     - 2.62%
   * - power in the workload
     - 17.5 mW
     - 16.7 mW
   * - static IR drop
     - 0.042%
     - 0.037%
   * - die area
     - 3,687,302 um2
     - 3,687,302 um2 (goal at most 3,687,400)
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20

The strip-buffer select mutant, a survivor in R04b, was proved by sign-off to change no output and replaced. The write-back flag mutant survives, with the argument of R05a.

Spare cells
-----------

The 312 spare cells (24 clusters of 13) were placed before legalization and show as red marks in the picture below. Sign-off's structure check found no constant output among them, because their outputs are left open and drive no net, so no ``[[allow]]`` entry names them; one that matched no finding would fail that check. They passed DRC, LVS and the equivalence checks as they stand.

.. image:: images/r05_routed.png
   :width: 600

The picture was drawn from the routed DEF with ``scripts/layout_picture.py --def build/pnr/final.def``.

Not checked
-----------

The block has no metal fill, so the kit's density rules were not checked. ``make model`` (the ring protocol models) was not run here. The bench runs at 2 and 3 background points ran in the simulator only (R05a), not at sign-off. The timing views leave out the crossing paths that end inside the block. ``rst_n`` into the bridge's capture flop stays a crossing that sign-off takes as listed with its reason and does not verify.
