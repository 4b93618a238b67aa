# Frame store layout settings, by stage

# Design and inputs
set design frame_store
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist_file [setting_from_env NETLIST $project_dir/build/synth/frame_store.v]
set sdc_file [setting_from_env SDC_FILE $project_dir/constraints/frame_store.sdc]
# The constraints' layout mode is the functional one with scan_en and
# test_mode left free, so that shift paths are timed too
set sdc_mode layout
set results_dir [setting_from_env RESULTS_DIR $project_dir/build/pnr]
set reports_dir $results_dir/reports
file mkdir $results_dir $reports_dir

set thread_count 4

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters [setting_from_env MACRO_MASTERS {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}]
set macro_lefs [lmap master $macro_masters {string cat $sram_dir/lef/$master.lef}]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set fast_libs [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set dont_use_file [setting_from_env DONT_USE_FILE $project_dir/build/setup/dont_use.txt]
set rc_script $platform_dir/setRC.tcl
set site CoreSite

# Floorplan
set target_utilization 0.53
set aspect_ratio 1.6
set keepout_share 0.15
# Margins are whole sites and rows, so that rows and tracks start on the die grid
set core_margin_x 10.08
set core_margin_y 11.34

# Channels and corridors are sized from the nets they carry: each live pin
# takes one track, and half of the tracks are left for the logic's own wires.
set channel_layers {Metal3 Metal5}
set channel_pitch 0.42
set corridor_layers {Metal2 Metal4}
set corridor_pitch 0.48
set track_share 0.5
set corridor_width 130.0
# Macros beside which the corridors take no cells, where a layout names any
set corridor_clear_beside {}
# A channel's outer end meets the core edge, and Metal5 alone cannot take a net
# north or south over a macro. Each column therefore stands off the side edge by
# an escape, or the nets from a channel's outer end to the band beyond the next
# macro detour some 2 mm around it (1.5 ns of slew on one such net). The escape
# is narrower than the strips that get cells, so it carries wires only.
set side_escape 15.0
set macro_halo 5.0

# Blocked strips narrower than this are left without cells
set strip_min_width 20.0

# Scan
set scan_twins {
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set core_chain_count 8
set scan_no_end_pattern {sync.*stage1|core_reset_capture}

# Spare cells
# Every spare instance name starts with this prefix, which the scan and
# conformance checks read too.
set spare_prefix spare_

# Routing
set signal_layers Metal2-Metal5
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set pin_reference [setting_from_env PIN_REFERENCE $project_dir/tests/reference/frame_store_1.0_abstract.lef]

# Placement and timing
set place_density 0.60
set ocv_derate 0.05
set setup_uncertainty 0.25

# Late read branch and the placement's clock plan, which a layout may set
set late_read_macros {}
set place_setup_margin {}
set writeback_address_in_channel 0
set mean_gate_in_channel 0
set clock_gates_stay 0
set sram_lead_aim 0.6
set sram_lead_floor {}
set sram_read_lead_floor {}

# Settings of one layout: the 2,048-word ring or the 4,096-word derivative
set layout_settings [setting_from_env LAYOUT_SETTINGS $flow_dir/layout_2k.tcl]
source $layout_settings
