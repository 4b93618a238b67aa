# Frame store clock trees, SRAM clock branch and timing repair

source [file join [file dirname [info script]] setup.tcl]

# Slow and fast corners
read_fast_libraries
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs

load_stage 3_place
use_lef_via_resistance
set block [ord::get_db_block]
set start [clock seconds]

proc make_buffer {name master input x y {type SIGNAL}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType $type
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

proc is_repeater {inst} {
  return [regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# Tie trees
# Synthesis drives the constant pins, mostly the reset pins of registers
# without a reset, through trees of buffers and inverters behind a single tie
# cell. The timer holds such nets constant, so no repair sees their slew, while
# sign-off times them. The trees go, and the pins get tie cells of their own,
# one for every 8 pins of one value within a 20 um square. The spare cells keep
# their own tie cells.
proc tie_output {inst} {
  return [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
}

set tie_group_size 8
set tie_group_span 20.0
set ends {}
set repeaters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo} || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set tie_net [[tie_output $inst] getNet]
  if {$tie_net eq "NULL"} {
    continue
  }
  set queue [list $tie_net [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi"}]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net value]
    if {$net ne $tie_net && [llength [$net getBTerms]] > 0} {
      error "the constant net [$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        lappend repeaters $load
        set inverted [string match "*_inv_*" [[$load getMaster] getName]]
        lappend queue [[$load findITerm [expr {$inverted ? "Y" : "X"}]] getNet] [expr {$value ^ $inverted}]
      } elseif {$net ne $tie_net} {
        lappend ends $iterm $value
      }
    }
  }
}

set groups {}
foreach {iterm value} $ends {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend groups [list $value [expr {int([microns $x] / $tie_group_span)}] [expr {int([microns $y] / $tie_group_span)}]] $iterm
  $iterm disconnect
}
foreach inst $repeaters {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      odb::dbNet_destroy [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

set tie_count 0
dict for {key pins} $groups {
  set master [expr {[lindex $key 0] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  for {set first 0} {$first < [llength $pins]} {incr first $tie_group_size} {
    set members [lrange $pins $first [expr {$first + $tie_group_size - 1}]]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] tie_constant_$tie_count]
    set net [odb::dbNet_create $block tie_constant_${tie_count}_net]
    [tie_output $tie] connect $net
    set x 0
    set y 0
    foreach iterm $members {
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] member_x member_y
      incr x $member_x
      incr y $member_y
    }
    $tie setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $tie setPlacementStatus PLACED
    incr tie_count
  }
}

# Ties left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo} || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set net [[tie_output $inst] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}
puts "Tie trees: [llength [lsort -unique $repeaters]] buffers and inverters removed, [expr {[llength $ends] / 2}] pins on $tie_count tie cells"

# Port buffers
# Every port that switches meets a buffer first: inputs that reach logic
# directly get one at the pin, and so do outputs driven straight from logic.
# The port keeps its net, and the logic moves to the far side of the buffer.
# The clock ports are left to the trees. An input whose one load is already a
# buffer keeps it. Port nets and their buffers are kept from later repairs,
# which once put a register's reset pin back on rst_n beside its buffer.
set port_buffer sg13g2_buf_4
set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $name in {clk pclk} || $net eq "NULL"} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 0} {
    continue
  }
  set keeper [expr {[$bterm getIoType] eq "INPUT" ? [lindex $loads 0] : [lindex $drivers 0]}]
  if {[$bterm getIoType] eq "INPUT" ? [llength $loads] == 1 && [is_repeater [$keeper getInst]]
      : [llength $drivers] == 1 && [llength [$net getITerms]] == 1 && [is_repeater [$keeper getInst]]} {
    [$keeper getInst] setDoNotTouch 1
    $net setDoNotTouch 1
    continue
  }
  set label [regsub -all {[][]} $name _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$label]
  set inner [odb::dbNet_create $block port_buffer_${label}_net]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      $iterm disconnect
      $iterm connect $inner
    }
  }
  set inside [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]
  set outside [expr {$inside eq "X" ? "A" : "X"}]
  [$buffer findITerm $inside] connect $inner
  [$buffer findITerm $outside] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  lappend buffered $name
}
puts "Port buffers: [llength $buffered]"
detailed_placement

# SRAM clock pins off the tree
# The tree builder would balance the macros with the registers. They get a
# branch of their own instead, built once the register latency is known.
set macros [find_macros]
set clock_net [[$block findBTerm clk] getNet]
dict for {role inst} $macros {
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] ne $clock_net} {
    error "macro $role is clocked from [[$pin getNet] getName], not from clk"
  }
  $pin disconnect
}

