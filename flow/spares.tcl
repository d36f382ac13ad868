# Spare cell groups

# Every cell of a spare group is placed after global placement, fixed, and
# named spare_BAND_INDEX_ROLE in a full group and spare_logic_BAND_INDEX_ROLE
# in a logic-only group. The combinational cells and ties are dont_touch.
# The clock gate and the flip-flops are left free of it, because the tree
# builder moves their clock pins onto its own nets.

set db [ord::get_db]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ux [$core xMax]

# Find the bands between the memories, south to north
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[string match $macro_pattern [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_boxes [lsort -integer -index 1 $macro_boxes]
set bands {}
set lowest [lindex $macro_boxes 0]
set top_of_stack [lindex $lowest 3]
foreach box [lrange $macro_boxes 1 end] {
  set gap [expr {([lindex $box 1] - $top_of_stack) / double($dbu)}]
  if {$gap >= $channel_height_min} {
    lappend bands [list c[llength $bands] $top_of_stack [lindex $box 1]]
  }
  set top_of_stack [expr {max($top_of_stack, [lindex $box 3])}]
}

# Give each register to the port band, beside the lowest memory, or to the
# channel nearest it
proc band_of {x y} {
  global lowest bands
  if {$y < [lindex $lowest 3] && $x < [lindex $lowest 0]} {
    return port
  }
  set nearest ""
  set nearest_distance 0
  foreach band $bands {
    lassign $band name bottom top
    set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  return $nearest
}
set register_masters [concat [dict keys $scan_twins] [dict values $scan_twins]]
set band_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $register_masters} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend band_registers [band_of $x $y] [list $x $y]
}

# Place a band's groups so that the farthest register is as near as it
# can be: centres taken farthest first, then each moved toward the centre
# of the smallest circle around its registers
proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}
proc nearest_centre {point centres} {
  set best 0
  set best_distance [distance $point [lindex $centres 0]]
  for {set index 1} {$index < [llength $centres]} {incr index} {
    set d [distance $point [lindex $centres $index]]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}
proc place_centres {points count} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set mean [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set first [lindex $points 0]
  foreach point $points {
    if {[distance $point $mean] < [distance $first $mean]} {
      set first $point
    }
  }
  set centres [list $first]
  while {[llength $centres] < $count} {
    set farthest [lindex $points 0]
    set farthest_distance -1
    foreach point $points {
      set d [lindex [nearest_centre $point $centres] 1]
      if {$d > $farthest_distance} {
        set farthest $point
        set farthest_distance $d
      }
    }
    lappend centres $farthest
  }
  for {set round 0} {$round < 8} {incr round} {
    set members {}
    foreach point $points {
      dict lappend members [lindex [nearest_centre $point $centres] 0] $point
    }
    set moved {}
    for {set index 0} {$index < [llength $centres]} {incr index} {
      set centre [lindex $centres $index]
      if {[dict exists $members $index]} {
        set group [dict get $members $index]
        for {set step 0} {$step < 30} {incr step} {
          set far $centre
          set far_distance -1
          foreach point $group {
            set d [distance $point $centre]
            if {$d > $far_distance} {
              set far $point
              set far_distance $d
            }
          }
          set weight [expr {1.0 / ($step + 2)}]
          set centre [list [expr {[lindex $centre 0] + ([lindex $far 0] - [lindex $centre 0]) * $weight}] \
                        [expr {[lindex $centre 1] + ([lindex $far 1] - [lindex $centre 1]) * $weight}]]
        }
      }
      lappend moved $centre
    }
    set centres $moved
  }
  return $centres
}

# Share the groups out by register count, at least one for each band
set register_total 0
dict for {name points} $band_registers {
  incr register_total [llength $points]
}
set group_counts {}
set remainders {}
set given 0
dict for {name points} $band_registers {
  set share [expr {$spare_groups * [llength $points] / double($register_total)}]
  dict set group_counts $name [expr {max(1, int($share))}]
  lappend remainders [list $name [expr {$share - int($share)}]]
  incr given [dict get $group_counts $name]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $spare_groups} {
    break
  }
  dict incr group_counts [lindex $item 0]
  incr given
}

