# Bank 0 never skips a write-back: a power fault that the bench's data cannot see
s/  assign unchanged\[0\] = ~seeding & (skip_mean == read_data0\[LANES-1:0\]);/  assign unchanged[0] = 1'b0;/
