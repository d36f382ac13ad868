# Pins

# Find C0, which holds the bus pins
set c0_top [expr {$core_ly + [dict get $channel_height c0]}]
if {$lb_south} {
  set c0_bottom [expr {[[[dict get $roles lb] getBBox] yMax] / double($dbu) + $macro_halo}]
  set c0_top [expr {$c0_bottom + [dict get $channel_height c0]}]
} else {
  set c0_bottom [expr {$core_ly + $port_band_height}]
}

# Hold every signal pin at the edge, layer, size and order of a released
# abstract, so that a chip can put this block in place of that release.
# Each pin keeps its offset from the die's south-west corner along its
# edge, and east and north pins move out with their edge when the die grows.
if {$held_pins ne ""} {
  set reference [open $held_pins]
  set lines [lmap line [split [read $reference] "\n"] {regexp -all -inline {\S+} $line}]
  close $reference

  # Find the released die and the shift of each edge
  foreach words $lines {
    switch -- [lindex $words 0] {
      size {lassign $words - held_width held_height}
      origin {lassign $words - held_origin_x held_origin_y}
    }
  }
  set die [$block getDieArea]
  set shift_x [expr {[$die xMin] / double($dbu) + $held_origin_x}]
  set shift_y [expr {[$die yMin] / double($dbu) + $held_origin_y}]
  set shifts [dict create \
    south [list $shift_x $shift_y] \
    west [list $shift_x $shift_y] \
    east [list [expr {[$die xMax] / double($dbu) + $held_origin_x - $held_width}] $shift_y] \
    north [list $shift_x [expr {[$die yMax] / double($dbu) + $held_origin_y - $held_height}]]]

  # Move the west and east pins together where C0 lies elsewhere than in the
  # released block, so that the bus stays in C0 at the same offset on both
  # edges and in the same order
  set bus_dy 0.0
  if {$held_bus_in_c0} {
    set bus_low 1e9
    set bus_high -1e9
    foreach words $lines {
      if {[lindex $words 0] eq "pin" && [lindex $words 1] in {west east}} {
        lassign $words - - - - - - - y1 - y2
        set bus_low [expr {min($bus_low, $y1 + $shift_y)}]
        set bus_high [expr {max($bus_high, $y2 + $shift_y)}]
      }
    }
    set bus_dy [snap_down [expr {($c0_bottom + $c0_top - $bus_low - $bus_high) / 2}] 0 $track_pitch_y]
    foreach edge {west east} {
      lassign [dict get $shifts $edge] dx dy
      dict set shifts $edge [list $dx [expr {$dy + $bus_dy}]]
    }
  }

  # Place the pins
  set held 0
  foreach words $lines {
    if {[lindex $words 0] ne "pin"} {
      continue
    }
    lassign $words - edge rank name direction layer x1 y1 x2 y2
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name of $held_pins is not a port of the block"
    }
    lassign [dict get $shifts $edge] dx dy
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0 + $dx}] [expr {($y1 + $y2) / 2.0 + $dy}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr held
  }
  set signals [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]
  if {$held != [llength $signals]} {
    error "pins: $held pins held from $held_pins, the block has [llength $signals]"
  }
  lassign [dict get $shifts east] east_dx
  lassign [dict get $shifts north] - north_dy
  puts [format "pins: %d pins held from %s, released die %s x %s um, east edge moved %.2f um, north edge %.2f um" \
    $held $held_pins $held_width $held_height $east_dx $north_dy]
  if {$held_bus_in_c0} {
    puts [format "pins: bus pins moved %.2f um to C0 from %.2f to %.2f um" $bus_dy $c0_bottom $c0_top]
  }
  return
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
