Ring protocol models
====================

The burst store holds frame records in a ring of 2,048 words spread over four word-interleaved banks (bank = address mod 4). ``slot_alloc`` appends to it, ``burst_store`` arbitrates each bank between packer writes and drain reads, and ``drain`` reads committed words in order into a four-word output FIFO. Before their RTL was written we described the ring protocol in two Murphi models and checked them with Rumur. The message model takes the packer's items, the allocator, the drain and the serializer as free-running processes. The pipeline model steps the same allocator, the banks, the read issue, the two-cycle read latency and the output FIFO one clock cycle at a time. Both pass, and every fault we planted in them was caught. The rules they check and the decisions we had to make are listed below for the specification and the RTL.

Protocol
--------

Three pointers carry a wrap bit, so they count modulo 2N for a ring of N words. ``head`` is the next word to append, ``commit`` is the end of the committed records, and ``tail`` is the next word the drain reads. The ring holds ``head - tail`` words, and the pointers always stand in the order tail, commit, head around the ring with ``head - tail`` at most N. A request of n words fits when ``head - tail + n`` is at most N.

The packer passes the allocator one stream of items per frame. A frame start comes first, then slots and map words in any mix, then either a frame end (all slots and map words sent) or an abort. The next frame start follows only after that end or abort. The allocator is in one of three states, and an item that its state does not expect is an error in both models.

=================  ==============================  ================================  ==============================
item               no frame open                   frame open                        frame dropped
=================  ==============================  ================================  ==============================
frame start        reserve M map words at head,    error                             as with no frame open
                   or drop the frame if they do
                   not fit
slot of n words    error                           append at head, or drop           discard
map word j         error                           write word ``commit + j``         discard
frame end          error                           ``commit := head``, counted as    counted as overflow
                                                   committed
abort              error                           drop, counted as malformed        counted as malformed
=================  ==============================  ================================  ==============================

A drop sets ``head := commit`` and frees every word of the open frame. Nothing of a dropped frame is ever read.

The drain issues a read of the word at ``tail`` in a cycle when ``tail != commit``, when the packer writes no word of that bank in the cycle, and when the FIFO count plus the reads in flight is below 4. ``tail`` advances at the issue, so the word is free for the allocator from the next cycle. The read data is in the wrapper register one cycle after the issue and in the FIFO one cycle later. The FIFO drives ``drn_valid`` and ``drn_data`` from registers, and it pops at the edge where ``drn_valid`` and ``drn_ready`` are both 1. The count that the read issue sees is the FIFO's own count register, updated at that edge, which is the one-cycle late return of freed entries.

Message model
-------------

``formal/ring_messages.m`` keeps a state per ring word (free, reserved, written, committed), the frame that owns it and the data it holds, both as a frame number modulo 2. The packer generates every item stream the rules above allow, with any interleaving of slots and map words. The drain moves committed words into a two-entry queue and the serializer takes them in any order of steps.

=========================  =======================================================================
check                      how
=========================  =======================================================================
ownership                  a reservation takes only free words, a map word lands only in its own
                           frame's reserved word, and a drop frees only the open frame's words
data                       every word the serializer takes holds the data its owning frame wrote
order                      a commit takes in only words that its own frame has written, the drain
                           reads only committed words, and the serializer gets every position once
                           and in ring order
counts                     every frame start ends in exactly one count
unexpected items           the table above
pointers                   tail, commit, head in ring order, ``head - tail`` at most N, the open
                           frame starting at ``commit``, and every word's state matching its
                           place between the pointers
deadlock                   from every state the ring can return to empty, and with the packer
                           paused the drain alone can read every committed word
=========================  =======================================================================

Covers show that the model reaches the frame boundary of design review item R1 (a frame's last slot, its commit, then the next frame's reservation while the record is still being read), a drop of the next frame at its reservation right after that commit, overflow drops by a slot, an abort of an open and of an already dropped frame, a reservation across the end of the ring, and a full ring.

Pipeline model
--------------

``formal/ring_pipeline.m`` has one rule per cycle, chosen by the packer's action and the level of ``drn_ready``. In a cycle the packer does one of these: nothing, one item to the allocator, or one or two payload words of the reserved slot at consecutive addresses. A map word is written in its own item cycle. Within the rule the output port is evaluated first, then the read issue from the cycle's registers, then the allocator against the same cycle's ``tail``, then the FIFO, the read pipeline and the registers, so that each value is the one the RTL sees at that edge. No stall or bypass other than those in the protocol above is modelled.

========================  =========================================================================
check                     how
========================  =========================================================================
FIFO                      no push into a full FIFO, and FIFO count plus reads in flight at most 4
exactly once, in order    every transfer carries the next ring position
port                      once ``drn_valid`` is 1 it stays 1 with the same word until the transfer
ownership                 no reservation of a word not yet read, no write outside a reserved word
order                     no read of an uncommitted word, no commit of an unwritten word
banks                     no read issued to a bank that the packer writes in that cycle
pointers                  ``head`` never below ``commit``, ``head - tail`` at most N
throughput                with ``drn_ready`` 1 in this cycle and the one before, a committed word
                          waiting and its bank not written by the packer, a read is issued
