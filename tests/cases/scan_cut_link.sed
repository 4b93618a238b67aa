# Ties the scan data input of the first scan flop in the netlist to 0
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
