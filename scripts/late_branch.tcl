# Late read branches of a stage: clocks, lead, entry paths and their hold buffers
#
# Run in the router's session on a stage database (STAGE, with its SPEF where
# there is one). A layout without late read macros has nothing to report and
# fails, so that the table is never taken for an empty pass.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
read_fast_libraries
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs
set stage [setting_from_env STAGE 7_eco]
set ::clock_tree_built 1
load_stage $stage
use_lef_via_resistance
if {[file exists $results_dir/$stage.spef]} {
  read_spef $results_dir/$stage.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
if {[llength $late_read_macros] == 0} {
  error "this layout has no late read macros"
}

proc arrivals {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

proc mean_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    lassign [arrivals $pin $scene] early late
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

proc group_slack {arguments kind scene} {
  set paths [find_timing_paths {*}$arguments -path_delay $kind -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no timed path for $arguments"
  }
  return [get_property [lindex $paths 0] slack]
}

# Hold buffers that repair put in front of a pin, counted back to the first cell that is no hold buffer
proc hold_buffers_before {pin} {
  set count 0
  set iterm [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$iterm findITerm [get_property $pin lib_pin_name]]
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^hold[0-9]+$} [$driver getName]]} {
      return $count
    }
    incr count
    set iterm [$driver findITerm A]
  }
}

# Cell that drives a scan input, through buffers and inverters
proc scan_source {pin} {
  set iterm [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] findITerm SCD]
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {_(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set iterm [$driver findITerm A]
  }
}

set macros [find_macros]
set late_names {}
dict for {role registers} [late_read_registers $macros] {
  foreach register $registers {
    dict set late_names [[[ord::get_db_block] findInst [get_full_name $register]] getName] $role
  }
}

puts [format "Late read branches at %s (%s parasitics), ns" $stage $parasitics]
puts [format "%-7s %7s %7s %7s %7s %7s %8s %8s %8s %8s %6s %8s" branch "macro" "regs" "macro" "regs" "lead" \
  "entry" "entry" "reset" "drain" "hold" "entry"]
puts [format "%-7s %7s %7s %7s %7s %7s %8s %8s %8s %8s %6s %8s" "" slow slow fast fast derated \
  "hold sl" "hold fa" "hold fa" "setup" bufs paths]
dict for {role registers} [late_read_registers $macros] {
  set macro [dict get $macros $role]
  set macro_pin [get_pins [$macro getName]/A_CLK]
  set clock_pins [get_pins -of_objects $registers -filter "name == CLK"]
  set macro_late [lindex [arrivals $macro_pin slow] 1]
  set lead ""
  foreach pin $clock_pins {
    set early [lindex [arrivals $pin slow] 0]
    if {$lead eq "" || $early - $macro_late < $lead} {
      set lead [expr {$early - $macro_late}]
    }
  }

  # Entry paths: the capture gate's enable, and every scan input that a
  # register outside this branch drives
  set wrapper [regsub {[./\\]+u_macro$} [$macro getName] ""]
  set entries [get_pins -quiet -of_objects [get_cells -quiet "${wrapper}.u_capture_gate.*"] -filter "name == GATE"]
  if {[llength $entries] != 1} {
    error "late read branch $role: [llength $entries] capture gate enables under $wrapper"
  }
  foreach pin [get_pins -of_objects $registers -filter "name == SCD"] {
    if {![dict exists $late_names [scan_source $pin]]} {
      lappend entries $pin
    }
  }
  set buffers 0
  foreach pin $entries {
    incr buffers [hold_buffers_before $pin]
  }
  set resets [get_pins -of_objects $registers -filter "name == RESET_B"]
  puts [format "%-7s %7.3f %7.3f %7.3f %7.3f %7.3f %8.3f %8.3f %8.3f %8.3f %6d %8d" $role \
    [mean_arrival $macro_pin slow] [mean_arrival $clock_pins slow] \
    [mean_arrival $macro_pin fast] [mean_arrival $clock_pins fast] $lead \
    [group_slack [list -to $entries] min slow] [group_slack [list -to $entries] min fast] \
    [group_slack [list -to $resets] min fast] [group_slack [list -from $clock_pins] max slow] $buffers [llength $entries]]
}