deadlock                  with the packer paused the drain can read every committed word
========================  =========================================================================

The throughput check is the bounded form of "one word a cycle": the start-up is two cycles, because after a long stall with a full FIFO the first cycle of ``drn_ready`` only frees the entry that the second cycle's read uses. Covers show a read waiting for a packer write, a full FIFO, a slot that takes the word read in the cycle before, an overflow while reads are in flight, a reservation in the cycle after a commit while the drain reads, and the steady state with a word in the FIFO and two reads in flight.

Sizes and what the models leave out
-----------------------------------

=======================  =============  =============  ==============  =========
parameter                full size      message model  pipeline model  pipeline
=======================  =============  =============  ==============  =========
ring words N             2,048          8              8               16
banks                    4              not modelled   4               4
map words M              16             2              2               2
slot words               2 to 10        2 or 3         2 or 3          2 or 3
slots per frame          up to 1,024    up to 3        up to 2         up to 4
output FIFO              4              queue of 2     4               4
=======================  =============  =============  ==============  =========

We chose 8 words because it is the smallest multiple of the four banks that is larger than the read path (two reads in flight and four FIFO entries). A single frame can still overflow it, and the allocator can reserve words whose data is still on its way to the serializer. The message model at 16 words and 4 slots per frame did not finish in 5 minutes, so it runs at 8 words only.

The models leave out the following:

- Frame numbers and data are kept modulo 2, so data is checked per frame and not per word. The pipeline model carries ring positions only and no data.
- Resets, the APB registers and ``RING_LEVEL`` are not modelled. Counting is checked only as one count per frame start.
- The coder's timing and block order are not modelled. The packer sends any stream the item rules allow, which contains the real order.
- The pipeline model lets only one slot be in flight (see the decisions below) and writes a slot's words in address order.
- The SRAM is taken to deliver read data to the wrapper register one cycle after the issue whatever the bank does in that next cycle. In the model no write reaches a freed word before the cycle after that, so this only matters if the allocator is ever made faster.
- Deadlock freedom is checked as "can always reach", not under a fairness assumption. With the packer paused the only free input is ``drn_ready``.

Results
-------

``formal/run_models.sh`` ran with Rumur 2025.02.02 on 4 threads.

====================  ======  ==========  =======  ===================================
run                   result  states      seconds  bits per state
====================  ======  ==========  =======  ===================================
ring_messages         pass    385,090     8        125
ring_pipeline         pass    108,768     2        118
ring_pipeline_16      pass    1,313,088   40       156
13 seeded faults      caught  7 to 370k   0 to 11
====================  ======  ==========  =======  ===================================

The whole script takes about two minutes on a shared machine. Every cover above was reached.

Seeded faults
-------------

Each fault is a value of the constant ``BUG`` in the model. The script runs every one and fails unless the named property fails. The traces below are from the small ring.

================  ===================================  =================================================================
fault             property that failed                 counterexample
================  ===================================  =================================================================
messages 1        commit takes in a word that is not   Frame 0 reserves and writes words 0 and 1. Frame 1's start
                  part of a complete record            overtakes frame 0's last slot and reserves words 2 and 3, the
                                                       slot lands at 4 and 5, and frame 0's end commits 0 to 5 with
                                                       frame 1's unwritten map words inside (design review item R1).
                                                       The frame number and count checks are off for this fault,
                                                       because they flag the early start itself.
messages 2        reservation takes a word that is     Full check one word too generous. A frame of a 2-word map and
                  still in use                         slots of 2, 2 and 3 words wraps onto its own first word.
messages 3        drain reads a word that is not       Drain bounded by ``head`` instead of ``commit`` reads a map word
                  committed                            of the open frame.
messages 4        frame counted twice                  Counting the overflow at the drop. A slot overflows and drops
                                                       frame 0, then frame 0 is aborted and counted again as malformed.
messages 5        both liveness properties             Drain reads only with two committed words waiting. A record of
                                                       odd length leaves one word that is never read.
pipeline 1        word lost or sent twice              FIFO pops on the registered ``drn_ready``. The first word of a
                                                       record is valid and ``drn_ready`` is 1 for two cycles, so the
                                                       word is taken twice.
pipeline 2        output FIFO overflow                 Read issue ignores reads in flight. A 6-word record commits with
                                                       ``drn_ready`` low, six reads are issued and the fifth arrival
                                                       finds the FIFO full.
pipeline 3        drain idles with committed words     Freed entries return one cycle later still. A 5-word record with
                  and ``drn_ready`` held high          ``drn_ready`` low for three cycles and then high leaves an idle
                                                       issue cycle.
pipeline 4        same                                 A three-entry FIFO. The steady state needs one word in the FIFO,
                                                       two in flight and a free entry for the next read.
pipeline 5        drain reads a bank that the packer   The next frame's map word is written to the bank of ``tail`` in
                  writes in the same cycle             the cycle the drain would read it.
pipeline 6        commit takes in a word that is not   A frame end right after a 2-word slot's reservation, before its
                  written                              payload is written.
