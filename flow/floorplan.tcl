# Floorplan

source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(NETLIST)
link_design $design_name
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Measure standard cells and macros
set cell_area 0.0
set macro_area 0.0
set widest_macro 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set area [expr {$width * [$master getHeight] / double($dbu)}]
  if {[string match $macro_pattern [$master getName]]} {
    set macro_area [expr {$macro_area + $area}]
    set widest_macro [expr {max($widest_macro, $width)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Find the site
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Read the held abstract, whose die the block keeps
set held_lines {}
if {$held_pins ne ""} {
  set reference [open $held_pins]
  set held_lines [lmap line [split [read $reference] "\n"] {regexp -all -inline {\S+} $line}]
  close $reference
  foreach words $held_lines {
    switch -- [lindex $words 0] {
      size {lassign $words - held_width held_height}
      origin {lassign $words - held_origin_x held_origin_y}
    }
  }
  if {$held_origin_x != 0 || $held_origin_y != 0} {
    error "floorplan: $held_pins has its origin at $held_origin_x $held_origin_y, the block's die starts at 0 0"
  }
}

set margin_x [expr {round($core_margin_x * $dbu)}]
set margin_y [expr {round($core_margin_y * $dbu)}]
if {$held_pins ne ""} {

  # Keep the released die, with the core inside its margins
  set die_dx [expr {round($held_width * $dbu)}]
  set die_dy [expr {round($held_height * $dbu)}]
  set core_dx [expr {$die_dx - 2 * $margin_x}]
  set core_dy [expr {$die_dy - 2 * $margin_y}]
  if {$core_dx % [$site getWidth] || $core_dy % [$site getHeight]} {
    error "floorplan: the core of the die of $held_pins is off the site grid"
  }
  if {$core_dx / double($dbu) < $widest_macro + $macro_halo} {
    error [format "floorplan: the core of the die of %s is %.2f um wide, the widest macro needs %.2f um" \
      $held_pins [expr {$core_dx / double($dbu)}] [expr {$widest_macro + $macro_halo}]]
  }
  set area_source held
  set outline_text "die held from $held_pins"
} else {

  # Take the area frozen with the RTL, or the netlist's own
  if {$outline_area eq ""} {
    set sized_area [expr {$cell_area + $macro_area}]
    set area_source netlist
  } else {
    set sized_area $outline_area
    set area_source frozen
  }

  # Size the die three times as tall as wide, with the core inside its
  # margins at the starting utilization. Snap in database units, so that
  # the outline lands on the site and row grid exactly, and round the core
  # width down, so that the die stays within the area it was sized for.
  set core_area [expr {$sized_area / $core_utilization}]
  set margin_sum [expr {2 * $core_margin_y + 2 * $die_aspect * $core_margin_x}]
  set die_width [expr {($margin_sum + sqrt($margin_sum ** 2 - 4 * $die_aspect * (4 * $core_margin_x * $core_margin_y - $core_area))) / (2 * $die_aspect)}]
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  if {$core_width < $widest_macro + $macro_halo} {
    puts "floorplan: core widened from [format %.1f $core_width] um to hold the widest macro"
    set core_width [expr {$widest_macro + $macro_halo}]
  }
  set core_dx [expr {int(floor($core_width * $dbu / [$site getWidth] + 1e-6)) * [$site getWidth]}]
  set die_dx [expr {$core_dx + 2 * $margin_x}]
  set core_dy [expr {round(($die_aspect * $die_dx - 2 * $margin_y) / [$site getHeight]) * [$site getHeight]}]
  set die_dy [expr {$core_dy + 2 * $margin_y}]
  set outline_text [format "sized for %.0f um2 (%s)" $sized_area $area_source]
}
set core_width [expr {$core_dx / double($dbu)}]
set core_height [expr {$core_dy / double($dbu)}]
set die_width [expr {$die_dx / double($dbu)}]
set die_height [expr {$die_dy / double($dbu)}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, %s, core %.2f x %.2f um, die %.2f x %.2f um, height/width %.5f, utilization %.3f" \
  $cell_area $macro_area $outline_text $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}] $utilization]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [lmap value [list $margin_x $margin_y [expr {$margin_x + $core_dx}] [expr {$margin_y + $core_dy}]] {expr {$value / double($dbu)}}] \
  -site $site_name

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Record the outline
set outline [open $reports/2_floorplan_outline.txt w]
puts $outline [format "standard_cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
if {$held_pins eq ""} {
  puts $outline [format "outline_area_um2 %.1f" $sized_area]
}
puts $outline "outline_area_source $area_source"
puts $outline [format "core_width_um %.2f" $core_width]
puts $outline [format "core_height_um %.2f" $core_height]
puts $outline [format "core_area_um2 %.0f" [expr {$core_width * $core_height}]]
puts $outline [format "die_width_um %.2f" $die_width]
puts $outline [format "die_height_um %.2f" $die_height]
puts $outline [format "die_area_um2 %.0f" [expr {$die_width * $die_height}]]
puts $outline [format "die_aspect %.5f" [expr {$die_height / $die_width}]]
puts $outline [format "utilization %.3f" $utilization]
close $outline

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] checks.tcl]

check_macros
check_constraints
check_supplies

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
