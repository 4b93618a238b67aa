Frame store interface
=====================

The frame store takes a 256 x 256 frame of 8-bit pixels as 8 pixels a clock, keeps a running background of every 8x8 block, and appends only the blocks that changed to a ring of 2,048 64-bit words, which the serializer drains one word a clock. This page specifies what is seen at the ports and registers in releases 1.1, 2.0, 2.1 and 4.0, which differ only in the core clock period, fully enough to verify the block from it. The Frame store specification derives the sizes and timing behind it.

All pixel, drain and core register activity is on ``clk``. The APB port is on ``pclk``, asynchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 6 40

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 7.5 to 12 ns in functional use from release 2.0 (8.47 to 12 ns in release 1.x), running whenever ``rst_n`` rises, and 40 ns in the scan modes
   * - ``rst_n``
     - in
     - 1
     - 
     - core reset, active low, asserted asynchronously
   * - ``pix_valid``
     - in
     - 1
     - clk
     - a beat is present
   * - ``pix_frame_start``
     - in
     - 1
     - clk
     - first beat of a frame, read only with ``pix_valid``
   * - ``pix_line_start``
     - in
     - 1
     - clk
     - first beat of a line, read only with ``pix_valid``
   * - ``pix_data``
     - in
     - 64
     - clk
     - 8 pixels, pixel 0 (the leftmost) in bits 7:0
   * - ``drn_valid``
     - out
     - 1
     - clk
     - a word is offered
   * - ``drn_data``
     - out
     - 64
     - clk
     - the offered word
   * - ``drn_ready``
     - in
     - 1
     - clk
     - the serializer takes the offered word
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 20 ns
   * - ``presetn``
     - in
     - 1
     - 
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - access completes
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - access failed, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - 
     - 1 in scan test: resets come from the pins
   * - ``scan_en``
     - in
     - 1
     - 
     - 1 during scan shift
   * - ``scan_in``
     - in
     - 9
     - 
     - scan chain inputs, chains 0 to 7 on ``clk``, 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     - 
     - scan chain outputs

In functional use ``test_mode`` and ``scan_en`` are held at 0 and ``scan_in`` is don't care. The pixel pins are on the west edge, the drain pins on the east edge, and the APB, clock, reset and test pins on the south edge.

Port timing
~~~~~~~~~~~

Budgets outside the block count from the mean clock arrival at the block's registers. Inputs are driven by an ``sg13g2_buf_4`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay, max
     - outside delay, min
   * - ``pix_*``
     - clk
     - 4.2 ns
     - 0.0 ns
   * - ``drn_ready``
     - clk
     - 3.4 ns
     - 0.0 ns
   * - ``drn_valid``, ``drn_data``
     - clk
     - 3.4 ns
     - 0.0 ns
   * - ``apb_*``
     - pclk
     - 10 ns (in and out)
     - 0.0 ns
   * - ``scan_in``, ``scan_out``
     - their chain's clock
     - a quarter of the period: 10 ns in the scan modes, and in functional mode 1.875 ns at 7.5 ns or 2.12 ns at 8.47 ns (``clk``), or 5 ns (``pclk``)
     - 0.0 ns

``rst_n``, ``presetn``, ``test_mode`` and ``scan_en`` are asynchronous or static to both clocks.

Speed grades
~~~~~~~~~~~~

Release 2.0 is the 133 MHz grade. Its one layout is signed off with ``clk`` at 7.5 ns and at the 8.47 ns of release 1.x. The function, register map (``ID`` 0x4653_0204), pins, pin order, outline, keep-out and supply straps are those of release 1.1, so the die takes it as a drop-in. The port budgets above stay in ns at every period, because the readout's delay beyond the TSV field does not shrink with the clock. Only the scan ports' functional budget, a quarter of the period, follows it.

.. list-table::
   :header-rows: 1

   * - release
     - grade
     - functional ``clk`` period
     - signed off at
   * - 1.0, 1.1
     - 118 MHz
     - 8.47 to 12 ns
     - 8.47 ns
   * - 2.0
     - 133 MHz
     - 7.5 to 12 ns
     - 7.5 ns and 8.47 ns

