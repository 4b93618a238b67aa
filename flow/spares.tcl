# Spare cells for metal-only changes, sourced by the placement stage after global placement

# Areas by query: the ingress band between the west pairs, the coder area
# south of the keep-out, and the drain band between the east pairs
set block [ord::get_db_block]
set macros [find_macros]
set core [$block getCoreArea]
set keepout_box ""
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
    set keepout_box [$obstruction getBBox]
  }
}
if {$keepout_box eq ""} {
  error "no keep-out obstruction on TopMetal2"
}

proc band_between {lower upper} {
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  return [list [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]]
}

set west_x1 [[[dict get $macros SB1] getBBox] xMax]
set east_x0 [[[dict get $macros BURST1] getBBox] xMin]
set spare_areas [list \
  ingress [band_between [dict get $macros SB1] [dict get $macros BG0]] \
  coder [list $west_x1 [$core yMin] $east_x0 [$keepout_box yMin]] \
  drain [band_between [dict get $macros BURST1] [dict get $macros BURST2]]]

# Cluster contents
# Inputs go to tie-low cells of at most 8 loads each, the library's fanout
# limit. The flop is clocked from clk, so that a change can use it without
# touching the clock tree, and is held in reset, so its output is constant.
set spare_cells {
  inv   sg13g2_inv_2     3
  nand2 sg13g2_nand2_2   2
  nor2  sg13g2_nor2_2    2
  mux2  sg13g2_mux2_2    2
  flop  sg13g2_sdfrbpq_2 1
}
set spare_columns 4
set spare_rows 2
set spare_tie_loads 8
set spare_pitch 8.0
set clock_net [[$block findBTerm clk] getNet]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc spare_inst {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create spare $name of $master"
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

set spare_count 0
foreach {area box} $spare_areas {
  lassign $box x0 y0 x1 y1
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      set cluster ${spare_prefix}${area}_[expr {$row * $spare_columns + $column}]
      set center_x [microns [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $spare_columns}]]
      set center_y [microns [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $spare_rows}]]

      set inputs {}
      set slot 0
      foreach {kind master count} $spare_cells {
        for {set index 0} {$index < $count} {incr index} {
          set inst [spare_inst ${cluster}_${kind}_$index $master \
            [expr {$center_x + ($slot % 5 - 2) * $spare_pitch}] [expr {$center_y + ($slot / 5) * $row_height}]]
          incr slot
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
              $iterm connect $clock_net
            } else {
              lappend inputs $iterm
            }
          }
        }
      }

      set tie_index 0
      for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
        set tie [spare_inst ${cluster}_tie_$tie_index sg13g2_tielo \
          [expr {$center_x + ($tie_index - 1) * $spare_pitch}] [expr {$center_y - $row_height}]]
        set net [odb::dbNet_create $block ${cluster}_tie_${tie_index}_net]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
          $iterm connect $net
        }
        incr tie_index
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_count
  }
}
puts "Spare cells: $spare_count in [expr {[llength $spare_areas] / 2 * $spare_columns * $spare_rows}] clusters"
