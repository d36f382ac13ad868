# Layout settings

# Design
set design_name $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Floorplan
set core_utilization 0.53
set die_aspect 3.0
# Standard cell and macro area that sizes the outline where no released
# abstract holds the die (see Pins), or empty for the synthesized netlist's
# own. Release 3.0 was sized for its plan: release 2.0's cells (356,298
# um2), 25,000 um2 of memory test logic and the SRAMs (727,702 um2).
set outline_area 1109000
set core_margin_x 10.08
set core_margin_y 11.34
set site_name CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal1-Metal5
set manufacturing_grid 0.005

# Cells left to the tools' own choice
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Macros and bands
set macro_pattern RM_IHPSG13_*
set macro_halo 10.0
set pair_gap 7.56
# Spine that the signals passing LB need, 200 at half use of Metal2 and Metal4
set spine_width_min 96.0
set channel_height_min 40.0
set port_band_height 30.24
# Units of each lane channel, first match counts, anything else is in C0
set channel_units {
  c1 {u_lane.u_window_former0* u_lane.*slice0* u_lane.*candidate* u_lane.u_ref0.* u_lane.u_ref1.* u_lane.u_ref_collar0*}
  c2 {u_lane.u_window_former1* u_lane.*slice1* u_lane.u_ref2.* u_lane.u_ref3.* u_lane.u_ref_collar1*}
  c3 {u_lane.u_pend_collar* u_lane.*}
}

# Memory test collars, the memories below and above each one's channel,
# and which side of the channel faces the collar's own memories' pins, with
# the height of the box that holds a collar's flip-flops
set collar_channels {
  u_front_end.u_line_buffer.u_lb_collar {u_front_end.u_line_buffer.u_lb.u_macro u_lane.u_ref0.u_macro lower}
  u_lane.u_ref_collar0 {u_lane.u_ref0.u_macro u_lane.u_ref1.u_macro both}
  u_lane.u_ref_collar1 {u_lane.u_ref2.u_macro u_lane.u_ref3.u_macro both}
  u_lane.u_pend_collar {u_lane.u_pend0.u_macro u_lane.u_pend1.u_macro both}
}
set collar_box_height 60.0

# Pins
set bus_pin_layer Metal3
set bus_pin_pitch 0.84
set bus_pin_size {1.0 0.24}
set south_pin_layers {Metal2 Metal4}
set side_pin_layer Metal3
# Released abstract whose die and signal pins the block holds, or empty to
# size the die and place the pins anew. Release 4.0's abstract is release
# 3.0's.
set held_pins tests/compat/rosefinch-3.0.pins

# Scan flip-flops, by plain cell and twin
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_port scan_en

# Scan chains, by clock, and the register names that may not end one
set chain_clocks {clk {0 1 2 3 4 5 6} cfg_clk {7}}
set scan_input_port scan_in
set scan_output_port scan_out
set chain_band_pitch 30.24
set synchronizer_first_stage *stage1*

# Power grid
set rail_width 0.44
set metal5_width 2.2
set metal5_offset 5.0
set top_width 2.2
set top_pitch 75.6
set top_offset 13.6
# One VDD stripe over the spine west of LB, whose rows reach no VDD stripe
# of the pitch. The grid's channel repair put one there in release 2.0, but
# moves it when LB follows a wider core east, and the stripe is a supply pin.
set top_spine_offset 7.02
set sram_metal5_pitch 15.12

# Global placement
set place_density 0.60
set output_buffer sg13g2_buf_4

# Capture registers and clock gates
# How far a capture register may sit along its row from under its memory
# pin before it takes the next row out, and how many rows it may take
set capture_slide 2.0
set capture_row_limit 4
set clock_gate_pattern sg13g2_slgcp_*

# Spare groups, about 1% of the routed block's 27,000 cells at 17 cells a
# group, shared out by register count (see flow/spares.tcl)
set spare_groups 17
set spare_cells {
  sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1
  sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_xor2_1 1
  sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_inv_1 2 sg13g2_buf_1 1
}
set spare_flop_pattern sg13g2_sdf*
set spare_gate_pattern sg13g2_slgcp_*
set spare_tie_cell sg13g2_tielo
set spare_tie_pin L_LO
# The Liberty's fanout limit
set spare_tie_fanout 8
set spare_group_rows 4
# A register of the compute path, whose clear the spare flip-flops share
set spare_clear_register u_front_end.u_pixel_issue.buffer_full*
# Logic-only groups, without a clock pin, placed between the full groups
# until every register has a group of either kind within the reach in its
# own band. Their seven gates have 16 inputs, so they take two tie cells.
set spare_logic_cells {
  sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_inv_1 1
}
set spare_logic_rows 2
set spare_reach 100.0

