# Row timing reports

# Write slack and cell figures of a stage at every loaded corner
proc report_stage {stage} {
  global reports block dbu
  set summary [open $reports/${stage}_timing.txt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side label} {-max setup -min hold} {
      set worst [worst_slack $side -corner $corner]
      set total [total_negative_slack $side -corner $corner]
      puts $summary [format "%-6s %-5s worst %7.3f ns, total %9.3f ns" $corner $label $worst $total]
    }
  }
  set area 0.0
  set cells 0
  set delay_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[string match sg13g2_dlygate* [$master getName]]} {
      incr delay_cells
    }
  }
  puts $summary [format "cells %d, area %.0f um2, delay cells %d" $cells $area $delay_cells]
  close $summary
  set channel [open $reports/${stage}_timing.txt]
  puts -nonewline [read $channel]
  close $channel

  report_clock_latency > $reports/${stage}_latency.rpt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary > $reports/${stage}_worst.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
}