# Place each band's groups, and note how far its farthest register lies
proc farthest {points centres} {
  set worst 0
  foreach point $points {
    set worst [expr {max($worst, [lindex [nearest_centre $point $centres] 1])}]
  }
  return $worst
}
set band_centres {}
set band_reach {}
dict for {name count} $group_counts {
  set points [dict get $band_registers $name]
  dict set band_centres $name [place_centres $points $count]
  dict set band_reach $name [farthest $points [dict get $band_centres $name]]
}

# Find the nets that every group joins
set clock_net [[$block findBTerm $clock_port] getNet]
set scan_enable [$block findNet $scan_enable_port]
set clear_net NULL
foreach inst [$block getInsts] {
  if {[string match $spare_clear_register [$inst getName]]} {
    set clear_net [[$inst findITerm RESET_B] getNet]
    break
  }
}
if {$clear_net eq "NULL"} {
  error "spares: no register matches $spare_clear_register"
}
# Follow the clear back through buffers to its source
for {set depth 0} {$depth < 16} {incr depth} {
  set driver [$clear_net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set clear_net [[[$driver getInst] findITerm A] getNet]
}
puts "spares: clock [$clock_net getName], clear [$clear_net getName], scan enable [$scan_enable getName]"

# Lay a group's cells out in rows of about equal width, widest first, with
# the tie cells that its inputs need
proc arrange_group {cells rows} {
  global db tie_master spare_flop_pattern spare_gate_pattern spare_tie_fanout
  set group_cells {}
  set input_count 0
  dict for {cell count} $cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend group_cells [list $master [$master getWidth]]
    }
  }
  foreach item $group_cells {
    set master [lindex $item 0]
    if {[string match $spare_flop_pattern [$master getName]]} {
      incr input_count
    } elseif {![string match $spare_gate_pattern [$master getName]]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          incr input_count
        }
      }
    }
  }
  set tie_count [expr {int(ceil($input_count / double($spare_tie_fanout)))}]
  for {set index 0} {$index < $tie_count} {incr index} {
    lappend group_cells [list $tie_master [$tie_master getWidth]]
  }
  set row_widths [lrepeat $rows 0]
  set row_cells [lrepeat $rows {}]
  foreach item [lsort -integer -decreasing -index 1 $group_cells] {
    set row 0
    for {set index 1} {$index < $rows} {incr index} {
      if {[lindex $row_widths $index] < [lindex $row_widths $row]} {
        set row $index
      }
    }
    lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $item 1]}]
    lset row_cells $row [concat [lindex $row_cells $row] [list [lindex $item 0]]]
  }
  return [list $row_cells [tcl::mathfunc::max {*}$row_widths] [llength $group_cells] $tie_count]
}
set tie_master [$db findMaster $spare_tie_cell]
lassign [arrange_group $spare_cells $spare_group_rows] row_cells group_width group_size tie_count
puts [format "spares: %d cells a group, %d of them ties, %.2f um wide in %d rows" \
  $group_size $tie_count [expr {$group_width / double($dbu)}] $spare_group_rows]

# Collect the row segments by height, since the memories cut rows apart
set row_levels {}
foreach row [$block getRows] {
  dict lappend row_levels [[$row getBBox] yMin] $row
}
set levels [lsort -integer [dict keys $row_levels]]
proc row_segment {level x_low x_high} {
  global row_levels
  foreach row [dict get $row_levels $level] {
    set box [$row getBBox]
    if {[$box xMin] <= $x_low && [$box xMax] >= $x_high} {
      return $row
    }
  }
  return NULL
}

# Whether a box overlaps any of a list
proc overlaps {box boxes} {
  lassign $box x_low y_low x_high y_high
  foreach other $boxes {
    if {$x_low < [lindex $other 2] && $x_high > [lindex $other 0] && $y_low < [lindex $other 3] && $y_high > [lindex $other 1]} {
      return 1
    }
  }
  return 0
}

