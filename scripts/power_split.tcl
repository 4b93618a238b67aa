# Power of the signed layout per instance, with the register clock pins apart
#
# Run in openroad on the inputs of sign-off's power check (SIGNOFF_DIR): its
# layout, typical parasitics, workload activity and port loads. For every leaf
# instance the table gives its power with the workload's activity and, for
# registers, the power left when every pin but the clock is held quiet at its
# own duty. The connection list gives each
# instance's signal pins with their nets, for the breakdown by unit.

set signoff_dir $::env(SIGNOFF_DIR)
set out_dir $::env(OUT_DIR)

# Inputs of sign-off's power check
set power_dir $signoff_dir/power
# The platform copy of the cell library, as sign-off reads it
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $power_dir/macro*.lib] {
  read_liberty $lib
}
read_db $signoff_dir/layout/final.odb

set spef $signoff_dir/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc

# The activity file fills ::so::activity and applies it to every pin and port
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

# Registers, whose clock side is split off
set register_pattern {*dfrbp*}
set clock_pins {CLK}

proc instance_rows {} {
  set rows {}
  foreach inst [sta::network_leaf_instances] {
    lappend rows $inst [sta::instance_power $inst [sta::cmd_scene]]
  }
  return $rows
}

# Full workload
set full [instance_rows]

# Clock side alone
# Duties are read for every pin before any is set, because each change of
# activity makes the next read propagate the whole design again.
set quiet {}
set held {}
foreach inst [sta::network_leaf_instances] {
  if {![string match $register_pattern [get_property $inst ref_name]]} continue
  lappend quiet $inst
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[lsearch -exact $clock_pins [get_property $pin lib_pin_name]] >= 0} continue
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
set quiet_power [dict create]
foreach inst $quiet {
  dict set quiet_power [get_full_name $inst] [sta::instance_power $inst [sta::cmd_scene]]
}

# Tables
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w\tclock_switching_w\tclock_leakage_w\tclock_total_w"
set total 0.0
foreach {inst power} $full {
  set name [get_full_name $inst]
  set clock_side {- - - -}
  if {[dict exists $quiet_power $name]} {
    set clock_side [dict get $quiet_power $name]
  }
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] {*}$power {*}$clock_side] \t]
  set total [expr {$total + [lindex $power 3]}]
}
close $table

set connections [open $out_dir/connections.tsv w]
puts $connections "instance\tpin\tdirection\tnet"
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set net [get_full_name [$pin net]]
    puts $connections [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $pin lib_pin_name] \
      [get_property $pin direction] [string map {\\ {}} $net]] \t]
  }
}
foreach port [get_ports *] {
  puts $connections [join [list PORT [string map {\\ {}} [get_full_name $port]] [get_property $port direction] \
    [string map {\\ {}} [get_full_name $port]]] \t]
}
close $connections

puts [format "TOTAL_MW %.6f" [expr {$total * 1e3}]]
puts [format "SPLIT %d instances" [llength $quiet]]
