# Design loading shared by every stage

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}

proc read_constraints {} {
  set ::SIGNOFF_MODE $::sdc_mode
  read_sdc $::sdc_file
  source $::rc_script
  if {[file exists $::dont_use_file]} {
    set cells {}
    foreach line [split [string trim [read_file $::dont_use_file]] "\n"] {
      if {$line ne "" && ![string match "#*" $line]} {
        lappend cells $line
      }
    }
    set_dont_use $cells
  } else {
    error "missing cell bar list $::dont_use_file"
  }
}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc load_netlist {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_verilog $::netlist_file
  link_design $::design
}

proc load_stage {name} {
  read_db $::results_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# Supply pins of cells and macros, again after every step that adds cells
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Stage checks: every supply pin on a net, every macro placed in the core on
# the manufacturing grid without overlap
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] reaches out of the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros [$inst getName] and $other overlap"
      }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macros by role: master and the instance name of the wrapper around each
# macro. Flat netlists use ".", "/" or escaped names as separators. The burst
# banks are 512x64 on the 2,048-word ring and 1024x64 on the 4,096-word one.
set macro_roles {
  SB0    RM_IHPSG13_1P_256x64_c2_bm_bist {u_strip_buffer[./\\]+u_buffer0[./\\]+u_macro}
  SB1    RM_IHPSG13_1P_256x64_c2_bm_bist {u_strip_buffer[./\\]+u_buffer1[./\\]+u_macro}
  BG0    RM_IHPSG13_1P_512x64_c2_bm_bist {u_bg_update[./\\]+u_bank0[./\\]+u_macro}
  BG1    RM_IHPSG13_1P_512x64_c2_bm_bist {u_bg_update[./\\]+u_bank1[./\\]+u_macro}
  BURST0 RM_IHPSG13_1P_(512|1024)x64_c2_bm_bist {u_burst_store[./\\]+u_bank0[./\\]+u_macro}
  BURST1 RM_IHPSG13_1P_(512|1024)x64_c2_bm_bist {u_burst_store[./\\]+u_bank1[./\\]+u_macro}
  BURST2 RM_IHPSG13_1P_(512|1024)x64_c2_bm_bist {u_burst_store[./\\]+u_bank2[./\\]+u_macro}
  BURST3 RM_IHPSG13_1P_(512|1024)x64_c2_bm_bist {u_burst_store[./\\]+u_bank3[./\\]+u_macro}
}

proc find_macros {} {
  set found {}
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend blocks $inst
    }
  }
  foreach {role master pattern} $::macro_roles {
    set matches {}
    foreach inst $blocks {
      if {[regexp "^${master}\$" [[$inst getMaster] getName]] && [regexp "^${pattern}\$" [$inst getName]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "macro $role: [llength $matches] instances of $master match $pattern"
    }
    dict set found $role [lindex $matches 0]
  }
  if {[llength $blocks] != [dict size $found]} {
    error "the netlist holds [llength $blocks] macros, the floorplan places [dict size $found]"
  }
  return $found
}

# Stretches of the corridors that lie beside the macros named in
# corridor_clear_beside, as boxes in microns. A corridor runs from the
# keep-out's foot to the core's top between a macro column and the keep-out,
# which is the obstruction on the top layer.
proc corridor_stretches {} {
  set block [ord::get_db_block]
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq [lindex $::keepout_layers end]} {
      set keepout [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {$keepout eq ""} {
    error "no keep-out obstruction on [lindex $::keepout_layers end]"
  }
  lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
  set macros [find_macros]
  set stretches {}
  foreach role $::corridor_clear_beside {
    set box [[dict get $macros $role] getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [expr {max([microns [$box yMin]], $keepout_y0)}]
    set y1 [microns [$box yMax]]
    if {$y1 <= $y0} {
      error "$role does not reach the corridors above the keep-out's foot"
    }
    if {$x0 >= $keepout_x1} {
      lappend stretches [list $keepout_x1 $y0 $x0 $y1]
    } else {
      lappend stretches [list $x1 $y0 $keepout_x0 $y1]
    }
  }
  return $stretches
}

# Read registers of the macros on the late read branch, by role, as timing
# cells. Each role must have exactly 64.
proc late_read_registers {macros} {
  set found {}
  foreach role $::late_read_macros {
    set wrapper [regsub {[./\\]+u_macro$} [[dict get $macros $role] getName] ""]
    set registers [get_cells -quiet "${wrapper}.read_data*"]
    if {[llength $registers] != 64} {
      error "late read branch $role: [llength $registers] read registers under $wrapper, not 64"
    }
    dict set found $role $registers
  }
  return $found
}

# Slow and fast corners
# The slow libraries are read first, so that pins and functions come from them.
proc read_fast_libraries {} {
  foreach lib $::fast_libs {
    read_liberty $lib
  }
}

# Via resistance
# The platform's RC script gives every via a tenth of the resistance that the
# technology LEF states, which sign-off uses. Long nets that detour round the
# macros cross many vias, so estimates and extraction take the LEF's values,
# again after every read of the constraints.
proc use_lef_via_resistance {} {
  set layer ""
  foreach line [split [read_file $::tech_lef] "\n"] {
    regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer
    if {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [[[ord::get_db_tech] findLayer $layer] getType] eq "CUT"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
}