pipeline 7        reservation takes a word that is     Full check one word too generous. An 8-word record fills the
                  still in use                         ring, one word is read, and the next map reservation takes the
                                                       unread word.
pipeline 8        liveness, drain empties the          The issue logic's count misses each pop that empties the FIFO.
                  committed words                      After a few records it believes the FIFO full and never reads.
                                                       The throughput check is off for this fault, because it would
                                                       fail first.
================  ===================================  =================================================================

Decisions
---------

The models settle these points, which the specification and the RTL must follow:

#. An overflowed frame is counted when its frame end reaches the allocator, not at the drop. An abort is counted as malformed, so a frame that overflowed and was then aborted counts as malformed only, and every frame start gives exactly one count. Counting at the drop counts such a frame twice (messages 4).
#. After a drop the allocator discards slots and map words until the next frame start, but it still takes the dropped frame's end or abort to count it.
#. While a frame is open its first word is always at ``commit``, which the models check as an invariant, so the allocator needs no frame base register. Map word j goes to ``commit + j``, and a drop sets ``head := commit``.
#. A slot's payload is written from the cycle after its reservation. The allocator takes no further item (slot, map word, frame end, abort or frame start) until the last payload word of the previous slot is written, and a map word has a write cycle of its own. A commit therefore never takes in an unwritten word (pipeline 6), and a drop never leaves payload writes behind it. A 10-word slot then takes 6 cycles, within the 8 cycles of a block.
#. ``tail`` advances when a read is issued, and the full check uses the registered ``tail``. The word read at an edge is reserved at the earliest in the next cycle and written one cycle later, after the wrapper register has taken its data.
#. The FIFO pops on ``drn_ready`` itself. Registering ``drn_ready`` first sends a word twice or loses one (pipeline 1).
#. The read issue compares the FIFO count register plus the reads in flight with 4. The return path must have exactly one register, because a second one (pipeline 3) or a FIFO of 3 (pipeline 4) costs throughput. A deeper FIFO with a second register has not been checked.
#. With ``drn_ready`` held at 1 and no packer write to the next word's bank, the drain sends one word a cycle after a start-up of two cycles.

Bench scenarios
---------------

Each counterexample becomes a bench scenario at full size:

- Scenario: frame f ends with its last slot, and frame f+1 starts while f's record is still being drained (design review item R1, a width-9 strip 31 followed by a one-block frame). Run once with room for f+1 and once with the ring too full for its map. Expected: f's record arrives whole and unchanged, and f+1 either follows it whole or is never offered and counts in ``OVERFLOW_COUNT``.
- Scenario: with ``drn_ready`` low, fill the ring so that a slot needs exactly the free words, then in a second run one word more. Expected: the exact fit is stored and delivered, the larger slot drops its frame, and the words not yet drained are delivered unchanged.
- Scenario: ``drn_ready`` held at 1 while a frame's slots are being written. Expected: no word of the frame is offered before its last slot and its last map word are written.
- Scenario: a frame overflows in mid-frame and is then aborted by a framing error. Expected: ``MALFORMED_COUNT`` rises by 1, ``OVERFLOW_COUNT`` and ``COMMIT_COUNT`` do not change.
- Scenario: a record of odd length is the last one before the input stops. Expected: every word of it is delivered and ``drn_valid`` then falls.
- Scenario: ``drn_ready`` rises for exactly one and for exactly two cycles when the first word of a record becomes valid. Expected: every word transfers once, and ``drn_data`` does not change while ``drn_valid`` is 1 and ``drn_ready`` is 0.
- Scenario: a record of at least 6 words commits with ``drn_ready`` low for 6 or more cycles, then ``drn_ready`` rises (with the design review's low periods of 1, 2, 3 and 5 cycles). Expected: no word lost or repeated.
- Scenario: ``drn_ready`` low until the FIFO is full, then held at 1 with committed words waiting and the packer idle. Expected: a word transfers in every cycle from the first cycle of ``drn_ready`` until the committed words run out.
- Scenario: the drain runs with ``drn_ready`` at 1 while the packer writes payload and map words into the bank of the next word to drain. Expected: the read waits, and every word arrives once with the right data.
- Scenario: a frame whose last slot is of width 9 (10 words) with the ring empty and ``drn_ready`` at 1. Expected: the last payload words arrive with their written data.
- Scenario: the ring is filled to 2,048 words with ``drn_ready`` low, one word is drained, and a frame starts. Expected: the frame is dropped at its reservation and no committed word changes.
- Scenario: many short records, each drained until the FIFO is empty, followed by a long record with ``drn_ready`` at 1. Expected: the drain still sends one word a cycle.

Running
-------

``formal/run_models.sh`` needs the ``rumur`` package and a C compiler (``apt-get install -y rumur``). It builds every model and fault variant in ``build/model``, compiles the generated verifiers with ``-O2 -mcx16`` for 4 threads, gives each run 300 seconds, and writes ``build/model/summary.txt`` with one log per run. It exits non-zero on a missing tool, a build failure, a time-out, a failing model, or a fault that is not caught, and ends with a line such as ``model: 16 passed, 0 failed``. The top Makefile runs it as ``make model``, outside CI.
