# Release 1.1: metal-only ECO on the 1.0 signed database, with spare cells alone

source [file join [file dirname [info script]] setup.tcl]

# Slow and fast corners
read_fast_libraries
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs

set ::clock_tree_built 1
read_db [setting_from_env ECO_START $project_dir/build/pnr/7_eco.odb]
read_constraints
use_lef_via_resistance
set block [ord::get_db_block]
set start [clock seconds]
set stage eco1
set net_prefix eco1_
set fanout_limit 8

# Cells by their netlist names
# Register instances carry the synthesis suffix ($_DFF_P_ and the like), and
# escaped brackets in the database.
proc plain_name {name} {
  return [lindex [split [string map {\\ ""} $name] "\$"] 0]
}

set insts_by_name {}
foreach inst [$block getInsts] {
  dict set insts_by_name [plain_name [$inst getName]] $inst
}

proc register {name} {
  if {![dict exists $::insts_by_name $name]} {
    error "register $name not found"
  }
  return [dict get $::insts_by_name $name]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# Nets found in the 1.0 netlist
# The query gives every net that equals an address decode, with its polarity.
# A true-polarity net with room under the fanout limit is taken.
set decode_nets {}
foreach line [split [read_file $::env(ECO_NETS)] "\n"] {
  if {[regexp {^FOUND (\S+) (\S+) true } $line -> label name]} {
    set net [$block findNet $name]
    if {$net ne "NULL" && [loads $net] < $fanout_limit && ![dict exists $decode_nets $label]} {
      dict set decode_nets $label $net
    }
  }
}
foreach label {id status} {
  if {![dict exists $decode_nets $label]} {
    error "no usable net decodes the $label address"
  }
  puts "Decode $label: [[dict get $decode_nets $label] getName] ([loads [dict get $decode_nets $label]] loads)"
}

set clear_net [[pin [register u_csr.clear_counters] Q] getNet]

# Copies of a net through buffers and inverters
# Each copy comes with its polarity, so that a change can join the nearest
# true copy of a signal rather than run a long branch from its source.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc copies {net {depth 3}} {
  set found [list $net 1]
  set front [list $net 1]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach {from polarity} $front {
      foreach iterm [$from getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
          continue
        }
        set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set copy_polarity [expr {$kind eq "buf" ? $polarity : !$polarity}]
        lappend next $output $copy_polarity
        lappend found $output $copy_polarity
      }
    }
    set front $next
  }
  return $found
}

# Nearest true copy with room for one more load
proc nearest_copy {net point} {
  set best ""
  foreach {copy polarity} [copies $net] {
    if {!$polarity || [loads $copy] >= $::fanout_limit} {
      continue
    }
    set spread [distance [center [driver_of $copy]] $point]
    if {$best eq "" || $spread < $best_spread} {
      set best $copy
      set best_spread $spread
    }
  }
  if {$best eq ""} {
    error "no copy of [$net getName] has room for a load"
  }
  return $best
}

# Port behind a net, through buffers and inverters, and whether the net is
# that port's value or its complement
proc source_port {net} {
  set polarity 1
  for {set level 0} {$level < 32} {incr level} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $polarity]
    }
    set inst [driver_of $net]
    if {$inst eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
      return ""
    }
    if {$kind eq "inv"} {
      set polarity [expr {!$polarity}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Free spares
# A spare is free while its output drives nothing. Each is taken from the
# cluster nearest to the pins it joins.
set spare_kinds {sg13g2_inv_2 inv sg13g2_nand2_2 nand2 sg13g2_nor2_2 nor2 sg13g2_mux2_2 mux2 sg13g2_sdfrbpq_2 flop}
set free_spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ${spare_prefix}* [$inst getName]] || ![dict exists $spare_kinds $master]} {
    continue
  }
  set output_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output_free 0
    }
  }
  if {$output_free} {
    dict lappend free_spares [dict get $spare_kinds $master] $inst
  }
}

set used_spares {}
proc take_spare {kind point} {
  set best ""
  foreach inst [dict get $::free_spares $kind] {
    set spread [distance [center $inst] $point]
    if {$best eq "" || $spread < $best_spread} {
      set best $inst
      set best_spread $spread
    }
  }
  if {$best eq ""} {
    error "no free spare $kind"
  }
  dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $best]
  lappend ::used_spares $best
  return $best
}

# Nets whose pins change lose their wires and are routed again
set touched {}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $::net_prefix$name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  $net setSigType SIGNAL
  return $net
}

global_route -start_incremental

# Read value
# Each changed bit gets a mux in front of its answer register's D pin. The old
# read value goes to the 0 input, the select is the address decode.
set read_registers {}
foreach bit {2 8 9} {
  set register [register u_csr.ack_rdata\[$bit\]]
  set d_pin [pin $register D]
  set old_value [$d_pin getNet]
  set mux [take_spare mux2 [center $register]]
  set value [new_net read_value_$bit]
  reconnect [pin $mux A0] $old_value
  reconnect [pin $mux X] $value
  reconnect $d_pin $value
  dict set read_registers $bit $mux
}
reconnect [pin [dict get $read_registers 2] S] [dict get $decode_nets status]
reconnect [pin [dict get $read_registers 8] S] [dict get $decode_nets id]
reconnect [pin [dict get $read_registers 9] S] [dict get $decode_nets id]
reconnect [pin [dict get $read_registers 9] A1] [dict get $decode_nets id]

