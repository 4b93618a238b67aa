# Frame store placement up to legal cells, before the clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]

load_stage 2_pdn
set start [clock seconds]

# Slow corner with on-chip variation, as the constraints give it too
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]

# Clock plan
# Until the trees are built the clocks are ideal, and the burst read of a
# layout with a late read branch would look 1.1 ns short. The plan's
# latencies stand in for the trees, so that the placer and the repair spend
# nothing on that read. The next stage reads the constraints anew without them.
if {[llength $late_read_macros] > 0} {
  dict for {role inst} [find_macros] {
    set_clock_latency [expr {-$planned_sram_lead}] [get_pins [$inst getName]/A_CLK]
  }
  dict for {role registers} [late_read_registers [find_macros]] {
    set_clock_latency $planned_late_read_delay [get_pins -of_objects $registers -filter "name == CLK"]
  }
}

# Channels kept for the read registers
# The channels of the strip buffer and burst pairs hold only the wrappers'
# read registers, which are moved there after global placement. Left open,
# the placer filled channel A with 84 of the packer's write registers, whose
# inputs and outputs both lie in the bands, and their 170 nets crowded the
# channel's mouth past the tracks it has. The channels are blocked while the
# placer runs and opened again for the read registers and the repairs.
set block [ord::get_db_block]
set macros [find_macros]
set channel_blockages {}
foreach {upper lower} {SB1 SB0 BURST1 BURST0 BURST3 BURST2} {
  set upper_box [[dict get $macros $upper] getBBox]
  set lower_box [[dict get $macros $lower] getBBox]
  lappend channel_blockages [create_blockage -region [list [microns [$lower_box xMin]] [microns [$lower_box yMax]] \
    [microns [$lower_box xMax]] [microns [$upper_box yMin]]]]
}

# Scan order
# A quick placement gives every flop a place, the chains are stitched along it,
# and the real placement then starts over with the chains in the netlist.
global_placement -density $place_density
stitch_scan_chains $results_dir/scan_chains.txt
puts "Scan placement and stitching: [expr {[clock seconds] - $start}] s"

# Global placement
global_placement -timing_driven -virtual_cts -density $place_density
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
puts "Global placement done: [expr {[clock seconds] - $start}] s"

# SRAM read registers
# Each wrapper's output register goes beside its A_DOUT pin, and the read flag
# and clock gate beside the middle of the pin edge, in the channel that the
# pins face. Left free, the placer drew part of the south burst pair's
# registers across BURST1 toward the drain FIFO. Their A_DOUT nets then ran
# round the end of the macro (1.3 ns, the worst setup path), and their gated
# clock branch spread along with them, 0.3 ns later than the other registers.
set read_register_offset 8.0
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
dict for {role macro} $macros {
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  set edge_y [microns [expr {$pins_up ? [$box yMax] : [$box yMin]}]]
  set y [expr {$pins_up ? $edge_y + $read_register_offset : $edge_y - $read_register_offset - $row_height}]
  set middle_x [microns [$box xCenter]]
  set wrapper [regsub {[./\\]+u_macro$} [$macro getName] ""]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "${wrapper}." $name] != 0 || $inst eq $macro} {
      continue
    }
    # Names keep the netlist's escaped brackets (read_data\[5\])
    if {[regexp {read_data\\?\[([0-9]+)\\?\]} $name -> bit]} {
      set x [microns [[[$macro findITerm "A_DOUT\[$bit\]"] getBBox] xCenter]]
    } elseif {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
      set x $middle_x
    } else {
      continue
    }
    $inst setLocation [dbu $x] [dbu $y]
    incr moved
  }

  # Synthesis buffers between a pin and its read register go with the
  # register, one row further into the channel, since the register row is full
  set buffer_y [expr {$pins_up ? $y + $row_height : $y - $row_height}]
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set x [microns [[$iterm getBBox] xCenter]]
    set nets [list [$iterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
          continue
        }
        $inst setLocation [dbu $x] [dbu $buffer_y]
        incr moved
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  puts "SRAM $role: $moved read registers, gates and read buffers moved beside the pins"
}