The grade is limited by the read of the 512x64 SRAMs: their clock-to-output of 6.84 ns at slow with the late derate, the wire to the read register, its setup and the uncertainty add up to 7.70 ns, so the SRAM clocks lead the read registers inside the block by at least 0.3 ns (the Frame store specification, section Release 2.0, derives it). Neither that lead nor the one RTL change of 2.0, a different data select in the drain FIFO, is visible at the ports.

Pixel port
----------

A beat is taken at every rising edge of ``clk`` where ``pix_valid`` is 1. The port has no ready and never stalls the readout, so every beat is taken. ``pix_valid`` may be low between beats anywhere in a frame, and the block simply waits.

Beat ``b`` (0 to 31) of line ``l`` (0 to 255) carries pixels ``x = 8b`` to ``8b + 7`` of row ``y = l``, with pixel ``x = 8b + i`` in ``pix_data[8i+7:8i]``. A frame is 8,192 beats. Block ``(s, c)`` covers rows ``8s`` to ``8s + 7`` and columns ``8c`` to ``8c + 7``, so each beat is one row of one block, and its block index is ``32s + c``.

``pix_frame_start`` is 1 on the first beat of a frame, and ``pix_line_start`` is 1 on the first beat of every later line. On a beat with ``pix_frame_start`` = 1, ``pix_line_start`` is not read.

Framing errors
~~~~~~~~~~~~~~

A frame is open from its first beat until its 8,192nd. While a frame is open, each of these aborts it:

- early frame start: a beat with ``pix_frame_start`` = 1. The open frame is aborted and that beat starts a new frame.
- misplaced line start: ``pix_line_start`` = 1 on a beat that is not the first of a line.
- missing line start: ``pix_line_start`` = 0 on the first beat of lines 1 to 255.

A beat with a misplaced or missing line start is not taken, and beats are ignored from it until the next beat with ``pix_frame_start`` = 1. Beats that arrive while no frame is open and that have ``pix_frame_start`` = 0 are ignored, which also covers a frame start that comes late. An aborted frame is dropped and counted in ``MALFORMED_COUNT``, whatever it had stored. The blocks it completed before the abort still update the background.

Processing
----------

Background
~~~~~~~~~~

Each block has ``BG_POINTS`` background points (this build: 4, read back in ``ID``). Each point is the mean of a region of the block in 8.8 fixed point, 16 bits unsigned:

.. list-table::
   :header-rows: 1

   * - BG_POINTS
     - regions, point 0 first
     - mean
   * - 4
     - upper-left, upper-right, lower-left, lower-right 4x4 quadrants
     - quadrant sum x 16
   * - 3
     - upper-left quadrant, upper-right quadrant, lower half (rows 4 to 7)
     - quadrant sum x 16, half sum x 8
   * - 2
     - upper half (rows 0 to 3), lower half
     - half sum x 8

For every point ``p``, ``d = mean - background`` as a signed 17-bit value. In a normal frame the block is significant when ``|d| > THRESHp`` for any point (``THRESHp`` is read as an unsigned 8.8 value), and the stored point becomes ``background + (d >>> k)`` with ``k = AVG_SHIFT`` and an arithmetic shift. In a seeding frame no block is significant and every point is written with the mean.

After a core reset, and after ``CTRL.RELEARN`` is written with 1, a seed request is pending. Every frame that starts while it is pending is a seeding frame. The request is served, and ``STATUS.BG_VALID`` becomes 1 (only a core reset clears it again), when a seeding frame receives its 8,192nd beat, unless ``RELEARN`` was written again after that frame started. A ``RELEARN`` write that completes up to 4 ``pclk`` cycles after that frame's 8,192nd beat may count before or after it. An aborted seeding frame therefore leaves the request pending, and the next frame seeds again. The background contents before the first seeding frame are undefined.

Coding
~~~~~~

A significant block's 64 pixels ``P[r][c]`` (row ``r``, column ``c``, 0 to 7) are predicted inside the block:

- ``P[0][0]`` is carried in the header and its residual is 0.
- In row 0, ``pred = P[0][c-1]``. In column 0, ``pred = P[r-1][0]``.
- Elsewhere, with ``a = P[r][c-1]``, ``b = P[r-1][c]`` and ``n = P[r-1][c-1]``, the median edge predictor gives ``min(a, b)`` if ``n >= max(a, b)``, ``max(a, b)`` if ``n <= min(a, b)``, and ``a + b - n`` otherwise.

