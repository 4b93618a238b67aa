include = "signoff/frame_store.common.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/frame_store.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# The 1.0 signed layout is the start: only metal may change
[frozen]
start = "build/pnr/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
