R13 The 4K derivative: RTL, bench and a trial placement
=======================================================

The derivative doubles the ring to 4,096 words in four 1024x64 banks (specification, The 4K derivative). This run takes it from the RTL change through first synthesis and its own floorplan to a trial placement at 8.47 ns, and keeps the 2,048-word build exactly release 2.1. Main now builds two layouts in build folders of their own: the 2,048-word ring in ``build/`` (``RING=2k``, the default) and the derivative in ``build/4k`` (``RING=4k``).

RTL and the 2,048-word build
----------------------------

The ring size is the parameter ``RING_WORDS``, set by the define ``FRAME_STORE_RING_4K`` in the derivative's design description (``design_4k.json``). The pointers, addresses, ``RING_LEVEL`` and the full check follow it, the ``ID`` gives the ring in bits 15:12, and the new ``sram_1024x64`` wrapper holds the banks. The bank wrapper is chosen by the same define, so that the banks keep their instance names in both builds; an assertion ties the wrapper's size to ``RING_WORDS``.

Without the define, synthesis of main's RTL gives release 2.1's netlist byte for byte, and the flow places it to release 2.1's placed DEF byte for byte. The equivalence tool proves that netlist equal to the RTL of commit 246b2f7 (``make equivalence-2.1``, EQUIVALENT, eight boxes compared at their pins), and the same proof against 246b2f7's RTL with the ``ID`` version changed ends NOT-EQUIVALENT, as it must. The 2,048-word configurations' limits are unchanged.

Bench and model
---------------

The bench left the lock for this work (design review D1) and goes back before the next job on speed, power or area. Every test of release 2.1's bench stays, none is weakened, and the twelve runs stay twelve. The changes, each with its reason:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ring size and ``ID`` from the bench defines ``BENCH_RING_WORDS`` and ``BENCH_ID`` of each design description; a build without them, or with the two disagreeing, fails at time 0
     - no fixed 2,048 or ``ID`` is left in the bench; the ``ID`` is decimal, because an apostrophe breaks the command lines that sign-off writes to repeat a run
   * - the expected ``ID`` is ``BENCH_ID`` with the background point count in bits 7:0, in the start-of-test read and in ``registers``
     - the 4K ``ID`` (case e)
   * - ``worst_strip``: the first frame of each pair is the ring size less 368 and less 340 words, the levels checked the ring size less 6 and less 4
     - D1; on 2,048 words this is still 1,680 + 336 + 26 and 1,708 + 336 words, 2,044 and a 26-word frame dropped
   * - ``overflow``: the oversize frame has (ring - 16)/10 + 17 blocks (2,216 words on 2K, 4,266 on 4K), the waiting and dropped records 10n + 16 words with n = (ring/2 - 16)/10, and a check that the large frame exceeds the ring
     - D1
   * - ``flag_drop`` and ``flag_drop_with_clear`` drop a frame of (ring - 16)/10 + 7 blocks
     - the frame must exceed the ring at either size
   * - a helper paints blocks that come to an exact number of slot words
     - frames sized from the ring size; on 2K it paints exactly the blocks the old code did
   * - a ``drn_ready`` mode with the serializer away for 2,048 cycles from the first word offered
     - case b (D4)
   * - the model takes the ring size from the design description, and its ring estimate takes an absence of the serializer
     - model and bench agree at both sizes

New cases, inside the existing runs:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - 4K build
     - 2K build
   * - a record of 3,996 words with the serializer present
     - ``test=overflow,...``
     - commits
     - dropped
   * - back-to-back records with the serializer away 2,048 cycles after the first word: 2,896 words each, then 3,472
     - ``test=backpressure``
     - both commit; the second of 3,472 drops
     - both dropped (larger than the ring)
   * - the 16-word map reservation with 16 words free, then 15
     - ``test=worst_strip``
     - fits, then dropped
     - the same
   * - ``RING_LEVEL`` at the full ring after the reservation, and after a 10-word slot that fills the ring exactly
     - ``test=worst_strip``
     - 4,096
     - 2,048
   * - the ``ID``
     - every run, ``test=registers,vectors``
     - 0x4653_1204
     - 0x4653_0204

