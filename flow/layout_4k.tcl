# The 4,096-word derivative

# Outline fixed at the derivative's RTL freeze from the approved-list netlist of
# the RTL of commit 4fc0f73 (534,960 um2 of cells after scan replacement,
# 1,542,350 um2 of SRAM)
set frozen_outline {2779.68 1701.00}

# Pins on the 1.0 abstract's edges and layers and in its order, at places that
# follow the new outline
set pin_placement edges
