# Inverts the scan data into the first scan flop of the netlist
0,/\.SCD(\([^)]*\))/s//.SCD(~\1)/