# Background write-back address registers
# Each write-back gate of the background pair clocks its bank's 64 data
# registers, which the placer puts in the pair's channel, and 9 address
# registers, which it put south of BG0. The branch from the channel to those
# then ran round the macro's end. Where the layout asks for it, the address
# registers join their bank's data registers in the channel, and the gate
# stands just inside the channel's mouth. Left south of BG0, the gates were
# drawn to the mouth by the tree stage's repairs after the channel taps were
# made, and on one placement in three the leaf that clocked a gate stayed
# south of BG0, so its branch ran round the macro.
if {$writeback_address_in_channel} {
  foreach bank {0 1} {
    set data_x 0
    set data_y 0
    set data_count 0
    set addresses {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string first "u_bg_update.g_bank\\\[$bank\\\].writeback_data" $name] == 0} {
        lassign [$inst getLocation] x y
        incr data_x $x
        incr data_y $y
        incr data_count
      } elseif {[string first "u_bg_update.g_bank\\\[$bank\\\].writeback_address" $name] == 0} {
        lappend addresses $inst
      }
    }
    if {$data_count != 64 || [llength $addresses] == 0} {
      error "write-back bank $bank: $data_count data registers and [llength $addresses] address registers"
    }
    foreach inst $addresses {
      $inst setLocation [expr {$data_x / $data_count}] [expr {$data_y / $data_count}]
    }
    puts [format "Write-back bank %d: %d address registers moved to its data registers at (%.1f %.1f)" $bank \
      [llength $addresses] [microns [expr {$data_x / $data_count}]] [microns [expr {$data_y / $data_count}]]]
  }
  set lower_box [[dict get $macros BG0] getBBox]
  set upper_box [[dict get $macros BG1] getBBox]
  set gate_x [expr {[microns [$lower_box xMax]] - 20.0}]
  set gate_y [microns [expr {([$lower_box yMax] + [$upper_box yMin]) / 2}]]
  foreach bank {0 1} {
    set gate [$block findInst "u_bg_update.g_bank\\\[$bank\\\].u_writeback_gate.u_cell"]
    if {$gate eq "NULL"} {
      error "write-back bank $bank: no clock gate"
    }
    $gate setLocation [dbu $gate_x] [dbu $gate_y]
  }
  puts [format "Write-back gates moved into the background channel at (%.1f %.1f)" $gate_x $gate_y]
}

# Region-mean gate
# The quadrant accumulators' mean gate clocks 96 mean registers, which the
# placer puts in the background channel beside the compare that reads them,
# while the gate stayed in the ingress band south of BG0. Drawn to the mouth
# in the tree stage, it kept the leaf that clocked it on one placement in
# four, and that branch ran round BG0. Where the layout asks for
# it, the gate stands just inside the channel's mouth from the start, two rows
# below the write-back gates, so that the channel's tap takes its clock pin.
if {$mean_gate_in_channel} {
  set lower_box [[dict get $macros BG0] getBBox]
  set upper_box [[dict get $macros BG1] getBBox]
  set gate [$block findInst "u_quad_accum.u_mean_gate.u_cell"]
  if {$gate eq "NULL"} {
    error "no region-mean clock gate"
  }
  set gate_x [expr {[microns [$lower_box xMax]] - 20.0}]
  set gate_y [expr {[microns [expr {([$lower_box yMax] + [$upper_box yMin]) / 2}]] - 2 * $row_height}]
  $gate setLocation [dbu $gate_x] [dbu $gate_y]
  puts [format "Region-mean gate moved into the background channel at (%.1f %.1f)" $gate_x $gate_y]
}

