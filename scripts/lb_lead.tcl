# LB clock lead on extracted parasitics

source [file join [file dirname [info script]] .. flow settings.tcl]

puts "lb lead: reading $::env(LEAD_DATABASE) with $::env(LEAD_SPEF)"
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LEAD_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(LEAD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LEAD_SPEF)

# Take the clock arrivals of the worst read of one bank from its full path.
# The report's clock lines carry the late arrival at the launch and the
# early one at the capture, and the pessimism of their common branch comes
# back as the reconvergence credit.
proc bank_lead {macro capture} {
  set ends [get_pins -of_objects [get_cells $capture] -filter "direction == input && name == D"]
  if {$ends eq ""} {
    puts "lb lead: FAIL, no capture registers match $capture"
    return 0
  }
  with_output_to_variable text [list report_checks -from [get_cells $macro] -to $ends -path_delay max \
    -format full_clock_expanded -digits 4]
  set launch ""
  set capture_arrival ""
  set credit 0.0
  set period ""
  set endpoint ""
  set edges 0
  foreach line [split $text \n] {
    if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
      continue
    }
    if {[regexp {([-0-9.]+)\s+clock clk \(rise edge\)} $line -> edge_time]} {
      incr edges
      set period $edge_time
      continue
    }
    if {$edges == 1 && $launch eq "" && [string match "*$macro/A_CLK *" $line]} {
      set launch [lindex $line end-3]
    }
    if {$edges == 2 && [regexp {([-0-9.]+) \^ (\S+)/CLK } $line -> time pin]} {
      set capture_arrival [expr {$time - $period}]
    }
    if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> credit]} {
      continue
    }
    if {[regexp {([-0-9.]+)\s+slack} $line -> slack]} {
      break
    }
  }
  if {$launch eq "" || $capture_arrival eq "" || ![info exists slack]} {
    puts "lb lead: FAIL, the path from $macro could not be read"
    return 0
  }
  set lead [expr {$capture_arrival - $launch}]
  puts [format "lb lead: %s clock pin %.3f ns (late), worst read into %s, its clock %.3f ns (early), lead %.3f ns, %.3f ns with the common branch's credit of %.3f ns, slack %.3f ns" \
    $macro $launch $endpoint $capture_arrival $lead [expr {$lead + $credit}] $credit $slack]
  return 1
}

set measured 0
foreach {macro capture} $clock_early_banks {
  incr measured [bank_lead $macro $capture]
}
if {$measured != [llength $clock_early_banks] / 2} {
  exit 1
}
