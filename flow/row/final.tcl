# Row fill and final timing

set from_database 1
set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]

load_row_stage 5_route.odb 1

# Fill the margins' rows
filler_placement $fill_cells
global_connect
check_placement -verbose

check_blocks
check_supplies

# Write the layout before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

# Time the layout on the router's extraction and the block models
extract_corners 6_final_router
read_row_constraints $::env(ROW_SDC_FILE)
report_stage 6_final 0
