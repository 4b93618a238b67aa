# Frame store hand-off views from the signed database

source [file join [file dirname [info script]] setup.tcl]

read_fast_libraries
set view [setting_from_env VIEW ""]
set view_stage [setting_from_env VIEW_STAGE 7_eco]
set views_dir [setting_from_env VIEWS_DIR $project_dir/build/views]
set ::clock_tree_built 1
file mkdir $views_dir

# Each view is written in a session of its own, which loads the signed
# database alone. A corner's timing view knows only that corner, since several
# loaded corners mix their delays in the model, and it is written from
# constraints without driving cells, so that the integrator's own drivers count
# once. The functional mode is the one the die runs in.
switch $view {
  abstract {
    read_db $results_dir/$view_stage.odb
    set block [ord::get_db_block]

    # Layers
    set routing_layers {}
    set cut_layers {}
    set abstract_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
        lappend abstract_layers [$layer getName]
      } elseif {[$layer getType] eq "CUT" && [[$layer getLowerLayer] getType] eq "ROUTING"} {
        lappend cut_layers [$layer getName]
        lappend abstract_layers [$layer getName]
      }
    }

    # TSV keep-out
    # It is the hard placement blockage that the floorplan also obstructs on
    # every routing layer.
    set obstructed {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      dict lappend obstructed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
    }
    set keepouts {}
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![$blockage isSoft] && [dict exists $obstructed $corners]
          && [lsort -unique [dict get $obstructed $corners]] eq [lsort $routing_layers]} {
        lappend keepouts $corners
      }
    }
    if {[llength $keepouts] != 1} {
      error "[llength $keepouts] placement blockages are obstructed on every routing layer, the keep-out should be one"
    }
    set keepout [format "%.3f %.3f %.3f %.3f" {*}[lmap value [lindex $keepouts 0] {microns $value}]]
    puts "Keep-out $keepout"

    # Supply pins
    # The die grid lands on the supply straps, so their layer stays open
    # outside the keep-out. That is safe only while every shape of the block
    # on that layer lies inside one of its supply pins.
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set exposed 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || ![dict exists $pin_boxes [[$sbox getTechLayer] getName]]} {
            continue
          }
          set inside 0
          foreach pin_box [dict get $pin_boxes [[$sbox getTechLayer] getName]] {
            lassign $pin_box x0 y0 x1 y1
            if {[$sbox xMin] >= $x0 && [$sbox yMin] >= $y0 && [$sbox xMax] <= $x1 && [$sbox yMax] <= $y1} {
              set inside 1
              break
            }
          }
          if {!$inside} {
            incr exposed
          }
        }
      }
    }
    if {$exposed > 0} {
      error "$exposed grid shapes on [dict keys $pin_boxes] lie outside the supply pins"
    }
    puts "Supply pins on [dict keys $pin_boxes]: [llength [concat {*}[dict values $pin_boxes]]] straps"

    # Abstract
    # The router closes every layer that the block uses over the whole die,
    # the supply pins' layer too. That layer is opened again and closed over
    # the keep-out alone, and each layer that the router left open gets the
    # keep-out. Cut layers are closed over the keep-out, which must stay empty
    # on every layer. Elsewhere the metal below each of them is closed
    # already, so the die can place no via there anyway.
    set written $views_dir/$design.lef.written
    write_abstract_lef -bloat_occupied_layers $written
    set text [read_file $written]
    file delete $written
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
      error "the abstract has no obstructions"
    }
    set rectangles {}
    set layer ""
    foreach line [split [string range $text {*}$span] "\n"] {
      regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
      if {[regexp {^\s*RECT\s+(.*\S)\s*;} $line -> corners]} {
        dict lappend rectangles $layer [join $corners]
      }
    }
    set obstructions "\n  OBS\n"
    foreach layer $abstract_layers {
      if {[dict exists $pin_boxes $layer] || $layer in $cut_layers || ![dict exists $rectangles $layer]} {
        set boxes [list $keepout]
      } else {
        set boxes [dict get $rectangles $layer]
      }
      append obstructions "    LAYER $layer ;\n"
      foreach box $boxes {
        append obstructions "     RECT  $box ;\n"
      }
    }
    append obstructions "  END\n"
    set channel [open $views_dir/$design.lef w]
    puts -nonewline $channel [string replace $text {*}$span $obstructions]
    close $channel
  }
  scan {
    read_db $results_dir/$view_stage.odb
    set block [ord::get_db_block]
    set order_file $results_dir/scan_chains.txt

    # Scan data source of a pin, through the buffers and inverter pairs that
    # hold and slew repair put on the chain: a port name or an instance.
    proc scan_source {net} {
      set inverted 0
      for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            return [list [$bterm getName] $inverted]
          }
        }
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq ""} {
          return [list "" $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
          return [list [$inst getName] $inverted]
        }
        if {$kind eq "inv"} {
          set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
      }
      return [list "" $inverted]
    }

    # Chains
    # The order comes from the stitching, and every link of it is traced in
    # the signed database, scan-in port to scan-out port.
    set lines [list \
      "# Generated by flow/views.tcl from the stitching order, traced on the signed database $view_stage" \
      "# Each chain line gives the chain, its clock, scan-in and scan-out ports and its length. The flops" \
      "# follow from scan-in to scan-out, named as in frame_store.v without the Verilog escape." ]

    # A spare flop taken into use by a metal-only change is a functional flop
    # that no chain reaches, and the view says so.
    set unscanned {}
    foreach inst [$block getInsts] {
      set output [$inst findITerm Q]
      if {[string match ${spare_prefix}* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend unscanned [$inst getName]
      }
    }
    if {[llength $unscanned] > 0} {
      lappend lines \
        "# Functional flops on no chain, so not tested by scan: [join $unscanned {, }]. Each is a spare flop taken" \
        "# into use by a metal-only change, which could not cut a chain's wiring to stitch it in. Its scan enable" \
        "# is on scan_en and its scan input is tied low, so it holds 0 after every shift."
    }
    set faults {}
    set chains 0
    set flops 0
    set previous ""
    foreach line [split [string trim [read_file $order_file]] "\n"] {
      if {[string match "#*" $line]} {
        continue
      }
      if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$} $line -> chain clock scan_in scan_out length]} {
        if {$previous ne ""} {
          lappend chain_ends $previous $end_port
        }
        set previous $scan_in
        set end_port $scan_out
        lappend lines $line
        incr chains
        continue
      }
      set name [string trim $line]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "$name is not in the database"
        continue
      }
      set scan_data [$inst findITerm SCD]
      if {$scan_data eq "NULL"} {
        lappend faults "$name has no scan data pin"
        continue
      }
      lassign [scan_source [$scan_data getNet]] source inverted
      if {$source ne $previous || $inverted} {
        lappend faults "$name takes its scan data from '$source', not from '$previous'"
      }
      set previous $name
      lappend lines "  [string map {\\ {}} $name]"
      incr flops
    }
    lappend chain_ends $previous $end_port
    foreach {last port} $chain_ends {
      lassign [scan_source [[$block findBTerm $port] getNet]] source inverted
      if {$source ne $last || $inverted} {
        lappend faults "$port is driven from '$source', not from '$last'"
      }
    }
    if {[llength $faults] > 0} {
      error "[llength $faults] faults in the scan order, such as [lrange $faults 0 2]"
    }
    set channel [open $views_dir/${design}_scan.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts "Scan order: $chains chains, $flops flops, every link traced"
  }
  slow -
  fast {
    define_scene $view -liberty [set ${view}_libs]
    read_db $results_dir/$view_stage.odb
    set ::timing_view 1
    set sdc_mode func
    read_constraints
    read_spef $views_dir/${design}_$view.spef
    write_timing_model -scene $view -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
    report_checks -path_delay min_max -scenes $view -group_path_count 1
  }
  func -
  shift -
  capture {
    # The port budgets count from the mean register clock arrival, so both
    # corners and their parasitics are loaded before the constraints, and the
    # reference register is the one nearest that mean at both.
    define_scene slow -liberty $slow_libs
    define_scene fast -liberty $fast_libs
    read_db $results_dir/$view_stage.odb
    read_spef -corner slow $views_dir/${design}_slow.spef
    read_spef -corner fast $views_dir/${design}_fast.spef
    set sdc_mode $view
    read_constraints
    set written $views_dir/${design}_$view.sdc.written
    write_sdc $written

    # The driving cells lose their library name, which is the slow one, so
    # that each corner's session takes the buffer from its own library.
    set text [regsub -all -line {^(set_driving_cell) -library \S+} [read_file $written] {\1}]
    set channel [open $views_dir/${design}_$view.sdc w]
    puts $channel "# Generated by flow/views.tcl from constraints/frame_store.sdc, mode $view, on the signed database $view_stage"
    puts -nonewline $channel $text
    close $channel
    file delete $written
  }
  default {
    error "unknown view '$view'"
  }
}
