# The grade's configuration of the 2,048-word layout with the kit's extra DRC
# rules, which sign-off leaves out at a release of over 10,000 cells. It is run
# for DRC alone (make extra-rules).
include = ["signoff/frame_store_133.toml"]

[decks]
extra_rules = true
