# Frame store, compact derivative: the specification's limits for sign-off.
# Every limit is that of the 118 MHz grade except the outline, which is the
# compact derivative's.

kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[timing]

# Core clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

# APB clock in functional mode, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Scan shift and capture run both clocks at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Pixel ingress, west edge
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 4.2]

# Drain, east edge: outputs and drn_ready
[[timing.port]]
name = "drn_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# APB, south edge, against pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Sustained workload: FIGURE pixels_per_cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

# Compact outline: 62% starting utilization over the frozen restricted-list
# netlist, about 1.85:1, 2413.44 x 1307.88 um
[[goal]]
figure = "die_area_um2"
max = 3156500
