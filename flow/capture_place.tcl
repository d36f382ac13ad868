# Capture registers beside their memories

set register_masters [concat [dict keys $scan_twins] [dict values $scan_twins]]
set halo [expr {round($macro_halo * $dbu)}]
set slide [expr {round($capture_slide * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Collect the row segments by height
set capture_levels {}
foreach row [$block getRows] {
  dict lappend capture_levels [[$row getBBox] yMin] $row
}
set capture_heights [lsort -integer [dict keys $capture_levels]]

# Place a cell on the sites of the first row, of some heights, where it
# fits right of what the row holds within the slide from its wanted x
set row_ends {}
proc place_in_rows {inst want_x heights} {
  global capture_levels row_ends slide site_width
  set width [[$inst getMaster] getWidth]
  foreach level $heights {
    foreach row [dict get $capture_levels $level] {
      set box [$row getBBox]
      set x [expr {max([$box xMin], min($want_x, [$box xMax] - $width))}]
      set x [expr {[$box xMin] + int(round(($x - [$box xMin]) / double($site_width))) * $site_width}]
      if {[dict exists $row_ends [$row getName]]} {
        set x [expr {max($x, [dict get $row_ends [$row getName]])}]
      }
      if {$x + $width > [$box xMax] || abs($x - $want_x) > $slide} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      dict set row_ends [$row getName] [expr {$x + $width}]
      return $level
    }
  }
  error "capture: no row beside its pin holds [$inst getName]"
}

foreach macro [$block getInsts] {
  if {![string match $macro_pattern [[$macro getMaster] getName]]} {
    continue
  }
  set macro_box [$macro getBBox]

  # Find the capture register of each output pin
  set captures {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || [[[$load getInst] getMaster] getName] ni $register_masters} {
      continue
    }
    set pin [$iterm getBBox]
    lappend captures [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] \
      [$load getInst] [$iterm getNet]]
  }
  if {![llength $captures]} {
    continue
  }

  # Take the rows beyond the halo on the side that the pins face
  set pin_y [lindex $captures 0 1]
  if {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set side north
    set heights {}
    foreach level $capture_heights {
      if {$level >= [$macro_box yMax] + $halo} {
        lappend heights $level
      }
    }
  } else {
    set side south
    set heights {}
    foreach level [lsort -integer -decreasing $capture_heights] {
      set row [lindex [dict get $capture_levels $level] 0]
      if {[[$row getBBox] yMax] <= [$macro_box yMin] - $halo} {
        lappend heights $level
      }
    }
  }
  set heights [lrange $heights 0 [expr {$capture_row_limit - 1}]]

  # Place the registers in pin order, each by its own pin, and note their
  # clock gates
  set used {}
  set worst 0
  set gates {}
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x pin_y flop net
    set width [[$flop getMaster] getWidth]
    dict set used [place_in_rows $flop [expr {$pin_x - $width / 2}] $heights] 1
    set d_pin [[$flop findITerm D] getBBox]
    set distance [expr {abs(([$d_pin xMin] + [$d_pin xMax]) / 2 - $pin_x) + abs(([$d_pin yMin] + [$d_pin yMax]) / 2 - $pin_y)}]
    set worst [expr {max($worst, $distance)}]
    # Keep repair off the capture net. The flow platform's Liberty of the
    # single-port memory limits its outputs to 6.4e-14 pF, which repair
    # would answer with a buffer at every pin.
    $net setDoNotTouch 1
    set clock_driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$clock_driver ne "NULL" && [string match $clock_gate_pattern [[[$clock_driver getInst] getMaster] getName]]} {
      set box [$flop getBBox]
      dict lappend gates [$clock_driver getInst] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }

  # Centre each clock gate on its registers in the rows past theirs
  set gate_heights [lrange $heights [dict size $used] end]
  set gate_order {}
  dict for {gate centres} $gates {
    set sum 0
    foreach centre $centres {
      incr sum $centre
    }
    lappend gate_order [list $gate [expr {$sum / [llength $centres]}]]
  }
  foreach item [lsort -integer -index 1 $gate_order] {
    lassign $item gate centre
    place_in_rows $gate [expr {$centre - [[$gate getMaster] getWidth] / 2}] $gate_heights
  }
  puts [format "capture: %s has %d registers in %d rows %s of it, the farthest %.1f um from its pin, and %d clock gates" \
    [$macro getName] [llength $captures] [dict size $used] $side [expr {$worst / double($dbu)}] [dict size $gates]]
}
