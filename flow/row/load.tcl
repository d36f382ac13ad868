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

# Load the slow corner alone, or the slow and fast corners side by side,
# with the block's timing model of each corner
if {[info exists both_corners]} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(ROW_BLOCK_SLOW_LIB)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(ROW_BLOCK_FAST_LIB)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(ROW_BLOCK_SLOW_LIB)] {
    read_liberty $lib
  }
}
set_dont_use $dont_use_cells
