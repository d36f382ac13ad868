# Hand-off timing in a clean timer

set top $::env(HANDOFF_TOP)
set label "$top $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)"

# Read the libraries, the netlist and its parasitics
puts "handoff timing: $label: reading Liberty and [file tail $::env(HANDOFF_NETLIST)]"
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
puts "handoff timing: $label: reading [file tail $::env(HANDOFF_SPEF)]"
read_spef $::env(HANDOFF_SPEF)

# Read the constraints of this mode and corner
puts "handoff timing: $label: reading [file tail $::env(HANDOFF_SDC)]"
read_sdc $::env(HANDOFF_SDC)

# Count drivers whose loads the parasitics leave out. Unused memory outputs
# and dangling buffers drive nothing, so they do not count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  # An output without a net, such as a spare gate's, drives nothing. The
  # timer names that net NULL, and asking for its pins warns.
  if {$net eq "" || $net eq "NULL"} {
    incr unloaded
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
puts "handoff timing: $label: [llength $loaded] loaded drivers without parasitics, $unloaded unloaded"
foreach name [lrange $loaded 0 9] {
  puts "  $name"
}

# List ports without budgets and ends without constraints
check_setup -verbose

# Report the worst slacks
puts "handoff timing: $label: timing"
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
puts [format "handoff timing: %s: setup %.6f ns, hold %.6f ns" $label $setup $hold]