# Flag register
# The spare flop nearest the bit 2 mux, with its reset moved from the tie to
# the nearest core reset net of the csr registers that has room for one load.
set flag [take_spare flop [center [dict get $read_registers 2]]]
set flag_point [center $flag]
set reset_net ""
foreach inst [$block getInsts] {
  if {![string match u_csr.* [plain_name [$inst getName]]] || [$inst findITerm RESET_B] eq "NULL"} {
    continue
  }
  set net [[pin $inst RESET_B] getNet]
  if {$net eq "NULL" || [loads $net] >= $fanout_limit || [string match *tie* [$net getName]]} {
    continue
  }
  set spread [distance [center $inst] $flag_point]
  if {$reset_net eq "" || $spread < $reset_spread} {
    set reset_net $net
    set reset_spread $spread
  }
}
if {$reset_net eq ""} {
  error "no core reset net of the csr registers has room for a load"
}
set seen [new_net overflow_seen]
set seen_next [new_net overflow_seen_next]
reconnect [pin $flag Q] $seen
reconnect [pin $flag D] $seen_next
reconnect [pin $flag RESET_B] $reset_net
reconnect [pin [dict get $read_registers 2] A1] $seen

# Scan enable of the flag
# The flag stays off the chains, but with its scan enable on the scan_en tree
# it loads its tied-low scan input at every shift clock, so a capture starts
# from a known 0 and not from what the shifted data made of it. The nearest
# leaf net of that tree with room for one load is taken.
set enable_net ""
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set net [[pin $inst SCE] getNet]
  if {$net eq "NULL" || [loads $net] >= $fanout_limit} {
    continue
  }
  set spread [distance [center $inst] $flag_point]
  if {$enable_net eq "" || $spread < $enable_spread} {
    if {[source_port $net] eq {scan_en 1}} {
      set enable_net $net
      set enable_spread $spread
    }
  }
}
if {$enable_net eq ""} {
  error "no leaf of the scan_en tree has room for a load"
}
reconnect [pin $flag SCE] $enable_net

# Flag logic: next = drop | (seen & ~clear)
set seen_inverted [new_net overflow_seen_inverted]
set kept [new_net overflow_seen_kept]
set next_inverted [new_net overflow_seen_next_inverted]
set drop_net [nearest_copy [[pin [register u_slot_alloc.overflow_event] Q] getNet] $flag_point]
puts "Drop taken from [$drop_net getName] ([loads $drop_net] loads)"
puts "Reset taken from [$reset_net getName], scan enable from [$enable_net getName]"
set invert_seen [take_spare inv $flag_point]
set keep [take_spare nor2 $flag_point]
set merge [take_spare nor2 $flag_point]
set invert_next [take_spare inv $flag_point]
reconnect [pin $invert_seen A] $seen
reconnect [pin $invert_seen Y] $seen_inverted
reconnect [pin $keep A] $seen_inverted
reconnect [pin $keep B] $clear_net
reconnect [pin $keep Y] $kept
reconnect [pin $merge A] $kept
reconnect [pin $merge B] $drop_net
reconnect [pin $merge Y] $next_inverted
reconnect [pin $invert_next A] $next_inverted
reconnect [pin $invert_next Y] $seen_next

# Spares used
foreach inst $used_spares {
  lassign [$inst getLocation] x y
  puts [format "Spare %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
set touched_list [open $results_dir/${stage}_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  puts $touched_list $name
  puts "Net $name: [loads $net] loads"
  if {[loads $net] > $fanout_limit} {
    error "net $name has [loads $net] loads"
  }
}

close $touched_list

# Routing of the touched nets
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_thread_count [setting_from_env ROUTE_THREADS $thread_count]
detailed_route -output_drc $reports_dir/${stage}_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set_thread_count $thread_count
puts "ECO touches [dict size $touched] nets"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$stage.spef
read_spef $results_dir/$stage.spef

# Checks
check_supplies
save_stage $stage
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $results_dir/$stage.v

check_placement
set antenna_nets [check_antennas -report_file $reports_dir/${stage}_antennas.rpt]
drt::check_drc -output_file $reports_dir/${stage}_drc.rpt
set drc_markers [regexp -all -line {^\s*violation type} [read_file $reports_dir/${stage}_drc.rpt]]
puts "Antenna violations: $antenna_nets"
puts "Router DRC markers: $drc_markers"
puts [format "ECO setup: WNS %.3f ns, TNS %.3f ns at slow" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
puts [format "ECO hold: WNS %.3f ns at slow, %.3f ns at fast" [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/${stage}_electrical.rpt

# Electrical limits on the changed nets
# The flow's own slew target is a quarter under the limit, and the 1.0
# database already holds a pin over that target on a net that the ECO leaves
# alone. Only a pin on a changed net fails the stage.
set electrical 0
foreach line [split [read_file $reports_dir/${stage}_electrical.rpt] "\n"] {
  if {[regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
    set net [[get_pins $name] net]
    set net_name [get_full_name $net]
    if {[dict exists $touched $net_name]} {
      puts "ECO net $net_name over a limit at $name"
      incr electrical
    } else {
      puts "Unchanged net $net_name over the flow's target at $name"
    }
  }
}
puts "ECO slew, load and fanout violations on changed nets: $electrical"

# New paths
set paths_report $reports_dir/${stage}_paths.rpt
close [open $paths_report w]
foreach name [list overflow_seen_next read_value_2 read_value_8 read_value_9] {
  set net [get_nets $net_prefix$name]
  report_checks -path_delay max -through $net -scene slow -fields {slew cap fanout} >> $paths_report
  report_checks -path_delay min -through $net -scene fast -fields {slew cap fanout} >> $paths_report
}
puts "ECO done: [expr {[clock seconds] - $start}] s"

if {$antenna_nets > 0 || $drc_markers > 0 || $electrical > 0} {
  error "the ECO leaves $antenna_nets antenna violations, $drc_markers DRC markers and $electrical slew and load violations"
}
