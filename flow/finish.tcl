# Frame store fill, final checks and parasitics

source [file join [file dirname [info script]] setup.tcl]

# Slow and fast corners
read_fast_libraries
set rules_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1

define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs
load_stage 5_2_route
use_lef_via_resistance
set block [ord::get_db_block]
set start [clock seconds]

# Filler cells
# Plain fill only: the decap cells break Metal1 rule M1.b of the kit's deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_supplies

# Final database
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $results_dir/6_final.v
puts "Fill and final database: [expr {[clock seconds] - $start}] s"

# Final checks
set failed {}
if {[catch {check_placement -verbose -report_file_name $reports_dir/final_placement.rpt} message]} {
  lappend failed "placement: $message"
}
set antenna_nets [check_antennas -report_file $reports_dir/final_antennas.rpt]
if {$antenna_nets > 0} {
  lappend failed "$antenna_nets nets break the antenna rules"
}
drt::check_drc -output_file $reports_dir/final_drc.rpt
set drc_markers [regexp -all -line {^\s*violation type} [read_file $reports_dir/final_drc.rpt]]
if {$drc_markers > 0} {
  lappend failed "$drc_markers router DRC markers"
}
puts "Antenna violations: $antenna_nets"
puts "Router DRC markers: $drc_markers"
puts "Checks done: [expr {[clock seconds] - $start}] s"

# Parasitics and final timing
extract_parasitics -ext_model_file $rules_file
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
puts "Extraction done: [expr {[clock seconds] - $start}] s"

puts [format "Final setup: WNS %.3f ns, TNS %.3f ns at slow; %.3f ns at fast" \
  [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -max -scene fast]]
puts [format "Final hold: WNS %.3f ns at slow, %.3f ns at fast, TNS %.3f ns at fast" \
  [worst_slack -min -scene slow] [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
    > $reports_dir/final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
    > $reports_dir/final_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_electrical.rpt
report_clock_latency > $reports_dir/final_latency.rpt

# Cells
# Fill is left out of the count and the area.
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match "sg13g2_fill_*" [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Cells: %d, area %.0f um2" $cell_count $cell_area]
report_cell_usage > $reports_dir/final_cells.rpt

if {[llength $failed] > 0} {
  error "final checks failed: [join $failed {; }]"
}
