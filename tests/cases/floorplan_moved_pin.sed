# Moves drn_ready two tracks north of where release 1.0 put it
/^    - drn_ready + NET/,/FIXED/s/FIXED ( \([0-9]*\) \([0-9]*\) ) N/FIXED ( \1 628740 ) N/
