# Row port buffers

set from_database 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] cells.tcl]

load_stage 2_floorplan.odb $::env(ROW_SDC_FILE)

proc plain_name {name} {
  return [string map {[ _ ] {}} $name]
}

# Buffer every port but the clocks, which get their tree later, right at
# its pin. The case analysis of the test controls would make the resizer
# skip them, so every buffer is made here.
set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $name in $clock_ports || $net eq "NULL"} {
    continue
  }
  lassign [pin_centre $bterm] x y
  set base [plain_name $name]
  set buffer [new_cell port_buffer_$base $port_buffer $x $y]
  set inner [odb::dbNet_create $block ${base}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    incr inputs
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    incr outputs
  }
}
puts "place: $inputs input and $outputs output buffers"
global_connect

# Legalize beside the pins
detailed_placement
check_placement -verbose
check_blocks

write_db $results/3_place.odb
write_def $results/3_place.def