# Burst write data
# The even and odd write registers each feed one macro of the south pair and
# one of the north pair. They stand in a block at the west end of the drain
# band, beside the corridor, so that their A_DIN nets run down or up the
# corridor and along the channels, as long as they look to the repairs.
# Placed freely they fell on both sides of BURST1: their gated clock branch
# ran round the macro, and so did A_DIN nets, whose slew no repair could
# foresee before they were routed.
set drain_x0 [microns [[[dict get $macros BURST1] getBBox] xMin]]
set drain_y0 [microns [[[dict get $macros BURST1] getBBox] yMax]]
set drain_y1 [microns [[[dict get $macros BURST2] getBBox] yMin]]
set write_pitch 10.0
set write_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_burst_store[./\\]+((even|odd)_data|u_(even|odd)_gate)} [$inst getName]]} {
    lappend write_registers $inst
  }
}
# Where eight columns would fill over half of the drain band's rows, the block
# stands west of the column instead, in the corridor below the keep-out: in a
# band of 17 rows it took 13 columns, and the 128 A_DIN nets then left through
# the band's mouth 13 tracks over its capacity on the global routes.
set band_rows [expr {int(($drain_y1 - $drain_y0) / $row_height)}]
set write_columns 8
set write_rows [expr {([llength $write_registers] + $write_columns - 1) / $write_columns}]
set write_side [expr {$write_rows <= $band_rows / 2 ? 1 : -1}]
set first_y [expr {($drain_y0 + $drain_y1) / 2.0 - $write_rows * $row_height / 2.0}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $write_registers] {
  set x [expr {$drain_x0 + $write_side * $write_pitch * (1 + $index % $write_columns)}]
  set y [expr {$first_y + $row_height * ($index / $write_columns)}]
  $inst setLocation [dbu $x] [dbu $y]
  incr index
}
puts [format "Burst write data: %d registers and gates %s the drain band's west end" [llength $write_registers] \
  [expr {$write_side > 0 ? "at" : "west of"}]]

# Spare cells
source [file join $flow_dir spares.tcl]

# Electrical repair
estimate_parasitics -placement
repair_design
puts "Repair done: [expr {[clock seconds] - $start}] s"

# Legal placement
# A second repair after legalization catches the nets that it stretched, such
# as those that cross a macro from a channel to the band beyond.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair at the grade's period, where the layout asks for it
if {$place_setup_margin ne ""} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $place_setup_margin
  detailed_placement
  puts "Setup repair done: [expr {[clock seconds] - $start}] s"
}
check_placement
connect_supplies
puts "Detailed placement done: [expr {[clock seconds] - $start}] s"

save_stage 3_place
write_verilog $results_dir/3_place.v

# Reports
estimate_parasitics -placement
report_design_area
report_cell_usage > $reports_dir/place_cells.rpt
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew capacitance fanout} \
  > $reports_dir/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 20 > $reports_dir/place_setup_ends.rpt
set gates [get_cells -filter "ref_name =~ *lgcp*"]
if {[llength $gates] > 0} {
  report_checks -path_delay max -to [get_pins -of_objects $gates -filter "name == GATE"] \
    -group_path_count 5 > $reports_dir/place_clock_gates.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt

# Congestion estimate
# Routed after the database is saved, so the stage keeps no guides
global_route -allow_congestion -congestion_report_file $reports_dir/place_congestion.rpt -verbose
puts "Reports done: [expr {[clock seconds] - $start}] s"

# Stage checks
# The stage fails on a cell without supply, a misplaced macro or an endpoint
# that nothing times. Endpoints that only a set_max_delay reaches count as timed.
check_supplies
check_macros
check_setup -verbose -unconstrained_endpoints > $reports_dir/place_unconstrained.rpt
set untimed {}
foreach line [split [read_file $reports_dir/place_unconstrained.rpt] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength $endpoint] == 0 || ![string is double -strict [get_property $endpoint slack_max]]
      || abs([get_property $endpoint slack_max]) > 1e6} {
    lappend untimed $name
  }
}
if {[llength $untimed] > 0} {
  error "[llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
}
