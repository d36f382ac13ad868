# Row routing

set from_database 1
set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]

load_row_stage 4_cts.odb 1

# Route globally, and stop on overflow
set_route_layers
global_route \
  -guide_file $results/5_route.guide \
  -congestion_report_file $reports/5_global_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
read_row_constraints $::env(ROW_SDC_FILE)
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
read_row_constraints $::env(ROW_SDC_FILE)
report_stage 5_route 0

check_blocks
check_constraints

write_db $results/5_route.odb
write_def $results/5_route.def
