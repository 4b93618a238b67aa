# The compact derivative: release 2.1's netlist in the lower slot

# The derivative's own floorplan targets. The outline follows from the
# floorplan's formula at these, from the approved-list netlist that fixed
# release 2.1's outline (526,230 um2 of cells after scan replacement,
# 1,086,975 um2 of SRAM), and is frozen at the slot's size.
set target_utilization 0.62
set aspect_ratio 1.8
set frozen_outline {2413.44 1307.88}

# Pins on the 1.0 abstract's edges and layers and in its order, at places that
# follow the new outline
set pin_placement edges

# Lead of the SRAM pairs over the register mean at the tree stage, as for the
# 4K layout: routing takes 0.06 to 0.14 ns of the estimated lead
set sram_lead_floor 0.65
set sram_lead_aim 0.7
set sram_read_lead_floor 0.47

# The background write-back address registers stand in the pair's channel, as
# for the 4K layout, so that no gate's branch runs round BG0
set writeback_address_in_channel 1

# The keep-out's foot lies 112 um below BURST1's top, so every net between
# channel A or the south band and the drain band passes beside BURST1 in the
# east corridor, some 590 of them in the trial. That stretch and the one
# beside BURST2 take no cells, and their Metal2 serves the routes.
set corridor_clear_beside {BURST1 BURST2}

# The quadrant accumulators' mean gate stands in the background channel with
# its registers, since on one placement in four its branch ran round BG0
set mean_gate_in_channel 1

# Clock gates keep their places from the channel taps on, and a tree buffer
# that the tree builder stands in a channel but that feeds loads beyond its
# macros moves out to the mouth. On one placement in four each of these had
# sent a branch round BG0.
set clock_gates_stay 1