The 4K bench defines against the 2,048-word RTL fail, in the simulator and in Verilator, on the ``ID``, the 3,996-word record, the full-ring levels and the serializer-away outcomes; the opposite pairing fails too. RTL copies with ``RING_LEVEL`` cut to 12 bits or with the fit rule's ``>=`` turned into ``>`` fail the full-ring cases, and a bench copy with no absence commits the 3,472-word record and fails.

.. list-table::
   :header-rows: 1

   * - configuration
     - bench (12 runs)
     - lines, branches
     - mutants, all and control
   * - ``frame_store_133``
     - pass, 20.6 s
     - 99.71%, 97.30%
     - 29 of 30, 19 of 20
   * - ``frame_store_4k``
     - pass, 19.0 s
     - 99.71%, 97.33%
     - 27 of 30 (28 in a first run), 19 of 20
   * - ``frame_store``
     - pass, 18.2 s
     - not run
     - not run

The bench times are sign-off's simulation times while other runs shared the machine. In the simulator all 17 tests of ``make bench`` and the 2- and 3-point runs pass on both ring sizes (50 runs), and the model's self-test passes 31 tests and still fails on a wrong expected header.

Survivors on ``frame_store_4k``: mutant 3 (``group_live[0]`` stuck at 1, power only) and the background write-back flag without reset, as in release 2.1 (R11, R05a); ``data_select`` of the strip buffer without reset, proved equivalent in the first run and undecided in the second; and a new one, the background wrapper's read enable with ``~write`` stuck at 1. That mutant reads the bank during each write-back, and the macro passes the written word to its read register. Reads of a bank are at least two cycles apart and each read overwrites the register before the compare uses it, so nothing at the ports changes: the same mutant on both background banks passed all 18 tests in the simulator with the RTL's assertions on. It costs power only, and no bench that stays outside the design can catch it. The margin on the 4K mutant bar is one mutant, and it moved by one between two runs with an undecided proof.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 4K
     - registers, 4K
     - area (um2), 4K
     - cells, 2K
     - area (um2), 2K
   * - ``u_quad_accum``
     - 5,106
     - 1,729
     - 120,142
     - 5,119
     - 120,115
   * - ``u_slot_packer``
     - 4,468
     - 1,583
     - 114,084
     - 4,462
     - 113,855
   * - ``u_bg_update``
     - 4,020
     - 550
     - 64,571
     - 4,039
     - 64,565
   * - ``u_block_coder``
     - 3,175
     - 381
     - 47,715
     - 3,170
     - 47,579
   * - ``u_csr``
     - 1,403
     - 276
     - 25,848
     - 1,261
     - 23,654
   * - ``u_burst_store``
     - 1,184
     - 448
     - 31,206
     - 1,167
     - 30,778
   * - ``u_drain``
     - 614
     - 276
     - 19,590
     - 607
     - 19,547
   * - ``u_slot_alloc``
     - 475
     - 47
     - 7,758
     - 447
     - 7,356
   * - other units
     - 825
     - 493
     - 29,148
     - 823
     - 29,114
   * - flat netlist
     - 20,643
     - 5,783
     - 451,018
     - 20,487
     - 449,719

The derivative adds 156 cells and 8 registers (the wider pointers, row registers and ``RING_LEVEL``), 1,299 um2 in the flat netlist. Synthesis estimates the 8.47 ns clock met with 0.04 ns to spare, the latest path in the background compare-and-update as in release 2.1.

Floorplan
---------

The floorplan script's formula at 53% over the restricted-list netlist gave 2,779.46 x 1,699.86 um, rounded to 2,779.68 x 1,701.00 um on the site and row grid (specification, Floorplan of the derivative, gives the derivation). The review's estimate was about 2,775 x 1,697 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die, core
     - 2,779.68 x 1,701.00 um (1.634:1), 2,759.52 x 1,678.32 um
   * - utilization
     - 52.9% of the core less the keep-out, 44.9% of the whole core
   * - keep-out
     - 888.96 x 801.36 um at (945.60, 899.64), 15.1% of the die, corridors 135.68 and 135.36 um
   * - channels by their live pins
     - 117.18 to 120.96 um; 119.36 to 124.70 um between the macro edges
   * - ingress band, drain band
     - 814.88 um; 79.34 um (808.96 to 888.30 um), 17 rows of 50,411 um2
   * - pins
     - 238 on the 1.0 abstract's edges and layers and in its order; 66 drain pins at 0.84 um from 821.10 to 875.70 um

