# Power breakdown of the block at the workload: the clock network by part,
# each clock net's load split into wire and pins, and the SRAMs by access.
# Reads what a sign-off run's power check read (final database, typical
# parasitics, the workload's activity, the port loads) and writes tables
# for scripts/power_breakdown.py. Without parasitics (PB_SPEF empty) it
# estimates a placed stage's wires instead, to judge a clock tree before
# routing; names that the workload's activity does not know take the
# activity that their inputs pass on.

set out $::env(PB_OUT)
set clock_ports {clk cfg_clk}
set clock_buffer_pattern sg13g2_buf_*
set clock_gate_pattern sg13g2_*lgcp_*
set macro_pattern RM_IHPSG13_*

foreach lib $::env(PB_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(PB_DEF)]} {
  # A flow stage, from its DEF, since the database is the layout tool's own
  foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(PB_DEF)
} else {
  read_db $::env(PB_DATABASE)
}
if {$::env(PB_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PB_SPEF)] 1]
  read_spef $::env(PB_SPEF)
  sta::set_path_divider /
} else {
  # An estimate for a stage before routing, from the placement
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
source $::env(PB_PORTS_SDC)
namespace eval ::so {}
source $::env(PB_ACTIVITY)

set scene [sta::cmd_scene]
set block [ord::get_db_block]

# Pin and wire capacitance of a net at the typical corner, in pF
proc net_caps {name} {
  with_output_to_variable text [list report_net -digits 6 $name]
  # A range gives the low and high values, the high one counts
  if {![regexp {Pin capacitance: ([0-9.e+-]+?)(?:-([0-9.e+-]+))?\n} $text -> pin_low pin_high] ||
      ![regexp {Wire capacitance: ([0-9.e+-]+?)(?:-([0-9.e+-]+))?\n} $text -> wire_low wire_high]} {
    error "power breakdown: no capacitance for net $name"
  }
  return [list [expr {$pin_high eq "" ? $pin_low : $pin_high}] [expr {$wire_high eq "" ? $wire_low : $wire_high}]]
}

# Liberty capacitance of a cell's pin, in pF
proc pin_cap {cell pin} {
  global pin_caps
  if {![info exists pin_caps($cell/$pin)]} {
    set port [lindex [get_lib_pins -quiet */$cell/$pin] 0]
    if {$port eq ""} {
      error "power breakdown: no Liberty pin $cell/$pin"
    }
    set pin_caps($cell/$pin) [get_property $port capacitance]
  }
  return $pin_caps($cell/$pin)
}

# Centre of a cell, in microns
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk each clock from its port. Every cell that passes the clock on is a
# node (buffers and clock gates); every other clock pin is a sink.
set nodes [open $out/clock_nodes.tsv w]
set sinks [open $out/clock_sinks.tsv w]
set nets [open $out/clock_nets.tsv w]
puts $nodes "instance\tcell\tclock\tdepth\tgates_above\tparent\tnet\tx_um\ty_um"
puts $sinks "instance\tcell\tpin\tclock\tdepth\tgates_above\tdriver\tpin_cap_pf\tx_um\ty_um"
puts $nets "net\tclock\tdriver\tpin_cap_pf\twire_cap_pf\tloads"

proc walk {net clock depth gates parent} {
  global nodes sinks nets clock_buffer_pattern clock_gate_pattern
  lassign [net_caps [$net getName]] pin_cap wire_cap
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match $clock_buffer_pattern $cell] || [string match $clock_gate_pattern $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[output_iterm $inst] getNet]
      set below [expr {[string match $clock_gate_pattern $cell] ? $gates + 1 : $gates}]
      puts $nodes [join [list [$inst getName] $cell $clock [expr {$depth + 1}] $gates $parent [$output getName] {*}[centre $inst]] \t]
      walk $output $clock [expr {$depth + 1}] $below [$inst getName]
    } else {
      set cap [pin_cap $cell [[$iterm getMTerm] getName]]
      puts $sinks [join [list [$inst getName] $cell [[$iterm getMTerm] getName] $clock $depth $gates $parent $cap {*}[centre $inst]] \t]
    }
  }
  puts $nets [join [list [$net getName] $clock $parent $pin_cap $wire_cap $loads] \t]
}
foreach port $clock_ports {
  walk [[$block findBTerm $port] getNet] $port 0 0 $port
}
close $nodes
close $sinks
close $nets

# Every instance's power, as the sign-off run's table gives it, to check
# that this session computes the same
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table

# The SRAMs by access: the power with each port's enables (memory, write
# and read) held off in turn, and with both ports off, under the workload's
# activity otherwise. A port's write or read enable alone is held off too,
# on a single-port SRAM.
set access [open $out/sram_access.tsv w]
puts $access "instance\tcell\tcase\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tA_MEN_duty\tB_MEN_duty\tA_WEN_duty"
proc duty {pin} {
  if {$pin eq ""} {
    return -
  }
  return [lindex [get_property $pin activity] 1]
}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {![string match $macro_pattern $cell]} {
    continue
  }
  set name [get_full_name $inst]
  set groups {}
  foreach port {A B} {
    if {[get_pins -quiet $name/${port}_MEN] ne ""} {
      dict set groups $port [get_pins [list $name/${port}_MEN $name/${port}_WEN $name/${port}_REN]]
    }
  }
  set duties [list [duty [get_pins -quiet $name/A_MEN]] [duty [get_pins -quiet $name/B_MEN]] [duty [get_pins -quiet $name/A_WEN]]]
  set cases [list all {}]
  dict for {port pins} $groups {
    lappend cases ${port}_off [list $port]
  }
  lappend cases off [dict keys $groups]
  if {![dict exists $groups B]} {
    dict set groups read [get_pins $name/A_REN]
    dict set groups write [get_pins $name/A_WEN]
    lappend cases read_off {read} write_off {write}
  }
  set saved {}
  foreach pin [get_pins [list $name/*_MEN $name/*_WEN $name/*_REN]] {
    dict set saved [get_full_name $pin] [lrange [get_property $pin activity] 0 1]
  }
  foreach {case held} $cases {
    dict for {pin activity} $saved {
      sta::set_power_pin_activity [get_pins $pin] {*}$activity
    }
    foreach group $held {
      foreach pin [dict get $groups $group] {
        sta::set_power_pin_activity $pin 0 0
      }
    }
    puts $access [join [list $name $cell $case {*}[sta::instance_power $inst $scene] {*}$duties] \t]
  }
  dict for {pin activity} $saved {
    sta::set_power_pin_activity [get_pins $pin] {*}$activity
  }
}
close $access
puts "power breakdown: tables written to $out"
