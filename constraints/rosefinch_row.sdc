# Rosefinch-SLD row constraints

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
  create_clock -name clk -period 8.695 [get_ports clk]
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
set register_inputs [get_ports {reg_req[*] reg_we[*] reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack[*] reg_rdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $register_inputs
set_load 0.015 [all_outputs]
set_load 0.025 $register_outputs

# Clock reference of the ports
# Every port budget counts from the mean clock arrival at the blocks'
# registers, as each block's own budgets do. A chip's tree balances a block
# by the clock insertion in its models, so the row's clock pin sees the clock
# that much before the reference edge. Where the blocks are models behind a
# built tree, the clocks get the blocks' mean register latency at this
# corner as a negative source latency, which the port delays leave out.
# Timed flat, the blocks' registers are visible and set the reference
# themselves. Before the tree the clocks are ideal, and before the block's
# views exist its models have no arcs, so the ports then count from the
# clocks' edge.
source /opt/signoff/sdc.tcl

# Mean rising arrival of a clock at the four blocks' clock pins, the row's
# own tree. With two corners loaded, the first one's.
proc block_pin_arrival {clock} {
  set_propagated_clock [get_clocks $clock]
  set scene {}
  if {[info commands sta::scenes] ne "" && [llength [sta::scenes]] > 1} {
    set scene [list -scene [[lindex [sta::scenes] 0] name]]
  }
  set arrivals {}
  foreach pin [get_pins u_block*/$clock] {
    with_output_to_variable text [list report_arrival {*}$scene -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2}]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set latency_corner [dict get {slow slow typical typ fast fast} $::env(SIGNOFF_ROLE)]
} elseif {[info exists ::env(ROW_CORNER)]} {
  set latency_corner $::env(ROW_CORNER)
} else {
  set latency_corner slow
}
set block_views [file join [file dirname [info script]] .. build rosefinch]
if {[llength [get_lib_cells -quiet */rosefinch]] && [info exists ::clock_tree_built] && $::clock_tree_built
    && [file exists [file join $block_views rosefinch_$latency_corner.lib]]} {
  source [file join $block_views rosefinch_${latency_corner}_latency.tcl]
  foreach clock {clk cfg_clk} {
    set_clock_latency -source 0 [get_clocks $clock]
    set row_latency [block_pin_arrival $clock]
    set_clock_latency -source [expr {-$block_clock_latency($clock) - $row_latency}] [get_clocks $clock]
  }
  set clk_outside {-clock clk -source_latency_included}
  set cfg_outside {-clock cfg_clk -source_latency_included}
} else {
  set clk_outside [at_mean_arrival clk]
  set cfg_outside [at_mean_arrival cfg_clk]
}

# Through buses at the row's ends
set bus_inputs [get_ports {pix_in[*] res_in[*]}]
set bus_outputs [get_ports {pix_out[*] res_out[*]}]
set_input_delay {*}$clk_outside -max 3.1 $bus_inputs
set_input_delay {*}$clk_outside -min 0.0 $bus_inputs
set_output_delay {*}$clk_outside -max 3.1 $bus_outputs
set_output_delay {*}$clk_outside -min 0.0 $bus_outputs

# Register ports
set_input_delay {*}$cfg_outside -max 22.0 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 22.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# Scan ports carry the budgets of each block's own scan ports, where the
# last chain of every block (bits 7, 15, 23 and 31) holds its cfg_clk
# registers.
set cfg_scan_bits {7 15 23 31}
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit ni $cfg_scan_bits} {
    lappend clk_scan_inputs "scan_in\[$bit\]"
    lappend clk_scan_outputs "scan_out\[$bit\]"
  }
}
set clk_scan_inputs [get_ports $clk_scan_inputs]
set clk_scan_outputs [get_ports $clk_scan_outputs]
set cfg_scan_inputs [get_ports {scan_in[7] scan_in[15] scan_in[23] scan_in[31]}]
set cfg_scan_outputs [get_ports {scan_out[7] scan_out[15] scan_out[23] scan_out[31]}]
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

# The raw resets are asynchronous and land on each block's synchronizer
# flops, so only their wire delay is bounded. In shift they reach every
# clear pin of the blocks, and get half of the 40 ns cycle as in a block.
if {$mode eq "func"} {
  set reset_bound 5.0
} else {
  set reset_bound 20.0
}
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n cfg_rst_n}]
# No hold relation exists for an asynchronous reset input.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
