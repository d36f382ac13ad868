# Carried line and frame start on spare cells

set from_database 1
set both_corners 1
source [file join $::env(FLOW_DIR) load.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
source [file join $::env(FLOW_DIR) reports.tcl]

read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

set change_layers Metal1-Metal3

# Log every connection that the change makes or breaks
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend touched $net
  }
}
proc break_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    puts "eco: break [$inst getName]/$pin from [$net getName]"
    touch $net
    $iterm disconnect
  }
}
proc connect_pin {inst pin net} {
  break_pin $inst $pin
  puts "eco: connect [$inst getName]/$pin to [$net getName]"
  [$inst findITerm $pin] connect $net
  touch $net
}
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  puts "eco: new net $name"
  return $net
}
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the base"
  }
  return $net
}

# Kept nets of the start decode, with the taken and drop strobes
set prefix u_front_end.u_pixel_issue
set line_start [find_net $prefix.taken_line_start]
set frame_start [find_net $prefix.taken_frame_start]
set taken [find_net $prefix.taken]
set drop [find_net $prefix.drop]

# Take the spare group in C0 nearest the decode's drivers
set sum_x 0
set sum_y 0
foreach net [list $line_start $frame_start $taken $drop] {
  set inst [[$net getFirstOutput] getInst]
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set decode_x [expr {$sum_x / 4.0}]
set decode_y [expr {$sum_y / 4.0}]
set group ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c0_[0-9]+)_slgcp_1_1$} [$inst getName] -> name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $decode_x, $y - $decode_y) / $dbu}]
  if {$group eq "" || $distance < $group_distance} {
    set group $name
    set group_distance $distance
  }
}
puts [format "eco: spare group %s, %.1f um from the decode" $group $group_distance]
proc spare {kind} {
  global block group
  set inst [$block findInst ${group}_$kind]
  if {$inst eq "NULL"} {
    error "eco: no spare ${group}_$kind"
  }
  puts "eco: use [$inst getName] ([[$inst getMaster] getName])"
  $inst setDoNotTouch 0
  return $inst
}
set line_flop [spare sdfrbpq_1_1]
set frame_flop [spare sdfrbpq_1_2]
set gate [spare slgcp_1_1]
set line_or [spare or2_1_1]
set frame_nor [spare nor2_1_1]
set frame_inverter [spare inv_1_1]
set line_and [spare and2_1_1]
set frame_nand [spare nand2_1_1]
set frame_data_inverter [spare inv_1_2]
set line_carried [[$line_flop findITerm Q] getNet]
set frame_carried [[$frame_flop findITerm Q] getNet]

# Move each decode's driver onto a net of its own, and drive the kept net
# from the decode or the carried flag
set line_decode [new_net $prefix.taken_line_start_decoded]
set line_driver [[$line_start getFirstOutput] getInst]
connect_pin $line_driver [[[$line_start getFirstOutput] getMTerm] getName] $line_decode
connect_pin $line_or A $line_decode
connect_pin $line_or B $line_carried
connect_pin $line_or X $line_start

set frame_decode [new_net $prefix.taken_frame_start_decoded]
set frame_driver [[$frame_start getFirstOutput] getInst]
connect_pin $frame_driver [[[$frame_start getFirstOutput] getMTerm] getName] $frame_decode
set frame_either [new_net ${group}_frame_start_n]
connect_pin $frame_nor A $frame_decode
connect_pin $frame_nor B $frame_carried
connect_pin $frame_nor Y $frame_either
connect_pin $frame_inverter A $frame_either
connect_pin $frame_inverter Y $frame_start

# Carry each start that a drop loses
set line_next [new_net ${group}_line_carry_next]
connect_pin $line_and A $drop
connect_pin $line_and B $line_start
connect_pin $line_and X $line_next
connect_pin $line_flop D $line_next

set frame_next_n [new_net ${group}_frame_carry_next_n]
set frame_next [new_net ${group}_frame_carry_next]
connect_pin $frame_nand A $drop
connect_pin $frame_nand B $frame_start
connect_pin $frame_nand Y $frame_next_n
connect_pin $frame_data_inverter A $frame_next_n
connect_pin $frame_data_inverter Y $frame_next
connect_pin $frame_flop D $frame_next

# Clock the flags on each taken pixel
connect_pin $gate GATE $taken

# Route the touched nets again on Metal1 to Metal3, the rest as they are,
# so that Metal4 and up keep the base's masks
set touched [lsort -unique $touched]
set_route_layers
set_routing_layers -signal $change_layers
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $touched] nets to route"
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

check_macros
check_supplies

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

extract_corners 6_final_router
report_stage 6_final
check_constraints
