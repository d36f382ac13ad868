# Stand-alone constraints of one mode and corner

set mode $::env(SIGNOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_SDC_OUTPUT)

# Give the constraints the names that a sign-off session sets
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::$name $::env($name)
}

# Load the layout and its parasitics at this corner alone
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEFS)]
if {[info exists ::env(HANDOFF_LEFS)]} {
  lappend lefs {*}$::env(HANDOFF_LEFS)
}
foreach lef $lefs {
  read_lef $lef
}
if {[info exists ::env(HANDOFF_BLOCK_NETLIST)]} {
  # Link the row with every block as real logic, each with its own parasitics
  puts "handoff sdc: $mode $corner: reading the row flat"
  read_verilog $::env(HANDOFF_BLOCK_NETLIST)
  read_verilog $::env(HANDOFF_NETLIST)
  link_design -hier $::env(HANDOFF_TOP)
  set blocks [get_cells -filter "ref_name == $::env(DESIGN_NAME)" *]
  if {![llength $blocks]} {
    puts "handoff sdc: $mode $corner: FAIL, no block in the row"
    exit 1
  }
  foreach block $blocks {
    read_spef -path [get_full_name $block] $::env(HANDOFF_BLOCK_SPEF)
  }
} else {
  # Read the layout from its DEF, as the sign-off run's timer does, so that
  # the same timer resolves each budget's reference register: the register
  # nearest the mean arrival can be a near tie, which another timer's
  # rounding decides otherwise
  puts "handoff sdc: $mode $corner: reading [file tail $::env(HANDOFF_DEF)]"
  read_def $::env(HANDOFF_DEF)
}
read_spef $::env(HANDOFF_SPEF)

# Read the committed constraints behind the built tree, so that every port
# budget counts from this corner's clock arrival
puts "handoff sdc: $mode $corner: reading $::env(HANDOFF_SDC)"
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write them as plain SDC
file mkdir [file dirname $output]
write_sdc -digits 6 $output
puts "handoff sdc: $mode $corner: wrote $output"

# Refuse anything that reaches outside the file
set channel [open $output]
set text [regsub -all -line {^\s*#.*$} [read $channel] {}]
close $channel
set outside {}
foreach pattern {{(?:^|[\s\[;])(?:source|read_sdc|proc|at_mean_arrival|mean_clock_arrival)\M} {::env\M} {clock_arrival::}} {
  foreach match [regexp -all -inline -line $pattern $text] {
    lappend outside [string trim $match]
  }
}
if {[llength $outside]} {
  puts "handoff sdc: $mode $corner: FAIL, $output still holds: $outside"
  exit 1
}

# Name the reference pins that the budgets resolved to
set references {}
foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict incr references $pin
}
dict for {pin count} $references {
  puts "handoff sdc: $mode $corner: $count delays count from $pin"
}
if {![dict size $references]} {
  puts "handoff sdc: $mode $corner: no delay has a reference pin"
}

# Time the layout too, with the parasitics read again behind the loads. The
# flat row is left to its own script, which adds the blocks' crossing bounds.
if {![info exists ::env(HANDOFF_BLOCK_NETLIST)]} {
  read_spef $::env(HANDOFF_SPEF)
  puts [format "handoff sdc: %s %s: setup %.6f ns, hold %.6f ns in the layout session" \
    $mode $corner [worst_slack -max] [worst_slack -min]]
}
