# Clock trees by our own measure: gated share, insertion delay, register arrival spread, SRAM lead

set sram_lead_min 0.4
set sram_lead_max 0.8
# The read needs 0.20 ns of lead at 7.5 ns, counted from the macro's late
# clock to the early clock of its own read registers with the derates on.
# Routing the A_DOUT wires took up to 0.1 ns more than placement foresaw.
set read_lead_min 0.30
# A macro whose read registers hang on a late read branch must lead them by
# 1.05 ns derated, what the 1024x64 read needs at 7.5 ns with 0.1 ns kept for
# routing. Those registers stand outside the register mean and spread.
set late_read_lead_min 1.05
# The tree is balanced to 0.15 ns by the builder's own estimate. Routing adds
# up to about 0.2 ns more here, because clock wires reach the channels round
# the ends of the macros, so the registers of a clock may spread by 0.40 ns.
set register_spread_max 0.40
set spare_prefix spare_
set arrivals_file $::env(ARRIVALS)

# Clock arrival at a pin in one scene, midway between early and late
proc clock_arrivals {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

proc clock_arrival {pin scene clock} {
  lassign [clock_arrivals $pin $scene $clock] early late
  return [expr {($early + $late) / 2.0}]
}

# Measure
# In the router's session the stage database (STAGE, with its SPEF where there
# is one) is timed and its arrivals written to ARRIVALS. Run alone in tclsh,
# the script only judges the table that ARRIVALS names.
if {[info commands read_db] ne ""} {
  source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
  read_fast_libraries
  define_scene slow -liberty $slow_libs
  define_scene fast -liberty $fast_libs
  set stage [setting_from_env STAGE 6_final]
  set ::clock_tree_built 1
  load_stage $stage
  use_lef_via_resistance
  if {[file exists $results_dir/$stage.spef]} {
    read_spef $results_dir/$stage.spef
    set parasitics "extracted"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # A register is gated when a clock gate stands between it and the clock port.
  proc behind_gate {inst} {
    set iterm [$inst findITerm CLK]
    while {[set net [$iterm getNet]] ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        return 0
      }
      set master [[$driver getMaster] getName]
      if {[string match "*lgcp*" $master]} {
        return 1
      }
      if {![regexp {_(buf|inv)_[0-9]+$} $master]} {
        error "the clock of [$inst getName] passes [$driver getName] ($master)"
      }
      set iterm [$driver findITerm A]
    }
    return 0
  }

  set block [ord::get_db_block]
  set macros [find_macros]
  set late_pins {}
  dict for {role registers} [late_read_registers $macros] {
    foreach pin [get_pins -of_objects $registers -filter "name == CLK"] {
      dict set late_pins [get_full_name $pin] $role
    }
  }
  set table [open $arrivals_file w]
  puts $table "# Clock arrivals of $stage ($parasitics parasitics), written by scripts/clock_report.tcl"
  puts $table "# scene clock kind name arrival_ns"
  foreach clock {clk pclk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      # A spare flop counts as a register once an ECO has put its output to use
      set idle [expr {[[$inst findITerm Q] getNet] eq "NULL"}]
      if {[string match ${spare_prefix}* [$inst getName]] && $idle} {
        set kind spare
      } elseif {[dict exists $late_pins [get_full_name $pin]]} {
        set kind late
      } elseif {[behind_gate $inst]} {
        set kind gated
      } else {
        set kind register
      }
      foreach scene {slow fast} {
        puts $table [format "%s %s %s %s %.4f" $scene $clock $kind [get_full_name $pin] [clock_arrival $pin $scene $clock]]
      }
    }
  }
  dict for {role inst} $macros {
    set pin [get_pins [$inst getName]/A_CLK]
    foreach scene {slow fast} {
      puts $table [format "%s clk sram %s %.4f" $scene $role [clock_arrival $pin $scene clk]]
    }

    # Read lead: late macro clock against the earliest of its read registers
    set wrapper [regsub {[./\\]+u_macro$} [$inst getName] ""]
    set macro_late [lindex [clock_arrivals $pin slow clk] 1]
    set lead ""
    foreach register [get_cells -quiet "${wrapper}.read_data*"] {
      set early [lindex [clock_arrivals [get_pins [get_full_name $register]/CLK] slow clk] 0]
      if {$lead eq "" || $early - $macro_late < $lead} {
        set lead [expr {$early - $macro_late}]
      }
    }
    if {$lead eq ""} {
      error "no read registers found for $role under $wrapper"
    }
    set kind [expr {$role in $late_read_macros ? "lateread" : "readlead"}]
    puts $table [format "slow clk %s %s %.4f" $kind $role $lead]
  }
  close $table
}

