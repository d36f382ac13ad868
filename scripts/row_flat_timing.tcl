# Flat timing of the row

# Run it at one corner a session, because a second corner in the session
# would mix its clock arrivals into the first one's.

set corner $::env(FLAT_CORNER)
set block_instances {u_block0 u_block1 u_block2 u_block3}

# The blocks are real logic unless FLAT_VIEW names their models, which
# FLAT_LIBS then holds
set view flat
if {[info exists ::env(FLAT_VIEW)]} {
  set view $::env(FLAT_VIEW)
}
if {$view ni {flat model}} {
  puts "flat timing: $corner: unknown view $view"
  exit 1
}

proc fail {message} {
  global corner view
  puts "flat timing: $corner: $message"
  puts "flat timing: $corner $view FAIL"
  exit 1
}

# Check every input before reading any
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_ROW_NETLIST) $::env(FLAT_ROW_SPEF) $::env(FLAT_SDC)]
if {$view eq "flat"} {
  lappend inputs $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_BLOCK_SDC)
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}

# Link the row with every block as real logic, or as its model, from
# Liberty alone
puts "flat timing: $corner: reading Liberty and netlists, blocks as $view"
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
if {$view eq "flat"} {
  read_verilog $::env(FLAT_BLOCK_NETLIST)
}
read_verilog $::env(FLAT_ROW_NETLIST)
if {![link_design -hier -no_black_boxes $::env(FLAT_ROW_TOP)]} {
  fail "the netlists do not link"
}
foreach name $block_instances {
  set block [get_cells -quiet $name]
  if {$block eq ""} {
    fail "no instance $name"
  }
  if {$view eq "model" && [get_lib_cells -quiet */[get_property $block ref_name]] eq ""} {
    fail "$name is no library cell"
  }
}

# Read each level's parasitics, the block's once for every copy, ahead of
# the constraints, which measure clock arrivals
puts "flat timing: $corner: reading parasitics"
if {$view eq "flat"} {
  foreach name $block_instances {
    if {[catch {read_spef -path $name $::env(FLAT_BLOCK_SPEF)} message]} {
      fail "block parasitics not read for $name: $message"
    }
  }
}
if {[catch {read_spef $::env(FLAT_ROW_SPEF)} message]} {
  fail "row parasitics not read: $message"
}

# Read the constraints at this corner, which sets the blocks' latency on
# their models
puts "flat timing: $corner: reading constraints"
set ::env(ROW_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [get_clocks {clk cfg_clk}]
foreach clock {clk cfg_clk} {
  with_output_to_variable text [list report_arrival -digits 4 [get_ports $clock]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> latency]} {
    fail "no arrival of $clock at its port"
  }
  puts "flat timing: $corner: $clock source latency $latency ns"
}

# Bound the blocks' clock crossings as the block's own constraints do. The
# row's constraints can't hold them, because the block models have no
# crossing for them to match. Those lines name clocks alone, so they hold
# for all four copies at once.
if {$view eq "flat"} {
  set channel [open $::env(FLAT_BLOCK_SDC)]
  set crossings 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_(max_delay|false_path) .*-from \[get_clocks \w+\] -to \[get_clocks \w+\]\s*$} $line]} {
      eval $line
      incr crossings
    }
  }
  close $channel
  if {!$crossings} {
    fail "no clock crossing bounds in $::env(FLAT_BLOCK_SDC)"
  }
  puts "flat timing: $corner: $crossings clock crossing bounds of the block applied"
}

# Read the row's parasitics again, because the constraints' port loads came
# after them
if {[catch {read_spef $::env(FLAT_ROW_SPEF)} message]} {
  fail "row parasitics not read: $message"
}

# Fail on any driver of a load that the files left without parasitics.
# Unused memory outputs drive nothing, so they count for nothing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) partially} $annotation -> partial]} {
  fail "no parasitic annotation report"
}
puts "flat timing: $corner: [llength $unannotated] loaded drivers unannotated, $partial in part, $unloaded unused outputs"
if {[llength $unannotated] || $partial} {
  puts [join [lrange $unannotated 0 20] \n]
  fail "parasitics incomplete"
}

# Report setup and hold of the flat row
puts "flat timing: $corner: timing"
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
set report [open $::env(FLAT_REPORT) w]
puts $report [format "%-6s setup worst %7.3f ns, total %9.3f ns" $corner $setup_worst $setup_total]
puts $report [format "%-6s hold  worst %7.3f ns, total %9.3f ns" $corner $hold_worst $hold_total]
close $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format summary >> $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $::env(FLAT_REPORT)
puts [format "flat timing: %s %s setup worst %.3f ns, total %.3f ns" $corner $view $setup_worst $setup_total]
puts [format "flat timing: %s %s hold worst %.3f ns, total %.3f ns" $corner $view $hold_worst $hold_total]

# Write the worst path of every data port, setup and hold, one JSON object
# a line, and the clock arrival at every block's clock pin, for the
# comparison of the two views. The path report rounds its slack, so the
# slack comes from the path itself.
if {[info exists ::env(FLAT_PORTS)]} {
  set clock_ports [get_ports {clk cfg_clk}]
  set ports [open $::env(FLAT_PORTS) w]
  set count 0
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $clock_ports $port] >= 0} {
      continue
    }
    set name [get_full_name $port]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set slacks [lmap path [find_timing_paths $side $port -path_delay $delay] {get_property $path slack}]
      set slack [expr {[llength $slacks] ? [format %.6f [tcl::mathfunc::min {*}$slacks]] : "null"}]
      with_output_to_variable text [list report_checks $side $port -path_delay $delay -format json]
      puts $ports [format {{"port": "%s", "delay": "%s", "slack": %s, "report": %s}} \
        $name $delay $slack [string map {\n " "} $text]]
      incr count
    }
  }
  foreach clock {clk cfg_clk} {
    foreach pin [get_pins u_block*/$clock] {
      with_output_to_variable text [list report_arrival -digits 6 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        fail "no arrival of $clock at [get_full_name $pin]"
      }
      puts $ports [format {{"pin": "%s", "clock": "%s", "early": %s, "late": %s}} [get_full_name $pin] $clock $early $late]
    }
  }
  close $ports
  puts "flat timing: $corner: $count port paths written to $::env(FLAT_PORTS)"
}

if {$setup_worst < 0 || $hold_worst < 0} {
  fail "negative slack"
}
puts "flat timing: $corner $view PASS"
exit 0
