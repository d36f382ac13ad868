# Routing

set from_database 1
set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_stage 4_cts.odb $::env(SDC_FILE) 1

# Route globally, and stop on overflow
set_route_layers
global_route \
  -guide_file $results/5_route.guide \
  -congestion_report_file $reports/5_global_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_stage 5_global

# Repair what the routes changed
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_global_repaired

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# Route in detail
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
puts "route: $antennas antenna violations"

check_macros
check_constraints

write_db $results/5_route.odb
write_def $results/5_route.def
