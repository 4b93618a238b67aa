R02 First placement on the designed floorplan
=============================================

The netlist of R01 was placed on the designed floorplan (``make place``, 4 threads, 12 s). The outline was derived from the netlist: 2427.4 x 1519.6 um (1.60:1), 52.8% over the core less the keep-out and 44.8% over the whole core. The keep-out is 568.8 x 975.2 um, 15.0% of the die, with corridors of 134.7 and 134.4 um. Each macro channel carries 278 to 280 live pins and is 117 to 121 um wide. The floorplan check met all 22 items and failed on the copy with one macro flipped.

.. image:: images/r02_placed.png

Placed timing at the slow corner with 5% derate, 0.25 ns uncertainty and ideal clocks:

::

    max_delay/setup group clk
    u_burst_store.u_bank0.read_data[38]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    7.73    7.27    0.45 (MET)
    max_delay/setup group pclk
    u_apb_bridge.apb_pready$_DFF_PP0_/D (sg13g2_sdfrbpq_2)   19.41   10.45    8.97 (MET)

The worst clk paths are the 512x64 clock-to-output into the wrapper registers, which the plan leaves with nothing but the register after the macro. TNS is 0 and global routing ends with no overflow, so the 5% bar for placed slack is met without an RTL change. The first trial of the same flow on the 06:44 netlist read +0.74 ns at the one-cycle background update, which the later RTL moved to the SRAM read paths.

The tightest spot at placement was the south-east corner of the keep-out, where the drain band meets the south band (120% of easy capacity over 1.1% of the die). It routed without overflow.

Scan: 5,726 flops, all scan flops, in nine chains (eight of 707 on ``clk`` and 70 on ``pclk``); the placed, stitched netlist was proved equal to the RTL with ``scan_en`` held at 0.
