# The 4,096-word derivative

# Outline fixed at the derivative's RTL freeze from the approved-list netlist of
# the RTL of commit 4fc0f73 (534,960 um2 of cells after scan replacement,
# 1,542,350 um2 of SRAM)
set frozen_outline {2779.68 1701.00}

# Pins on the 1.0 abstract's edges and layers and in its order, at places that
# follow the new outline
set pin_placement edges

# Burst read registers clocked late
# The 1024x64 read needs 8.26 ns from the macro's clock edge at slow, so at
# 7.5 ns the read registers of the four burst macros hang on a branch of their
# own, delayed behind the register mean, until their macro's clock leads them by
# the aim. The aim keeps 0.15 ns over the clock report's bound of 1.05 ns,
# since routing took about 0.1 ns of the lead in the trial.
set late_read_macros {BURST0 BURST1 BURST2 BURST3}
set late_read_lead_aim 1.20
set late_read_max_stages 16

# Placement's clock plan
# Before the trees exist, the macros are taken to lead the registers by about
# what the routed branch gives and the late read registers to trail them by the delay the plan
# expects, so that the timing-driven placement and its setup repair do not
# chase a burst read that the clock closes. The repair keeps a margin at the
# grade's period.
set planned_sram_lead 0.6
set planned_late_read_delay 0.7
set place_setup_margin 0.1

# The background write-back address registers stand in the pair's channel
set writeback_address_in_channel 1

# Lead of the SRAM pairs over the register mean at the tree stage: the least,
# reached by delaying the register trees, and the aim of the branch delay.
# Routed, the register trees came 0.15 to 0.20 ns earlier than estimated and
# the SRAM trunks only 0.05 to 0.10 ns, so the leads lost 0.06 to 0.14 ns on
# three placements. Both sit that much above the clock report's 0.4 to 0.8 ns
# band's middle and floor.
set sram_lead_floor 0.65
set sram_lead_aim 0.7

# Least lead of an SRAM pair over its own read registers at the tree stage,
# where they are not on a late branch. On three placements the strip buffer
# pair lost up to 0.17 ns of that lead in routing, against the clock report's
# 0.30 ns derated, because its branch delay is all in buffers.
set sram_read_lead_floor 0.47
