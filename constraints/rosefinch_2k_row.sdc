# Rosefinch-SLD derivative row constraints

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
  set clk_period 7.692
} else {
  set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

# Chip register clocks
# The virtual clocks stand for the edge at the chip's registers, which a chip
# tree also brings to the blocks' registers. Every port budget counts from
# them.
create_clock -name clk_chip -period $clk_period
create_clock -name cfg_clk_chip -period 40.0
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
# A chip's tree balances each block by the clock insertion in its models, so
# the row's clock pins see the clock that much before the chip's edge. Behind
# a built tree the real clocks get a negative source latency that brings the
# mean arrival at the blocks' registers to that edge. With block models it is
# the blocks' mean register latency at this corner, from their views, plus
# the row's tree to the blocks' clock pins. Timed flat, the blocks' registers
# are visible and their mean arrival is measured. Before the tree, or before
# the block's views exist, the clocks keep no latency.
source /opt/signoff/sdc.tcl

# Mean rising arrival of a clock at the four blocks' registers on their
# models: the row's own tree to each block's clock pin, and the block's mean
# register latency at the slew there, between the points of its table.
# With two corners loaded, each in a mode of its own, arrival and slew are
# taken at the scene of the mode that reads these constraints. A pin's slew
# property spans every scene, so the slew then comes from report_slews.
proc block_register_arrival {clock table} {
  set_propagated_clock [get_clocks $clock]
  set scene {}
  if {[info commands sta::scenes] ne "" && [llength [sta::scenes]] > 1} {
    set scene [[sta::cmd_scene] name]
  }
  set arrivals {}
  foreach pin [get_pins u_block*/$clock] {
    if {$scene eq ""} {
      with_output_to_variable text [list report_arrival -digits 6 $pin]
      set slew [expr {([get_property $pin slew_min_rise] + [get_property $pin slew_max_rise]) / 2}]
    } else {
      with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
      with_output_to_variable slews [list report_slews -scenes $scene -digits 6 $pin]
      if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $slews -> least greatest]} {
        error "no slew of $clock at [get_full_name $pin] in scene $scene"
      }
      set slew [expr {($least + $greatest) / 2}]
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    set index 2
    while {$index < [llength $table] - 2 && [lindex $table $index] < $slew} {
      incr index 2
    }
    lassign [lrange $table [expr {$index - 2}] [expr {$index + 1}]] low_slew low high_slew high
    set latency [expr {$low + ($high - $low) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
    lappend arrivals [expr {($early + $late) / 2 + $latency}]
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
set block_name rosefinch_2k
set block_views [file join [file dirname [info script]] .. build $block_name]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
foreach clock {clk cfg_clk} {
  set_clock_latency -source 0 [get_clocks $clock]
}
if {$tree_built && [llength [get_lib_cells -quiet */$block_name]]} {
  if {[file exists [file join $block_views ${block_name}_$latency_corner.lib]]} {
    source [file join $block_views ${block_name}_${latency_corner}_latency.tcl]
    foreach clock {clk cfg_clk} {
      set arrival [block_register_arrival $clock $block_clock_latency($clock)]
      set_clock_latency -source [expr {-$arrival}] [get_clocks $clock]
    }
  }
} elseif {$tree_built} {
  foreach clock {clk cfg_clk} {
    set_clock_latency -source [expr {-[mean_clock_arrival $clock]}] [get_clocks $clock]
  }
}
set clk_outside {-clock clk_chip}
set cfg_outside {-clock cfg_clk_chip}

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
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0.0 [get_ports cfg_rst_n]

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
