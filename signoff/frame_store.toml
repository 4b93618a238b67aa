include = "signoff/frame_store.common.toml"
design = "design.json"

[files]
synth = "build/synth/frame_store.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
