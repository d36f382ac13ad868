# Derivative layout settings

# Floorplan
# Without a held abstract the derivative is sized from its own netlist,
# whose standard cells stay within the plan's 395,000 um2
set outline_area ""

# Pins
# Release 4.0's die and pins, with the bus pins in the derivative's C0
set held_pins tests/compat/rosefinch_2k-4.0.pins

# Memory test collars. C0's collar serves LB0 below and LB1 above.
set collar_channels {
  u_front_end.u_line_buffer.u_lb_collar {u_front_end.u_line_buffer.u_lb.u_macro u_front_end.u_line_buffer.g_second_bank.u_lb1.u_macro both}
  u_lane.u_ref_collar0 {u_lane.u_ref0.u_macro u_lane.u_ref1.u_macro both}
  u_lane.u_ref_collar1 {u_lane.u_ref2.u_macro u_lane.u_ref3.u_macro both}
  u_lane.u_pend_collar {u_lane.u_pend0.u_macro u_lane.u_pend1.u_macro both}
}

# Clock tree. Registers more than 0.2 ns before the latest are padded,
# because the gated capture registers of both LB banks are the latest
# sinks: with the main line's 0.3 ns the skew came out 0.575 ns and the
# port register spread 0.381 ns on the extracted layout, each over its
# margin (r040).
set clock_register_window 0.20
# Each LB bank's clock pin leads its own capture registers.
set clock_early_banks {
  u_front_end.u_line_buffer.u_lb.u_macro u_front_end.u_line_buffer.u_lb.read_data*
  u_front_end.u_line_buffer.g_second_bank.u_lb1.u_macro u_front_end.u_line_buffer.g_second_bank.u_lb1.read_data*
}

# Stage reports
set path_classes_extra {
  lb1_read  {-from {u_front_end.u_line_buffer.g_second_bank.u_lb1.u_macro}}
  lb1_write {-to {u_front_end.u_line_buffer.g_second_bank.u_lb1.u_macro}}
}

# Routing. Sign-off read PEND0's A_ADDR[2] at an antenna ratio of 213 on
# Metal2, over 200, which the router's check does not see.
set antenna_eco_pins {u_lane.u_pend0.u_macro/A_ADDR[2]}
