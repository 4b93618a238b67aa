# Moves drn_ready two tracks north in the derivative's abstract
/^  PIN drn_ready$/,/^  END drn_ready$/s/RECT  2778.96 827.72 2779.68 827.92 ;/RECT  2778.96 828.56 2779.68 828.76 ;/