# Boxes of the cells that earlier steps keep in place, such as the SRAM
# capture registers at their pins and the placed clock gates
proc kept_boxes {} {
  global block macro_pattern
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [string match spare_* [$inst getName]]
        || [string match $macro_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}
set kept [kept_boxes]

# Tie an input to the group's next tie cell with room
proc tie_input {iterm} {
  global tie_nets tie_loads spare_tie_fanout
  for {set index 0} {$index < [llength $tie_nets]} {incr index} {
    if {[lindex $tie_loads $index] < $spare_tie_fanout} {
      $iterm connect [lindex $tie_nets $index]
      lset tie_loads $index [expr {[lindex $tie_loads $index] + 1}]
      return
    }
  }
  error "spares: no tie left for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Create a group's cells row by row from its west edge, list them, and give
# each tie cell its own net
proc create_cells {prefix group_rows row_cells x_low} {
  global block dbu tie_master spare_tie_pin spare_list spare_total tie_nets tie_loads
  set tie_nets {}
  set tie_loads {}
  set created {}
  set kinds {}
  for {set row 0} {$row < [llength $group_rows]} {incr row} {
    set db_row [lindex $group_rows $row]
    set x $x_low
    foreach master [lindex $row_cells $row] {
      set kind [regsub {^sg13g2_} [$master getName] {}]
      dict incr kinds $kind
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[dict get $kinds $kind]]
      $inst setOrient [$db_row getOrient]
      $inst setLocation $x [[$db_row getBBox] yMin]
      $inst setPlacementStatus FIRM
      puts $spare_list [format "%s %s %.3f %.3f %s" [$inst getName] [$master getName] \
        [expr {$x / double($dbu)}] [expr {[[$db_row getBBox] yMin] / double($dbu)}] [$db_row getOrient]]
      set x [expr {$x + [$master getWidth]}]
      if {$master eq $tie_master} {
        set net [odb::dbNet_create $block [$inst getName]_out]
        [$inst findITerm $spare_tie_pin] connect $net
        lappend tie_nets $net
        lappend tie_loads 0
      } else {
        lappend created $inst
      }
      incr spare_total
    }
  }
  return $created
}

# Tie the inputs of a group's combinational cells, and keep them and the
# ties as built
proc keep_logic {insts} {
  global tie_nets
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        tie_input $iterm
      }
    }
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach net $tie_nets {
    set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
  }
}

