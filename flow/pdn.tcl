# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid, with TopMetal1 stripes as the block's supply pins
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_spine_offset -nets VDD -number_of_straps 1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the memories' Metal4 supply pins with Metal5 stripes. These stay
# over the memories, because a horizontal Metal5 layer right above the
# horizontal rails leaves the rails' channel repair without a layer to use.
set macro_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $macro_pattern $master] && $master ni $macro_masters} {
    lappend macro_masters $master
  }
}
define_pdn_grid -macro -name memories -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $metal5_width -pitch $sram_metal5_pitch -offset $metal5_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
