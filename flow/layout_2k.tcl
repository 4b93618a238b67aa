# The 2,048-word ring, release 2.1's layout

# Outline fixed at RTL freeze from the approved-list netlist of commit f73730c
# (526,230 um2 of cells after scan replacement, 1,086,975 um2 of SRAM)
set frozen_outline {2457.12 1500.66}

# Every signal pin where the 1.0 abstract has it, so that the die takes the
# layout as a drop-in
set pin_placement reference
