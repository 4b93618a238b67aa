# The grade's configuration of the 4K layout with the kit's extra DRC rules,
# which sign-off leaves out at a release of over 10,000 cells. It is run for
# DRC alone (make extra-rules RING=4k).
include = ["signoff/frame_store_4k_133.toml"]

[decks]
extra_rules = true