# Channel clock taps
# The tree builder measures its wires as the crow flies, but no vertical layer
# crosses a macro, so a branch that joins a channel to the band beyond a macro
# is routed round the macro's end. One such branch crossed BURST1 three times
# and came 0.9 ns after the mean. Every clock pin in a channel therefore hangs
# on one buffer at the channel's mouth, the end that faces the middle of the
# die, and the tree behind that buffer stays inside the channel. A gated clock
# whose gate stands outside the channel gets a tap of its own there too.
# The taps are fixed once legal: left placed, they were drawn to the middle of
# their channels, the branches to them crossed the lower macro up to three
# times, and those registers came 0.35 ns late on the global routes.
set channel_tap_buffer sg13g2_buf_16
set gated_tap_buffer sg13g2_buf_8
set die_middle_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set clock_net [[$block findBTerm clk] getNet]
set clock_nets [list $clock_net clk]
foreach inst [$block getInsts] {
  if {[string match "*lgcp*" [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet] $inst
  }
}
set channel_taps {}
foreach {upper lower} {SB1 SB0 BG1 BG0 BURST1 BURST0 BURST3 BURST2} {
  set upper_box [[dict get $macros $upper] getBBox]
  set lower_box [[dict get $macros $lower] getBBox]
  set x0 [$lower_box xMin]
  set x1 [$lower_box xMax]
  set y0 [$lower_box yMax]
  set y1 [$upper_box yMin]
  set mouth_x [expr {$x1 < $die_middle_x ? [microns $x1] + 2.0 : [microns $x0] - 12.0}]
  set mouth_y [microns [expr {($y0 + $y1) / 2}]]

  set gated 0
  foreach {net source} $clock_nets {
    if {$source ne "clk"} {
      lassign [$source getLocation] x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        continue
      }
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend pins $iterm
      }
    }
    if {$source eq "clk"} {
      set tap channel_clock_$upper
      set tap_net [make_buffer $tap $channel_tap_buffer $net $mouth_x $mouth_y CLOCK]
    } elseif {[llength $pins] > 0} {
      incr gated
      set tap channel_clock_${upper}_gated$gated
      set tap_net [make_buffer $tap $gated_tap_buffer $net $mouth_x $mouth_y CLOCK]
    } else {
      continue
    }
    lappend channel_taps $tap
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  puts "Channel $upper/$lower: clock taps at its mouth for the free clock and $gated gated clocks"
}
detailed_placement
foreach name $channel_taps {
  [$block findInst $name] setPlacementStatus FIRM
  set_dont_touch [get_cells $name]
}

# The taps are chosen by where each clock gate stands, so where the layout asks
# for it the gates keep those places. On one placement of the compact layout
# the tree builder moved the quadrant accumulators' finish gate from the
# ingress band into the background channel, away from its registers and its
# leaf, and its branch ran round BG0. Held only from the repairs on, the gate
# still moved. Held from here, the gates cost the trees about 350 buffers.
if {$clock_gates_stay} {
  foreach {net source} $clock_nets {
    if {$source ne "clk"} {
      $source setPlacementStatus FIRM
      set_dont_touch [get_cells [$source getName]]
    }
  }
}

# Register trees
# Leaves of at most 8 registers keep the library's fanout limit. Skew is
# bounded, or the tree builder spends it on timing. This tree cannot be built
# tighter than about 0.10 ns, with some 0.05 ns more for routing. Trees
# without drive 16 took 0.24 mW less on one placement, but their skew at
# sign-off rose from 0.25 to 0.36 ns and the SRAM read lost 0.09 ns, so the
# buffers stay.
set clock_max_skew 0.15
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_enable -sink_clustering_size 8 -balance_levels
set_propagated_clock [all_clocks]

