# Moves the first chained cell clocked straight from clk onto pclk, so that its chain changes clock
# Spare cells are on no chain, so their instances are passed over
/ spare_[^ ]* (/,/);/b
0,/\.CLK(clk)/s//.CLK(pclk)/
