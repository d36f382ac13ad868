# Clock tree targets

set insertion_limit $::env(TARGET_INSERTION_LIMIT)
set skew_limit $::env(TARGET_SKEW_LIMIT)
set port_spread_limit $::env(TARGET_PORT_SPREAD_LIMIT)
set margin $::env(TARGET_WINDOW_MARGIN)
set sram_clock_pins $::env(TARGET_SRAM_CLOCK_PINS)
set clock_name clk
set clock_gate_pattern sg13g2_*lgcp_*
set macro_pattern RM_IHPSG13_*
set bus_inputs {pix_in[*] res_in[*]}
set bus_outputs {pix_out[*] res_out[*]}

# Print one verdict against its limit less the margin, and count it
set failures 0
set checked 0
proc judge {name value limit text} {
  global failures checked margin
  incr checked
  if {$value <= $limit - $margin} {
    set verdict pass
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "  %-4s  %-22s %.3f ns (limit %.3f ns, margin %.3f ns kept), %s" $verdict $name $value $limit $margin $text]
}

# Stop where nothing is left to measure
proc fail {text} {
  puts "  FAIL  $text"
  puts "clock targets FAIL"
  exit 1
}

# Load the routed block at the slow corner
puts "clock: reading $::env(TARGET_DATABASE) with $::env(TARGET_SPEF)"
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TARGET_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TARGET_SPEF)

# Return the rising clock arrival at a clock pin, the mean of early and
# late, and the late one. An inverted sink takes the edge it sees.
proc arrival {pin} {
  global clock_name
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  foreach edge {r f} {
    if {[regexp "\\($clock_name \\^\\)\[^\\n\]* $edge (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      return [list [expr {($early + $late) / 2.0}] $late]
    }
  }
  return {}
}

# Spread of arrivals over a list of clock pins, with the pins at both ends
proc spread {pins} {
  set earliest {1e9 {}}
  set latest {-1e9 {}}
  set late_max -1e9
  foreach pin $pins {
    set times [arrival $pin]
    if {$times eq ""} {
      fail "no arrival of the clock at [get_full_name $pin]"
    }
    lassign $times mean late
    if {$mean < [lindex $earliest 0]} {
      set earliest [list $mean [get_full_name $pin]]
    }
    if {$mean > [lindex $latest 0]} {
      set latest [list $mean [get_full_name $pin]]
    }
    set late_max [expr {max($late_max, $late)}]
  }
  return [list {*}$earliest {*}$latest $late_max]
}

# Collect the sinks of the tree, registers and SRAM clock pins
puts "clock: collecting the sinks of $clock_name"
set registers {}
set srams {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match $clock_gate_pattern $cell]} {
    continue
  }
  if {[string match $macro_pattern $cell]} {
    lappend srams $pin
  } else {
    lappend registers $pin
  }
}
# Add each port's BIST clock pin, on its port's clock net. The macro's
# model times nothing from it, so it is no register clock of its own.
foreach pin $srams {
  foreach bist [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name =~ *_BIST_CLK"] {
    if {[lsearch -exact $srams $bist] < 0} {
      lappend srams $bist
    }
  }
}
set srams [lsort -unique $srams]
set sinks [concat $registers $srams]
puts "clock: [llength $registers] register and [llength $srams] SRAM clock pins"
if {[llength $registers] == 0} {
  fail "no register on $clock_name"
}
if {[llength $srams] != $sram_clock_pins} {
  fail "[llength $srams] SRAM clock pins on $clock_name, expected $sram_clock_pins"
}

# Find the registers at the bus ports, the first after each input and the
# last before each output
puts "clock: tracing the bus ports to their registers"
set port_registers {}
foreach port [get_ports $bus_inputs] {
  set found {}
  foreach pin [get_fanout -from $port -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} {
      lappend found [get_full_name $cell]
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    fail "[get_full_name $port] reaches [llength $found] registers ([join $found {, }])"
  }
  lappend port_registers [lindex $found 0]
}
foreach port [get_ports $bus_outputs] {
  set found {}
  foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100] {
    lappend found [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    fail "[get_full_name $port] starts from [llength $found] registers ([join $found {, }])"
  }
  lappend port_registers [lindex $found 0]
}
set port_clock_pins {}
foreach name [lsort -unique $port_registers] {
  lappend port_clock_pins {*}[get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
}
puts "clock: [llength $port_clock_pins] port registers on [llength $port_registers] bus ports"
if {[llength $port_clock_pins] != [llength $port_registers]} {
  fail "bus ports share registers, or a port register has no clock pin"
}

# Measure
puts "clock: timing [llength $sinks] sinks at the slow corner"
lassign [spread $sinks] first first_pin last last_pin late_max
lassign [spread $registers] register_first register_first_pin register_last register_last_pin
lassign [spread $srams] sram_first sram_first_pin sram_last sram_last_pin
lassign [spread $port_clock_pins] port_first port_first_pin port_last port_last_pin
puts [format "clock: registers %.3f to %.3f ns, SRAMs %.3f to %.3f ns, port registers %.3f to %.3f ns" \
  $register_first $register_last $sram_first $sram_last $port_first $port_last]
puts [format "clock: latest late arrival %.3f ns, skew over the registers alone %.3f ns, for information" \
  $late_max [expr {$register_last - $register_first}]]

judge insertion $last $insertion_limit "latest at $last_pin"
judge skew [expr {$last - $first}] $skew_limit \
  [format "%.3f ns at %s to %.3f ns at %s" $first $first_pin $last $last_pin]
judge port_register_spread [expr {$port_last - $port_first}] $port_spread_limit \
  [format "%.3f ns at %s to %.3f ns at %s" $port_first $port_first_pin $port_last $port_last_pin]

if {$failures} {
  puts "clock targets FAIL, $failures of $checked failed"
  exit 1
}
puts "clock targets PASS, $checked of $checked passed"
exit 0
