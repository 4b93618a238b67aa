Frame store release 1.1
=======================

Release 1.1 is release 1.0 with a metal-only change: ``STATUS[2]`` is the sticky ``OVERFLOW_SEEN`` flag, and ``ID`` reads version 2 (0x4653_0204). It is the layout of run R07, made by the ECO stage on the signed 1.0 database from 8 spare cells, and signed off with its own configuration, ``signoff/frame_store_eco1.toml``, whose frozen check holds the 1.0 pins, outline, clock tree, base layers and top metals. The release run, a clean clone of ec906b5, is recorded in R07.

Hand-off set
------------

``make eco-views`` (part of ``make signoff``) writes it to build/eco/views/ from the ECO database, with the same files as release 1.0 (see Frame store release 1.0, Hand-off set). The abstract equals the 1.0 abstract line for line, which the views check of the 1.1 set requires. Every other view is new. The Frame store integration notes, section Release 1.1, give the changed registers, the masks and the spares left.

Masks
-----

Metal1 to Metal5 and Via1 to Via4 change, on the 21 nets whose pins changed and on no other. Every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 are those of release 1.0.

Known limitations
-----------------

Those of release 1.0 stand, and 1.1 adds these:

- The flag's flop (``spare_coder_4_flop_0``) is a functional flop off the scan chains and is not tested by scan. It loads 0 at every shift clock, so a capture starts from a known value.
- A read that the core performed just before a short core reset can complete after the reset with the flag's earlier value, as every register can in 1.0.
- The proof of the ECO netlist by the equivalence tool starts from a reset of both domains, because the spare flop has no partner by name. Sign-off's own equivalence checks pass without that assumption.
- 22 of the 24 spare clusters are untouched. Of the two used, ``spare_coder_4`` keeps one INV2 and both NAND2s but no MUX2, NOR2 or flop, and ``spare_coder_0`` keeps one MUX2 of two. A later change near the register answer takes its cells from the next clusters, about 210 um away.
