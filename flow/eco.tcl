# Frame store ECO round on the final database

source [file join [file dirname [info script]] setup.tcl]

# Slow and fast corners
read_fast_libraries
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs

set ::clock_tree_built 1
load_stage 6_final
use_lef_via_resistance
read_spef $results_dir/6_final.spef
set block [ord::get_db_block]
set start [clock seconds]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Cells as they stand
# Each cell's master, place and nets, to find afterwards what the edits touched
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

remove_fillers

# Edits
# Slew on extracted wires: sign-off reads the slow corner with the extracted
# capacitance a tenth higher than nominal, and buffers added by the route
# stage's own repair were rerouted after it had judged them. One run left two
# pins over the 1 ns limit (1.51 ns behind load_slew14266 on a detour around
# BURST2), so slew and load are repaired again here with a fifth in hand.
# A net that a repair moves from a channel to the band beyond its macro is
# only seen to detour once it is routed and extracted again, so the round
# repeats on the new wires until nothing is over the limits, three times at
# most. Every net on a cell that is new, gone, moved, resized or rewired loses
# its wires and is routed again.
set eco_rounds 3

# Nets still over the slew limit on extracted wires
# A net between a channel and the band beyond its macro leaves the channel by
# its mouth and comes back along the band, since no vertical layer crosses a
# macro. The repair judges it on a straight wire and puts its buffers across
# the macro, so the routed net stays slow round after round. Such a net gets a
# buffer at the channel's mouth instead, which drives the far side's loads.
set mouth_buffer sg13g2_buf_4
set die_middle_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set channels {}
set macros [find_macros]
foreach {upper lower} {SB1 SB0 BG1 BG0 BURST1 BURST0 BURST3 BURST2} {
  set upper_box [[dict get $macros $upper] getBBox]
  set lower_box [[dict get $macros $lower] getBBox]
  set x0 [$lower_box xMin]
  set x1 [$lower_box xMax]
  set y0 [$lower_box yMax]
  set y1 [$upper_box yMin]
  set mouth_x [expr {$x1 < $die_middle_x ? [microns $x1] + 2.0 : [microns $x0] - 12.0}]
  dict set channels $upper [list $x0 $y0 $x1 $y1 $mouth_x [microns [expr {($y0 + $y1) / 2}]]]
}

proc channel_of {inst} {
  lassign [$inst getLocation] x y
  dict for {name channel} $::channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return ""
}

proc buffer_slow_nets {round} {
  set block [ord::get_db_block]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  set buffered 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    # The loads on the other side of a channel's mouth from the driver
    set driver_channel [channel_of $driver]
    set far {}
    set channel $driver_channel
    foreach iterm $loads {
      set load_channel [channel_of [$iterm getInst]]
      if {$load_channel ne $driver_channel} {
        lappend far $iterm
        if {$channel eq ""} {
          set channel $load_channel
        }
      }
    }
    if {$far eq "" || $channel eq ""} {
      continue
    }
    lassign [dict get $::channels $channel] x0 y0 x1 y1 mouth_x mouth_y
    set buffer_name "mouth_buffer_${round}_$buffered"
    set output [make_buffer $buffer_name $::mouth_buffer $net $mouth_x $mouth_y]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    incr buffered
  }
  puts "Slow nets given a buffer at a channel mouth: $buffered"
}

proc make_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

set touched_total {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  global_route -start_incremental
  buffer_slow_nets $round
  repair_design -slew_margin 25 -cap_margin 20
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 3] {
        dict set touched $net 1
      }
    }
  }
  dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach {pin net} [lindex $state 3] {
        dict set touched $net 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched_total $name 1
  }
  global_route -end_incremental

  if {[dict size $touched] > 0} {
    set_thread_count [setting_from_env ROUTE_THREADS $thread_count]
    detailed_route -output_drc $reports_dir/eco_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    set_thread_count $thread_count
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/7_eco.spef
  read_spef $results_dir/7_eco.spef
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "ECO round $round touches [dict size $touched] nets and leaves $electrical slew and load violations"
  if {$electrical == 0} {
    break
  }
}
puts "ECO touches [dict size $touched_total] nets"

# Fill and checks
filler_placement $fillers
connect_supplies
check_supplies
save_stage 7_eco
write_verilog -remove_cells $fillers $results_dir/7_eco.v

check_placement
set antenna_nets [check_antennas -report_file $reports_dir/eco_antennas.rpt]
drt::check_drc -output_file $reports_dir/eco_drc.rpt
set drc_markers [regexp -all -line {^\s*violation type} [read_file $reports_dir/eco_drc.rpt]]
puts "Antenna violations: $antenna_nets"
puts "Router DRC markers: $drc_markers"

puts [format "ECO setup: WNS %.3f ns, TNS %.3f ns at slow" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
puts [format "ECO hold: WNS %.3f ns at slow, %.3f ns at fast" [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_electrical.rpt
puts "ECO round done: [expr {[clock seconds] - $start}] s"

if {$antenna_nets > 0 || $drc_markers > 0} {
  error "the ECO round leaves $antenna_nets antenna violations and $drc_markers DRC markers"
}
