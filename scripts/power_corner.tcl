# Power of a signed layout at one library corner, with the activity of one run

set signoff_dir $::env(SIGNOFF_DIR)
set corner $::env(POWER_CORNER)
set sram_corner $::env(SRAM_CORNER)
set activity $::env(ACTIVITY)
set out_dir $::env(OUT_DIR)

# Libraries, the platform's copies as sign-off reads them for power
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $lib_dir/sg13g2_stdcell_$corner.lib

# SRAM masters of the layout, from the macro libraries of sign-off's power check
set masters {}
foreach lib [glob -nocomplain $signoff_dir/power/macro*.lib] {
  set source [open $lib]
  set text [read $source]
  close $source
  if {![regexp {\ncell\s*\(\s*"?(RM_IHPSG13_\w+)"?\s*\)} $text -> master]} {
    puts "Error: no SRAM cell in $lib"
    exit 1
  }
  lappend masters $master
}
if {![llength $masters]} {
  puts "Error: no macro library in $signoff_dir/power"
  exit 1
}

# The SRAM read arc is made combinational in a copy. With the clock-edge arc the
# timer drops the activity given to A_DOUT and to the nets that it drives, and
# the figure no longer matches sign-off's at the typical corner.
foreach master [lsort -dictionary -unique $masters] {
  set name ${master}_$sram_corner.lib
  set source [open $lib_dir/$name]
  set text [read $source]
  close $source
  if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text] != 1} {
    puts "Error: $name has no single clock-edge read arc"
    exit 1
  }
  set copy [open $out_dir/$name w]
  puts -nonewline $copy $text
  close $copy
  read_liberty $out_dir/$name
}
read_db $signoff_dir/layout/final.odb

# Parasitics of the corner
set spef $signoff_dir/parasitics/$corner.spef
if {![file exists $spef]} {
  puts "Error: no parasitics $spef"
  exit 1
}
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc

# Activity
# The simulator's SAIF lists the nets of the flat netlist and not the pins of
# its cells, which read_saif expects, so each net's toggles and time high are
# given to every pin on the net here.
if {[string match *.saif $activity]} {
  set scope [split $::env(SAIF_SCOPE) /]
  set path {}
  set duration {}
  set net_activity [dict create]
  set source [open $activity]
  while {[gets $source line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} continue
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend path $name
      continue
    }
    if {$line eq ")" && [llength $path]} {
      set path [lrange $path 0 end-1]
      continue
    }
    if {$path ne $scope} continue
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name low high unknown toggles]} {
      dict set net_activity [string map {\\ {}} $name] [list $toggles $high $low]
    }
  }
  close $source
  if {$duration eq "" || ![dict size $net_activity]} {
    puts "Error: no nets under $::env(SAIF_SCOPE) in $activity"
    exit 1
  }

  # SAIF time is in ps
  set seconds [expr {$duration * 1e-12}]
  set missing 0
  foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} continue
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $net_activity $name]} {
      incr missing
      continue
    }
    lassign [dict get $net_activity $name] toggles high low
    set density [expr {$toggles / $seconds}]
    set duty [expr {$high + $low > 0 ? double($high) / ($high + $low) : 0.0}]
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::set_power_pin_activity $pin $density $duty
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || ![dict exists $net_activity $name]} continue
    lassign [dict get $net_activity $name] toggles high low
    sta::set_power_input_port_activity $port [expr {$toggles / $seconds}] [expr {double($high) / ($high + $low)}]
  }
  puts "SAIF nets [dict size $net_activity] missing $missing duration_ps $duration"
} else {
  # Sign-off's activity script fills ::so::activity and applies it to every pin and port
  namespace eval ::so {}
  source $activity
}

# Totals by kind of cell
set sums [dict create]
foreach kind {all sram} {
  foreach part {internal switching leakage total} {
    dict set sums $kind $part 0.0
  }
}
set srams {}
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set kinds all
  if {[string match RM_IHPSG13* [get_property $inst ref_name]]} {
    lappend kinds sram
    lappend srams $inst $power
  }
  foreach kind $kinds {
    foreach part {internal switching leakage total} value $power {
      dict set sums $kind $part [expr {[dict get $sums $kind $part] + $value}]
    }
  }
}

# Pins without activity of their own
set pins 0
set unset 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  incr pins
  if {[lindex [get_property $pin activity] 2] ni {user vcd saif}} {
    incr unset
  }
}

# Report
foreach kind {all sram} {
  puts [format "POWER %s %s" $kind [join [lmap part {internal switching leakage total} {
    format %.6f [expr {[dict get $sums $kind $part] * 1e3}]
  }]]]
}
foreach {inst power} $srams {
  set nets {}
  foreach pin_name {A_MEN A_WEN A_REN} {
    lappend nets [string map {\\ {}} [get_full_name [[get_pins [get_full_name $inst]/$pin_name] net]]]
  }
  puts [format "SRAM %s %s %.6f %.6f %s" [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    [expr {[lindex $power 3] * 1e3}] [expr {[lindex $power 2] * 1e3}] [join $nets]]
}
puts "PINS $pins unset $unset"
