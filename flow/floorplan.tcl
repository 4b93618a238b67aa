# Frame store floorplan: outline, macro columns, TSV keep-out, pins

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]

load_netlist
set block [ord::get_db_block]
set db [ord::get_db]

# Areas from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Standard cells after scan replacement: %.0f um2, macros: %.0f um2" $cell_area $macro_area]

# Outline
# Our utilization counts the keep-out out of the core, so the die follows from
#   (W - 2mx)(W/a - 2my) - k W^2/a = (cells + macros) / u
set used_area [expr {$cell_area + $macro_area}]
set quad_a [expr {(1.0 - $keepout_share) / $aspect_ratio}]
set quad_b [expr {-2.0 * ($core_margin_y + $core_margin_x / $aspect_ratio)}]
set quad_c [expr {4.0 * $core_margin_x * $core_margin_y - $used_area / $target_utilization}]
set die_width [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $quad_a * $quad_c)) / (2.0 * $quad_a)}]
set die_height [expr {$die_width / $aspect_ratio}]
# The side escapes widen the die at the same area, so the outline ends a little
# longer than the aspect ratio and utilization stays at the target.
set die_area [expr {$die_width * $die_height}]
set die_width [expr {$die_width + 2.0 * $side_escape}]
set die_height [expr {$die_area / $die_width}]
puts [format "Outline from the netlist: %.2f x %.2f um" $die_width $die_height]
if {[info exists frozen_outline]} {
  lassign $frozen_outline die_width die_height
  puts [format "Outline frozen at %.2f x %.2f um" $die_width $die_height]
}

foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_width [microns [[$lib findSite $site] getWidth]]
    set row_height [microns [[$lib findSite $site] getHeight]]
  }
}
# A frozen outline already lies on the grid, which rounding must not push out by a site
set core_sites [expr {int(ceil(($die_width - 2.0 * $core_margin_x) / $site_width - 1e-6))}]
set core_rows [expr {int(ceil(($die_height - 2.0 * $core_margin_y) / $row_height - 1e-6))}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $core_margin_x}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks
# Metal1 to Metal5 on 0.48 x 0.42 matches the cell grid, which the stock tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Channel widths from the live pins of each facing pair
proc live_pins {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set constant 0
    foreach other [$net getITerms] {
      if {[string match "sg13g2_tie*" [[[$other getInst] getMaster] getName]]} {
        set constant 1
      }
    }
    if {!$constant} {
      incr count
    }
  }
  return $count
}

