R08 Release 2.0 trial: the 1.1 layout and the folded RTL at 7.5 ns
==================================================================

Release 2.0 builds the 1.1 function as a new base-layer layout at 7.5 ns (Frame store specification, Release 2.0). Before any timing change we folded the 1.1 patch into ``rtl/``, ``model/`` and ``tb/``, proved the result equal to release 1.1, and checked that 1.0 and 1.1 still rebuild from their release commit. Then we timed the 1.1 routed layout at 7.5 ns and placed the folded RTL at 7.5 ns to find what the grade costs.

Starting point
--------------

The folded files equal the 1.1 patched sources byte for byte (``cmp`` of every file in ``rtl/``, ``model/`` and ``tb/`` against the patched copy that ``make eco-sources`` writes in a clone of ec906b5). The bench files equal the locked ones. The equivalence tool then proved the release 1.1 signed netlist (``build/eco/pnr/eco1.v`` of the 1.1 release build) equal to the folded RTL, from a reset of both domains, since the flag's spare flop has no partner by name (commit 2ba2866, ``make equivalence EQ_CANDIDATE=.../eco1.v EQ_SCAN=1 EQ_RESET=1``)::

    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held
    at constants: scan_en=0; the run starts from a reset ... rst_n=0, presetn=0, all at once

The earlier releases now leave main and rebuild from their own commit. A clone of ec906b5 in a folder of its own (``/var/cache/frame_store/rel/frame_store-1.1``, with no lock beside it) ran ``make eco-sources`` and then ``signoff run --only lock,design,bench`` on both of its configurations::

    frame_store       N/A lock (no lock beside the folder), PASS design 14 of 14, PASS bench 16 of 16, 26.6 s
    frame_store_eco1  N/A lock (no lock beside the folder), PASS design 14 of 14, PASS bench 16 of 16, 28.5 s

The same clone beside the project's lock fails its lock check, since the lock now holds the grade's limits and the 1.1 bench (``LOCK FAIL``, 3 of 6 locked files missing or changed). A release is therefore re-signed from a folder of its own (design review G3).

The 1.1 layout at 7.5 ns
------------------------

We ran the sign-off timing groups on the 1.1 signed layout with the grade's limits and the constraints at 7.5 ns (4 min 29 s). Every timing check passed::

    PASS  parasitics   3 of 3     PASS  corners  15 of 15   PASS  electrical 28 of 28
    PASS  slack       57 of 57    PASS  constrained 26 of 26   PASS  clocks 24 of 24
    PASS  exceptions   3 of 3     PASS  sdc      30 of 30
    figures: period_ns=7.5 setup_slack_ns=0.2622 hold_slack_ns=0.096993

Setup lost 0.970 ns against 8.47 ns (+1.232 to +0.262), and hold is unchanged. The worst path is the BURST2 read into its wrapper register, with the macro clock 0.46 ns ahead of the register::

    1.224 ^ u_burst_store.u_bank2.u_macro/A_CLK
    6.840   8.065 ^ u_burst_store.u_bank2.u_macro/A_DOUT[3]
            8.357 ^ u_burst_store.u_bank2.read_data[3]$_DFF_PP0_/D
    9.184 ^ u_burst_store.u_bank2.read_data[3]$_DFF_PP0_/CLK
    -0.250 uncertainty, -0.319 library setup, 0.258 slack (MET)

