# Placement start of a trial layout
# Every global placement of the stage draws with the seed in PLACE_SEED
# instead of laypnr's default of 1. Nothing else of the flow changes.
rename global_placement global_placement_default_seed
proc global_placement {args} {
  puts "Placement seed $::env(PLACE_SEED): global_placement $args"
  global_placement_default_seed -random_seed $::env(PLACE_SEED) {*}$args
}
