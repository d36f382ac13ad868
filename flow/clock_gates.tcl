# Clock gates by channel

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the lowest memory, beside which the port band lies, and the bands
# of the channels as the strip count takes them
source [file join [file dirname [info script]] channels.tcl]
set spans {}
foreach inst [$block getInsts] {
  if {[string match $macro_pattern [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax] [$box xMin]]
  }
}
lassign [lindex [lsort -integer -index 0 $spans] 0] lowest_bottom lowest_top lowest_west
set channel_limits [channel_bands $block]
set band_limits {}
for {set index 0} {$index < [llength $channel_limits]} {incr index} {
  dict set band_limits c$index [lindex $channel_limits $index]
}
puts "clock gates: [llength $channel_limits] channels"

# Sort each gate's registers into bands by their locations
set gates {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_bands {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set register_bands {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set band c[channel_of $channel_limits $y]
    dict lappend register_bands $band $iterm
  }
  dict set gate_bands $gate $register_bands
}

# Split a gate whose registers lie in several bands. The gate keeps the
# band with the most registers, and a clone on the same enable, test enable
# and clock takes each other band's registers on a clock net of its own.
set splits 0
set clone_list [open $reports/3_place_gate_clones.txt w]
foreach gate $gates {
  if {![dict exists $gate_bands $gate] || [dict size [dict get $gate_bands $gate]] < 2} {
    continue
  }
  set register_bands [dict get $gate_bands $gate]
  set order [lsort -integer -decreasing -index 1 [lmap band [dict keys $register_bands] {list $band [llength [dict get $register_bands $band]]}]]
  set net [[$gate findITerm GCLK] getNet]
  set total [expr [join [lmap item $order {lindex $item 1}] +]]
  foreach item [lrange $order 1 end] {
    set band [lindex $item 0]
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$band]
    $clone setLocation {*}[$gate getLocation]
    $clone setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clock [odb::dbNet_create $block [$net getName]_$band]
    $clock setSigType [$net getSigType]
    [$clone findITerm GCLK] connect $clock
    foreach iterm [dict get $register_bands $band] {
      $iterm disconnect
      $iterm connect $clock
    }
    puts $clone_list "[$clone getName] [$gate getName]"
    dict set gate_bands $clone [dict create $band [dict get $register_bands $band]]
    lappend gates $clone
    puts [format "clock gates: %s split, %d of its %d registers in %s to %s" [$gate getName] \
      [llength [dict get $register_bands $band]] $total $band [$clone getName]]
  }
  set kept_band [lindex $order 0 0]
  dict set gate_bands $gate [dict create $kept_band [dict get $register_bands $kept_band]]
  incr splits
}
close $clone_list
puts "clock gates: $splits gates split"

# Collect the row segments by height, and the kept cells on each
set gate_levels {}
foreach row [$block getRows] {
  dict lappend gate_levels [[$row getBBox] yMin] $row
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Place every gate on the free sites nearest its registers' centre, within
# their band, and keep it there for the tree. The capture gates are kept
# beside their registers already.
set moves 0
foreach gate $gates {
  if {[$gate getPlacementStatus] eq "FIRM" || ![dict exists $gate_bands $gate]} {
    continue
  }
  set band [lindex [dict keys [dict get $gate_bands $gate]] 0]
  set iterms [dict get $gate_bands $gate $band]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  lassign [dict get $band_limits $band] low high
  set width [[$gate getMaster] getWidth]

  # Search each row of the band outward from the centre for a free site
  set best ""
  set best_distance 0
  dict for {level rows} $gate_levels {
    if {$level < $low || $level >= $high} {
      continue
    }
    foreach row $rows {
      set box [$row getBBox]
      if {$level < $lowest_top && [$box xMin] < $lowest_west} {
        continue
      }
      set start [expr {max([$box xMin], min(round($x - $width / 2.0), [$box xMax] - $width))}]
      set start [expr {[$box xMin] + int(round(($start - [$box xMin]) / double($site_width))) * $site_width}]
      set found ""
      for {set step 0} {$step < 64 && $found eq ""} {incr step} {
        foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
          if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
            continue
          }
          set clear 1
          if {[dict exists $taken $level]} {
            foreach span [dict get $taken $level] {
              if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                set clear 0
              }
            }
          }
          if {$clear} {
            set found $candidate
            break
          }
        }
      }
      if {$found eq ""} {
        continue
      }
      set distance [expr {abs($found + $width / 2.0 - $x) + abs($level + [$box dy] / 2.0 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $row $found]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "clock gates: no free site in $band for [$gate getName]"
  }

  lassign $best row location
  lassign [$gate getLocation] from_x from_y
  $gate setOrient [$row getOrient]
  $gate setLocation $location [[$row getBBox] yMin]
  $gate setPlacementStatus FIRM
  dict lappend taken [[$row getBBox] yMin] [list $location [expr {$location + $width}]]
  incr moves
  puts [format "clock gates: %s moved %.0f um to (%.1f, %.1f) in %s, for %d registers" [$gate getName] \
    [expr {(abs($location - $from_x) + abs([[$row getBBox] yMin] - $from_y)) / double($dbu)}] \
    [expr {$location / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}] $band [llength $iterms]]
}
puts "clock gates: $moves gates placed"
global_connect
