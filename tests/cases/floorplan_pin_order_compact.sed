# Swaps the places of drn_data[0] and drn_data[1] on the compact layout (y 644.28 and 653.52 um)
/^    - drn_data\[0\] + NET/,/FIXED/s/FIXED ( \([0-9]*\) \([0-9]*\) ) N/FIXED ( \1 653520 ) N/
/^    - drn_data\[1\] + NET/,/FIXED/s/FIXED ( \([0-9]*\) \([0-9]*\) ) N/FIXED ( \1 644280 ) N/
