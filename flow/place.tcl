# Global placement

set from_database 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]

load_stage 2_floorplan.odb $::env(SDC_FILE)

check_constraints

# Keep each memory test collar's flip-flops in the channel that its
# memories' pins face, in a box at the strips' east end, where the channels
# hold the fewest cells, beside the pins of a channel's one memory or midway
# between two. The placer
# otherwise pulls a collar a channel down its command chain, away from its
# pins. A region is closed to other cells, so the box is only as large as
# the flip-flops need at the placement density.
foreach {collar placing} $collar_channels {
  lassign $placing lower_name upper_name side
  set lower [[$block findInst $lower_name] getBBox]
  set upper [[$block findInst $upper_name] getBBox]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $collar.* [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set halo [expr {$macro_halo * $dbu}]
  set height [expr {min($collar_box_height * $dbu, [$upper yMin] - [$lower yMax] - 2 * $halo)}]
  set width [expr {$area / $place_density / $height}]
  set x [expr {[$lower xMax] - $halo - $width / 2}]
  if {$side eq "lower"} {
    set y [expr {[$lower yMax] + $halo + $height / 2}]
  } else {
    set y [expr {([$lower yMax] + [$upper yMin]) / 2}]
  }
  set region [odb::dbRegion_create $block region_$collar]
  odb::dbBox_create $region [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}] \
    [expr {round($x + $width / 2)}] [expr {round($y + $height / 2)}]
  set group [odb::dbGroup_create $region group_$collar]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place: %d flip-flops of %s kept in %.1f x %.1f um at (%.1f, %.1f)" [llength $members] $collar \
    [expr {$width / $dbu}] [expr {$height / $dbu}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Keep the nets that a change in metal reconnects one net each, out of
# every repair
foreach name $::env(KEPT_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "place: no kept net $name in the netlist"
  }
  $net setDoNotTouch 1
}

# Capture registers beside their memories' pins
source [file join [file dirname [info script]] capture_place.tcl]

global_placement -timing_driven -density $place_density
global_connect

# Spare groups, fixed in place before the chains take their flip-flops
set spare_logic_after_stitch 1
source [file join [file dirname [info script]] spares.tcl]

# Stitch the scan chains by location when asked
if {$::env(SCAN_STITCH)} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
  global_placement -incremental -density $place_density
}

# Clock gates split by channel and placed beside their registers, once the
# stitch's incremental placement has settled the registers
source [file join [file dirname [info script]] clock_gates.tcl]

# Logic-only spare groups where the registers now lie
place_logic_spares

# Buffer every port that switches. The output buffers are strong, and hold
# repair may not turn them into delay cells, because the block's timing
# models leave out the wire from each output buffer to its pin, which a weak
# driver would turn into delay.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
  }
}

# Buffer the test controls. They are held by case analysis, which leaves
# their nets out of repairs unless asked, and scan_en reaches every flop.
estimate_parasitics -placement
repair_design -case_ports
report_net $scan_enable_port > $reports/3_place_scan_enable.txt

# Legalize, so that no cell is left inside a macro's keep-out
detailed_placement
check_placement -verbose

# Time the placed design at the slow corner
estimate_parasitics -placement
report_worst_slack -max > $reports/3_place_wns.rpt
report_wns >> $reports/3_place_wns.rpt
report_tns >> $reports/3_place_wns.rpt
report_worst_slack -min >> $reports/3_place_wns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $reports/3_place_paths.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary > $reports/3_place_worst.rpt
report_checks -path_delay max -group_path_count 100 -format end > $reports/3_place_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/3_place_hold.rpt
report_design_area > $reports/3_place_area.rpt
set counts [open $reports/3_place_cells.txt w]
puts $counts "instances [llength [$block getInsts]]"
close $counts
report_wns
report_tns

check_macros
check_constraints
check_supplies

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
