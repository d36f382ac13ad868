# Rosefinch-SLD block constraints

# Mode, func unless the session names another
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
  create_clock -name clk -period 7.692 [get_ports clk]
} else {
  create_clock -name clk -period 40.0 [get_ports clk]
}
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls are static in each mode, low in func and high in shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $register_inputs
set_load 0.015 [all_outputs]
set_load 0.025 $register_outputs

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Through buses
set bus_inputs [get_ports {pix_in[*] res_in[*]}]
set bus_outputs [get_ports {pix_out[*] res_out[*]}]
set_input_delay {*}$clk_outside -max 3.1 $bus_inputs
set_input_delay {*}$clk_outside -min 0.0 $bus_inputs
set_output_delay {*}$clk_outside -max 3.1 $bus_outputs
set_output_delay {*}$clk_outside -min 0.0 $bus_outputs

# Register port
set_input_delay {*}$cfg_outside -max 22.0 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 22.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# Scan ports are timed against the clock of their chain, where chains 0 to
# 6 hold the clk registers and chain 7 the cfg_clk ones. The tester drives
# them through the chip's pads, which takes a quarter of the 40 ns shift
# period. In func they keep the bus budget.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set cfg_scan_inputs [get_ports {scan_in[7]}]
set cfg_scan_outputs [get_ports {scan_out[7]}]
if {$mode eq "func"} {
  set scan_budget 3.1
} else {
  set scan_budget 10.0
}
set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$cfg_outside -max $scan_budget $cfg_scan_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_scan_inputs
set_output_delay {*}$cfg_outside -max $scan_budget $cfg_scan_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_scan_outputs

# Reset inputs
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]

# The raw resets are asynchronous and land on synchronizer flops, or on
# the clear pins directly in scan_mode, so only their wire delay is bounded.
# In shift they cross the whole die to every clear pin, and the tester
# holds them for whole 40 ns cycles, so they get half a cycle there.
if {$mode eq "func"} {
  set reset_bound 5.0
} else {
  set reset_bound 20.0
}
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n cfg_rst_n}]
# No hold relation exists for an asynchronous reset input.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Request and acknowledge levels cross through two-flop synchronizers, and
# address and data are held by the handshake while they cross. Each
# crossing is bounded to one clk period, which is less than the two
# synchronizer cycles that separate launch and use.
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks have no phase relation, so a hold check between them is void.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
