# Frame store constraints

# Sign-off times the modes func, shift and capture. The flow times the layout mode, which is func
# with the test controls left free.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture layout}} {
  error "frame_store.sdc: unknown mode $mode"
}

# The core clock period of the grade, from the sign-off configuration (a
# variable of each mode) or, in the flow, from the environment; there is no
# default, so that no step can time the wrong grade.
if {[info exists ::CLK_PERIOD]} {
  set core_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
  set core_period $::env(CLK_PERIOD)
} else {
  error "frame_store.sdc: CLK_PERIOD, the core clock period in ns, is not set"
}
if {![string is double -strict $core_period] || $core_period <= 0.0} {
  error "frame_store.sdc: CLK_PERIOD '$core_period' is not a period in ns"
}

# Clocks
if {$mode in {shift capture}} {
  set clk_period 40.0
  set pclk_period 40.0
} else {
  set clk_period $core_period
  set pclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
switch $mode {
  func {
    # Functional mode runs with the scan chains and the reset bypass off.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  shift {
    # Scan shift holds the reset bypass on and every chain shifting.
    set_case_analysis 1 [get_ports {test_mode scan_en}]
  }
  capture {
    # Scan capture holds the reset bypass on, so resets come from the pins.
    set_case_analysis 1 [get_ports test_mode]
    # Scan capture clocks the functional data into the chains.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Drivers and loads
# The driving cells are left out (timing_view set to 1) when the block's own timing views are written.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Electrical limits
set_max_fanout 8 [current_design]
if {$mode eq "layout"} {
  # The flow repairs to a quarter less than the limit, because sign-off reads the slow
  # corner with a tenth more wire capacitance and routed detours run longer than
  # their estimates (two nets into the burst store read 1.17 ns at 1.0 here).
  set_max_transition 0.75 [current_design]
} else {
  set_max_transition 1.0 [current_design]
}

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Pixel ingress, west edge
set_input_delay {*}$core_clock -max 4.2 [get_ports pix_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports pix_*]

# Drain, east edge
set_input_delay {*}$core_clock -max 3.4 [get_ports drn_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports drn_ready]
set_output_delay {*}$core_clock -max 3.4 [get_ports {drn_valid drn_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {drn_valid drn_data[*]}]

# APB, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan ports, chains 0 to 7 on clk and chain 8 on pclk
# Each side gets a quarter of the chain's clock period, which is 10 ns at the 40 ns test clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max [expr {$clk_period / 4}] $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {$clk_period / 4}] $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max [expr {$pclk_period / 4}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max [expr {$pclk_period / 4}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

# Resets and static test inputs
# These are asynchronous to both clocks, so each keeps a bound of one functional core period and no hold check.
set static_bound $core_period

# rst_n is asserted at once at the core reset synchronizer, at the bridge's capture flop
# and, under test_mode, at every core register.
set_max_delay -ignore_clock_latency $static_bound -from [get_ports rst_n]
# rst_n is released through the synchronizer, or by the tester with the clocks stopped,
# so it has no removal check.
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted at once at the APB reset synchronizer and, under test_mode, at every bridge register.
set_max_delay -ignore_clock_latency $static_bound -from [get_ports presetn]
# presetn is released through the synchronizer, or by the tester with the clocks stopped,
# so it has no removal check.
set_false_path -hold -from [get_ports presetn]
if {$mode eq "layout"} {
  # The layout mode leaves scan_en and test_mode free, so that the shift paths get hold repair.
  # Both get an arrival on clk so that every scan enable pin is a timed endpoint.
  set_input_delay {*}$core_clock -max 0.0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]
  set_max_delay -ignore_clock_latency $static_bound -from [get_ports {scan_en test_mode}]
  # scan_en and test_mode change only between test phases, with the clocks stopped,
  # so they have no hold check.
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Clock-domain crossings
# Every crossing ends at the first stage of a two-flop synchronizer, or at a register or clock gate
# that a synchronized handshake qualifies while the other side holds its data. The bridge is the
# only logic on pclk, and only the core registers read what it holds. Each crossing is bounded to
# one core period, so held data settles well before its qualifier.
set crossing_bound $core_period
set core_synchronizers [get_pins -quiet -filter {full_name !~ u_apb_bridge.*} *.stage1*/D]
set apb_synchronizers [get_pins -quiet u_apb_bridge.*.stage1*/D]
set core_held_inputs [get_pins -quiet {u_csr.*/D u_csr.*/GATE}]
set apb_held_inputs [get_pins -quiet {u_apb_bridge.*/D u_apb_bridge.*/GATE}]
set into_core [concat $core_synchronizers $core_held_inputs]
set into_apb [concat $apb_synchronizers $apb_held_inputs]

# Request into the core, and the held address, data and direction that the registers read
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to $into_core
# Request and held access into the core are sampled only behind two synchronizer stages, so no hold check.
set_false_path -hold -from [get_clocks pclk] -to $into_core
# Acknowledge into the bridge, and the held read data that it returns
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $into_apb
# Acknowledge and held read data into the bridge are sampled only behind two synchronizer stages, so no hold check.
set_false_path -hold -from [get_clocks clk] -to $into_apb
