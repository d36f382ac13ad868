# Synthesis of one design

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, standard cells first so that they set the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)

# Keep cells out that the layout adds or that have no place here
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
# Build the named modules apart, each against fixed times at its ports, so
# that a change inside one leaves the rest of the netlist as it was
set apart {}
if {[info exists ::env(SYNTH_APART)] && $::env(SYNTH_APART) ne ""} {
  set apart $::env(SYNTH_APART)
  set_keep_hierarchy -ports {*}$apart
}
read_rtl -top $top {*}$parameters {*}$blackboxes {*}$::env(SYNTH_FILES)
link_design $top

# Constrain in the mode of the flow
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Aim at a share of the period, for what the scan flip-flops and the
# placed wires add later
if {[info exists ::env(SYNTH_AIM)] && $::env(SYNTH_AIM) ne ""} {
  set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
}

# Keep the instantiated clock gates, enabled or not
set gates [get_cells -hierarchical -filter "ref_name == $::env(SYNTH_CLOCK_GATE)"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Keep the named nets whole, as cut points for a later change in metal
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
  set kept [get_nets $::env(SYNTH_KEEP_NETS)]
  puts "synthesis: [llength $kept] nets kept"
  set_dont_touch $kept
}

# Build operators as an earlier run did, where a small change of the source
# is to be proved against that run's netlist
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
if {[info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
  lappend like -borders $::env(SYNTH_BORDERS)
}
synthesize -stages [file join [file dirname $netlist] stages] {*}$like
if {[llength $apart]} {
  # The layout reads one flat module. The modules built apart are written
  # again with their hierarchy, so that a changed one can be swapped in.
  write_netlist -flat -paths $netlist
  write_netlist [file rootname $netlist]_modules.v
  report_borders > $reports/borders.txt
} else {
  write_netlist $netlist
}
report_choices > $reports/choices.txt

# Report
report_results > $reports/results.txt
report_checks -path_count 20 > $reports/checks.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt

# Summarize cells, with and without buffers, and standard-cell area
set all 0
set buffers 0
set registers 0
set macros 0
set macro_area 0.0
set cell_area 0.0
set usage [open $reports/cells.txt]
foreach line [split [read $usage] "\n"] {
  if {[scan $line " %d %f %s" count area cell] != 3} {
    continue
  }
  if {$cell eq "cells"} {
    continue
  }
  incr all $count
  if {[string match $::env(SYNTH_MACROS) $cell]} {
    incr macros $count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match $::env(SYNTH_BUFFERS) $cell]} {
    incr buffers $count
  }
  if {[string match $::env(SYNTH_REGISTERS) $cell]} {
    incr registers $count
  }
}
close $usage
set summary [open $reports/summary.txt w]
puts $summary "top $top"
puts $summary "parameters $::env(SYNTH_PARAMETERS)"
puts $summary "cells [expr {$all - $macros}]"
puts $summary "logic_cells_without_buffers [expr {$all - $macros - $buffers}]"
puts $summary "buffers $buffers"
puts $summary "registers $registers"
puts $summary "macros $macros"
puts $summary "standard_cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
close $summary