The floorplan check holds the derivative to its outline, keep-out, corridors, macro orientations and channels, and with ``--pin-order`` to the 1.0 abstract's edges, layers, pin sizes and order, to the track grid of each pin's layer, and to drain pins at a uniform 0.84 um inside the drain band. A drain band item judges the band's cell density against the placement density (0.60) with 0.05 of tolerance, which is the placer's overshoot in a band-sized window on both layouts (0.631 on 2K, 0.626 on 4K) and 0.02 for spread. The check misses on a macro flipped, on ``drn_ready`` half a track north and on two drain pins swapped.

Trial placement
---------------

The first placement put the 130 burst write registers and gates in the drain band as release 2.1 does. In 17 rows the block took 13 columns, and the congestion estimate after placement found its tightest cell at the band's west mouth (198% of what detailed routing can fill, 877 tracks of overflow); on the global routes the gcells at the mouth carried 32 to 34 wires for 19 to 22 tracks, most of them ``even_data`` and ``odd_data``. The write registers feed ``A_DIN`` of the pairs on both sides of the band through the corridor, so they now stand west of the column in the corridor below the keep-out wherever eight columns would fill more than half of the band's rows. The 2,048-word layout, whose band has 123 rows, is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - write registers in the band
     - west of the column
   * - congestion estimate after placement, tightest cell and overflow
     - 198% at the band's mouth, 877
     - 119% beside the corridor, 0
   * - global route, tightest cell
     - 142% at the band's mouth
     - 116% at the west edge by the strip channel
   * - drain band density
     - 0.51
     - 0.41
   * - write registers in the band, west of it
     - 91%, 9%
     - 15%, 85%
   * - setup on the global routes
     - +0.552 ns
     - +0.605 ns

Placed timing at slow with scan flops, clock gates, 5% OCV and 0.25 ns of uncertainty, before the clock tree: WNS -0.20 ns and TNS -0.57 ns, 2.4% of 8.47 ns, all of it in the SRAM read group. That group is timed here with ideal clocks, so the SRAM clock lead that the tree stage adds is not yet in it. The path is the macro's derated clock-to-output of 7.649 ns, then five buffers from synthesis (0.45 ns) before the register, whose setup is 0.322 ns; the design review's D2 budget gives -0.02 to -0.13 ns before the lead, with 0.29 ns of wire and buffers. The routed layout has no buffer on that path (R14).

.. list-table::
   :header-rows: 1

   * - group
     - worst setup (ns)
     - endpoint
   * - SRAM read
     - -0.201
     - ``u_burst_store.u_bank3.read_data[35]`` from ``A_DOUT[35]``
   * - background compare-and-update
     - -0.000
     - ``u_bg_update.g_bank[1].writeback_data[63]``
   * - coder
     - +0.226
     - ``u_block_coder.column_mask[18]``
   * - ingress
     - +1.319
     - ``u_quad_accum.g_point[2].g_column[13].value[10]``
   * - allocator
     - +2.007
     - ``u_slot_alloc.head[8]``
   * - drain
     - +2.199
     - ``u_drain.g_entry[0].word[33]`` (scan enable)
   * - strip buffer read
     - +2.251
     - ``u_strip_buffer.u_buffer0.read_data[27]``
   * - ports, APB and crossings
     - +2.602 and more
     - 

No long path called for an RTL change, and the RTL was frozen with the outline above (R14).

.. image:: images/r13_4k_placement.png
   :width: 600

What was run and what was not
-----------------------------

CI places both layouts with their floorplan, pin and scan checks and the early sign-off, and proves each placed netlist equal to its RTL. The trial's layout picture is the placement of the frozen outline. The ring protocol models were not run again, since they do not depend on the ring size, and the bench at 2 and 3 background points runs in the simulator only, as before. Gate-level runs of the 4K bench and every layout check come with the first full pass (R14).
