include = "signoff/frame_store.limits.toml"
design = "design.json"

[files]
synth = "build/synth/frame_store.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/frame_store.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/frame_store.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/frame_store.sdc"]
vars = { SIGNOFF_MODE = "capture" }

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

# Scan ports in functional mode: a quarter of the clk period each way
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.12]
output_ns = [0.0, 2.12]
