# Frame store, 4,096-word ring at the 133 MHz grade (7.5 ns). The same layout
# is signed off against the derivative's 118 MHz limits in frame_store_4k.toml.
# The constraints take the core clock period from each mode's CLK_PERIOD; the
# bench runs at the period of this configuration's design description.
include = ["signoff/frame_store_4k_133.limits.toml", "signoff/frame_store.common.toml"]
design = "design_4k_133.json"

# The derivative's layout, in a build folder of its own
[files]
synth = "build/4k/synth/frame_store.v"
def = "build/4k/pnr/final.def"
gds = "build/4k/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The bank schedule at the SRAM pins. Its checker is bound to the macro models,
# which the main bench may not reach, so it stands as a bench of its own. Its
# catches count in an ordinary run and not at a release.
[[extra_bench]]
top = "frame_store_tb"
files = ["tb/frame_store_ref_pkg.sv", "tb/sram_schedule_check.sv", "tb/sram_schedule_bind.sv", "tb/frame_store_tb.sv"]
defines = ["FUNCTIONAL", "BENCH_SRAM_PINS", "BENCH_RING_WORDS=4096", "BENCH_ID=1179849220"]
plusargs = ["+test=workload"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/frame_store.sdc"]
vars = { SIGNOFF_MODE = "func", CLK_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/frame_store.sdc"]
vars = { SIGNOFF_MODE = "shift", CLK_PERIOD = "7.5" }

[[mode]]
name = "capture"
sdc = ["constraints/frame_store.sdc"]
vars = { SIGNOFF_MODE = "capture", CLK_PERIOD = "7.5" }