The worst path of each group on that layout (``make path-groups``, the router's timer, slow corner, layout mode), in ns:

.. list-table::
   :header-rows: 1

   * - group
     - setup
     - hold (slow)
     - worst setup endpoint
   * - SRAM read
     - +0.258
     - +0.452
     - ``u_burst_store.u_bank2.read_data[3]``
   * - write side into the macros
     - +2.343
     - +0.196
     - ``u_strip_buffer.u_buffer0.u_macro/A_MEN``
   * - background compare-and-update
     - +0.550
     - +0.441
     - ``u_bg_update.g_bank[1].writeback_data[47]``
   * - allocator
     - +1.081
     - +0.446
     - ``u_slot_alloc.frame_open`` (from ``test_mode``)
   * - ingress from the pins
     - +1.650
     - +0.627
     - ``u_pix_ingress.in_data[37]``
   * - block coder and packer
     - +0.450
     - +0.374
     - ``u_block_coder.column_mask[6]``
   * - drain and ``drn_ready``
     - +0.717
     - +0.398
     - ``u_drain.g_entry[0].word[47]``
   * - drain outputs
     - +2.863
     - +0.422
     - ``drn_data[34]``
   * - ``pclk`` into the core
     - +1.708
     - --
     - ``u_csr.ack_rdata[4]``

The folded RTL placed at 7.5 ns
-------------------------------

Synthesis of the folded RTL at 7.5 ns gave 19,940 cells, 5,727 of them registers, and its estimate met 7.5 ns with 0.01 ns to spare (latest path ``u_bg_update.seeding`` to ``writeback_data[31]``). The flow through placement (commit 2ba2866) reached 47% utilization with wns -0.61 ns and tns -25.3 ns on ideal clocks. By group:

.. list-table::
   :header-rows: 1

   * - group
     - setup
     - worst setup endpoint
   * - SRAM read
     - -0.203
     - ``u_burst_store.u_bank2.read_data[3]``
   * - write side into the macros
     - +3.676
     - ``u_strip_buffer.u_buffer0.u_macro/A_MEN``
   * - allocator
     - +1.308
     - ``u_slot_alloc.slot_event``
   * - ingress from the pins / quad sums
     - +2.524 / +1.147
     - ``u_pix_ingress.in_line_start`` / ``u_quad_accum.g_point[3].final_sum[10]``
   * - block coder and packer
     - +0.332
     - ``u_block_coder.column_mask[20]``
   * - drain and ``drn_ready``
     - -0.618
     - ``u_drain.g_entry[0].word[41]``
   * - drain outputs
     - +3.326
     - ``drn_valid``
   * - ``pclk`` into the core
     - +1.508
     - ``u_csr.ack_rdata[4]``

In this first run the background group still included the background SRAM's read registers (-0.197); the compare-and-update itself read +0.283 in the run after the drain fix.

The SRAM read misses by 0.2 ns with ideal clocks, as the budget in the specification predicts. The clock tree's SRAM branch, which leads the macros by 0.6 ns, is what closes it, and no RTL change can help a path with no logic in it.

The drain miss had a cause of its own. ``drn_ready`` arrives 3.4 ns into the cycle, and the pop term drove the data select of all three shifting FIFO entries, 192 mux selects, through a chain of eight ``buf_1`` that the placement repair built under the fanout limit of 8::

    3.43 v drn_ready (in)
    3.50 ^ _15354_/Y (sg13g2_nand2_1)  ...  3.77 ^ _15358_/Y (sg13g2_nand2_1)
    4.11 ^ rebuffer3702/X (sg13g2_buf_1)  8 loads
    ...   (seven more buf_1, 8 loads each)
    7.10 ^ rebuffer3710/X (sg13g2_buf_1)
    7.50 v _19784_/X (sg13g2_mux2_2)  -> u_drain.g_entry[0].word[41]/D, slack -0.61

Fix
---

Each FIFO entry now selects the word above it by ``full_above`` instead of ``shift`` (commit ca7a0f5). The two are equal whenever the entry's gate opens, because the FIFO fills from entry 0 up, and two new assertions check both facts in every bench run. ``drn_ready`` now reaches only the four gate enables. Lock, design and bench passed on the grade's configuration with the change, and so did coverage and mutants (``make bench-signoff``): lines 99.7%, branches 97.3%, mutants 30 of 30 and 19 of 20 of the control set, the one survivor being 108 as in release 1.1 (``u_bg_update.writeback_pending`` without reset, argued in R05a). No mutant survives the change.

.. list-table::
   :header-rows: 1

   * - at placement, 7.5 ns
     - before
     - after
   * - wns / tns
     - -0.61 / -25.3 ns
     - -0.24 / -18.6 ns
   * - drain and ``drn_ready``
     - -0.618
     - +2.231
   * - SRAM read
     - -0.203
     - -0.245
   * - compare-and-update
     - --
     - +0.283
   * - block coder and packer
     - +0.332
     - +0.365

What remains at placement is the SRAM read alone, which the tree closes. The clock structure stays as in 1.0.

Not checked here: hold at the fast corner of the placed design (no tree yet), and the 1.1 layout's power, IR drop and physical checks at 7.5 ns, which do not depend on the period.
