# Moves drn_ready two tracks north in the abstract
/^  PIN drn_ready$/,/^  END drn_ready$/s/RECT  2456.4 627.8 2457.12 628 ;/RECT  2456.4 628.64 2457.12 628.84 ;/
