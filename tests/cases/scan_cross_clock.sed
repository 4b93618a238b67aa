# Moves the first cell clocked straight from clk onto pclk, so that its chain changes clock
0,/\.CLK(clk)/s//.CLK(pclk)/