The residual ``e = P - pred`` lies in -255 to 255. The block's width ``w`` is the smallest of 1 to 9 for which every residual fits in ``w``-bit two's complement. Residual ``n = 8r + c`` occupies bits ``n*w`` to ``n*w + w - 1`` of a 64w-bit payload, least significant bit first, and payload word ``i`` holds payload bits ``64i`` to ``64i + 63``.

A slot is one header word followed by ``w`` payload words, so 2 to 10 words.

.. list-table::
   :header-rows: 1
   :widths: 12 40

   * - header bits
     - field
   * - 9:0
     - block index, ``32s + c``
   * - 13:10
     - width ``w``, 1 to 9
   * - 21:14
     - first pixel ``P[0][0]``
   * - 37:22
     - frame sequence number
   * - 63:38
     - 0

The frame sequence number is the number of frame starts taken since the core reset, modulo 65,536, counted before this frame (the first frame after reset is 0). Aborted frames use up their number.

Frame record
~~~~~~~~~~~~

A frame that is not dropped leaves one record in the ring: 16 map words, then one slot for each significant block in block index order. Bit ``i`` of map word ``j`` is 1 when block ``64j + i`` is significant, so word ``j`` covers strips ``2j`` and ``2j + 1``. A seeding frame leaves 16 zero map words and no slot. The records of successive frames follow each other in frame order with no gap, and a record may wrap from ring address 2,047 to 0.

Ring and drop
~~~~~~~~~~~~~

The ring holds 2,048 words. A frame reserves its 16 map words when its first strip is coded, and each slot is appended when its width is known. If the reservation or a slot does not fit in the words that the drain has not yet read, the frame is dropped: nothing of it is drained, the rest of it is discarded, and it is counted in ``OVERFLOW_COUNT``. A frame dropped for the ring updates the background as any other frame does. The same count sets ``STATUS.OVERFLOW_SEEN``, which stays set until a ``CLEAR_COUNTERS`` write or a core reset. A frame is committed, and only then becomes visible to the drain, once its last slot and its last map word are written. A record is never split or reordered, and the words of a dropped frame are never drained.

Every frame start leads to exactly one of ``COMMIT_COUNT``, ``OVERFLOW_COUNT`` or ``MALFORMED_COUNT`` being incremented, unless a core reset comes first. A committed frame is counted when it commits, a dropped one when its last strip has been coded, and an aborted one when the abort is seen at the pixel port. A frame that overflowed and was then aborted counts as malformed only.

Latency: a frame's record is committed at most 520 ``clk`` cycles after its last beat (the last strip is coded in the 256 cycles after the strip ends).

Drain port
----------

The drain offers committed words in ring order, starting from the first word after reset. A word transfers at each rising edge of ``clk`` where ``drn_valid`` and ``drn_ready`` are both 1, and every word transfers exactly once. Once ``drn_valid`` is 1 it stays 1, with ``drn_data`` unchanged, until the word transfers. ``drn_ready`` may change in any cycle, and may be 1 while ``drn_valid`` is 0. ``drn_data`` is defined only while ``drn_valid`` is 1, and may be unknown before the first word after a reset.

With ``drn_ready`` held at 1 and committed words waiting, the drain sends one word each cycle, except for cycles in which the packer writes the bank that holds the next word, since packer writes win a bank.

APB registers
-------------

