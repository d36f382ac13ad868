# Row floorplan

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_verilog $::env(ROW_NETLIST)
link_design $design_name
read_sdc $::env(ROW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $block_master]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# Size the die from the abutted blocks and the margins. Standard cells
# live in the margins, so the core is the die less an inset that keeps the
# outer rails inside it. The blocks reach the north edge, so the inset
# there is a row taken out after the cut.
set die_width [expr {$margin_west + [llength $block_instances] * $block_width + $margin_east}]
set die_height [expr {$margin_south + $block_height}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] $die_height] \
  -site $site_name
puts [format "floorplan: blocks %.2f x %.2f um, die %.2f x %.2f um" $block_width $block_height $die_width $die_height]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Abut the blocks west to east, all R0
set index 0
foreach name $block_instances {
  set x [expr {$margin_west + $index * $block_width}]
  place_macro -macro_name $name -location [list $x $margin_south] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# Keep rows and their rails off the blocks, whose obstructions reach their
# edges
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] >= $die_top} {
    odb::dbRow_destroy $row
  }
}

# Centre of a block pin's first shape, in the block's own coordinates
proc pin_centre {pin} {
  global master dbu
  set box [lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Put the bus pins level with the blocks' own, west inputs and east outputs
set half_length [expr {[lindex $bus_pin_size 0] / 2}]
set bus_count 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[lindex [split $name {[}] 0] ni $bus_ports} {
    continue
  }
  set y [expr {$margin_south + [lindex [pin_centre $name] 1]}]
  set output [string map {_in _out} $name]
  place_pin -pin_name $name -layer $bus_pin_layer -location [list $half_length $y] -pin_size $bus_pin_size
  place_pin -pin_name $output -layer $bus_pin_layer -location [list [expr {$die_width - $half_length}] $y] -pin_size $bus_pin_size
  incr bus_count 2
}
puts "floorplan: $bus_count bus pins placed level with the blocks"

# Put each clock pin under the middle of the blocks' clock pins, so that
# the tree's two halves match
foreach port $clock_ports {
  set x [expr {$margin_west + ([llength $block_instances] - 1) * $block_width / 2 + [lindex [pin_centre $port] 0]}]
  set x [expr {round($x / $track_pitch_x) * $track_pitch_x}]
  place_pin -pin_name $port -layer $clock_pin_layer -location [list $x 0.36] -pin_size {0.2 0.72}
  puts [format "floorplan: %s pin at x %.2f um" $port $x]
}

# Put every other pin on the south edge
place_pins -hor_layers $side_pin_layer -ver_layers $south_pin_layers \
  -min_distance 1 -min_distance_in_tracks -corner_avoidance 0 \
  -exclude left:* -exclude right:* -exclude top:*

# Record the outline
set outline [open $reports/2_floorplan_outline.txt w]
puts $outline [format "block_width_um %.2f" $block_width]
puts $outline [format "block_height_um %.2f" $block_height]
puts $outline [format "margin_west_um %.2f" $margin_west]
puts $outline [format "margin_east_um %.2f" $margin_east]
puts $outline [format "margin_south_um %.2f" $margin_south]
puts $outline [format "die_width_um %.2f" $die_width]
puts $outline [format "die_height_um %.2f" $die_height]
puts $outline [format "die_area_mm2 %.3f" [expr {$die_width * $die_height / 1e6}]]
close $outline

source [file join [file dirname [info script]] pdn.tcl]

check_blocks
check_supplies

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
