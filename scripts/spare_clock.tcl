# Spare clock arrivals

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
load_stage $::env(SPARE_CLOCK_STAGE) $::env(SDC_FILE) 1
estimate_parasitics -placement

# Read each register clock pin's mean arrival at the slow corner
proc mean_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

puts "spare clock: timing the register clock pins of clk"
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [mean_arrival $pin]
  if {$arrival ne ""} {
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
}
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0 1]
set latest [lindex $arrivals end 1]
puts [format "spare clock: %d pins, %.3f to %.3f ns, skew %.3f ns" [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]

# List the latest pins, and every spare flip-flop by its rank
puts "spare clock: latest ten"
foreach item [lrange $arrivals end-9 end] {
  puts [format "  %.3f ns  %s" [lindex $item 1] [lindex $item 0]]
}
set spare_latest -1e9
set spare_earliest 1e9
set rank 0
foreach item $arrivals {
  incr rank
  if {[string match spare_* [lindex $item 0]]} {
    set spare_latest [expr {max($spare_latest, [lindex $item 1])}]
    set spare_earliest [expr {min($spare_earliest, [lindex $item 1])}]
    puts [format "  spare %.3f ns, %.3f ns below the latest, rank %d of %d  %s" [lindex $item 1] \
      [expr {$latest - [lindex $item 1]}] $rank [llength $arrivals] [lindex $item 0]]
  }
}
puts [format "spare clock: spare flip-flops %.3f to %.3f ns" $spare_earliest $spare_latest]

# Skew without the spare flip-flops
set others [lsearch -all -inline -not -glob $arrivals spare_*]
puts [format "spare clock: without spares %.3f to %.3f ns, skew %.3f ns" [lindex $others 0 1] [lindex $others end 1] \
  [expr {[lindex $others end 1] - [lindex $others 0 1]}]]

# Gate clock pins of the spares
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match $spare_gate_pattern [[$inst getMaster] getName]]} {
    set arrival [mean_arrival [get_pins [$inst getName]/CLK]]
    set box [$inst getBBox]
    puts [format "  gate %-26s x %6.1f y %7.1f  clock pin %s ns" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $arrival]
  }
}
