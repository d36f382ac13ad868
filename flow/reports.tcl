# Timing reports

# Write slack, clock and area figures of a stage at every loaded corner.
# The row has no registers of its own, so it leaves out the clock lines.
proc report_stage {stage {clock_lines 1}} {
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
  if {$clock_lines} {
    foreach scene [sta::scenes] {
      set corner [$scene name]
      foreach clock {clk cfg_clk} {
        lassign [arrival_spread [all_registers -clock $clock -clock_pins] $corner] earliest latest
        puts $summary [format "%-6s %-7s insertion %.3f to %.3f ns, skew %.3f ns" $corner $clock $earliest $latest [expr {$latest - $earliest}]]
      }
      lassign [arrival_spread [port_registers] $corner] earliest latest
      puts $summary [format "%-6s port registers %.3f to %.3f ns, spread %.3f ns" $corner $earliest $latest [expr {$latest - $earliest}]]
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

  report_clock_skew > $reports/${stage}_skew.rpt
  report_clock_latency > $reports/${stage}_latency.rpt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary > $reports/${stage}_worst.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
  report_design_area > $reports/${stage}_area.rpt
  if {$clock_lines} {
    report_path_classes $stage
  }
}

# Earliest and latest rising clock arrival over some clock pins at a corner,
# each the mean of its early and late arrival
proc arrival_spread {pins corner} {
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\((?:clk|cfg_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    set arrival [expr {($early + $late) / 2}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}

# Clock pins of the through pipes' input and output registers
proc port_registers {} {
  global port_register_pattern
  return [get_pins -of_objects [get_cells $port_register_pattern] -filter "is_register_clock == 1"]
}

# Worst setup path of each class of the compute path at each loaded corner
set path_classes {
  cordic      {-to {u_front_end.u_phase_unit.core_*}}
  back_end    {-to {u_lane.u_lane_back_end.*}}
  finalize    {-to {u_lane.u_finalize.*}}
  lb_read     {-from {u_front_end.u_line_buffer.u_lb.u_macro}}
  lb_write    {-to {u_front_end.u_line_buffer.u_lb.u_macro}}
  two_port    {-from {u_lane.u_ref*.u_macro u_lane.u_pend*.u_macro}}
  two_port_in {-to {u_lane.u_ref*.u_macro u_lane.u_pend*.u_macro}}
  through     {-from {pix_in* res_in*}}
  bus_out     {-to {pix_out* res_out*}}
  register    {-from {reg_*}}
  register_out {-to {reg_*}}
  test_logic  {-to {u_mbist.* u_front_end.u_line_buffer.u_lb_collar.* u_lane.u_ref_collar*.* u_lane.u_pend_collar.*}}
  test_in     {-to {*.u_macro/*_BIST_*}}
}
lappend path_classes {*}$path_classes_extra

proc report_path_classes {stage} {
  global reports path_classes
  set summary [open $reports/${stage}_classes.txt w]
  set paths [open $reports/${stage}_classes.rpt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {class selection} $path_classes {
      set args {}
      foreach {option patterns} $selection {
        # Take pins where a pattern names them, which BIST inputs need
        if {[string first / $patterns] >= 0} {
          lappend args $option [get_pins -quiet $patterns -filter "direction == input && name !~ *_CLK"]
          continue
        }
        set objects [get_cells -quiet $patterns]
        if {[llength $objects] == 0} {
          set objects [get_ports -quiet $patterns]
        } elseif {$option eq "-from"} {
          set objects [get_pins -of_objects $objects -filter "is_register_clock == 1"]
        } else {
          set data {}
          foreach pin [get_pins -of_objects $objects -filter "direction == input"] {
            if {![regexp {/(CLK|RESET_B|SCE|SCD|A_CLK|B_CLK)$|_BIST_} [get_full_name $pin]]} {
              lappend data $pin
            }
          }
          set objects $data
        }
        lappend args $option $objects
      }
      if {[lsearch -exact $args {}] >= 0} {
        puts $summary [format "%-6s %-12s no such cells or ports" $corner $class]
        continue
      }
      set found [find_timing_paths {*}$args -path_delay max -scene $corner -group_path_count 1]
      if {[llength $found] == 0} {
        puts $summary [format "%-6s %-12s no path" $corner $class]
        continue
      }
      set path [lindex $found 0]
      puts $summary [format "%-6s %-12s %7.3f ns  %s -> %s" $corner $class [get_property $path slack] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
      puts $paths "# $corner $class"
      with_output_to_variable text {report_checks {*}$args -path_delay max -scene $corner -format full_clock_expanded -digits 3}
      puts $paths $text
    }
  }
  close $summary
  close $paths
  set channel [open $reports/${stage}_classes.txt]
  puts -nonewline [read $channel]
  close $channel
}
