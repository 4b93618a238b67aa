# Frame store, compact derivative: release 2.1's product in the lower slot, signed off
# against the 133 MHz grade (7.5 ns). The same layout is signed off against the
# 118 MHz limits in frame_store_compact.toml. The bench runs at the period of
# this configuration's design description, which is the 2,048-word grade's.
include = ["signoff/frame_store_compact_133.limits.toml", "signoff/frame_store.common.toml"]
design = "design_133.json"

# The compact layout, in a build folder of its own
[files]
synth = "build/compact/synth/frame_store.v"
def = "build/compact/pnr/final.def"
gds = "build/compact/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The bank schedule at the SRAM pins. Its checker is bound to the macro models,
# which the main bench may not reach, so it stands as a bench of its own. Its
# catches count in an ordinary run and not at a release.
[[extra_bench]]
top = "frame_store_tb"
files = ["tb/frame_store_ref_pkg.sv", "tb/sram_schedule_check.sv", "tb/sram_schedule_bind.sv", "tb/frame_store_tb.sv"]
defines = ["FUNCTIONAL", "BENCH_SRAM_PINS", "BENCH_RING_WORDS=2048", "BENCH_ID=1179845124"]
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
