# Row power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the margins' grid, rails up to TopMetal1 pairs, under TopMetal2
# stripes that run the row's whole width as its supply pins
define_pdn_grid -name margins -pins TopMetal2
add_pdn_stripe -grid margins -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid margins -layer TopMetal1 -width $top1_width -spacing $top1_spacing -pitch $top1_pitch -offset $top1_offset
add_pdn_stripe -grid margins -layer TopMetal2 -width $top2_width -spacing $top2_spacing -pitch $top2_pitch -offset $top2_offset
add_pdn_connect -grid margins -layers {Metal1 TopMetal1}
add_pdn_connect -grid margins -layers {TopMetal1 TopMetal2}

# Join the blocks' TopMetal1 supply pins from the TopMetal2 stripes
define_pdn_grid -macro -name blocks -cells $block_master -grid_over_boundary
add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}

pdngen
