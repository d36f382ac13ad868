# Row routing

set from_database 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]

load_stage 4_cts.odb $::env(ROW_SDC_FILE) 1

# Keep the router out of the ring that the abstract leaves free around each
# block pin, but for the layer's minimum spacing next to the pin, so that a
# row wire reaches a pin only on its own shape. The ring holds the block's
# own metal of the pin's net, which the abstract does not show, and a row
# wire run beside it left a notch there.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set rings 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "route: [$inst getName] is not placed in orientation N"
  }
  lassign [$inst getOrigin] x y
  set covered {}
  foreach shape [$master getObstructions] {
    dict lappend covered [[$shape getTechLayer] getName] [list $shape 0]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL"} {
          dict lappend covered [$layer getName] [list $shape [$layer getSpacing]]
        }
      }
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
      continue
    }
    set free [odb::newSetFromRect $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    if {![dict exists $covered [$layer getName]]} {
      dict set covered [$layer getName] {}
    }
    foreach entry [dict get $covered [$layer getName]] {
      lassign $entry shape room
      set free [odb::subtractSet $free [odb::newSetFromRect [expr {$x + [$shape xMin] - $room}] \
        [expr {$y + [$shape yMin] - $room}] [expr {$x + [$shape xMax] + $room}] [expr {$y + [$shape yMax] + $room}]]]
    }
    foreach rect [odb::getRectangles $free] {
      odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      incr rings
    }
  }
}
puts "route: $rings blockages in the free rings around the block pins"

# Route globally, and stop on overflow
set_route_layers
global_route \
  -guide_file $results/5_route.guide \
  -congestion_report_file $reports/5_global_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_stage 5_global 0

# Repair what the routes changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
check_placement -verbose

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# Route in detail
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
# Join each pair of abutted bus pins by a wire that lies inside the two
# pins. The pins touch, so the router leaves these nets without a wire,
# and extraction would then leave them without parasitics.
set joined 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] || [$net getWire] ne "NULL"} {
    continue
  }
  lassign $iterms first second
  if {![[[$first getInst] getMaster] isBlock] || ![[[$second getInst] getMaster] isBlock]} {
    continue
  }
  set first_box [pin_box $first]
  set second_box [pin_box $second]
  if {[$first_box xMax] == [$second_box xMin]} {
    set edge [$first_box xMax]
  } elseif {[$second_box xMax] == [$first_box xMin]} {
    set edge [$second_box xMax]
  } else {
    error "route: [$net getName] joins blocks that do not abut"
  }
  set y [expr {([$first_box yMin] + [$first_box yMax]) / 2}]
  set reach [expr {round($abutment_wire_reach * $dbu)}]
  set layer [[lindex [[lindex [[$first getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {$edge - $reach}] $y
  $encoder addPoint [expr {$edge + $reach}] $y
  $encoder end
  incr joined
}
puts "route: $joined abutted pin pairs joined"

set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
puts "route: $antennas antenna violations"

estimate_parasitics -global_routing
report_stage 5_route 0

check_blocks
check_constraints

write_db $results/5_route.odb
write_def $results/5_route.def