# Tree buffers in the channels
# The tree builder measures its wires as the crow flies and may stand a buffer
# of a tree in a channel that also feeds loads beyond the channel's macros, as
# it did on one placement of the compact layout, whose branch then ran round
# BG0. Where the layout asks for it, such a buffer moves out to the channel's
# mouth, from where both sides are reached without crossing a macro.
if {$clock_gates_stay} {
  set moved 0
  foreach {upper lower} {SB1 SB0 BG1 BG0 BURST1 BURST0 BURST3 BURST2} {
    set x0 [[[dict get $macros $lower] getBBox] xMin]
    set x1 [[[dict get $macros $lower] getBBox] xMax]
    set y0 [[[dict get $macros $lower] getBBox] yMax]
    set y1 [[[dict get $macros $upper] getBBox] yMin]
    set out_x [expr {$x1 < $die_middle_x ? [microns $x1] + 10.0 : [microns $x0] - 20.0}]
    set out_y [microns [expr {($y0 + $y1) / 2}]]
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      set beyond 0
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {[$iterm isInputSignal] && $load_x >= $x0 && $load_x <= $x1 && ($load_y < $y0 || $load_y > $y1)} {
          incr beyond
        }
      }
      if {$beyond > 0} {
        $inst setLocation [dbu $out_x] [dbu $out_y]
        incr moved
        puts [format "Tree buffer %s in channel %s/%s feeds %d loads beyond its macros, moved to (%.1f %.1f)" \
          [$inst getName] $upper $lower $beyond $out_x $out_y]
      }
    }
  }
  if {$moved > 0} {
    detailed_placement
  }
}
estimate_parasitics -placement
puts "Clock trees done: [expr {[clock seconds] - $start}] s"

# Clock arrival at a pin in one scene, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean over the registers, without the macros and the late read registers
proc mean_register_arrival {scene} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $::macro_masters
        && ![dict exists $::late_clock_pins [get_full_name $pin]]} {
      set total [expr {$total + [clock_arrival $pin $scene]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set late_registers [late_read_registers $macros]
set late_clock_pins {}
dict for {role registers} $late_registers {
  foreach pin [get_pins -of_objects $registers -filter "name == CLK"] {
    dict set late_clock_pins [get_full_name $pin] $role
  }
}

# Straight run of repeaters from one point to another, one every spacing
proc make_trunk {name master input from to spacing} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / $count}]
    set net [make_buffer ${name}_$step $master $net \
      [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] CLOCK]
  }
  return $net
}

# SRAM clock branch
# The two clock pins of a facing pair look at each other across their channel,
# so one buffer in the middle of the channel drives both. The channel buffers
# hang on the clock port through a root buffer at the pin and a trunk along
# the inner edge of each column, first to the south pair and on to the north.
set sram_trunk_buffer sg13g2_buf_16
set sram_trunk_spacing 400.0
set sram_channel_buffer sg13g2_buf_8
set core [$block getCoreArea]
set clock_x [microns [[[$block findBTerm clk] getBBox] xCenter]]
set root_y [expr {[microns [$core yMin]] + 2.0}]
set root_net [make_buffer sram_clock_root sg13g2_buf_16 $clock_net $clock_x $root_y CLOCK]

set pin_points {}
dict for {role inst} $macros {
  set box [[$inst findITerm A_CLK] getBBox]
  dict set pin_points $role [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

set west_x [expr {[microns [[[dict get $macros SB0] getBBox] xMax]] + 10.0}]
set east_x [expr {[microns [[[dict get $macros BURST0] getBBox] xMin]] - 10.0}]
foreach {column inner_x pairs} [list west $west_x {{SB1 SB0} {BG1 BG0}} east $east_x {{BURST1 BURST0} {BURST3 BURST2}}] {
  set net $root_net
  set from [list $clock_x $root_y]
  foreach pair $pairs {
    lassign $pair upper lower
    lassign [dict get $pin_points $upper] pin_x upper_y
    lassign [dict get $pin_points $lower] pin_x lower_y
    set channel_y [expr {($upper_y + $lower_y) / 2.0}]
    set mouth [list $inner_x $channel_y]
    set net [make_trunk sram_clock_${column}_$upper $sram_trunk_buffer $net $from $mouth $sram_trunk_spacing]
    set from $mouth
    set channel_net [make_buffer sram_clock_$upper $sram_channel_buffer $net $pin_x $channel_y CLOCK]
    foreach role $pair {
      [[dict get $macros $role] findITerm A_CLK] connect $channel_net
    }
  }
}
detailed_placement
estimate_parasitics -placement

set sram_delay_buffer sg13g2_buf_2

# Register tree delay
# The north pairs hang on the far ends of the trunks, so their clock cannot come
# earlier than about 1.1 ns at slow, while the register trees' insertion
# delay moves by 0.2 ns from one placement to the next. Where the layout sets
# a floor on the SRAM lead, buffers go in front of the register trees' root,
# one at a time, until every pair leads the register mean by the floor.
if {$sram_lead_floor ne ""} {
  set tree_inputs {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "sram_clock_root"} {
      lappend tree_inputs $iterm
    }
  }
  if {[llength $tree_inputs] != 1} {
    error "the clock port drives [llength $tree_inputs] register tree roots, not one"
  }
  set tree_input [lindex $tree_inputs 0]
  set stages 0
  while {1} {
    set register_mean [mean_register_arrival slow]
    set least ""
    foreach upper {SB1 BG1 BURST1 BURST3} {
      set lead [expr {$register_mean - [clock_arrival [get_pins [[dict get $macros $upper] getName]/A_CLK] slow]}]
      if {$least eq "" || $lead < $least} {
        set least $lead
      }
    }
    if {$least >= $sram_lead_floor || $stages == 8} {
      break
    }
    incr stages
    set net [$tree_input getNet]
    $tree_input disconnect
    lassign [[$tree_input getInst] getLocation] x y
    $tree_input connect [make_buffer sram_clock_tree_delay$stages $sram_delay_buffer $net [microns $x] [microns $y] CLOCK]
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "Register tree delay: %d buffers, register mean %.3f ns, least SRAM lead %.3f ns" $stages $register_mean $least]
}

# Late macro clock against the earliest early clock of the given registers
proc read_lead {macro registers} {
  with_output_to_variable text {report_arrival -scene slow -digits 6 [get_pins [$macro getName]/A_CLK]}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early macro_late
  set lead ""
  foreach pin [get_pins -of_objects $registers -filter "name == CLK"] {
    with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clk arrival at [get_full_name $pin]"
    }
    if {$lead eq "" || $early - $macro_late < $lead} {
      set lead [expr {$early - $macro_late}]
    }
  }
  return $lead
}