# Judge
set channel [open $arrivals_file r]
set registers {}
set gated_count {}
set spares {}
set srams {}
set read_leads {}
set late_leads {}
set late_registers {}
set line_number 0
foreach line [split [read $channel] "\n"] {
  incr line_number
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
    error "$arrivals_file line $line_number: cannot read '$line'"
  }
  lassign $line scene clock kind name arrival
  switch $kind {
    register -
    gated {
      dict lappend registers "$scene $clock" $arrival
      dict incr gated_count "$scene $clock" [expr {$kind eq "gated"}]
    }
    spare { dict lappend spares "$scene $clock" $arrival }
    late { dict lappend late_registers "$scene $clock" $arrival }
    lateread { dict set late_leads $name $arrival }
    sram { dict set srams $name $scene $arrival }
    readlead { dict set read_leads $name $arrival }
    default { error "$arrivals_file line $line_number: unknown kind $kind" }
  }
}
close $channel
if {![dict exists $registers "slow clk"] || [dict size $srams] == 0} {
  error "$arrivals_file holds no clk registers or no SRAMs at slow"
}

# Insertion delay is the mean register arrival; spare flops stand apart.
puts [format "%-6s %-5s %9s %7s %9s %9s %9s %9s %6s" scene clock registers gated mean earliest latest spread spares]
set means {}
set misses {}
dict for {key times} $registers {
  lassign $key scene clock
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set spread [expr {$latest - $earliest}]
  set share [expr {100.0 * [dict get $gated_count $key] / [llength $times]}]
  set spare_count [expr {[dict exists $spares $key] ? [llength [dict get $spares $key]] : 0}]
  dict set means $key $mean
  puts [format "%-6s %-5s %9d %6.1f%% %9.3f %9.3f %9.3f %9.3f %6d" $scene $clock [llength $times] $share $mean $earliest \
    $latest $spread $spare_count]
  if {$scene eq "slow" && $spread > $register_spread_max} {
    lappend misses [format "%s registers spread over %.3f ns at slow, more than %.2f ns" $clock $spread $register_spread_max]
  }
}

puts ""
puts [format "%-8s %12s %10s %12s %10s %10s" SRAM "slow clock" "slow lead" "fast clock" "fast lead" "read lead"]
dict for {name scenes} $srams {
  set row [list $name]
  foreach scene {slow fast} {
    if {![dict exists $scenes $scene] || ![dict exists $means "$scene clk"]} {
      lappend row - -
      continue
    }
    set arrival [dict get $scenes $scene]
    set lead [expr {[dict get $means "$scene clk"] - $arrival}]
    lappend row [format %.3f $arrival] [format %.3f $lead]
    if {$scene eq "slow" && ($lead < $sram_lead_min || $lead > $sram_lead_max)} {
      lappend misses [format "%s leads the registers by %.3f ns, outside %.1f to %.1f ns at slow" \
        $name $lead $sram_lead_min $sram_lead_max]
    }
  }
  if {[dict exists $late_leads $name]} {
    set read_lead [dict get $late_leads $name]
    set bound $late_read_lead_min
    set late_mark " (late)"
  } elseif {[dict exists $read_leads $name]} {
    set read_lead [dict get $read_leads $name]
    set bound $read_lead_min
    set late_mark ""
  } else {
    error "$arrivals_file has no read lead for $name"
  }
  lappend row [format %.3f%s $read_lead $late_mark]
  if {$read_lead < $bound} {
    lappend misses [format "%s leads its read registers by %.3f ns derated, less than %.2f ns at slow" \
      $name $read_lead $bound]
  }
  puts [format "%-8s %12s %10s %12s %10s %10s" {*}$row]
}

# Late read registers, against the mean of the others
if {[dict size $late_registers] > 0} {
  puts ""
  puts [format "%-6s %-5s %9s %9s %9s %9s %9s %12s" scene clock late mean earliest latest spread "behind mean"]
  dict for {key times} $late_registers {
    lassign $key scene clock
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "%-6s %-5s %9d %9.3f %9.3f %9.3f %9.3f %12.3f" $scene $clock [llength $times] $mean $earliest $latest \
      [expr {$latest - $earliest}] [expr {$mean - [dict get $means $key]}]]
  }
  if {[dict size $late_leads] == 0} {
    lappend misses "late read registers stand in the table, but no macro has a late read lead"
  }
}

puts ""
if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "MISS $miss"
  }
  exit 1
}
puts "PASS every SRAM clock leads the register mean by $sram_lead_min to $sram_lead_max ns at slow\
 and its own read registers by $read_lead_min ns or more derated ([llength [dict keys $late_leads]] on late read\
 branches by $late_read_lead_min ns or more), and the registers of each clock spread by $register_spread_max ns at most"
