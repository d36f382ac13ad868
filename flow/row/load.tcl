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

# Load the slow corner with the block's slow model, or the slow and fast
# corners side by side. The row's constraints hold the block latency of one
# corner, so each corner then has a mode of its own, whose constraints are
# read with that corner's latency tables.
if {[info exists both_corners]} {
  set row_corners {slow fast}
  set corner_libs(slow) [concat $::env(LIB_FILES) $::env(ROW_BLOCK_SLOW_LIB)]
  set corner_libs(fast) [concat $::env(FAST_LIB_FILES) $::env(ROW_BLOCK_FAST_LIB)]
  foreach corner $row_corners {
    foreach lib $corner_libs($corner) {
      read_liberty $lib
    }
  }
  foreach corner $row_corners {
    set_mode $corner
    define_scene $corner -mode $corner -liberty $corner_libs($corner)
  }
} else {
  set row_corners slow
  foreach lib [concat $::env(LIB_FILES) $::env(ROW_BLOCK_SLOW_LIB)] {
    read_liberty $lib
  }
}
set_dont_use $dont_use_cells

# Read the row's constraints, with the clocks propagated behind a built
# tree. The source latency is measured on the parasitics loaded at that
# moment, so the constraints are read again after every estimate or
# extraction. Read before the wires, the latency missed 0.18 to 0.26 ns of
# the row's tree, and hold repair padded ports that met at sign-off.
proc read_row_constraints {sdc} {
  global row_corners
  if {[llength $row_corners] == 1} {
    read_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    return
  }
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    error "load: SIGNOFF_ROLE would give both corners the latency of its own corner"
  }
  foreach corner $row_corners {
    set ::env(ROW_CORNER) $corner
    read_sdc -mode $corner $sdc
    set_mode $corner
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  unset ::env(ROW_CORNER)
  set_mode [lindex $row_corners 0]
}

# Open a stage's database with the row's constraints in every mode
proc load_row_stage {database {clocked 0}} {
  global results block dbu
  read_db $results/$database
  if {$clocked} {
    set ::clock_tree_built 1
  }
  read_row_constraints $::env(ROW_SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
}
