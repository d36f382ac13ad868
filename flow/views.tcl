# Block views at one corner

set from_database 1
source [file join [file dirname [info script]] settings.tcl]

# Read this corner alone, because a second corner in the session would
# leak its clock-to-output times into this one's model
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
set corner $::env(VIEW_CORNER)
read_spef $results/6_final_$corner.spef

report_clock_latency > $reports/views_${corner}_latency.rpt
report_checks -path_delay min_max -group_path_count 5 -format summary > $reports/views_${corner}_checks.rpt
write_timing_model -library_name ${design_name}_$corner $results/${design_name}_$corner.lib

# Record the mean clock arrival at the registers, from which the block's
# port budgets count, for the row's constraints. It grows with the slew at
# the clock pin, which the views leave ideal, so it is written as a table
# of slew and latency in ns.
set latency [open $results/${design_name}_${corner}_latency.tcl w]
foreach clock {clk cfg_clk} {
  set table {}
  foreach slew {0.0 0.05 0.1 0.2 0.4} {
    set_input_transition $slew [get_ports $clock]
    lappend table [format "%.2f %.4f" $slew [mean_clock_arrival $clock]]
  }
  set_input_transition 0.0 [get_ports $clock]
  puts $latency "set block_clock_latency($clock) {[join $table]}"
}
close $latency

# Write the abstract once, with the slow corner, for the Makefile to cut
# back around the pins
if {$corner eq "slow"} {
  file mkdir $results/views
  write_abstract_lef -bloat_occupied_layers $results/views/$design_name.lef
}
