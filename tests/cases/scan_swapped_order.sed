# Swaps the first two flops of chain 0 in the chain list
/^chain 0 /{n;N;s/\(.*\)\n\(.*\)/\2\n\1/}
