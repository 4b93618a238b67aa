# Frame store global and detailed routing

source [file join [file dirname [info script]] setup.tcl]

# Slow and fast corners
read_fast_libraries
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs

set ::clock_tree_built 1
load_stage 4_cts
use_lef_via_resistance
set start [clock seconds]

proc timing_summary {label} {
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns at slow; hold WNS %.3f ns at slow, %.3f ns at fast" $label \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
    [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}

# Routing layers and capacity
# Pin access crowds Metal2 and Metal3 near the cells, so the global router
# leaves more of them to the detailed router there than on the layers above.
# Channel A's west mouth is the tightest edge of the die: every net between
# the channel and the bands enters there, some 410 of them against about 500
# Metal3 tracks at this reserve.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# The corridors' stretches that hold no cells need no Metal2 for pin access
foreach stretch [corridor_stretches] {
  set_global_routing_region_adjustment $stretch -layer Metal2 -adjustment 0.15
}

# Global route
# Without -allow_congestion the route stops the stage on any overflow.
global_route -congestion_report_file $reports_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary "Global route"
puts "Global route done: [expr {[clock seconds] - $start}] s"

# Repair on global routes
set hold_margin 0.1
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/grt_congestion_repaired.rpt
estimate_parasitics -global_routing

# Nets between a channel and the band beyond its macro must go round the macro,
# since no vertical signal layer crosses it. Their detours show only once they
# are routed again, so slew and load are repaired once more on the new routes,
# with a fifth in hand for extraction, which reads them a little slower still.
for {set round 1} {$round <= 3} {incr round} {
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "Slew and load violations on global routes, round $round: $electrical"
  if {$electrical == 0} {
    break
  }
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
# Buffers added for slew can take hold away on short paths, so hold is
# repaired once more on the final global routes.
if {[worst_slack -min -scene fast] < $hold_margin || [worst_slack -min -scene slow] < $hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
# Setup once more
# The slew rounds and the reroutes around them can lengthen a path that the
# setup repair had closed. On one placement the reset branch from test_mode to
# a late read bank lost 0.7 ns that way, on two wires that went round a macro.
# Setup is then repaired again on the final global routes, and hold after it.
set setup_margin 0.05
if {[worst_slack -max -scene slow] < $setup_margin} {
  timing_summary "Before the last setup repair"
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
timing_summary "Repaired on global routes"
puts "Repair done: [expr {[clock seconds] - $start}] s"

# Antennas
# Diodes are added where the global routes break the ratio with 30% in hand,
# and the detailed router bridges whatever is left.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
connect_supplies
set antenna_nets [check_antennas -report_file $reports_dir/grt_antennas.rpt]
puts "Antenna violations on global routes: $antenna_nets"

estimate_parasitics -global_routing
timing_summary "Global route stage"
save_stage 5_1_grt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock -fields {slew capacitance fanout} \
  > $reports_dir/grt_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock -fields {slew capacitance fanout} \
  > $reports_dir/grt_hold_fast.rpt

# Go or no go
# Detailed routing takes most of the run, so it starts only on a design that
# routed without overflow and nearly meets timing on its global routes.
set setup_floor -0.1
set hold_floor -0.02
if {[worst_slack -max -scene slow] < $setup_floor} {
  error "setup misses by more than [expr {-$setup_floor}] ns on global routes, see grt_setup_slow.rpt"
}
foreach scene {slow fast} {
  if {[worst_slack -min -scene $scene] < $hold_floor} {
    error "hold misses by more than [expr {-$hold_floor}] ns at $scene on global routes"
  }
}
if {[setting_from_env GLOBAL_ROUTE_ONLY 0]} {
  return
}

# Detailed route
set route_threads [setting_from_env ROUTE_THREADS $thread_count]
proc route_in_detail {report} {
  set_thread_count $::route_threads
  detailed_route -output_drc $report -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
  set_thread_count $::thread_count
}
route_in_detail $reports_dir/route_drc.rpt
puts "Detailed route done: [expr {[clock seconds] - $start}] s"

# Repair on extracted wires
# Some detours come out a third longer in detail than on their global routes,
# and sign-off's slow corner reads the wires about a tenth slower than nominal.
# Slew and load are repaired once more on the extracted wires, with 15% in
# hand, and so is hold, which the routes eat into at the SRAM inputs. Hold
# keeps half the earlier margin here: the full one would pad some 1,400 ends
# that the routes took a few picoseconds below it. The nets of every cell that
# this adds, resizes or moves are routed again.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $results_dir/5_2_route_extracted.spef
write_spef $spef_file
read_spef $spef_file
file delete $spef_file
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}]
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set state [cell_state $inst]
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $state} {
    foreach net [lindex $state 3] {
      dict set touched $net 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "Repair on extracted wires touches [dict size $touched] nets"
if {[dict size $touched] > 0} {
  route_in_detail $reports_dir/route_repair_drc.rpt
}
puts "Repair on extracted wires done: [expr {[clock seconds] - $start}] s"

save_stage 5_2_route
puts "Router violations: [detailed_route_num_drvs]"
