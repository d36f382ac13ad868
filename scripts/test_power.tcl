# Memory test power and static drop

set out $::env(TP_OUT)
set volts 1.2

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(TP_LIBS) {
  read_liberty $lib
}
read_def $::env(TP_DEF)

# Read the parasitics with their own divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(TP_SPEF)] 1]
read_spef $::env(TP_SPEF)
sta::set_path_divider /
read_sdc $::env(TP_SDC)
set_propagated_clock [all_clocks]

# Load the test's activity, net by net. The simulator's dump names nets
# only, so every pin of a net takes the net's activity.
set activity [dict create]
set table [open $::env(TP_ACTIVITY)]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name density duty
  dict set activity $name [list $density $duty]
}
close $table

set annotated 0
set missing {}
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {$pins eq ""} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $activity $name] density duty
  set_power_activity -pins $pins -density $density -duty $duty
  incr annotated
}
foreach port [all_inputs -no_clocks] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  } else {
    lappend missing $name
  }
}
puts "test power: activity on $annotated nets, [llength $missing] nets without activity: [lrange $missing 0 9]"

# Echo one annotated pin, to check the unit of density
set probe [lindex [get_pins -of_objects [get_nets $::env(TP_PROBE_NET)]] 0]
puts "test power: probe $::env(TP_PROBE_NET) [get_property $probe activity]"

report_power -digits 6 > $out/report_power.txt

# Every instance's power
set scene [sta::cmd_scene]
set instances [open $out/instances.tsv w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $instances [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $instances
puts "test power: tables written to $out"

# Static drop of each rail, fed at every node of the top straps, which the
# chip's grid meets over the whole block
if {$::env(TP_IR) ne "0"} {
  # Raise each SRAM by the clock pin power of its counted enable states,
  # which the timer takes as independent pins
  set table [open $::env(TP_SRAM_EXTRA)]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name extra
    set power [lindex [sta::instance_power [get_cells $name] $scene] 3]
    set_pdnsim_inst_power -inst $name -power [expr {$power + $extra}]
    puts "test power: SRAM $name [format %.6f [expr {$power * 1e3}]] mW by the timer, [format %.6f [expr {($power + $extra) * 1e3}]] mW in the drop"
  }
  close $table
  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
    analyze_power_grid -net $net -source_type FULL -voltage_file $out/$net.voltage.csv
  }
}
puts "test power: timer session finished"
