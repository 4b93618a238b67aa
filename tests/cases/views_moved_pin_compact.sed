# Moves drn_ready two tracks north in the compact layout's abstract
/^  PIN drn_ready$/,/^  END drn_ready$/s/RECT  2412.72 632.42 2413.44 632.62 ;/RECT  2412.72 633.26 2413.44 633.46 ;/