# Least read lead of a pair over its wrappers' read registers
proc pair_read_lead {roles} {
  set least ""
  foreach role $roles {
    set macro [dict get $::macros $role]
    set wrapper [regsub {[./\\]+u_macro$} [$macro getName] ""]
    set lead [read_lead $macro [get_cells "${wrapper}.read_data*"]]
    if {$least eq "" || $lead < $least} {
      set least $lead
    }
  }
  return $least
}

# Branch delay
# The south pairs sit near the root and come in far earlier than the north
# ones. Each pair that leads the registers by more than the aim and tolerance
# gets buffers in front of its channel buffer, one at a time. A buffer adds
# about 0.1 ns, so those leads end within the tolerance of the layout's aim.
# Where the layout sets a read lead floor, a pair whose registers are not on
# late branches takes no buffer that leaves its macros' lead over their own
# read registers under the floor. Delay buffers keep their delay through
# routing, while the register trees come earlier on routed wires.
set sram_lead_tolerance 0.05
set register_mean [mean_register_arrival slow]
foreach {upper lower} {SB1 SB0 BG1 BG0 BURST1 BURST0 BURST3 BURST2} {
  set channel_buffer [$block findInst sram_clock_$upper]
  set pin [get_pins [[dict get $macros $upper] getName]/A_CLK]
  set lead [expr {$register_mean - [clock_arrival $pin slow]}]
  set read_floor [expr {$sram_read_lead_floor ne "" && $upper ni $late_read_macros}]
  set stages 0
  set held ""
  while {$lead > $sram_lead_aim + $sram_lead_tolerance && $stages < 12} {
    incr stages
    set input [$channel_buffer findITerm A]
    set net [$input getNet]
    $input disconnect
    lassign [$channel_buffer getLocation] x y
    $input connect [make_buffer sram_clock_${upper}_delay$stages $sram_delay_buffer $net [microns $x] [microns $y] CLOCK]
    detailed_placement
    estimate_parasitics -placement
    set lead [expr {$register_mean - [clock_arrival $pin slow]}]
    if {$read_floor && [set short [pair_read_lead [list $upper $lower]]] < $sram_read_lead_floor} {
      set buffer [$block findInst sram_clock_${upper}_delay$stages]
      set output [$input getNet]
      $input disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $input connect $net
      incr stages -1
      estimate_parasitics -placement
      set lead [expr {$register_mean - [clock_arrival $pin slow]}]
      set held [format ", held by its read lead (%.3f ns with one more)" $short]
      break
    }
  }
  puts [format "SRAM branch %s: %d delay buffers, lead %.3f ns%s" $upper $stages $lead $held]
  if {$read_floor} {
    puts [format "SRAM branch %s: read lead %.3f ns derated" $upper [pair_read_lead [list $upper $lower]]]
  }
}