proc snap {value step {direction down}} {
  if {$direction eq "down"} {
    return [expr {floor($value / $step + 1e-6) * $step}]
  }
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set macros [find_macros]
set channel_tracks [expr {[llength $channel_layers] * $track_share / $channel_pitch}]
set channels {}
foreach {name upper lower} {bg BG1 BG0 sb SB1 SB0 burst_b BURST3 BURST2 burst_a BURST1 BURST0} {
  set pins [expr {[live_pins [dict get $macros $upper]] + [live_pins [dict get $macros $lower]]}]
  set width [snap [expr {$pins / $channel_tracks}] $row_height up]
  dict set channels $name $width
  puts [format "Channel %s (%s over %s): %d live pins, %.2f um" $name $upper $lower $pins $width]
}

# Macro columns
# Upper macro of a pair R0 with its pins down, lower one MX with its pins up,
# so both pin edges face the shared channel and none faces the core edge.
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

set placements {}
lassign [macro_size [dict get $macros BG1]] macro_width bg_height
lassign [macro_size [dict get $macros SB1]] macro_width sb_height
lassign [macro_size [dict get $macros BURST1]] macro_width burst_height
set west_x [expr {$core_x0 + [snap $side_escape $site_width up]}]
set east_x [expr {$core_x0 + [snap [expr {$core_width - $macro_width - $side_escape}] $site_width]}]

set y [expr {$core_y0 + [snap [expr {$core_height - $bg_height}] $row_height]}]
dict set placements BG1 [list $west_x $y R0]
set y [expr {$core_y0 + [snap [expr {$y - [dict get $channels bg] - $bg_height - $core_y0}] $row_height]}]
dict set placements BG0 [list $west_x $y MX]
dict set placements SB0 [list $west_x $core_y0 MX]
set y [expr {$core_y0 + [snap [expr {$sb_height + [dict get $channels sb]}] $row_height up]}]
dict set placements SB1 [list $west_x $y R0]

set y [expr {$core_y0 + [snap [expr {$core_height - $burst_height}] $row_height]}]
dict set placements BURST3 [list $east_x $y R0]
set y [expr {$core_y0 + [snap [expr {$y - [dict get $channels burst_b] - $burst_height - $core_y0}] $row_height]}]
dict set placements BURST2 [list $east_x $y MX]
dict set placements BURST0 [list $east_x $core_y0 MX]
set y [expr {$core_y0 + [snap [expr {$burst_height + [dict get $channels burst_a]}] $row_height up]}]
dict set placements BURST1 [list $east_x $y R0]

dict for {role placement} $placements {
  lassign $placement x y orientation
  set inst [dict get $macros $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-6s %-34s %8.3f %8.3f %s" $role [$inst getName] $x $y $orientation]
}
check_macros

set west_top [expr {[lindex [dict get $placements SB1] 1] + $sb_height}]
set west_bottom [lindex [dict get $placements BG0] 1]
set east_top [expr {[lindex [dict get $placements BURST1] 1] + $burst_height}]
set east_bottom [lindex [dict get $placements BURST2] 1]
puts [format "Ingress band %.2f to %.2f um, drain band %.2f to %.2f um" $west_top $west_bottom $east_top $east_bottom]

# TSV keep-out
# The corridors beside it carry the north pairs' channels south, so each is as
# wide as those pins need on the vertical layers, and no narrower than planned.
set corridor_tracks [expr {[llength $corridor_layers] * $track_share / $corridor_pitch}]
set north_pins [expr {max([live_pins [dict get $macros BG1]] + [live_pins [dict get $macros BG0]], \
  [live_pins [dict get $macros BURST3]] + [live_pins [dict get $macros BURST2]])}]
set corridor [expr {max($corridor_width, [snap [expr {$north_pins / $corridor_tracks}] $site_width up])}]
set gap_x0 [expr {$west_x + $macro_width}]
set gap_x1 $east_x
set keepout_x0 [expr {$core_x0 + [snap [expr {$gap_x0 + $corridor - $core_x0}] $site_width up]}]
set keepout_x1 [expr {$gap_x1 - [snap [expr {$corridor}] $site_width up]}]
set keepout_width [expr {$keepout_x1 - $keepout_x0}]
set keepout_height [expr {$keepout_share * $die_width * $die_height / $keepout_width}]
set keepout_y1 $die_height
set keepout_y0 [expr {$core_y0 + [snap [expr {$die_height - $keepout_height - $core_y0}] $row_height]}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
if {$keepout_width <= 0 || $keepout_y0 < $core_y0 + 0.25 * $core_height} {
  error [format "the keep-out (%.0f x %.0f um) does not fit between the columns" $keepout_width $keepout_height]
}

create_blockage -region $keepout
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer
}
puts [format "Keep-out %.2f x %.2f um at (%.2f %.2f), corridors %.2f and %.2f um" \
  $keepout_width [expr {$keepout_y1 - $keepout_y0}] $keepout_x0 $keepout_y0 \
  [expr {$keepout_x0 - $gap_x0}] [expr {$gap_x1 - $keepout_x1}]]

# Corridors
# Where the layout names macros for it, the corridors' stretches beside them
# take no cells, so that their vertical tracks stay for the nets that must
# pass the macro there.
foreach stretch [corridor_stretches] {
  create_blockage -region $stretch
  puts [format "Corridor kept for wires: %.2f %.2f %.2f %.2f um" {*}$stretch]
}

# Rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows under the keep-out are cut too, so that no rail enters it. A halo of
# one row below and one macro halo to each side keeps the rails that border
# it whole, since the obstruction would cut the rail on a shared row edge.
set cut_x0 [dbu [expr {$keepout_x0 - $macro_halo}]]
set cut_x1 [dbu [expr {$keepout_x1 + $macro_halo}]]
set cut_y0 [dbu [expr {$keepout_y0 - $row_height}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1 || [$box yMin] >= [dbu $keepout_y1] || [$box yMax] <= $cut_y0} {
    continue
  }
  set row_site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set step [$row_site getWidth]
  set row_y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  odb::dbRow_destroy $row
  set left_sites [expr {max(0, ($cut_x0 - $x0) / $step)}]
  set right_x [expr {$x0 + int(ceil(double($cut_x1 - $x0) / $step)) * $step}]
  set right_sites [expr {($x1 - $right_x) / $step}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x0 $row_y $orient HORIZONTAL $left_sites $step
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $right_x $row_y $orient HORIZONTAL $right_sites $step
  }
}

# Narrow strips
# Strips left between a macro and the core edge that are too narrow for useful
# logic are blocked, so that no cell lands where it has no room to route.
dict for {role placement} $placements {
  lassign $placement x y orientation
  set top [expr {$y + [lindex [macro_size [dict get $macros $role]] 1]}]
  if {$core_y1 - $top > 0 && $core_y1 - $top < $strip_min_width} {
    create_blockage -region [list $x $top [expr {$x + $macro_width}] $core_y1]
  }
  if {$y - $core_y0 > 0 && $y - $core_y0 < $strip_min_width} {
    create_blockage -region [list $x $core_y0 [expr {$x + $macro_width}] $y]
  }
}
foreach {x0 x1} [list $core_x0 $west_x [expr {$east_x + $macro_width}] $core_x1] {
  if {$x1 - $x0 > 0 && $x1 - $x0 < $strip_min_width} {
    create_blockage -region [list $x0 $core_y0 $x1 $core_y1]
  }
}

# Pins
# On the 2,048-word ring every signal pin stands where release 1.0 put it, on
# the same layer, so that the die takes each release as a drop-in. The places
# are read from the 1.0 abstract. In 1.0 the pixel pins were set to face the
# ingress band, the drain pins the drain band and the rest the south edge
# between the columns, with the clock in the middle. The derivative keeps each
# pin's edge, layer and order and moves the groups with the new outline: the
# pixel and south groups keep their spacing and are centred on the ingress band
# and between the columns, and the drain pins close up to every other track
# so that all 66 stand level with the narrower drain band.
set reference_pins [dict create]
set pin_name ""
set pin_use ""
set pin_layer ""
set reference_size {}
foreach line [split [read_file $pin_reference] "\n"] {
  if {[regexp {^  SIZE (\S+) BY (\S+) ;} $line -> width height]} {
    set reference_size [list $width $height]
  } elseif {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin_name $name
    set pin_use ""
  } elseif {[regexp {^    USE (\S+) ;} $line -> use]} {
    set pin_use $use
  } elseif {[regexp {^      LAYER (\S+) ;} $line -> layer]} {
    set pin_layer $layer
  } elseif {[regexp {^        RECT +(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] && $pin_use in {SIGNAL CLOCK}} {
    if {[dict exists $reference_pins $pin_name]} {
      error "pin $pin_name has more than one shape in $pin_reference"
    }
    dict set reference_pins $pin_name [list $pin_layer $x0 $y0 $x1 $y1]
  }
}

if {$pin_placement eq "edges"} {
  lassign $reference_size reference_width reference_height
  set edge_pins {west {} east {} south {}}
  dict for {name pin} $reference_pins {
    lassign $pin layer x0 y0 x1 y1
    if {$x0 <= 0.001} {
      dict lappend edge_pins west $name
    } elseif {$x1 >= $reference_width - 0.001} {
      dict lappend edge_pins east $name
    } elseif {$y0 <= 0.001} {
      dict lappend edge_pins south $name
    } else {
      error "pin $name of $pin_reference is on no west, east or south edge"
    }
  }
  proc pin_centre {pin axis} {
    lassign $pin layer x0 y0 x1 y1
    return [expr {$axis eq "x" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
  }
  proc group_middle {pins names axis} {
    set centres [lmap name $names {pin_centre [dict get $pins $name] $axis}]
    return [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2.0}]
  }

  set track_y 0.42
  set track_x 0.48
  set shift [snap [expr {($west_top + $west_bottom) / 2.0 - [group_middle $reference_pins [dict get $edge_pins west] y]}] \
    [expr {2 * $track_y}]]
  foreach name [dict get $edge_pins west] {
    lassign [dict get $reference_pins $name] layer x0 y0 x1 y1
    dict set reference_pins $name [list $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
  }

  set shift [snap [expr {($gap_x0 + $gap_x1) / 2.0 - [group_middle $reference_pins [dict get $edge_pins south] x]}] $track_x]
  foreach name [dict get $edge_pins south] {
    lassign [dict get $reference_pins $name] layer x0 y0 x1 y1
    dict set reference_pins $name [list $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
  }

  set drain_pitch [expr {2 * $track_y}]
  set drain_names [lsort -command [list apply {{pins a b} {
    expr {[pin_centre [dict get $pins $a] y] < [pin_centre [dict get $pins $b] y] ? -1 : 1}
  }} $reference_pins] [dict get $edge_pins east]]
  set drain_span [expr {([llength $drain_names] - 1) * $drain_pitch}]
  if {$drain_span > $east_bottom - $east_top} {
    error [format "%d drain pins need %.2f um, the drain band is %.2f um" [llength $drain_names] $drain_span \
      [expr {$east_bottom - $east_top}]]
  }
  set first [snap [expr {($east_top + $east_bottom - $drain_span) / 2.0}] $track_y]
  set east_shift [expr {$die_width - $reference_width}]
  foreach name $drain_names {
    lassign [dict get $reference_pins $name] layer x0 y0 x1 y1
    set half [expr {($y1 - $y0) / 2.0}]
    dict set reference_pins $name [list $layer [expr {$x0 + $east_shift}] [expr {$first - $half}] \
      [expr {$x1 + $east_shift}] [expr {$first + $half}]]
    set first [expr {$first + $drain_pitch}]
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $reference_pins $name]} {
    error "port $name has no pin in $pin_reference"
  }
  lassign [dict get $reference_pins $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  set placed [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  foreach got $placed want [list $x0 $y0 $x1 $y1] {
    if {abs($got - $want) > 0.001} {
      error "pin $name placed at $placed, not at $x0 $y0 $x1 $y1"
    }
  }
}
if {$pin_placement eq "edges"} {
  puts [format "Pins: %d placed on the release 1.0 abstract's edges and in its order, drain pins at %.2f um" \
    [dict size $reference_pins] $drain_pitch]
} else {
  puts "Pins: [dict size $reference_pins] placed as in the release 1.0 abstract"
}

# Scan flops
# Swapped before the power grid is built, and before the constraints are read,
# since exceptions on the pins of a replaced flop would be dropped. The chains
# are stitched after the first placement, when the flops have places.
swap_scan_flops
read_constraints

# Figures
# Our utilization takes the part of the keep-out that lies in the core out of the core area
set core_area [expr {$core_width * $core_height}]
set keepout_area [expr {$keepout_width * ($keepout_y1 - $keepout_y0)}]
set keepout_core_area [expr {$keepout_width * ($core_y1 - $keepout_y0)}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "Keep-out %.0f um2, %.1f%% of the die" $keepout_area [expr {100.0 * $keepout_area / ($die_width * $die_height)}]]
puts [format "Utilization %.1f%% over the core less the keep-out, %.1f%% over the whole core" \
  [expr {100.0 * $used_area / ($core_area - $keepout_core_area)}] [expr {100.0 * $used_area / $core_area}]]

save_stage 1_floorplan
