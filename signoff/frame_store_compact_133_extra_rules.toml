# The grade's configuration of the compact layout with the kit's extra DRC
# rules, which sign-off leaves out at a release of over 10,000 cells. It is run
# for DRC alone (make extra-rules LAYOUT=compact).
include = ["signoff/frame_store_compact_133.toml"]

[decks]
extra_rules = true
