# Scan insertion: flop swap after the floorplan, stitching after a first placement

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $::scan_twins [$master getName]]} {
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins [$master getName]]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }

    # The twin has two more pins, which dbInst swapMaster refuses, so the
    # instance is made anew under the same name.
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    dict incr swapped [$master getName]
  }

  set scan_masters [dict values $::scan_twins]
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && [$master getName] ni $scan_masters && ![string match "*lgcp*" [$master getName]]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $plain] > 0} {
    error "flops without a scan twin: [lrange $plain 0 9]"
  }
  dict for {master count} $swapped {
    puts "Scan swap: $count $master -> [dict get $::scan_twins $master]"
  }
}

# Clock port behind a register's clock pin, through buffers, inverters and
# clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match "*lgcp*" $driver_master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {_(buf|inv)_} $driver_master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Position along a Hilbert curve of 2^order cells a side
proc hilbert_index {x y order} {
  set size [expr {1 << $order}]
  set index 0
  for {set side [expr {$size >> 1}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set rx [expr {($x & $side) > 0}]
    set ry [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Removes what drove a net once nothing reads it: the tie behind a scan
# output, with any buffer in between.
proc drop_unread {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
    return
  }
  set driver [[lindex $iterms 0] getInst]
  if {![regexp {_(buf|inv|tiehi|tielo)(_|$)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_unread $input
  }
}

proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set span [expr {max([$die dx], [$die dy])}]
  set scan_masters [dict values $::scan_twins]

  # Flops by clock, in Hilbert order of their places
  set domains {clk {} pclk {}}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "scan flop [$inst getName] is clocked from '$root', not from clk or pclk"
    }
    lassign [$inst getLocation] x y
    set key [hilbert_index [expr {int(65535.0 * $x / $span)}] [expr {int(65535.0 * $y / $span)}] 16]
    dict lappend domains $root [list $key $inst]
  }

  # Runs kept whole
  # The read registers behind one late read branch form a single run, placed
  # where the first of them falls on the curve, so that only the run's first
  # flop takes its scan input from a register on the early clock.
  set run_role {}
  if {[llength $::late_read_macros] > 0} {
    set macros [find_macros]
    foreach role $::late_read_macros {
      set wrapper [regsub {[./\\]+u_macro$} [[dict get $macros $role] getName] ""]
      foreach inst [$block getInsts] {
        if {[string first "${wrapper}.read_data" [$inst getName]] == 0} {
          dict set run_role [$inst getName] $role
        }
      }
    }
  }
  set units {}
  set unit_of {}
  foreach item [lsort -integer -index 0 [dict get $domains clk]] {
    set inst [lindex $item 1]
    if {![dict exists $run_role [$inst getName]]} {
      lappend units [list $inst]
      continue
    }
    set role [dict get $run_role [$inst getName]]
    if {![dict exists $unit_of $role]} {
      dict set unit_of $role [llength $units]
      lappend units {}
    }
    set index [dict get $unit_of $role]
    lset units $index [concat [lindex $units $index] [list $inst]]
  }

  # Chains 0 to 7 share the clk flops in equal runs of the curve, chain 8 takes
  # the pclk flops. A whole run that would cross the end of a chain waits for the
  # start of the next one, and the flops behind it move up.
  set chains {}
  set total [llength [dict get $domains clk]]
  set waiting {}
  for {set chain 0} {$chain < $::core_chain_count} {incr chain} {
    set size [expr {($chain + 1) * $total / $::core_chain_count - $chain * $total / $::core_chain_count}]
    set flops {}
    set queue [concat $waiting $units]
    set waiting {}
    set units {}
    foreach unit $queue {
      if {[llength $flops] + [llength $unit] <= $size} {
        lappend flops {*}$unit
      } elseif {[llength $flops] < $size && [llength $unit] > 1} {
        lappend waiting $unit
      } else {
        lappend units $unit
      }
    }
    if {[llength $flops] != $size} {
      error "scan chain $chain takes [llength $flops] flops, not $size"
    }
    lappend chains [list clk $flops]
  }
  if {[llength $waiting] + [llength $units] > 0} {
    error "[expr {[llength $waiting] + [llength $units]}] flops or runs are left off the clk chains"
  }
  lappend chains [list pclk [lmap item [lsort -integer -index 0 [dict get $domains pclk]] {lindex $item 1}]]

  set scan_enable [port_net scan_en]
  set report [open $chain_file w]
  puts $report "# Scan chains in shift order, written by flow/scan.tcl"
  set index 0
  foreach chain $chains {
    lassign $chain clock flops
    if {[llength $flops] == 0} {
      error "scan chain $index has no flops"
    }

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach a port
    set end [expr {[llength $flops] - 1}]
    while {$end >= 0 && [regexp $::scan_no_end_pattern [[lindex $flops $end] getName]]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan chain $index holds only synchronizer stages"
    }
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

    set previous [port_net "scan_in\[$index\]"]
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
      set previous [output_net $inst]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    $scan_out connect $previous
    if {$old_net ne "NULL"} {
      drop_unread $old_net
    }

    puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $flops]"
    foreach inst $flops {
      puts $report "  [$inst getName]"
    }
    puts [format "Scan chain %d on %s: %d flops" $index $clock [llength $flops]]
    incr index
  }
  close $report
}
