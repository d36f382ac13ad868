# Clock ECO on the routed block

set from_database 1
set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_stage 5_route.odb $::env(SDC_FILE) 1

# Time the extracted routes
extract_corners 5_eco_before

# Sort the clock sinks into registers and SRAM clock pins
set registers {}
set srams {}
foreach pin [all_registers -clock $clock_port -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match $macro_pattern $cell]} {
    lappend srams $pin
  } elseif {![string match sg13g2_*lgcp_* $cell]} {
    lappend registers $pin
  }
}
lassign [arrival_spread $registers slow] register_first register_last
set floor [expr {$register_last - $clock_skew_limit + $clock_skew_margin}]
puts [format "eco: %d registers %.3f to %.3f ns at slow, SRAM clock pins wanted from %.3f ns" \
  [llength $registers] $register_first $register_last $floor]

# Pick the early SRAM clock pins and their leaf buffers
set leaves {}
foreach pin $srams {
  lassign [arrival_spread [list $pin] slow] arrival
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set leaf [get_cells -of_objects $driver]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  set own [llength [get_pins -of_objects $net -filter "direction == input && full_name =~ [get_full_name [get_cells -of_objects $pin]]/*"]]
  puts [format "eco: %-40s %.3f ns, leaf %s (%s, %d loads)" [get_full_name $pin] $arrival \
    [get_full_name $leaf] [get_property $leaf ref_name] $loads]
  # A leaf that drives one port's clock and BIST clock pins alone
  if {$arrival < $floor && $loads == $own && [lsearch -exact [dict keys $leaves] [get_full_name $leaf]] < 0} {
    lappend leaves [get_full_name $leaf] [get_full_name $pin]
  }
}

# Resize the leaves, and reroute the nets on both sides of each
set_route_layers
global_route -start_incremental
set touched {}
foreach {leaf pin} $leaves {
  # The trunk's pads are kept from repair, so release one while it is resized
  set instance [$block findInst $leaf]
  set kept [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  replace_cell $leaf $clock_eco_buffer
  $instance setDoNotTouch $kept
  foreach term [$instance getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}

# Put a diode beside each SRAM input that sign-off finds over the antenna
# ratio. The router's own check reads the Metal2 next to a memory pin as
# part of the pin, so it neither sees nor repairs these.
foreach pin_name $antenna_eco_pins {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no connected pin $pin_name for an antenna diode"
  }
  set macro [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set halo [expr {round($macro_halo * $dbu)}]
  set diode_y [expr {$pin_y - [$macro yMin] < [$macro yMax] - $pin_y ? [$macro yMin] - $halo - 4000 : [$macro yMax] + $halo}]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] antenna_eco_[llength $touched]]
  $diode setLocation $pin_x $diode_y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  lappend touched [$iterm getNet]
  puts "eco: antenna diode [$diode getName] on [[$iterm getNet] getName] beside $pin_name"
}

# Repair the slew and capacitance that the detailed routes left over the
# limits, on the extracted parasitics. Only new and resized cells may move.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin

# Repair setup on the extracted parasitics, because the detailed routes
# took up to 0.4 ns from what global routing had shown on the CORDIC
repair_timing -setup -setup_margin $eco_setup_margin

# Repair hold on the extracted parasitics too. The SRAM inputs hold by the
# least, and detailed routing took up to 0.10 ns from the margin that repair
# at global routing had left them.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
puts "eco: [llength $changed] cells added or resized by the electrical, setup and hold repair"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [expr {[llength $leaves] / 2}] leaf buffers resized, [llength [lsort -unique $touched]] nets rerouted"

# Route the changed nets in detail
detailed_route \
  -output_drc $reports/5_eco_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
set antennas [check_antennas -report_file $reports/5_eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Show the arrivals after the change
extract_corners 5_eco_after
foreach {leaf pin} $leaves {
  lassign [arrival_spread [list $pin] slow] arrival
  puts [format "eco: %-40s now %.3f ns behind %s (%s)" $pin $arrival $leaf [get_property [get_cells $leaf] ref_name]]
}
lassign [arrival_spread $srams slow] sram_first sram_last
puts [format "eco: SRAM clock pins %.3f to %.3f ns, skew with the registers %.3f ns" \
  $sram_first $sram_last [expr {max($register_last, $sram_last) - min($register_first, $sram_first)}]]

check_macros
check_constraints
report_stage 5_eco

write_db $results/5_eco.odb
