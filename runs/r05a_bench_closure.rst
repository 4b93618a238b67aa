R05a Bench closure: workload figure, point counts and mutant survivors
=======================================================================

After the first sign-off we went back to what the bench could miss. The workload counted overflowed frames in its pixel rate, ``BG_POINTS`` had only ever been simulated at 4, and three mutants had survived on an argument alone. The RTL is that of the freeze and was not changed, and no test found a design fault.

The function checks ran on commit 985eb70 with ``signoff run signoff/frame_store.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function`` and took 4 min 7 s of wall time::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  mutants      2 of 2 items passed, 214 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            note: survivor 14 (all): rtl/strip_buffer.sv:48: u_strip_buffer.data_select is never reset
            note: survivor 108 (control): rtl/bg_update.sv:203: u_bg_update.writeback_pending is never reset

.. list-table::
   :header-rows: 1

   * - figure
     - R04b (f73730c)
     - R05a (985eb70)
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - pixels a cycle, drain words a cycle
     - 8.0, 0.992
     - 8.0, 0.992
   * - workload cycles
     - 42,689
     - 42,689
   * - lines, branches covered
     - 99.7%, 99.3%
     - 99.7%, 99.3%
   * - mutants caught (all, control)
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

Workload figure
---------------

The pixel rate now counts only frames that commit and match the reference model, and the workload fails unless all five do. The stimulus already committed every frame, so the figures did not move. With one frame of 400 noise blocks added, three frames are dropped and the run fails at 3.2 pixels a cycle, where the old count still read 8.0.

Point counts
------------

The bench takes ``BG_POINTS`` from a define, and ``make bench-points`` runs workload, worst_strip, config and random at 2 and 3 points in the simulator (8 of 8 passed, 8 s). We first added these as extra benches of the sign-off configuration, but the mutant check then stopped with an error::

    ERROR mutants      0 of 1 items passed, 106 s
            error run: the bench does not build: %Error-PINNOTFOUND: tb/frame_store_tb.sv:68:6: Parameter not found: 'BG_POINTS'

The mutant check elaborates the mutated design at its default parameters, so no bench can set another point count against it, and the runs moved to CI. Once, and outside sign-off, the whole bench passed at 2 and 3 points, and so did ``test=vectors`` against files that ``gen_cases.py --points`` wrote for the same count, which cross-checks the Python model there. Those vector files are not kept, and ``test=vectors`` runs at 4 points only. The synthesized sizes at each count are in R01.

Mutant survivors
----------------

``test=abort_coding`` catches the coder whose ``free`` term ignores ``active``. With that mutant an abort that arrives while a strip is read back is sent at once, ahead of the strip's slots, and the allocator drops those slots. The ring holds the same words either way, so only SLOT_COUNT shows it (32 where 64 is right). The bench used to accept any slot count from zero for an aborted frame. It now expects every slot of the strips the frame completed, exactly while the ring is nearly empty, and ``test=malformed`` and ``test=random`` catch the mutant as well.

``test=reset_coding`` resets the core in the last line of strip 4, where a write-back is pending in one bank or the other in every cycle and strip 3 is read from strip buffer 1, in four positions and shapes (1 ns and 0.5 ns between edges, one and three cycles). A frame start follows in the first clk cycle after the release, or in the first cycle the core takes, and an APB read in the first pclk cycle. Every round passed, and the two reset mutants still survive. Neither can change an output:

- ``u_strip_buffer.data_select`` never reset: the core sees ``rst_n`` through its reset synchronizer, which holds the core in reset for at least two clk edges after ``rst_n`` rises. ``read_select`` is reset to 0 and ``data_select`` copies it at every edge, so it is 0 at the release in the mutant too. Before the first edge in reset it can differ, but both inputs of the select are then the SRAM wrappers' output registers, which the same reset clears, so the strip read data is zero either way.
- ``u_bg_update.writeback_pending`` never reset: the pending write-back of the block in flight survives the reset and is written to the background bank a few cycles after the release, at that block's own address with its own update. Every core reset leaves a seed request pending, every frame seeds until one seeding frame completes, and a seeding frame takes the stored word as zero and rewrites all 1,024 words before a normal frame reads any of them. The first read of the bank comes at least 224 cycles after the first frame start.

The two new tests, ``test=core_reset`` and ``test=malformed`` also passed once at 2 and 3 points in the simulator, and the two new tests passed on the synthesized netlist at 4 points from an unknown start. Not run here: the sign-off gate-level runs and every layout check. The point-count runs do not count for coverage or mutants.