Registers are 32 bits wide. Bits not listed read as 0 and ignore writes. Counters are 32 bits, wrap, and are cleared by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 11 50

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x4653_0204
     - ``[31:16]`` 0x4653, ``[15:12]`` ring (0 for 2,048 words, 1 for 4,096), ``[11:8]`` version 2, ``[7:0]`` BG_POINTS
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - ``[0]`` RELEARN: write 1 to request a seeding frame. ``[1]`` CLEAR_COUNTERS: write 1 to clear the counters at 0x024 to 0x030 and ``STATUS.OVERFLOW_SEEN``. Reads as 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` BG_VALID: the background has been seeded. ``[1]`` FRAME_OPEN: a frame is open at the pixel port. ``[2]`` OVERFLOW_SEEN: a frame has been dropped since the last ``CLEAR_COUNTERS`` or core reset. It is set by the event that counts a frame in ``OVERFLOW_COUNT``, and an APB reset leaves it as it is.
   * - 0x00C
     - ``AVG_SHIFT``
     - RW
     - 2
     - ``[3:0]`` k, the averaging shift
   * - 0x010
     - ``THRESH0``
     - RW
     - 0x0400
     - ``[15:0]`` threshold of point 0, 8.8 unsigned
   * - 0x014
     - ``THRESH1``
     - RW
     - 0x0400
     - point 1
   * - 0x018
     - ``THRESH2``
     - RW
     - 0x0400
     - point 2
   * - 0x01C
     - ``THRESH3``
     - RW
     - 0x0400
     - point 3
   * - 0x020
     - ``FRAME_COUNT``
     - RO
     - 0
     - frame starts taken; bits 15:0 give the next sequence number
   * - 0x024
     - ``COMMIT_COUNT``
     - RO
     - 0
     - frames committed
   * - 0x028
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - frames dropped because the ring was full
   * - 0x02C
     - ``MALFORMED_COUNT``
     - RO
     - 0
     - frames aborted by a framing error
   * - 0x030
     - ``SLOT_COUNT``
     - RO
     - 0
     - slots appended, including those of frames dropped later
   * - 0x034
     - ``RING_LEVEL``
     - RO
     - 0
     - ``[11:0]`` words reserved or appended and not yet read by the drain, up to 2,048 (``[12:0]``, up to 4,096, in the 4K build)

The ID reset value is that of a build with 4 points and the 2,048-word ring; the 4K build reads 0x4653_1204. Thresholds of points beyond ``BG_POINTS`` are kept but not used. A write to a read-only register, and any access to an address not listed, completes with ``apb_pslverr`` = 1 and has no effect, and a failed read returns 0.

A frame takes ``AVG_SHIFT`` and the thresholds as they are when its first beat is taken, and keeps them for all of its blocks, even those that finish after the next frame has begun. A write that completes before a frame's first beat is taken applies to that frame. One that completes from then until 4 ``pclk`` cycles (80 ns) later may apply to that frame or to the next, because the APB clock is asynchronous, and either outcome is correct. A later write applies from the next frame start.

``FRAME_COUNT``, ``MALFORMED_COUNT``, ``STATUS.FRAME_OPEN`` and ``STATUS.BG_VALID`` change at most 2 ``clk`` cycles after the beat that causes them.

APB access
~~~~~~~~~~

Accesses follow APB3. Every access has wait states while it crosses to the core clock and back. The access phase, counted from its first cycle with ``apb_penable`` = 1 to the cycle with ``apb_pready`` = 1, lasts 4 to 5 ``pclk`` cycles when at least 3 idle ``pclk`` cycles precede its setup phase, and up to 7 otherwise, with ``clk`` at 7.5 to 8.47 ns. A slower ``clk`` adds wait states. The address, data and direction are held inside the block for the whole crossing.

Resets
------

``rst_n`` resets the core (everything on ``clk``), and ``presetn`` resets the APB bridge. Each is released through a two-flop synchronizer on its own clock. In ``test_mode`` both synchronizers are bypassed and the pins drive the resets directly.

Core reset alone. The ring is emptied and open frames are discarded without being counted. Registers return to their reset values and a seed request becomes pending. ``drn_valid`` is 0 from the moment ``rst_n`` falls. Pixel beats are ignored while the core is in reset and until the next beat with ``pix_frame_start`` = 1 after it. Beats at the first two rising ``clk`` edges after ``rst_n`` rises are ignored, and from the fourth edge on a beat with ``pix_frame_start`` = 1 is taken. A beat at the third edge may or may not be taken, depending on where the release falls against the clock. The APB bridge keeps running: while the core is in reset, and until the bridge has seen the reset end, an access completes in its first access-phase cycle with ``apb_pslverr`` = 1 and is not performed. The bridge learns of the reset two ``pclk`` cycles after ``rst_n`` falls, so an access that starts within those two cycles fails a few cycles later instead. An access that is waiting for the core when ``rst_n`` falls completes with ``apb_pslverr`` = 1 and is never performed later. An access that the core performed just before ``rst_n`` fell can still be reported without error up to three ``pclk`` cycles after the fall, because its acknowledge is still crossing, and the reset then returns the register to its reset value. The bridge sees every core reset, however short, and the core takes no APB request after a reset until the bridge has acknowledged that reset, which takes up to 5 ``pclk`` cycles plus 3 ``clk`` cycles after ``rst_n`` rises (about 125 ns with ``clk`` at 8.47 ns). An access in the first ``pclk`` cycle after ``rst_n`` rises therefore fails with ``apb_pslverr`` = 1, and accesses after that window complete normally if ``clk`` was running in its range (see Ports) when ``rst_n`` rose.

APB reset alone. The bridge returns to idle, and ``apb_pready`` and ``apb_pslverr`` are 0 while ``presetn`` is low. The core and its traffic continue untouched, and the registers keep their values. An access that was in progress when ``presetn`` fell may or may not have been performed; either outcome is correct. The bridge does not clear its held address, data and direction, so a request that the core has already seen is performed with the values that belong to it. The first access after ``presetn`` rises completes normally, with extra wait states if the core is still finishing the previous handshake.

No port takes a transfer while the logic behind it is in reset: beats are ignored during a core reset, ``drn_valid`` is 0, and APB accesses fail as above during a core reset or are not answered during an APB reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - packer write and drain read on one bank
     - the write goes first, the read waits a cycle, nothing is lost
   * - background read and write-back on one bank
     - the read goes first, the write-back waits in a one-entry buffer of that bank and is written in the bank's next free cycle; a block's write-back always lands before the block is read again
   * - a frame is dropped while the drain runs
     - the drain keeps sending committed words; the dropped frame's words are never offered
   * - APB access and core reset
     - see Resets: the access fails and is never performed later
   * - APB write and a frame in flight
     - see APB registers: the frame that takes the new value depends on when the access completes
   * - ``RELEARN`` and a frame start at the same edge
     - the write counts as before the frame start, so that frame seeds
   * - counter increment and ``CLEAR_COUNTERS``
     - the clear wins and the counter reads 0
   * - drop and ``CLEAR_COUNTERS`` at the same ``clk`` edge
     - ``OVERFLOW_COUNT`` reads 0 as above, but ``OVERFLOW_SEEN`` reads 1, so that no drop is lost from the flag
   * - drop and core reset
     - the reset wins, and ``OVERFLOW_SEEN`` reads 0 in the first access that the core performs after the reset. A read that the core performed just before ``rst_n`` fell can still complete with the flag's earlier value, as for every register (see Core reset alone).
   * - ``OVERFLOW_SEEN`` set and APB reset
     - the flag stays set, because it is a core register
   * - reset and drain transfer in the same cycle
     - no transfer: ``drn_valid`` is 0 during the reset

Changes from release 1.0
------------------------

Release 1.1 is a metal-only change of the release 1.0 layout, and only the registers differ. The ports, their timing and the data at the drain are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - register
     - release 1.0
     - release 1.1
   * - ``ID``
     - version 1, 0x4653_0104 with 4 points
     - version 2, 0x4653_0204 with 4 points
   * - ``STATUS``
     - bit 2 reads 0
     - bit 2 is ``OVERFLOW_SEEN``
   * - ``CTRL``
     - ``CLEAR_COUNTERS`` clears the counters
     - ``CLEAR_COUNTERS`` also clears ``OVERFLOW_SEEN``

The 4K derivative
-----------------

The derivative of the frame store with a 4,096-word ring has the ports, pin names, edges and pin order, timing and function of release 2.1. Its ``clk`` is 7.5 to 12 ns in functional use from release 3.1 (8.47 to 12 ns in release 3.0), running whenever ``rst_n`` rises, and 40 ns in the scan modes. Two registers differ, and the drain holds records of up to about 4,000 words where release 2.1 drops records over about 2,000 (the Frame store specification, section The 4K derivative, gives the ceiling against the serializer's absence).

.. list-table::
   :header-rows: 1

   * - register
     - release 2.1
     - 4K derivative
   * - ``ID``
     - 0x4653_0204 with 4 points
     - 0x4653_1204 with 4 points, ring code 1 in ``[15:12]``
   * - ``RING_LEVEL``
     - ``[11:0]``, up to 2,048
     - ``[12:0]``, up to 4,096
