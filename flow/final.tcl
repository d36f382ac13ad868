# Fill and final timing

set from_database 1
set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_stage 5_eco.odb $::env(SDC_FILE) 1

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

check_macros
check_clock_pairs
check_supplies

# Write the layout before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

# Time the layout on the router's extraction, each corner on its own
# parasitics
extract_corners 6_final_router
report_stage 6_final
