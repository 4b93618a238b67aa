# Lists chain 0's first flop in place of chain 1's first, so one flop is on two chains and one on none
/^chain 0 /{n;h}
/^chain 1 /{n;g}
