# Worst setup (and, once the tree is built, hold) path of each functional
# group of the frame store, at the slow corner with the constraints' layout
# mode. The groups follow the timing plan in the specification (section
# "Release 2.0, the 133 MHz grade"). A group whose pins match nothing stops
# the script, so a renamed register cannot drop a group from the table.
#
# Run in the router's session on a stage database (STAGE, with its SPEF where
# there is one); the table goes to stdout and the full paths to GROUPS_REPORT.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set stage [setting_from_env STAGE 3_place]
set report_file [setting_from_env GROUPS_REPORT $reports_dir/${stage}_groups.rpt]
set with_hold [expr {![string match "3_*" $stage] && ![string match "1_*" $stage] && ![string match "2_*" $stage]}]
if {$with_hold} {
  set ::clock_tree_built 1
}
load_stage $stage
use_lef_via_resistance
if {[file exists $results_dir/$stage.spef]} {
  read_spef $results_dir/$stage.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc data_pins {pattern {exclude ""}} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    if {$exclude ne "" && [string match $exclude [get_full_name $cell]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {$name in {D SCD SCE GATE RESET_B}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set macro_inputs {}
foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![string match "*CLK" [get_property $pin lib_pin_name]]} {
      lappend macro_inputs $pin
    }
  }
}

# The burst read registers, which a layout may clock late, as launch points,
# and the pins other than D that they and their capture gates are timed at
set burst_read_registers [get_cells -quiet u_burst_store.u_bank*.read_data*]
set burst_read_clocks [get_pins -quiet -of_objects $burst_read_registers -filter "name == CLK"]
set burst_entries [concat \
  [get_pins -quiet -of_objects $burst_read_registers -filter "name == SCD || name == RESET_B"] \
  [get_pins -quiet -of_objects [get_cells -quiet u_burst_store.u_bank*.u_capture_gate.*] -filter "name == GATE"]]

# name, description, report_checks arguments
set groups [list \
  [list sram_read "SRAM read into the wrapper registers" [list -to [data_pins "*.read_data*"]]] \
  [list sram_write "write side into the macros" [list -to $macro_inputs]] \
  [list burst_out "burst read registers into the drain" [list -from $burst_read_clocks]] \
  [list burst_entry "scan, reset and gate paths into the burst read registers" [list -to $burst_entries]] \
  [list bg_update "background compare-and-update" [list -to [data_pins "u_bg_update.*" "u_bg_update.u_bank*"]]] \
  [list alloc "slot allocator, head advance" [list -to [data_pins "u_slot_alloc.*"]]] \
  [list ingress_in "ingress from the pix_* pins" [list -from [get_ports pix_*]]] \
  [list ingress "ingress and quad sums" [list -to [concat [data_pins "u_pix_ingress.*"] [data_pins "u_quad_accum.*"]]]] \
  [list coder "block coder and slot packer" [list -to [concat [data_pins "u_block_coder.*"] [data_pins "u_slot_packer.*"]]]] \
  [list strip "strip buffer" [list -to [data_pins "u_strip_buffer.*"]]] \
  [list drain "drain registers" [list -to [data_pins "u_drain.*"]]] \
  [list drain_ready "drn_ready into the drain" [list -from [get_ports drn_ready]]] \
  [list drain_out "drain outputs" [list -to [get_ports {drn_valid drn_data[*]}]]] \
  [list crossing_in "pclk registers into the core" [list -from [all_registers -clock pclk -clock_pins] -to [get_clocks clk]]] \
  [list crossing_out "core registers into the bridge" [list -from [all_registers -clock clk -clock_pins] -to [get_clocks pclk]]] \
  [list apb "APB bridge and registers" [list -to [concat [data_pins "u_apb_bridge.*"] [data_pins "u_csr.*"]]]] \
]

set report [open $report_file w]
puts $report "# Worst paths by group, stage $stage, parasitics $parasitics, written by scripts/path_groups.tcl"
puts [format "Groups at %s (%s), slow corner, ns" $stage $parasitics]
puts [format "%-13s %8s %8s  %s" group setup hold "worst setup endpoint <- startpoint"]
foreach group $groups {
  lassign $group name description arguments
  if {[llength [lindex $arguments 1]] == 0} {
    error "group $name ($description) matches no pin"
  }
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "group $name ($description) has no timed path"
  }
  set path [lindex $paths 0]
  set setup [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set begin [get_full_name [get_property $path startpoint]]
  set hold "-"
  if {$with_hold} {
    set hold_paths [find_timing_paths {*}$arguments -path_delay min -group_path_count 1 -sort_by_slack]
    if {[llength $hold_paths] > 0} {
      set hold [format "%.3f" [get_property [lindex $hold_paths 0] slack]]
    }
  }
  puts [format "%-13s %8.3f %8s  %s <- %s" $name $setup $hold $end $begin]
  puts $report "\n# $name: $description"
  with_output_to_variable text {report_checks {*}$arguments -path_delay max -format full_clock -fields {slew fanout} -digits 3}
  puts $report $text
}
close $report
