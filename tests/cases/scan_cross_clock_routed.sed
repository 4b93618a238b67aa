# Moves the first register on a clk leaf of the routed tree onto a pclk leaf, so that its chain changes clock
# Spare cells are on no chain, so their instances are passed over
/ spare_[^ ]* (/,/);/b
0,/\.CLK(clknet_leaf_[0-9]*_clk)/s//.CLK(clknet_leaf_0_pclk)/
