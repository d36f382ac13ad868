# Row settings

# Design
set design_name $::env(ROW_DESIGN_NAME)
set results $::env(ROW_RESULTS_DIR)
set reports $::env(ROW_REPORTS_DIR)
set block_master $::env(ROW_BLOCK_MASTER)
set block_instances {u_block0 u_block1 u_block2 u_block3}

# Floorplan, with the blocks abutted and margins for the row's own cells.
# The west margin is the wider, because it holds the bus inputs' hold
# delays.
set margin_west 60.48
set margin_east 30.24
set margin_south 34.02
set core_inset_x 0.96
set core_inset_y 3.78
set row_halo_x 0.96
set row_halo_y 3.78
set site_name CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal1-Metal5
set manufacturing_grid 0.005

# Cells left to the tools' own choice
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Pins
set bus_pin_layer Metal3
set bus_pin_size {1.0 0.24}
set bus_ports {pix_in res_in}
set south_pin_layers {Metal2 Metal4}
set side_pin_layer Metal3
set clock_ports {clk cfg_clk}
set clock_pin_layer Metal4

# Power grid, with TopMetal2 stripes as the row's supply pins. The TopMetal1
# pairs at a pitch of 75.6 um land one in each side margin, and one
# TopMetal2 pair lies in the south margin.
set rail_width 0.44
set top1_width 2.2
set top1_spacing 6.0
set top1_pitch 75.6
set top1_offset 45.36
set top2_width 4.0
set top2_spacing 6.0
set top2_pitch 75.6
set top2_offset 8.0

# Port buffers and the clock tree, whose two trees stand in their own rows
# above the south edge
set port_buffer sg13g2_buf_4
set clock_root_buffer sg13g2_buf_16
set clock_branch_buffer sg13g2_buf_16
set clock_row_offset {3.78 11.34}

# Stage reports. The block's report script, which the row's stages read
# too, adds a product's own path classes to its list, and the row has none.
set path_classes_extra {}

# Timing repair
set setup_margin 0.05
set hold_margin 0.1
set hold_buffer_percent 100
set hold_rounds 6

# Routing
set global_route_adjustments {Metal1 0.15 Metal2 0.15 Metal3 0.15 Metal4 0.15 Metal5 0.15}
set clock_layers Metal3-Metal5
set antenna_cell sg13g2_antennanp
set antenna_offset 3.78
set antenna_margin 10
set route_iterations 64
set abutment_wire_reach 0.3

# Fill, without decap cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
