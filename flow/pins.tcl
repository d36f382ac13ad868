# Pins

# Hold every signal pin at the edge, layer, size and place of a released
# abstract, whose die the floorplan keeps, so that a chip can put this block
# in place of that release
if {$held_pins ne ""} {
  set held 0
  foreach words $held_lines {
    if {[lindex $words 0] ne "pin"} {
      continue
    }
    lassign $words - edge rank name direction layer x1 y1 x2 y2
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name of $held_pins is not a port of the block"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr held
  }
  set signals [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]
  if {$held != [llength $signals]} {
    error "pins: $held pins held from $held_pins, the block has [llength $signals]"
  }
  puts [format "pins: %d pins held from %s on its die of %s x %s um" $held $held_pins $held_width $held_height]
  return
}

# Find C0, which holds the bus pins
set c0_top [expr {$core_ly + [dict get $channel_height c0]}]
if {$lb_south} {
  set c0_bottom [expr {[[[dict get $roles lb] getBBox] yMax] / double($dbu) + $macro_halo}]
  set c0_top [expr {$c0_bottom + [dict get $channel_height c0]}]
} else {
  set c0_bottom [expr {$core_ly + $port_band_height}]
}

# Put the bus pins in C0, west inputs and east outputs bit for bit level
set bus_pairs {}
foreach bus {pix_in res_in} {
  set terms {}
  foreach term [$block getBTerms] {
    if {[lindex [split [$term getName] {[}] 0] eq $bus} {
      lappend terms [$term getName]
    }
  }
  lappend bus_pairs {*}[lsort -dictionary $terms]
}
set bus_count [llength $bus_pairs]
set bus_span [expr {($bus_count - 1) * $bus_pin_pitch}]
if {$bus_span > $c0_top - $c0_bottom} {
  error [format "pins: %d bus pins need %.1f um, C0 has %.1f um" $bus_count $bus_span [expr {$c0_top - $c0_bottom}]]
}
set pin_y [snap_down [expr {($c0_bottom + $c0_top - $bus_span) / 2}] 0 $track_pitch_y]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set half_length [expr {[lindex $bus_pin_size 0] / 2}]
foreach name $bus_pairs {
  set output [string map {_in _out} $name]
  place_pin -pin_name $name -layer $bus_pin_layer -location [list $half_length $pin_y] -pin_size $bus_pin_size
  place_pin -pin_name $output -layer $bus_pin_layer -location [list [expr {$die_ux - $half_length}] $pin_y] -pin_size $bus_pin_size
  set pin_y [expr {$pin_y + $bus_pin_pitch}]
}

# Put every other pin on the south edge, beside LB when it stands there
set excluded [list -exclude left:* -exclude right:* -exclude top:*]
if {$lb_south} {
  set lb_west [expr {[[[dict get $roles lb] getBBox] xMin] / double($dbu)}]
  lappend excluded -exclude bottom:[format %.2f $lb_west]-[format %.2f $die_ux]
}
place_pins -hor_layers $side_pin_layer -ver_layers $south_pin_layers \
  -min_distance 1 -min_distance_in_tracks -corner_avoidance 0 {*}$excluded
