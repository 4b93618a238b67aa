# Ties the scan data input of the first chained scan flop in the netlist to 0
# Spare cells are on no chain, so their instances are passed over
/ spare_[^ ]* (/,/);/b
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
