# Frame store: the sign-off settings that every configuration shares, both
# grades of the 2,048-word ring and the 4,096-word derivative. Each
# configuration includes its own limits file and this one, which includes no
# limits, so that one clock period alone binds in each, and names its own
# layout and macros.

# Drivers and loads of every port, from the interface specification
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in the scan modes, from the interface specification
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Functional ports keep their budgets in the scan modes, at the scan clock
[[timing.port]]
name = "pix_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "drn_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "apb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in functional mode: a quarter of their clock's period each way
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Inputs the logic does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_penable"]
reason = "registers are word-aligned and at most 16 bits wide; the bridge answers from psel with a registered pready, so penable only marks the phase that the registered answer already lands in"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_apb_bridge.u_flag_sync.q", "u_csr.ack"]
reason = "four-phase request and acknowledge of the APB bridge, and the bridge's core-reset flag returned to the core, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_address", "u_apb_bridge.req_write", "u_apb_bridge.req_wdata"]
reason = "held by the bridge from before the request rises until after the acknowledge is seen, and read by the core only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata", "u_csr.ack_error"]
reason = "held by the core while the acknowledge is high, and taken by the bridge only behind its synchronized acknowledge"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_apb_bridge.core_reset_capture"]
reason = "rst_n sets the bridge's capture flop asynchronously, which holds itself until its two-flop pclk synchronizer has seen it, so a reset shorter than a pclk period is never lost; only that synchronizer reads the flop"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "each reset pin is released through the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "presetn"]
reason = "in test_mode the reset synchronizers are bypassed and the tester drives the resets from the pins with the clocks stopped"