# Build and place each full group
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_list [open $reports/3_place_spares.txt w]
set spare_total 0
set full_boxes {}
dict for {band centres} $band_centres {
  set index 0
  foreach centre $centres {
    incr index
    set prefix spare_${band}_$index
    lassign $centre centre_x centre_y
    set x_low [expr {$core_lx + int(round(($centre_x - $group_width / 2 - $core_lx) / double($site_width))) * $site_width}]
    set x_low [expr {max($core_lx, min($x_low, $core_ux - $group_width))}]
    set base_index 0
    foreach level $levels {
      if {$level <= $centre_y} {
        set base_index [lsearch -exact $levels $level]
      }
    }
    set first_index [expr {max(0, $base_index - $spare_group_rows / 2)}]
    # Start above rows that a memory's keep-out cuts at the group's centre
    while {$first_index < $base_index && [row_segment [lindex $levels $first_index] [expr {int($centre_x)}] [expr {int($centre_x) + 1}]] eq "NULL"} {
      incr first_index
    }

    # Keep the group inside the row segment nearest its centre
    set nearest_gap -1
    foreach row [dict get $row_levels [lindex $levels $base_index]] {
      set box [$row getBBox]
      set gap [expr {$centre_x < [$box xMin] ? [$box xMin] - $centre_x : ($centre_x > [$box xMax] ? $centre_x - [$box xMax] : 0)}]
      if {$nearest_gap < 0 || $gap < $nearest_gap} {
        set nearest_gap $gap
        set segment_low [$box xMin]
        set segment_high [$box xMax]
      }
    }
    set x_low [expr {max($segment_low, min($x_low, $segment_high - $group_width))}]
    set x_low [expr {$core_lx + int(ceil(($x_low - $core_lx) / double($site_width))) * $site_width}]

    # Shift the rows by as few as needed where a keep-out cuts the upper
    # ones, as beside a memory at the top of a channel
    set group_rows {}
    foreach shift [list 0 -1 1 -2 2 -3 3 -4 4] {
      set start [expr {$first_index + $shift}]
      if {$start < 0 || $start + $spare_group_rows > [llength $levels]} {
        continue
      }
      set rows {}
      foreach level [lrange $levels $start [expr {$start + $spare_group_rows - 1}]] {
        lappend rows [row_segment $level $x_low [expr {$x_low + $group_width}]]
      }
      if {"NULL" ni $rows && ![overlaps [list $x_low [[[lindex $rows 0] getBBox] yMin] [expr {$x_low + $group_width}] \
            [[[lindex $rows end] getBBox] yMax]] $kept]} {
        set group_rows $rows
        break
      }
    }
    if {$group_rows eq ""} {
      error [format "spares: %s at (%.1f, %.1f) does not fit the rows" $prefix \
        [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
    }
    dict lappend full_boxes $band [list $x_low [[[lindex $group_rows 0] getBBox] yMin] \
      [expr {$x_low + $group_width}] [[[lindex $group_rows end] getBBox] yMax]]

    # Create the cells, row by row
    set flops {}
    set gate NULL
    set logic {}
    foreach inst [create_cells $prefix $group_rows $row_cells $x_low] {
      if {[string match $spare_flop_pattern [[$inst getMaster] getName]]} {
        lappend flops $inst
      } elseif {[string match $spare_gate_pattern [[$inst getMaster] getName]]} {
        set gate $inst
      } else {
        lappend logic $inst
      }
    }

    # Clock gate on the tree, opened by scan enable
    set gated_net [odb::dbNet_create $block ${prefix}_gated_clock]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated_net

    # Flip-flops behind the gate, on the clear, data tied; the chains are
    # stitched later, so each scan input holds its own output meanwhile
    foreach flop $flops {
      [$flop findITerm CLK] connect $gated_net
      [$flop findITerm RESET_B] connect $clear_net
      [$flop findITerm SCE] connect $scan_enable
      tie_input [$flop findITerm D]
      set output [odb::dbNet_create $block [$flop getName]_q]
      [$flop findITerm Q] connect $output
      [$flop findITerm SCD] connect $output
    }

    # Shut the gate by the first flip-flop, which the clear resets and
    # which loads only its tied data. A tie cell here would make the enable
    # a constant, and static timing then passes no clock through the gate
    # in any mode, which leaves the chain hops around the group untimed.
    [$gate findITerm GATE] connect [[[lindex $flops 0] findITerm Q] getNet]

    # Logic inputs tied
    keep_logic $logic
  }
  puts [format "spares: %s has %d full groups for %d registers, the farthest %.0f um from one" $band [llength $centres] \
    [llength [dict get $band_registers $band]] [expr {[dict get $band_reach $band] / double($dbu)}]]
}
close $spare_list
global_connect
puts "spares: $spare_total cells placed in full groups"

# Logic-only groups fill in between the full groups until every register
# has a group of either kind in its own band within the reach. A change
# that needs a flip-flop still takes it from a full group.

# Cover the open registers greedily, then drop the places that the others
# make redundant. Even weights count registers, scarce weights favour the
# registers that few places reach, and anchor serves the register that the
# fewest places reach first.
proc cover_open {candidates members holders_name open_count weighting} {
  upvar $holders_name holders
  set weights [lrepeat $open_count 0.0]
  set left 0
  for {set index 0} {$index < $open_count} {incr index} {
    if {[info exists holders($index)]} {
      lset weights $index [expr {$weighting eq "scarce" ? 1.0 / [llength $holders($index)] : 1.0}]
      incr left
    }
  }
  set scores {}
  foreach reached $members {
    set score 0.0
    foreach index $reached {
      set score [expr {$score + [lindex $weights $index]}]
    }
    lappend scores $score
  }
  set every [lsearch -all $scores *]
  set covered [lrepeat $open_count 0]
  set chosen {}
  set chosen_boxes {}
  while {$left > 0} {
    set pool $every
    if {$weighting eq "anchor"} {
      set anchor -1
      for {set index 0} {$index < $open_count} {incr index} {
        if {[info exists holders($index)] && [lindex $covered $index] == 0
            && ($anchor < 0 || [llength $holders($index)] < [llength $holders($anchor)])} {
          set anchor $index
        }
      }
      set pool $holders($anchor)
    }
    set best -1
    set best_score 0.0
    foreach place $pool {
      if {[lindex $scores $place] > $best_score + 1e-9} {
        set best $place
        set best_score [lindex $scores $place]
      }
    }
    if {$best < 0} {
      break
    }
    set box [lrange [lindex $candidates $best] 0 3]
    if {[overlaps $box $chosen_boxes]} {
      lset scores $best 0.0
      continue
    }
    lappend chosen $best
    lappend chosen_boxes $box
    foreach index [lindex $members $best] {
      if {[lindex $covered $index] == 0} {
        incr left -1
        foreach place $holders($index) {
          lset scores $place [expr {[lindex $scores $place] - [lindex $weights $index]}]
        }
      }
      lset covered $index [expr {[lindex $covered $index] + 1}]
    }
  }
  foreach place [lreverse $chosen] {
    set needed 0
    foreach index [lindex $members $place] {
      if {[lindex $covered $index] < 2} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      foreach index [lindex $members $place] {
        lset covered $index [expr {[lindex $covered $index] - 1}]
      }
      set chosen [lsearch -all -inline -not -exact $chosen $place]
    }
  }
  return $chosen
}

# Place the logic-only groups against the registers where they lie now.
# The scan stitch's incremental placement moves registers by up to a few
# hundred microns, so the stage should call this after it.
proc place_logic_spares {} {
  global block dbu reports register_masters levels row_levels full_boxes site_width core_lx core_ux \
    spare_logic_cells spare_logic_rows spare_reach spare_list spare_total

  lassign [arrange_group $spare_logic_cells $spare_logic_rows] row_cells width size ties
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [expr {$spare_reach * $dbu}]
  puts [format "spares: logic-only groups of %d cells, %d of them ties, %.2f um wide in %d rows, for %.0f um" \
    $size $ties [expr {$width / double($dbu)}] $spare_logic_rows $spare_reach]

  # Registers by band, as they lie now
  set band_registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $register_masters || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend band_registers [band_of $x $y] [list $x $y]
  }

  # Places on the rows, on a grid of about 10 um, clear of the full groups
  # and the collars' regions. A place belongs to the band of its centre, as
  # a register does, so the spine west of the memories serves the channel
  # nearest it.
  set blocked [concat {*}[dict values $full_boxes] [kept_boxes]]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set x_step [expr {max(1, int(round(10.0 * $dbu / $site_width))) * $site_width}]
  set level_step [expr {max(1, int(round(10.0 * $dbu / $row_height)))}]
  set places {}
  for {set first 0} {$first + $spare_logic_rows <= [llength $levels]} {incr first $level_step} {
    set y_low [lindex $levels $first]
    set y_high [expr {[lindex $levels [expr {$first + $spare_logic_rows - 1}]] + $row_height}]
    for {set x_low $core_lx} {$x_low + $width <= $core_ux} {incr x_low $x_step} {
      set x_high [expr {$x_low + $width}]
      set rows {}
      foreach level [lrange $levels $first [expr {$first + $spare_logic_rows - 1}]] {
        lappend rows [row_segment $level $x_low $x_high]
      }
      if {"NULL" in $rows || [overlaps [list $x_low $y_low $x_high $y_high] $blocked]} {
        continue
      }
      dict lappend places [band_of [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]] \
        [list $x_low $y_low $x_high $y_high $rows]
    }
  }

  # Registers beyond the full groups
  set spare_list [open $reports/3_place_spares.txt a]
  set logic_count 0
  set logic_cells 0
  dict for {band points} $band_registers {
    set full [lmap box [dict get $full_boxes $band] {
      list [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    }]
    set open {}
    foreach point $points {
      if {[lindex [nearest_centre $point $full] 1] > $reach} {
        lappend open $point
      }
    }
    set candidates {}
    if {[dict exists $places $band]} {
      set candidates [dict get $places $band]
    }

    # Registers by square, then the places that reach each
    array unset buckets
    for {set index 0} {$index < [llength $open]} {incr index} {
      lassign [lindex $open $index] x y
      lappend buckets([expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}]) $index
    }
    array unset holders
    set members {}
    for {set place 0} {$place < [llength $candidates]} {incr place} {
      lassign [lindex $candidates $place] x_low y_low x_high y_high
      set x [expr {($x_low + $x_high) / 2.0}]
      set y [expr {($y_low + $y_high) / 2.0}]
      set column [expr {int(floor($x / $reach))}]
      set bucket_row [expr {int(floor($y / $reach))}]
      set reached {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$column + $dx}],[expr {$bucket_row + $dy}]
          if {![info exists buckets($key)]} {
            continue
          }
          foreach index $buckets($key) {
            lassign [lindex $open $index] px py
            if {hypot($px - $x, $py - $y) <= $reach} {
              lappend reached $index
              lappend holders($index) $place
            }
          }
        }
      }
      lappend members $reached
    }

    # Keep the weighting that needs the fewest groups
    set chosen {}
    foreach weighting {even scarce anchor} {
      set trial [cover_open $candidates $members holders [llength $open] $weighting]
      if {$chosen eq "" || [llength $trial] < [llength $chosen]} {
        set chosen $trial
        set chosen_by $weighting
      }
    }
    set line [format "spares: %s has %d of %d registers beyond %.0f um of its full groups, %d logic-only groups added" \
      $band [llength $open] [llength $points] $spare_reach [llength $chosen]]
    if {[llength $open]} {
      append line " ($chosen_by weights)"
    }
    set farthest 0
    set unreached 0
    for {set index 0} {$index < [llength $open]} {incr index} {
      if {![info exists holders($index)]} {
        incr unreached
        set distance [lindex [nearest_centre [lindex $open $index] $full] 1]
        if {$distance > $farthest} {
          set farthest $distance
          lassign [lindex $open $index] far_x far_y
        }
      }
    }
    if {$unreached} {
      append line [format ", %d registers out of reach of every place, the farthest at (%.1f, %.1f) and %.0f um from a full group" \
        $unreached [expr {$far_x / double($dbu)}] [expr {$far_y / double($dbu)}] [expr {$farthest / double($dbu)}]]
    }
    puts $line

    # Build them south to north
    set index 0
    foreach group [lsort -integer -index 1 [lsort -integer -index 0 [lmap place $chosen {lindex $candidates $place}]]] {
      incr index
      lassign $group x_low y_low x_high y_high rows
      set before $spare_total
      keep_logic [create_cells spare_logic_${band}_$index $rows $row_cells $x_low]
      incr logic_cells [expr {$spare_total - $before}]
      incr logic_count
    }
  }
  close $spare_list
  global_connect
  puts "spares: $logic_count logic-only groups of $logic_cells cells, $spare_total spare cells in all"
}

# Place the logic-only groups now, unless the stage calls for them after
# the scan stitch
if {![info exists spare_logic_after_stitch] || !$spare_logic_after_stitch} {
  place_logic_spares
}