# Late read branch
# The read registers of a late macro sit behind their wrapper's capture gate.
# Buffers go in front of that gate's clock pin, one at a time, until the
# macro's late clock leads the earliest of its read registers' early clocks by
# the aim at slow. The tree behind the gate stays as the builder left it.
proc capture_gate {register} {
  set net [[[[ord::get_db_block] findInst [get_full_name $register]] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match "*lgcp*" [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {_(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no clock gate drives [get_full_name $register]"
}

set late_delay_buffer sg13g2_buf_2
dict for {role registers} $late_registers {
  set macro [dict get $macros $role]
  set gate [capture_gate [lindex $registers 0]]
  foreach register $registers {
    if {[capture_gate $register] ne $gate} {
      error "late read branch $role: [get_full_name $register] is not behind [$gate getName]"
    }
  }
  set lead [read_lead $macro $registers]
  set stages 0
  while {$lead < $late_read_lead_aim} {
    if {$stages == $late_read_max_stages} {
      error [format "late read branch %s: %.3f ns of lead after %d stages, short of %.2f ns" $role $lead $stages $late_read_lead_aim]
    }
    incr stages
    set input [$gate findITerm CLK]
    set net [$input getNet]
    $input disconnect
    lassign [$gate getLocation] x y
    $input connect [make_buffer late_read_clock_${role}_$stages $late_delay_buffer $net [microns $x] [microns $y] CLOCK]
    detailed_placement
    estimate_parasitics -placement
    set lead [read_lead $macro $registers]
  }
  set total 0.0
  foreach pin [get_pins -of_objects $registers -filter "name == CLK"] {
    set total [expr {$total + [clock_arrival $pin slow]}]
  }
  puts [format "Late read branch %s: %d delay buffers, read lead %.3f ns derated, registers at %.3f ns, %.3f ns behind the mean" \
    $role $stages $lead [expr {$total / 64}] [expr {$total / 64 - [mean_register_arrival slow]}]]
}

# The branches are placed and sized by hand, so repairs leave them alone.
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]] || [string match late_read_clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
puts "SRAM clock branch done: [expr {[clock seconds] - $start}] s"

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints
use_lef_via_resistance
estimate_parasitics -placement

# Timing repair at both corners
# Hold is repaired with 0.1 ns in hand, which the SRAM inputs need at sign-off.
set hold_margin 0.1
repair_design
repair_timing -setup -setup_margin 0.1
puts "Setup repair done: [expr {[clock seconds] - $start}] s"
repair_timing -hold -hold_margin $hold_margin
puts "Hold repair done: [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement
connect_supplies
estimate_parasitics -placement

# Clock fanout
# Every net of the clock networks, and of the scan enable tree, must keep the
# library's limit of 8 loads.
proc tree_nets {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {_(buf|inv)_} $master] || ([string match "*lgcp*" $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

foreach port {clk pclk scan_en} {
  set nets [tree_nets $port]
  set widest 0
  set over {}
  foreach net $nets {
    set loads [load_count $net]
    set widest [expr {max($widest, $loads)}]
    if {$loads > 8} {
      lappend over "[$net getName] ($loads)"
    }
  }
  puts [format "Tree %s: %d nets, largest fanout %d" $port [llength $nets] $widest]
  if {[llength $over] > 0} {
    error "[llength $over] nets of the $port tree drive more than 8 loads, such as [lrange $over 0 4]"
  }
}

save_stage 4_cts
write_verilog $results_dir/4_cts.v

# Reports
set register_mean [mean_register_arrival slow]
dict for {role inst} $macros {
  set arrival [clock_arrival [get_pins [$inst getName]/A_CLK] slow]
  puts [format "SRAM %-6s clock %.3f ns, %.3f ns ahead of the registers" \
    $role $arrival [expr {$register_mean - $arrival}]]
}
puts [format "Registers: mean clock arrival %.3f ns at slow" $register_mean]
puts [format "Setup slow: WNS %.3f ns, TNS %.3f ns" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
foreach scene {slow fast} {
  puts [format "Hold %s: WNS %.3f ns, TNS %.3f ns" $scene [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_design_area
report_clock_latency > $reports_dir/cts_latency.rpt
report_cell_usage > $reports_dir/cts_cells.rpt
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock -fields {slew capacitance fanout} \
    > $reports_dir/cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock -fields {slew capacitance fanout} \
    > $reports_dir/cts_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_electrical.rpt
