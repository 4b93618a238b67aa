# Moves drn_ready from y 827.82 to 828.03 um on the 4K layout, half a track north, off the Metal3 tracks and the drain pins' pitch
/^    - drn_ready + NET/,/FIXED/s/FIXED ( \([0-9]*\) \([0-9]*\) ) N/FIXED ( \1 828030 ) N/
