# Group 0 of the accumulator inputs always live: a power fault that the bench's data cannot see
s/    assign group_live\[g\] = column\[4:3\] == 2'(g);/    assign group_live[g] = (g == 0) ? 1'b1 : column[4:3] == 2'(g);/
