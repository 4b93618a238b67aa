# Swaps the places of drn_data[0] and drn_data[1] on the 4K layout (y 839.58 and 848.82 um)
/^    - drn_data\[0\] + NET/,/FIXED/s/FIXED ( \([0-9]*\) \([0-9]*\) ) N/FIXED ( \1 848820 ) N/
/^    - drn_data\[1\] + NET/,/FIXED/s/FIXED ( \([0-9]*\) \([0-9]*\) ) N/FIXED ( \1 839580 ) N/
