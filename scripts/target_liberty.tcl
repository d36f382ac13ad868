# Block timing at the points of its Liberty model

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TARGET_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TARGET_SPEF)
source $::env(TARGET_REQUEST)
puts "liberty: timing [llength $target_inputs] input and [llength $target_outputs] output arcs at $::env(VIEW_CORNER)"

# Time every port from the ideal clock edge, with no uncertainty and with
# no exception on the port, as the model does
set_clock_uncertainty 0 [all_clocks]
set clocks_of {}
foreach entry $target_inputs {
  lassign $entry pin clock
  dict lappend clocks_of $pin $clock
}
dict for {pin clocks} $clocks_of {
  unset_path_exceptions -from [get_ports $pin]
  set_input_delay 0 -clock [lindex $clocks 0] [get_ports $pin]
}
foreach entry $target_outputs {
  lassign $entry pin clock
  unset_path_exceptions -to [get_ports $pin]
  set_output_delay 0 -clock $clock [get_ports $pin]
}
set clock_ports [get_ports [lsort -unique [lmap entry [concat $target_inputs $target_outputs] {lindex $entry 1}]]]
set data_ports [get_ports [dict keys $clocks_of]]

# Return the worst path end of a search among those that one clock captures
proc worst {clock side args} {
  set found {}
  foreach end [find_timing_paths {*}$args -to [get_clocks $clock] -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    if {$found eq "" || [get_property $end slack] < [get_property $found slack]} {
      set found $end
    }
  }
  return $found
}

# Return the worst path end to an output that one clock launches
proc worst_output {clock side edge port} {
  set found {}
  foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    if {$found eq "" || [get_property $end slack] < [get_property $found slack]} {
      set found $end
    }
  }
  return $found
}

# Set the slews and loads of one point of the tables
proc use_point {point} {
  global target_points clock_ports data_ports
  lassign [lindex $target_points $point] clock_slew data_slew load
  puts "liberty: point $point, clock slew $clock_slew ns, data slew $data_slew ns, load $load pF"
  set_input_transition $clock_slew $clock_ports
  set_input_transition $data_slew $data_ports
  set_load $load [all_outputs]
}

set measured [open $::env(TARGET_MEASURED) w]

# Setup and hold of each input, from the slack of its worst path
for {set point 0} {$point < [llength $target_points]} {incr point} {
  use_point $point
  foreach entry $target_inputs {
    lassign $entry pin clock
    set period [get_property [get_clocks $clock] period]
    if {[llength [dict get $clocks_of $pin]] > 1} {
      set_input_delay 0 -clock $clock [get_ports $pin]
    }
    foreach edge {rise fall} {
      set end [worst $clock max -${edge}_from [get_ports $pin]]
      set value [expr {$end eq "" ? "none" : $period - [get_property $end slack]}]
      puts $measured "$point $pin $clock $edge setup $value"
      set end [worst $clock min -${edge}_from [get_ports $pin]]
      set value [expr {$end eq "" ? "none" : -[get_property $end slack]}]
      puts $measured "$point $pin $clock $edge hold $value"
    }
  }
}

# Clock to output, latest and earliest. The model holds these delays
# without derates, and the timer that reads it derates them again, so
# they are timed here without derates too.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
for {set point 0} {$point < [llength $target_points]} {incr point} {
  use_point $point
  foreach entry $target_outputs {
    lassign $entry pin clock
    foreach edge {rise fall} {
      foreach side {max min} {
        set end [worst_output $clock $side $edge [get_ports $pin]]
        set value [expr {$end eq "" ? "none" : [get_property $end arrival]}]
        puts $measured "$point $pin $clock $edge $side $value"
      }
    }
  }
}
close $measured
puts "liberty: wrote $::env(TARGET_MEASURED)"
