# Moves drn_ready from y 632.52 to 632.73 um on the compact layout, half a track north, off the Metal3 tracks and the drain pins' pitch
/^    - drn_ready + NET/,/FIXED/s/FIXED ( \([0-9]*\) \([0-9]*\) ) N/FIXED ( \1 632730 ) N/
