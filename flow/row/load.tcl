# Read the kit and the block

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. stage.tcl]

if {![info exists from_database]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_lef $::env(ROW_BLOCK_LEF)
}

# Load the slow corner with the block's slow model. The row's constraints
# hold the block latency of one corner, so the row is laid out at the slow
# corner alone, and its fast corner is timed in a session of its own.
foreach lib [concat $::env(LIB_FILES) $::env(ROW_BLOCK_SLOW_LIB)] {
  read_liberty $lib
}
set_dont_use $dont_use_cells

# Read the row's constraints, with the clocks propagated behind a built
# tree. The source latency is measured on the parasitics loaded at that
# moment, so the constraints are read again after every estimate or
# extraction. Read before the wires, the latency missed 0.18 to 0.26 ns of
# the row's tree, and hold repair padded ports that met at sign-off.
proc read_row_constraints {sdc} {
  read_sdc $sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
