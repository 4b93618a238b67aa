# Inverts the scan data into the first chained scan flop of the netlist
# Spare cells are on no chain, so their instances are passed over
/ spare_[^ ]* (/,/);/b
0,/\.SCD(\([^)]*\))/s//.SCD(~\1)/
