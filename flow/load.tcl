# Read the kit

source [file join [file dirname [info script]] settings.tcl]

if {![info exists from_database]} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $dont_use_cells
