# Synthesis of the frame store to the approved cells, run as: gatesyn tools/synth.tcl flat|units

set style [lindex $argv 0]
if {$style ni {flat units}} {
  error "synth.tcl: the first word must be flat or units"
}
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros $::env(MACROS)

# Libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Approved cells
# The library bars sg13g2_lgcp_1 itself, so the approved list is applied in both directions.
set handle [open $::env(APPROVED_CELLS)]
set approved [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*(#|$)}]
close $handle
if {![llength $approved]} {
  error "synth.tcl: $::env(APPROVED_CELLS) lists no cells"
}
set barred {}
foreach cell [get_lib_cells sg13g2_stdcell_slow_1p08V_125C/*] {
  if {[get_name $cell] ni $approved} {
    lappend barred [get_name $cell]
  }
}
unset_dont_use $approved
set_dont_use $barred

# Design rules
# Registers keep their names and polarity, so the register-by-register checks pair them with the RTL.
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set sources $::env(RTL_FILES)
set defines {}
foreach define $::env(RTL_DEFINES) {
  lappend defines -define [expr {[string first = $define] < 0 ? "$define=1" : $define}]
}
read_rtl -top frame_store -parameter BG_POINTS=$::env(BG_POINTS) {*}$defines {*}$sources

# Units kept apart for the count by unit
if {$style eq "units"} {
  set declared {}
  foreach source $sources {
    set handle [open $source]
    foreach {line name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]] {
      lappend declared $name
    }
    close $handle
  }
  set_keep_hierarchy -in_place [lmap unit $::env(SYNTH_UNITS) {
    if {$unit ni $declared} continue
    set unit
  }]
}

# The clock gates of the clock_gate wrapper stay, also where an enable is constant.
set_dont_touch [get_cells -filter {ref_name == sg13g2_lgcp_1} *.u_cell]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Cells, registers, cell area and macros by top-level instance
proc tally {} {
  foreach cell [all_registers -cells] {
    set register([get_full_name $cell]) 1
  }
  set rows [dict create]
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top level)"}]
    if {![dict exists $rows $unit]} {
      dict set rows $unit {0 0 0.0 0}
    }
    lassign [dict get $rows $unit] cells registers area macros
    if {[get_property $cell is_macro]} {
      incr macros
    } else {
      incr cells
      set area [expr {$area + [get_property $cell area]}]
      incr registers [info exists register($name)]
    }
    dict set rows $unit [list $cells $registers $area $macros]
  }
  return $rows
}

proc row {name cells registers area macros} {
  format "%-20s %8d %10d %12.1f %7d" $name $cells $registers $area $macros
}

if {$style eq "flat"} {
  synthesize -stages $out/stages -removed $out/removed.txt
  report_results
  report_results > $out/results.txt
  report_checks -path_count 20 -format end > $out/paths.txt
  report_cell_usage > $out/cells.txt
  write_netlist $out/frame_store.v
  set total {0 0 0.0 0}
  foreach counts [dict values [tally]] {
    set total [lmap sum $total count $counts {expr {$sum + $count}}]
  }
  set handle [open $out/flat_total.txt w]
  puts $handle [row "flat netlist" {*}$total]
  close $handle
} else {
  synthesize
  report_results
  report_cell_usage > $out/units/cells.txt
  set rows [tally]
  set handle [open $out/counts.txt w]
  puts $handle "# Cells by unit, synthesized with the units kept in place (BG_POINTS = $::env(BG_POINTS))"
  puts $handle [format "%-20s %8s %10s %12s %7s" unit cells registers area_um2 macros]
  set total {0 0 0.0 0}
  foreach unit [lsort [dict keys $rows]] {
    puts $handle [row $unit {*}[dict get $rows $unit]]
    set total [lmap sum $total count [dict get $rows $unit] {expr {$sum + $count}}]
  }
  puts $handle [row "total" {*}$total]
  set flat [open $out/flat_total.txt]
  puts -nonewline $handle [read $flat]
  close $flat
  close $handle
}
