# Clock tree and timing repair

set from_database 1
set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_stage 3_place.odb $::env(SDC_FILE)

# Take the BIST clock pins off the clock while the tree is built, so that
# both clock pins of a memory port are one sink
set bist_clock_pins [bist_clock_pins]
foreach {bist clock} $bist_clock_pins {
  $bist disconnect
}

# Build the tree, then its trunk by hand
estimate_parasitics -placement
set leaf_options [expr {$clock_leaf_buffer eq "" ? {} : [list -sink_clustering_buffer $clock_leaf_buffer]}]
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  {*}$leaf_options \
  -max_skew $clock_max_skew \
  -apply_ndr half
report_cts -out_file $reports/4_cts_tree.rpt

# Put each BIST clock pin back beside its port's clock pin
foreach {bist clock} $bist_clock_pins {
  $bist connect [$clock getNet]
}
source [file join [file dirname [info script]] clock_trunk.tcl]

# Read the constraints again, so that the port budgets count from the
# registers' mean clock arrival on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_cts_built

# Repair limits, setup and hold at both corners
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
# Give back the sizing that the repairs left beyond need, keeping the
# setup margin
if {$power_recovery > 0} {
  repair_timing -recover_power $power_recovery -setup_margin $setup_margin -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts

check_macros
check_clock_pairs
check_constraints

write_db $results/4_cts.odb
write_def $results/4_cts.def