# Clock tree: the tree builder's lower levels below a trunk up the west
# spine, a ladder of pads and hubs for each channel, and a tap at the
# centre of each cluster of branches (see flow/clock_trunk.tcl)
set clock_port clk
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_16 sg13g2_buf_8}
set clock_buffer_pattern sg13g2_buf_*
set clock_cluster_size 8
# Cell of the tree builder's leaf buffers, which drive the registers and
# clock gates, each held to eight clock pins by the Liberty's fanout limit
# (empty: the builder's own pick from the list above). sg13g2_buf_2 drew
# the least power of the three leaf cells tried on each product's layout,
# and gave the main line its best setup and fewest delay cells.
set clock_leaf_buffer sg13g2_buf_2
set clock_max_skew 0.4
set clock_trunk_offset 12.0
set clock_trunk_spacing 300.0
set clock_trunk_width {Metal3:Metal5 *2}
set clock_trunk_spacing_rule {Metal3:Metal5 *2}
# The trunk and its taps replace the tree builder's buffers above this
# level (leaf buffers are level 1), and each hub drives this many taps
set clock_cut_height 2
set clock_hub_taps 4
set clock_tap_buffer sg13g2_buf_8
set clock_pad_buffer sg13g2_buf_4
set clock_pad_delay 0.12
set clock_fine_pad_buffer sg13g2_buf_8
set clock_fine_pad_delay 0.09
set clock_pad_rounds 8
# Registers may arrive up to this much before the latest register on the
# placement's estimate: the 0.6 ns skew target, less its 0.1 ns margin and
# what routing has added to the spread, which was up to 0.2 ns (a window of
# 0.35 ns came out at 0.549 ns routed, r024)
set clock_register_window 0.30
# SRAM clock pins may arrive up to this much before the latest register on
# the placement's estimate. Routed and extracted, the SRAM pins came about
# 0.2 ns earlier against the registers, which leaves about 0.2 ns of the
# 0.6 ns skew target.
set clock_sram_window 0.2
# LB's clock pin is aimed as early as the skew window allows, no more than
# this below the latest register (the 0.6 ns skew target less its 0.1 ns
# margin and about 0.08 ns for routing), and up to its read data
# registers' window ahead of them. Those registers are delayed to within
# their window of the latest register.
set clock_early_banks {
  u_front_end.u_line_buffer.u_lb.u_macro u_front_end.u_line_buffer.u_lb.read_data*
}
set clock_early_pin A_CLK
set clock_early_lead 0.40
set clock_early_window 0.42
set clock_capture_window 0.10
# Pads tried ahead of LB and its capture registers' leaves
set clock_trial_pads {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set port_register_pattern {u_pix_pipe.west_data* u_res_pipe.west_data* u_pix_pipe.bus_out* u_res_pipe.bus_out*}

# Clock ECO after routing
# Each SRAM clock pin has its own leaf buffer. One that arrives within the
# margin of the skew limit below the latest register gets a smaller buffer,
# which delays that pin alone by about 25 ps at the slow corner. The margin
# is the 0.1 ns that the specification keeps, and 0.05 ns for the
# difference between the router's extraction and sign-off's, which read
# this skew 0.406 and 0.391 ns on one layout.
set clock_skew_limit 0.6
set clock_skew_margin 0.15
set clock_eco_buffer sg13g2_buf_4
# Hold margin of the repair on the routed block's extraction, for the
# difference between the router's extraction and sign-off's
set eco_hold_margin 0.05
# Setup margin of the repair on the routed block's extraction, which read
# setup about 0.1 ns worse than sign-off's on one layout
set eco_setup_margin 0.2

# Path classes of the stage reports beyond those of the main line
set path_classes_extra {}

# Timing repair
# Slew and capacitance are repaired with a margin, because sign-off's
# extraction read 306 fF on a net that the router's estimate kept under the
# 300 fF limit
set electrical_margin 10
# Setup is repaired to half a nanosecond, because the phase unit's CORDIC
# paths moved by that much between placements of the same netlist
set setup_margin 0.5
set hold_margin 0.1
# Share of the paths with spare setup slack whose cells may be downsized
# after the tree, within the setup margin
set power_recovery 100

# Routing, with the capacity that global routing leaves on each layer
set global_route_adjustments {Metal1 0.3 Metal2 0.3 Metal3 0.3 Metal4 0.2 Metal5 0.3}
set clock_layers Metal3-Metal5
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# SRAM input pins that take an antenna diode in the clock ECO stage
set antenna_eco_pins {}
set route_iterations 64

# Fill, without decap cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# A derivative's own settings, read last
set product_settings [file join [file dirname [info script]] settings_$design_name.tcl]
if {[file exists $product_settings]} {
  source $product_settings
}
